# Derivative partition power grid: Metal1 rails, TopMetal1 straps with the block's supply pins,
# Metal5 over the banks, and TopMetal1 stacked down onto the upright context SRAM

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, as in release 1.0's partition: the rails go straight up to TopMetal1 straps 37.8 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Banks: Metal5 straps across their upright Metal4 supply pins, one VDD strap in the VDD! band in
# R0 (at 9 um) and in MX (at 329 um).
define_pdn_grid -name banks -macro -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist} -orient {R0 MX} -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 40.0 -offset 9.0 -starts_with POWER
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# Context SRAM: upright, its Metal4 supply pins run east to west, parallel to Metal5. The core's
# TopMetal1 straps cross them, and stacked vias join the two where they meet.
define_pdn_grid -name context -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist} -orient {R90 R270} -voltage_domains CORE
add_pdn_connect -grid context -layers {Metal4 TopMetal1}

pdngen -dont_add_pins

# The TopMetal1 straps, from which the top feeds the block, become its supply pins. pdngen would
# also make pins of the rails and SRAM straps that end on the edge.
make_supply_pins TopMetal1

# Every supply pin of every SRAM must have a via of its own net on it, and VDD! lies only in a band
# along the pin edge, so a VDD strap must fall inside that band in every orientation.
set supply_pins {VDD! VDDARRAY! VSS!}
set checked 0
foreach inst [concat $banks $context] {
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    set pin_name [$mterm getName]
    if {$pin_name ni $supply_pins} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      error "pdn: [$inst getName]/$pin_name is on no net"
    }
    set vias {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set shape [$geometry getBox]
        $transform apply $shape
        set joined 0
        foreach via $vias {
          lassign $via vx0 vy0 vx1 vy1
          if {$vx0 >= [$shape xMin] && $vx1 <= [$shape xMax] && $vy0 >= [$shape yMin] && $vy1 <= [$shape yMax]} {
            set joined 1
            break
          }
        }
        if {!$joined} {
          error [format "pdn: %s/%s has a Metal4 shape at (%.2f %.2f %.2f %.2f) with no via of %s on it" \
            [$inst getName] $pin_name [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] \
            [microns [$shape yMax]] [$net getName]]
        }
        incr checked
      }
    }
  }
}
puts "pdn: every one of $checked SRAM supply pin shapes has a via of its net"
