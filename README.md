# Hitchpost-NEL: NAT event logging engine

`nel` is the event logging block of a carrier-grade NAT ASIC, one copy per NAT
pipeline. It takes one binding create or delete event per 1.0 GHz core cycle,
coalesces the events per binding in a two-way d-left table of 512 entries (eight
1R1W 128x64 regfile macros), passes every event east after exactly 8 cycles with
a 32-bit log ticket, and exports each closed entry as a 32-byte record in IPFIX
messages on a 256-bit AXI4-Stream port through a 16 KB spill buffer (two 256x256
RAM macros). A daisy-chained register ring on its own 200 MHz clock holds the
configuration, the template and the counters. The target is ASAP7 at long-life
grade. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`.

![Placed layout: regfile rows on the north and south edges, spill RAMs on the south edge east of the spine](runs/nel_place.png)

Placed database of run P4t (`FWD_DEPTH` = 4, full scan), power straps hidden, drawn by `make picture`.

## Status

The block is **not signed off**. The RTL, the testbench, the reference model and
the flow through scan insertion and placement are complete at full size. The
clock tree, routing and GDS stages have run once, as a trial on an earlier
netlist (run T6, `FWD_DEPTH` 6 without scan), and miss the clock and hold
targets there. The whole sign-off run has not been done, so every layout
target below that needs it is open. The layout figures come from
run P4t at commit 2f053fb, the bench figures from the `signoff` runs of the
same RTL.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Event rate, sustained | 1 event a cycle, no loss | 1.0000 events a cycle, 0 lost | bench `+test=workload` |
| Sequence numbers | gapless | 0 gaps | bench `+test=workload` |
| Pass-through latency | fixed, at most 8 cycles | 8 cycles, spread 0 | bench `+test=workload` |
| Export rate, saturated | at least 0.95 records a cycle | 0.9571 | bench `+test=saturate` |
| Size | about 50,000 placed instances | 61,036 with scan (22% over) | P4t |
| Starting utilization | 53% | 53.0% with scan flops | P4t |
| Core clock at SS with the grade | 1.0 GHz, 30 ps uncertainty | placed WNS +56.7 ps, ideal clocks | P4t |
| Ring clock | 200 MHz, 150 ps uncertainty | met at placement | P4t |
| Hold at FF | 8 ps uncertainty | -14.6 ps before the clock tree (P4t); -31.4 ps extracted on the trial layout | P4t, T6 |
| Port budgets | events 400, time base 550, export 550, pass-through 450, ring 2,500 ps | in the SDC, early sign-off `sdc` passes | CI |
| SLVT share | at most 35% of cells | 4.4% | P4t |
| Maximum transition | 150 ps data, 75 ps clock at SS | 25 pins over at placement, worst 176 ps (a scan-in pin) | P4t |
| Core skew | 80 ps | 87.0 ps extracted on the trial layout (fails) | T6 |
| Insertion delay | 350 ps | 357.4 ps on the trial layout (fails) | T6 |
| Clock trunk on M6 and M7 | at least 90% | 90.2% | T6 |
| Static IR drop | 3% per rail | not measured | |
| Scan | full scan, chains within one clock | 8 chains (7 on `clk`, 1 on `ring_clk`), shift simulation passes | P4s, P4t |
| Sign-off | SIGNOFF PASS | PARTIAL: lock, design, bench and mutants pass in CI; coverage passes (`runs/bench.rst`); the rest not run | CI |

Known weaknesses: the register names are lost in synthesis; the placement
report shows stale slews on the test-enable nets (`runs/scan.rst`); no case of
the reference model reaches an overdue entry (the `buffer_full` run covers it
by invariants only); the mutants that survive are listed in `runs/bench.rst`.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3, GNU make, and the ASAP7 kit and flow platform at `$PDK_ROOT`
and `$FLOW_HOME`. Only SIGNOFF PASS from `signoff run signoff/nel.toml` signs
the block off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, depth runs, bench and mutants through `signoff`, flow through placement, early sign-off, floorplan and scan checks |
| `make place` | synthesis, floorplan, power grid and placement into `build/nel/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift` | shifts a pattern through every scan chain of the placed netlist |
| `make depths` | forwarding and guard cases at `FWD_DEPTH` 6 and 8 |
| `make model-test` | the reference model's own checks |
| `make picture` | the layout picture above, from the placed database |
| `make cts route final` | clock trunk and tree, routing, fill and GDS (trial stages, run T6) |
| `make views` | LEF, Liberty per corner, netlist, SPEF and SDC into `build/nel/views/` |
| `make signoff` | every stage to GDS, then `signoff run` and the clock and SLVT scripts |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` |

Each flow stage is redone only when the content of its inputs changes. `build/`
holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module a file, top `nel` |
| `tb/` | the self-checking testbench and the project's macro models |
| `model/` | the reference model and the case generator |
| `tests/` | generated cases and the depth runs |
| `flow/` | constraints, grade script, synthesis and layout scripts |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface and design review |
| `runs/` | the run table and run records |
