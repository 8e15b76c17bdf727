# The hold ECO on the released database (make final). Timed in every mode at every corner as
# signoff/nel.toml times the released database, with the layout frozen against it and hold
# held to the project's target of 6 ps at every endpoint, the margin that flat timing of the
# chip takes from hold inside the block.
include = ["signoff/nel.limits.toml", "signoff/nel.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/nel/1_synth.v"
odb = "build/hold/build/nel/6_final.odb"
gds = "build/hold/build/nel/6_final.gds"

# Only hold buffers go in: no released cell moves, changes or goes, the clock tree stays, and
# the logic differs from the released netlist by buffers alone. The released fillers that the
# new buffers cover are replaced, but the check's placement item leaves fill cells out and
# fails on an exception that matches no change, so none is listed; the ECO itself fails when a
# released filler that no new buffer covers has changed (flow/nel/hold_eco.tcl).
[frozen]
start = "build/nel/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "a hold ECO after hand-off adds buffers only"

# the project's hold target: the block leaves the margin that flat timing of the chip takes
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[mode]]
name = "func"
sdc = ["flow/nel/nel.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/nel/nel.sdc"]

# the stuck-at capture cycle of scan: test_mode 1, scan_en 0, both clocks at the test clock
[[mode]]
name = "capture"
sdc = ["flow/nel/nel.sdc"]

# The kit's only view of each macro, with its placeholder energy tables left out by
# scripts/macro_libs.py, since the specification gives the macros' power.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]
lib = { slow = "build/nel/macro_libs/fakeregfile_128x64.lib", typical = "build/nel/macro_libs/fakeregfile_128x64.lib", fast = "build/nel/macro_libs/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]
lib = { slow = "build/nel/macro_libs/fakeram7_256x256.lib", typical = "build/nel/macro_libs/fakeram7_256x256.lib", fast = "build/nel/macro_libs/fakeram7_256x256.lib" }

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

# clock-domain crossings, all between the core and the ring node
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, sampled by the two-flop core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "ring reset pin, sampled by the two-flop ring reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_handshake.u_request_sync.async_in_reg", "u_control.u_handshake.u_ack_sync.async_in_reg", "u_reset_sync.stage2_reg"]
reason = "request and acknowledge of the four-phase ring access, and the core reset as the ring node sees it, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.request_addr*", "u_control.u_handshake.request_wdata*", "u_control.u_handshake.request_write_reg", "u_control.read_data*"]
reason = "held by the four-phase handshake: the core captures the request fields only after the synchronized request, and the ring node reads the data only after the synchronized acknowledge"

# a drain that holds the second beat of every message for one more cycle
[[fault]]
patch = "tests/faults/export_idle.patch"
fails = "bench:run/test=buffer_full"

# one clock latency arc of a test-mode model 5 ps high
[[fault]]
name = "views_latency"
build = "tclsh tests/faults/views_latency.tcl build/hold/build/nel/views/nel_shift_fast.lib"
command = "cd build/hold && NEL_VIEW_MODE=shift NEL_VIEW_CORNER=fast openroad -no_init -no_splash -exit -threads 4 scripts/check_views.tcl"
# the database and extraction that the view check reads, which a copy of a project over 3 GB lacks
needs = ["build/hold/build/nel/6_final.odb", "build/hold/build/nel/views/nel_fast.spef"]
says = "clock latency clk max rise"
