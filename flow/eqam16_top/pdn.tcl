# Top power grid: Metal1 rails and TopMetal1 straps in the strips, TopMetal2 straps from the chip supply
# across everything, joined to the partitions' TopMetal1 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 lines wider than 5 um that run side by side for over 50 um must stay 5 um apart.
set chip_width 8.0
set chip_pitch 60.0
if {$chip_width > 5.0 && $chip_pitch / 2 - $chip_width < 5.0} {
  error "pdn: TopMetal2 straps $chip_width um wide leave less than 5 um between them"
}

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The strips' TopMetal1 straps are 37.8 um apart, as in the partition. At 75.6 um the clock root
# at the west strip's east edge, 44 um from the last strap, dropped 0.85% of VDD in an estimate at
# an input activity of 0.2, against the top's 1%.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width $chip_width -pitch $chip_pitch -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins meet the TopMetal2 straps that cross them
define_pdn_grid -name partitions -macro -cells eqam16_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins
make_supply_pins TopMetal2
