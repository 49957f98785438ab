include = "signoff/rsl_top.limits.toml"
design = "design.json"
# The timing audits of run S6 did not end within the default 60 minutes on a loaded machine.
patience = 6

# the build folder, which a run on a saved copy of the results may replace
[vars]
build = "build"

[files]
synth = "$build/rsl_top/synth/rsl_top.v"
def = "$build/rsl_top/final/rsl_top.def"
gds = "$build/rsl_top/final/rsl_top.gds"

[[mode]]
name = "full"
sdc = ["constraints/rsl_top.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/rsl_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsl_top.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "rsl_port"
lef = "$build/rsl_port/views/rsl_port.lef"
gds = "$build/rsl_port/final/rsl_port.gds"
lib = { slow = "$build/rsl_port/views/rsl_port_signoff_slow.lib", fast = "$build/rsl_port/views/rsl_port_signoff_fast.lib", typical = "$build/rsl_port/views/rsl_port_signoff_typical.lib" }

# scan ports in operation, the top's own budget (the locked limits bind them only in shift)
[[timing.port]]
name = ["scan_in*"]
modes = ["full", "half"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["scan_out*"]
modes = ["full", "half"]
output_ns = [0.0, 0.40]

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the registers for scan flops and stitches their chains from scan_in to scan_out, which the RTL ties off"

# unreachable code
[[coverage.exclude]]
module = "rsl_ahb"
text = ["hrdata <= ack_error ? '0 : ack_rdata;", "if (ack_error) begin"]
reason = "The core side answers with an error only for an unmapped address or while core_ready is low. The fabric side refuses an unmapped address itself with the same decode, and in its wait phase it tests the synchronized core_ready before the acknowledgment. After a core reset core_ready stays low for 300 core cycles, so the request has always been withdrawn before such an error could return."

[[coverage.exclude]]
module = "rsl_cfg_bus"
text = ["if (!core_ready || !(segment || group || drop)) begin"]
reason = "The fabric side refuses an unmapped address with the same decode and refuses every access while the synchronized core_ready is low. A request in flight when the core reset is asserted is withdrawn within four fabric cycles, which is before the core side leaves a reset of the shortest legal length (four half-rate link cycles). Only a shorter core reset reaches this branch."

[[coverage.exclude]]
module = "rsl_wcb"
text = ["if (stall && !(|releasable)) begin"]
reason = "Every allocation made while fewer than three entries are free also closes the oldest open entry. Every older entry of its line is closed already, and closed entries stay held until their grant, so whenever no entry is free some line has a closed entry at its head. The releasable set is therefore never empty while a piece waits, and the branch serves only a reserve of zero entries."

# inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[2*]", "ahb_haddr[3*]", "ahb_hburst*", "ahb_hprot*"]
reason = "the block decodes ahb_haddr[13:0] only, and ignores ahb_hburst and ahb_hprot (specification, registers)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken when ahb_htrans[1] is 1, since NONSEQ and SEQ are handled alike and IDLE and BUSY both get a zero-wait OKAY (specification, registers), so the low bit is not needed"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
to = ["u_core_rst_sync.*", "u_fab_rst_sync.*"]
reason = "each domain's reset is released through a two-stage reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lnk*_rst_n", "lnk*_rate_half"]
to = ["u_port*.core_rst_n", "u_port*.lnk_rst_n", "u_port*.lnk_rate_half"]
reason = "the core and link resets and the rate selects pass straight to the partitions, which synchronize each into its domains (the partition's own crossings)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_cfg_bus.ack", "u_cfg_bus.core_ready"]
reason = "the register access handshake's request and acknowledgment, and the core side's ready flag, cross through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_addr", "u_ahb.req_wdata"]
to = ["u_cfg_bus.write", "u_cfg_bus.addr", "u_cfg_bus.wdata"]
reason = "the access's direction, address and write data are held while the request is up, and the core side takes them only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bus.ack_error", "u_cfg_bus.ack_rdata"]
to = ["u_ahb.*"]
reason = "the answer's error flag and read data are held while the acknowledgment is up, and the fabric side takes them only once the synchronized acknowledgment has risen"

[[crossing]]
scheme = "other"
from = ["scan_in", "u_port*.scan_out", "u_ahb.*"]
to = ["u_port*.scan_in", "scan_out"]
reason = "scan inputs and outputs pass straight between the top's ports and the partitions' chains, and the fabric domain's chain ends at a scan output timed on the core clock; in operation scan_en is 0 and these carry nothing, and in shift mode every register is on the scan clock"

# the partitions' core-clock pins in operation

[[crossing]]
scheme = "other"
modes = ["full", "half"]
from = ["u_port*.ln_req_bank"]
to = ["u_wch*.request"]
reason = "core_clk on both sides: the partition's view gives the scan clock's shift-mode arcs on these pins too, which hold only while test_mode is 1 (the view's when condition, which this check does not read); in operation test_mode is 0 and the scan clock reaches no register of the partition"

[[crossing]]
scheme = "other"
modes = ["full", "half"]
from = ["u_port*.ln_req_valid"]
to = ["line_enable", "u_wch*.request"]
reason = "core_clk on both sides: the partition's view gives the scan clock's shift-mode arcs on these pins too, which hold only while test_mode is 1 (the view's when condition, which this check does not read); in operation test_mode is 0 and the scan clock reaches no register of the partition"

[[crossing]]
scheme = "other"
modes = ["full", "half"]
from = ["u_port*.ln_addr", "u_port*.ln_be", "u_port*.ln_data", "u_port*.ln_group", "u_port*.ln_pieces"]
to = ["u_wch*.g_slice[*].g_slot[*].data"]
reason = "core_clk on both sides: the partition's view gives the scan clock's shift-mode arcs on these pins too, which hold only while test_mode is 1 (the view's when condition, which this check does not read); in operation test_mode is 0 and the scan clock reaches no register of the partition"

[[crossing]]
scheme = "other"
modes = ["full", "half"]
from = ["u_port*.cfg_rdata"]
to = ["u_cfg_bus.port_rdata"]
reason = "core_clk on both sides: the partition's view gives the scan clock's shift-mode arcs on these pins too, which hold only while test_mode is 1 (the view's when condition, which this check does not read); in operation test_mode is 0 and the scan clock reaches no register of the partition"

[[crossing]]
scheme = "other"
modes = ["full", "half"]
from = ["u_port*.cfg_done"]
to = ["u_cfg_bus.port_done"]
reason = "core_clk on both sides: the partition's view gives the scan clock's shift-mode arcs on these pins too, which hold only while test_mode is 1 (the view's when condition, which this check does not read); in operation test_mode is 0 and the scan clock reaches no register of the partition"

[[crossing]]
scheme = "other"
modes = ["full", "half"]
from = ["port_slot"]
to = ["u_port*.ln_slot"]
reason = "core_clk on both sides: the partition's view gives the scan clock's shift-mode arcs on these pins too, which hold only while test_mode is 1 (the view's when condition, which this check does not read); in operation test_mode is 0 and the scan clock reaches no register of the partition"

[[crossing]]
scheme = "other"
modes = ["full", "half"]
from = ["u_wch*.grant"]
to = ["u_port*.ln_grant"]
reason = "core_clk on both sides: the partition's view gives the scan clock's shift-mode arcs on these pins too, which hold only while test_mode is 1 (the view's when condition, which this check does not read); in operation test_mode is 0 and the scan clock reaches no register of the partition"

[[crossing]]
scheme = "other"
modes = ["full", "half"]
from = ["u_cfg_bus.cfg_valid", "u_cfg_bus.cfg_write", "u_cfg_bus.cfg_wdata", "u_cfg_bus.cfg_index", "u_cfg_bus.cfg_drop"]
to = ["u_port*.cfg_valid", "u_port*.cfg_write", "u_port*.cfg_wdata", "u_port*.cfg_index", "u_port*.cfg_drop"]
reason = "core_clk on both sides: the partition's view gives the scan clock's shift-mode arcs on these pins too, which hold only while test_mode is 1 (the view's when condition, which this check does not read); in operation test_mode is 0 and the scan clock reaches no register of the partition"
