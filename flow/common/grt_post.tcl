# Repair on the global routes, as the flow's own step does, but with the level's step before legalizing in
# between: at the top that step has each new buffer join the region it stands in, where legalizing alone would
# push it into the narrow rows between the regions.
source $::env(TIMING_MODE_TCL)
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
global_route -end_incremental

estimate_parasitics -global_routing
set trunks {}
if {[info exists ::env(HOLD_FREE_INPUTS)]} {
  set trunks [input_trunk_nets $::env(HOLD_FREE_INPUTS)]
  set_dont_touch $trunks
}
repair_timing_helper
if {[llength $trunks]} {
  unset_dont_touch $trunks
}

# shift-mode hold, as after the clock tree
repair_shift_hold $::env(HOLD_SLACK_MARGIN) $::env(SHIFT_HOLD_SETUP_FLOOR) {estimate_parasitics -global_routing}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
if {[info exists ::env(PRE_DETAIL_PLACE_TCL)]} {
  source $::env(PRE_DETAIL_PLACE_TCL)
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
