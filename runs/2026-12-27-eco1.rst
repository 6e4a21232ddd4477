Metal-only ECO 1 on release 1.3's top
=====================================

ECO 1 adds the rate bound of ``CH_INCR`` to the derivative top (:doc:`../doc/spec`, Rate bound): a write above ``0x0FFF_FFFF`` ends with ERROR and changes nothing. It is made on release 1.3's routed top, as the chip would make it after tape-out, with six spare cells and new metal only. The fault and its reproduction are in :doc:`2026-12-27-eco1-reproduction`. The runs below were made on the commits up to the release candidate, at four router threads, with release 1.3 rebuilt byte-identical as the start (``make check-release SET=eqam16``).

Patch and changed cones
-----------------------

The RTL patch (``eco/eco1/rtl.patch``) adds one term to the AHB slave's write rules, ``hwdata_q > LAST_INCR`` in the ``CH_INCR`` branch of ``reject``, with ``LAST_INCR`` = ``0x0FFF_FFFF``. ``make eco1-synth SET=eqam16`` synthesizes the patched copy, and the patched netlist is proved equal to the patched RTL. ``make eco1-cones SET=eqam16`` then proves release 1.3's final netlist against the patched RTL, which must fail. The checker's diagnosis gives the changed cones and the nets where one change mends them all:

::

   cones: 84 points of release 1.3's netlist differ from the patched RTL
   cones: first difference: the designs differ at ahb_hreadyout in frame 6; suspect cell _09138_ (sg13g2_a22oi_1)
   cones: one change mends all at net _00508_, driven by _09138_ (sg13g2_a22oi_1): should be the complement of the golden's _607_
   cones: one change mends all at net _00509_, driven by _09139_ (sg13g2_o21ai_1): should be the golden's _618_[2]
   cones: the ECO changes _00509_, one of those nets

The 84 points are the state, ``ahb_hresp`` and ``ahb_hreadyout`` registers, the 16 channel clock-gate enables and the command registers of the crossing. ``_00509_`` is the RTL's ``reject``, so the fix is ``reject' = reject | (over & incr_word)`` on that one net. The reader of the diagnosis was seen to fail when told that the ECO changes ``_00356_``.

Connection table
----------------

``eco/eco1/connections.tsv`` maps the term onto group 09 of the top's west strip (x = 60 um, y = 488 um), the group nearest the slave's reject gate at (53, 805) um. ``over`` is the OR of ``hwdata_q[31:28]``, built from a NOR2, a multiplexer with its ``A1`` on the group's own tie-high (an OR of two inputs), an inverter and a NAND2. ``incr_word`` is ``address_q[2]`` XOR ``_00356_``, where ``_00356_`` is the released decode of ``BIST_CTRL`` and implies ``address_q[2]``. The AND-OR cell then drives the three loads of ``_00509_``.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Function
     - Inputs
     - Output net
   * - ``spare_09_nor`` (``sg13g2_nor2_2``)
     - ``!(h31 | h30)``
     - ``hwdata_q[31]``, ``hwdata_q[30]``
     - ``eco1_upper_clear``
   * - ``spare_09_mux`` (``sg13g2_mux2_2``)
     - ``h29 | h28``
     - ``S`` ``hwdata_q[29]``, ``A0`` ``hwdata_q[28]``, ``A1`` ``spare_09_high``
     - ``eco1_lower_set``
   * - ``spare_09_inv0`` (``sg13g2_inv_2``)
     - ``!(h29 | h28)``
     - ``eco1_lower_set``
     - ``eco1_lower_clear``
   * - ``spare_09_nand0`` (``sg13g2_nand2_2``)
     - ``over``
     - ``eco1_upper_clear``, ``eco1_lower_clear``
     - ``eco1_over``
   * - ``spare_09_xor`` (``sg13g2_xor2_1``)
     - ``incr_word``
     - ``address_q[2]``, ``_00356_``
     - ``eco1_incr_word``
   * - ``spare_09_andor`` (``sg13g2_a21o_2``)
     - ``reject'``
     - ``eco1_over``, ``eco1_incr_word``, ``_00509_``
     - ``eco1_reject``, to ``_15908_/A``, ``_16493_/B_N``, ``remap3322/B``

The group keeps its second NAND2, second inverter and ``sg13g2_buf_8`` for a later fix, and its flop is untouched.

ECO run
-------

``eco/eco1/eco.tcl`` reads release 1.3's final database, checks the old net of every row, lets the spare cells and tie nets out of their do-not-touch mark for their own rows only, and makes the 22 connections. The first run stopped on that mark (``ODB-0370 Attempt to disconnect term A of dont_touch instance spare_09_nor``). The wires of the 16 nets whose pins changed were destroyed and routed again from an incremental global route. The detailed router ended with 0 violations, and no antenna violation or wiring fault was found.

::

   eco1: 22 pins connected, 16 changed nets go to the router again
   [INFO DRT-9903] check_drc: 0 violations.
   eco1: setup 1.988 ns, hold 0.097 ns (func, worst corner), 0 router violations, 0 antenna nets, 0 wiring faults

The router moved two neighbouring nets as well (``_00365_`` and ``_00691_``), so 18 nets of 17,212 differ from release 1.3's DEF. Every changed net stays on Metal1 to Metal4 and Via1 to Via3. ``spare_09_low1`` lost all its loads and is left as a tie output with no wire, as every unused spare output is. The ECO was run twice and wrote the same DEF both times.

New paths
---------

The new term sits on ``hclk`` paths of 20 ns. The worst setup path through ``spare_09_andor/X`` runs from ``address_q[6]`` to the crossing's command register at +9.075 ns (func, slow), and the worst hold path from ``hwdata_q[30]`` to ``state[1]`` at +0.555 ns (fast). ``eco1_reject`` carries 0.073 pF over about 320 um back to the slave. The level's worst slacks did not move: func setup +1.988 ns at slow and hold +0.097 ns at fast, before and after the ECO, in the ECO script's own extraction.

Clock tree and flat timing
--------------------------

The sign-off command's clock check of ``eqam16_top_eco1`` gives the same port skew as release 1.3's sign-off, and ``hclk`` a fraction of a picosecond more (func, slow corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ECO 1
   * - ``core_clk`` port skew, 524 port registers
     - 0.31548 ns
     - 0.31548 ns
   * - ``hclk`` port skew, 744 port registers
     - 0.27946 ns
     - 0.27967 ns
   * - ``hclk`` mean arrival
     - 1.05115 ns
     - 1.05139 ns
   * - clock-pin slew, typical corner
     - 136.28 ps
     - 136.28 ps
   * - setup and hold slack, worst mode and corner
     - +2.0285 ns, +0.0973 ns
     - +2.0285 ns, +0.0973 ns
   * - wire length, vias
     - 1,461,832 um, 138,436
     - 1,463,175 um, 138,490
   * - power on the workload, static drop
     - 56.6217 mW, 0.0522%
     - 56.6217 mW, 0.0522%

The clock report and flat timing were run on the ECO level's hand-off parasitics (``make eco1-checks SET=eqam16``) and compared with release 1.3's. ``core_clk`` is unchanged at every corner. ``hclk`` moves by 1 ps at one end of its range (registers 0.789 to 1.163 ns at slow, mean 1.073 to 1.074 ns, clock gates 0.626 to 0.627 ns), from the coupling of the rerouted wires. Flat timing across the top and its four partitions is the same table as release 1.3's to the picosecond: setup +1.638 ns and hold +0.073 ns, both inside a partition.

Checks of the level
-------------------

``make eco1-checks SET=eqam16`` runs the project's checks on the ECO level's own build folder, ``build/eqam16/eco1``, which links release 1.3's partition. The hand-off read-back passed at every mode and corner within 5 ps (all 12 pairs 0.0000 ns apart), the clock-path slew passed in 12 sessions, the scan shift passed through all 21 chains of the ECO's final netlist (19,029 flops in 2,897 cycles), the four-state check passed on the patched RTL (9,221 checks), TopMetal2 spacing passed, and the partition's supply points equal the committed ones. ``make eco1-floorplan SET=eqam16`` holds the spare rules with the connection table, and ``make eco1-floorplan-selftest SET=eqam16`` sees them fail without it:

::

   FAIL  every spare input on a tie of its own group (spare_09_andor/A2, spare_09_andor/A1, spare_09_andor/B1)
   FAIL  no spare cell drives a net (spare_09_andor/X, spare_09_inv0/Y, spare_09_mux/X)

The supply-point comparison first failed on the fragment's generated-by line, which names the DEF that the points came from, and now ignores that line.

The sign-off command's frozen check could not read release 1.3's database as its start (``incompatible database schema revision 0.139 > 0.129``), because its reader is older than the router. The start is the released DEF, and the check then passed with no cell added, removed, resized or moved and 18 nets rerouted.
