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

![Final layout of run R22: regfile rows on the north and south edges, spill RAMs on the south edge east of the spine, M2 to M7 wiring](runs/nel_final.png)

Final database of run R22 (release 1.3 before its hold ECO), M2 to M7 with M8, M9 and the cell fill left out (the regular vertical lines are the M7 power straps), drawn by `make picture-final`.

![Release 1.3: the 809 hold buffers of the ECO as red squares over the cells and macros](runs/nel_hold.png)

The 809 hold buffers of release 1.3 (run R22) in red over the cell rows (green) and the ten macros (hatched), drawn by `make hold-picture`.

## Status

The hand-off is **release 1.3**, commit f65aa2c, run R22: the packer mended
so that eviction records at one a cycle go into the spill buffer wherever
that needs at most two spill writes a cycle, laid out from an empty build
folder at that commit and given the hold ECO. Sign-off passed with
`--release` for both configurations, `signoff/nel.toml` on the database of
`make final` and `signoff/nel_hold.toml` on the hold ECO's, and `make
hold-count` finds no endpoint under +6 ps in any mode at any corner (record
Release 1.3: records at one a cycle taken into the spill buffer, in
`runs/`).

- Records were dropped with room in the spill buffer at settings where one
  record a cycle needs at most two spill writes a cycle, because the packer
  took no record in the cycle of a close and held the records of an open
  message while a template word was written. The cycle of a close now takes
  the next message's first record, a template due at a close starts in that
  cycle, records are taken on the free lane beside template words, and the
  write queues hold four words per RAM. A close in the cycle after another
  close leaves the next cycle to a waiting template word. Where a template
  of `T` words follows every `M` messages of `n` records with
  `T > M(n-1)`, records can still fill the record queue first (open items).
- `+test=buffer_full` sends bursts of eviction records at one a cycle at
  `MAX_RECORDS` 1 without templates and at `MAX_RECORDS` 4 with 32 template
  words after every second message, and requires no drop. It fails on the
  RTL of release 1.2 (288 of 632 and 160 of 552 records dropped) and passes
  on release 1.3. Two more burst cases hold records queued beside template
  words and after commits.
- The hold ECO's session reads the port budgets from a register chosen
  before the extraction is read and with both corners loaded, while
  sign-off and `make hold-count` take the register nearest the mean arrival
  at FF. The ECO now measures that register's offset from the FF mean
  (+6.16 ps on `clk` and +1.60 ps on `ring_clk` in R22) and adds the larger
  offset and 0.5 ps to the hold uncertainty at the clock pins of the
  registers that capture from input ports. Without it, run R21 left 52 port
  endpoints a mode under +6 ps.

Run R22 is `make final` in a fresh clone at f65aa2c with an empty build
folder at eight threads, then `make signoff SIGNOFF_ARGS=--record` and
`make hold-signoff hold-picture SIGNOFF_ARGS=--record`. After each record
was committed, `signoff run --release` passed in the same clone, at ee29990
for `signoff/nel.toml` (SIGNOFF PASS nel, 29 passed) and at d70cf7b for
`signoff/nel_hold.toml` (SIGNOFF PASS nel_hold, 30 passed). Those commits and the later ones change only
records, documents and the list of releases that have a hold manifest
(`flow/manifest.mk`), so every input of the flow's stages is that of
f65aa2c. The
stages up to the hold ECO repeated runs R20 and R21 (the same ECO lines and
sign-off figures). The hold ECO added 809 buffers and routed in its second
attempt after DRT-1231 on an unchanged flop. The pin positions are those of
the integration notes, section Pins.

Releases 1.0.1 (commit 6db3304, run R13), 1.1 (commit e1f7ef9, run R15),
1.1.1 (commit cd9a203, runs R16 and R17) and 1.2 (commit f1455e8, run R19)
came before it. `runs/manifest_1.0.1.txt` and `runs/manifest_1.1.txt` hold
the SHA-256 sums of their builds, which commit cd9a203 rebuilds, and `make
manifest-check MANIFEST=runs/manifest_1.1.txt` compares a build of that
commit with them. The diagnostic scripts of the mirroring study
(`scripts/repeat/`) were run at cd9a203 on run R13's databases.
`runs/manifest_1.2.txt` and `runs/manifest_1.2_hold.txt` hold the sums of
run R19's build and hold ECO, which commit f1455e8 builds, and
`runs/manifest_1.3.txt` and `runs/manifest_1.3_hold.txt` those of run R22,
which commit f65aa2c builds.

The table gives each target of the specification with run R22's figure
(release 1.3 with its hold ECO). `runs/margin.rst` (written by `make
hold-reports`) gives every margin of run R22 by mode and corner.

| Target (specification) | Limit | Measured (R22) | Margin |
|---|---|---|---|
| Event rate, sustained | 1 event a cycle, no loss | 1.0000 events a cycle, 0 lost (bench `+test=workload`) | met |
| Sequence numbers | gapless | 0 gaps | met |
| Pass-through latency | fixed, at most 8 cycles | 8 cycles, spread 0 | met |
| Export rate, saturated | at least 0.95 records a cycle | 0.9571 (bench `+test=saturate`) | +0.0071 |
| Size | about 50,000 placed instances | 69,759 placed cells (809 of them hold buffers) | 40% over |
| Outline | 2:1, 53% starting utilization | die 259.200 x 129.600 um, 53.98% | 0.98 points over |
| Core clock at SS with the grade | 1.0 GHz, 30 ps uncertainty | setup +16.0 ps, sign-off (+16.6 ps before the hold ECO) | +16.0 ps |
| Ring clock | 200 MHz, 150 ps uncertainty | met, extracted | met |
| Hold at SS, TT and FF | 8 ps uncertainty | +7.8 ps at FF in every mode, sign-off; no endpoint under +6 ps (`make hold-count`, worst +7.77 ps) | +7.8 ps |
| Port budgets | events 400, time base 550, export 550, pass-through 450, ring 2,500 ps | sign-off `sdc` passes, port skew 21.7 ps at SS | met |
| SLVT share | at most 35% of cells | 7.2% | 27.8 points |
| Maximum transition, data | 150 ps | 0 pins over (worst 135.4 ps at SS) | 14.6 ps |
| Clock slew at every tree pin | 75 ps | 66.9 ps at SS | 8.1 ps |
| Clock slew at register clock pins (sign-off) | 60 ps at TT | 44.8 ps, 0 pins over | 15.2 ps |
| Core skew | 80 ps | 47.5 ps at SS | 32.5 ps |
| Insertion delay | 350 ps | 319.0 ps at SS | 31.0 ps |
| Clock trunk on M6 and M7 | at least 90% | 98.3% | 8.3 points |
| Static IR drop | 3% per rail | 2.01% (VSS), 44.3 mW (estimate: macros at their specified power) | 0.99 points |
| Routing, DRC, LVS | clean | 0 router markers, DRC and LVS pass | met |
| Scan | full scan, chains within one clock | 8 chains, shift simulation passes on the final netlist | met |
| Scan capture at the 100 MHz test clock | SS, TT and FF, uncertainties as in shift | setup +714.3 ps at SS, hold +7.8 ps at FF (`capture` mode) | +7.8 ps |
| Reset | no control output unknown after reset | four-state Icarus run passes on the RTL and on the final netlist | met |
| Coverage | 90% of lines and branches | 99.9% lines, 99.8% branches | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` (`signoff/nel_hold.toml`, and `signoff/nel.toml` before the hold ECO) | met |

Clock figures are from `scripts/clock_report.tcl` on R22's hold ECO
database, extracted. The hold ECO keeps the clock tree of the database
before it, and `make hold-signoff` compares the two
(`scripts/clock_compare.py`). The figures of the specification's bench
targets come from the bench runs inside sign-off.

Open items and known weaknesses:

- The starting utilization is 53.98% against the specification's 53%,
  because the mended packer adds cells and the die keeps its outline of
  259.200 x 129.600 um (specification, section Area account).
- No second build has been compared with release 1.3's manifests. Run
  R22's stages up to the hold ECO gave the ECO lines and sign-off
  figures of runs R20 and R21, which is the only repeat on record. One host,
  eight threads.
- The hold ECO's offset of the port-budget register is measured on the
  database that it repairs and taken for every port endpoint. In R22 the
  port endpoints came out at +8.9 ps or more (event inputs), 1.4 ps above
  the repair's aim of +7.5 ps, so the offset overstates the difference from
  sign-off by about that much. Its cause was not measured.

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
  check. In R22 it gave one pass-through leaf buffer a twin for 4 of its 8
  loads, and the worst register clock pin came to 47.3 ps at SS.
- The hold ECO routed 1,617 touched nets and the net of a pin that the
  router lost, and sign-off's `frozen` counts 1,723 nets with changed
  wires, so the detailed router also changed some nets that the ECO did not
  touch while it repaired its markers. Sign-off's `frozen` leaves fill cells
  out, so the 2,394 released fillers under the new buffers are held by the
  ECO's own filler check only.
- The hold ECO's check of the released cells compares master, origin and
  orientation, not the placement status, so a status change alone would
  pass it.
- Sign-off times `shift` and `capture` without the registers behind the 267
  clock gates that those modes hold open; the hold count
  (`scripts/hold_count.tcl`) frees those gates and times them, and found
  them at +7.77 ps or more in R22.
- The ECOs' detailed route stops with DRT-1231 on a pin of an unchanged
  flop whose wire the route stage cut on a gcell line across the pin's M2
  bar: a router worker beyond the line then sees the wire's end on the pin
  and none of the pin's access points (record Release 1.1.1: repeatable
  build). In R22 the hold ECO stopped once
  (`u_export.u_packer.g_write_slot[1].data[149]_reg/SE`), and the next
  attempt, which routes the lost pin's net again, passed. A fix that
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
- Four mutants survive sign-off's draw in run R22 (numbers 13, 20, 94 and
  103). Three are the older ones of the record Bench, coverage and mutants,
  the falling-edge clock of a template's shadow gate, which no check sees,
  and the equivalent test enable of a table read gate and expiry admission
  beside an eviction. The fourth holds `tmpl_done` at 0 in the packer's
  message boundary, which leaves the packer idle one cycle after a
  template's last word when a record or a second template waits. It changes
  no content, order or output value that a legal timing of the commit or
  the template trigger cannot give (record Release 1.2: four faults at the
  ports mended).

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3, GNU make, and the ASAP7 kit and flow platform at `$PDK_ROOT`
and `$FLOW_HOME`. Only SIGNOFF PASS signs the block off: from `signoff run
signoff/nel_hold.toml` for the hold ECO's database (releases 1.1, 1.1.1,
1.2 and 1.3), and from `signoff run signoff/nel.toml` for the database of
`make final` (release 1.0.1, and releases 1.2 and 1.3 before their hold
ECOs).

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
| `make reports RUN=R22 COMMIT=f65aa2c` | the margin table of a finished run into `runs/margin.rst`, and cells by stage, pins and area by unit under `build/nel/reports/` |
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
| `make hold-reports RUN=R22 COMMIT=f65aa2c` | the margin table of a hold ECO run into `runs/margin.rst` |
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
