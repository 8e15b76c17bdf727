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

![Routed layout of run R9 at the end of the routing stage: regfile rows on the north and south edges, spill RAMs on the south edge east of the spine, M2 to M7 wiring](runs/nel_routed.png)

Routed database of run R9 before the ECO, M2 to M7 with the power straps and the cell fill left out, drawn by `scripts/layout_png.py` from a DEF written from `5_route.odb`, as `make picture-final` draws the final database.

## Status

The block is **not signed off**. The RTL, the testbench, the reference model
and the flow from synthesis through scan, clock tree, routing, ECO and GDS are
complete at full size, the outline is fixed and the RTL has not changed since
the freeze candidate a46c798.

The closing runs R6 to R9 (`make signoff` in fresh clones, record Closing
runs in `runs/`) each found a fault that the flow mends since, and none of
them is a sign-off of the committed flow:

- R6 (979a1b7, ECO scripts of ecf25ad) ran to the end. Sign-off passed
  slack, DRC, LVS, routing and the clock pins, and failed on equivalence,
  because the scan reordering had rewired seven buffers of the function
  (fixed in cce30c8), and on the clock report (skew 94.5 ps, insertion
  delay 355.6 ps, fixed in fe86790).
- R7 (fe86790) was stopped after routing, having shown the clock tree fix.
- R8 (cce30c8) was stopped in the ECO once its routed database put 89.8% of
  the clock trunk on M6 and M7 against 90%.
- R9 (92abef4, buffers kept clear of the M7 straps) ran to the end.
  Sign-off passed 26 checks, equivalence and every gate-level run among
  them, and failed only on the register clock pins at TT (62.3 ps at one
  pin against 60 ps). The project's clock report failed on the trunk: 89.2%
  on M6 and M7 against 90%.

The flow commits after 92abef4, e60513c (M7 strap pairs as one band) and
93440e5 (the leaf split takes the tree builder's dummy loads along), have
run through the clock tree stage only; the later commits change only the
records. The table gives the figures of the latest run that
measured each target, and says which.

| Target (specification) | Limit | Measured | Margin | Run |
|---|---|---|---|---|
| Event rate, sustained | 1 event a cycle, no loss | 1.0000 events a cycle, 0 lost | met | bench `+test=workload` |
| Sequence numbers | gapless | 0 gaps | met | bench `+test=workload` |
| Pass-through latency | fixed, at most 8 cycles | 8 cycles, spread 0 | met | bench `+test=workload` |
| Export rate, saturated | at least 0.95 records a cycle | 0.9571 | +0.0071 | bench `+test=saturate` |
| Size | about 50,000 placed instances | 66,988 placed cells | 34% over | R9 |
| Outline | 2:1, 53% starting utilization | die 259.200 x 129.600 um, 52.99% | met | R9 |
| Core clock at SS with the grade | 1.0 GHz, 30 ps uncertainty | setup +15.2 ps, sign-off on the final database | +15.2 ps | R9 |
| Ring clock | 200 MHz, 150 ps uncertainty | met, extracted | met | R9 |
| Hold at SS, TT and FF | 8 ps uncertainty | +1.3 ps at FF, sign-off | +1.3 ps | R9 |
| Port budgets | events 400, time base 550, export 550, pass-through 450, ring 2,500 ps | sign-off `sdc` passes, port skew 26.3 ps | met | R9 |
| SLVT share | at most 35% of cells | 8.9% | 26 points | R9 |
| Maximum transition, data | 150 ps | 0 pins over | met | R9 |
| Clock slew at every tree pin | 75 ps | 67.2 ps at SS, extracted before the ECO | 7.8 ps | R9 |
| Clock slew at register clock pins (sign-off) | 60 ps at TT | 62.3 ps at one pin, 4 pins over (fails; R8 56.9 ps routed) | -2.3 ps | R9 |
| Core skew | 80 ps | 54.8 ps at SS, extracted before the ECO | 25.2 ps | R9 |
| Insertion delay | 350 ps | 335.8 ps at SS, extracted before the ECO | 14.2 ps | R9 |
| Clock trunk on M6 and M7 | at least 90% | 89.2% (fails; R8 89.8%) | -0.8 points | R9 |
| Static IR drop | 3% per rail | 2.17%, 43.8 mW (estimate: macros at their specified power) | 0.83 points | R9 |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | met | R9 |
| Scan | full scan, chains within one clock | 8 chains, shift simulation passes on the final netlist | met | R9 |
| Reset | no control output unknown after reset | four-state Icarus run passes on the RTL and on the final netlist | met | R9 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.3% branches | met | bench |
| Sign-off | SIGNOFF PASS | 26 checks pass, `clocks` fails (TT pin slew) | open | R9 |

Open items and known weaknesses:

- No run of the committed flow has reached SIGNOFF PASS. R9 failed only on
  the register clock pins at TT and, in the project's clock report, on the
  trunk share.
- The ECO's incremental route stops on a pin of an unchanged cell (DRT-1231)
  in some runs (R5 and R8 on the same pin, R9 on another) and not in others
  (R6); the ECO then routes every net again in a fresh session, which took
  about 30 minutes a round. The cause of the lost access points is not
  established.
- The clock trunk puts 89.2% of its wire on M6 and M7 (R9) against at
  least 90%: the router takes vertical trunk runs in the control region to
  M5. Keeping the buffers clear of the M7 straps did not cure it. The
  global route's guides already put those runs on M5, although the flow
  gives clock nets M6 and M7 only; the cause is not established.
- One register clock pin reached 62.3 ps at TT in R9 against sign-off's
  60 ps (4 pins over), on a leaf net that the leaf split had passed over because it holds
  a dummy load of the tree builder; the split takes such nets since
  93440e5, not yet run through routing. It stands in `signoff/pending`.
- The insertion delay (335.8 ps in R9) meets the specification but misses
  the flow's own aim of 330 ps.
- Timing and power of paths that touch the regfile and RAM macros are
  estimates, because the kit's views of them are typical only and carry no
  real power.
- The four-state run starts the table's clear counter at a random row in the
  testbench. No reset of the counter can start its walk in four-state
  simulation, and the RTL is unchanged (review finding G1).
- No constraint set times the capture cycle of scan (`test_mode` at 1,
  `scan_en` at 0).
- The hand-off Liberty covers `func` only, and the view check does not
  compare its clock-latency arcs or the typical model.
- The bench counts about one idle export cycle per message while committed
  messages wait (177 in an 8,000-cycle window), where the interface
  specification asks for a beat in every such cycle. The bench does not
  check that rule strictly.
- The specification gives an occupancy of at most 6 for `rq_room2`, the RTL
  uses 4, and at 6 an expiry record could be lost (record Bench, coverage
  and mutants).
- Four mutants survive, three of them equivalent (record Bench, coverage and
  mutants).
- Views, margins, the area account and the integration notes still give run
  R4's figures; R9's final database was not written into them.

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
| `make reports RUN=R9 COMMIT=...` | the margin table of a finished run into `runs/margin.rst`, and cells by stage, pins and area by unit under `build/nel/reports/` |
| `make cts route eco final` | clock trunk and tree, routing, the ECO on the routed database, filler and GDS |
| `make views` | GDS, LEF, graded Liberty and SPEF per corner, netlist, and SDC for `func` and `shift` into `build/nel/views/` |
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
