Release 1.3: records at one a cycle taken into the spill buffer
================================================================

Release 1.3 mends the packer, which dropped eviction records with room in the
spill buffer at settings where the two spill RAMs could take one record a
cycle, and lays the block out again from an empty build folder (run R22).

Fault and cause
---------------

With ``exp_tready`` held at 1, ``MAX_AGE`` 1, both timeouts 2047 and
``TMPL_INTERVAL_SEC`` 0, two create events of one binding took both candidate
slots of its key, and bursts of create events of the same binding, each with
a new outside address, then gave one eviction record a cycle. The packer of
release 1.2 took fewer than one record a cycle at many settings where one
record a cycle needs at most two spill writes a cycle, and the 8-record
queue overflowed with the buffer far from full.

Two rules of the packer caused it. No record was taken in the cycle of a
close, although the next message's first record writes no word, so a data
message of ``n`` records took ``ceil(n/2) + 1`` cycles and one-record
messages took one record in two cycles. While a template word was queued on
lane 0 an open data message took no record and a new one only its first,
although lane 1 was free, so a template of ``T`` words cost ``T + 1``
cycles in which one record was taken.

Fix
---

The cycle of a close now also takes the first record of the next message.
When a template is due after that close (the count of data messages reaches
``TMPL_INTERVAL_MSGS`` with it, or another trigger is set), the template
starts in the same cycle behind the closed message and the next data message
opens behind the template. Neither happens while a commit waits, so a commit
still applies at the close's boundary with nothing started after it. While a
template word is on lane 0, an open message takes one record on lane 1 and a
new message its first two.

Two further changes came out of the packer probe below. The write queues
hold four words per RAM instead of three: with three, the template words and
the record words that met on one RAM stalled the lanes, and at
``MAX_RECORDS`` 2 with 13 template words after every third message the packer
took 6 records in 7 cycles where the RAMs take 6 in 6. And a close that
follows a close in the next cycle takes no record while a template word
waits: at ``MAX_RECORDS`` 1 every cycle closed a message, and a template
started at a close stayed busy for 14,999 cycles of a 15,000-cycle probe
window after a commit, holding back the commit of every later message.

Packer probe
------------

A probe of ``nel_packer`` alone (not committed) keeps 8 records queued,
grants every write at once and counts the records taken over 20,000 cycles.
Over 1,428 settings (``MAX_RECORDS`` 1 to 8, 11 to 16, 24, 46 and 255,
``TMPL_WORDS`` 0, 1, 2, 4, 5, 12, 13, 20, 21, 28, 29 and 32,
``TMPL_INTERVAL_MSGS`` 0, 1, 2, 3, 5, 8 and 16) the packer takes at least one
record a cycle exactly where ``T <= M * (n-1)`` or no template interval is
set, and fewer elsewhere. Its rate is at or above the export ceiling at every
setting, and equal to it (1 record in 7 cycles) at ``MAX_RECORDS`` 1 with 32
template words after every message.

Bursts at the ports
-------------------

A copy of the bench (not committed) sends six bursts of ``L`` eviction
records at one a cycle, 3,000 cycles apart, and reads ``CNT[8]`` and
``CNT[11]``. The bench's own checks of the export stream ran in every case
and passed. ``T`` is in buffer words.

===  ============  ===  ===  ================================  ================================
n    TMPL_WORDS    M    L    Release 1.2 (4e93757)             Release 1.3 RTL (652b193)
===  ============  ===  ===  ================================  ================================
1    0             0    158  432 of 948 dropped, high-water    0 dropped, high-water 316
                             172
2    2             2    138  234 of 828, 172                   0, 242
3    4             1    185  240 of 1,110, 241                 0, 307
4    2             1    192  192 of 1,152, 87                  0, 288
4    32            2    138  240 of 828, 80                    0, 241
8    32            1    58   54 of 348, 49                     0, 89
11   32            1    50   12 of 300, 51                     0, 59
16   6             2    100  0 of 600, 45                      0, 43
2    13            3    150  321 of 900, 76                    0, 300
4    32            1    28   42 of 168, 23                     24 of 168, 44
1    4             1    60   198 of 360, 81                    168 of 360, 96
1    32            1    60   258 of 360, 15                     258 of 360, 17
===  ============  ===  ===  ================================  ================================

The last three rows have ``T > M * (n-1)``, where the specification still
lets records that come faster than the packer fill the queue. Further rows on
the mended RTL with no drop: messages of 2, 3 and 46 records without templates
(bursts of 200), and ``MAX_RECORDS`` 2, 3, 5, 6, 7 and 12 with templates of 4
to 32 words at intervals of 1 to 5 (bursts of 150).

Testbench
---------

``+test=buffer_full`` now ends with the bursts of the first and fifth rows at
four bursts each (``MAX_RECORDS`` 1 without templates, ``L`` = 158, and
``MAX_RECORDS`` 4 with 32 template words after every second message, ``L`` =
138), and requires ``CNT[8]`` = 0, the high-water mark below 512 and every
record exported. On the RTL of release 1.2 the run fails with 288 of 632 and
160 of 552 records dropped (high-water 172 and 80 words); on commit 652b193
it passes with none dropped (316 and 241 words). The bench passes 16 of 16
items, and the saturated export rate is 0.9571 records a cycle as before.

Runs R20 and R21
----------------

R20 is ``make final`` in a fresh clone at 652b193 with an empty build folder
at eight threads (route 3,504 s, ECO 1,528 s), then ``make signoff`` and the
hold ECO. The ECO read setup +18.28 ps at SS and hold -4.45 ps at FF as
routed and closed in one round. Sign-off failed ``clocks`` (two register
clock pins at 66.08 ps at TT against 60 ps, on a pass-through leaf buffer
with two of its 8 loads 20 um away) and ``slack`` (hold -0.49 ps at FF on
``ev_i_data[37]``, where the ECO's session read +2.06 ps). Its hold ECO left
45 port endpoints a mode under +6 ps.

R21 (commit 0ba7b84) took R20's build through routing and ran the ECO with
the register clock pin aim and the 3 ps floor::

  eco: round 1, clock buffer clkbuf_1_1__f_u_passthru.g_stage\[6\].stage_clk_clone21 (69.8 ps at a load) gets a twin for 4 of its loads
  eco: after round 1, setup slow 8.03, setup fast 178.65, hold slow 19.71, hold fast 4.19 ps

``make signoff`` gave SIGNOFF PASS nel (28 passed, 18 of 18 steps): setup
+16.6 ps at SS, hold +1.05 ps at FF, worst register clock pin 47.3 ps at SS,
10,496 um2, 44.3 mW. The hold ECO routed clean in its third attempt after
DRT-1231 on two unchanged flops, and then left 52 port endpoints a mode
under +6 ps at FF (worst +3.22 ps), so ``make hold-count`` failed and the
hold sign-off was not run. ``signoff run --release`` was not run.

Run R22
-------

The hold ECO's session reads the constraints before the extraction and with
both corners loaded, so the register from which it counts the port budgets
(``at_mean_arrival``) is not the one that sign-off and ``make hold-count``
take, one corner a session after the extraction, nearest the FF mean. R21's
ECO aimed the port endpoints at +7.5 ps in its own session and left them at
+3.22 ps. Commit f65aa2c measures that register's offset from the FF mean in
the repair session and adds the larger offset and 0.5 ps to the hold
uncertainty at the clock pins of the registers that capture from input
ports::

  hold_eco: port budgets of clk count from a register +6.16 ps off the FF mean in this session
  hold_eco: port budgets of ring_clk count from a register +1.60 ps off the FF mean in this session
  hold_eco: 199 registers on clk capture from input ports, 6.66 ps more hold uncertainty at their clock pins
  hold_eco: 37 registers on ring_clk capture from input ports, 6.66 ps more hold uncertainty at their clock pins
  hold_eco: 809 hold buffers added, 1617 nets to route again (0 had wires)

The check of the mechanism was first run on R22's clock tree database with
estimated wires, where the offset of ``clk`` read +15.01 ps and the probe
endpoint's slack fell by exactly the figure added.

R22 is ``make final`` in a fresh clone at f65aa2c with an empty build folder
at eight threads (route 3,891 s, ECO 1,799 s, hold ECO 3,641 s), then ``make
signoff SIGNOFF_ARGS=--record`` and ``make hold-signoff hold-picture
SIGNOFF_ARGS=--record``. Its ECO gave R20's and R21's lines (setup +18.28 ps
and hold -4.45 ps as routed, the same twin, setup +8.03 ps and hold +4.19 ps
after round 1), and sign-off of ``signoff/nel.toml`` gave R21's figures
(SIGNOFF PASS nel, 28 passed). The hold ECO routed in its second attempt
after DRT-1231 on ``u_export.u_packer.g_write_slot[1].data[149]_reg/SE``, an
unchanged flop. ``signoff run --release`` then passed in the same clone at
ee29990 for ``signoff/nel.toml`` (29 passed, record 20 of 20) and at d70cf7b
for ``signoff/nel_hold.toml`` (30 passed). Those commits add only records.

=====================================  ==================  ==================
``make hold-count``, worst at FF       R21 hold ECO        R22 hold ECO
=====================================  ==================  ==================
worst endpoint                         +3.22 ps            +7.77 ps
endpoints under +6 ps, each mode       52                  0
hold buffers                           --                  809
=====================================  ==================  ==================

Before the hold ECO, R22's database had 225 endpoints a mode under +6 ps at
FF (81 at ports), worst +1.05 ps. After it the port endpoints read +8.9 ps
or more, about 1.4 ps above the repair's aim, so the measured offset
overstates the difference from sign-off by about that much. Its cause was
not measured.
