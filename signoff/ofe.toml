include = "signoff/ofe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ofe/synth.v"
def = "build/ofe/final.def"
gds = "build/ofe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
