Release 1.2: four faults at the ports mended
============================================

Release 1.2 mends four faults that legal input showed at the ports of
release 1.1.1, each in the RTL, and lays the block out again. Each fault has a
case in the testbench that fails on the RTL of release 1.1.1 (commit
cd9a203) and passes on the RTL of commit a5c7dbb. The new layout is run R19,
which took run R18's build through the route stage and ran the ECO, the
final stage, the views, sign-off and the hold ECO again with a step that R18
showed was missing: the twin of a clock buffer whose far loads were too slow.

Faults and causes
-----------------

Records lost behind template messages. With a template message due after
every data message (``MAX_RECORDS`` 1, ``TMPL_WORDS`` 32,
``TMPL_INTERVAL_MSGS`` 1), records were dropped while the spill buffer held a
few words. The template builder took one 32-bit template word a cycle
through ``tmpl_addr`` and ``tmpl_data``, so a template message held the
packer for about ``TMPL_WORDS`` + 6 cycles against its ``T`` beats of the
buffer, and while the next template was due no record could open a data
message. One data message passed per template period and the record queue
overflowed with the buffer nearly empty. The register file now gives the
active words 32 bytes at a time, behind the 16-byte header and zero from
``TMPL_WORDS`` on, and the builder writes one buffer word a cycle from its
lane registers while it loads the next. A data message may open in a cycle
in which a template word is queued.

A commit that never applies. ``msg_boundary`` was masked while a template
message was written, and ``boundary_q`` stayed 0 after the template's last
word whenever a record or a template waited, so with ``MAX_RECORDS`` 4,
``TMPL_WORDS`` 21 and a template after every message at 0.3 records a cycle
every data message opened and closed inside a template and no boundary ever
came. A boundary is now every cycle with no data message open, or with a
close requested, once the builder has read its last template word, and a
waiting commit (``commit_pending``, now an output of the register file)
holds every data and template start until it has applied.

No template while ``ENABLE`` is 0. ``tmpl_go`` carried ``cfg_enable``, which
held every trigger of a template message while logging was off, though the
scanner and ``FLUSH`` send data messages then. The term is gone.

A ring word taken in the ring reset. The port register ``in_vld`` of the
ring node had no reset, so a word sampled at the second ``ring_clk`` edge
after ``ring_rst_n`` rose was acted on one edge later, with the synchronized
ring reset just released. It is now cleared by the synchronized ring reset.

Cases in the testbench
----------------------

==========================  ==================  ==============================================  ==========================================
Case                        Run                 Release 1.1.1 (cd9a203)                         Release 1.2 RTL
==========================  ==================  ==============================================  ==========================================
templates of 32 words       ``buffer_full``     35 of 198 records dropped, high-water 14        0 dropped, high-water 7 words
templates of 4 words        ``buffer_full``     95 of 300 records dropped, high-water 6         0 dropped, high-water 52 words
commit in flow              ``messages``        ``STATUS[1]`` still 1 after 694 cycles          ``STATUS[1]`` 0 after 95 cycles
template while disabled     ``messages``        no template, 129 data messages in a row         128 data and 64 template messages
ring reset release          ``ring`` (both)     packet at edges 2 and 3 forwarded               idle words; the packet at edges 4 and 5 forwarded
==========================  ==================  ==============================================  ==========================================

The message monitor now judges the template intervals whatever ``ENABLE``
is, which makes the ``FLUSH`` with ``ENABLE`` 0 of the ring runs fail on
release 1.1.1 as well (76 and 81 data messages without a template). A drop
passes only if a bound on the spill words in use, kept from the export
stream, reaches 512 within 16 cycles of the event that closed the entry.
A copy of the RTL whose packer stops taking records 32 of every 64 cycles
below 400 words was seen to fail that check (15 of 359 records dropped with
room). A further case commits two settings sets in turn 150 times under
eviction traffic and holds each data message to the record limit of the set
that its set id names.

Bench, coverage and mutants
---------------------------

``signoff run signoff/nel.toml --only design,bench,mutants`` on the bench of
commit b50a329 and the RTL of a5c7dbb: 14 of 14 design items, 16 of 16 bench
items, all twelve runs pass in about 3.1 s of simulation together. The
saturate run exports 0.9571 records a cycle as before, and with templates
0.8656 (0.8649 on release 1.1.1). Mutants: 28 of 30 caught and 17 of 20 in
control logic (26 and 14 needed). Two survivors sat in the new packer logic.
The hold of a waiting commit stuck at 0 is now caught by the alternating
commits in ``+test=messages`` (templates whose header and word mask come
from different sets, and data messages closing at the other set's limit).
The other, the template's last word left out of the idle-cycle decision
after a template, survives: it delays by one cycle the start that follows a
template's last word when no data message is open and a record or a second
template waits. Contents, order and every output stay what a legal timing of
the commit's crossing or of the template trigger can give, and the
specification gives no cycle-exact start and no packer rate with templates,
so a check that caught it would over-specify the design. The four older
survivors are unchanged (record Bench, coverage and mutants).

Run R18
-------

R18 is ``make final`` in a fresh clone at a5c7dbb with an empty build folder
and eight threads, the new default, followed by ``make signoff`` and the
hold ECO. Stage times: synthesis 49 s, floorplan 22 s, placement 386 s,
clock tree 289 s, route 2,688 s, ECO 1,398 s, final 111 s. Global route left
no overflow and inserted 2,313 hold buffers. The ECO read setup +23.71 ps
at SS and hold -10.13 ps at FF as routed, added 144 cells, stopped once with
DRT-1231 on an unchanged flop (``g_write_slot[0].data[188]_reg/SE``) and
routed clean in its second attempt, and closed at setup +23.72 ps and hold
+3.01 ps in its own extraction.

The clock report then failed the specification's tree pin slew of 75 ps in
every mode and at every corner::

  figure func slow tree_slew 84.2 ps at clkbuf_4_6_0_u_table.g_side[0].g_bank[1].read_clk/A
  figure func slow pins_over_slew_limit 8 pins
  func slow clock slew (ps)                         84.2  limit max 75  FAIL

The eight pins are inputs of the leaf buffers of one table bank's gated
clock. Its root buffer (``BUFx12f``) drives 16 leaf buffers spread over
about 8 by 9 um, and the slew is the wire's: 48 ps at the driver's output,
51 to 75 ps at eight of its loads and 77 to 84 ps at the other eight (SS,
read in a session of the clock report's extraction). The same net of the
other side reached 74.2 ps. Release 1.1's worst tree pin was 64.7 ps, on a
placement that the RTL change moved. R18's hold ECO was stopped once the
clock report had failed, since a changed ECO changes its start. R18's
sign-off (``make signoff``) gave SIGNOFF PASS with 28
checks passed, setup +25.5 ps at SS and hold +3.5 ps at FF, and every own
check passed but the clock reports at the three corners.

Fix and run R19
---------------

The ECO's repair session now gives every ``clkbuf_`` driver with more than 8
loads and a load slew above 70 ps a twin of the same cell, driven from the
same net, beside the farther half of its loads, so no clock level is added.
The aim leaves 5 ps for the new wires, which the session sees only at the
next extraction. A round is not taken as closed while such a driver
remains.

R19 is a fresh clone at f1455e8 whose build folder took R18's files through
the route stage; the stages up to route kept them, since their inputs are
unchanged, and the ECO, final stage, views, sign-off and hold ECO ran at
f1455e8 (``make final``, then ``make signoff`` and ``make hold-signoff
hold-picture``, each with ``SIGNOFF_ARGS=--record``).

The ECO's lines of R19 (``build/nel/reports/eco.txt``)::

  eco: as routed, setup slow 23.71, setup fast 179.47, hold slow -2.03, hold fast -10.13 ps
  eco: round 1, clock buffer clkbuf_0_u_table.g_side\[0\].g_bank\[1\].read_clk (84.9 ps at a load) gets a twin for 8 of its loads
  eco: round 1, clock buffer clkbuf_0_u_table.g_side\[1\].g_bank\[1\].read_clk (74.2 ps at a load) gets a twin for 8 of its loads
  eco: round 1, 146 cells added, resized or moved (143 added), 285 nets to route again (142 had wires)
  eco: round 1, attempt 1 stopped with DRT-1231 on u_export.u_packer.g_write_slot\[0\].data\[188\]_reg/SE, cell unchanged
  eco: round 1 routed in attempt 2 with 0 markers
  eco: after round 1, setup slow 20.18, setup fast 182.92, hold slow 11.61, hold fast 0.66 ps
  eco: round 2, 39 cells added, resized or moved (39 added), 78 nets to route again (0 had wires)
  eco: round 2 routed in attempt 1 with 0 markers
  eco: after round 2, setup slow 15.97, setup fast 171.03, hold slow 16.00, hold fast 1.87 ps
  eco: closed after round 2, setup >= 0 and hold >= 1.6 ps

The ECO took 2,509 s. The clock report of R19's final database passed at
every corner: worst tree pin 62.6 ps at SS, now on a trunk leaf buffer
(``clkbuf_4_10_0_clk_trunk_leaf_11000_clk/A``), insertion 331.7 ps, skew
41.8 ps and the trunk at 94.1% on M6 and M7. ``make signoff`` gave SIGNOFF
PASS (28 passed) and 18 of 18 steps, with setup +9.4 ps at SS and hold
+3.5 ps at FF. The twins and the second round cost setup: the ECO's own
reading fell from +23.7 to +16.0 ps, and sign-off's from R18's +25.5 to
+9.4 ps.

The hold ECO counted 268 endpoints under +6 ps in each mode at FF (worst
+3.50 ps, 66 macro inputs, 133 scan inputs, 69 data inputs), added 880
buffers (``BUFx2_ASAP7_75t_L``; 306 in the west third of the block, 367 in
the middle and 207 in the east) and routed their 1,756 nets in three
attempts: DRT-1231 stopped the first on
``u_export.u_packer.g_write_slot[4].data[187]_reg/SE`` and the second on
``u_control.u_regs.template[22].active[3]_reg/D``, both unchanged flops, and
the third, which routed both pins' nets again, left no marker. 2,620
released fillers under the new buffers were replaced. ``make hold-count``
then found the worst endpoint at +7.16 ps and none under +6 ps.
``make hold-signoff`` gave SIGNOFF PASS (29 passed) and 18 of 18 steps, with
``frozen`` at 880 cells added, none removed, resized or moved, and 1,882
nets rerouted. The manifests of release 1.2 are written from R19's build
(``make manifest-write RELEASE=1.2 RUN=R19 ECO_RUN=R19``), and
``make manifest-check MANIFEST=runs/manifest_1.2.txt`` passed on it. In
R19's clone brought to 5dad1e6, which records the run, ``signoff run
signoff/nel.toml --release`` gave SIGNOFF PASS (29 passed, ``record`` 20 of
20) and ``signoff run signoff/nel_hold.toml --release`` SIGNOFF PASS (30
passed, ``record`` 20 of 20).

Before and after
----------------

===================================  ==================  ==================
Figure                               Release 1.1 (R15)   Release 1.2 (R19)
===================================  ==================  ==================
setup at SS (sign-off)               +7.8 ps             +10.8 ps
hold at FF (sign-off)                +6.53 ps            +7.16 ps
endpoints under +6 ps before ECO     296 a mode          268 a mode
hold buffers of the hold ECO         878                 880
placed cells, taps aside             68,387              66,145
cell area                            10,212 um2          10,035 um2
worst clock tree pin at SS           64.7 ps             62.6 ps
insertion delay at SS                340.3 ps            331.8 ps
skew over the registers at SS        58.4 ps             41.8 ps
trunk on M6 and M7                   91.6%               94.1%
static IR drop, VSS                  2.17%               1.94%
power (workload, TT)                 43.9 mW             43.7 mW
saturate with templates              0.8649              0.8656
===================================  ==================  ==================

Not run or not checked
----------------------

R19 is not a build from an empty folder: its stages through routing are
R18's files, kept because their inputs had not changed, and no second
clean build of release 1.2 was made, so the release has no repeat of the
kind that release 1.1.1 showed. Both runs used eight threads on one host.
R18's hold ECO was stopped before its end. The claim that very small
messages can still lose records with room in the buffer at loads above the
export ceiling follows from the packer's cycle counts and was not run. The
ECO's clock twin has no check of its own beyond the clock report.
