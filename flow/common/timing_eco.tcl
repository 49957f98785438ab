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

# The scan trunk's wait on the routed SPEF
# The link flit inputs' shift-mode hold rests on the top's scan branch, which waits behind two buffers of the
# scan trunk (flow/common/scan_tree.tcl): the ports' input delays count from that branch's mean arrival, and the
# partitions' receive registers are clocked behind the trunk and their own trees. A third buffer moves the branch
# about 17 ps later at FF, and built before routing it moved the line broadcast's repair onto slow repeaters (T31).
# On the routed database the wait buffer's cell is swapped instead, for the cell of the smallest delay step that
# brings the link inputs to the margin, while every other end keeps its hold or the margin. On T30's routed
# database the link inputs read -1.1 ps with BUFx4, -5.2 and -3.8 ps with BUFx3 and BUFx2, and +1.5, +7.6 and
# +14.4 ps with the hold buffers HB1, HB2 and HB3, the other ends 9.2 ps down to 6.5 ps (run T32).
proc shift_hold_split {link_pins} {
  set link INF
  foreach pin $link_pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && ($link eq "INF" || $slack < $link)} {
      set link $slack
    }
  }
  set other INF
  foreach path [find_timing_paths -path_delay min -slack_max 50 -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {[regexp {^u_port[0-3]/lnk_flit_} $end]} {
      continue
    }
    set slack [get_property $path slack]
    if {$other eq "INF" || $slack < $other} {
      set other $slack
    }
  }
  return [list $link $other]
}

proc step_scan_wait {margin candidates parasitics} {
  # the trunk's buffers carry a number after their name (flow/common/scan_tree.tcl)
  set wait [get_cells -quiet scan_trunk_wait*]
  if {[llength $wait] != 1} {
    error "scan wait: [llength $wait] cells named scan_trunk_wait*"
  }
  set original [get_property $wait ref_name]
  set link_pins [get_pins {u_port*/lnk_flit_*}]
  if {[llength $link_pins] == 0} {
    error "scan wait: no link flit pins on the partitions"
  }
  read_timing_mode shift
  {*}$parasitics
  lassign [shift_hold_split $link_pins] link0 other0
  puts "scan wait: $original, shift-mode hold [format %.1f $link0] ps at the link inputs,\
    [format %.1f $other0] ps elsewhere"
  if {$link0 >= $margin} {
    read_timing_mode all
    return $original
  }
  set floor [expr {min($other0, $margin)}]
  set best {}
  # the trunk is kept as built by the repair and the router (flow/common/scan_tree.tcl), and by this step again
  unset_dont_touch $wait
  foreach cell $candidates {
    replace_cell $wait $cell
    read_timing_mode shift
    {*}$parasitics
    lassign [shift_hold_split $link_pins] link other
    puts "scan wait: $cell, shift-mode hold [format %.1f $link] ps at the link inputs, [format %.1f $other] ps elsewhere"
    if {$link >= $margin && $other >= $floor && ($best eq "" || $link < [lindex $best 1])} {
      set best [list $cell $link]
    }
  }
  set chosen [expr {$best eq "" ? $original : [lindex $best 0]}]
  replace_cell $wait $chosen
  set_dont_touch $wait
  puts "scan wait: $chosen kept"
  read_timing_mode all
  return $chosen
}

step_scan_wait 3 {BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L} \
  [list read_spef $::env(RESULTS_DIR)/5_eco_input.spef]
read_spef $::env(RESULTS_DIR)/5_eco_input.spef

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
