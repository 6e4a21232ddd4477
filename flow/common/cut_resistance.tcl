# Via resistance from the technology LEF

# The platform's setRC.tcl gives the cut layers a tenth of the kit's resistance for its estimates,
# and the database keeps that. Views and hand-off parasitics are extracted after the technology
# LEF's values are set again, because sign-off extracts with them.
proc restore_cut_resistances {lef} {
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
  if {![dict size $found]} {
    error "cut resistance: $lef gives no cut layer a resistance"
  }
  dict for {name ohms} $found {
    set tech_layer [[ord::get_db_tech] findLayer $name]
    if {$tech_layer eq "NULL"} {
      error "cut resistance: the database has no cut layer $name"
    }
    puts "cut resistance: $name [$tech_layer getResistance] -> $ohms ohm"
    $tech_layer setResistance $ohms
  }
}
