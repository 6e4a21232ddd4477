# Antenna diodes beside a hardened block's pins

# {pin area} of every ANTENNAGATEAREA in a block's LEF view, the largest where a pin gives several.
proc block_gate_areas {lef} {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set areas {}
  foreach {all pin body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)} $text] {
    foreach {match area} [regexp -all -inline {ANTENNAGATEAREA ([0-9.]+)} $body] {
      if {![dict exists $areas $pin] || $area > [dict get $areas $pin]} {
        dict set areas $pin $area
      }
    }
  }
  if {![dict size $areas]} {
    error "eco: $lef gives no pin a gate area"
  }
  return $areas
}

# Puts a diode of the given master on the net of each instance pin, the given distance outside the
# block edge that the pin lies on, for detailed placement to legalize. Returns the new instances.
proc place_pin_diodes {iterms master_name distance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set offset [ord::microns_to_dbu $distance]
  set diodes {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set edge [$inst getBBox]
    set pin [$iterm getBBox]
    set x [expr {[$pin xMin] <= [$edge xMin] ? [$edge xMin] - $offset - [$master getWidth] : [$edge xMax] + $offset}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set diode [odb::dbInst_create $block $master "pin_diode_[llength $diodes]"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    lappend diodes $diode
  }
  return $diodes
}
