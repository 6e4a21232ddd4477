# Partition placement: a first global placement, scan chains by location, then timing-driven placement

set script_dir [file dirname [info script]]
source $script_dir/../common/read_design.tcl

# The platform's RC settings leave the cut layers a tenth of the kit's via resistance. The derivative
# sets the kit's values again, so that this stage's estimates and repairs see what sign-off extracts.
source $script_dir/../common/cut_resistance.tcl
restore_cut_resistances $tech_lef

source $script_dir/../common/scan.tcl
source $script_dir/../common/reports.tcl
source $script_dir/../common/spares.tcl

set signal_layers Metal2-Metal5
set_routing_layers -signal $signal_layers

# The chains follow this placement, so it only needs to be close to the final one.
set density 0.60
global_placement -density $density

# Four chains of core_clk flops
file delete $layout_dir/reports/scan_chains.rpt
scan_stitch core_clk {0 1 2 3}
check_scan_stitched

# Every switching port meets a buffer of its own. Clock ports and those under case analysis are
# left out, and later repairs keep these buffers.
buffer_ports

# Hold buffers go behind the port buffers. The repairs once put them on the wire between a cfg_incr
# pin and its buffer, which left the pin without a buffer of its own, so each wire that joins a
# port to its buffer alone is held.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|inv)_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

global_placement -incremental -timing_driven -routability_driven -density $density
estimate_parasitics -placement

# repair_design also gives scan_en its buffer tree
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage 2_place
check_constraints_with_spares
check_port_buffers
check_macros
check_supplies
write_settings $layout_dir/2_place.settings [dict create \
  signal_layers $signal_layers \
  placement_density $density \
  scan_chains {core_clk 4}]
write_stage 2_place
write_verilog $layout_dir/2_place.v
puts "place: $stage_summary(2_place)"
