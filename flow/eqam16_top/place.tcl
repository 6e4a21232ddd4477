# Top placement: a first global placement, scan chains by location, then timing-driven placement

set script_dir [file dirname [info script]]
source $script_dir/../common/read_design.tcl

# The platform's RC settings leave the cut layers a tenth of the kit's via resistance. The derivative
# sets the kit's values again, so that this stage's estimates and repairs see what sign-off extracts.
source $script_dir/../common/cut_resistance.tcl
restore_cut_resistances $tech_lef

source $script_dir/../common/scan.tcl
source $script_dir/../common/reports.tcl
source $script_dir/../common/spares.tcl

set signal_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers

# The chains follow this placement, so it only needs to be close to the final one.
set density 0.60
global_placement -density $density

# Bits 0 to 15 of the scan buses belong to the partitions' chains, wired in the netlist.
file delete $layout_dir/reports/scan_chains.rpt
scan_stitch core_clk {16 17 18 19}
scan_stitch hclk {20}
check_scan_stitched

# Every switching port meets a buffer of its own. Clock ports and those under case analysis are
# left out, and later repairs keep these buffers.
buffer_ports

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
  scan_chains {core_clk 4 hclk 1}]
write_stage 2_place
write_verilog $layout_dir/2_place.v
puts "place: $stage_summary(2_place)"
