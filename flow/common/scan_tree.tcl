# The partitions' timing views are written in operation, where the scan clock stops at their test multiplexers, so
# the tree builder takes their scan clock pins for sinks with no insertion and balances them against the top's
# registers. In shift mode the partitions' registers then come a whole inner tree later. The pins are moved here to
# a trunk of fixed buffers, and the top's own scan branch waits one buffer, so that both sides meet.

# partitions' pins off the builder's tree
set scan_pins [get_pins {u_port0/scan_clk u_port1/scan_clk u_port2/scan_clk u_port3/scan_clk}]
set leaf_nets [lsort -unique [lmap pin $scan_pins {get_full_name [get_nets -of_objects $pin]}]]
foreach pin $scan_pins {
  disconnect_pin [get_nets -of_objects $pin] $pin
  connect_pin scan_clk $pin
}

# builder's buffers left without loads
set removed 0
while {[llength $leaf_nets]} {
  set leaf_nets [lassign $leaf_nets name]
  set net [get_nets -quiet $name]
  if {$net eq "" || $name eq "scan_clk" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    continue
  }
  set buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  lappend leaf_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]]
  delete_instance $buffer
  delete_net $net
  incr removed
}

# root at the port
set trunk_cell BUFx12f_ASAP7_75t_L
set root [insert_buffer -buffer_cell $trunk_cell -net scan_clk -location {4 127} \
  -buffer_name scan_trunk_root -net_name scan_trunk_root]
set root_net [get_nets -of_objects [get_pins [get_full_name $root]/Y]]

# partition trunk, below the partitions' lower edge
set left [insert_buffer -buffer_cell $trunk_cell -load_pins {u_port0/scan_clk u_port1/scan_clk} -location {57 127} \
  -buffer_name scan_trunk_left -net_name scan_trunk_left]
set right [insert_buffer -buffer_cell $trunk_cell -load_pins {u_port2/scan_clk u_port3/scan_clk} -location {265 127} \
  -buffer_name scan_trunk_right -net_name scan_trunk_right]
set middle [insert_buffer -buffer_cell $trunk_cell -load_pins [list [get_full_name $left]/A [get_full_name $right]/A] \
  -location {160 127} -buffer_name scan_trunk_middle -net_name scan_trunk_middle]

# The test multiplexers' scan inputs and the builder's branch to the fabric multiplexer wait two buffers. The
# partitions' receive registers, behind the trunk and their own trees, meet the top's registers at the link ports,
# where their flit inputs missed hold by 11.3 ps at FF with one buffer (run L2) while the credit outputs, which the
# partition holds 20 ps longer, kept 47.9 ps. The second buffer moves the top about 17 ps later at FF.
set top_loads {}
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
  if {[get_full_name $pin] ne "[get_full_name $middle]/A"} {
    lappend top_loads [get_full_name $pin]
  }
}
set top [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $top_loads -location {4 126} \
  -buffer_name scan_trunk_top -net_name scan_trunk_top]
set wait [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $top_loads -location {4 125} \
  -buffer_name scan_trunk_wait -net_name scan_trunk_wait]

# kept as built by repair and routing
set trunk [list $root $middle $left $right $top $wait]
set_dont_touch $trunk
set_dont_touch [get_nets -of_objects [get_pins [lmap cell $trunk {string cat [get_full_name $cell] /Y}]]]
puts "scan trunk: [llength $trunk] buffers, $removed of the builder's buffers removed, top branch [join $top_loads {, }]"
