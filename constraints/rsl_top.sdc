# top rsl_top, times in ps and loads in fF
# modes: full, half and shift for sign-off; the layout flow reads all, in which nothing is held

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(RSL_MODE)]} {
  set mode $::env(RSL_MODE)
} else {
  set mode all
}
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] rsl_port_clock_arrival.tcl]

set core_period 677.97
set fab_period 1250.0
set full_period 800.0
set half_period 1600.0
set scan_period 10000.0

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20.34 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 37.5 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# receive clocks of the four ports, and the clocks of their receive registers as seen from the link pins
# The receive registers' arrival is that of the corner timed. The layout flow times both corners in one session
# with one latency, and takes the fast corner's, on which hold at the link ports depends; their setup has hundreds
# of ps to spare.
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set arrival_corner $::env(SIGNOFF_ROLE)
} else {
  set arrival_corner fast
}
for {set port 0} {$port < 4} {incr port} {
  create_clock -name lnk${port}_clk_full -period $full_period [get_ports lnk${port}_clk_full]
  create_clock -name lnk${port}_clk_half -period $half_period [get_ports lnk${port}_clk_half]
  create_clock -name lnk${port}_clk_full_io -period $full_period
  create_clock -name lnk${port}_clk_half_io -period $half_period
  set_clock_latency -source $rx_arrival(full,$arrival_corner) [get_clocks lnk${port}_clk_full_io]
  set_clock_latency -source $rx_arrival(half,$arrival_corner) [get_clocks lnk${port}_clk_half_io]
  set_clock_uncertainty -setup 24 [get_clocks [list lnk${port}_clk_full lnk${port}_clk_full_io]]
  set_clock_uncertainty -hold 8 [get_clocks [list lnk${port}_clk_full lnk${port}_clk_full_io]]
  set_clock_uncertainty -setup 48 [get_clocks [list lnk${port}_clk_half lnk${port}_clk_half_io]]
  set_clock_uncertainty -hold 8 [get_clocks [list lnk${port}_clk_half lnk${port}_clk_half_io]]
}

# scan clock
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# mode selection
switch $mode {
  full -
  half {
    # test clocking off in operation
    set_case_analysis 0 [get_ports test_mode]
    # scan shift off in operation
    set_case_analysis 0 [get_ports scan_en]
    for {set port 0} {$port < 4} {incr port} {
      # The two rates of a port meet only behind its partition's glitch-free multiplexer, which passes one of
      # them; the partition's timing view can't show which, so they are kept apart here.
      set_clock_groups -physically_exclusive -group [get_clocks lnk${port}_clk_full*] -group [get_clocks lnk${port}_clk_half*]
    }
  }
  shift {
    # every register on the scan clock
    set_case_analysis 1 [get_ports test_mode]
    # scan chains shifting
    set_case_analysis 1 [get_ports scan_en]
    # The partitions' test multiplexers put the scan clock in the core and link clocks' place, which their timing
    # views, written for operation, can't show, so the paths between those clocks at the partitions' pins are
    # bounded to the scan period, with no hold relation.
    foreach clock [get_clocks {core_clk lnk*_clk_full lnk*_clk_half}] {
      # asynchronous crossing in shift mode, bounded to the scan period
      set_max_delay -ignore_clock_latency -from [get_clocks scan_clk] -to $clock $scan_period
      # asynchronous crossing in shift mode, bounded to the scan period
      set_max_delay -ignore_clock_latency -from $clock -to [get_clocks scan_clk] $scan_period
      # no hold relation between the scan clock and a clock that it stands in for
      set_false_path -hold -from [get_clocks scan_clk] -to $clock
      # no hold relation between the scan clock and a clock that it stands in for
      set_false_path -hold -from $clock -to [get_clocks scan_clk]
    }
  }
  all {
    # layout only: test clocking off, so the shift paths are repaired on the functional clocks' own trees
    set_case_analysis 0 [get_ports test_mode]
    # layout only: the scan clock and the functional clocks never clock the same registers together
    set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk fab_clk lnk*}]
    # layout only: with test clocking off the scan clock reaches only the partitions' timing views, whose scan clock
    # arcs are those of shift mode, and their hold is repaired where the flow reads shift mode
    set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks scan_clk]
    for {set port 0} {$port < 4} {incr port} {
      # layout only: one rate of each port is live behind its multiplexer at a time
      set_clock_groups -physically_exclusive -group [get_clocks lnk${port}_clk_full*] -group [get_clocks lnk${port}_clk_half*]
    }
  }
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the counter macros have a typical view only, so they are derated by 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# crossings between the core and fabric clocks
# the register access handshake passes synchronizers, and its address, data and read data are held stable while
# the synchronized request or acknowledgment is up; the bound keeps the skew between bits below the core period
# asynchronous crossing, bounded to the faster period
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] $core_period
# asynchronous crossing, bounded to the faster period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] $core_period
# asynchronous crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# asynchronous crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# asynchronous inputs
set async_inputs [get_ports {core_rst_n fab_rst_n lnk*_rst_n lnk*_rate_half}]
# resets and rate selects enter through synchronizers, which need only a bounded skew between their
# destinations: two core periods
set_max_delay -ignore_clock_latency -from $async_inputs [expr {2 * $core_period}]
# asynchronous inputs have no hold relation to any clock
set_false_path -hold -from $async_inputs

# link ports, against the mean arrival at the partition's receive registers
for {set port 0} {$port < 4} {incr port} {
  set link_inputs [get_ports [list lnk${port}_flit_valid lnk${port}_flit_head lnk${port}_flit_data[*]]]
  set link_outputs [get_ports [list lnk${port}_credit lnk${port}_credit_ready lnk${port}_credit_half]]
  if {$mode in {full all}} {
    set_input_delay -clock lnk${port}_clk_full_io -max 360 $link_inputs
    set_input_delay -clock lnk${port}_clk_full_io -min 0 $link_inputs
    set_output_delay -clock lnk${port}_clk_full_io -max 320 $link_outputs
    set_output_delay -clock lnk${port}_clk_full_io -min 0 $link_outputs
  }
  if {$mode in {half all}} {
    set_input_delay -clock lnk${port}_clk_half_io -max 720 -add_delay $link_inputs
    set_input_delay -clock lnk${port}_clk_half_io -min 0 -add_delay $link_inputs
    set_output_delay -clock lnk${port}_clk_half_io -max 640 -add_delay $link_outputs
    set_output_delay -clock lnk${port}_clk_half_io -min 0 -add_delay $link_outputs
  }
}

# write channels and notifications
set channel_outputs [get_ports {wch*_valid wch*_addr[*] wch*_group[*] wch*_data[*] wch*_be[*]}]
set channel_inputs [get_ports {wch*_ready wch*_ack ntf_ready}]
set notify_outputs [get_ports {ntf_valid ntf_group[*]}]
if {$mode in {full half all}} {
  set outside [at_mean_arrival core_clk]
  set_output_delay {*}$outside -max 340 $channel_outputs
  set_output_delay {*}$outside -min 0 $channel_outputs
  set_input_delay {*}$outside -max 305 $channel_inputs
  set_input_delay {*}$outside -min 0 $channel_inputs
  set_output_delay {*}$outside -max 270 $notify_outputs
  set_output_delay {*}$outside -min 0 $notify_outputs
}

# ahb-lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
if {$mode in {full half all}} {
  set outside [at_mean_arrival fab_clk]
  set_input_delay {*}$outside -max 680 $ahb_inputs
  set_input_delay {*}$outside -min 0 $ahb_inputs
  set_output_delay {*}$outside -max 625 $ahb_outputs
  set_output_delay {*}$outside -min 0 $ahb_outputs
}

# scan
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$mode in {full half}} {
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max 300 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 400 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
  # In operation scan_en is held at 0, so a scan input reaches only the scan flops' SI pins, which the scan
  # enable leaves unselected, and a scan output carries nothing that is used. Shift mode times these paths, and
  # here they keep only a loose bound, also where a chain's first or last register is on another clock.
  set_max_delay -ignore_clock_latency -from $scan_inputs 3000
  set_max_delay -ignore_clock_latency -to $scan_outputs 3000
  # scan ports in operation, no hold relation
  set_false_path -hold -from $scan_inputs
  set_false_path -hold -to $scan_outputs
}
if {$mode eq "all"} {
  # layout only: hold from the scan inputs, timed on the core clock, whose tree the scan clock shares below the
  # test multiplexers, so that shift mode's hold at the chains' first flops is repaired
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -min 0 $scan_inputs
}
if {$mode in {shift all}} {
  set shift_inputs [concat $scan_inputs $channel_inputs $ahb_inputs [get_ports {lnk*_flit_*}]]
  set shift_outputs [concat $scan_outputs $channel_outputs $notify_outputs $ahb_outputs [get_ports {lnk*_credit*}]]
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max 3000 -add_delay $shift_inputs
  set_input_delay {*}$outside -min 0 -add_delay $shift_inputs
  set_output_delay {*}$outside -max 3000 -add_delay $shift_outputs
  set_output_delay {*}$outside -min 0 -add_delay $shift_outputs
}
if {$mode eq "all"} {
  set_input_delay -clock scan_clk -max 3000 [get_ports scan_en]
  set_input_delay -clock scan_clk -min 0 [get_ports scan_en]
}
