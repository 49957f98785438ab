# Port budgets count from the mean arrival at the registers once the tree stands, so the constraints are read
# again with propagated clocks before setup and hold are repaired.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
