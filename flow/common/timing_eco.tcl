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

# hold on the routed SPEF, padded on the branch that is early
# A broadcast line reaches each channel from four partitions. In shift mode the near partition's branch misses hold
# at the channel's slot registers, while in operation the far partition's branch sets the same end's setup, so a
# cell at the end or on its select output takes the far branch's setup. Each end under the margin gets a hold buffer
# at the last input pin of its path that keeps the floor of setup slack in mode all, mostly the select cell's input
# from the early branch, which the far branch does not pass. The generic shift-mode pass, which sized cells on shared
# broadcast nets, took 103 ps of setup from u_port0's branch into u_wch7 on T37 (run S46). With one buffer a pin,
# ends that shared a padded pin and ends of operation (ntf_ready into the counters' queue rows) still missed hold on
# T38 (run S47), so shift mode and mode all are padded in turn, up to three rounds, a pin padded again in a later
# round. The buffers of a round have no wires in the SPEF, so each later round asks 30 ps more setup of a pin. T39,
# whose later rounds kept the first round's floor, read 17 ps less setup on the broadcast at sign-off than T38 (runs
# S47, S48). Pins of cells and nets under dont_touch, such as the link strip's, are passed over.
proc pad_early_branches {mode margin floor cell round} {
  read_timing_mode $mode
  read_spef $::env(RESULTS_DIR)/5_eco_input.spef
  set early {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    lappend early [list [get_property $path slack] $pins]
  }
  read_timing_mode all
  read_spef $::env(RESULTS_DIR)/5_eco_input.spef
  set dbu [[ord::get_db_block] getDefUnits]
  set padded {}
  foreach end [lsort -real -index 0 $early] {
    lassign $end slack pins
    set chosen ""
    foreach name [lreverse [lrange $pins 1 end]] {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      if {[[$db_pin getInst] isDoNotTouch] || ([$db_pin getNet] ne "NULL" && [[$db_pin getNet] isDoNotTouch])} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup >= $floor} {
        set chosen $name
        break
      }
    }
    if {$chosen eq "" || $chosen in $padded} {
      puts "branch hold: $mode [lindex $pins end] hold $slack ps, [expr {$chosen eq "" ? "no pin with $floor ps of setup" : "$chosen padded already"}]"
      continue
    }
    set name branch_hold_${round}_[llength $padded]_$mode
    lassign [[sta::sta_to_db_pin [get_pins $chosen]] getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins [list $chosen] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
    puts "branch hold: $mode [lindex $pins end] hold $slack ps, given $name at $chosen"
    lappend padded $chosen
  }
  puts "branch hold: round $round, mode $mode, [llength $padded] buffers"
  return [llength $padded]
}

for {set round 1} {$round <= 3} {incr round} {
  set added 0
  set floor [expr {$::env(BRANCH_HOLD_SETUP_FLOOR) + $::env(BRANCH_HOLD_ROUND_FLOOR) * ($round - 1)}]
  foreach mode {shift all} {
    incr added [pad_early_branches $mode $::env(BRANCH_HOLD_MARGIN) $floor $::env(BRANCH_HOLD_CELL) $round]
  }
  if {$added == 0} {
    break
  }
}
read_timing_mode shift
read_spef $::env(RESULTS_DIR)/5_eco_input.spef
report_worst_slack -min -digits 1
read_timing_mode all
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
