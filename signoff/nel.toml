include = "signoff/nel.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/nel/1_synth.v"
odb = "build/nel/6_final.odb"
gds = "build/nel/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/nel/nel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/nel/nel_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after the floorplan"
