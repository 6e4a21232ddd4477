# Slew at every clock-network pin of one level against its SDC's clock-path limit, one mode and corner a session

set level $::env(CLOCK_SLEW_LEVEL)
set block [expr {[info exists ::env(CLOCK_SLEW_BLOCK)] ? $::env(CLOCK_SLEW_BLOCK) : ""}]
set mode $::env(CLOCK_SLEW_MODE)
set corner $::env(CLOCK_SLEW_CORNER)
set out $::env(CLOCK_SLEW_OUT)
set build [expr {[info exists ::env(CLOCK_SLEW_BUILD)] ? $::env(CLOCK_SLEW_BUILD) : "build"}]
set sdc [expr {[info exists ::env(CLOCK_SLEW_SDC)] && $::env(CLOCK_SLEW_SDC) ne "" ? $::env(CLOCK_SLEW_SDC) : "constraints/$level.sdc"}]
file mkdir $out
file delete $out/verdict.txt $out/table.txt $out/slews.txt $out/effective.sdc
set_thread_count [expr {[info exists ::env(CLOCK_SLEW_THREADS)] ? $::env(CLOCK_SLEW_THREADS) : 4}]

# verdict
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "clock_slew: $message"
}
proc finish {} {
    global out level mode corner failures
    if {[llength $failures]} {
        set verdict "clock_slew $level $mode $corner: FAIL ([join $failures {; }])"
    } else {
        set verdict "clock_slew $level $mode $corner: PASS"
    }
    set stream [open $out/verdict.txt w]
    puts $stream $verdict
    close $stream
    puts $verdict
    exit [expr {[llength $failures] ? 1 : 0}]
}

# inputs
# The hand-off's parasitics, which carry the kit's via resistance as sign-off's do. A top reads its
# partition through the layout's Liberty views, as sign-off and the top's own layout do.
set tech $build/tech/tech.tcl
if {![file readable $tech]} {
    fail "missing input $tech"
    finish
}
source $tech
if {$corner ni $tech_corners} {
    fail "corner $corner is not one of $tech_corners"
    finish
}
set netlist $build/$level/layout/6_final.v
set spef $build/handoff/$level/${level}_$corner.spef
set block_libs {}
if {$block ne ""} {
    set block_libs [list $build/$block/layout/${block}_$corner.lib]
}
foreach file [concat $libs($corner) $block_libs $netlist $spef $sdc] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
if {[llength $failures]} {
    finish
}

# design
foreach library [concat $libs($corner) $block_libs] {
    read_liberty $library
}
read_verilog $netlist
if {[catch {link_design $level} message]} {
    fail "link_design $level: $message"
    finish
}
if {$block ne ""} {
    set copies [get_cells -hierarchical -filter "ref_name == $block"]
    if {![llength $copies]} {
        fail "$level places no instance of $block"
        finish
    }
    puts "clock_slew: [llength $copies] instances of $block, read as macros"
}

# parasitics
read_spef $spef
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation could not be parsed"
    finish
}

# Spare cells' outputs drive no net, so they carry no parasitics.
set unannotated_pins [lmap pin [split [string trim [regsub -all {Found[^\n]*\n?} $annotation {}]] "\n"] { string trim $pin }]
set spare_outputs [lsearch -all -regexp $unannotated_pins {(^|/)spare_\d+_[a-z0-9]+/[A-Z_]+$}]
puts "clock_slew: [llength $spare_outputs] spare cell outputs left unconnected"
set unannotated [expr {$unannotated - [llength $spare_outputs]}]
if {$unannotated || $partial} {
    fail "$spef leaves $unannotated drivers without parasitics and $partial in part"
    puts $annotation
}

# constraints
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
if {[catch {read_sdc $sdc} message]} {
    fail "read_sdc $sdc: $message"
    finish
}
set_propagated_clock [all_clocks]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {![llength $clocks]} {
    fail "$sdc defines no clock in mode $mode"
    finish
}

# limits
# We read the clock-path limits back from the timer's own SDC, so that what is compared is what the
# timer took in. Where rise and fall differ, both edges are held to the tighter one.
write_sdc $out/effective.sdc
set stream [open $out/effective.sdc]
set written [read $stream]
close $stream
set limits {}
foreach line [split $written "\n"] {
    if {![regexp {^set_max_transition\s+(.*\S)\s+(\S+)\s+\[get_clocks \{([^\}]*)\}\]\s*$} $line -> options value names]
        || "-clock_path" ni $options} {
        continue
    }
    foreach name $names {
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
            dict set limits $name $value
        }
    }
}
foreach clock $clocks {
    if {![dict exists $limits $clock]} {
        fail "$sdc sets no clock-path max transition for $clock"
    }
}

# clock network
# Every leaf pin that the timer puts in a clock network: ports, buffers, gates, muxes, and the clock
# pins of registers, SRAMs and partitions.
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
}
set objects {}
foreach port [get_ports *] {
    if {[sta::is_clock [sta::get_port_pin $port]]} {
        lappend objects $port port
    }
}
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
        lappend objects $pin [get_property [get_cells -of_objects $pin] ref_name]
    }
}

# slews
set readings {}
foreach {object cell} $objects {
    set name [get_full_name $object]
    set rise [get_property $object slew_max_rise]
    set fall [get_property $object slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        fail "no slew at $name"
        continue
    }
    if {$cell eq "port"} {
        set owners [lmap clock [all_clocks] {
            expr {$name in [lmap source [get_property $clock sources] { get_full_name $source }] ? [get_name $clock] : [continue]}
        }]
    } else {
        set owners [lmap clock [get_property $object clocks] { get_name $clock }]
    }
    if {![llength $owners]} {
        fail "$name is in a clock network but carries no clock of $sdc"
    }
    foreach clock $owners {
        lappend readings [list $clock [expr {max($rise, $fall)}] $name $cell [dict exists $sinks $name]]
    }
}
set readings [lsort -real -decreasing -index 1 $readings]

# comparison
set stream [open $out/slews.txt w]
puts $stream [format "%-10s %8s %8s %-8s %-34s %s" clock slew_ns limit_ns verdict cell pin]
set rows {}
foreach clock $clocks {
    set limit ""
    set shown none
    if {[dict exists $limits $clock]} {
        set limit [dict get $limits $clock]
        set shown [format %.3f $limit]
    }
    set pins [lsearch -all -inline -index 0 -exact $readings $clock]
    set count [llength $pins]
    set sink_count [llength [lsearch -all -index 4 -exact $pins 1]]
    set over {}
    foreach reading $pins {
        lassign $reading - slew name cell
        set verdict none
        if {$limit ne ""} {
            set verdict [expr {$slew > $limit ? "FAIL" : "PASS"}]
        }
        if {$verdict eq "FAIL"} {
            lappend over "$name [format %.3f $slew]"
        }
        puts $stream [format "%-10s %8.4f %8s %-8s %-34s %s" $clock $slew $shown $verdict $cell $name]
    }
    if {!$count} {
        fail "$clock reaches no pin"
        lappend rows [list $clock 0 0 - - $shown FAIL]
        continue
    }
    if {!$sink_count} {
        fail "$clock reaches no register, SRAM or partition clock pin"
    }
    if {[llength $over]} {
        fail "$clock has [llength $over] of $count pins over $shown ns, worst [join [lrange $over 0 4] {, }]"
    }
    set verdict [expr {$limit eq "" || !$sink_count || [llength $over] ? "FAIL" : "PASS"}]
    lassign [lindex $pins 0] - worst worst_pin
    lappend rows [list $clock $count $sink_count [format %.3f $worst] $worst_pin $shown $verdict]
}
close $stream

# table
set stream [open $out/table.txt w]
puts $stream "$level, mode $mode, $corner: clock-path slew in ns from [file tail $spef] and $sdc"
puts $stream [format "%-10s %6s %6s %8s  %-40s %8s  %s" clock pins sinks worst pin limit verdict]
foreach row $rows {
    puts $stream [format "%-10s %6s %6s %8s  %-40s %8s  %s" {*}$row]
}
close $stream

finish
