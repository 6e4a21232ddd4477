# Parasitics of a routed level at every corner, with the kit's rules and via resistances

source $::env(TECH_TCL)
source flow/common/eco.tcl
source flow/common/cut_resistance.tcl
set_thread_count $::env(LAYOUT_THREADS)
set design $::env(DESIGN)
set out $::env(HANDOFF_OUT)
file mkdir $out
read_db $::env(HANDOFF_DB)

# via resistance, as sign-off extracts
restore_cut_resistances $tech_lef

extract_parasitics -ext_model_file $rcx_rules
file mkdir $::env(HANDOFF_WORK)
set nominal $::env(HANDOFF_WORK)/extracted.spef
write_spef $nominal

# corners
# As in the flow's eco.tcl, each corner is the nominal extraction with its capacitance unit scaled.
set channel [open $nominal]
set text [read $channel]
close $channel
if {![regexp {\n\*C_UNIT 1 PF\n} $text]} {
  error "parasitics: $nominal does not state its capacitance in 1 PF"
}
foreach corner $::env(HANDOFF_CORNERS) {
  set scale [dict get $rc_scale $corner]
  set channel [open $out/${design}_$corner.spef w]
  puts -nonewline $channel [regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n"]
  close $channel
  puts "parasitics: $corner capacitance x $scale"
}
file delete $nominal
