include = "signoff/zumaia_mf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/zumaia_mf/results/asap7/zumaia_mf/base/1_2_yosys.v"
odb = "build/flow/zumaia_mf/results/asap7/zumaia_mf/base/6_final.odb"
gds = "build/flow/zumaia_mf/results/asap7/zumaia_mf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan shift has no port budget in the specification. Every port is given 40% of the
# 10 ns shift period each way, as the APB port has in the functional mode.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
stage = "layout"
hold = { scan_en = 0, test_mode = 0 }
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after placement"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
