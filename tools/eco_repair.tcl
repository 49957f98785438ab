# the router's own repair at the end of a routed ECO, with room for the sign-off extraction's difference
# (setup read 2.7 ps worse at sign-off than here on the top's timing ECO of run T23, and 5.8 ps worse on the
# line broadcast of T28)
repair_routed_timing -setup_margin 12 -hold_margin 2 -extract_args [list -ext_model_file $::env(RCX_RULES)]
