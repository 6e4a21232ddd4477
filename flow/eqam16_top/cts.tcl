# Top clock trees: core_clk to the strips and the four partitions, hclk to the AHB slave, then repair

set script_dir [file dirname [info script]]

# The tree builder balances the top's registers against each partition's clock pin plus the late
# insertion delay of the partition's view (2.04 ns at slow, its latest register), and builds the top's
# branches short of that once routed. It reads a copy of the slow view with 0.7 ns more. Its answer
# is not monotonic in the offset, so the value comes from trial layouts read in the clock report and
# flat timing, and must be found again whenever either level's tree changes.
source $script_dir/../common/cts_view.tcl
set insertion_offset 0.7
set ::env(BLOCK_LIBS) [tree_builder_libs $::env(BLOCK_LIBS) slow_1p08V_125C core_clk $insertion_offset \
  $::env(LAYOUT_DIR)/cts_view]

set timing_corners {slow_1p08V_125C fast_1p32V_m40C}
source $script_dir/../common/read_design.tcl

# The platform's RC settings leave the cut layers a tenth of the kit's via resistance. The derivative
# sets the kit's values again, so that this stage's estimates and repairs see what sign-off extracts.
source $script_dir/../common/cut_resistance.tcl
restore_cut_resistances $tech_lef

source $script_dir/../common/reports.tcl
source $script_dir/../common/spares.tcl
source $script_dir/../common/clock.tcl
source $script_dir/../common/clock_repair.tcl
source $script_dir/../common/repair.tcl

set signal_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# The partitions' core_clk pins are sinks with the insertion delay set above.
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
check_constraints_with_spares
write_settings $layout_dir/3_cts.settings [dict create \
  signal_layers $signal_layers \
  cts_cluster_size $cluster_size \
  cts_buffer_distance_um $buffer_distance \
  cts_max_skew_ns $max_skew \
  clock_slew_aim_ns $slew_aim \
  partition_insertion_offset_ns $insertion_offset \
  hold_margin_ns $hold_margin]
write_stage 3_cts
puts "cts: $stage_summary(3_cts)"
