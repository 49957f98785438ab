kind = "block"
kit = "asap7"
cells = 70000                  # twice the estimate of 35,000 own cells

[limits]
ir_drop_pct = 1.5              # half of the 3% a rail, the partitions hold the other half

[routing]
top_layer = "M7"

[power.macro_mw]
fakeregfile_32x46 = 0.8

# clocks
[[timing.clock]]
name = ["core_clk*"]
modes = ["full", "half", "shift"]
period_ns = 0.67797
uncertainty_ns = [0.008, 0.02034]

[[timing.clock]]
name = ["fab_clk*"]
modes = ["full", "half", "shift"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["lnk*_clk_full*"]
modes = ["full", "half", "shift"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["lnk*_clk_half*"]
modes = ["full", "half", "shift"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["full", "half", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# link ports
[[timing.port]]
name = ["lnk*_flit_*"]
modes = ["full"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["lnk*_flit_*"]
modes = ["half"]
input_ns = [0.0, 0.72]

[[timing.port]]
name = ["lnk*_credit*"]
modes = ["full"]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["lnk*_credit*"]
modes = ["half"]
output_ns = [0.0, 0.64]

# write channels and notifications
[[timing.port]]
name = ["wch*_valid", "wch*_addr*", "wch*_group*", "wch*_data*", "wch*_be*"]
modes = ["full", "half"]
output_ns = [0.0, 0.34]

[[timing.port]]
name = ["wch*_ready", "wch*_ack", "ntf_ready"]
modes = ["full", "half"]
input_ns = [0.0, 0.305]

[[timing.port]]
name = ["ntf_valid", "ntf_group*"]
modes = ["full", "half"]
output_ns = [0.0, 0.27]

# ahb-lite
[[timing.port]]
name = ["ahb_*"]
modes = ["full", "half"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.625]

# scan shift, against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained rate, lowest port, accepted flits per 1000 receive cycles
[[goal]]
figure = "bench_rx_flits_per_kcycle"
min = 1000
