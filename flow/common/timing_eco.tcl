# patch of the routed timing ECO: hold cells that setup paths no longer afford
source $::env(TIMING_MODE_TCL)
source $::env(FLOW_DIR)/common/hold_recovery.tcl
read_timing_mode all
# The routed SPEF, not the session's own extraction, which left the clock nets without wire delay (u_wch2's order
# registers clocked at 287 ps against 565 ps from the SPEF on T24), so that the recovery saw skew that isn't there
read_spef $::env(RESULTS_DIR)/5_eco_input.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
recover_hold_cells 0 $::env(HOLD_RECOVERY_MARGIN)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
