# rsl_port in mode shift, written by flow/common/mode_sdc.tcl from constraints/rsl_port.sdc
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

# every register on the scan clock
set_case_analysis 1 [get_ports test_mode]

# scan chains shifting
set_case_analysis 1 [get_ports scan_en]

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

# asynchronous crossing, bounded to the link clock's period
set_max_delay -ignore_clock_latency -from [get_clocks lnk_clk_full] -to [get_clocks scan_clk] 800.0

# asynchronous crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks lnk_clk_full] -to [get_clocks scan_clk]

# asynchronous crossing, bounded to the link clock's period
set_max_delay -ignore_clock_latency -from [get_clocks lnk_clk_half] -to [get_clocks scan_clk] 1600.0

# asynchronous crossing, no hold relation between the clocks
set_false_path -hold -from [get_clocks lnk_clk_half] -to [get_clocks scan_clk]

# resets and rate selects enter through synchronizers, which need only a bounded skew between their
# destinations: two core periods
set_max_delay -ignore_clock_latency -from [get_ports {lnk_rst_n core_rst_n lnk_rate_half}] 1355.94

# asynchronous inputs have no hold relation to any clock
set_false_path -hold -from [get_ports {lnk_rst_n core_rst_n lnk_rate_half}]
set_input_delay -clock scan_clk -reference_pin [get_pins {u_rotate.s1_group\[0\]$_DFFE_PP_/CLK}] -max 3000 -add_delay [concat [get_ports {scan_in[*]}] [get_ports {lnk_flit_valid lnk_flit_head lnk_flit_data[*]}] [get_ports {ln_grant ln_slot[*] cfg_valid cfg_write cfg_drop cfg_index[*] cfg_wdata[*]}]]
set_input_delay -clock scan_clk -reference_pin [get_pins {u_rotate.s1_group\[0\]$_DFFE_PP_/CLK}] -min 0 -add_delay [concat [get_ports {scan_in[*]}] [get_ports {lnk_flit_valid lnk_flit_head lnk_flit_data[*]}]]

# these inputs leave registers of the top, as in operation
set_input_delay -clock scan_clk -reference_pin [get_pins {u_rotate.s1_group\[0\]$_DFFE_PP_/CLK}] -min 25 -add_delay [get_ports {ln_grant ln_slot[*] cfg_valid cfg_write cfg_drop cfg_index[*] cfg_wdata[*]}]
set_output_delay -clock scan_clk -reference_pin [get_pins {u_rotate.s1_group\[0\]$_DFFE_PP_/CLK}] -max 3000 -add_delay [concat [get_ports {scan_out[*]}] [get_ports {lnk_credit lnk_credit_ready lnk_credit_half}] [get_ports {ln_req_valid ln_req_bank[*] ln_valid ln_addr[*] ln_group[*] ln_data[*] ln_be[*] ln_pieces[*]}] [get_ports {cfg_done cfg_rdata[*]}]]
set_output_delay -clock scan_clk -reference_pin [get_pins {u_rotate.s1_group\[0\]$_DFFE_PP_/CLK}] -min 0 -add_delay [concat [get_ports {scan_out[*]}] [get_ports {ln_req_valid ln_req_bank[*] ln_valid ln_addr[*] ln_group[*] ln_data[*] ln_be[*] ln_pieces[*]}] [get_ports {cfg_done cfg_rdata[*]}]]

# The receive registers take the scan clock through the short receive tree, ahead of this mean, and the top
# times the credit outputs against its own registers, which come later still (19 ps at SS in run L1).
set_output_delay -clock scan_clk -reference_pin [get_pins {u_rotate.s1_group\[0\]$_DFFE_PP_/CLK}] -min -20 -add_delay [get_ports {lnk_credit lnk_credit_ready lnk_credit_half}]
