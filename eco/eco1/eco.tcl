# ECO 1 on release 1.3's routed top: spare cells wired by the connection table, changed nets routed again

set script_dir [file dirname [info script]]
set flow_dir [file normalize $script_dir/../../flow/common]
set timing_corners {slow_1p08V_125C fast_1p32V_m40C}
source $flow_dir/read_design.tcl
source $flow_dir/cut_resistance.tcl
restore_cut_resistances $tech_lef
source $flow_dir/reports.tcl
source $flow_dir/eco.tcl
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]

set signal_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers
extract_for_timing $rcx_rules
report_timed_stage 6_eco1_before

# Names as the database gives them escape their brackets, and the table is written as the netlist reads.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# The global router follows every connection made from here on, and takes only those nets again.
set before [net_pins]
global_route -start_incremental

# connection table
set channel [open $::env(ECO_TABLE)]
set rows [split [read $channel] \n]
close $channel
set connected 0
set kept {}
foreach row $rows {
  if {[regexp {^\s*(#|$)} $row]} {
    continue
  }
  lassign $row inst_name pin_name net_name was
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco1: $inst_name has no pin $pin_name"
  }
  set current [$iterm getNet]
  set current_name [expr {$current eq "NULL" ? "-" : [plain_name [$current getName]]}]
  if {$current_name ne $was} {
    error "eco1: $inst_name/$pin_name is on $current_name, the table expects $was"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco1_* $net_name]} {
      error "eco1: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  # Spare cells and their tie nets are kept from repairs, and are let go only for their own rows.
  foreach object [list $inst $net {*}[expr {$current eq "NULL" ? {} : [list $current]}]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  if {$current ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  incr connected
}
foreach object [lsort -unique $kept] {
  $object setDoNotTouch 1
}

# Every new net must have exactly one driver and a load, and the old reject net keeps only the new gate.
foreach net [$block getNets] {
  if {![string match eco1_* [$net getName]]} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    error "eco1: net [$net getName] has $drivers drivers and $loads loads"
  }
}

set rerouted [destroy_changed_wires $before]
global_route -end_incremental
puts "eco1: $connected pins connected, $rerouted changed nets go to the router again"

detailed_route -output_drc $layout_dir/reports/6_final_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
check_placement -verbose
check_supplies
set markers [check_route_stage 6_final]

# The database and DEF are written before extraction, which drops the router's patches.
write_stage 6_final
write_verilog $layout_dir/6_final.v
extract_for_timing $rcx_rules
report_timed_stage 6_final

# the new term's paths, both modes' worst of each, and the changed nets' loads and slews
set paths $layout_dir/reports/6_final_eco1_paths.rpt
file delete $paths
foreach mode {func shift} {
  read_constraints $mode
  tee -quiet -append -file $paths [list report_checks -through [get_pins spare_09_andor/X] -path_delay max \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3]
  tee -quiet -append -file $paths [list report_checks -through [get_pins spare_09_andor/X] -path_delay min \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3]
}
read_constraints func
foreach net [get_nets eco1_*] {
  tee -quiet -append -file $paths [list report_net -digits 3 [get_full_name $net]]
}
write_settings $layout_dir/6_final.settings [dict create \
  signal_layers $signal_layers \
  pins_connected $connected \
  rerouted_nets $rerouted]
puts "eco1: $stage_summary(6_final), $route_summary(6_final)"
if {$markers > 0} {
  error "eco1: $markers router violations are left, see reports/6_final_drc_check.rpt"
}
