# The specification's limits for the block nel (NAT event logging engine).
# Every period and port budget names its modes, since the first entry that matches binds.
# The test clock of 100 MHz serves scan shift and scan capture alike.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

[[corner]]
name = "SS"                    # 0.63 V, 100 C
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3                # static drop per rail

[timing]
max_slew_ns = 0.150            # data nets; clock nets 75 ps, set in the SDC

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = "ev_i_*"                # events
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tb_*"                  # time base
modes = ["func"]
input_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_i_*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ev_o_*"                # pass-through
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "exp_*"                 # export stream, tready included
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_o_*"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeram7_256x256 = 3.0 }

# Sustained workload: one event a cycle without loss, gapless sequence, constant latency
[[goal]]
figure = "bench_events_per_cycle"
min = 1.0
[[goal]]
figure = "bench_lost_events"
max = 0
[[goal]]
figure = "bench_seq_gaps"
max = 0
[[goal]]
figure = "bench_latency_spread"
max = 0
# Saturated export: up to one record a cycle, less the IPFIX header overhead
[[goal]]
figure = "bench_records_per_cycle"
min = 0.95

# Outline fixed at RTL freeze: 259.2 x 129.6 um die, 2:1, from 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 33593
