# Timing repair shared by the stages from the clock tree on

# The buffers that placement put on the ports are kept through every repair, because sign-off
# asks for one at each port and a repair on routed wires was seen to take some out.
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  return $kept
}

# Hold repair once put a delay cell between a port and its buffer, so the nets from the ports to
# their buffers are held for the repairs and let go afterwards, when antenna repair may add diodes.
proc hold_port_nets {} {
  set held {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
        lappend held $net
        break
      }
    }
  }
  return $held
}

# Setup in both modes, then hold in both. Shift mode matters for setup as well as hold: with
# test_mode high, rst_n bypasses the reset synchronizers and reaches every register under its
# set_max_delay. The session ends in the functional mode.
proc repair_both_modes {hold_margin} {
  keep_port_buffers
  set held [hold_port_nets]
  repair_timing -setup
  read_constraints shift
  repair_timing -setup
  read_constraints func
  repair_timing -hold -hold_margin $hold_margin
  read_constraints shift
  repair_timing -hold -hold_margin $hold_margin
  read_constraints func
  foreach net $held {
    $net setDoNotTouch 0
  }
}
