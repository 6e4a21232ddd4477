# Queries and pin placement shared by the floorplans of both levels

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name in the library set"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Stops a stage whose fixed outline is off the site and row grid, or smaller than what the
# netlist needs.
proc check_outline_fit {width height site_width row_height needed least_width what} {
  foreach {size step name} [list $width $site_width width $height $row_height height] {
    set steps [expr {$size / $step}]
    if {abs($steps - round($steps)) > 1e-6} {
      error "floorplan: outline $name $size um is not a whole number of $step um steps"
    }
  }
  if {$width < $least_width} {
    error [format "floorplan: the macros need a core %.2f um wide, the fixed outline is %.2f um" $least_width $width]
  }
  set area [expr {$width * $height}]
  if {$needed > $area} {
    error [format "floorplan: cells do not fit the fixed outline: %s need %.0f um2, the outline %.2f x %.2f um gives %.0f um2" \
      $what $needed $width $height $area]
  }
  puts [format "floorplan: %s need %.0f um2 of the fixed outline's %.0f um2 (%.1f%%)" $what $needed $area [expr {100.0 * $needed / $area}]]
}

# Instances of one master whose names match a glob, sorted by name so that index 0 comes first.
proc find_instances {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "found [llength $found] instances of $master named $pattern, expected $count"
  }
  set instances {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend instances [lindex $pair 1]
  }
  return $instances
}

# Port bits of each named port, buses in rising bit order, in the order the names are given.
proc port_bits {names} {
  set block [ord::get_db_block]
  set bits {}
  foreach name $names {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[regexp [format {^%s(\[[0-9]+\])?$} $name] [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq {}} {
      error "no port named $name"
    }
    lappend bits {*}[lsort -dictionary $matched]
  }
  return $bits
}

# Spreads pins evenly along the west or east edge, the first at y_first and the last at y_last,
# taking the layers in turn so that neighbours on one layer stay apart.
proc place_edge_pins {bits edge layers y_first y_last} {
  set die [[ord::get_db_block] getDieArea]
  if {$edge eq "west"} {
    set x [microns [$die xMin]]
  } else {
    set x [microns [$die xMax]]
  }
  set count [llength $bits]
  set step 0.0
  if {$count > 1} {
    set step [expr {($y_last - $y_first) / ($count - 1.0)}]
  }
  foreach layer $layers {
    set pitch [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
    if {$count > [llength $layers] && abs($step) * [llength $layers] < 2 * $pitch} {
      error "$count pins do not fit between y $y_first and $y_last on the $edge edge"
    }
  }
  set index 0
  foreach bit $bits {
    set y [expr {$y_first + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $bit -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Supply pins of the block: one for every strap of the given layer.
proc make_supply_pins {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach net {VDD VSS} type {POWER GROUND} {
    set supply [$block findNet $net]
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $supply $net]
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    $bterm setSpecial
    set count 0
    foreach swire [$supply getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
          $bpin setPlacementStatus FIRM
          incr count
        }
      }
    }
    if {$count == 0} {
      error "pdn: $net has no strap on $layer_name for its pins"
    }
  }
}
