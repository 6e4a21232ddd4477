# Timing view of a block as the top's tree builder reads it

# The tree builder balances the top's registers against a block's clock pin plus the late
# insertion delay in the block's view, the clock pin's max_clock_tree_path. Returns the list of
# libraries with the view of the given corner swapped for a copy whose clock tree path tables both
# read that late insertion delay plus offset ns. Nothing that timing reads differs in the copy.
proc tree_builder_libs {libs corner pin offset dir} {
  set view [lsearch -inline -glob $libs *_$corner.lib]
  if {$view eq ""} {
    error "cts_view: no view for $corner among $libs"
  }
  set stream [open $view]
  set text [read $stream]
  close $stream

  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "cts_view: no pin $pin in $view"
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }

  # value lists of the rise and fall tables in each clock tree path arc of the pin
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set arc [string first "timing_type : $kind;" $text $start]
    if {$arc < 0 || $arc > $end} {
      error "cts_view: pin $pin of $view has no $kind arc"
    }
    set spans($kind) [lrange [regexp -all -inline -indices -start $arc {values\("([^"]*)"\)} $text] 0 3]
    if {[llength $spans($kind)] != 4 || [lindex $spans($kind) 2 0] > $end} {
      error "cts_view: the $kind arc of $pin in $view lacks its rise and fall tables"
    }
  }

  set tables {}
  foreach {whole values} $spans(max_clock_tree_path) {
    set numbers {}
    foreach value [split [string range $text {*}$values] ,] {
      lappend numbers [format %.5f [expr {$value + $offset}]]
    }
    lappend tables [join $numbers ,]
  }

  # the later arc and table first, so that the earlier spans stay valid
  foreach kind {max_clock_tree_path min_clock_tree_path} {
    lassign $spans($kind) -> rise -> fall
    set text [string replace $text {*}$fall [lindex $tables 1]]
    set text [string replace $text {*}$rise [lindex $tables 0]]
  }

  file mkdir $dir
  set copy $dir/[file tail $view]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  puts "cts_view: $pin insertion for the tree builder [lindex [split [lindex $tables 0] ,] 0] ns at $corner, the view's late insertion + $offset ns"
  return [lreplace $libs [lsearch -exact $libs $view] [lsearch -exact $libs $view] $copy]
}
