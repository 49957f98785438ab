# Port budgets count from the mean arrival at the registers once the tree stands, so the constraints are read
# again with propagated clocks before setup and hold are repaired.
set ::clock_tree_built 1
source $::env(TIMING_MODE_TCL)
source $::env(LEVEL_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set trunks {}
if {[info exists ::env(HOLD_FREE_INPUTS)]} {
  set trunks [input_trunk_nets $::env(HOLD_FREE_INPUTS)]
  set_dont_touch $trunks
}
repair_timing_helper
if {[llength $trunks]} {
  unset_dont_touch $trunks
}
if {[info exists ::env(SCAN_TREE_TCL)]} {
  source $::env(SCAN_TREE_TCL)
}

# shift-mode hold
# Mode all cuts hold across the functional crossings, which the scan clock turns into paths of one clock in shift
# mode, and times the scan inputs on the core clock alone.
repair_shift_hold $::env(HOLD_SLACK_MARGIN) $::env(SHIFT_HOLD_SETUP_FLOOR) {estimate_parasitics -placement}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the level's own step before legalizing, which at the top keeps new buffers in the regions they stand in
if {[info exists ::env(PRE_DETAIL_PLACE_TCL)]} {
  source $::env(PRE_DETAIL_PLACE_TCL)
}
detailed_placement
check_placement
