# laypnr's messages that the constraint check (constraints/check_sdc.tcl) takes as expected, by mode.
# With another timer this file is replaced, and a hook it lacks expects nothing.

# In the shift mode scan_en holds every clock gate open, so the four shadows of each west strip in the
# derivative's top load the same load bus in every cycle, and check_setup notes the partition pins
# they drive as switching together (STA-3792, "a model cannot know that these pins switch as one").
# The partitions' scan flops take their scan input while scan_en is high, so those pins carry nothing
# that a shift times.
proc hook_expected_check_messages {mode} {
  if {$mode eq "shift"} {
    return {STA-3792}
  }
  return {}
}
