# The partition's own exceptions, for each of its copies in a flat run of the top. The top's constraints see the
# partition as a timing view and hold none of these.

set copies [get_cells * -filter "ref_name == rsl_port"]
foreach instance $copies {
  set port [string range [get_name $instance] end end]
  set clock_names [list core_clk lnk${port}_clk_full lnk${port}_clk_half]

  # crossings between the core and the port's receive clocks
  # each passes a synchronizer, a Gray pointer or data held stable by a synchronized flag, as inside the
  # partition alone
  foreach launch $clock_names {
    foreach capture $clock_names {
      if {$launch eq $capture} {
        continue
      }
      set bound [expr {min([get_property [get_clocks $launch] period], [get_property [get_clocks $capture] period])}]
      # asynchronous crossing, bounded to the faster period
      set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $bound
      # asynchronous crossing, no hold relation between the clocks
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }

  # In shift mode the receive multiplexer's enable registers stay on the link clocks, ahead of the test
  # multiplexer, while the synchronizers that read them are on the scan clock.
  if {$mode eq "shift"} {
    foreach link [lrange $clock_names 1 end] {
      # asynchronous crossing, bounded to the link clock's period
      set_max_delay -ignore_clock_latency -from [get_clocks $link] -to [get_clocks scan_clk] \
        [get_property [get_clocks $link] period]
      # asynchronous crossing, no hold relation between the clocks
      set_false_path -hold -from [get_clocks $link] -to [get_clocks scan_clk]
    }
  }
}

# rate of the receive clock
# only the selected clock passes the joining gate of each glitch-free multiplexer
set join_gates [get_cells -hierarchical *u_rx_clk*u_gf*u_join]
if {[llength $join_gates] != [llength $copies]} {
  error "[llength $join_gates] joining gates for [llength $copies] partition copies"
}
switch $mode {
  full {
    set_disable_timing -from B -to Y $join_gates
  }
  half {
    set_disable_timing -from A -to Y $join_gates
  }
}

# the partition's memories have a typical view only, so they are derated by 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
