# Constraints of a routed level in one mode at one corner, written out as plain SDC with every reference resolved

source $::env(TECH_TCL)
set_thread_count $::env(LAYOUT_THREADS)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

# One corner only: with several, the writer names the slow library in every set_driving_cell.
foreach lib [concat $libs($corner) $::env(HANDOFF_BLOCK_LIBS)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The project's SDC places its port budgets against the mean clock arrival of the built tree, and
# names the register nearest that mean as the reference pin of every port delay. The register is
# chosen at this session's corner, so the written file holds for this corner only.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
with_output_to_variable messages {
  read_sdc $::env(HANDOFF_PROJECT_SDC)
}
puts $messages
foreach line [split $messages \n] {
  if {[regexp -nocase {warning|error} $line]} {
    error "constraints ($mode): $line"
  }
}
set_propagated_clock [all_clocks]

write_sdc -digits 6 $::env(HANDOFF_SDC)
