Closing runs
============

This record holds the closing runs R5 to R13, the ECO trial E1 on R5's
routed database, the global-route trials G1 and G2 on R9's clock tree
database, and releases 1.0 and 1.0.1.

Run R5
------

Run R5 is ``make signoff NUM_CORES=4`` in a fresh clone with an empty build
folder, started at commit 1501d10. It carries the clock tree of trial T4
(section Trials of the clock tree and hold trials), the scan chains ordered
after the tree, hold repaired once after the global route, the incremental
ECO and the graded hand-off views. The RTL is that of run R4, and the
placement came out identical to R4's (the same placement figures to the last
digit).

The ECO stage stopped twice, and the run went on in the same clone after
each fix, with every earlier stage kept because its inputs were unchanged by
content:

* At 1501d10 the router stopped with DRT-1231 on
  ``u_control.u_regs.template[9].active[9]_reg/SE``, a pin of a cell that the
  ECO had not touched, and the recovery looked the cell up by a name without
  its escapes and stopped (``invalid command name "NULL"``). Fixed in
  72bf7af.
* At 72bf7af each retry, with the lost pin's net unrouted, stopped on
  another pin of an unchanged cell (``u_export.u_drain.beat_2[157]_reg/SI``,
  then ``ev_o_ticket[26]_reg/SI``), and the third stop ended the stage.
* From b207572 the ECO routes every signal net again from the guides after
  the first stop. The first attempt stopped on the same pin again, and the
  full route that followed ended its 64 iterations with 418 markers (265
  shorts, 106 end-of-line keep-outs, 17 cut spacings, 15 metal spacings, 13
  end-of-line spacings), where the full route of run R4's ECO had ended with
  none.

The run therefore has no final database, views or sign-off. The cause of the
lost access points is not established. Every stop named a pin of a cell that
the ECO had neither moved nor resized, next to which its legalisation had
placed new cells, and the same ECO on run R4's database routed without a
stop. The ECO stage fails on any marker, so the flow as committed does not
reach GDS on this database.

=====================  ============  =====================================
Stage                  Time (s)      Note
=====================  ============  =====================================
synthesis              59
floorplan              27
placement              568           identical to R4
clock tree             283           latest tree 335.3 ps on global-route
                                     parasitics
routing                2,974         2,353 hold buffers, 0 router markers
ECO, at 1501d10        671           stopped in the DRT-1231 recovery
ECO, at 72bf7af        1,973         stopped after three DRT-1231 stops
ECO, at b207572        over 2,400    round 1 left 418 markers
=====================  ============  =====================================

Figures of R5
~~~~~~~~~~~~~

The clock figures are ``scripts/clock_report.tcl`` on the routed database,
extracted, before the ECO. Setup and hold are the ECO's own extraction,
before the ECO (round 0) and after its first round on the fully rerouted
database, which still held the 418 markers.

==================================  ============  ============  ================
Figure                              R4 (final)    R5 (routed)   R5 (ECO round 1)
==================================  ============  ============  ================
placed cells (taps aside)           70,464        66,268        66,443
hold buffers                        5,610         2,353         --
hold buffers at scan inputs         3,471         535           --
setup, SS (ps)                      +16.4         +12.0         +14.7
hold, FF (ps)                       -3.7          -11.4         +0.8
insertion delay, SS (ps)            366.9         332.2         --
skew over the registers, SS (ps)    68.9          71.9          --
worst clock tree pin slew, SS (ps)  83.1          67.4          --
worst register clock pin, TT (ps)   60.5          64.4          --
trunk on M6 and M7                  94.0%         91.0%         --
router markers                      0             0             418
==================================  ============  ============  ================

R4's setup and hold are sign-off's, R5's the ECO's own. The hold of -11.4 ps
at FF before the ECO is on paths that the routing stage repaired to 5 ps on
global-route parasitics and that read lower once extracted. The targets that
rest on a final database (setup in both modes with the five worst paths,
clock pin slew after the ECO, hold after the ECO, views, margins, the
four-state and scan shift runs on the final netlist) were not reached by this
run.

Not run on R5: the final stage, the views, ``signoff run`` and every own
script of ``make signoff``. Trial T5 (leaf nets split at 40 um) was stopped
during its routing stage.

ECO trial E1
------------

Trial E1 ran the ECO of commit 979a1b7 alone (``openroad flow/nel/eco.tcl``
with ``NUM_CORES=4``) on a copy of R5's routing stage output. That ECO runs
each step in an OpenROAD session of its own and, after a DRT-1231 stop, first
routes the lost pins' nets again and then every signal net, each attempt from
the same repaired database in a fresh session. Its report
(``build/nel/reports/eco.txt``), with the escapes of the names as printed::

  eco: as routed, setup slow 12.01, setup fast 174.24, hold slow 9.94, hold fast -11.35 ps
  eco: round 1, 181 cells added, resized or moved (175 added), 343 nets to route again (168 had wires)
  eco: round 1, route attempt 1 (wires of unchanged nets kept)
  eco: round 1, attempt 1 stopped with DRT-1231 on u_control.u_regs.template\[9\].active\[9\]_reg/SE, cell unchanged
  eco: round 1, route attempt 2 (nets of the lost pins routed again too)
  eco: round 1, attempt 2 stopped with DRT-1231 on u_export.u_drain.beat_2\[157\]_reg/SI, cell unchanged
  eco: round 1, route attempt 3 (every signal net routed again)
  eco: round 1 routed in attempt 3 with 0 markers
  eco: after round 1, setup slow 14.73, setup fast 178.74, hold slow 20.22, hold fast 0.84 ps
  eco: round 2, 31 cells added, resized or moved (31 added), 60 nets to route again (29 had wires)
  eco: round 2, route attempt 1 (wires of unchanged nets kept)
  eco: round 2, attempt 1 stopped with DRT-1231 on u_export.u_packer.g_write_slot\[1\].data\[57\]_reg/SE, cell unchanged
  eco: round 2, route attempt 2 (nets of the lost pins routed again too)
  eco: round 2 routed in attempt 2 with 0 markers
  eco: after round 2, setup slow 14.66, setup fast 178.74, hold slow 20.22, hold fast 1.66 ps
  eco: closed after round 2, setup >= 0 and hold >= 1.6 ps

The repair of round 1 and the figures after it are those of R5 to the last
digit, so R5's full route in one session had laid the same wires, and its 418
markers were those of the attempt that had stopped: that route printed 418
violations from its first tenth on and at the end of every one of its 64
iterations. Routed in a fresh session, the same database ended with none.

The lost access points remain unexplained. The cells beside
``u_control.u_regs.template[9].active[9]_reg`` (every cell within 2 um in x
and one row in y, read from the repaired database of round 1) are all as
routed; the ECO placed no cell there. The attempts took 6, 8 and 27 minutes in
round 1 and 8 and 12 in round 2, and the whole ECO 71 minutes.

The trial gave the ECO its present form: every step in a session of its own,
and the hold margin of 3 ps derived in the specification (section Repair
margins) from round 1's loss of 1.16 ps. Commit ecf25ad had left the second
attempt out after round 1's stop; round 2's clean retry brought it back in
93787fe.

Run R6
------

Run R6 is ``make signoff NUM_CORES=4`` in a fresh clone with an empty build
folder, started at commit 979a1b7 (trial T5's leaf net split in the clock
tree stage, and the ECO of trial E1). The clone was brought to ecf25ad while
the routing stage ran, before the ECO stage read its scripts; ecf25ad changes
only the ECO scripts and the specification's text, which no earlier stage
reads.

=====================  ============  =====================================
Stage                  Time (s)      Note
=====================  ============  =====================================
synthesis              55
floorplan              25
placement              433
clock tree             239           36 leaf nets split, latest tree 339.9
                                     ps on global-route parasitics
routing                2,884         2,565 hold buffers, 0 router markers
ECO                    1,717         two rounds, each routed in its first
                                     attempt with no marker
final                  113
views                  394
=====================  ============  =====================================

The ECO's report::

  eco: as routed, setup slow 14.61, setup fast 177.57, hold slow 11.47, hold fast -6.67 ps
  eco: round 1, 257 cells added, resized or moved (252 added), 490 nets to route again (238 had wires)
  eco: round 1, route attempt 1 (wires of unchanged nets kept)
  eco: round 1 routed in attempt 1 with 0 markers
  eco: after round 1, setup slow 12.84, setup fast 177.55, hold slow 17.83, hold fast -2.02 ps
  eco: round 2, 10 cells added, resized or moved (10 added), 18 nets to route again (8 had wires)
  eco: round 2, route attempt 1 (wires of unchanged nets kept)
  eco: round 2 routed in attempt 1 with 0 markers
  eco: after round 2, setup slow 12.85, setup fast 177.54, hold slow 17.83, hold fast 3.07 ps
  eco: closed after round 2, setup >= 0 and hold >= 1.6 ps

``make signoff`` then ended with 8 of its 11 steps passing. Sign-off read
setup +11.9 ps and hold +3.2 ps, 0 router markers and passing DRC and LVS,
and the register clock pins at TT at 47.5 ps (the pending row for them had
nothing left to hold). It failed on three counts:

* ``equiv`` and ``rtl``: 26 registers' next states and 4 regfile write data
  inputs differed from the synthesised netlist and the RTL, and
  ``crossings`` found a new path from ``ring_o_data[17]_reg`` (``ring_clk``)
  to ``u_control.access_wdata[0]_reg`` (``clk``). Every gate-level bench run
  failed in the first cycles of traffic, and so did the four-state run on
  the final netlist. Netlists written after each step of the clock tree
  stage, each run through the four-state bench, placed the fault in the scan
  chain reordering: it moved the end of each chain to the new last flop at
  the input of the first buffer on the way to ``scan_out``, and in seven
  chains that buffer, put in by the placement's repair, also fed the
  function. The stage now moves only the pin that starts the run of buffers
  serving ``scan_out`` alone. The fault came in with the reordering in run
  R5, whose ECO stop left it unseen.
* The clock report: skew 94.5 ps and insertion delay 355.6 ps at SS against
  80 and 350. The latest registers sat behind a tree of three registers
  whose delay buffer the later legalisations had moved 11 um away (1,294 of
  the 2,997 clock tree cells moved between the clock tree and the routing
  stage), and the earliest register, ``u_control.u_regs.counter[0].low[17]_reg``
  at 261.1 ps, hung from the first level of its leaf tree, 34 ps before the
  next register. The clock tree cells are now fixed once balanced, and
  registers more than two delay steps early get delay buffers of their own.
* ``record``: the recorded figures are R4's.

The register clock pins, the target that the leaf split was for, came to
47.5 ps at TT, 51.5 ps at SS and 46.5 ps at FF (64.4 ps at TT in R5). The
tree pins reached 68.6 ps at SS and the trunk 90.6% on M6 and M7.

Run R7
------

Run R7 is ``make signoff NUM_CORES=4`` in a fresh clone, started at fe86790
(clock tree cells fixed once balanced, early registers delayed on their
own) and brought to 93787fe during synthesis (the ECO's second attempt
back). It carried R6's scan fault, so it was stopped after its routing stage
(413 s placement, 237 s clock tree, 2,589 s routing, 2,565 hold buffers) and
served only to measure the tree. ``scripts/clock_report.tcl`` on its routed
database, extracted, before the ECO:

==================================  ============  ============  ============
Figure                              R5 (routed)   R6 (final)    R7 (routed)
==================================  ============  ============  ============
insertion delay, SS (ps)            332.2         355.6         340.3
skew over the registers, SS (ps)    71.9          94.5          62.1
earliest register, SS (ps)          260.3         261.1         278.2
worst register clock pin, TT (ps)   64.4          47.5          59.0
worst register clock pin, SS (ps)   --            51.5          62.5
worst clock tree pin, SS (ps)       67.4          68.6          68.2
trunk on M6 and M7                  91.0%         90.6%         91.0%
==================================  ============  ============  ============

Skew and insertion delay came back within the specification, and the skew
met the flow's own aim of 70 ps. One delay buffer went in for
``u_control.u_regs.counter[0].low[17]_reg``. The worst register clock pin at
TT rose to 59.0 ps, 1.0 ps inside sign-off's limit, at
``u_control.u_regs.template[8].shadow[13]_reg``: its leaf net holds 12
registers and a dummy load of the tree builder over 34 x 23 um, and the leaf
split passes over every net that carries such a dummy load. Its buffer drives
the net at 16.8 ps, and the wire to the far register takes the slew to
59.0 ps. In R6 the same net, with the same cells in the same places, read
less than 47.5 ps; the wires of the two runs differ, and why this net's did
was not found.

Run R8
------

Run R8 is ``make signoff NUM_CORES=4`` in a fresh clone, started at cce30c8
(the scan reordering fixed) and brought to 6b3d753 (the pending list
emptied) during placement. Its ``make`` was stopped once during the clock
tree stage by a command meant for run R7's clone, and started again in the
same clone, which kept synthesis, floorplan and placement by their content
stamps and ran the clock tree stage again from the start. It was stopped in
the ECO's second round, to leave the cores to run R9, once its routed
database had shown the trunk share below.

=====================  ============  =====================================
Stage                  Time (s)      Note
=====================  ============  =====================================
synthesis              63
floorplan              26
placement              485
clock tree             245           latest tree 339.9 ps on global-route
                                     parasitics
routing                2,763         2,588 hold buffers, 0 router markers
ECO                    stopped       round 1 routed in its third attempt
=====================  ============  =====================================

The ECO's report::

  eco: as routed, setup slow 14.19, setup fast 176.36, hold slow 12.68, hold fast -4.74 ps
  eco: round 1, 187 cells added, resized or moved (181 added), 365 nets to route again (184 had wires)
  eco: round 1, route attempt 1 (wires of unchanged nets kept)
  eco: round 1, attempt 1 stopped with DRT-1231 on u_control.u_regs.template\[9\].active\[9\]_reg/SE, cell unchanged
  eco: round 1, route attempt 2 (nets of the lost pins routed again too)
  eco: round 1, attempt 2 stopped with DRT-1231 on exp_tdata\[214\]_reg/SE, cell unchanged
  eco: round 1, route attempt 3 (every signal net routed again)
  eco: round 1 routed in attempt 3 with 0 markers
  eco: after round 1, setup slow 15.19, setup fast 172.74, hold slow 13.70, hold fast 1.42 ps

The first attempt stopped on the same pin as in R5 and trial E1. The clock
report on the routed database, extracted, before the ECO: skew 58.1 ps and
insertion delay 335.6 ps at SS (earliest register 277.4 ps, latest 335.6 ps
at ``u_control.u_regs.template[15].active[13]_reg``), worst register clock
pin 56.9 ps at TT and 61.5 ps at SS, worst tree pin 69.6 ps at SS, and
89.8% of the trunk on M6 and M7, under the 90% of the specification.

Of the trunk's 1,643.0 um, 147.6 um ran on M5, in vertical runs of the nets
``clk_trunk_3_001``, ``clk_trunk_3_001_gates``, ``clk_trunk_3_011`` and
``clk_trunk_3_011_gates``. About 115 um of them lay at x = 81.8 to 83.0 um
and 113.9 um, the x of trunk and gate buffers that stood under or at the
edge of an M7 power strap (the straps stand in pairs every 10.8 um), where
M7 has no track; about 21 um ran at x = 99.1 um from the buffer
``clk_trunk_3_001``, which stands clear of the straps. R7's trunk had the
same runs except one, which the router had put on M7 (91.0%). Since 92abef4 the
trunk and gate buffers stand 0.7 um clear of the M7 straps.

Run R9
------

Run R9 is ``make signoff NUM_CORES=4`` in a fresh clone with an empty build
folder at 92abef4 (trunk and gate buffers 0.7 um clear of the M7 straps).
Synthesis took 74 s, the floorplan 33 s, placement 583 s, the clock tree
stage 264 s (40 buffers moved clear of the straps) and routing 2,719 s
(2,665 hold buffers, 0 router markers). Its ECO's first route attempt
stopped with DRT-1231 on ``u_scanner.hsh_slot[5]_reg/SI``, a pin of an
unchanged cell; the second, which routed that pin's net again in a fresh
session, ended with no marker, and the ECO read setup +13.25 ps and hold
+0.01 ps at FF after round 1; round 2 routed in its first attempt and closed
at +3.02 ps. The final stage and the views followed, and ``make signoff``
ended with 7 of its 11 steps passing; its sign-off step ran again with
``--record`` once the views were done. Sign-off passed 26 checks, the
equivalence with the synthesised netlist and the RTL, every gate-level bench
run, crossings, power (43.8 mW) and IR drop (2.17%) among them, with setup
+15.2 ps and hold +1.3 ps, and failed only ``clocks``: 62.3 ps at TT at
``ev_o_data[75]_reg/CLK``, 4 of 13,354 pins over 60 ps. The four-state run
passed on the final netlist, as did the scan shift and view checks; the
three clock reports failed on the trunk share. Its figures below are ``scripts/clock_report.tcl`` on the routed database,
extracted, before the ECO.

==================================  ============  ============
Figure                              R8 (routed)   R9 (routed)
==================================  ============  ============
insertion delay, SS (ps)            335.6         335.8
skew over the registers, SS (ps)    58.1          54.8
worst register clock pin, TT (ps)   56.9          61.9
worst register clock pin, SS (ps)   61.5          64.1
worst clock tree pin, SS (ps)       69.6          67.2
trunk on M6 and M7                  89.8%         89.2%
==================================  ============  ============

Two targets fail on R9's routed database:

* The trunk share stayed under 90% (138.5 um on M5 in the same four nets).
  The clearance code moved a buffer clear of the first strap of a VDD and
  VSS pair onto the second, so 12 trunk and gate buffers still stood within
  0.7 um of a strap; e60513c treats the pair as one band (4 left within
  0.7 um in a clock tree stage run on R9's placement). But some of the M5
  runs lay up to 1.8 um from any strap, so the straps are not the whole
  cause. The other clock nets did not crowd M7 there in the detailed route:
  between x = 70 and 125 um they held 2.2 mm of M7, about 2% of its tracks
  in that strip. The global route already chose M5: the guides stored
  with R9's routed database put 47.9 um of ``clk_trunk_3_011`` and 49.6 um
  of ``clk_trunk_3_001`` on M5 (``clk_trunk_1_1``, outside that strip,
  5.7 um, the pin access alone), although the flow gives clock nets the
  layers M6 and M7 only. A global-route trial on R9's clock tree database
  gave both nets 42.2 um of M5 guides. A second trial set the 2,251 other
  clock nets to signal nets, but the global router still found the same
  2,271 clock nets (it takes them from the timing graph) and laid the same
  guides, so whether the leaf nets take M6 and M7 from the trunk is not
  settled.
* The worst register clock pin at TT rose to 61.9 ps, over sign-off's limit
  of 60 ps, at ``ev_o_data[75]_reg/CLK``. Its leaf net holds 12 registers and
  one dummy load of the tree builder over 30 x 17 um, and the leaf split
  passes over every net with such a load, as with R7's worst pin. Since the
  commit after e60513c the split takes the dummy loads along with their
  half: in clock tree stage trials on R8's and R9's placements 99 nets were
  split instead of 36, and on R9's the latest tree read 346.2 ps on
  global-route parasitics (341.0 ps in R9 itself), 3.8 ps inside the
  insertion limit before extraction. No routed run has measured it yet.

Global-route trials G1 and G2
-----------------------------

Both trials ran the routing stage's global route (same layer ranges and
adjustments, 4 threads) on R9's clock tree database, with the 20 nets driven
by a trunk buffer above the leaf buffers given a non-default rule first, and
summed the trunk's guide boxes longer than 1 um by layer. The global router's
code (``FastRouteCore::assignEdge``, read in the public OpenROAD source) keeps
a clock net in its layer range only where an edge of that range has room when
the net's layers are assigned; where none has, it assigns the edge to the
nearest layer below the range. The same code orders the layer assignment by
non-default rule first.

==========================  ==============  ==============  ==============
Figure                      R9 (no rule)    G1              G2
==========================  ==============  ==============  ==============
rule on the trunk nets      none            default width   default width,
                                            and spacing     double spacing
                                                            on M6 and M7
trunk guides on M6, M7      --              86.2%           100.0%
``clk_trunk_3_011`` on M5   47.9 um         50.2 um         2.9 um (pin
                                                            access)
``clk_trunk_3_001`` on M5   49.6 um         58.7 um         2.9 um (pin
                                                            access)
total overflow              0               0               0
total wire (um)             661,881         --              663,441
==========================  ==============  ==============  ==============

The order alone (G1) did not keep the trunk on M6 and M7. With double spacing
(G2) every trunk guide longer than 1 um lay on M6 or M7, with no overflow and
0.2% more wire. Why the double spacing and not the order kept the trunk there
was not traced in the router's code. Run R11 routed the flow with the rule
``clk_trunk`` (default width, double spacing on the trunk layers) on the clock
port's net and every trunk net above the leaf buffers, and the rule was taken
out of the flow again after it (section Run R11).

Run R10
-------

Run R10 is ``make signoff NUM_CORES=4`` in a fresh clone with an empty build
folder at 19f1c22, the first routed run with the M7 strap pairs as one band
(e60513c) and the leaf split taking the tree builder's dummy loads along
(93440e5).

=====================  ============  =====================================
Stage                  Time (s)      Note
=====================  ============  =====================================
synthesis              49
floorplan              21
placement              400
clock tree             230           99 leaf nets split, 32 trunk and gate
                                     buffers moved clear of the straps,
                                     latest tree 346.2 ps on global-route
                                     parasitics
routing                2,646         3,154 hold buffers, 0 router markers
ECO                    1,787         one round, routed in its second
                                     attempt with no marker
final                  121
views                  401
=====================  ============  =====================================

The ECO's report::

  eco: as routed, setup slow 7.97, setup fast 175.64, hold slow 15.29, hold fast -5.10 ps
  eco: round 1, 173 cells added, resized or moved (169 added), 332 nets to route again (163 had wires)
  eco: round 1, route attempt 1 (wires of unchanged nets kept)
  eco: round 1, attempt 1 stopped with DRT-1231 on u_export.u_packer.g_write_slot\[5\].data\[61\]_reg/SI, cell unchanged
  eco: round 1, route attempt 2 (nets of the lost pins routed again too)
  eco: round 1 routed in attempt 2 with 0 markers
  eco: after round 1, setup slow 7.65, setup fast 175.65, hold slow 17.47, hold fast 2.30 ps
  eco: closed after round 1, setup >= 0 and hold >= 1.6 ps

Every own check of ``make signoff`` passed, the three clock reports among
them. Sign-off passed 26 checks and failed ``clocks`` on one item only::

  pending/slew/*/TT  nothing fails under the pending row nel:clocks:slew/*/TT: remove the row

The register clock pins at TT reached 44.4 ps, 0 of 13,354 over 60 ps. The
row was removed in 4361eb0, which changes no input of any stage, and
``make signoff`` ran again in the same clone. Every stage kept its output
(inputs unchanged), and the sign-off step and the own checks ran again, with
``--record``. Its result is given in section Release 1.0 of this record.

==================================  ============  ============  ============
Figure                              R4 (final)    R9 (final)    R10 (final)
==================================  ============  ============  ============
setup slack, SS (ps, sign-off)      +16.4         +15.2         +7.7
hold slack (ps, sign-off)           -3.7          +1.3          +3.3
insertion delay, SS (ps)            366.9         335.8         340.1
skew over the registers, SS (ps)    68.9          54.8          58.2
worst register clock pin, TT (ps)   60.5          62.3          44.4
worst clock tree pin, SS (ps)       83.1          67.2          64.7
trunk on M6 and M7                  94.0%         89.2%         91.6%
placed cells                        70,464        66,988        67,509
cell area (um2)                     10,382        10,101        10,148
power at TT (mW)                    46.9          43.8          43.9
static IR drop, worst rail          2.20%         2.17%         2.17%
==================================  ============  ============  ============

R9's clock figures are from its routed database before the ECO, R4's and
R10's from the final database, all from ``scripts/clock_report.tcl``.

The five worst setup paths of ``clk`` in ``func`` at SS, from sign-off's
report::

  slack (ns)  startpoint                            endpoint
  0.0077      u_export.u_packer.even_count[0]_reg   u_export.u_packer.g_write_slot[3].u_gate.u_icg_clone97 (gate enable)
  0.0192      u_export.u_packer.even_count[0]_reg   u_export.u_packer.g_write_slot[4].u_gate.u_icg_clone92 (gate enable)
  0.0226      exp_tready                            exp_tdata[227]_reg
  0.0232      exp_tready                            exp_tdata[239]_reg
  0.0233      exp_tready                            exp_tdata[244]_reg

In ``shift`` at SS the worst setup path has 0.7107 ns of slack
(``u_control.request_addr[3]_reg`` to ``u_control.access_addr[3]_reg``).
The packer's write gate enables and the export stream's ready, which drives
the skid buffer's 256 data registers, set the margin, as in R9.

The lost pin of the ECO's first attempt was looked at in the databases before
and after the repair. The cell, its orientation and place, the net on its
scan input (three pins, unchanged) and the access point stored for the pin
(one, on M2) are the same in both. The nearest cell that the ECO placed
stands 1.8 um away, and only filler cells were taken out around the pin. In
R9 and R10 the router stopped in its second optimization pass (in R5 and R8
in its first), and its pin access had been computed for only the 4,837 pins
of the cells that the ECO changed. This fits a router that rips up a net it
kept near the ECO's cells and then lacks the access of a pin that the
incremental session did not compute. It does not explain R5 and R8, which
stopped in the first pass. The first attempt was run again from a copy of
R10's repaired database with 4 router threads (8 in the run) and stopped on
the same pin in the same pass. With the router's ``pin_access`` command run
before it, which also analysed only the changed cells' 4,823 pins, it
stopped there too. The router's code was not read, so the cause is still not
established. The second attempt, which routes the lost pins' nets again,
closed both rounds in which it ran.

Run R11
-------

Run R11 is ``make signoff NUM_CORES=4`` in a fresh clone with an empty build
folder at 16856be, which adds the rule ``clk_trunk`` of trial G2 to R10's
flow. Its routing took 3,075 s (2,646 s in R10), and the ECO closed in one
round routed in its first attempt (1,016 s). The trunk put 97.5% of its
1,651.3 um on M6 and M7 (M5 15.1 um). The clock reports failed at every
corner on the gate buffers fed by ``clk_trunk_3_001_gates``::

  figure func slow tree_slew 78.1 ps at clk_gates_00100_0/A
  figure func slow pins_over_slew_limit 6 pins
  figure func typical tree_slew 76.0 ps at clk_gates_00100_0/A
  figure func fast tree_slew 78.9 ps at clk_gates_00100_0/A

In R10 the same pin read 55.0 ps at TT, with the net's 113 um of wire about
as long as in R11 (112 um) but partly on M5. In the final SPEFs the net has
the same driver (``BUFx24_ASAP7_75t_SL``) and the same input net in both
runs, its capacitance fell from 18.5 to 15.8 fF with the double spacing, and
its resistances sum to 2.4 kOhm in both. Why the rule raised the slew at that
net's far pins was not traced further. The rule was taken out of the flow in
4361eb0, and R10 is the closing run. R11's other figures: insertion delay
336.7 ps and skew 66.5 ps at SS and worst register clock pin 39.1 ps at TT.
Sign-off passed 25 checks, with setup +21.3 ps and hold +3.4 ps, and failed
``electrical`` on two data pins over the 150 ps transition limit at SS, as
well as ``clocks`` on the same stale pending row as R10::

  slew/func/SS  2 pins over; worst mrg_entry[72]_reg/D 0.1524 ns (at most 0.15), u_passthru.data[682]_reg/D 0.1522 ns (at most 0.15)

Release 1.0
-----------

Release 1.0 is commit 67a2f15. Its flow files are those of 19f1c22, at which
run R10 started in a fresh clone with an empty build folder, and every
document of the release takes its figures from R10. In R10's clone, brought
to 67a2f15, ``make signoff NUM_CORES=4`` kept every stage's output, since no
stage input had changed, and ran the sign-off step (comparing its figures
with ``runs/signoff.csv``) and the own checks::

  route: inputs unchanged, keeping build/nel/5_route.odb
  eco: inputs unchanged, keeping build/nel/5_eco.odb
  final: inputs unchanged, keeping build/nel/6_final.gds
  views: inputs unchanged, keeping build/nel/views/nel.lef
  pass clock-slow (120 s)
  pass clock-typical (157 s)
  pass clock-fast (184 s)
  pass scan-shift (297 s)
  pass four-state-netlist (232 s)
  pass views-slow (209 s)
  pass views-fast (131 s)
  pass signoff (SIGNOFF PASS nel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults)
  11 passed, 0 failed

``signoff run signoff/nel.toml --release`` on the same build::

  PASS  record       20 of 20 items passed, 0 s
  figures: ... setup_slack_ns=0.007652 hold_slack_ns=0.003337 ...
  SIGNOFF PASS nel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both ran outside the project's folder, where the locked limits are not at
hand, so sign-off compared no lock (``lock`` not applicable). In the working
checkout, where they are, ``signoff run signoff/nel.toml --only lock``
passed (2 of 2 items) at the same commit.

Run R12
-------

Run R12 is ``make signoff NUM_CORES=4`` in a fresh clone with an empty build
folder, started at 07b416d, which adds the ``capture`` mode to the
constraints. No change before it touched a layout stage's scripts, and the
constraints of ``func`` read as before, so the run repeated R10: the final
netlist and DEF are bit for bit those of R10, and the ECO stopped once more
with DRT-1231 on ``u_export.u_packer.g_write_slot[5].data[61]_reg/SI`` in
its first attempt and closed in its second with 0 markers.

======================  ============  ==========
Stage                   R10 (s)       R12 (s)
======================  ============  ==========
synthesis               49            79
placement               400           595
clock tree              230           300
routing                 2,646         3,910
ECO                     1,787         2,199
final                   121           146
======================  ============  ==========

R12 shared the machine with run R13 and the view trials, which explains the
longer times. The make was stopped in the views stage, the clone was brought
to 28e5d80, which carries the test-mode models and the new view check, and
``make signoff NUM_CORES=4`` was run again. Every stage up to the final one
was kept, since its inputs had not changed, the views stage ran in 660 s,
and the 17 own checks passed (excerpt)::

  pass clock-slow (202 s)
  pass clock-typical (228 s)
  pass clock-fast (180 s)
  pass scan-shift (298 s)
  pass views-func-slow (147 s)
  pass views-shift-fast (137 s)
  pass views-capture-fast (140 s)
  FAIL  record       17 of 20 items passed, 0 s
          fail excepted_endpoints: 512, recorded as 342 (within 0.02)
          fail exceptions: 10, recorded as 9 (within 0.02)
          fail timed_endpoints: 86747, recorded as 57832 (within 1.16e+03)
  SIGNOFF FAIL nel (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels

Sign-off failed only ``record``: the ``capture`` mode adds its endpoints and
exceptions to the figures of ``runs/signoff.csv``, which R10 wrote. Every
other check passed, the two faults among them (the drain that idles once
more in each message, and the clock latency 5 ps high in a model).

``capture`` at SS, TT and FF, from sign-off's timing on R12's final
database:

=====================  ===========  ===========  ===========
Slack (ps)             SS           TT           FF
=====================  ===========  ===========  ===========
setup                  +710.7       +805.8       +853.3
hold                   +15.3        +11.4        +3.3
=====================  ===========  ===========  ===========

The worst setup path is the bound of the ring-to-core handshake
(``u_control.request_addr[3]_reg`` to ``u_control.access_addr[3]_reg``), and
the worst hold path at FF that of ``func``
(``hsh_time[33]_reg`` to ``u_export.u_packer.g_write_slot[5].data[46]_reg/SI``).
``shift`` reads the same figures. The clock report measured ``capture`` at
every corner with the same figures as ``shift`` (skew 58.2 ps and insertion
delay 340.1 ps at SS, no clock pin off the trees or without an arrival), so
no repair was needed and the layout did not change.

Run R13
-------

Run R13 is ``make signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` in a fresh
clone with an empty build folder at 1fcc761, which carries the ``capture``
mode, the test-mode models and their view check, the bench's export rule
and the two sign-off faults. It took 165 minutes beside run R12's sign-off
and a CI run. Its final netlist and DEF are those of R10 and R12, bit for
bit, and the ECO stopped and recovered as in both.

======================  ============  ==========
Stage                   R10 (s)       R13 (s)
======================  ============  ==========
synthesis               49            74
placement               400           609
clock tree              230           357
routing                 2,646         4,124
ECO                     1,787         2,249
final                   121           142
views                   401           650
======================  ============  ==========

The views stage now writes nine models, at one thread each, four side by
side. The end of ``make signoff``::

  pass views-capture-fast (113 s)
  PASS  slack        54 of 54 items passed, 376 s
  PASS  clocks       24 of 24 items passed, 770 s
  PASS  faults       2 of 2 items passed, 238 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  pass signoff (SIGNOFF PASS nel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record)
  18 passed, 0 failed

Every own check passed (17 of 17: feed points, the clock report at three
corners, SLVT, scan shift, the four-state runs on the RTL and the final
netlist, and the view check of nine models). The ``runs/signoff.csv`` that
R13 wrote equals R12's, and differs from R10's only in the timed endpoints,
exceptions and excepted endpoints that ``capture`` adds.

=================================  ============  ============
Figure                             R10           R13
=================================  ============  ============
setup, ``func`` at SS              +7.7 ps       +7.7 ps
hold, ``func`` at FF               +3.3 ps       +3.3 ps
setup, ``capture`` at SS           not timed     +710.7 ps
hold, ``capture`` at FF            not timed     +3.3 ps
skew at SS                         58.2 ps       58.2 ps
insertion delay at SS              340.1 ps      340.1 ps
register clock pins at TT          44.4 ps       44.4 ps
power                              43.9 mW       43.9 mW
timed endpoints                    57,832        86,747
exceptions                         9             10
hand-off models checked            2             9
own checks                         11            17
=================================  ============  ============

Not run on R13: ``make views-selftest`` (sign-off's ``faults`` planted the
same damaged model), and gate-level runs of the bench other than sign-off's
``gatesim``.

Release 1.0.1
-------------

Release 1.0.1 is commit 6db3304, which records run R13. Its flow files are
those of 1fcc761, at which R13 started. In R13's clone, brought to 6db3304,
``signoff run signoff/nel.toml --release`` compared the build with the
``runs/signoff.csv`` that R13 had written::

  PASS  faults       2 of 2 items passed
  PASS  record       20 of 20 items passed
  figures: ... setup_slack_ns=0.007652 hold_slack_ns=0.003337 timed_endpoints=86747 exceptions=10 ...
  SIGNOFF PASS nel: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The clone stands outside the project's folder, where the locked limits are
not at hand, so ``lock`` was not applicable there. In the working checkout
at the same commit, ``signoff run signoff/nel.toml --only lock`` passed (2 of
2 items).
