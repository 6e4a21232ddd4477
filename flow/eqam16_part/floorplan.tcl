# Derivative partition floorplan: four banks, the upright context SRAM, pins, scan flops and power grid

set script_dir [file dirname [info script]]
source $script_dir/../common/read_design.tcl

# The platform's RC settings leave the cut layers a tenth of the kit's via resistance. The derivative
# sets the kit's values again, so that this stage's estimates and repairs see what sign-off extracts.
source $script_dir/../common/cut_resistance.tcl
restore_cut_resistances $tech_lef

source $script_dir/../common/floorplan.tcl
source $script_dir/../common/scan.tcl
source $script_dir/../common/reports.tcl
set block [ord::get_db_block]

# One bank a channel, and the context SRAM
set bank_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set context_master RM_IHPSG13_1P_512x32_c2_bm_bist
set channels [llength [port_bits sym_stb]]
if {$channels != 4} {
  error "floorplan: this floorplan holds four banks, the netlist has $channels channels"
}
set banks [find_instances $bank_master {*u_bank*u_sram} $channels]
set context [find_instances $context_master {*u_ctx*u_sram} 1]
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $context_master] context_length context_depth

# Keep-outs. Rows stay 10 um clear of every SRAM edge that faces logic. The upright context SRAM
# keeps 30 um from bank 2 on its back, and its pin edge faces east into a slot of 100 um, which
# holds its address and read-data registers, before bank 3.
set halo 10.0
set back_gap 30.0
set slot 100.0

# Outline
# The outline is fixed at the figure that the specification derives at RTL freeze: 2 to 1, with the
# cells at the starting utilization over the core less the SRAMs and their keep-outs. Two banks and
# the context SRAM with its gap and slot must fit the width. A netlist whose cells no longer fit
# stops here.
set site_width 0.48
set row_height 3.78
set core_width 1950.24
set core_height 975.24
set target_utilization 0.52
set cell_area [cell_area_with_scan]
set corner_bank [expr {($bank_width + $halo) * ($bank_height + $halo)}]
set blocked [expr {$channels * $corner_bank + ($back_gap + $context_depth + $halo) * ($context_length + $halo)}]
set needed [expr {$cell_area / $target_utilization + $blocked}]
set least_width [expr {2 * $bank_width + $back_gap + $context_depth + $slot}]
set channel_height [expr {$core_height - 2 * $bank_height}]
puts [format "floorplan: %d channels, %.0f um2 of cells with scan flops, core %.2f x %.2f um, channel %.2f um" \
  $channels $cell_area $core_width $core_height $channel_height]
check_outline_fit $core_width $core_height $site_width $row_height $needed $least_width \
  [format "%.0f um2 of cells at %.0f%% with %.0f um2 of SRAMs and keep-outs" $cell_area [expr {100 * $target_utilization}] $blocked]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] -core_area [list 0 0 $core_width $core_height] -site CoreSite

# Tracks on the cells' own grid (0.48 um across, 0.42 um along the rows) rather than the layers' pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Banks
# The north row faces south and the south row is mirrored to face north, all into the channel.
set north_y [expr {$core_height - $bank_height}]
set east_x [expr {$core_width - $bank_width}]
place_macro -macro_name [[lindex $banks 0] getName] -location [list 0 $north_y] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 1] getName] -location [list $east_x $north_y] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 2] getName] -location [list 0 0] -orientation MX -exact
place_macro -macro_name [[lindex $banks 3] getName] -location [list $east_x 0] -orientation MX -exact

# Context SRAM
# Turned by R90 its pin edge faces east, into the slot. It stands 80 um into the channel above the
# south banks, which still leaves the datapath about 220 um.
set context_x [expr {$site_width * round(($bank_width + $back_gap) / $site_width)}]
place_macro -macro_name [$context getName] -location [list $context_x 0] -orientation R90 -exact
set context_east [expr {$context_x + $context_depth}]
if {$east_x - $context_east < $slot - 1e-6} {
  error [format "floorplan: the slot east of the context SRAM is %.2f um, less than %.0f um" [expr {$east_x - $context_east}] $slot]
}

# rows clear of the SRAMs, none in the gap behind the context SRAM
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box xMin]] >= $bank_width && [microns [$box xMax]] <= $context_x} {
    odb::dbRow_destroy $row
  }
}

# West pins north and south of the clock pin in the channel's mouth; east pins in channel order from
# north. Metal3 and Metal5 take turns, because the mouth gives a pin less than a micron.
set pin_layers {Metal3 Metal5}
set mouth_bottom [expr {$bank_height + $halo}]
set mouth_top [expr {$core_height - $bank_height - $halo}]
set middle [expr {($mouth_bottom + $mouth_top) / 2}]
place_edge_pins [port_bits {core_clk}] west $pin_layers $middle $middle
place_edge_pins [port_bits {in_valid in_chan in_data in_ready cfg_enable cfg_qam256 cfg_depth bist_en bist_valid bist_write bist_addr bist_value bist_fail perf_busy perf_symbol}] \
  west $pin_layers $mouth_top [expr {$middle + 2}]
place_edge_pins [port_bits {rst_n scan_en test_mode scan_in scan_out cfg_incr}] \
  west $pin_layers [expr {$middle - 2}] $mouth_bottom
set symbol_pins {}
for {set channel 0} {$channel < $channels} {incr channel} {
  lappend symbol_pins "sym_stb\[$channel\]"
  for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend symbol_pins "sym_data\[[expr {8 * $channel + $bit}]\]"
  }
}
place_edge_pins $symbol_pins east $pin_layers $mouth_top $mouth_bottom

# Scan flops go in before the grid, which the swap cannot follow.
scan_swap_flops

source $script_dir/pdn.tcl

# Spare cells, fixed before placement: a grid of four columns by three rows in the channel, over the
# ingress, encoder and output stage, and a column of four up the encoder's gap and slot
source $script_dir/../common/spares.tcl
set spare_points {}
foreach y {440 520 600} {
  foreach x {525 875 1225 1575} {
    lappend spare_points [list $x $y]
  }
}
foreach y {120 260 720 860} {
  lappend spare_points [list 1060 $y]
}
place_spare_cells $spare_points

check_macros
check_supplies -floorplanning
write_settings $layout_dir/1_floorplan.settings [dict create \
  target_utilization $target_utilization \
  halo_um $halo \
  context_back_gap_um $back_gap \
  context_slot_um $slot \
  context_orientation R90 \
  pin_layers [join $pin_layers ,] \
  spare_points [join [lmap point $spare_points {join $point ,}] { }]]
write_stage 1_floorplan
