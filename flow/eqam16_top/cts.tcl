# Top clock trees: core_clk to the strips and the four partitions, hclk to the AHB slave, then repair

set script_dir [file dirname [info script]]
set timing_corners {slow_1p08V_125C fast_1p32V_m40C}
source $script_dir/../common/read_design.tcl
source $script_dir/../common/reports.tcl
source $script_dir/../common/clock.tcl
source $script_dir/../common/clock_repair.tcl
source $script_dir/../common/repair.tcl

set signal_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# The partitions' core_clk pins are sinks whose views give the insertion delay of their own trees,
# so the top's registers are balanced against the partitions' registers.
set cluster_size 8
set buffer_distance 160
set max_skew 0.25
clock_tree_synthesis -sink_clustering_size $cluster_size -distance_between_buffers $buffer_distance \
  {*}[tool_hook cts_options $max_skew]
buffer_bare_clock_ports sg13g2_buf_8

# Every pin of the tree is held to 0.25 ns at the slow corner, and the estimate before routing is
# given a tenth in hand.
set slew_aim 0.225
buffer_clock_pins sg13g2_buf_16 8.0
repair_clock_slew $slew_aim
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_constraints func
report_clocks 3_cts

set hold_margin 0.05
repair_both_modes $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_timed_stage 3_cts
check_constraints
write_settings $layout_dir/3_cts.settings [dict create \
  signal_layers $signal_layers \
  cts_cluster_size $cluster_size \
  cts_buffer_distance_um $buffer_distance \
  cts_max_skew_ns $max_skew \
  clock_slew_aim_ns $slew_aim \
  hold_margin_ns $hold_margin]
write_stage 3_cts
puts "cts: $stage_summary(3_cts)"
