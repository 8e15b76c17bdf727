Release 1.1: hold ECO
=====================

Release 1.1 adds hold margin to release 1.0.1 by an ECO on its released
database. Timed flat, a chip of this kit reads hold inside a block 4 to 6 ps
worse than the block timed alone (the sign-off command's notes on closing,
section asap7 at 20,000 cells and more). The chip times its four copies of
``nel`` flat, so the block now leaves +6 ps of hold at every endpoint itself.
The RTL, the flow of release 1.0.1 and everything that ``make signoff``
builds are unchanged; the ECO is a stage of its own on top of them.

Method
------

``make hold-eco`` works in a project root of its own, ``build/hold``, whose
``build/nel`` is the ECO's build folder and whose flow and scripts are the
project's, linked. The ECO's own steps and the final stage run there
unchanged and read and write only the ECO's files. Its steps:

1. ``scripts/hold_counts.sh`` counts the endpoints under +6 ps on the
   released database (``build/nel/6_final.odb`` and its SPEF), in ``func``,
   ``shift`` and ``capture`` at SS, TT and FF, one session each, timed as
   sign-off times them, with the grade, OCV and the 8 ps hold uncertainty in
   force and the clock gates that a test mode holds open passing the clock.
2. ``flow/nel/hold_repair.tcl`` locks every released cell, runs the
   resizer's hold repair alone (no resizing, no setup or slew repair) with
   a setup margin of 5 ps, legalises the new buffers into free sites, checks
   that no released cell moved, changed or went, and routes globally in
   increments.
3. ``flow/nel/eco_route.tcl``, the ECO's routing step, routes the touched
   nets in detail and keeps every other wire. A stop on DRT-1231 is met as
   in the ECO, by routing the nets of the lost pins again as well, in as
   many as six attempts. The ECO's last resort, routing every signal net
   again, would move the clock tree's wires and is not taken.
4. ``flow/nel/hold_fill.tcl`` puts every released filler that no new buffer
   covers back under its name, master, place and orientation, and the ECO's
   fill step (``finish_fill``) fills the sites left free around the buffers.
   The ECO fails if a released filler that no buffer covers has changed.
5. ``flow/nel/final.tcl`` writes the database, DEF, netlist, GDS and SPEF.
6. ``make hold-count`` counts again and fails if any endpoint is under
   +6 ps.

The repair session times both corners at once with the flow's constraints.
On the released database it read hold at FF as +2.30 ps where sign-off reads
+3.34 ps, so it is pessimistic on register paths; on the ring input ports it
reads up to 1.6 ps above sign-off, so paths captured by ``ring_clk`` take
1.6 ps more hold uncertainty there. The repair aims at 7.5 ps: the target,
1.2 ps for the new wires (the loss seen in the ECO rounds of runs R5 and
R10) and 0.3 ps to spare.

A first trial with a repair margin of 8.8 ps added 1,327 buffers; with the
ring clock's extra uncertainty in place of a margin for every path, 7.5 ps
was taken, and refilling every gap as the ECO's fill step does renamed 6,912
released fillers, which led to the fill step of its own above.

Endpoints under +6 ps on the released database
----------------------------------------------

The count on the database of release 1.0.1 (run R13's build), by
``make hold-count-released``:

=======  =======  ========  =====  ====  =========  ==========  ==========
Mode     Corner   Worst     Under  Port  Macro pin  Scan input  Data input
=======  =======  ========  =====  ====  =========  ==========  ==========
func     SS       +15.29    0      0     0          0           0
func     TT       +11.45    0      0     0          0           0
func     FF       +3.34     296    6     45         166         79
shift    SS       +15.29    0      0     0          0           0
shift    TT       +11.45    0      0     0          0           0
shift    FF       +3.34     296    6     45         166         79
capture  SS       +15.29    0      0     0          0           0
capture  TT       +11.45    0      0     0          0           0
capture  FF       +3.34     296    6     45         166         79
=======  =======  ========  =====  ====  =========  ==========  ==========

The same 296 endpoints in each mode, all at FF. The six port paths are two
scan inputs (``scan_in[4]`` +4.31 ps, ``scan_in[2]`` +5.07 ps), one event
input (``ev_i_data[42]`` +5.32 ps) and three ring inputs
(``ring_i_data[4]``, ``[2]`` and ``[0]``, +5.08 to +5.58 ps). The 45 macro
pins are 35 write-data inputs of the spill RAMs, and 6 write-data inputs and
4 read addresses of the table regfiles; the worst is the spill RAM's write
data ``wd_in[123]`` at +4.03 ps. The worst
path of all::

  func fast: 3.34 ps scan_input u_export.u_packer.g_write_slot[5].data[46]_reg/SI
             from hsh_time[33]_reg/QN

Run R15
-------

Run R15 is the hold ECO of release 1.1 on run R13's final database, the
released database of release 1.0.1. R13's clone, whose build folder holds
that database and every stamp of R13's stages, was brought to fa700f6 and
ran ``make hold-signoff hold-picture NUM_CORES=4 SIGNOFF_ARGS=--record``.
``make final`` first kept every stage of release 1.0.1 (``inputs
unchanged``). While the ECO routed, the clone was brought to 0121b21, which
changes only the sign-off configurations (the view check's fault names the
files that it reads) and adds two make targets, so every stage of the ECO
ran from the files of fa700f6 and sign-off from those of 0121b21.

The ECO's report (``build/hold/build/nel/reports/eco.txt``)::

  hold_eco: released database, setup slow 7.65, setup fast 175.65, hold slow 17.47, hold fast 2.30 ps in this session
  hold_eco: 878 hold buffers added, 1752 nets to route again (0 had wires)
  hold_eco: after the repair, before routing, setup slow 7.65, setup fast 175.65, hold slow 18.07, hold fast 7.50 ps in this session
  hold_eco: route attempt 1, 0 lost pins' nets routed again too
  hold_eco: attempt 1 stopped with DRT-1231 on u_control.u_regs.template\[31\].shadow\[26\]_reg/SE, cell unchanged
  hold_eco: route attempt 2, 1 lost pins' nets routed again too
  hold_eco: attempt 2 stopped with DRT-1231 on ev_o_ticket\[26\]_reg/SI, cell unchanged
  hold_eco: route attempt 3, 2 lost pins' nets routed again too
  hold_eco: routed in attempt 3 with 0 markers
  hold_eco: 2616 released fillers covered by the new cells and replaced, every other one kept

The repair found 888 endpoints under 7.5 ps in its session and added 878
buffers, all ``BUFx2_ASAP7_75t_L``; legalisation moved them 0.7 um on
average and 17.9 um at most, and moved no released cell. The router stopped
twice with DRT-1231, each time on a pin of a cell that the ECO did not
change, and routed clean in the third attempt. Sign-off's ``frozen`` figures:

=================  =====
Figure             R15
=================  =====
cells added        878
cells removed      0
cells resized      0
cells moved        0
nets rerouted      1,881
=================  =====

Of the 1,881 nets with changed wires, 1,752 are the nets whose pins
changed and 2 the nets of the lost pins. The other 127 are nets whose wires
the detailed router changed on its own while it repaired its markers; they
were not listed one by one. The check's placement item leaves fill cells out; the ECO's
own filler check found every released filler that no buffer covers
unchanged, and the 2,616 that the buffers cover replaced by fill of the
sites left free. ``frozen.except`` lists nothing: an entry that matches no
change fails the check (seen in trial H1 below).

Endpoints under +6 ps on the ECO database, by ``make hold-count``::

  Hold endpoints under 6 ps (eco), by mode, corner and kind
  mode     corner    worst ps  under       port  macro_pin scan_input data_input
  func     slow         15.10      0          0          0          0          0
  func     typical      14.53      0          0          0          0          0
  func     fast          6.53      0          0          0          0          0
  shift    slow         15.10      0          0          0          0          0
  shift    typical      14.53      0          0          0          0          0
  shift    fast          6.53      0          0          0          0          0
  capture  slow         15.10      0          0          0          0          0
  capture  typical      14.53      0          0          0          0          0
  capture  fast          6.53      0          0          0          0          0
  worst 6.53 ps, 0 endpoints under 6 ps over all modes and corners

Before and after
----------------

Sign-off's figures of run R13 (release 1.0.1) and run R15 (release 1.1):

=====================================  ============  ============
Figure                                 R13           R15
=====================================  ============  ============
placed cells                           67,509        68,387
cell area                              10,148.5 um2  10,212.5 um2
utilization                            57.36%        57.57%
power                                  43.91 mW      43.95 mW
static IR drop, VSS                    2.17%         2.17%
static IR drop, VDD                    1.86%         1.86%
wire length                            549,223 um    550,037 um
setup, ``func`` at SS                  +7.65 ps      +7.80 ps
setup, ``func`` at TT                  +137.8 ps     +138.8 ps
setup, ``func`` at FF                  +184.8 ps     +184.7 ps
setup, ``shift``/``capture`` at SS     +710.7 ps     +711.3 ps
hold, every mode at SS                 +15.29 ps     +15.10 ps
hold, every mode at TT                 +11.45 ps     +14.53 ps
hold, every mode at FF                 +3.34 ps      +6.53 ps
skew over the registers at SS          58.2 ps       58.4 ps
insertion delay at SS                  340.1 ps      340.3 ps
clock slew at every tree pin (SS)      64.7 ps       64.7 ps
register clock pins at TT (sign-off)   44.35 ps      44.37 ps
port skew, ``clk`` at SS               14.22 ps      14.24 ps
trunk wire on M6 and M7                91.6%         91.6%
=====================================  ============  ============

Hold is the same in ``func``, ``shift`` and ``capture`` at each corner, to
the 0.01 ps, in both runs. The clock figures are from the clock report,
except the register clock pins, from sign-off's ``clocks``;
``scripts/clock_compare.py`` compared all 195 figures of the three clock
reports of both runs and found the largest change 0.2 ps, within the 1 ps
that the ECO allows, and the trunk share equal. The clock cells and their
wires did not change; the figures move by the extraction of the new wires
beside the clock nets.

The worst hold path at FF in ``func`` before the ECO (``make hold-paths``,
excerpt)::

  Startpoint: hsh_time[33]_reg (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_export.u_packer.g_write_slot[5].data[46]_reg
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: min
  
    Delay    Time   Description
  ---------------------------------------------------------
     0.00    0.00   clock clk (rise edge)
   172.46  172.46   clock network delay (propagated)
     0.00  172.46 ^ hsh_time[33]_reg/CLK (SDFHx1_ASAP7_75t_L)
    33.89  206.35 v hsh_time[33]_reg/QN (SDFHx1_ASAP7_75t_L)
    13.57  219.92 v hold16670/Y (BUFx2_ASAP7_75t_L)
     0.08  220.00 v u_export.u_packer.g_write_slot[5].data[46]_reg/SI (SDFHx1_ASAP7_75t_L)
           220.00   data arrival time
  
     0.00    0.00   clock clk (rise edge)
   211.18  211.18   clock network delay (propagated)
     8.00  219.18   clock uncertainty
    -9.38  209.80   clock reconvergence pessimism
           209.80 ^ u_export.u_packer.g_write_slot[5].data[46]_reg/CLK (SDFHx1_ASAP7_75t_L)
     6.87  216.66   library hold time
           216.66   data required time
  ---------------------------------------------------------
           216.66   data required time
          -220.00   data arrival time
  ---------------------------------------------------------
             3.34   slack (MET)

and after it::

  Startpoint: ev_i_data[81] (input port clocked by clk)
  Endpoint: in_data[81]_reg (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: min
  
    Delay    Time   Description
  ---------------------------------------------------------
     0.00    0.00   clock clk (rise edge)
   177.34  177.34   clock network delay (propagated)
     0.00  177.34 v input external delay
     1.29  178.63 v ev_i_data[81] (in)
     9.76  188.39 v hold17782/Y (BUFx2_ASAP7_75t_L)
     9.52  197.92 v hold15280/Y (BUFx2_ASAP7_75t_L)
    11.51  209.43 v input13757/Y (BUFx2_ASAP7_75t_L)
    13.69  223.12 v hold15281/Y (BUFx2_ASAP7_75t_L)
     0.51  223.63 v in_data[81]_reg/D (SDFHx1_ASAP7_75t_L)
           223.63   data arrival time
  
     0.00    0.00   clock clk (rise edge)
   202.56  202.56   clock network delay (propagated)
     8.00  210.56   clock uncertainty
     0.00  210.56   clock reconvergence pessimism
           210.56 ^ in_data[81]_reg/CLK (SDFHx1_ASAP7_75t_L)
     6.54  217.10   library hold time
           217.10   data required time
  ---------------------------------------------------------
           217.10   data required time
          -223.63   data arrival time
  ---------------------------------------------------------
             6.53   slack (MET)

Stage times
-----------

==========================  ==========
Stage (``make``)            R15 (s)
==========================  ==========
``hold-count-released``     400
``hold-eco``, the ECO       3,629
``hold-eco``, final stage   169
``hold-count``              215
``hold-views``              836
``hold-signoff``            about 2,200
==========================  ==========

The whole make took 2 h 6 min. R15 shared the machine with run R14 and the
CI runs. The ECO's three routing attempts took most of its hour.

Sign-off
--------

The end of ``make hold-signoff``::

  pass clock-slow (204 s)
  pass clock-compare (0 s)
  pass vt (7 s)
  pass scan-shift (214 s)
  pass four-state-netlist (189 s)
  pass views-capture-fast (154 s)
  PASS  frozen       7 of 7 items passed, 494 s
  PASS  slack        54 of 54 items passed, 526 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       2 of 2 items passed, 300 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=10212 wire_length_um=5.5004e+05 power_mw=43.951 period_ns=1 setup_slack_ns=0.007798 hold_slack_ns=0.006526 ...
  SIGNOFF PASS nel_hold: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
  pass signoff (SIGNOFF PASS nel_hold: 29 passed; not applicable: lock, antenna, rebuilt, levels, record)
  18 passed, 0 failed

Every own check passed (17 of 17: the clock report at three corners and its
comparison with release 1.0.1, SLVT 8.9%, scan shift and the four-state run
on the ECO's netlist, the four-state run on the RTL, and the view check of
the nine models of release 1.1, worst difference 0.005 ps). The goal on
``hold_slack_ns`` read ``0.006526 (at least 0.006)``.

Then ``signoff run signoff/nel_hold.toml --release`` on R15's build::

  PASS  frozen       7 of 7 items passed, 427 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       2 of 2 items passed, 269 s
  PASS  record       20 of 20 items passed, 0 s
  figures: ... setup_slack_ns=0.007798 hold_slack_ns=0.006526 timed_endpoints=86747 exceptions=10 excepted_endpoints=512 max_delays_ns=1
  SIGNOFF PASS nel_hold: 30 passed; not applicable: lock, antenna, rebuilt, levels

The clone stands outside the project's folder, where the locked limits are
not at hand, so ``lock`` was not applicable there. In the working checkout,
``signoff run signoff/nel_hold.toml --only lock`` passed (1 of 1 item), and
``signoff/nel.toml``'s passed too (2 of 2).

Release 1.1 is commit e1f7ef9, which records R15. In R15's clone brought to
e1f7ef9, both configurations passed ``--release`` once more::

  SIGNOFF PASS nel_hold: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNOFF PASS nel: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

each with ``record`` 20 of 20.

``runs/signoff.csv`` keeps one record for each configuration name: the rows
``nel`` that R13 wrote for release 1.0.1 stay as they were, and R15 added the
rows ``nel_hold``. Each configuration's ``record`` check reads its own rows.

Run R14
-------

Run R14 is ``make signoff NUM_CORES=4`` in a fresh clone with an empty build
folder at b224d9a, started to give release 1.0.1 again before the ECO. Every
stage had the inputs and tools of R13 (the same stage hashes), and synthesis,
floorplan and placement came out bit for bit as R13's. In the clock-tree
stage the final mirroring step (``optimize_mirroring``) mirrored 18,466 cells
where R10, R12 and R13 mirrored 18,465, the only difference in the stage's
log, and the layout differs from there on: the ECO found setup at SS +4.41 ps
and hold at FF -5.86 ps as routed (R13: +7.97 ps and -5.10 ps), stopped with
DRT-1231 in two attempts, on ``u_export.u_packer.g_write_slot[5].data[61]_reg/SI``
and on ``u_forward.rd_time[55]_reg/D``, and routed every signal net again in
its third, closing at setup +15.74 ps and hold +1.84 ps in its session.
The rest of ``make signoff`` passed: SIGNOFF PASS (29 passed; ``record``
20 of 20 within 2% of R13's figures) and 18 of 18 checks, in 3 h 50 min
beside the ECO runs. R14's release 1.0.1 has setup +15.7 ps at SS, hold
+2.3 ps at FF, 67,500 placed cells and 10,148.2 um2 of cell area (R13:
+7.7 ps, +3.3 ps, 67,509, 10,148.5 um2).

================  ==========  ==========
Stage             R13 (s)     R14 (s)
================  ==========  ==========
synthesis         74          72
placement         609         537
clock tree        357         304
routing           4,124       3,810
ECO               2,249       5,184
final             142         181
views             650         927
================  ==========  ==========

After ``make signoff``, R14's clone was brought to 0121b21 and ran ``make
hold-count NUM_CORES=4`` at low priority beside R15, to see the ECO on a
database other than the released one. On R14's release 1.0.1 the count found
321 endpoints under +6 ps at FF in each mode (7 port paths, 60 macro pins,
166 scan inputs and 88 data inputs; worst +2.32 ps), and none at SS or TT.
The ECO's router stopped with DRT-1231 on
``u_control.u_regs.template[2].active[0]_reg/D`` and on
``ev_o_ticket[26]_reg/SI``, both cells that the ECO did not change, and its third
attempt was stopped unfinished, to leave the machine to the release checks
below. Whether the ECO closes on R14's database is not known.

So one clean build did not give release 1.0.1 unchanged. R15 was therefore
built on R13's database, the one released, rather than on R14's.

Trial H1
--------

Trial H1 built the ECO in the working checkout on a copy of R13's build
folder, while its scripts were written, and is kept for what it showed. With
a repair margin of 8.8 ps it added 1,327 buffers; the router stopped twice
with DRT-1231 on pins of unchanged cells (the same pins as in R15), and the
ECO's third attempt, routing every signal net again, was stopped because it
would move the clock tree's wires. With 7.5 ps and the ring clock's extra
uncertainty it added 878 buffers and routed clean in the third attempt of
the new recovery. The ECO's fill step then refilled every gap and renamed
6,912 released fillers; the fill of its own (``flow/nel/hold_fill.tcl``)
replaces only the 2,616 under the buffers. H1's sign-off of the result
(before the faults named their files) passed every check but ``faults``,
whose view-check fault could not read the extraction in sign-off's copy of
the project, and ``frozen`` failed only on an exception list of the 2,616
covered fillers, which matched no change. Its figures are those of R15
above.
