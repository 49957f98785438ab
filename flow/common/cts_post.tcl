# Port budgets count from the mean arrival at the registers once the tree stands, so the constraints are read
# again with propagated clocks before setup and hold are repaired.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing_helper
# the level's own step before legalizing, which at the top keeps new buffers in the regions they stand in
if {[info exists ::env(PRE_DETAIL_PLACE_TCL)]} {
  source $::env(PRE_DETAIL_PLACE_TCL)
}
detailed_placement
check_placement
