include = "signoff/zumaia_mf.limits.toml"
design = "design.json"

[files]
synth = "build/zumaia_mf/results/1_synth.v"
odb = "build/zumaia_mf/results/6_final.odb"
gds = "build/zumaia_mf/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
