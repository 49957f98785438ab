# patch of the routed timing ECO: hold cells that setup paths no longer afford
source $::env(TIMING_MODE_TCL)
source $::env(FLOW_DIR)/common/hold_recovery.tcl
read_timing_mode all
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
recover_hold_cells 0 $::env(HOLD_RECOVERY_MARGIN)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
