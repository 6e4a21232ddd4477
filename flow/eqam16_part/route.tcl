# Partition detailed route, to no violations, and its checks

set script_dir [file dirname [info script]]
set timing_corners {slow_1p08V_125C fast_1p32V_m40C}
source $script_dir/../common/read_design.tcl

# The platform's RC settings leave the cut layers a tenth of the kit's via resistance. The derivative
# sets the kit's values again, so that this stage's estimates and repairs see what sign-off extracts.
source $script_dir/../common/cut_resistance.tcl
restore_cut_resistances $tech_lef

source $script_dir/../common/reports.tcl
set ::clock_tree_built 1
read_constraints func

set signal_layers Metal2-Metal5
set_routing_layers -signal $signal_layers

detailed_route -output_drc $layout_dir/reports/5_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_route_stage 5_route
write_stage 5_route
puts "route: $route_summary(5_route)"
