# Derivative top floorplan: four partitions in one column between the west and east strips, pins, scan flops, grid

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

set partitions [find_instances eqam16_part {u_part*} 4]
lassign [master_size eqam16_part] part_width part_height

# The column of partitions with 30 um plain channels sets the height, and the width follows from
# the 1.7 to 1 shape of the block. What is left beside the column is split between the west strip,
# which holds the ingress pipeline, the configuration shadows beside their partitions and, at its
# south end, the AHB slave, registers, crossings and BIST sequencer, and the east strip with the
# symbol output registers. Channels between partitions carry wires only. Release 1.0's placed top
# had 2.6% of its 100 um east strip under cells against 28.3% of its west strip, and its global
# route ran short in the west strip at the partitions' pin mouths, so the east strip keeps 50 um.
set channel 30.0
set halo 10.0
set east_strip 50.0

# The outline is fixed at the figure that the specification derives at RTL freeze from the
# partition's outline, the channels and the shape, so that it never follows a new partition view.
set site_width 0.48
set row_height 3.78
set core_width 2348.16
set core_height 3991.68
set target_utilization 0.52
set column_height [expr {4 * $part_height + 3 * $channel}]
if {$column_height > $core_height} {
  error [format "floorplan: the column of partitions is %.2f um tall, the fixed outline %.2f um" $column_height $core_height]
}
set west_strip [expr {$site_width * floor(($core_width - $part_width - $east_strip) / $site_width + 1e-9)}]
set east_strip [expr {$core_width - $part_width - $west_strip}]
puts [format "floorplan: partition %.2f x %.2f um, core %.2f x %.2f um, aspect %.2f, west strip %.2f um, east strip %.2f um" \
  $part_width $part_height $core_width $core_height [expr {$core_height / $core_width}] $west_strip $east_strip]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] -core_area [list 0 0 $core_width $core_height] -site CoreSite

# Tracks on the cells' own grid (0.48 um across, 0.42 um along the rows) rather than the layers' pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# u_part0 north to u_part3 south
set index 0
foreach partition $partitions {
  set y [expr {(3 - $index) * ($part_height + $channel)}]
  place_macro -macro_name [$partition getName] -location [list $west_strip $y] -orientation R0 -exact
  incr index
}

# No rows under the partitions or in the channels between them
cut_rows -halo_width_x $halo -halo_width_y $halo
set column_x0 [ord::microns_to_dbu [expr {$west_strip - $halo}]]
set column_x1 [ord::microns_to_dbu [expr {$west_strip + $part_width + $halo}]]
for {set gap 0} {$gap < 3} {incr gap} {
  set y0 [expr {($gap + 1) * $part_height + $gap * $channel}]
  odb::dbBlockage_create $block $column_x0 [ord::microns_to_dbu $y0] $column_x1 [ord::microns_to_dbu [expr {$y0 + $channel}]]
}

# West pins: the stream and core_clk at the middle so the column is fed evenly from there,
# test pins and rst_n north of them, the AHB slave and its clock and reset at the south end.
# East pins sit on the layer of the partition pin that each one faces.
set pin_layers {Metal3 Metal5}
set middle [expr {$core_height / 2}]
place_edge_pins [port_bits {core_clk}] west $pin_layers $middle $middle
place_edge_pins [port_bits {st_valid st_chan st_sop st_data}] west $pin_layers [expr {$middle + 80}] [expr {$middle + 4}]
place_edge_pins [port_bits {st_ready}] west $pin_layers [expr {$middle - 4}] [expr {$middle - 36}]
place_edge_pins [port_bits {rst_n scan_en test_mode scan_in scan_out}] west $pin_layers [expr {$middle + 200}] [expr {$middle + 100}]
place_edge_pins [port_bits {hclk hresetn ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_haddr ahb_hwdata ahb_hrdata ahb_hreadyout ahb_hresp}] \
  west $pin_layers 20 [expr {20 + 2 * 88}]

# East pins level with the partitions' own symbol pins, so channel order from north follows.
set east_x [microns [[$block getDieArea] xMax]]
set part_channels 0
foreach mterm [[[lindex $partitions 0] getMaster] getMTerms] {
  if {[string match {sym_stb*} [$mterm getName]]} {
    incr part_channels
  }
}
set index 0
foreach partition $partitions {
  set partition_y [microns [lindex [$partition getLocation] 1]]
  foreach mterm [[$partition getMaster] getMTerms] {
    if {![regexp {^sym_(data|stb)\[([0-9]+)\]$} [$mterm getName] -> kind bit]} {
      continue
    }
    set width [expr {$kind eq "data" ? 8 : 1}]
    set port [format {sym_%s[%d]} $kind [expr {$bit + $part_channels * $width * $index}]]
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_y [expr {$partition_y + ([microns [$shape yMin]] + [microns [$shape yMax]]) / 2}]
    place_pin -pin_name $port -layer [[$shape getTechLayer] getName] -location [list $east_x $pin_y] -force_to_die_boundary
  }
  incr index
}

# The strips' rows must hold the cells at the partition's starting utilization. Rows that cross
# the column in the channels count only outside it.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [expr {[$box dx] - max(0, min([$box xMax], $column_x1) - max([$box xMin], $column_x0))}]
  set row_area [expr {$row_area + [microns $width] * [microns [$box dy]]}]
}
set cell_area [cell_area_with_scan]
set blocked [expr {$core_width * $core_height - $row_area}]
check_outline_fit $core_width $core_height $site_width $row_height \
  [expr {$cell_area / $target_utilization + $blocked}] [expr {$west_strip + $part_width + $east_strip}] \
  [format "%.0f um2 of cells at %.0f%% with %.0f um2 of partitions, channels and keep-outs" \
    $cell_area [expr {100 * $target_utilization}] $blocked]

# Scan flops go in before the grid, which the swap cannot follow.
scan_swap_flops

source $script_dir/pdn.tcl

# Spare cells, fixed before placement: two columns in the west strip and one in the east strip, a
# group in each beside the middle of every partition
source $script_dir/../common/spares.tcl
set spare_points {}
foreach partition $partitions {
  set y [expr {[microns [lindex [$partition getLocation] 1]] + $part_height / 2}]
  foreach x [list 60 220 [expr {$west_strip + $part_width + $halo + 2}]] {
    lappend spare_points [list $x $y]
  }
}
place_spare_cells $spare_points

check_macros
check_supplies -floorplanning
write_settings $layout_dir/1_floorplan.settings [dict create \
  target_utilization $target_utilization \
  west_strip_um $west_strip \
  east_strip_um $east_strip \
  channel_um $channel \
  halo_um $halo \
  pin_layers [join $pin_layers ,] \
  spare_points [join [lmap point $spare_points {join $point ,}] { }]]
write_stage 1_floorplan
