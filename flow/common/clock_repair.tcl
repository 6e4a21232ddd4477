# Clock slew repair for the derivative's trees, after the tree builder and the macro clocks

# A clock port whose net runs far to the tree's root gets a strong buffer beside its pin, so that
# the port's own driver sees a short wire.
proc buffer_clock_pins {buffer_cell offset} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $port]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set box [$bterm getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set die [$block getDieArea]
      set x [expr {$x < [ord::dbu_to_microns [$die xMax]] / 2 ? $x + $offset : $x - $offset}]
      set name [[$bterm getNet] getName]
      insert_buffer -net $name -buffer_cell $buffer_cell -location [list $x $y] \
        -buffer_name clkbuf_pin_$name -net_name clknet_pin_$name
      puts "clock: $name has a $buffer_cell beside its pin"
    }
  }
}

# The tree builder aims its slew at the registers' clock pins only, so a trunk net that also feeds
# a macro's buffer or runs far can be slower than the constraints allow. The driver of each clock
# net with a pin over the aim at the slow corner takes the next buffer size, for a few passes.
proc repair_clock_slew {aim} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set db [ord::get_db]
  for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set resized 0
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
      set index [lsearch $sizes [[$inst getMaster] getName]]
      if {$index >= 0 && $index < [llength $sizes] - 1} {
        $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
        incr resized
      }
    }
    puts [format "clock: slew repair pass %d, worst clock pin %.3f ns, %d drivers upsized" $pass $worst $resized]
    if {$resized == 0} {
      break
    }
  }
}
