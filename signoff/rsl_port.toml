include = "signoff/rsl_port.limits.toml"
design = "designs/rsl_port.json"

# the build folder, which a run on a saved copy of the results may replace
[vars]
build = "build"

[files]
synth = "$build/rsl_port/synth/rsl_port.v"
def = "$build/rsl_port/final/rsl_port.def"
gds = "$build/rsl_port/final/rsl_port.gds"

[[mode]]
name = "full"
sdc = ["constraints/rsl_port.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/rsl_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsl_port.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# port budgets of the partition, derived from the top's (see the plan, partition-top interface)
[[timing.port]]
name = ["lnk_flit_*"]
modes = ["full"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["lnk_flit_*"]
modes = ["half"]
input_ns = [0.0, 0.76]

[[timing.port]]
name = ["lnk_credit*"]
modes = ["full"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["lnk_credit*"]
modes = ["half"]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["ln_req_*", "ln_valid", "ln_addr*", "ln_group*", "ln_data*", "ln_be*", "ln_pieces*"]
modes = ["full", "half"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["ln_grant", "ln_slot*", "cfg_valid", "cfg_write", "cfg_drop", "cfg_index*", "cfg_wdata*"]
modes = ["full", "half"]
input_ns = [0.025, 0.48]

[[timing.port]]
name = ["cfg_done", "cfg_rdata*"]
modes = ["full", "half"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["scan_in*"]
modes = ["full", "half"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["scan_out*"]
modes = ["full", "half"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["lnk_flit_*", "ln_grant", "ln_slot*", "cfg_valid", "cfg_write", "cfg_drop", "cfg_index*", "cfg_wdata*", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["lnk_credit*", "ln_req_*", "ln_valid", "ln_addr*", "ln_group*", "ln_data*", "ln_be*", "ln_pieces*", "cfg_done", "cfg_rdata*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# the top's counter memory, which the testbench runs around the partition
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the registers for scan flops and stitches their chains from scan_in to scan_out, which the RTL ties off"

# unreachable code
[[coverage.exclude]]
module = "rsl_wcb"
text = ["if (stall && !(|releasable)) begin"]
reason = "Every allocation made while fewer than three entries are free also closes the oldest open entry. Every older entry of its line is closed already, and closed entries stay held until their grant, so whenever no entry is free some line has a closed entry at its head. The releasable set is therefore never empty while a piece waits, and the branch serves only a reserve of zero entries."
