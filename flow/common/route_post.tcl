# The last setup and hold misses are repaired on the routed design, from extracted wires, and routed again.
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin 2 -hold_margin 2 -extract_args [list -ext_model_file $::env(RCX_RULES)]
