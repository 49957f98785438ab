kind = "block"
kit = "asap7"
cells = 140000                 # twice the estimate of 70,000 cells

[limits]
ir_drop_pct = 1.5              # half of the 3% a rail, the top holds the other half

[routing]
top_layer = "M6"

[power.macro_mw]
fakeregfile_64x64 = 1.2
fakeram_256x64 = 2.0

# clocks
[[timing.clock]]
name = ["core_clk*"]
modes = ["full", "half", "shift"]
period_ns = 0.67797
uncertainty_ns = [0.008, 0.02034]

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

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# partition outline at 63% utilization: standard cells with their scan flops, the nine memories and the taps
# fill 63% of the core, which has a 1.08 um margin to the die on each side
[[goal]]
figure = "die_area_um2"
max = 19960
