# Partition global route: routes on Metal1 to Metal5, repair on the routed estimate, antennas, fill

set script_dir [file dirname [info script]]
set timing_corners {slow_1p08V_125C fast_1p32V_m40C}
source $script_dir/../common/read_design.tcl

# The platform's RC settings leave the cut layers a tenth of the kit's via resistance. The derivative
# sets the kit's values again, so that this stage's estimates and repairs see what sign-off extracts.
source $script_dir/../common/cut_resistance.tcl
restore_cut_resistances $tech_lef

source $script_dir/../common/reports.tcl
source $script_dir/../common/spares.tcl
source $script_dir/../common/repair.tcl
source $script_dir/../common/clock.tcl
source $script_dir/../common/clock_slew_routed.tcl
set ::clock_tree_built 1
read_constraints func

set signal_layers Metal2-Metal5
set_routing_layers -signal $signal_layers

# Metal2 crowds first and slows detailed routing most, so it keeps the largest reserve. Metal5 is
# the only layer across the SRAMs and keeps nearly all of its tracks.
set adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
dict for {layer share} $adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route_without_overflow -verbose
estimate_parasitics -global_routing
report_timed_stage 4_groute_first

# Clock pins over the limit on the global routes take a larger driver now, so that hold is repaired
# on the tree that detailed routing will build.
set clock_slew_aim 0.22
set clock_resized {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set upsized [upsize_slow_clock_drivers $clock_slew_aim]
  if {![llength $upsized]} {
    break
  }
  lappend clock_resized {*}$upsized
}

set hold_margin 0.05
global_route -start_incremental
repair_both_modes $hold_margin
detailed_placement
global_route_without_overflow -end_incremental
estimate_parasitics -global_routing

# Diodes go in on the global routes, so that detailed routing places and joins them with the rest.
repair_antennas sg13g2_antennanp -ratio_margin 20
global_route -start_incremental
detailed_placement
global_route_without_overflow -end_incremental
set antenna_nets [check_antennas -report_file $layout_dir/reports/4_groute_antenna.rpt]

# Fill goes in before detailed routing, so that the router sees the final rows. Decap cells are
# left out because they break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
estimate_parasitics -global_routing

report_timed_stage 4_groute
check_constraints_with_spares
check_supplies
write_settings $layout_dir/4_groute.settings [dict create \
  signal_layers $signal_layers \
  layer_adjustments [join [dict values $adjustments] ,] \
  hold_margin_ns $hold_margin \
  clock_slew_aim_ns $clock_slew_aim \
  clock_drivers_upsized [llength $clock_resized] \
  antenna_nets $antenna_nets]
write_stage 4_groute
write_guides $layout_dir/4_groute.guide
puts "groute: $stage_summary(4_groute), $antenna_nets nets over the antenna rules"
