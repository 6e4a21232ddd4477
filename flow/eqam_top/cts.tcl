# Top clock trees: core_clk to the strips and the four partitions, hclk to the AHB slave, then repair

set script_dir [file dirname [info script]]
set timing_corners {slow_1p08V_125C fast_1p32V_m40C}
source $script_dir/../common/read_design.tcl
source $script_dir/../common/reports.tcl
source $script_dir/../common/clock.tcl
source $script_dir/../common/repair.tcl

set signal_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# The partitions' core_clk pins are sinks, and the tree builder balances the top's registers against
# each pin plus the late insertion delay of the partition's view. It builds the top's branches short
# of that, so the top's registers are clocked about 0.5 ns ahead of the partitions' at slow.
set cluster_size 8
set buffer_distance 160
set max_skew 0.25
clock_tree_synthesis -sink_clustering_size $cluster_size -distance_between_buffers $buffer_distance \
  {*}[tool_hook cts_options $max_skew]
buffer_bare_clock_ports sg13g2_buf_8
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
  hold_margin_ns $hold_margin]
write_stage 3_cts
puts "cts: $stage_summary(3_cts)"
