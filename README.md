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
figures below come from run R4, `make signoff` at commit 57a34af in a fresh
clone with an empty build folder, whose flow is the one committed now. In R4
the whole `signoff run` passed 25 checks and failed hold at two scan inputs
(-3.7 ps at FF) and the slew at one register clock pin (60.5 ps at TT against
60 ps), besides `record`, since that clone had no recorded figures yet. The
project's clock report fails on insertion delay and on the slew at one pin
of the trunk. Every open item stands in `signoff/pending` with its figure.
Runs R1 to R4 are in `runs/full_pass.rst`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Event rate, sustained | 1 event a cycle, no loss | 1.0000 events a cycle, 0 lost | bench `+test=workload` |
| Sequence numbers | gapless | 0 gaps | bench `+test=workload` |
| Pass-through latency | fixed, at most 8 cycles | 8 cycles, spread 0 | bench `+test=workload` |
| Export rate, saturated | at least 0.95 records a cycle | 0.9571 | bench `+test=saturate` |
| Size | about 50,000 placed instances | 70,464 placed cells with scan, clock tree and repair (41% over) | R4 |
| Outline | 2:1, 53% starting utilization | die 259.200 x 129.600 um, 52.99% | R4 |
| Core clock at SS with the grade | 1.0 GHz, 30 ps uncertainty | setup slack +16.4 ps, extracted, both modes | R4 |
| Ring clock | 200 MHz, 150 ps uncertainty | met, extracted | R4 |
| Hold at SS, TT and FF | 8 ps uncertainty | -3.7 ps at FF, 2 scan inputs (fails) | R4 |
| Port budgets | events 400, time base 550, export 550, pass-through 450, ring 2,500 ps | sign-off `sdc` passes, port skew 15.7 ps | R4 |
| SLVT share | at most 35% of cells | 9.3% | R4 |
| Maximum transition, data | 150 ps | 0 pins over | R4 |
| Clock slew at every tree pin | 75 ps at SS | 83.1 ps at SS, 80.2 at TT, 79.5 at FF, one trunk pin (fails) | R4 |
| Clock slew at register clock pins (sign-off) | 60 ps at TT | 60.5 ps, one pin (fails) | R4 |
| Core skew | 80 ps | 68.9 ps over the registers and with the macro clock pins | R4 |
| Insertion delay | 350 ps | 366.9 ps at SS (fails) | R4 |
| Clock trunk on M6 and M7 | at least 90% | 94.0% | R4 |
| Static IR drop | 3% per rail | 2.20%, 46.9 mW (estimate: macros at their specified power) | R4 |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | R4 |
| Scan | full scan, chains within one clock | 8 chains (7 on `clk`, 1 on `ring_clk`), shift simulation passes on the final netlist | R4 |
| Reset | no control output unknown after reset | four-state Icarus run passes on the RTL | R4 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.3% branches | R4 |
| Sign-off | SIGNOFF PASS | FAIL: 25 checks pass; slack, clocks and record fail. With the records and pending list now committed, slack and clocks read open | R4 |

Known weaknesses:

- Timing and power of paths that touch the regfile and RAM macros are
  estimates, because the kit's views of them are typical only and carry no
  real power.
- The four-state run passes on the RTL but not on the synthesized netlist.
  The table's clear counter has no defined start, so it stays unknown under
  four-state gate models, although the silicon clears every row from any
  start.
- In shift mode the project's clock report finds no arrival at the registers
  behind clock gates whose test enable is held at 1.
- No case of the reference model reaches an overdue entry. The `buffer_full`
  run covers it by invariants only.
- The mutants that survive are listed in `runs/bench.rst`.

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
