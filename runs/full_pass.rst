First full passes to GDS and sign-off
=====================================

Four runs took the full design (``FWD_DEPTH`` = 4, full scan) from synthesis
to GDS. R1, R3 and R4 ran ``signoff run signoff/nel.toml`` whole, in both
modes at SS, TT and FF. R2 was stopped in global routing once its clock tree
and repair figures had shown two faults.

R1: first run of make signoff
-----------------------------

R1 ran ``make signoff`` at commit f059836 in a fresh clone with an empty build
folder. Every stage ran and wrote a GDS (synthesis 46 s, placement 384 s,
clock tree 155 s, routing 1,410 s, final 104 s). The sign-off command gave::

    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 86 crossings with no [[crossing]] entry
    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -0.013759 ns (at least 0), exp_tready to _099667_/D
            fail hold/func/FF: -0.028077 ns (at least 0), _102560_/QN to _100739_/SI; 81 of 28339 endpoints miss
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 101.23 ps (at most 60), _100718_/CLK; 36 of 13354 pins over
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 335 pins over; worst u_scanner.u_record_gate.u_icg_clone8/SE 0.6343 ns (at most 0.15)
    FAIL  routing      4 of 5 items passed
            fail rules/Rect_Only/M6: 3 ... clk at 0.048 64.776 um
    SIGNOFF FAIL nel (not signed off): 22 passed; failed: crossings, routing, slack, clocks, electrical, record

Causes and the fixes that followed:

* Hold failed on the scan inputs (QN to SI) at every corner, because the flow
  SDC held ``scan_en`` at 0 and the shift paths were never repaired. The flow
  now leaves ``scan_en`` free.
* The route stage repaired nothing after global routing, so the clock tree's
  estimate error reached sign-off. Repair of slew, setup (10 ps margin) and
  hold (5 ps) now follows global routing, and a scripted ECO stage repairs
  the last misses on the routed database with extracted parasitics.
* The test-enable pins of the cloned clock gates reached 634 ps of slew,
  because the resizer leaves a net under case analysis alone. Every
  ``repair_design`` now lifts the case analysis on ``test_mode``.
* The three M6 markers were the ``clk`` pin, 0.064 um wide where M6 allows
  0.032 um. The clock pins are now one minimum-width wire across.
* The crossings had no entries. They are now listed (both reset pins, the
  handshake's request and acknowledge, the core reset into the ring node, and
  the held request and read data as qualified), and flops are named after
  their registers so that the list can name them.
* The run had no ``runs/signoff.csv`` to compare with (``record``).

R2: clock tree padded to a stray clone
--------------------------------------

R2 ran the fixes above. Its clock tree came out with the latest tree at
378 ps and 1,160 delay buffers. The latest tree belonged to a clone of the
pass-through stage 7 clock gate, whose 47 registers spanned x = 66.7 to
245.5 um, because every small group of a gate's registers joined the one
large leaf group. Its last clock net drove 26 fF, and every other tree was
padded up to it. A small group now joins a large one only at the next leaf
position, which gave 357 delay buffers and a latest tree of 320 ps on the same
placement. Its global-route hold repair with a 20 ps margin also flagged
14,981 endpoints, nearly every scan connection, so the margin is 5 ps, and
the ECO stage takes the rest. R2 was stopped there.

R3: every fix in
----------------

R3 ran the stages of commit f8d096a in the working build (the ECO stage was
added after its routing had finished, and the stage hashes show that the
earlier stages' inputs are those of f8d096a). Global routing had no overflow
and detailed routing ended with 0 violations. The ECO stage found hold at
-8.8 ps on the extracted layout and inserted 192 hold and 28 slew buffers,
and its new detailed route ended with 0 violations.

==============================  ==========  ===========  ===========
Figure                          R1          R3           Limit
==============================  ==========  ===========  ===========
Setup slack, SS (sign-off)      -13.8 ps    +25.4 ps     0
Hold slack, FF (sign-off)       -28.1 ps    +2.0 ps      0
Placed cells (sign-off)         68,637      69,309
Cell area                       10,212 um2  10,290 um2
Router and DRC markers          3           0            0
Skew over the registers, SS     --          67.7 ps      80 ps
Skew with the macro clock pins  --          84.0 ps      80 ps
Insertion delay, SS             --          364.7 ps     350 ps
Clock slew, SS, every tree pin  --          98.0 ps      75 ps
Trunk wire on M6 and M7         --          92.7%        at least 90%
SLVT share                      4.6%        9.3%         at most 35%
Data slew (sign-off), SS        335 over    44 over      150 ps
Static IR drop, worst rail      2.7% (a)    2.20%        3%
==============================  ==========  ===========  ===========

(a) R1 fed the grid over all its M9 pins, not from the bump model.

The sign-off command gave for R3, with the configuration of commit 69f19a3
(the macros' specified power, and each bump fed over its pad)::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 44 pins over; worst ev_o_data[97]_reg/SE 0.162 ns (at most 0.15)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    6 of 6 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 135 points of power.sources; VSS at the 90 points of power.sources
    SIGNOFF FAIL nel (not signed off): 27 passed; failed: electrical

With the configuration of commit f8d096a, where each bump fed its strap at one
point and the macros drew their views' placeholder power as well, the same
layout failed IR drop::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 10.332 % (at most 3), 72.3 mV at u_table.g_side[0].g_bank[1].u_half0.u_macro (62.23, 19.104)
            fail drop/VSS: 13.642 % (at most 3), 95.5 mV at u_table.g_side[0].g_bank[1].u_half0.u_macro (62.23, 18.72)

With the macros at their specified power alone, the drop was 3.80% (VDD) and
5.10% (VSS), and with each bump fed over its 16 um pad as well, 2.20% at
46.9 mW (``signoff run --only power,ir``).

The own scripts on R3 (``make signoff``): the feed points match the floorplan,
the scan shift passes on every chain of the final netlist, the four-state
run passes, SLVT is 9.3%, and the clock report fails on insertion delay,
clock slew at every corner, and skew with the macro clock pins.

Diagnosis of the remaining misses:

* Data slew. The 44 pins are scan-enable pins of flops at the ends of the
  scan-enable tree, 162 ps extracted against 150 ps. The flow repairs slew on
  estimates with no margin.
* Clock slew. The worst pins are the 16 second-level buffers of the leaf at
  position 01100, all driven by one BUFx12f across about 20 x 27 um, with the
  clock nets held to M6 and M7 so that every pin takes a via stack. The
  slew is nearly the same at FF (96.1 ps), so the wire dominates.
* Insertion delay. The balancing pads every tree to the latest one (321 ps
  estimated at the clock tree stage), and extraction adds about 40 ps.
* Skew with the macro clock pins. The macros are clocked about 30 ps ahead of
  the registers on purpose, to save hold buffers on their inputs, which takes
  the spread to 84 ps.
* IR drop, mended in the sign-off configuration. The worst node was a table
  regfile. Sign-off counted the regfile and RAM views' placeholder energy
  tables on top of the specified 1.5 and 3 mW, so the macros drew 67.9 mW in
  place of 18 mW, and each bump fed its strap at a single point of the thin
  M9.

Not run on R3: ``make measure-selftest``. The views were written but not
compared with anything.

R4: slew margin and a 10 ps macro lead
--------------------------------------

R4 ran ``make signoff`` at commit 57a34af in a fresh clone with an empty build
folder: repair of slew 15% under the limit, and the macros 10 ps ahead of the
registers in place of 30 ps. Routing took 1,906 s and the ECO 1,745 s; global
routing had no overflow, and both detailed routes ended with 0 violations.
The ECO found hold at -3.5 ps extracted and inserted 162 hold and 90 slew
buffers. The sign-off command gave::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.003662 ns (at least 0), ev_o_data[102]_reg/QN to u_passthru.data[864]_reg/SI; 2 of 28419 endpoints miss, by 0.003701 ns in all
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 60.492 ps (at most 60), ev_o_data[75]_reg/CLK; 1 of 13354 pins over
    PASS  ir           2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for nel: run once with --record, and commit it
    SIGNOFF FAIL nel (not signed off): 25 passed; failed: slack, clocks, record

The clone was of a commit without ``runs/signoff.csv``. Sign-off was run again
on the same layout with ``--record``, and the file now holds R4's figures.
With the pending list of this record, ``signoff run --only
slack,clocks,electrical`` on R4's layout gave::

    SIGNOFF PARTIAL nel (not signed off): 1 passed; open: slack, clocks

==============================  ===========  ===========  ===========
Figure                          R3           R4           Limit
==============================  ===========  ===========  ===========
Setup slack, SS (sign-off)      +25.4 ps     +16.4 ps     0
Hold slack, FF (sign-off)       +2.0 ps      -3.7 ps      0
Placed cells (sign-off)         69,309       70,464
Cell area                       10,290 um2   10,382 um2
Data slew (sign-off)            44 over      0 over       150 ps
Clock slew at clock pins, TT    55.9 ps      60.5 ps      60 ps
Skew over the registers, SS     67.7 ps      68.9 ps      80 ps
Skew with the macro clock pins  84.0 ps      68.9 ps      80 ps
Insertion delay, SS             364.7 ps     366.9 ps     350 ps
Clock slew, every tree pin, SS  98.0 ps      83.1 ps      75 ps
Trunk wire on M6 and M7         92.7%        94.0%        at least 90%
Static IR drop, worst rail      2.20%        2.20%        3%
==============================  ===========  ===========  ===========

The slew margin cleared the scan-enable pins, and the smaller lead brought
the macro clock pins inside the registers' spread. What is left:

* Hold. Two scan-input paths miss by 3.7 ps at FF. The ECO repairs hold to
  3 ps over its own extraction, and sign-off's extraction reads a few ps
  less on these short paths.
* Clock slew at the register clock pins. One pin reads 60.5 ps at TT against
  sign-off's 60 ps.
* Clock slew at every tree pin. The one pin over 75 ps is now the input of
  the trunk's centre buffer (83.1 ps at SS, 80.2 at TT, 79.5 at FF), at the end
  of the long M6 run from the root buffer at the west edge. A repeater halfway
  along that run is the fix. The slew at the second-level buffers of leaf
  01100 that R3 showed did not recur on R4's placement.
* Insertion delay, 366.9 ps at SS, for the same cause as in R3.
