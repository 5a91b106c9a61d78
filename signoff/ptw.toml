include = "signoff/ptw.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/4_place.def"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ptw.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptw.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
