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

![Final layout of run R19: regfile rows on the north and south edges, spill RAMs on the south edge east of the spine, M2 to M7 wiring](runs/nel_final.png)

Final database of run R19 (release 1.2 before its hold ECO), M2 to M7 with M8, M9 and the cell fill left out (the regular vertical lines are the M7 power straps), drawn by `make picture-final`.

![Release 1.2: the 880 hold buffers of the ECO as red squares over the cells and macros](runs/nel_hold.png)

The 880 hold buffers of release 1.2 (run R19) in red over the cell rows (green) and the ten macros (hatched), drawn by `make hold-picture`.

## Status

The hand-off is **release 1.2**, commit f1455e8, run R19: the last layout
that was finished and signed off, `signoff/nel.toml` on the database of
`make final` and `signoff/nel_hold.toml` on the hold ECO's (record
Release 1.2: four faults at the ports mended, in `runs/`). Release 1.2
drops eviction records at legal settings while the spill buffer has room
(open items).

The RTL of release 1.3 mends that fault, but it is not laid out and signed
off. The cycle of a close now takes the next message's first record, a
template due at a close starts in that cycle, records are taken on the free
lane beside template words, and the write queues hold four words per RAM. A
close in the cycle after another close leaves the next cycle to a waiting
template word. `+test=buffer_full` sends bursts of eviction records at one a
cycle at `MAX_RECORDS` 1 without templates and at `MAX_RECORDS` 4 with 32
template words after every second message, and requires no drop. It fails
on the RTL of release 1.2 (288 of 632 and 160 of 552 records dropped) and
passes on the mended RTL. Runs R20 and R21 laid that RTL out, and neither
finished: R21's hold ECO left port endpoints under the flow's +6 ps target,
and R21 took R20's build through routing (record Release 1.3: records at one
a cycle taken into the spill buffer). The hold ECO now measures how far its
own session reads the port budgets from sign-off's and aims the port
endpoints at what sign-off reads.

Releases 1.0.1 (commit 6db3304, run R13), 1.1 (commit e1f7ef9, run R15) and
1.1.1 (commit cd9a203, runs R16 and R17) came before release 1.2.
`runs/manifest_1.0.1.txt` and `runs/manifest_1.1.txt` hold the SHA-256 sums
of their builds, which commit cd9a203 rebuilds, and `make manifest-check
MANIFEST=runs/manifest_1.1.txt` compares a build of that commit with them.
The diagnostic scripts of the mirroring study (`scripts/repeat/`) were run
at cd9a203 on run R13's databases. `runs/manifest_1.2.txt` and
`runs/manifest_1.2_hold.txt` hold the sums of run R19's build and hold ECO,
which commit f1455e8 builds.

The table gives each target of the specification with run R19's figure
(release 1.2 with its hold ECO). `runs/margin.rst` (written by `make
hold-reports`) gives every margin of run R19 by mode and corner.

| Target (specification) | Limit | Measured (R19) | Margin |
|---|---|---|---|
| Event rate, sustained | 1 event a cycle, no loss | 1.0000 events a cycle, 0 lost (bench `+test=workload`) | met |
| Sequence numbers | gapless | 0 gaps | met |
| Pass-through latency | fixed, at most 8 cycles | 8 cycles, spread 0 | met |
| Export rate, saturated | at least 0.95 records a cycle | 0.9571 (bench `+test=saturate`) | +0.0071 |
| Size | about 50,000 placed instances | 66,145 placed cells (880 of them hold buffers) | 32% over |
| Outline | 2:1, 53% starting utilization | die 259.200 x 129.600 um, 52.69% | met |
| Core clock at SS with the grade | 1.0 GHz, 30 ps uncertainty | setup +10.8 ps, sign-off on the final database | +10.8 ps |
| Ring clock | 200 MHz, 150 ps uncertainty | met, extracted | met |
| Hold at SS, TT and FF | 8 ps uncertainty | +7.2 ps at FF in every mode, sign-off; no endpoint under +6 ps (`make hold-count`) | +7.2 ps |
| Port budgets | events 400, time base 550, export 550, pass-through 450, ring 2,500 ps | sign-off `sdc` passes, port skew 19.8 ps | met |
| SLVT share | at most 35% of cells | 8.1% | 26.9 points |
| Maximum transition, data | 150 ps | 0 pins over (worst 134.8 ps at SS) | 15.2 ps |
| Clock slew at every tree pin | 75 ps | 62.6 ps at SS | 12.4 ps |
| Clock slew at register clock pins (sign-off) | 60 ps at TT | 42.1 ps, 0 pins over | 17.9 ps |
| Core skew | 80 ps | 41.8 ps at SS | 38.2 ps |
| Insertion delay | 350 ps | 331.8 ps at SS | 18.2 ps |
| Clock trunk on M6 and M7 | at least 90% | 94.1% | 4.1 points |
| Static IR drop | 3% per rail | 1.94% (VSS), 43.7 mW (estimate: macros at their specified power) | 1.06 points |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | met |
| Scan | full scan, chains within one clock | 8 chains, shift simulation passes on the final netlist | met |
| Scan capture at the 100 MHz test clock | SS, TT and FF, uncertainties as in shift | setup +733.3 ps at SS, hold +7.2 ps at FF (`capture` mode) | +7.2 ps |
| Reset | no control output unknown after reset | four-state Icarus run passes on the RTL and on the final netlist | met |
| Coverage | 90% of lines and branches | 99.9% lines, 99.8% branches | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (`signoff/nel_hold.toml`, and `signoff/nel.toml` before the hold ECO) | met |

Clock figures are from `scripts/clock_report.tcl` on R19's hold ECO
database, extracted. The hold ECO keeps the clock tree of the database
before it, and `make hold-signoff` compares the two
(`scripts/clock_compare.py`). The figures of the specification's bench
targets come from the bench runs inside sign-off.

Open items and known weaknesses:

- Release 1.2, the hand-off, drops eviction records while the spill
  buffer has room. With bursts of eviction records at one a cycle, it lost
  432 of 948 records at `MAX_RECORDS` 1 without templates and 240 of 828 at
  `MAX_RECORDS` 4 with 32 template words after every second message, at
  spill high-water marks of 172 and 80 of 512 words (record Release 1.3:
  records at one a cycle taken into the spill buffer, section Bursts at the
  ports). The mended RTL is not laid out and signed off.

- Where a template of `T` buffer words follows every `M` data messages of
  `n` records with `T > M(n-1)` (`MAX_RECORDS` 1 with a template interval,
  or a long template after every one or two small data messages), records
  that come faster than the packer takes them fill the 8-record queue while
  the spill buffer has room (specification, section Record queue). In a
  probe in a copy of the bench, six bursts of 28 eviction records at one a
  cycle with `MAX_RECORDS` 4, `TMPL_WORDS` 32 and `TMPL_INTERVAL_MSGS` 1
  lost 24 of 168 records at a spill high-water mark of 44 words (record
  Release 1.3: records at one a cycle taken into the spill buffer, section
  Bursts at the ports). The requirements name only a full buffer as the
  cause of a drop. At these settings one record a cycle needs more than two
  spill writes a cycle, more than the two RAMs take, and the bursts are
  above what the export stream carries. No testbench run makes bursts at
  such a setting.
- Run R19 is not a build from an empty folder: its stages through routing
  are run R18's, whose build was empty at a5c7dbb, and R19's own stages ran
  at f1455e8. The two runs were made at eight threads on one host. No second
  clean build has repeated release 1.2, so it has no repeat of the kind that
  release 1.1.1 showed for release 1.0.1.
- The mirroring step's fault is in the tool and is only kept out of reach:
  a session that changes a database and then runs a step that orders
  objects by address can part builds again. Whether the installed OpenROAD
  holds its tracker's fix for the step cannot be read from it. The hosts
  were not varied (one machine).
- Setup is +10.8 ps at SS and hold +7.2 ps at FF (sign-off of the hold
  ECO's database), with the trunk at 94.1% on M6 and M7 against 90%. The
  global router moves a clock edge below M6 wherever M6 and M7 have no room
  when it assigns layers. A non-default rule of double spacing on the trunk
  kept 97.5% there (run R11) but raised the gate feed pins to 78.9 ps, so it
  is not in the flow.
- The ECO's twin of a clock buffer is placed by the legaliser near the
  centroid of the loads that it takes, judged by this session's estimate of
  the slew (70 ps aim). The clock report of the extracted layout is its only
  check. In R19 it split the roots of two table banks, and the worst tree
  pin fell from 84.2 to 62.6 ps at SS.
- The hold ECO routed 1,756 touched nets and the 2 nets of pins that the
  router lost, and sign-off's `frozen` counts 1,882 nets with changed
  wires, so the detailed router also changed some nets that the ECO did not
  touch while it repaired its markers. Sign-off's `frozen` leaves fill cells
  out, so the 2,620 released fillers under the new buffers are held by the
  ECO's own filler check only.
- The hold ECO's check of the released cells compares master, origin and
  orientation, not the placement status, so a status change alone would
  pass it.
- Sign-off times `shift` and `capture` without the registers behind the 258
  clock gates that those modes hold open; the hold count
  (`scripts/hold_count.tcl`) frees those gates and times them, and found
  them at +7.2 ps or more in R19.
- The insertion delay (331.8 ps in R19) meets the specification but
  misses the flow's own aim of 330 ps.
- The ECOs' detailed route stops with DRT-1231 on a pin of an unchanged
  flop whose wire the route stage cut on a gcell line across the pin's M2
  bar: a router worker beyond the line then sees the wire's end on the pin
  and none of the pin's access points (record Release 1.1.1: repeatable
  build). In R19 the ECO stopped once
  (`u_export.u_packer.g_write_slot[0].data[188]_reg/SE`) and the hold ECO
  twice (`g_write_slot[4].data[187]_reg/SE`, then
  `u_control.u_regs.template[22].active[3]_reg/D`), and the next attempt,
  which routes the lost pins' nets again, passed each time. A fix that
  reroutes every such net in the first attempt is not in the flow; its
  timing effect was never measured.
- Timing and power of paths that touch the regfile and RAM macros are
  estimates, because the kit's views of them are typical only and carry no
  real power.
- The four-state run starts the table's clear counter at a random row in the
  testbench. No reset of the counter can start its walk in four-state
  simulation, and the counter is unchanged (review finding G1).
- No bound is given on the idle cycles of an export message. A message
  meets an idle cycle after each read of its next word that the writer's
  priority holds off, and with `MAX_RECORDS` 6 and eviction records at about
  0.77 a cycle a message meets 3 or 4. The testbench holds its own runs
  without templates to 2 a message.
- The record queue's bound (an expiry decided at an occupancy of 4 at most)
  is seen by a probe in a copy of the bench only. The ports show only that
  no expiry record is lost.
- The testbench judges a dropped record against an upper bound on the spill
  words in use that it keeps from the export stream, 13 to 16 words above
  the true level in its runs, so it misses a drop with fewer than about 30
  words free, and it cannot tell a stalled packer from a full buffer while
  the buffer stays near full.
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
- Five mutants survive (record Release 1.2: four faults at the ports
  mended). Three of the four older ones are equivalent and one shows only
  when a write meets a commit's boundary in one cycle (record Bench,
  coverage and mutants). The new one leaves the packer idle one cycle after
  a template's last word when a record or a second template waits, which
  changes no content, order or output value that a legal timing of the
  commit or the template trigger cannot give.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3, GNU make, and the ASAP7 kit and flow platform at `$PDK_ROOT`
and `$FLOW_HOME`. Only SIGNOFF PASS signs the block off: from `signoff run
signoff/nel_hold.toml` for the hold ECO's database (releases 1.1, 1.1.1 and
1.2), and from `signoff run signoff/nel.toml` for the database of `make
final` (release 1.0.1, and release 1.2 before its hold ECO).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, depth runs, four-state run, bench, coverage and mutants through `signoff`, flow through placement, early sign-off, floorplan and scan checks, and a read of the hold ECO's configuration |
| `make place` | synthesis, floorplan, power grid and placement into `build/nel/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift` | shifts a pattern through every scan chain of the placed netlist |
| `make depths` | forwarding and guard cases at `FWD_DEPTH` 6 and 8 |
| `make model-test` | the reference model's own checks |
| `make picture` | a picture of the placed database (`runs/nel_place.png`) |
| `make picture-final` | the routed layout picture above, from the final database |
| `make reports RUN=R19 COMMIT=f1455e8` | the margin table of a finished run into `runs/margin.rst`, and cells by stage, pins and area by unit under `build/nel/reports/` |
| `make cts route eco final` | clock trunk and tree, routing, the ECO on the routed database (slew, setup and hold, and twins of slow clock buffers), filler and GDS |
| `make views` | GDS, LEF, SPEF per corner, netlist, graded Liberty for each of `func`, `shift` and `capture` at each corner, and their SDC, into `build/nel/views/` |
| `make views-selftest` | the view check on a copy of the views with one clock latency 5 ps high, which it must fail |
| `make signoff` | every stage to GDS and the views, then `signoff run` beside the feed-point, clock, SLVT, scan shift, four-state (RTL and final netlist) and view scripts; fails if any fails |
| `make hold-count-released` | endpoints under +6 ps of hold on the released database, by mode, corner and kind |
| `make hold-eco` | hold buffers on the released database of `make final`, their routes, the fill and the final stage, in the project root `build/hold` |
| `make hold-count` | the hold count on the ECO database; fails if any endpoint is under +6 ps |
| `make hold-views` | the hand-off views of the hold ECO's database into `build/hold/build/nel/views/` |
| `make hold-signoff` | `signoff run signoff/nel_hold.toml` beside the clock report and its comparison with the released database's, SLVT, scan shift, four-state and view scripts on the ECO build; fails if any fails |
| `make hold-picture` | where the hold buffers landed (`runs/nel_hold.png`) |
| `make hold-paths` | the worst hold paths at FF in `func` before and after the ECO, under `build/hold/build/nel/reports/` |
| `make hold-reports RUN=R19 COMMIT=f1455e8` | the margin table of a hold ECO run into `runs/margin.rst` |
| `make manifest-check MANIFEST=runs/manifest_1.2.txt` | compares `build/nel` and `build/hold/build/nel` with a release's checksum manifests, stage by stage; fails on any difference and names the first stage that differs |
| `make manifest-write RELEASE=...` | writes the manifests of a release from the build |
| `make manifest-selftest` | the manifest check on a copy of the build with one cell of `4_cts.odb` mirrored, which it must fail |
| `make hold-selftest` | the hold ECO's released-cell check and routing-attempt limit on bad inputs, which must stop it |
| `make four-state` | the four-state reset run on the RTL |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` |

Each flow stage is redone only when the content of its inputs changes. `build/`
holds every result and is never committed. The layout stages run at
`NUM_CORES` threads, 8 by default. Release 1.2 was built at 8 threads and
releases 1.0.1 to 1.1.1 at 4 (`make NUM_CORES=4`), and a build is compared
with a release's manifests at that release's count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module a file, top `nel` |
| `tb/` | the self-checking testbench and the project's macro models |
| `model/` | the reference model and the case generator |
| `tests/` | generated cases, the depth runs and the fault inputs of the own checks |
| `flow/` | constraints, grade script, synthesis and layout scripts, and the hold ECO (`flow/hold.mk`) |
| `signoff/` | the sign-off configurations of the database of `make final` (`nel.toml`) and of the hold ECO's (`nel_hold.toml`), and the locked limits |
| `doc/` | specification, interface and design review |
| `scripts/` | the own checks and reports; `scripts/repeat/` holds the diagnostic scripts of the mirroring study, run at cd9a203 |
| `runs/` | the run table, run records and the releases' checksum manifests |
