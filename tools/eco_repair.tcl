# the router's own repair at the end of a routed ECO, with room for the sign-off extraction's difference
# (setup read 2.7 ps worse at sign-off than here on the top's timing ECO of run T23)
repair_routed_timing -setup_margin 6 -hold_margin 2 -extract_args [list -ext_model_file $::env(RCX_RULES)]
