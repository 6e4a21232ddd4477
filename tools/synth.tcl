# gatesyn tools/synth.tcl -level NAME -out DIR [-rtl DIR] [-tech DIR] [-threads N] [-part_lib FILE]

array set option {-rtl rtl -tech build/tech -threads 4 -part_lib ""}
array set option $argv
set level $option(-level)
set out $option(-out)
file mkdir $out

proc read_list {path} {
    set stream [open $path]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    return $lines
}

# libraries
# Slow corner only, cells first because the first file sets the units, the SRAMs after them.
read_liberty {*}[read_list $option(-tech)/slow_1p08V_125C.libs]
if {$option(-part_lib) ne ""} {
    read_liberty $option(-part_lib)
}
# The LEFs give the wire model; without them the Liberty wire load model more than doubles the area.
read_lef {*}[read_list $option(-tech)/lef.list]

# cells
# Scan flops are swapped in after the floorplan and delay cells are for hold repair, so neither is
# mapped here. The rest follow the layout's own list.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $option(-threads)

# sources, the package first
set sources [lsort [glob $option(-rtl)/*.sv]]
set package [lsearch -inline $sources */eqam_pkg.sv]
if {$package ne ""} {
    set sources [linsert [lsearch -all -inline -not $sources $package] 0 $package]
}
if {[string match *_top $level] && $option(-part_lib) eq ""} {
    read_rtl -top $level -blackbox [string map {_top _part} $level] {*}$sources
} else {
    read_rtl -top $level {*}$sources
}

# registers
# Registers keep their names and polarity, and constant or duplicate ones stay, so that the sign-off
# check of the netlist against the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/$level.sdc

# An always-enabled clock gate is removed unless it is held.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -violators > $out/limits.txt
report_memories > $out/memories.txt
write_register_record $out/registers.tsv

# counts for the run record
set cells [get_cells *]
set macros [get_cells -filter "is_macro == true" *]
set buffers [get_cells -filter "is_buffer == true" *]
set inverters [get_cells -filter "is_inverter == true" *]
set cell_area 0.0
set macro_area 0.0
foreach cell $cells {
    set area [get_property $cell area]
    if {$area eq ""} {
        continue
    }
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set summary [open $out/summary.txt w]
puts $summary "level $level"
puts $summary "cells [expr {[llength $cells] - [llength $macros]}]"
puts $summary "buffers [llength $buffers]"
puts $summary "inverters [llength $inverters]"
puts $summary "cells_without_buffers [expr {[llength $cells] - [llength $macros] - [llength $buffers]}]"
puts $summary "registers [llength [all_registers -cells]]"
puts $summary "clock_gates [llength [get_cells -filter "ref_name == sg13g2_slgcp_1" *]]"
puts $summary "macros [llength $macros]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "worst_slack_ns [format %.3f [worst_slack -max]]"
puts $summary "total_negative_slack_ns [format %.3f [total_negative_slack -max]]"
close $summary

write_netlist $out/$level.v
