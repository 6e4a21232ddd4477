# Clock insertion delay and skew of the flat design, sourced by flat_timing.tcl in its session

set clocks {core_clk hclk}

# sinks by kind
set macro_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]
set gate_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13* [get_property [get_property $pin instance] ref_name]]} {
        continue
    }
    lappend sinks [list register $pin]
}
foreach cell $macro_cells {
    foreach pin [get_pins -of_objects $cell] {
        if {[regexp {/A_(BIST_)?CLK$} [get_full_name $pin]]} {
            lappend sinks [list sram $pin]
        }
    }
}
foreach cell $gate_cells {
    lappend sinks [list gate [get_pins [get_full_name $cell]/CLK]]
}

# latency of the rising edge at each sink
# We take the midway point between early and late arrival, as the sign-off's clock figures do, so
# derates widen neither end.
set latency {}
set latency_by_cell {}
foreach sink $sinks {
    lassign $sink kind pin
    with_output_to_variable text {
        report_arrival -digits 5 $pin
    }
    foreach clock $clocks {
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            set time [expr {($early + $late) / 2.0}]
            dict lappend latency [list $clock $kind [level_of $pin]] $time
            if {$kind ne "sram" || [string match */A_CLK [get_full_name $pin]]} {
                dict set latency_by_cell [get_full_name [get_property $pin instance]] [list $clock $time]
            }
        }
    }
}
if {![dict size $latency]} {
    fail "no clock arrival could be read at any sink"
    return
}

# insertion delay and spread by level
proc spread_line {label times} {
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    format "%-10s %-9s %-9s %6d %7.3f %7.3f %7.3f %7.3f" {*}$label [llength $times] \
        $least $most [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$most - $least}]
}
set table [open $out/clocks.txt w]
puts $table "clock latency in ns at $corner, mode $mode, rising edge, midway between early and late arrival"
puts $table ""
puts $table [format "%-10s %-9s %-9s %6s %7s %7s %7s %7s" clock sinks level count min max average skew]
foreach clock $clocks {
    foreach kind {register sram gate} {
        set every {}
        foreach level [concat top $partitions] {
            set key [list $clock $kind $level]
            if {[dict exists $latency $key]} {
                puts $table [spread_line $key [dict get $latency $key]]
                lappend every {*}[dict get $latency $key]
            }
        }
        if {[llength $every]} {
            puts $table [spread_line [list $clock $kind all] $every]
        }
    }
    set every {}
    dict for {key times} $latency {
        if {[lindex $key 0] eq $clock} {
            lappend every {*}$times
        }
    }
    puts $table [spread_line [list $clock "any" all] $every]
}

# skew between launch and capture, by levels
# The skew of a path is its capture register's latency less its launch register's, so a positive
# skew gives setup margin and takes hold margin. An SRAM counts with its A_CLK pin, and paths from
# or to ports are left out.
puts $table ""
puts $table [format "%-10s %-16s %-6s %6s %7s %7s %7s" clock levels check paths min max average]
foreach side {max min} check {setup hold} {
    set skews {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set from [level_of [$path_end startpoint]]
        set to [level_of [$path_end endpoint]]
        if {$from eq "port" || $to eq "port"} {
            continue
        }
        set launch [get_full_name [get_property [$path_end startpoint] instance]]
        set capture [get_full_name [get_property [$path_end endpoint] instance]]
        if {![dict exists $latency_by_cell $launch] || ![dict exists $latency_by_cell $capture]} {
            continue
        }
        lassign [dict get $latency_by_cell $launch] launch_clock launch_time
        lassign [dict get $latency_by_cell $capture] capture_clock capture_time
        if {$launch_clock ne $capture_clock} {
            continue
        }
        if {$from eq $to} {
            set levels $from
        } else {
            set levels "$from>$to"
        }
        dict lappend skews [list $launch_clock $levels] [expr {$capture_time - $launch_time}]
    }
    foreach key [lsort [dict keys $skews]] {
        set values [dict get $skews $key]
        puts $table [format "%-10s %-16s %-6s %6d %7.3f %7.3f %7.3f" {*}$key $check [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
}

# the timer's own skew figures, for comparison
puts $table ""
foreach check {setup hold} {
    with_output_to_variable text {
        report_clock_skew -$check -digits 3
    }
    puts $table [string trim $text]
}
close $table
