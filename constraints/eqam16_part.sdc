# eqam16_part, modes func and shift (SIGNOFF_MODE, default func)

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
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# clock slew
# 150 ps at the typical corner is the usual bar for a register's clock pin here, and the slow
# corner's cells switch about 1.7 times slower, so every pin of the tree is held to 0.25 ns.
set_max_transition -clock_path 0.25 [all_clocks]

# on-chip variation
# Both SRAMs have slow, typical and fast views, so no cell needs the typical-only derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test pins
if {$mode eq "func"} {
    # scan_en and test_mode are tied low in functional use
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # shift holds scan_en and test_mode high, which also bypasses the reset synchronizer
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# drive, load and fanout
# The top drives every pin through a repeater and meets each output with one within about 500 um of wire.
# The kit's cells are characterized up to a fanout of 8.
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.1 [all_outputs]

# pin budgets
# Every pin is registered on both sides, with about 2 mm of west-strip wire between the registers.
# At the slow corner the top's register and repeated wire take about 2.1 ns, and the skew between
# the two clock trees may add 1 ns, while the partition's side needs about 0.6 ns. The top gets
# 60% of the period (5.7 ns in func) and the partition keeps 40%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set pin_budget [expr {0.6 * $core_period}]
set pin_inputs [get_ports -filter "direction == input" {in_* cfg_* bist_* scan_in*}]
set_input_delay {*}$outside -max $pin_budget $pin_inputs
set_input_delay {*}$outside -min 0.0 $pin_inputs
set_output_delay {*}$outside -max $pin_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# reset
# rst_n is released by the top's synchronizer but re-timed here by a second one, so it is
# asynchronous at this pin. Bound it to the partition's 40% of the functional period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {0.4 * 9.523}]
# rst_n asserts asynchronously, and its release is settled by the synchronizer, not by hold timing
set_false_path -hold -from [get_ports rst_n]
