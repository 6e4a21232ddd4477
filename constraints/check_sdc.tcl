# Reads a level's SDC against its netlist and fails on unmatched names, unconstrained ends or idle exceptions

set level $::env(CHECK_LEVEL)
set report $::env(CHECK_REPORT)
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# design at the slow corner, ideal clocks and no wires
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $level

set problems {}
set notes {}

# timer messages that the mode expects, each with its reason in the tools' hook file
set expected {}
if {[info exists ::env(CHECK_HOOKS)] && $::env(CHECK_HOOKS) ne ""} {
    source $::env(CHECK_HOOKS)
    set expected [hook_expected_check_messages $mode]
}

# names that match nothing
with_output_to_variable messages {
    read_sdc constraints/$level.sdc
}
foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
        lappend problems "read_sdc: $line"
    }
}

# unconstrained ends
proc bounded {name} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        set pins [get_ports -quiet $name]
    }
    if {![llength $pins]} {
        return 0
    }
    set paths [find_timing_paths -to $pins -path_delay max]
    return [expr {[llength $paths] && [[lindex $paths 0] path_group] eq "path delay"}]
}

# rst_n is asynchronous at both levels. It has a set_max_delay and deliberately no input delay.
set asynchronous {rst_n}
with_output_to_variable messages {
    check_setup -verbose
}
set section ""
foreach line [split $messages "\n"] {
    if {[string match "Warning:*" $line]} {
        set section $line
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {[string match "*missing set_input_delay*" $section] && $name in $asynchronous} {
        continue
    }
    # A pin that only a set_max_delay reaches, such as a partition's rst_n when test_mode bypasses
    # the synchronizers, has a bound and no hold check, which the timer also calls unconstrained.
    if {[string match "*unconstrained endpoints*" $section] && [bounded $name]} {
        continue
    }
    if {$section eq "" && [regexp {\[WARNING ([A-Z]+-[0-9]+)\]} $name -> id] && $id in $expected} {
        lappend notes "check_setup: $name"
        continue
    }
    lappend problems "check_setup: $section $name"
}
if {[regexp -all {Warning:} $messages] > [regexp -all {Warning:[^\n]*(missing set_input_delay|unconstrained endpoints)} $messages]} {
    lappend problems "check_setup: $messages"
}

# exceptions that must time real paths
set exceptions(eqam_part) {
    {-from rst_n}
}
set exceptions(eqam_top) {
    {-from rst_n}
    {-from hresetn -to core_clk}
    {-from hclk -to core_clk}
    {-from core_clk -to hclk}
}
# the derivative's levels, same exceptions
set exceptions(eqam16_part) $exceptions(eqam_part)
set exceptions(eqam16_top) $exceptions(eqam_top)
foreach exception $exceptions($level) {
    set from [lindex $exception 1]
    set objects [expr {[llength [get_clocks -quiet $from]] ? [get_clocks $from] : [get_ports $from]}]
    set words [list -from $objects]
    if {[llength $exception] > 2} {
        lappend words -to [get_clocks [lindex $exception 3]]
    }
    if {![llength [find_timing_paths {*}$words -path_delay max]]} {
        lappend problems "no path $exception"
    }
}

# summary
set stream [open $report w]
puts $stream "level $level"
puts $stream "mode $mode"
# Recovery paths sit in the group asynchronous. Before layout their reset nets have no buffer tree,
# so that group says little until the design is placed.
foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
        set group [string map {" " _} [$path path_group]]
        puts $stream "${group}_${side}_slack_ns [format %.3f [get_property $path slack]]"
    }
}
puts $stream "expected [llength $notes]"
foreach note $notes {
    puts $stream "  $note"
}
puts $stream "problems [llength $problems]"
foreach problem $problems {
    puts $stream "  $problem"
}
close $stream
foreach problem $problems {
    puts "check_sdc: $problem"
}
foreach note $notes {
    puts "check_sdc: expected: $note"
}
puts "check_sdc: $level $mode: [llength $problems] problems"
exit [expr {[llength $problems] ? 1 : 0}]
