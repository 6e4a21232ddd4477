# Logical netlist of one layout stage, for the gate-level activity run

read_db $::env(POWER_DB)

# fill and decoupling cells have no logic to simulate
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(POWER_NETLIST)
