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

Placed database of run R3 (`FWD_DEPTH` = 4, full scan), power straps hidden, drawn by `make picture`.

## Status

The block is **not signed off**. The RTL, the testbench, the reference model
and the flow from synthesis through scan, clock tree, routing, ECO and GDS are
complete at full size, and the outline is fixed. The RTL freeze candidate is
commit a46c798, which fixed the outline; the RTL has not changed since. The
layout figures below come from run R3 (flow of commit f8d096a, sign-off
configuration of commit 69f19a3), the bench figures from the same sign-off
run. In R3 the whole `signoff run` passed every check but slew at 44
scan-enable pins; IR drop passed once the sign-off configuration gave the
macros their specified power. The project's clock report fails on insertion
delay, clock slew at every tree pin and skew with the macro clock pins. Every
open item stands in `signoff/pending` with its figure.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Event rate, sustained | 1 event a cycle, no loss | 1.0000 events a cycle, 0 lost | bench `+test=workload` |
| Sequence numbers | gapless | 0 gaps | bench `+test=workload` |
| Pass-through latency | fixed, at most 8 cycles | 8 cycles, spread 0 | bench `+test=workload` |
| Export rate, saturated | at least 0.95 records a cycle | 0.9571 | bench `+test=saturate` |
| Size | about 50,000 placed instances | 69,309 placed cells with scan, clock tree and repair (39% over) | R3 |
| Outline | 2:1, 53% starting utilization | die 259.200 x 129.600 um, 52.99% | R3 |
| Core clock at SS with the grade | 1.0 GHz, 30 ps uncertainty | setup slack +25.4 ps, extracted, both modes | R3 |
| Ring clock | 200 MHz, 150 ps uncertainty | met, extracted | R3 |
| Hold at SS, TT and FF | 8 ps uncertainty | +2.0 ps worst (FF), extracted | R3 |
| Port budgets | events 400, time base 550, export 550, pass-through 450, ring 2,500 ps | sign-off `sdc` and `clocks` pass, port skew 14.4 ps | R3 |
| SLVT share | at most 35% of cells | 9.3% | R3 |
| Maximum transition, data | 150 ps | 44 scan-enable pins over, worst 162 ps (fails) | R3 |
| Clock slew at every tree pin | 75 ps at SS | 98.0 ps at SS, 93.4 at TT, 96.1 at FF (fails) | R3 |
| Clock slew at register clock pins (sign-off) | 60 ps at TT | 55.9 ps | R3 |
| Core skew | 80 ps | 67.7 ps over the registers; 84.0 ps with the macro clock pins (fails) | R3 |
| Insertion delay | 350 ps | 364.7 ps at SS (fails) | R3 |
| Clock trunk on M6 and M7 | at least 90% | 92.7% | R3 |
| Static IR drop | 3% per rail | 2.20%, 46.9 mW (estimate: macros at their specified power) | R3 |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | R3 |
| Scan | full scan, chains within one clock | 8 chains (7 on `clk`, 1 on `ring_clk`), shift simulation passes on the final netlist | R3 |
| Reset | no control output unknown after reset | four-state Icarus run passes on the RTL | `make four-state` |
| Coverage | 90% of lines and branches | 99.9% lines, 99.3% branches | R3 |
| Sign-off | SIGNOFF PASS | FAIL: electrical (data slew) in R3, IR drop since mended | R3 |

Known weaknesses: timing and power of paths that touch the regfile and RAM
macros are estimates, because the kit's views of them are typical only and
carry no real power; the four-state run passes on the RTL but not on the
synthesized netlist, where the table's clear counter has no defined start and
stays unknown under four-state gate models (the silicon clears every row from
any start); the shift mode leaves the registers behind test-enabled clock
gates without an arrival in the project's clock report; no case of the
reference model reaches an overdue entry (the `buffer_full` run covers it by
invariants only); the mutants that survive are listed in `runs/bench.rst`.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3, GNU make, and the ASAP7 kit and flow platform at `$PDK_ROOT`
and `$FLOW_HOME`. Only SIGNOFF PASS from `signoff run signoff/nel.toml` signs
the block off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, depth runs, four-state run, bench, coverage and mutants through `signoff`, flow through placement, early sign-off, floorplan and scan checks |
| `make place` | synthesis, floorplan, power grid and placement into `build/nel/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift` | shifts a pattern through every scan chain of the placed netlist |
| `make depths` | forwarding and guard cases at `FWD_DEPTH` 6 and 8 |
| `make model-test` | the reference model's own checks |
| `make picture` | the layout picture above, from the placed database |
| `make cts route eco final` | clock trunk and tree, routing, the ECO on the routed database, filler and GDS |
| `make views` | LEF, Liberty per corner, netlist, SPEF and SDC into `build/nel/views/` |
| `make signoff` | every stage to GDS and the views, then `signoff run` beside the feed-point, clock, SLVT, scan shift and four-state scripts; fails if any fails |
| `make four-state` | the four-state reset run on the RTL |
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
