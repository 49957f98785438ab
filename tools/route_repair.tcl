# the router's own repair on extracted wires, with its incremental routing
repair_routed_timing -setup_margin 2 -hold_margin 2 -extract_args [list -ext_model_file $::env(RCX_RULES)]
