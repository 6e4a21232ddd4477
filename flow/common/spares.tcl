# Spare cell groups for metal-only fixes

# Each group holds ten spare cells in two rows, with the tie cells that hold their inputs. Every tie
# drives at most eight pins, the library's fanout limit. The flop's clock is held low and its reset
# high, so it never loads, and no chain reaches it because its clock comes from no port.
set spare_rows {
  {{flop sg13g2_sdfrbpq_1} {buf sg13g2_buf_8} {tiehi sg13g2_tiehi} {tielo0 sg13g2_tielo} {tielo1 sg13g2_tielo} {tielo2 sg13g2_tielo}}
  {{inv0 sg13g2_inv_2} {inv1 sg13g2_inv_2} {nand0 sg13g2_nand2_2} {nand1 sg13g2_nand2_2} {nor sg13g2_nor2_2}
   {andor sg13g2_a21o_2} {xor sg13g2_xor2_1} {mux sg13g2_mux2_2}}
}
set spare_ties {
  tielo0 {inv0 A inv1 A nand0 A nand0 B nand1 A nand1 B nor A nor B}
  tielo1 {andor A1 andor A2 andor B1 xor A xor B mux A0 mux A1 mux S}
  tielo2 {buf A flop D flop SCD flop SCE flop CLK}
  tiehi {flop RESET_B}
}

# Nets may not share a cell's name, since netlist readers keep one name space for both.
set spare_tie_nets {tiehi high tielo0 low0 tielo1 low1 tielo2 low2}

# Places one group with its lower left corner on the site at or above (x, y), both rows fixed.
proc place_spare_group {index x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format spare_%02d $index]
  set site_width 0.48
  set row_height 3.78
  set y [expr {$row_height * ceil($y / $row_height - 1e-6)}]
  set x [expr {$site_width * ceil($x / $site_width - 1e-6)}]

  set cells {}
  set line 0
  foreach members $::spare_rows {
    set row_y [expr {$y + $line * $row_height}]
    set orient [spare_row_orient $row_y]
    set cell_x $x
    foreach member $members {
      lassign $member role master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      $inst setOrient $orient
      $inst setLocation [ord::microns_to_dbu $cell_x] [ord::microns_to_dbu $row_y]
      $inst setPlacementStatus FIRM
      dict set cells $role $inst
      set cell_x [expr {$cell_x + [ord::dbu_to_microns [$master getWidth]] + $site_width}]
    }
    incr line
  }

  foreach {tie loads} $::spare_ties {
    set tie_inst [dict get $cells $tie]
    set net [odb::dbNet_create $block ${prefix}_[dict get $::spare_tie_nets $tie]]
    set output [expr {$tie eq "tiehi" ? "L_HI" : "L_LO"}]
    [$tie_inst findITerm $output] connect $net
    foreach {role pin} $loads {
      [[dict get $cells $role] findITerm $pin] connect $net
    }
    $net setDoNotTouch 1
  }
  foreach inst [dict values $cells] {
    spare_check_free $inst
    $inst setDoNotTouch 1
  }
  return [dict size $cells]
}

# Orientation of the standard-cell row that starts at y, which must reach the group.
proc spare_row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {abs([ord::dbu_to_microns [lindex [$row getOrigin] 1]] - $y) < 1e-3} {
      return [$row getOrient]
    }
  }
  error [format "spares: no row at y = %.2f um" $y]
}

# A spare cell must lie inside one row and clear of every other placed instance.
proc spare_check_free {inst} {
  set box [$inst getBBox]
  set inside 0
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]
        && [$box yMin] >= [$row_box yMin] && [$box yMax] <= [$row_box yMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    error "spares: [$inst getName] lies outside the rows"
  }
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "spares: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Groups at the given points, in order, then their supply pins joined to the grid.
proc place_spare_cells {points} {
  set index 0
  set count 0
  foreach point $points {
    lassign $point x y
    incr count [place_spare_group $index $x $y]
    incr index
  }
  global_connect
  puts "spares: $index groups, $count cells with their ties"
  return $count
}

# The stages' constraint check, with the spare flops' clock pins listed: they are tied low, so the
# timer finds them unclocked. Any other untimed pin fails the stage.
proc check_constraints_with_spares {} {
  tee -variable gaps {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
  set block [ord::get_db_block]
  set real {}
  set spares 0
  foreach line [split $gaps \n] {
    set name [string trim $line]
    if {$name eq "" || [string match *There* $line] || ![string match "  *" $line]} {
      continue
    }
    if {[regexp {^spare_\d+_flop/CLK$} $name]} {
      incr spares
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      continue
    }
    lappend real $name
  }
  if {$real ne {} || ([regexp {There (is|are) [0-9]+} $gaps] && ![string match "*\n  *" $gaps])} {
    set channel [open $::layout_dir/reports/constraint_gaps.rpt w]
    puts $channel $gaps
    close $channel
    error "constraints: [llength $real] endpoints or clock pins untimed, such as [lindex $real 0] (listed in reports/constraint_gaps.rpt)"
  }
  puts "constraints: $spares spare flops unclocked, their clocks tied low"
}
