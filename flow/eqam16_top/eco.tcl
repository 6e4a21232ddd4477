# Top ECO: repair on extracted wires, routing of what changed, fill and checks

set script_dir [file dirname [info script]]
set timing_corners {slow_1p08V_125C fast_1p32V_m40C}
source $script_dir/../common/read_design.tcl

# The platform's RC settings leave the cut layers a tenth of the kit's via resistance. The derivative
# sets the kit's values again, so that this stage's estimates and repairs see what sign-off extracts.
source $script_dir/../common/cut_resistance.tcl
restore_cut_resistances $tech_lef

source $script_dir/../common/reports.tcl
source $script_dir/../common/repair.tcl
source $script_dir/../common/eco.tcl
source $script_dir/../common/clock.tcl
source $script_dir/../common/clock_slew_routed.tcl
source $script_dir/../common/pin_diodes.tcl
set ::clock_tree_built 1
read_constraints func

set signal_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers
extract_for_timing $rcx_rules
report_timed_stage 6_eco_before

set before [net_pins]

# Clock pins over the limit on the extracted wires, before anything else moves. The wires of a
# resized driver keep their extracted parasitics until routing, because the extractor stops on a
# cell that overlaps its neighbours.
set clock_slew_aim 0.235
set clock_resized {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set upsized [upsize_slow_clock_drivers $clock_slew_aim]
  if {![llength $upsized]} {
    break
  }
  lappend clock_resized {*}$upsized
}

set faulted [lsort -unique [tool_hook wiring_faults]]
remove_fillers
global_route -start_incremental
set hold_margin 0.05
repair_both_modes $hold_margin

# Buffers at the partitions' inputs
# The partition's view gives each input's gate area at Metal5, where the gate joins the pin inside
# the partition. Sign-off's antenna check counts that area against top-level wire on every layer
# below, and a diode beside the pin helps only where the router joins it below Metal5. On
# u_part1/test_mode it joined the diode through Metal5 and the pin still failed at a ratio of 448.
# Every partition input whose top-level wire could by itself pass 80% of the ratio limit on a
# 0.2 um wide layer therefore gets a buffer beside its pin, which leaves the pin a few microns of
# wire. The inputs are taken after the repair, because a repair can move a pin onto a new net
# without wires, as it did with u_part1/test_mode. Such a net is measured by the half perimeter
# of its pins.
set antenna_ratio 200.0
set wire_width 0.2
set gate_areas [block_gate_areas [lindex $::env(BLOCK_LEFS) 0]]
set protected {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $gate_areas $pin]} {
      error "eco: the partition's view gives input $pin no gate area"
    }
    if {[$net getWire] ne "NULL"} {
      set length [ord::dbu_to_microns [[$net getWire] getLength]]
    } else {
      set boxes [lmap term [$net getITerms] {$term getBBox}]
      set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
      set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
      set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
      set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
      set length [ord::dbu_to_microns [expr {$x1 - $x0 + $y1 - $y0}]]
    }
    if {$length * $wire_width > 0.8 * $antenna_ratio * [dict get $gate_areas $pin]} {
      lappend protected $iterm
    }
  }
}
set locked [lock_placed_cells]
foreach inst $clock_resized {
  $inst setPlacementStatus PLACED
}
set pin_buffers {}
foreach iterm $protected {
  set edge [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {[$pin xMin] <= [$edge xMin] ? [$edge xMin] : [$edge xMax]}]]
  set x [expr {[$pin xMin] <= [$edge xMin] ? $x - 14.4 - 1.92 : $x + 14.4}]
  set y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lappend pin_buffers [insert_buffer -load_pins [list $name] -buffer_cell sg13g2_buf_2 -location [list $x $y] \
    -buffer_name pin_buffer -net_name pin_net]
}
detailed_placement
release_cells $locked
set rerouted [destroy_changed_wires $before]
foreach name $faulted {
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [llength $pin_buffers] buffers at partition inputs, $rerouted changed nets and [llength $faulted] nets with wiring faults go to the router again"

detailed_route -output_drc $layout_dir/reports/6_final_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies
check_port_buffers
set markers [check_route_stage 6_final]

# The database and DEF are written before extraction, which drops the router's patches.
write_stage 6_final
write_verilog $layout_dir/6_final.v
extract_for_timing $rcx_rules
report_timed_stage 6_final
write_settings $layout_dir/6_final.settings [dict create \
  signal_layers $signal_layers \
  hold_margin_ns $hold_margin \
  clock_slew_aim_ns $clock_slew_aim \
  clock_drivers_upsized [llength $clock_resized] \
  rerouted_nets $rerouted \
  pin_buffers [llength $pin_buffers]]
puts "eco: $stage_summary(6_final), $route_summary(6_final)"
if {$markers > 0} {
  error "eco: $markers router violations are left, see reports/6_final_drc_check.rpt"
}
