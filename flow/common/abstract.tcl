# Views of a level for the level above: its abstract, and its timing at one corner a session

source $::env(TECH_TCL)
set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)
set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN)
set corner $::env(CORNER)
set timing_corners [list $corner]
file mkdir $view_dir

# Only this corner's libraries are loaded; with several, a fast view takes slow clock-to-output times.
foreach lib $libs($corner) {
  read_liberty $lib
}
foreach lib $::env(BLOCK_LIBS) {
  if {[string match *_$corner.lib $lib]} {
    read_liberty $lib
  }
}
read_db $::env(VIEW_DB)

# The driving cells of the SDC name the slow library and would enter every arc of the model.
set source [open $::env(SDC)]
set constraints [open $view_dir/abstract.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints

# A routed level is extracted, and a placed one has ideal clocks and estimated wires.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed
read_sdc $view_dir/abstract.sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$routed} {
  source [file dirname [info script]]/eco.tcl
  source [file dirname [info script]]/cut_resistance.tcl
  restore_cut_resistances $tech_lef
  extract_for_timing $rcx_rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
