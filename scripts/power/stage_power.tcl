# Power of one layout stage at the typical corner, from the toggle counts of a gate-level run

source $::env(POWER_TECH)
set_thread_count $::env(POWER_THREADS)
set out $::env(POWER_OUT)
file mkdir $out
foreach name {groups.json instances.json annotation.txt clock_gates.tsv registers.tsv cell_units.tsv} {
  file delete $out/$name
}

# libraries and design
set corner typ_1p20V_25C
foreach lib [concat $libs($corner) $::env(POWER_BLOCK_LIBS)] {
  read_liberty $lib
}
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs $::env(POWER_BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(POWER_DEF)

# clocks
# The clock periods come from the design file, and the tree is propagated as it stands in the
# stage. Nothing else of the constraints changes the power of a toggle-annotated netlist.
if {![llength $::env(POWER_CLOCKS)]} {
  error "POWER_CLOCKS names no clock"
}
foreach {port period} $::env(POWER_CLOCKS) {
  create_clock -name $port -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]

# parasitics
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
tee -quiet -file $out/annotation.txt {report_activity_annotation}

# power by group and by instance
report_power -digits 6 -format json > $out/groups.json
report_power -instances [get_cells *] -digits 6 -format json > $out/instances.json

# The source of a clock pin: the port of the tree, a clock gate's output, or another cell. Buffers
# and inverters of the tree are walked through.
proc clock_source {pin} {
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return none
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$drivers eq ""} {
      return tree
    }
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_slgcp* $master]} {
      return "gate [get_full_name $cell]"
    }
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      return "cell [get_full_name $cell]"
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

proc density {pin} {
  return [lindex [get_property $pin activity] 0]
}

# clock gates
set stream [open $out/clock_gates.tsv w]
puts $stream "instance\tclock_density\tgated_density"
foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*" *] {
  set name [get_full_name $cell]
  puts $stream "$name\t[density [get_pins $name/CLK]]\t[density [get_pins $name/GCLK]]"
}
close $stream

# registers, with the source of their clock
set stream [open $out/registers.tsv w]
puts $stream "instance\tmaster\tclock_source\tclock_density\toutput_density"
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  if {[string match sg13g2_slgcp* $master] || [string match RM_* $master] || [string match *_part $master]} {
    continue
  }
  set name [get_full_name $cell]
  set clock [get_pins -quiet $name/CLK]
  set output [get_pins -quiet $name/Q]
  if {$clock eq "" || $output eq ""} {
    continue
  }
  puts $stream "$name\t$master\t[clock_source $clock]\t[density $clock]\t[density $output]"
}
close $stream

# Synthesis leaves most gates with names of no hierarchy. Such a gate is given the first
# hierarchical name found on the nets that it drives, or on the cells that those nets reach.
proc hierarchy_hint {cell} {
  set visited [dict create $cell 1]
  set front [list $cell]
  for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
    set next {}
    foreach current $front {
      foreach output [get_pins -quiet -of_objects $current -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} {
          continue
        }
        if {[string first . [get_full_name $net]] >= 0} {
          return [get_full_name $net]
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set load_cell [get_cells -of_objects $load]
          set name [get_full_name $load_cell]
          if {[string first . $name] >= 0} {
            return $name
          }
          if {![dict exists $visited $name]} {
            dict set visited $name 1
            lappend next $load_cell
          }
        }
      }
    }
    set front $next
  }
  return ""
}

set stream [open $out/cell_units.tsv w]
puts $stream "instance\thint"
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string first . $name] < 0 && ![string match clk* $name]} {
    puts $stream "$name\t[hierarchy_hint $cell]"
  }
}
close $stream
