# Partition clock tree: the registers' tree, SRAM clocks hung early, then repair in both modes

set script_dir [file dirname [info script]]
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

set signal_layers Metal2-Metal5
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# The kit's fanout limit of 8 holds in the tree too, so clusters are 8 at most, and the root's long
# run from the west edge gets a buffer every 160 um.
set cluster_size 8
set buffer_distance 160
set max_skew 0.25
set sram_clocks [detach_macro_clocks {A_CLK A_BIST_CLK}]
clock_tree_synthesis -sink_clustering_size $cluster_size -distance_between_buffers $buffer_distance \
  {*}[tool_hook cts_options $max_skew]
buffer_bare_clock_ports sg13g2_buf_8

# A_DOUT goes straight into registers, so an early SRAM clock gives the read path its time. The
# address, data and mask pins gain as much hold, and they need up to 0.9 ns of it at the slow
# corner. This tree's levels lie about 0.6 ns apart, more than the 0.3 ns window that the join
# searches, so the lead is set to the latest upright tree net at least 0.8 ns ahead of the mean.
set least_lead 0.8
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend arrivals $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sram_lead {}
dict for {net driver} [upright_tree_nets core_clk] {
  set lead [expr {$mean - [get_property [iterm_pin $driver] arrival_max_rise]}]
  if {$lead >= $least_lead && ($sram_lead eq {} || $lead < $sram_lead)} {
    set sram_lead $lead
  }
}
if {$sram_lead eq {}} {
  error "cts: no tree net of core_clk arrives $least_lead ns ahead of the registers"
}
set sram_lead [expr {$sram_lead - 0.001}]
puts [format "cts: SRAM clocks joined %.3f ns ahead of the registers' mean arrival" $sram_lead]
hang_macro_clocks $sram_clocks core_clk $sram_lead sg13g2_buf_8

# Every pin of the tree is held to 0.25 ns at the slow corner, and the estimate before routing is
# given a tenth in hand.
set slew_aim 0.225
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
  sram_clock_lead_ns $sram_lead \
  clock_slew_aim_ns $slew_aim \
  hold_margin_ns $hold_margin]
write_stage 3_cts
puts "cts: $stage_summary(3_cts)"
