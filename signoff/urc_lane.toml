include = "signoff/urc_lane.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/urc_lane/1_synth.v"
odb = "build/urc_lane/6_final.odb"
gds = "build/urc_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[power]
workload = "test=workload"
