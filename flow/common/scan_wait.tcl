# The last patch of the timing ECO (ECO_LAST_TCL), on the database that the routed repair left: the scan trunk's
# wait buffer.
# The link flit inputs' shift-mode hold rests on the top's scan branch, which waits behind two buffers of the
# scan trunk (flow/common/scan_tree.tcl): the ports' input delays in shift mode count from that branch's mean
# arrival, and the partitions' receive registers are clocked behind the trunk and their own trees. A third buffer
# moves the branch about 17 ps later at FF, and built before routing it moved the line broadcast's repair onto slow
# repeaters (T31). Swapped in the ECO's patch, ahead of the routed repair, the wait buffer's cell changed that
# repair's outcome too, and flat setup at SS fell from +1.1 to -0.1 ps (T32). Here the cell is swapped after the
# repair, for the cell of the smallest delay step that brings the link inputs to the margin while every other end
# keeps its hold or the margin. The buffer drives only the test multiplexers' scan inputs and the branch to the
# fabric multiplexer, which carry a clock only in shift mode. The candidates are no wider than the buffer, so the
# swapped cell keeps its place; eco.tcl routes its nets again. On T30's routed SPEF the link inputs read -1.1 ps
# with BUFx4, -5.2 and -3.8 ps with BUFx3 and BUFx2, and +1.5, +7.6 and +14.4 ps with the hold buffers HB1, HB2 and
# HB3, the other ends 9.2 ps down to 6.5 ps (run T32).
source $::env(TIMING_MODE_TCL)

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

# the repaired database's wires, extracted, written and read back, since the timer sees an extraction only so
set spef $::env(RESULTS_DIR)/5_eco_repaired.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
step_scan_wait 3 {BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L} \
  [list read_spef $spef]
