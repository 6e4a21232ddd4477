# Partition ECO: repair on extracted wires, routing of what changed, fill and checks

set script_dir [file dirname [info script]]
set timing_corners {slow_1p08V_125C fast_1p32V_m40C}
source $script_dir/../common/read_design.tcl

# The platform's RC settings leave the cut layers a tenth of the kit's via resistance. The derivative
# sets the kit's values again, so that this stage's estimates and repairs see what sign-off extracts.
source $script_dir/../common/cut_resistance.tcl
restore_cut_resistances $tech_lef

source $script_dir/../common/reports.tcl
source $script_dir/../common/repair.tcl
source $script_dir/../common/eco.tcl
source $script_dir/../common/clock.tcl
source $script_dir/../common/clock_slew_routed.tcl
set ::clock_tree_built 1
read_constraints func

set signal_layers Metal2-Metal5
set_routing_layers -signal $signal_layers
extract_for_timing $rcx_rules
report_timed_stage 6_eco_before

set before [net_pins]

# Clock pins over the limit on the extracted wires, before anything else moves. The wires of a
# resized driver keep their extracted parasitics until routing, because the extractor stops on a
# cell that overlaps its neighbours.
set clock_slew_aim 0.235
set clock_resized {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set upsized [upsize_slow_clock_drivers $clock_slew_aim]
  if {![llength $upsized]} {
    break
  }
  lappend clock_resized {*}$upsized
}
set faulted [lsort -unique [tool_hook wiring_faults]]
remove_fillers
global_route -start_incremental
set hold_margin 0.05
repair_both_modes $hold_margin
set locked [lock_placed_cells]
foreach inst $clock_resized {
  $inst setPlacementStatus PLACED
}
detailed_placement
release_cells $locked
set rerouted [destroy_changed_wires $before]
foreach name $faulted {
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: $rerouted changed nets and [llength $faulted] nets with wiring faults go to the router again"

detailed_route -output_drc $layout_dir/reports/6_final_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies
check_port_buffers
set markers [check_route_stage 6_final]

# The database and DEF are written before extraction, which drops the router's patches.
write_stage 6_final
write_verilog $layout_dir/6_final.v
extract_for_timing $rcx_rules
report_timed_stage 6_final
write_settings $layout_dir/6_final.settings [dict create \
  signal_layers $signal_layers \
  hold_margin_ns $hold_margin \
  clock_slew_aim_ns $clock_slew_aim \
  clock_drivers_upsized [llength $clock_resized] \
  rerouted_nets $rerouted]
puts "eco: $stage_summary(6_final), $route_summary(6_final)"
if {$markers > 0} {
  error "eco: $markers router violations are left, see reports/6_final_drc_check.rpt"
}
