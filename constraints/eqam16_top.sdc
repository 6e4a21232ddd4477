# eqam16_top, modes func and shift (SIGNOFF_MODE, default func)

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift, not $mode"
}

# core clock
set core_period [expr {$mode eq "func" ? 9.523 : 40.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# fabric clock
set fabric_period [expr {$mode eq "func" ? 20.0 : 40.0}]
create_clock -name hclk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clock slew
# 150 ps at the typical corner is the usual bar for a register's clock pin here, and the slow
# corner's cells switch about 1.7 times slower, so every pin of the tree is held to 0.25 ns.
set_max_transition -clock_path 0.25 [all_clocks]

# on-chip variation
# The partitions' views and the SRAMs have slow, typical and fast corners, so no cell needs the typical-only derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test pins
if {$mode eq "func"} {
    # scan_en and test_mode are tied low in functional use
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # shift holds scan_en and test_mode high, which also bypasses the reset synchronizers
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# drive, load and fanout
# The ports meet a neighbour's buffer over a short wire, and the kit's cells are characterized up to a fanout of 8.
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl

# stream port
set core_outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {st_valid st_chan* st_sop st_data*}]
set_input_delay {*}$core_outside -max 3.8 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 3.8 [get_ports st_ready*]
set_output_delay {*}$core_outside -min 0.0 [get_ports st_ready*]

# symbol port
set_output_delay {*}$core_outside -max 4.8 [get_ports {sym_data* sym_stb*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {sym_data* sym_stb*}]

# AHB-Lite slave, with hresetn timed as one of its inputs
set fabric_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 10.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# scan chains
# The last bit of each scan bus is the hclk chain and the others are core_clk chains. The tester
# gets a quarter of the period, because the partition chains cross up to 3 mm of the top and must
# still meet the partition's own pin budget.
set fabric_bit [expr {[llength [get_ports scan_in*]] - 1}]
set core_bits {}
for {set bit 0} {$bit < $fabric_bit} {incr bit} {
    lappend core_bits $bit
}
set core_scan_in [get_ports [lmap bit $core_bits {format {scan_in[%d]} $bit}]]
set core_scan_out [get_ports [lmap bit $core_bits {format {scan_out[%d]} $bit}]]
set fabric_scan_in [get_ports [format {scan_in[%d]} $fabric_bit]]
set fabric_scan_out [get_ports [format {scan_out[%d]} $fabric_bit]]
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fabric_outside -max [expr {0.25 * $fabric_period}] $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0.0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max [expr {0.25 * $fabric_period}] $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0.0 $fabric_scan_out

# core reset
# rst_n is asynchronous and reaches the core only through the reset synchronizers (directly in
# test_mode). Its assertion must reach every register within one functional core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 9.523
# rst_n is released through the synchronizers, so hold and removal at their pins are not timed
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# Every path between the clocks goes into a two-flop synchronizer or carries data that a handshake
# holds still for at least two cycles of the receiving clock. One core period, the shorter of the
# two, keeps such data well ahead of the synchronized request or acknowledge.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk] 9.523
# same bound on the way back, for the acknowledge, counters and BIST results
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk] 9.523
# the clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# the clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# hresetn arrives 10 ns after hclk and asserts the core's synchronizers asynchronously. One hclk
# period from the fabric's edge bounds that path, as the fabric's reset is itself timed to hclk.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk] 20.0
