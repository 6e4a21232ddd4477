# Clock-slew repair on routed wires, global or detailed, for the derivative's later stages

# The tree's slew is repaired at the clock tree stage on placement estimates, and some nets come out
# of routing slower than that, mostly where a tree inverter drives the joined SRAM clock buffer or a
# long trunk. One pass gives the driver of each clock net with an input pin over the aim at the slow
# corner the next size of its own kind, buffer or inverter, and returns the resized instances.
proc upsize_slow_clock_drivers {aim} {
  set ladders {
    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
  }
  set db [ord::get_db]
  set resized {}
  set worst 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set slowest 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [iterm_pin $iterm]
      set slowest [expr {max($slowest, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    set worst [expr {max($worst, $slowest)}]
    set driver [net_driver $net]
    if {$slowest <= $aim || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    foreach ladder $ladders {
      set index [lsearch $ladder $master]
      if {$index >= 0 && $index < [llength $ladder] - 1} {
        $inst swapMaster [$db findMaster [lindex $ladder [expr {$index + 1}]]]
        lappend resized $inst
      }
    }
  }
  puts [format "clock: routed slew, worst clock pin %.3f ns, %d drivers upsized" $worst [llength $resized]]
  return $resized
}
