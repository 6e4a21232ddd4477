# One read-back of a level's hand-off in a fresh session: worst slacks under the given constraints

source $::env(TECH_TCL)
set_thread_count $::env(LAYOUT_THREADS)
set design $::env(DESIGN)
set corner $::env(HANDOFF_CORNER)
set kind $::env(HANDOFF_KIND)
set clock_name $::env(HANDOFF_CLOCK)
set figures $::env(HANDOFF_FIGURES)
file delete $figures

foreach lib [concat $libs($corner) $::env(HANDOFF_BLOCK_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# constraints
# The project's SDC is read as sign-off reads it: with the tree built, the mode set and the clocks
# propagated afterwards. The written SDC must stand alone.
if {$kind eq "project"} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
}
with_output_to_variable messages {
  read_sdc $::env(HANDOFF_SDC)
}
puts $messages
foreach line [split $messages \n] {
  if {[regexp -nocase {warning|error} $line]} {
    error "readback: reading $::env(HANDOFF_SDC): $line"
  }
}
if {$kind eq "project"} {
  set_propagated_clock [all_clocks]
}

# worst slack of the paths that find_timing_paths gives, in ns, or none
proc worst {side args} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    lappend slacks [expr {[$end slack] * 1e9}]
  }
  if {![llength $slacks]} {
    return none
  }
  return [format %.4f [tcl::mathfunc::min {*}$slacks]]
}

set lines [list "design $design" "mode $::env(HANDOFF_MODE)" "corner $corner" "sdc $kind"]
lappend lines "period_ns [format %.4f [get_property [get_clocks $clock_name] period]]"

with_output_to_variable annotation {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "readback: report_parasitic_annotation could not be parsed"
}
lappend lines "unannotated_drivers $unannotated" "partial_drivers $partial"

foreach side {max min} check {setup hold} {
  with_output_to_variable text {
    report_worst_slack -$side -digits 4
  }
  set slack [lindex [regexp -inline -line {^worst slack.*$} $text] 0 end]
  if {![string is double -strict $slack]} {
    error "readback: report_worst_slack -$side could not be parsed: $text"
  }
  lappend lines "${check}_ns $slack"
  foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
    set group [string map {" " _} [$end path_group_name]]
    lappend lines "${check}_group_${group}_ns [format %.4f [expr {[$end slack] * 1e9}]]"
  }
  lappend lines "${check}_from_inputs_ns [worst $side -from [all_inputs]]"
  lappend lines "${check}_to_outputs_ns [worst $side -to [all_outputs]]"
}

with_output_to_variable gaps {
  check_setup -unconstrained_endpoints
}
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $gaps -> unconstrained
lappend lines "unconstrained_endpoints $unconstrained" end

set channel [open $figures w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
