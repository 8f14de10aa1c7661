# Sign-off configuration of the one level, fhgw
include = "signoff/fhgw.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/fhgw.v"
odb = "build/flow/final/fhgw.odb"
gds = "build/flow/final/fhgw.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhgw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhgw_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, at placement"
