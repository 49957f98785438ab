include = "signoff/rsl_port.limits.toml"
design = "designs/rsl_port.json"

[files]
synth = "build/rsl_port/synth/rsl_port.v"
def = "build/rsl_port/final/rsl_port.def"
gds = "build/rsl_port/final/rsl_port.gds"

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
