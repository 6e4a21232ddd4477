# ECO 1 on release 1.3's routed top: CH_INCR above 0x0FFF_FFFF joins the AHB slave's reject term.
# Each row connects one pin of a spare cell or a load to a net. The net it left (was) is checked
# before the change, and "-" stands for a pin that had no net. Nets named eco1_* are new.
#
# reject    = o21ai _09139_, the slave's reject term of a captured write (u_ahb, write rules)
# over      = hwdata_q[31] | hwdata_q[30] | hwdata_q[29] | hwdata_q[28]
# incr_word = address_q[2] & !(word == BIST_CTRL), a CH_INCR word; _00356_ is word == BIST_CTRL
# reject'   = reject | (over & incr_word)
#
# instance         pin   net                       was
spare_09_nor       A     u_ahb.hwdata_q[31]        spare_09_low0
spare_09_nor       B     u_ahb.hwdata_q[30]        spare_09_low0
spare_09_nor       Y     eco1_upper_clear          -
spare_09_mux       S     u_ahb.hwdata_q[29]        spare_09_low1
spare_09_mux       A0    u_ahb.hwdata_q[28]        spare_09_low1
spare_09_mux       A1    spare_09_high             spare_09_low1
spare_09_mux       X     eco1_lower_set            -
spare_09_inv0      A     eco1_lower_set            spare_09_low0
spare_09_inv0      Y     eco1_lower_clear          -
spare_09_nand0     A     eco1_upper_clear          spare_09_low0
spare_09_nand0     B     eco1_lower_clear          spare_09_low0
spare_09_nand0     Y     eco1_over                 -
spare_09_xor       A     u_ahb.address_q[2]        spare_09_low1
spare_09_xor       B     _00356_                   spare_09_low1
spare_09_xor       X     eco1_incr_word            -
spare_09_andor     A1    eco1_over                 spare_09_low1
spare_09_andor     A2    eco1_incr_word            spare_09_low1
spare_09_andor     B1    _00509_                   spare_09_low1
spare_09_andor     X     eco1_reject               -
_15908_            A     eco1_reject               _00509_
_16493_            B_N   eco1_reject               _00509_
remap3322          B     eco1_reject               _00509_
