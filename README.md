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

![Release 1.1: the 878 hold buffers of the ECO as red squares over the cells and macros](runs/nel_hold.png)

The 878 hold buffers of release 1.1 (run R15) in red over the cell rows (green) and the ten macros (hatched), drawn by `make hold-picture`.

## Status

The hand-off is **release 1.1.1**: the layouts of release 1.0.1 and of its
hold ECO, release 1.1, built again from the committed files bit for bit by
a flow that repeats them (record Release 1.1.1: repeatable build, in
`runs/`). The handed-off database, netlist, GDS, extraction and views are
those of release 1.1; only the flow changed. A clean clone at b224d9a (run
R14) had given another layout, because the mirroring step of the
clock-tree stage (`optimize_mirroring`) settles ties between nets of equal
length in the order of their addresses in memory, which in the stage's
session changed from build to build (18,465 or 18,466 cells mirrored from
one placement). The place and clock-tree stages now run that step in a
second session on the stage's database read back from its file, where the
order follows the file: the step gave R13's result in every one of ten
such runs, and no step left the flow.

Runs R16 and R17 are `make signoff` in two fresh clones with empty build
folders at cd9a203, built side by side at four threads on a machine that
other runs of the flow, an ECO and probes loaded as well (load average up
to 51 on 15 cores). Both builds equal the manifest of release 1.0.1 at
every stage (`make manifest-check`), and that manifest was written from run
R13, the released build. R16 then ran the hold ECO (`make hold-signoff
hold-picture NUM_CORES=4 SIGNOFF_ARGS=--record`), which equals the manifest
of release 1.1, written from run R15, at every stage, and passed sign-off
of `signoff/nel_hold.toml` (SIGNOFF PASS, 29 passed; `frozen`: 878 cells
added, none removed, resized or moved) with every own check (17 of 17); the
record it wrote is the committed one, byte for byte. R17's sign-off step of
`make signoff` passed (SIGNOFF PASS nel, 29 passed, 18 of 18 steps). Then
`signoff run signoff/nel.toml --release` passed in R17's clone (29 passed,
`record` 20 of 20) and `signoff run signoff/nel_hold.toml --release` in R16's clone (30 passed,
`record` 20 of 20). Release 1.1.1 is commit cd9a203;
later commits change only documents and records. In R16's clone brought to
89a32c8, which records R16 and R17, `--release` passed again for both
configurations (`nel_hold` 30 passed, `nel` 29 passed, `record` 20 of 20
each). R16's `make signoff` was stopped after
its views, before its own sign-off step, to leave memory to its hold ECO,
and R17's route stage was stopped once and run again from its start; both
are in the record.

Releases 1.0.1 (commit 6db3304, run R13) and 1.1 (commit e1f7ef9, run
R15) stand as released, and `runs/signoff.csv` keeps a record for each of
the two configurations. `runs/manifest_*.txt` hold the SHA-256 sums of every stage's database and
of the hand-off files of releases 1.0.1 and 1.1, and `make manifest-check
MANIFEST=runs/manifest_1.1.txt` compares a build with them and names the
first stage that differs. The hold ECO also closed on R14's layout, the
test that it works on a layout other than the one it was written on (882
buffers, hold +6.87 ps at FF, no endpoint under +6 ps, sign-off's `frozen`
passes), and `make hold-selftest` shows its check of the released cells
and its stop after six routing attempts failing on bad inputs. The figures
below are R15's, whose database R16 repeated. The RTL has not changed since the freeze candidate a46c798.

The table gives each target of the specification with run R15's figure
(release 1.1, which R16 repeated). `runs/margin.rst` (written by `make hold-reports`) gives every
margin of run R15 by mode and corner.

| Target (specification) | Limit | Measured (R15) | Margin |
|---|---|---|---|
| Event rate, sustained | 1 event a cycle, no loss | 1.0000 events a cycle, 0 lost (bench `+test=workload`) | met |
| Sequence numbers | gapless | 0 gaps | met |
| Pass-through latency | fixed, at most 8 cycles | 8 cycles, spread 0 | met |
| Export rate, saturated | at least 0.95 records a cycle | 0.9571 (bench `+test=saturate`) | +0.0071 |
| Size | about 50,000 placed instances | 68,387 placed cells (878 of them hold buffers) | 37% over |
| Outline | 2:1, 53% starting utilization | die 259.200 x 129.600 um, 52.99% | met |
| Core clock at SS with the grade | 1.0 GHz, 30 ps uncertainty | setup +7.8 ps, sign-off on the final database | +7.8 ps |
| Ring clock | 200 MHz, 150 ps uncertainty | met, extracted | met |
| Hold at SS, TT and FF | 8 ps uncertainty | +6.5 ps at FF in every mode, sign-off; no endpoint under +6 ps (`make hold-count`) | +6.5 ps |
| Port budgets | events 400, time base 550, export 550, pass-through 450, ring 2,500 ps | sign-off `sdc` passes, port skew 14.2 ps | met |
| SLVT share | at most 35% of cells | 8.9% | 26 points |
| Maximum transition, data | 150 ps | 0 pins over (worst 132.9 ps at SS) | 17.1 ps |
| Clock slew at every tree pin | 75 ps | 64.7 ps at SS | 10.3 ps |
| Clock slew at register clock pins (sign-off) | 60 ps at TT | 44.4 ps, 0 of 13,354 pins over | 15.6 ps |
| Core skew | 80 ps | 58.4 ps at SS | 21.6 ps |
| Insertion delay | 350 ps | 340.3 ps at SS | 9.7 ps |
| Clock trunk on M6 and M7 | at least 90% | 91.6% | 1.6 points |
| Static IR drop | 3% per rail | 2.17% (VSS), 44.0 mW (estimate: macros at their specified power) | 0.83 points |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | met |
| Scan | full scan, chains within one clock | 8 chains, shift simulation passes on the final netlist | met |
| Scan capture at the 100 MHz test clock | SS, TT and FF, uncertainties as in shift | setup +711.3 ps at SS, hold +6.5 ps at FF (`capture` mode) | +6.5 ps |
| Reset | no control output unknown after reset | four-state Icarus run passes on the RTL and on the final netlist | met |
| Coverage | 90% of lines and branches | 99.9% lines, 99.3% branches | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (`signoff/nel_hold.toml`) | met |

Clock figures are from `scripts/clock_report.tcl` on R15's final database,
extracted; they are within 0.2 ps of R13's (`scripts/clock_compare.py`). The figures of the specification's bench targets come from the
bench runs inside sign-off.

Open items and known weaknesses:

- The repeat rests on two clean builds (R16, R17) and on R10, R12 and R13
  before them. The mirroring step's fault is in the tool and is only kept
  out of reach: a session that changes a database and then runs a step that
  orders objects by address can part builds again. Whether the installed
  OpenROAD holds its tracker's fix for the step cannot be read from it.
  The hosts were not varied (one machine).
- Setup is still thin: +7.8 ps at SS on the packer's write gate enables and
  the export stream's ready. Hold is +6.5 ps at FF, and the trunk at 91.6%
  on M6 and M7 against 90%. The global router moves a clock
  edge below M6 wherever M6 and M7 have no room when it assigns layers. A
  non-default rule of double spacing on the trunk kept 97.5% there (run R11)
  but raised the gate feed pins to 78.9 ps, so it is not in the flow.
- The hold ECO routed 1,752 touched nets and the 2 nets of pins that the
  router lost, but sign-off's `frozen` counts 1,881 nets with changed
  wires: the detailed router also changed 127 nets that the ECO did not
  touch while it repaired its markers.
  One buffer landed 17.9 um from where the repair placed it (0.7 um on
  average). Sign-off's `frozen` leaves fill cells out, so the 2,616
  released fillers under the new buffers are held by the ECO's own filler
  check only.
- The hold ECO's check of the released cells compares master, origin and
  orientation, not the placement status, so a status change alone would
  pass it.
- Sign-off times `shift` and `capture` without the registers behind the 288
  clock gates that those modes hold open; the hold count
  (`scripts/hold_count.tcl`) frees those gates and times them, and found
  them at +6.5 ps or more in R15.
- The insertion delay (340.3 ps in R15, 340.1 ps in R13) meets the specification but misses the
  flow's own aim of 330 ps.
- The ECOs' detailed route stops with DRT-1231 on a pin of an unchanged
  flop whose released wire the route stage cut on a gcell line across the
  pin's M2 bar (2 to 14 nm past the line): a router worker beyond the line
  then sees the wire's end on the pin and none of the pin's access points.
  It happens in release 1.0.1's ECO and twice in the hold ECO, on R13's
  and on R14's layout, and the next attempt, which routes the pin's net
  again, passes it. A fix that reroutes every such net in the first
  attempt routed R14's repaired database without a stop, but is not in the
  flow, since it changes the released layouts and its timing effect was not
  measured (record Release 1.1.1: repeatable build).
- Timing and power of paths that touch the regfile and RAM macros are
  estimates, because the kit's views of them are typical only and carry no
  real power.
- The four-state run starts the table's clear counter at a random row in the
  testbench. No reset of the counter can start its walk in four-state
  simulation, and the RTL is unchanged (review finding G1).
- No bound is given on the idle cycles of an export message. A message
  meets an idle cycle after each read of its next word that the writer's
  priority holds off, and with `MAX_RECORDS` 6 and eviction records at about
  0.77 a cycle a message meets 3 or 4. The testbench holds its own runs
  without templates to 2 a message.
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
and `$FLOW_HOME`. Only SIGNOFF PASS signs the block off: from `signoff run
signoff/nel_hold.toml` for releases 1.1 and 1.1.1, and from `signoff run
signoff/nel.toml` for release 1.0.1.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, depth runs, four-state run, bench, coverage and mutants through `signoff`, flow through placement, early sign-off, floorplan and scan checks, and a read of release 1.1's configuration |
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
| `make hold-count-released` | endpoints under +6 ps of hold on the released database, by mode, corner and kind |
| `make hold-eco` | release 1.1: hold buffers on the released database, their routes, the fill and the final stage, in the project root `build/hold` |
| `make hold-count` | the hold count on the ECO database; fails if any endpoint is under +6 ps |
| `make hold-views` | the hand-off views of release 1.1 into `build/hold/build/nel/views/` |
| `make hold-signoff` | `signoff run signoff/nel_hold.toml` beside the clock report and its comparison with release 1.0.1, SLVT, scan shift, four-state and view scripts on the ECO build; fails if any fails |
| `make hold-picture` | where the hold buffers landed (`runs/nel_hold.png`) |
| `make hold-paths` | the worst hold paths at FF in `func` before and after the ECO, under `build/hold/build/nel/reports/` |
| `make hold-reports RUN=R15 COMMIT=...` | the margin table of a release 1.1 run into `runs/margin.rst` |
| `make manifest-check MANIFEST=runs/manifest_1.1.txt` | compares `build/nel` and `build/hold/build/nel` with a release's checksum manifests, stage by stage; fails on any difference and names the first stage that differs |
| `make manifest-write RELEASE=...` | writes the manifests of a release from the build |
| `make manifest-selftest` | the manifest check on a copy of the build with one cell of `4_cts.odb` mirrored, which it must fail |
| `make hold-selftest` | the hold ECO's released-cell check and routing-attempt limit on bad inputs, which must stop it |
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
| `tests/` | generated cases, the depth runs and the fault inputs of the own checks |
| `flow/` | constraints, grade script, synthesis and layout scripts, and the hold ECO of release 1.1 (`flow/hold.mk`) |
| `signoff/` | the sign-off configurations of releases 1.0.1 (`nel.toml`) and 1.1 (`nel_hold.toml`) and the locked limits |
| `doc/` | specification, interface and design review |
| `scripts/` | the own checks and reports; `scripts/repeat/` holds the diagnostic scripts of the mirroring study |
| `runs/` | the run table, run records and the releases' checksum manifests |
