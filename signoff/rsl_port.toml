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
name = ["lnk_flit_*", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

# inputs from registers of the top, which are no earlier in shift mode than in operation
[[timing.port]]
name = ["ln_grant", "ln_slot*", "cfg_valid", "cfg_write", "cfg_drop", "cfg_index*", "cfg_wdata*"]
modes = ["shift"]
input_ns = [0.025, 3.0]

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

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lnk_rst_n"]
to = ["u_core_rst.*", "u_rx_rst.*", "u_link_rst_core.*"]
reason = "each domain's reset is released through a two-stage reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["lnk_rst_n"]
to = ["u_rx_clk.u_gf.*"]
reason = "the raw link reset clears the glitch-free multiplexer's control registers asynchronously and selects the full-rate clock, which clocks the receive side's synchronous resets; the release is safe because at that point every register of the multiplexer already has its reset value on its D input, except the first stage of each select chain, and those two are the first stages of two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["lnk_rate_half"]
reason = "the link adapter's rate select is asynchronous and enters the receive domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.read_gray", "u_ingress.write_gray"]
reason = "the ingress buffer's pointers cross in Gray code, one bit changing at a time, through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.core_ready"]
reason = "the ingress buffer's ready flag is a register of the core domain, low from the core reset, at every receive-reset flush and while the tables clear; it enters the receive domain as one level through a two-stage synchronizer, and the receive side reads it only to raise or lower lnk_credit_ready"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_capture.rate_select", "u_rx_clk.u_gf.en_full", "u_rx_clk.u_gf.en_half"]
reason = "the glitch-free multiplexer's select and each input's enable cross to the other input clock, and the half-rate enable to the receive domain, through two-stage chains"

[[crossing]]
scheme = "other"
from = ["u_rx_capture.*"]
to = ["scan_out"]
reason = "a scan output carries the last flop of its chain, which on a chain of the receive domain is a receive register (the stitch by location picks which: on the present layout a register of the capture band); it is read only in shift mode, where every chain runs on the scan clock, and is unused in operation"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.head_bits"]
to = ["u_ingress.read_head"]
reason = "the head flags of the ingress buffer are written on the receive clock and read on the core clock only at entries that the synchronized write pointer shows written, so they are stable when read"

# the partition's committed views, against those that make committed-views writes from the routed partition
[[rebuilt]]
committed = "views/rsl_port/*.lef"
built = "$build/committed-views/rsl_port/*.lef"

[[rebuilt]]
committed = "views/rsl_port/*.lib"
built = "$build/committed-views/rsl_port/*.lib"

[[rebuilt]]
committed = "views/rsl_port/*.sdc"
built = "$build/committed-views/rsl_port/*.sdc"
