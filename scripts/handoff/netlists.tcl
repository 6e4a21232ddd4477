# Final netlists of a routed level: logical, and with supplies and physical cells

set_thread_count $::env(LAYOUT_THREADS)
set design $::env(DESIGN)
set out $::env(HANDOFF_OUT)
file mkdir $out
read_db $::env(HANDOFF_DB)

# physical-only cells
# A master without a signal pin (fill, tap, decap) is left out of the logical netlist. Antenna
# diodes have a signal pin on the net that they guard, so they stay in both.
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr used [$inst getMaster]
}
set physical {}
dict for {master count} $used {
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
    puts "netlists: [$master getName] is physical only ($count instances)"
  }
}
set channel [open $::env(HANDOFF_PHYSICAL) w]
puts $channel [join [lsort $physical] \n]
close $channel

write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pg.v
