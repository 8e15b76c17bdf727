Release 1.1.1: repeatable build
===============================

Release 1.1.1 is the flow that builds releases 1.0.1 and 1.1 again from the
committed files, bit for bit, as two clean builds side by side on a loaded
machine showed. Its layouts are those of runs R13 and R15. The only change to the flow is that
the mirroring step of the place and clock-tree stages runs in a session of
its own on the stage's database read back from its file.

Where run R14 parted from run R13
---------------------------------

R14 (``make signoff`` in a fresh clone at b224d9a) and R13 ran the same
stage scripts with the same tools. Their databases, compared by SHA-256:

===================  ==================  ==================
File                 R13 (and R12)       R14
===================  ==================  ==================
``1_synth.v``        a6ddc8eef9a843aa    a6ddc8eef9a843aa
``2_floorplan.odb``  3887328edaf19136    3887328edaf19136
``3_place.odb``      b2304b8d873e629f    b2304b8d873e629f
``4_cts.odb``        2cbf35937a568fa4    8b6fe1fb9dd8754c
``6_final.odb``      148ce009d7e2df51    6ac79002775341e0
===================  ==================  ==================

A listing of every instance's name, orientation and origin in the two
``4_cts.odb`` files (``scripts/repeat/orient_dump.tcl``) differs in one
line::

  < u_scanner.fwd_entry\[65\]_reg R0 98766 111240
  > u_scanner.fwd_entry\[65\]_reg MY 98766 111240

The clock-tree logs differ only in the mirroring step's lines
(``Mirrored 18465 instances`` in R13, ``18466`` in R14, and HPWL after
468053.3 against 468053.2 um). ``scripts/repeat/stage_probe.tcl`` runs a
stage script unchanged with ``optimize_mirroring`` wrapped so that the
database is written just before and just after the step. From R13's
placement, every run of the released clock-tree script wrote the same
database before the step (cc63c373a0ee3e88), so the step itself parts the
builds.

How often the step parts
------------------------

All runs below start from R13's ``3_place.odb`` with the clock-tree script
of release 1.0.1 at four threads unless the row says otherwise, on this machine, while other runs of the
flow and its ECO used it (load average over 1 minute from 5 to 18 on 15
cores). "In the stage" is the step where the stage runs it, after the tree
has been built in the same session. "Read back" is the step alone in a
session that reads the database written just before it
(``scripts/repeat/mirror_only.tcl``, or the stage's second session).

======================================  ====  ========  ============  ====================
What was run                            Runs  Mirrored  Orientations  After the step
======================================  ====  ========  ============  ====================
builds R10, R12, R13, in the stage      3     18,465    R13's         R13's ``4_cts.odb``
build R14, in the stage                 1     18,466    R14's         R14's ``4_cts.odb``
in the stage, two side by side          2     18,466    R14's         ea34f14e142c5c54
in the stage, at the lowest priority    1     18,465    R13's         0c3d4f9ce5295a49
in the stage, address randomization     2     18,465    R13's         0c3d4f9ce5295a49
off (``setarch -R``)
in the stage, one malloc arena          1     18,465    R13's         0c3d4f9ce5295a49
(``MALLOC_ARENA_MAX=1``)
in the stage, one thread, lowest        1     18,465    R13's         0c3d4f9ce5295a49
priority
read back, 4 threads                    3     18,465    R13's         R13's (one run)
read back, 1 thread                     5     18,465    R13's
read back, 1 thread, randomization off  2     18,465    R13's         R13's (one run)
======================================  ====  ========  ============  ====================

The last column gives the database just after the step, or the stage's
``4_cts.odb`` where the run wrote one; every probe that wrote ``4_cts.odb``
wrote R13's (2cbf35937a568fa4). In the stage, the same input gave either
outcome with the same settings (address randomization on, the default
allocator, four threads). Every run with randomization off, one arena or
one thread gave R13's, but one or two runs each do not show that any of
these settings fixes the step. Read back, the step gave R13's orientations in all
ten runs, whatever the threads, the randomization or the load. The place
stage's step behaves the same way: in one probe and read back it mirrored
17,808 cells and gave R13's ``3_place.odb``, as it did in every build so
far. There is one host, so the host was not varied.

The tool's tracker holds a merged change titled "dpl: make optimize_mirroring
deterministic" (pull request 10573 of OpenROAD, May 2026). Its description
gives the fault: the step keeps the nets' boxes in a hash map keyed by the
net's address, sorts them by half-perimeter wire length alone with a sort
that is not stable, and then mirrors greedily in that order, so that nets
of equal length are taken in an order that follows their addresses. The
installed OpenROAD prints its version as 26Q2 and no commit, so whether it
holds the change cannot be read from it. The outcomes above fit that fault:
a session that has built the tree holds its nets wherever its allocations
put them, and a session that reads the database lays them out in the order
of the file.

Fix
---

``flow/nel/place.tcl`` and ``flow/nel/cts.tcl`` now end before the
mirroring step and write ``3_place_unmirrored.odb`` and
``4_cts_unmirrored.odb``. A second session of the same stage
(``flow/nel/place_mirror.tcl`` and ``flow/nel/cts_mirror.tcl``) reads that
database, mirrors, checks and writes the stage's database. No step left the
flow, so wire length and timing are those of release 1.0.1. The stages'
report figures are now taken in the second session; the clock-tree stage's
placement estimate of setup there reads +1.3 ps where R13's single session
read -0.2 ps, on the same database.

On the before-mirror databases of the probes, the second sessions wrote
R13's ``4_cts.odb`` (2cbf35937a568fa4) at four threads with randomization on
and at one thread with it off, and R13's ``3_place.odb`` (b2304b8d873e629f).

A session that reads a database and then changes it still holds the new
objects wherever its allocations put them. The route, ECO, final and hold
ECO stages each start by reading their input, and none of them mirrors; the
two builds of section The release run show whether they repeat.

Checksum manifest
-----------------

``scripts/manifest.py`` writes and checks the manifest of a release: the
SHA-256 sum of each stage's database and of each hand-off file, stage by
stage (section Checksums of the hand-off of the integration notes gives the
files and the rules for the files that carry a date). ``make manifest-write
RELEASE=...`` writes ``runs/manifest_RELEASE.txt`` from ``build/nel`` and,
for a release with the hold ECO, ``runs/manifest_RELEASE_hold.txt`` from
``build/hold/build/nel``. ``make manifest-check MANIFEST=...`` compares a
build with them and fails at the first stage that differs. The manifests of
releases 1.0.1 and 1.1 were written from the builds of R13 and R15, which
are the released ones. The files that the fixed flow writes between the two
sessions of a stage (``3_place_unmirrored.odb``, ``4_cts_unmirrored.odb``)
are not in them, since the released flow did not write them.

==========================  ===================  ===============================
Build                       Manifest             ``make manifest-check``
==========================  ===================  ===============================
R12                         1.0.1                every stage equal (31 files)
R13                         1.1, main part       every stage equal
R15                         1.1, hold part       every stage equal (24 files)
R14                         1.0.1                first stage that differs: cts
==========================  ===================  ===============================

``make manifest-selftest`` mirrors the cell ``cfg_applied_reg`` of a
linked copy of ``4_cts.odb`` (``tests/faults/mirror_one_cell.tcl``) and
passes only if the check then fails at cts. On R13's build::

  mirror_one_cell: cfg_applied_reg (SDFHx1_ASAP7_75t_L) R0 -> MY at 111348 49680
  cts        different: 4_cts.odb differs
  manifest: FAIL, first stage that differs: cts
  manifest-selftest: the check failed at cts on the mirrored cell

The hold ECO on a second layout
-------------------------------

``make hold-count`` ran to the end in R14's clone, on R14's layout of
release 1.0.1, at 524017f (hold flow files as in release 1.1), as the test
that the ECO closes on a layout other than the one that it was written on.

==================================  ===================  ===================
Figure                              R15 (R13's layout)   R14's layout
==================================  ===================  ===================
endpoints under +6 ps before, FF    296 a mode           321 a mode
worst hold before, FF               +3.34 ps             +2.32 ps
hold buffers added                  878                  882
nets routed again                   1,752                1,761
routing attempts                    3                    3
DRT-1231 stops (cells unchanged)    template[31].        template[2].
                                    shadow[26]_reg/SE,   active[0]_reg/D,
                                    ev_o_ticket[26]      ev_o_ticket[26]
                                    _reg/SI              _reg/SI
released fillers covered, replaced  2,616                2,631
worst hold after, FF                +6.53 ps             +6.87 ps
endpoints under +6 ps after         0                    0
==================================  ===================  ===================

The repair session read hold at FF as +1.84 ps before and +7.50 ps after the
repair on R14's layout. Stage times on R14's layout: count 914 s, ECO
3,267 s, final 147 s, count again 199 s.
Sign-off's ``frozen`` check alone (``signoff run signoff/nel_hold.toml
--only frozen``) passed on it: 882 cells added, none removed, resized or
moved, ports, pins, outline, placement, clock tree and logic unchanged, and
1,935 nets with changed wires (1,761 touched, 2 lost-pin nets, 172 more
that the router changed while it repaired). The whole sign-off of that
layout was started and stopped to leave memory to the release builds, and
has not been run.

Checks of the hold ECO seen to fail
-----------------------------------

``make hold-selftest`` runs the hold ECO's two checks that had not been seen
to fail, each on a bad input, without changing the ECO's scripts.

* ``tests/faults/hold_moved_cell.tcl`` stands in for ``repair_timing`` (no
  buffers, so the run takes about two minutes), lets the legalisation run
  and then moves the first released cell by one site, or removes it, before
  ``flow/nel/hold_repair.tcl`` checks the released cells. On R13's database
  the repair stopped with ``hold_repair: released cell _51870_ changed from
  {INVx1_ASAP7_75t_SL 113238 100440 R0} to {INVx1_ASAP7_75t_SL 113292 100440
  R0}``, and with ``hold_repair: 1 released cells were removed``.
* ``tests/faults/hold_attempts/openroad`` stands in for the ECO's child
  sessions: it writes what the repair leaves behind and ends every routing
  session with a DRT-1231 line on a pin of an unchanged cell.
  ``flow/nel/hold_eco.tcl`` ran six attempts and stopped with ``hold_eco:
  not routed in 6 attempts``.

The check of the released cells compares master, origin and orientation.
It does not compare the placement status, since the repair session unlocks
every locked cell before it checks; a status change alone would pass it.

The DRT-1231 stops
------------------

The pins where the hold ECO's router stopped have access points: pin access
reports ``#stdCellPinNoAp = 0`` in every attempt, and the preferred access
points written on the pins are the same in the released database, R14's
repaired database and R15's ECO database. The stop comes from a search and
repair worker of the detailed router, from the pin's own released wire.

Each stopped pin is an input of an ``SDFHx1_ASAP7_75t_L`` flop with an M2
bar that reaches 2 to 10 nm across a vertical gcell line. When the route
stage routed the pin's net, it cut the net's M2 wire on that line, so two M2
pieces meet on the line and both ends lie on the pin's bar. In the released
DEF, for the SI pin::

  NEW M2 ( 80940 78957 0 ) ( 81225 * )
  NEW M2 ( 80937 78957 0 ) ( 80940 * )

In the router's public source, a worker takes a pin as one of its own when a
wire end inside its box lands on the pin's shape, keeps only the pin's
access points inside its box, and stops with DRT-1231 when none is left.
The worker beyond the line sees the wire end on the overhang of the bar and
none of the pin's access points, which all lie on the near side. A worker
with no violation from the previous iteration skips this set-up, so the cut
does no harm in the route stage. In the ECO, the new buffers and their
wires leave violations over the whole die at the start of iteration 2 (173
in R15's first attempt, 193 in R14's), which wakes the worker beyond the
cut. Routing the pin's net again removes the cut, which is why the next
attempt passes that pin.

==================  ===========================================  ========  ========
Run, attempt        Pin (net)                                    Cut at x  Overhang
==================  ===========================================  ========  ========
R15, 1              ``template[31].shadow[26]_reg/SE``           124.830   5 nm
                    (``net13305``, 42 pins)
R15, 2; R14, 2      ``ev_o_ticket[26]_reg/SI`` (``_10582_``,     80.940    2 nm
                    3 pins)
R14, 1              ``template[2].active[0]_reg/D``              96.900    10 nm
                    (``template[2].shadow[0]``, 2 pins)
R13, release 1.0.1  ``g_write_slot[5].data[61]_reg/SI``          124.830   14 nm
ECO                 (``_02577_``)
==================  ===========================================  ========  ========

Net ``_10582_`` is routed the same in R13 and R14, cut included, so the same
SI pin stopped the second attempt in both layouts. ``scripts/repeat/
split_pins.tcl`` lists every standard-cell pin with such a cut in its own
net's wire: 66 in R13's released database, 63 in R14's and 63 in release
1.1's. Every cut lies on a gcell line whose index is 2 or 5 modulo 7, and
every stop came in iteration 2 on a line of index 2; that these are the
edges of the 7-gcell workers of iterations 2 and 1 is inferred from the
positions, not read from the tool.

Ruled out: the nets were not touched by the ECO (none reaches a hold buffer,
their pin counts are unchanged, their wires were still in the repaired
database); a new cell beside the pin (there is a hold buffer on the row above
the SE and D flops, but none within about 2 um of the SI flop, which stopped
both runs); the fillers (they are out of the database while it routes); and
chance (R14's hold ECO run again stopped on the same two pins in the same
order, and a routing attempt on R14's repaired database alone stopped on the
same D pin at the same point of iteration 2).

A fix for the hold ECO alone was tried on R14's repaired database: the
repair finds every such cut and removes the wires of those nets with the
touched ones (62 nets there), so that they are routed again in the first
attempt. It routed without a stop (violations 1,411, 209, 181, 6, 0). It
is not in the flow: it reroutes nets of released cells (two of them
scan-enable nets of more than 40 pins) whose timing after that was not
measured, a rerouted net can be cut again on the same line (22 such pins
were left in that result), and it would change release 1.1's layout, which
this release keeps. The run of the whole hold ECO with the fix on R13's
database was stopped by the kernel for lack of memory before it finished.

The release run
---------------

Runs R16 and R17 are ``make signoff NUM_CORES=4`` in two fresh clones with
empty build folders at cd9a203, started together at 11:19 and built side by
side. Beside them ran R14's hold ECO and its sign-off, the probes above, a
third hold ECO that the kernel stopped for lack of memory, and the router
runs of the DRT-1231 study: the load average over one minute, read each
minute, went up to 51 on 15 cores and was over 15 for most of the routing.
R17's route stage was stopped once at 12:22, by a stop of its make meant to
pause it after the stage, and ran again from its start. R16's ``make
signoff`` was stopped after its views, before its sign-off step, so that
R16's hold ECO and R17's route would not run short of memory; R17 ran the
sign-off step of ``make signoff``, and R16 the sign-off of both
configurations with ``--release``.

Stage times in seconds:

=========  =====  =====  ===================
Stage      R16    R17    R13 (released run)
=========  =====  =====  ===================
synth      88     86     74
floorplan  39     39     35
place      804    803    609
cts        410    404    357
route      4,007  3,858  4,124
eco        2,326  2,379  2,249
final      183    154    142
views      897    653    650
=========  =====  =====  ===================

The place and clock-tree stages now run two sessions each, and the machine
was loaded, so they took longer than in R13.

Both builds, compared with the manifests written from R13 and R15 (``make
manifest-check``):

=========  ==========================  ==========================
Stage      R16                         R17
=========  ==========================  ==========================
synth      equal                       equal
floorplan  equal                       equal
place      equal                       equal
cts        equal                       equal
route      equal                       equal
eco        equal                       equal
final      equal                       equal
views      equal                       equal
hold_eco   equal                       not run
final      equal                       not run
views      equal                       not run
=========  ==========================  ==========================

R16's hold ECO (``make hold-signoff hold-picture NUM_CORES=4
SIGNOFF_ARGS=--record``) counted the same 296 endpoints under +6 ps a mode
on R16's release 1.0.1, added the same 878 buffers in the same places,
stopped on the same two pins in attempts 1 and 2, routed in attempt 3 and
replaced the same 2,616 fillers as R15; its hold count found no endpoint
under +6 ps (worst +6.53 ps). Its stages took 271 s (count), 2,977 s (ECO),
171 s (final), 334 s (count again) and 762 s (views).

The files written between the two sessions of the place and clock-tree
stages were the same in both builds (3_place_unmirrored.odb
0f39364c25f9eb1b, 4_cts_unmirrored.odb cc63c373a0ee3e88, the latter equal
to the database that every probe wrote before the step).

Sign-off of the two builds, from the tool's lines. R17, the sign-off step
of ``make signoff`` (18 of 18 steps passed), then ``signoff run
signoff/nel.toml --release`` in R17's clone::

  PASS  record       20 of 20 items passed, 0 s
  figures: ... cell_area_um2=10148 wire_length_um=5.4922e+05 power_mw=43.91 period_ns=1 setup_slack_ns=0.007652 hold_slack_ns=0.003337 ...
  SIGNOFF PASS nel: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

R16, ``make hold-signoff`` with ``--record`` (17 of 17 own checks passed),
then ``signoff run signoff/nel_hold.toml --release`` in R16's clone::

  PASS  frozen       7 of 7 items passed, 401 s
  PASS  goals        7 of 7 items passed, 0 s
  figures: ... cell_area_um2=10212 wire_length_um=5.5004e+05 power_mw=43.951 period_ns=1 setup_slack_ns=0.007798 hold_slack_ns=0.006526 ...
  SIGNOFF PASS nel_hold: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS nel_hold: 30 passed; not applicable: lock, antenna, rebuilt, levels

The first two lines of that listing are from ``make hold-signoff``, the last
two from ``--release``.

In R16's clone brought to 89a32c8, the commit that records these runs,
``--release`` passed again for both configurations (``nel_hold`` 30
passed, ``nel`` 29 passed, ``record`` 20 of 20 each).

``frozen`` counted 878 cells added, none removed, resized or moved, and
1,881 nets rerouted, as in R15. The rows that ``--record`` wrote into
``runs/signoff.csv`` and the picture that ``make hold-picture`` drew are the
committed ones, byte for byte. The figures are R13's and R15's.

What is left
------------

* The step's fault stays in the tool; the flow only keeps it away. A
  session that changes a database and then runs a step that orders objects
  by address can part builds again. The route, ECO and hold ECO stages
  each change their database in the session that read it and repeated in
  R16 and R17, but two builds do not prove that they always will.
* The hosts were not varied: every run was on this machine.
* The clock-tree stage's report figures come from the second session now
  and read setup at +1.3 ps on placement estimates where R13 read -0.2 ps,
  on the same database.
* The sign-off of R14's hold ECO layout was not run to the end; only its
  ``frozen`` check was.
* The check of the released cells in ``flow/nel/hold_repair.tcl`` does not
  compare placement status.
* The DRT-1231 fix for the hold ECO is not in the flow (section The
  DRT-1231 stops).
