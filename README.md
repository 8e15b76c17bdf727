# Hitchpost-NEL: NAT event logging engine

`nel` is the event logging block of a carrier-grade NAT ASIC, one copy per NAT
pipeline. It takes one binding create or delete event per 1.0 GHz core cycle,
coalesces the events per binding in a two-way d-left table of 512 entries (eight
1R1W 128x64 regfile macros), passes every event east after exactly 8 cycles with
a 32-bit log ticket, and exports each closed entry as a 32-byte record in IPFIX
messages on a 256-bit AXI4-Stream port through a 16 KB spill buffer (two 256x256
RAM macros). A daisy-chained register ring on its own 200 MHz clock holds the
configuration, the template and the counters. The target is ASAP7 at long-life
grade. The specification and the interface specification are in `doc/`.

![Final layout of run R10: regfile rows on the north and south edges, spill RAMs on the south edge east of the spine, M2 to M7 wiring](runs/nel_final.png)

Final database of run R10, which R13 repeated bit for bit, M2 to M7 with M8, M9 and the cell fill left out (the regular vertical lines are the M7 power straps), drawn by `make picture-final`.

## Status

The block is **signed off**: run R13, `make signoff NUM_CORES=4
SIGNOFF_ARGS=--record` in a fresh clone with an empty build folder at
1fcc761, ended in SIGNOFF PASS with every own check passing (17 of 17).
Release 1.0.1 is commit 6db3304, which records R13 and carries the flow
files of 1fcc761 and R13's `runs/signoff.csv`, and
`signoff run signoff/nel.toml --release` passed on it (29 passed). Release 1.0.1 adds
the `capture` mode of scan to the constraints and to sign-off, graded
models for `func`, `shift` and `capture` at every corner with a view check
over all of them, and the interface and queue rules that the RTL keeps,
with the bench holding the export stream to its rule. R13 repeated the
layout of R10 (release 1.0) bit for bit. The record Closing runs in
`runs/` gives runs R12 and R13 and both releases. Later commits change only
records.
The RTL has not changed since the freeze candidate a46c798.

The table gives each target of the specification with run R13's figure.
`runs/margin.rst` (written by `make reports`) gives every margin by mode and
corner.

| Target (specification) | Limit | Measured (R13) | Margin |
|---|---|---|---|
| Event rate, sustained | 1 event a cycle, no loss | 1.0000 events a cycle, 0 lost (bench `+test=workload`) | met |
| Sequence numbers | gapless | 0 gaps | met |
| Pass-through latency | fixed, at most 8 cycles | 8 cycles, spread 0 | met |
| Export rate, saturated | at least 0.95 records a cycle | 0.9571 (bench `+test=saturate`) | +0.0071 |
| Size | about 50,000 placed instances | 67,509 placed cells | 35% over |
| Outline | 2:1, 53% starting utilization | die 259.200 x 129.600 um, 52.99% | met |
| Core clock at SS with the grade | 1.0 GHz, 30 ps uncertainty | setup +7.7 ps, sign-off on the final database | +7.7 ps |
| Ring clock | 200 MHz, 150 ps uncertainty | met, extracted | met |
| Hold at SS, TT and FF | 8 ps uncertainty | +3.3 ps at FF, sign-off | +3.3 ps |
| Port budgets | events 400, time base 550, export 550, pass-through 450, ring 2,500 ps | sign-off `sdc` passes, port skew 14.2 ps | met |
| SLVT share | at most 35% of cells | 9.0% | 26 points |
| Maximum transition, data | 150 ps | 0 pins over (worst 132.9 ps at SS) | 17.1 ps |
| Clock slew at every tree pin | 75 ps | 64.7 ps at SS | 10.3 ps |
| Clock slew at register clock pins (sign-off) | 60 ps at TT | 44.4 ps, 0 of 13,354 pins over | 15.6 ps |
| Core skew | 80 ps | 58.2 ps at SS | 21.8 ps |
| Insertion delay | 350 ps | 340.1 ps at SS | 9.9 ps |
| Clock trunk on M6 and M7 | at least 90% | 91.6% | 1.6 points |
| Static IR drop | 3% per rail | 2.17% (VSS), 43.9 mW (estimate: macros at their specified power) | 0.83 points |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | met |
| Scan | full scan, chains within one clock | 8 chains, shift simulation passes on the final netlist | met |
| Scan capture at the 100 MHz test clock | SS, TT and FF, uncertainties as in shift | setup +710.7 ps at SS, hold +3.3 ps at FF (`capture` mode) | +3.3 ps |
| Export stream idle cycles (interface specification) | at most 2 a message without templates | bench check passes on every run, 7 of 166 messages at 2 in `+test=saturate` | met |
| Reset | no control output unknown after reset | four-state Icarus run passes on the RTL and on the final netlist | met |
| Coverage | 90% of lines and branches | 99.9% lines, 99.3% branches | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | met |

Clock figures are from `scripts/clock_report.tcl` on R13's final database,
extracted. The figures of the specification's bench targets come from the
bench runs inside sign-off.

Open items and known weaknesses:

- The timing margins are thin: setup +7.7 ps at SS on the packer's write
  gate enables and the export stream's ready, hold +3.3 ps at FF, and the
  trunk at 91.6% on M6 and M7 against 90%. The global router moves a clock
  edge below M6 wherever M6 and M7 have no room when it assigns layers. A
  non-default rule of double spacing on the trunk kept 97.5% there (run R11)
  but raised the gate feed pins to 78.9 ps, so it is not in the flow.
- The insertion delay (340.1 ps) meets the specification but misses the
  flow's own aim of 330 ps.
- The ECO's incremental route stopped on a pin of an unchanged cell
  (DRT-1231) in R5, R8, R9, R10, R12 and R13 (in the router's first
  optimization pass in R5 and R8, in its second from R9 on), and not in R6
  or R11. The ECO then routes the lost pins'
  nets again, which has closed every such round. The cause is not
  established.
- Timing and power of paths that touch the regfile and RAM macros are
  estimates, because the kit's views of them are typical only and carry no
  real power.
- The four-state run starts the table's clear counter at a random row in the
  testbench. No reset of the counter can start its walk in four-state
  simulation, and the RTL is unchanged (review finding G1).
- The export stream's bound of 2 idle cycles a message is argued for
  eviction records at one a cycle and holds no stream with templates. Idle
  cycles between messages are held to it in the saturate run without
  templates only, since elsewhere the ports do not show when a message is
  committed.
- The record queue's bound (an expiry decided at an occupancy of 4 at most)
  is seen by a probe in a copy of the bench only. The ports show only that
  no expiry record is lost.
- The kit's scan flop checks `D` and `SI` without a condition on `SE`, so
  every mode carries the setup and hold checks of both inputs, and the
  `shift` and `capture` models are the same. The worst hold path of `func`
  and `capture` ends at a scan input.
- The view check does not compare the output transition tables of the
  models.
- The `capture` mode times the crossings between `clk` and `ring_clk` with
  their functional bound and no hold check. That holds only if the pattern
  generator pulses the two clocks in separate capture cycles, as the
  integration notes require (section Scan).
- Four mutants survive, three of them equivalent (record Bench, coverage and
  mutants).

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
| `make picture` | a picture of the placed database (`runs/nel_place.png`) |
| `make picture-final` | the routed layout picture above, from the final database |
| `make reports RUN=R13 COMMIT=1fcc761` | the margin table of a finished run into `runs/margin.rst`, and cells by stage, pins and area by unit under `build/nel/reports/` |
| `make cts route eco final` | clock trunk and tree, routing, the ECO on the routed database, filler and GDS |
| `make views` | GDS, LEF, SPEF per corner, netlist, graded Liberty for each of `func`, `shift` and `capture` at each corner, and their SDC, into `build/nel/views/` |
| `make views-selftest` | the view check on a copy of the views with one clock latency 5 ps high, which it must fail |
| `make signoff` | every stage to GDS and the views, then `signoff run` beside the feed-point, clock, SLVT, scan shift, four-state (RTL and final netlist) and view scripts; fails if any fails |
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
