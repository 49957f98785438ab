# rsl_port in mode half, written by flow/common/mode_sdc.tcl from constraints/rsl_port.sdc
# times in ps and loads in fF; a reference pin is the register clock pin nearest the mean arrival
# of its clock in the routed layout, at every corner

# core clock
create_clock -name core_clk -period 677.97 [get_ports core_clk]
set_clock_uncertainty -setup 20.34 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# receive clocks, both running at all times
create_clock -name lnk_clk_full -period 800.0 [get_ports lnk_clk_full]
create_clock -name lnk_clk_half -period 1600.0 [get_ports lnk_clk_half]
set_clock_uncertainty -setup 24 [get_clocks lnk_clk_full]
set_clock_uncertainty -hold 8 [get_clocks lnk_clk_full]
set_clock_uncertainty -setup 48 [get_clocks lnk_clk_half]
set_clock_uncertainty -hold 8 [get_clocks lnk_clk_half]

# scan clock
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test clocking off in operation
set_case_analysis 0 [get_ports test_mode]

# scan shift off in operation
set_case_analysis 0 [get_ports scan_en]

# half rate: only the half-rate clock passes the joining gate of the glitch-free multiplexer, so both
# inputs' enables stay timed against their own clocks
set_disable_timing -from A -to Y [get_cells -hierarchical *u_rx_clk*u_gf*u_join]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have a typical view only, so they are derated by 10%
set_timing_derate -cell_delay -early 0.9 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# asynchronous crossing, bounded to the faster period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lnk_clk_full] 677.97

# asynchronous crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lnk_clk_full]

# asynchronous crossing, bounded to the faster period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lnk_clk_half] 677.97

# asynchronous crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lnk_clk_half]

# asynchronous crossing, bounded to the faster period
set_max_delay -ignore_clock_latency -from [get_clocks lnk_clk_full] -to [get_clocks core_clk] 677.97

# asynchronous crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks lnk_clk_full] -to [get_clocks core_clk]

# asynchronous crossing, bounded to the faster period
set_max_delay -ignore_clock_latency -from [get_clocks lnk_clk_full] -to [get_clocks lnk_clk_half] 800.0

# asynchronous crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks lnk_clk_full] -to [get_clocks lnk_clk_half]

# asynchronous crossing, bounded to the faster period
set_max_delay -ignore_clock_latency -from [get_clocks lnk_clk_half] -to [get_clocks core_clk] 677.97

# asynchronous crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks lnk_clk_half] -to [get_clocks core_clk]

# asynchronous crossing, bounded to the faster period
set_max_delay -ignore_clock_latency -from [get_clocks lnk_clk_half] -to [get_clocks lnk_clk_full] 800.0

# asynchronous crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks lnk_clk_half] -to [get_clocks lnk_clk_full]

# resets and rate selects enter through synchronizers, which need only a bounded skew between their
# destinations: two core periods
set_max_delay -ignore_clock_latency -from [get_ports {lnk_rst_n core_rst_n lnk_rate_half}] 1355.94

# asynchronous inputs have no hold relation to any clock
set_false_path -hold -from [get_ports {lnk_rst_n core_rst_n lnk_rate_half}]
set_input_delay -clock lnk_clk_half -reference_pin [get_pins {u_rx_capture.g_slice\[1\].slice_data\[57\]$_DFF_P_/CLK}] -max 760 -add_delay [get_ports {lnk_flit_valid lnk_flit_head lnk_flit_data[*]}]
set_input_delay -clock lnk_clk_half -reference_pin [get_pins {u_rx_capture.g_slice\[1\].slice_data\[57\]$_DFF_P_/CLK}] -min 0 -add_delay [get_ports {lnk_flit_valid lnk_flit_head lnk_flit_data[*]}]
set_output_delay -clock lnk_clk_half -reference_pin [get_pins {u_rx_capture.g_slice\[1\].slice_data\[57\]$_DFF_P_/CLK}] -max 680 -add_delay [get_ports {lnk_credit lnk_credit_ready lnk_credit_half}]
set_output_delay -clock lnk_clk_half -reference_pin [get_pins {u_rx_capture.g_slice\[1\].slice_data\[57\]$_DFF_P_/CLK}] -min 0 -add_delay [get_ports {lnk_credit lnk_credit_ready lnk_credit_half}]

# lines, grants and configuration to the top
set_input_delay -clock core_clk -reference_pin [get_pins {u_wcb.g_entry\[4\].g_group\[3\].word\[39\]$_DFFE_PP_/CLK}] -max 480 [get_ports {ln_grant ln_slot[*] cfg_valid cfg_write cfg_drop cfg_index[*] cfg_wdata[*]}]

# every one of these inputs leaves a register of the top, whose clock-to-output delay alone is 34 ps at FF
set_input_delay -clock core_clk -reference_pin [get_pins {u_wcb.g_entry\[4\].g_group\[3\].word\[39\]$_DFFE_PP_/CLK}] -min 25 [get_ports {ln_grant ln_slot[*] cfg_valid cfg_write cfg_drop cfg_index[*] cfg_wdata[*]}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_wcb.g_entry\[4\].g_group\[3\].word\[39\]$_DFFE_PP_/CLK}] -max 500 [get_ports {ln_req_valid ln_req_bank[*] ln_valid ln_addr[*] ln_group[*] ln_data[*] ln_be[*] ln_pieces[*]}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_wcb.g_entry\[4\].g_group\[3\].word\[39\]$_DFFE_PP_/CLK}] -min 0 [get_ports {ln_req_valid ln_req_bank[*] ln_valid ln_addr[*] ln_group[*] ln_data[*] ln_be[*] ln_pieces[*]}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_wcb.g_entry\[4\].g_group\[3\].word\[39\]$_DFFE_PP_/CLK}] -max 400 [get_ports {cfg_done cfg_rdata[*]}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_wcb.g_entry\[4\].g_group\[3\].word\[39\]$_DFFE_PP_/CLK}] -min 0 [get_ports {cfg_done cfg_rdata[*]}]

# scan
set_input_delay -clock core_clk -reference_pin [get_pins {u_wcb.g_entry\[4\].g_group\[3\].word\[39\]$_DFFE_PP_/CLK}] -max 300 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_wcb.g_entry\[4\].g_group\[3\].word\[39\]$_DFFE_PP_/CLK}] -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_wcb.g_entry\[4\].g_group\[3\].word\[39\]$_DFFE_PP_/CLK}] -max 400 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_wcb.g_entry\[4\].g_group\[3\].word\[39\]$_DFFE_PP_/CLK}] -min 0 [get_ports {scan_out[*]}]

# In operation scan_en is held at 0, so a scan input reaches only the scan flops' SI pins, which the scan
# enable leaves unselected, and a scan output carries nothing that is used. Shift mode times these paths, and
# here they keep only a loose bound, also where a chain's first or last register is on another clock.
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] 3000
set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] 3000

# scan ports in operation, no hold relation
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
