include = ["signoff/nel.limits.toml", "signoff/nel.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/nel/1_synth.v"
odb = "build/nel/6_final.odb"
gds = "build/nel/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/nel/nel.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/nel/nel.sdc"]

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

# clock and reset pins and the shift mode take the event ports' budgets
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
