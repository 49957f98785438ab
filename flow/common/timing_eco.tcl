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


# test signals' long branches
# Sign-off's extraction gave net5741, test_mode's branch from a BUFx2 past u_port1 to a buffer 80 um from it,
# about twice the resistance of the routed SPEF, and read 326.5 ps of slew at that far buffer where the SPEF gives
# 156 ps (T36, run S36), against 320 ps. T34 missed the same way on test_mode's branch to u_port2 (329.2 ps, S32).
# On the trees of the test and scan enables every load over 70 um from its driver gets a buffer half way. Sign-off
# holds these nets constant in every mode, so the buffers take no path's slack.
set dbu [[ord::get_db_block] getDefUnits]
set added 0
foreach name [input_trunk_nets {test_mode scan_en}] {
  set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    continue
  }
  lassign [[sta::sta_to_db_pin $drivers] getAvgXY] found dx dy
  foreach load [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found lx ly
    set distance [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($dbu)}]
    if {$distance <= 70} {
      continue
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [list [get_full_name $load]] \
      -location [list [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}]] \
      -buffer_name test_branch_$added -net_name test_branch_${added}_net
    puts "test branch: [get_full_name $load], $distance um from its driver, given test_branch_$added"
    incr added
  }
}
puts "test branch: $added buffers"
