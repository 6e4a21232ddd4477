# Parasitics of a routed level at every corner, with the kit's rules and via resistances

source $::env(TECH_TCL)
source flow/common/eco.tcl
set_thread_count $::env(LAYOUT_THREADS)
set design $::env(DESIGN)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_DB)

# {layer ohms} of every cut layer with a resistance in a technology LEF
proc cut_resistances {lef} {
  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set found {}
  set layer ""
  set cut 0
  foreach line $lines {
    set line [string trim [regsub {#.*} $line {}]]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer eq ""} {
      continue
    } elseif {[regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {$line eq "END $layer"} {
      set layer ""
    }
  }
  return $found
}

# via resistance
# The flow's setRC.tcl gives the cut layers a tenth of the kit's resistance for its estimates, and
# the database keeps that. We set the technology LEF's values again before extracting, because
# sign-off extracts with them.
set cuts [cut_resistances $tech_lef]
if {![dict size $cuts]} {
  error "parasitics: $tech_lef gives no cut layer a resistance"
}
dict for {name ohms} $cuts {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "parasitics: the database has no cut layer $name"
  }
  puts "parasitics: $name [$layer getResistance] -> $ohms ohm"
  $layer setResistance $ohms
}

extract_parasitics -ext_model_file $rcx_rules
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
