# port partition rsl_port, times in ps and loads in fF
# modes: full, half and shift for sign-off; the layout flow reads all, in which nothing is held

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(RSL_MODE)]} {
  set mode $::env(RSL_MODE)
} else {
  set mode all
}
source /opt/signoff/sdc.tcl

set core_period 677.97
set full_period 800.0
set half_period 1600.0
set scan_period 10000.0

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20.34 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# receive clocks, both running at all times
create_clock -name lnk_clk_full -period $full_period [get_ports lnk_clk_full]
create_clock -name lnk_clk_half -period $half_period [get_ports lnk_clk_half]
set_clock_uncertainty -setup 24 [get_clocks lnk_clk_full]
set_clock_uncertainty -hold 8 [get_clocks lnk_clk_full]
set_clock_uncertainty -setup 48 [get_clocks lnk_clk_half]
set_clock_uncertainty -hold 8 [get_clocks lnk_clk_half]

# scan clock
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# mode selection
switch $mode {
  full {
    # test clocking off in operation
    set_case_analysis 0 [get_ports test_mode]
    # scan shift off in operation
    set_case_analysis 0 [get_ports scan_en]
    # full rate: only the full-rate clock passes the joining gate of the glitch-free multiplexer, so both
    # inputs' enables stay timed against their own clocks
    set_disable_timing -from B -to Y [get_cells -hierarchical *u_rx_clk*u_gf*u_join]
  }
  half {
    # test clocking off in operation
    set_case_analysis 0 [get_ports test_mode]
    # scan shift off in operation
    set_case_analysis 0 [get_ports scan_en]
    # half rate: only the half-rate clock passes the joining gate of the glitch-free multiplexer, so both
    # inputs' enables stay timed against their own clocks
    set_disable_timing -from A -to Y [get_cells -hierarchical *u_rx_clk*u_gf*u_join]
  }
  shift {
    # every register on the scan clock
    set_case_analysis 1 [get_ports test_mode]
    # scan chains shifting
    set_case_analysis 1 [get_ports scan_en]
  }
  all {
    # layout only: test clocking off, so the shift paths are repaired on the functional clocks' own trees
    set_case_analysis 0 [get_ports test_mode]
    # layout only: one of the two receive clocks, or the scan clock, is live behind the multiplexers at a time
    set_clock_groups -physically_exclusive -group [get_clocks lnk_clk_full] -group [get_clocks lnk_clk_half] -group [get_clocks scan_clk]
    # layout only: the scan clock and the core clock never clock the core registers together
    set_clock_groups -physically_exclusive -group [get_clocks core_clk] -group [get_clocks scan_clk]
  }
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only, so they are derated by 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# crossings between the core, receive and scan clocks
# each crossing passes a synchronizer, a Gray pointer or data held stable by a synchronized flag; the bound keeps
# the skew between bits of one word below a period of the faster clock
set clock_names {core_clk lnk_clk_full lnk_clk_half}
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

# In shift mode the receive multiplexer's enable registers stay on the link clocks, ahead of the test multiplexer,
# while the synchronizers that read them are on the scan clock.
if {$mode eq "shift"} {
  foreach link {lnk_clk_full lnk_clk_half} {
    # asynchronous crossing, bounded to the link clock's period
    set_max_delay -ignore_clock_latency -from [get_clocks $link] -to [get_clocks scan_clk] [get_property [get_clocks $link] period]
    # asynchronous crossing, no hold relation between the clocks
    set_false_path -hold -from [get_clocks $link] -to [get_clocks scan_clk]
  }
}

# asynchronous inputs
set async_inputs [get_ports {lnk_rst_n core_rst_n lnk_rate_half}]
# resets and rate selects enter through synchronizers, which need only a bounded skew between their
# destinations: two core periods
set_max_delay -ignore_clock_latency -from $async_inputs [expr {2 * $core_period}]
# asynchronous inputs have no hold relation to any clock
set_false_path -hold -from $async_inputs

# link ports
set link_inputs [get_ports {lnk_flit_valid lnk_flit_head lnk_flit_data[*]}]
set link_outputs [get_ports {lnk_credit lnk_credit_ready lnk_credit_half}]
if {$mode in {full all}} {
  set outside [at_mean_arrival lnk_clk_full]
  set_input_delay {*}$outside -max 400 $link_inputs
  set_input_delay {*}$outside -min 0 $link_inputs
  set_output_delay {*}$outside -max 360 $link_outputs
  set_output_delay {*}$outside -min 0 $link_outputs
}
if {$mode in {half all}} {
  set outside [at_mean_arrival lnk_clk_half]
  set_input_delay {*}$outside -max 760 -add_delay $link_inputs
  set_input_delay {*}$outside -min 0 -add_delay $link_inputs
  set_output_delay {*}$outside -max 680 -add_delay $link_outputs
  set_output_delay {*}$outside -min 0 -add_delay $link_outputs
}
if {$mode eq "all"} {
  # Layout only: the port runs at one rate at a time. The bound between the rates' registers would otherwise reach
  # a credit output launched at full rate against the half rate's 680 ps, leaving it 120 ps, and keep the shift
  # mode's hold repair off its nets.
  foreach {launch capture} {lnk_clk_full lnk_clk_half lnk_clk_half lnk_clk_full} {
    # layout only: no crossing between the rates at the link outputs
    set_false_path -from [get_clocks $launch] -through $link_outputs -to [get_clocks $capture]
  }
}

# lines, grants and configuration to the top
set core_inputs [get_ports {ln_grant ln_slot[*] cfg_valid cfg_write cfg_drop cfg_index[*] cfg_wdata[*]}]
set line_outputs [get_ports {ln_req_valid ln_req_bank[*] ln_valid ln_addr[*] ln_group[*] ln_data[*] ln_be[*] ln_pieces[*]}]
set cfg_outputs [get_ports {cfg_done cfg_rdata[*]}]
if {$mode in {full half all}} {
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max 480 $core_inputs
  # every one of these inputs leaves a register of the top, whose clock-to-output delay alone is 34 ps at FF
  set_input_delay {*}$outside -min 25 $core_inputs
  set_output_delay {*}$outside -max 500 $line_outputs
  set_output_delay {*}$outside -min 0 $line_outputs
  set_output_delay {*}$outside -max 400 $cfg_outputs
  set_output_delay {*}$outside -min 0 $cfg_outputs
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
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max 3000 -add_delay [concat $scan_inputs $link_inputs $core_inputs]
  set_input_delay {*}$outside -min 0 -add_delay [concat $scan_inputs $link_inputs]
  # these inputs leave registers of the top, as in operation
  set_input_delay {*}$outside -min 25 -add_delay $core_inputs
  set_output_delay {*}$outside -max 3000 -add_delay [concat $scan_outputs $link_outputs $line_outputs $cfg_outputs]
  set_output_delay {*}$outside -min 0 -add_delay [concat $scan_outputs $line_outputs $cfg_outputs]
  # The receive registers take the scan clock through the short receive tree, ahead of this mean, and the top
  # times the credit outputs against its own registers, which come later still (19 ps at SS in run L1).
  set_output_delay {*}$outside -min -20 -add_delay $link_outputs
}
if {$mode eq "all"} {
  set_input_delay -clock scan_clk -max 3000 [get_ports scan_en]
  set_input_delay -clock scan_clk -min 0 [get_ports scan_en]
}
