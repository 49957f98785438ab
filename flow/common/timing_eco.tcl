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

# shift-mode hold on the routed SPEF
# The routing step's own shift-mode pass times a fresh extraction, which the timer sees only once it is written
# and read back, so that pass saw no wire delay. On T27's routed database a fresh extraction clocks the reference
# register of u_port2/lnk_flit_data[102] at 178.9 ps and reads hold -1.1 ps there, where the routed SPEF gives
# 287.8 ps and -12.0 ps. The pass is made again here on the routed SPEF, with the routing step's margin. With
# extracted wires the setup floor comes down from the earlier steps' 150 ps to 60 ps, so that ends behind nets
# with 60 to 150 ps of setup slack are padded too. The link ports' buffers and nets are never touched, so the
# shift-mode hold of the link flit inputs rests on the scan trunk.
repair_shift_hold 6 60 [list read_spef $::env(RESULTS_DIR)/5_eco_input.spef]
read_spef $::env(RESULTS_DIR)/5_eco_input.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
