# patch of the partition's routed timing ECO: a buffer in front of each register input that misses the hold margin
# On P22 sign-off read -2.7 ps of hold at SS from ln_slot[0] into u_alloc_port.slot_q[0] (run S41), and the routed
# SPEF -4.3 ps. The register's clock leaf comes 54 ps after the input delay's reference register, and the routing
# step's repair read +1.1 ps there and added nothing. Only an end with setup slack to spare for the buffer gets one.
source $::env(TIMING_MODE_TCL)
read_timing_mode all
read_spef $::env(RESULTS_DIR)/5_eco_input.spef
report_worst_slack -min -digits 1

set margin $::env(PORT_HOLD_MARGIN)
set setup_floor $::env(PORT_HOLD_SETUP_FLOOR)
set dbu [[ord::get_db_block] getDefUnits]
set ends {}
foreach pin [all_registers -data_pins] {
  set hold [get_property $pin slack_min]
  if {$hold ne "INF" && $hold < $margin} {
    lappend ends [list [get_full_name $pin] $hold [get_property $pin slack_max]]
  }
}

set added 0
foreach end [lsort -real -index 1 $ends] {
  lassign $end name hold setup
  if {$setup eq "INF" || $setup < $setup_floor} {
    puts "hold eco: $name hold $hold ps, setup $setup ps, left as it is"
    continue
  }
  lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
  insert_buffer -buffer_cell $::env(PORT_HOLD_CELL) -load_pins [list $name] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name hold_eco_$added -net_name hold_eco_${added}_net
  puts "hold eco: $name hold $hold ps, setup $setup ps, given hold_eco_$added"
  incr added
}
puts "hold eco: $added buffers"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
