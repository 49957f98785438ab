# Setup repair at placement, by ideal clocks: buffer trees of long nets are built for timing here, where repair
# of slew alone strings buffers along them. Hold waits for the clock tree.
source [file join [file dirname [info script]] unit_regions.tcl]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
# ends within reach are closed even where others stay missed
set_opt_config -close_reachable 1
repair_timing -setup -repair_tns 100
adopt_buffers
detailed_placement
check_placement
estimate_parasitics -placement
