include = "signoff/rsl_top.limits.toml"
design = "design.json"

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
lib = { slow = "$build/rsl_port/views/rsl_port_slow.lib", fast = "$build/rsl_port/views/rsl_port_fast.lib", typical = "$build/rsl_port/views/rsl_port_typical.lib" }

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

