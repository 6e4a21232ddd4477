# Flat timing of a top with its four partitions as routed netlists, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set checks [expr {[info exists ::env(FLAT_CHECKS)] ? $::env(FLAT_CHECKS) : "timing"}]
set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
file mkdir $out
set_thread_count 4
set started [clock milliseconds]

# verdict
set failures {}
set notes {}
proc fail {message} {
    lappend ::failures $message
    puts "flat_timing: $message"
}
proc finish {} {
    global out mode corner failures notes started
    set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    if {[llength $failures]} {
        set verdict "flat_timing $mode $corner: FAIL ([join $failures {; }])"
    } else {
        set verdict "flat_timing $mode $corner: PASS"
    }
    if {[llength $notes]} {
        append verdict ", below the level sign-off: [join $notes {; }]"
    }
    set stream [open $out/verdict.txt w]
    puts $stream $verdict
    puts $stream "run_time_s [format %.1f $seconds]"
    close $stream
    puts $verdict
    exit [expr {[llength $failures] ? 1 : 0}]
}

# inputs
source $build/tech/tech.tcl
if {$corner ni $tech_corners} {
    fail "corner $corner is not one of $tech_corners"
    finish
}
set part_level [expr {[info exists ::env(FLAT_PART)] ? $::env(FLAT_PART) : "eqam_part"}]
set top_level [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "eqam_top"}]
set partition_netlist $build/$part_level/layout/6_final.v
set top_netlist $build/$top_level/layout/6_final.v
set partition_spef $build/handoff/$part_level/${part_level}_$corner.spef
set top_spef $build/handoff/$top_level/${top_level}_$corner.spef
set sdc constraints/$top_level.sdc
foreach file [concat $libs($corner) $partition_netlist $top_netlist $partition_spef $top_spef $sdc] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
if {[llength $failures]} {
    finish
}

# design
# The partition module comes from its routed netlist, never from its Liberty view.
foreach library $libs($corner) {
    read_liberty $library
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design $top_level
set partitions [lsort [lmap cell [get_cells u_part*] { get_full_name $cell }]]
if {[llength $partitions] != 4} {
    fail "expected four partitions u_part0..u_part3, found [llength $partitions]"
    finish
}

# parasitics
read_spef $top_spef
foreach partition $partitions {
    read_spef -path $partition $partition_spef
}
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation could not be parsed"
    finish
}
set unannotated_pins [lmap pin [split [string trim [regsub -all {Found[^\n]*\n?} $annotation {}]] "\n"] { string trim $pin }]

# Spare cells' outputs drive no net, so they carry no parasitics.
set spare_outputs [lsearch -all -inline -regexp $unannotated_pins {(^|/)spare_\d+_[a-z0-9]+/[A-Z_]+$}]
set unannotated_pins [lsearch -all -inline -not -regexp $unannotated_pins {(^|/)spare_\d+_[a-z0-9]+/[A-Z_]+$}]
puts "flat_timing: [llength $spare_outputs] spare cell outputs left unconnected"
if {$unannotated - [llength $spare_outputs] || $partial} {
    fail "[expr {$unannotated - [llength $spare_outputs]}] drivers without parasitics and $partial only in part, such as [string trim [lindex $unannotated_pins 0]]"
}

# constraints
# The SDC places the port budgets against the mean clock arrival of the registers it can see. At
# sign-off the top sees only its own registers, so we hide the partitions' clock roots while it is
# read, so that the reference registers are the same top registers as at sign-off.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set partition_roots [get_cells [lmap partition $partitions { string cat $partition /clkbuf_0_core_clk }]]
set_disable_timing $partition_roots
with_output_to_variable sdc_messages {
    read_sdc $sdc
}
puts $sdc_messages
foreach line [split $sdc_messages "\n"] {
    if {[regexp {Error|ERROR} $line]} {
        fail "read_sdc: $line"
    }
}
set references {}
foreach clock {core_clk hclk} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
        fail "no reference register for $clock"
        continue
    }
    dict set references $clock [get_full_name [lindex $words 3]]
}
unset_disable_timing $partition_roots
set_propagated_clock [all_clocks]

# A shorter period, for the check of this script only; the SDC's delays and exceptions stay.
if {[info exists ::env(FLAT_CORE_PERIOD)] && $::env(FLAT_CORE_PERIOD) ne ""} {
    create_clock -name core_clk -period $::env(FLAT_CORE_PERIOD) [get_ports core_clk]
    set_propagated_clock [get_clocks core_clk]
    set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
}

# levels
proc level_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_part\d)/} $name -> partition]} {
        return $partition
    }
    if {[string first / $name] < 0} {
        return port
    }
    return top
}
proc path_class {launch capture} {
    set from [expr {[string match u_part* $launch] ? "part" : $launch}]
    set to [expr {[string match u_part* $capture] ? "part" : $capture}]
    if {$from eq "part" && $to eq "part"} {
        return [expr {$launch eq $capture ? "part" : "part>part"}]
    }
    if {$from eq $to} {
        return $from
    }
    return "$from>$to"
}
proc levels_along {path_end} {
    set start [get_full_name [$path_end startpoint]]
    set part clock
    set crossed {clock {} data {}}
    foreach pin [lreverse [[$path_end path] pins]] {
        if {[get_full_name $pin] eq $start} {
            set part data
        }
        set level [level_of $pin]
        if {[lindex [dict get $crossed $part] end] ne $level} {
            dict lappend crossed $part $level
        }
    }
    set text "data [join [dict get $crossed data] { > }]"
    if {[llength [dict get $crossed clock]]} {
        set text "launch clock [join [dict get $crossed clock] { > }], $text"
    }
    return $text
}

if {"timing" in $checks} {
    set summary [open $out/summary.txt w]
    puts $summary "mode $mode"
    puts $summary "corner $corner"
    foreach clock [all_clocks] {
        puts $summary "period_[get_name $clock]_ns [format %.3f [get_property $clock period]]"
    }
    dict for {clock pin} $references {
        puts $summary "reference_$clock $pin"
    }
    puts $summary "unannotated_drivers $unannotated"
    puts $summary "partially_annotated_drivers $partial"
    foreach pin $unannotated_pins {
        puts $summary "unannotated [string trim $pin]"
    }

    # slack at every endpoint
    foreach side {max min} kind {setup hold} {
        set worst($kind) {}
        set class_slack($kind) {}
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
            set slack [expr {[$path_end slack] * 1e9}]
            set endpoint [get_full_name [$path_end endpoint]]
            if {![dict exists $worst($kind) $endpoint] || $slack < [dict get $worst($kind) $endpoint]} {
                dict set worst($kind) $endpoint $slack
            }
            set class [path_class [level_of [$path_end startpoint]] [level_of [$path_end endpoint]]]
            dict lappend class_slack($kind) $class $slack
        }
        if {![dict size $worst($kind)]} {
            fail "no $kind paths found"
            continue
        }
        set slacks [dict values $worst($kind)]
        set violations [lmap slack $slacks { expr {$slack < 0 ? $slack : [continue]} }]
        set wns [tcl::mathfunc::min {*}$slacks]
        puts $summary "${kind}_wns_ns [format %.3f $wns]"
        puts $summary "${kind}_tns_ns [format %.3f [tcl::mathop::+ 0.0 {*}$violations]]"
        puts $summary "${kind}_violating_endpoints [llength $violations]"
        puts $summary "${kind}_endpoints [llength $slacks]"
        if {$wns < 0} {
            fail "negative $kind slack [format %.3f $wns] ns at [llength $violations] endpoints"
        }
    }

    # slack by levels, against the level-by-level sign-off
    # FLAT_LEVEL_SLACK gives each level with its worst setup and hold at sign-off, such as "eqam_part {1.005 0.091}".
    set level_slack [expr {[info exists ::env(FLAT_LEVEL_SLACK)] ? $::env(FLAT_LEVEL_SLACK) : {}}]
    foreach kind {setup hold} {
        dict for {class slacks} $class_slack($kind) {
            set least [tcl::mathfunc::min {*}$slacks]
            set line "class_${kind} $class [format %.3f $least] paths [llength $slacks]"
            set level [expr {$class eq "part" ? $part_level : $top_level}]
            if {[dict exists $level_slack $level]} {
                set figure [lindex [dict get $level_slack $level] [expr {$kind eq "setup" ? 0 : 1}]]
                if {$least < $figure} {
                    append line " below $level sign-off $figure"
                    lappend ::notes "$class $kind [format %.3f $least] below $level $figure"
                }
            }
            puts $summary $line
        }
    }

    # endpoints without a check
    with_output_to_variable setup_messages {
        check_setup -verbose
    }
    set unconstrained {}
    set section ""
    foreach line [split $setup_messages "\n"] {
        if {[string match "Warning:*" $line]} {
            set section $line
        } elseif {[string trim $line] ne "" && [string match "*unconstrained endpoint*" $section]} {
            lappend unconstrained [string trim $line]
        }
    }
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_messages -> count] && $count != [llength $unconstrained]} {
        fail "check_setup lists [llength $unconstrained] unconstrained endpoints and counts $count"
    }
    puts $summary "unconstrained_endpoints [llength $unconstrained] $unconstrained"
    set unread [expr {[info exists ::env(FLAT_UNREAD_INPUTS)] ? $::env(FLAT_UNREAD_INPUTS) : {}}]
    foreach name $unconstrained {
        if {$name ni $unread} {
            fail "unconstrained endpoint $name"
        }
    }
    foreach line [split $setup_messages "\n"] {
        if {[string match "Warning:*" $line]} {
            puts $summary "check_setup [string trim $line]"
        }
    }
    close $summary

    # worst paths in full
    set report [open $out/paths.rpt w]
    foreach side {max min} kind {setup hold} {
        set path_ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
        set path_ends [lrange [lsort -real -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : 1} }}} $path_ends] 0 4]
        foreach path_end $path_ends {
            puts $report "# $kind [format %.3f [expr {[$path_end slack] * 1e9}]] ns, [$path_end path_group_name], [levels_along $path_end]"
            with_output_to_variable text {
                report_checks -path_delay $side -from [$path_end startpoint] -to [$path_end endpoint] \
                    -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 3
            }
            if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> reported]
                || abs($reported - [$path_end slack] * 1e9) > 0.002} {
                fail "path report to [get_full_name [$path_end endpoint]] could not be parsed or disagrees"
            }
            puts $report $text
        }
    }
    close $report
}

if {"clocks" in $checks} {
    source [file join [file dirname [info script]] clock_report.tcl]
}

finish
