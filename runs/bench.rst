Bench, coverage and mutants
===========================

The sign-off command ran the testbench, coverage and mutants on the RTL of
commit d4e702e (``FWD_DEPTH`` = 4) with
``signoff run signoff/nel.toml --only lock,design,bench,coverage,mutants -j 3``.
All twelve bench runs pass. Together they take about 3 s of simulation on one
core, and the bench check took 72 to 121 s with its build on a loaded
machine.

========================  ======================================
Figure                    Value
========================  ======================================
events_per_cycle          1.0000 (workload run)
lost_events               0
seq_gaps                  0
latency_spread            0
records_per_cycle         0.9571 (saturate run, limit 0.95)
coverage                  passes (910 of 911 lines, 436 of 439 branches)
mutants                   pass (28 of 30 and 18 of 20, where 26 and 14 are needed)
========================  ======================================

The saturated run with a full template message after every data message
exports 0.8649 records a cycle, fills the spill buffer and drops its first
record only once the high-water mark is 512 words, as the specification
requires. Without templates the saturated run must drop no record at all.
With a drain that loses one beat per closed message (section Export stream
rule), one record a cycle over its 9,500 cycles leaves about 400 words behind
at the ceiling of 46/48, inside the 512 words of the buffer. The RTL reaches a
high-water mark of 408 words and drops nothing.

Overdue entries
---------------

The scanner run holds the case ``scan_overdue``, which the reference model
generates and the bench compares ticket by ticket, record by record and beat
by beat. ``exp_tready`` stays low until the spill buffer and the record queue
are full. The time base holds one tick value in each phase (``TICK_SHIFT`` =
16), so ten entries reach an idle age of 2,110 ticks or more while the
scanner finds no room, and are marked overdue. The case then checks that an
event does not merge into an overdue entry, that an overdue entry on side 0
is evicted before an older overdue entry on side 1, and that every record of
an overdue entry carries the saturated flag. The expected files hold wherever
the queue runs out of room among the 95 entries that fill the buffer, and
however long it takes to regain room after ``exp_tready`` rises. The
generator checks 428 such schedules.

The case was seen to fail once on a bad input: with the saturated flag
cleared in one expected record, the run reported
``record 560 is 000010d301dc0101..., expected 000010d301dc0001...`` and
``BENCH FAIL``.

Survivors
---------

Five mutants survived the draw of the previous bench. One is now caught, and
the other four change nothing that the ports can show under the
specification.

========================================  =========================  ==========================================
Mutant                                    Outcome                    Reason
========================================  =========================  ==========================================
clock of the shadow gate of template      survives, no check from    the word is captured half a cycle early,
word 5 inverted (13)                      the specification          which shows only when a write meets a
                                                                     commit's message boundary in one cycle
test enable of the read gate of table     survives, equivalent       the read-data register reloads the value
side 0 bank 0 inverted (20)                                          it already holds, so only power changes
expiry admitted at seven queued records   survives, equivalent       an expiry record never meets more than
beside an eviction (101)                                             six queued records
pending close counts the whole even       caught by the saturate     commits wait for an empty write queue,
write queue (103)                         run                        the export slows and records are dropped
read enable of table side 1 bank 1        survives, equivalent       the extra read in the first reset cycle
left out of reset (107)                                              is never loaded or used
========================================  =========================  ==========================================

Mutant 13 clocks the shadow word of ``TMPL[5]`` on the falling edge, so the
word takes its new value half a cycle before the original does. The word is
read by a ring read of ``TMPL[5]``, which can never share a cycle with the
write, and by the copy into the active word at the message boundary of a
commit. The two designs differ only when the core performs a ``TMPL[5]``
write in the very cycle of that boundary. The original leaves the new value
for the next commit and the mutant sends it with this one. The order of a
configuration write against traffic is free (interface specification,
section Requests that meet), and the core cycle of a ring write is not
visible at the ports, so no check from the specification can separate them.

Mutant 20 holds the read gate of one table bank open. The macro's read data
change only at an edge where it reads, and the bank's data register loads
them in the next cycle. With the gate open the register loads the same value
then and reloads it unchanged in every later cycle. The two differ only after
a core reset has cancelled the load of a read in flight, and the next read of
that bank overwrites the register before an event or a scanner read uses it.
The extra clock power cannot be seen at the ports, and the bench may not
reach inside the design.

Mutant 101 admits an expiry record at seven queued records beside an
eviction. The scanner expires only while ``rq_room2`` is 1, which the queue
registers as an occupancy of at most 4, and the record lands one cycle later
after at most two more records. An expiry record therefore meets at most six
queued records, and the branch for seven is never taken. An occupancy of 6
for ``rq_room2`` would let an expiry record meet a full queue and be lost, so
the specification now gives the RTL's limit of 4 (section Record queue).

Mutant 107 takes the reset off the read enable of one table bank. In the
first cycle of a core reset a logged event or a scanner read still in flight
can set it, and the bank's macros read one row. The data register of the bank
loads only after a read that the reset has not cancelled, and every later use
of the bank follows a read of its own, so the extra read reaches no output.
From the second reset cycle on the enable is 0 in both designs.

Pending close and the even write queue
--------------------------------------

The packer commits a closed message once the words queued up to its close
have reached the spill RAMs. ``pend_even`` holds the even-address words of
the close still in the write queue and falls with each write grant. Mutant
103 loads it with the whole even write queue in every cycle, so a commit
waits until that queue is empty at a clock edge, words of later messages
included. It never commits earlier, because the words of the close are the
oldest in the queue. It cannot hang either, because an uncommitted message
gives the drain nothing to read, the writer then gets both RAMs and the
queue of three words empties within a few cycles. Every message keeps its
bytes and its place in the stream, and only its beats leave later.

Under one record a cycle the even queue is seldom empty at an edge, so the
drain often runs dry between messages. The saturate run shows the effect at
the ports. The idle cycles were counted by a probe in a copy of the bench and
are not part of the committed bench.

===========================================  ==========  ==========
Saturate run                                 RTL         Mutant 103
===========================================  ==========  ==========
records a cycle                              0.9571      0.9379
records dropped                              0           55
spill high-water (words)                     408         512
idle cycles with ``exp_tready`` high         177         334
(8,000-cycle window, 166 and 163 messages)
===========================================  ==========  ==========

The no-drop rule of the saturate run now fails the mutant
(``saturate: 55 records dropped at one record a cycle (high-water 512)``),
and the sign-off draw counts it as caught.

The RTL itself leaves about one idle cycle a message in the saturated
window, 177 in 8,000 cycles, while hundreds of committed words wait. The
next section gives the cause and the rule that the bench now checks.

Export stream rule
------------------

The interface specification asked for one beat in every cycle while
``exp_tready`` is high and a committed message is in the buffer. A probe in a
copy of the bench printed the export ports and the drain, spill and packer
state in every cycle of the saturate run (``+test=saturate``) on the RTL of
commit 22a40a6. A typical close reads as follows, where ``cf`` is
``close_fire``, ``wg`` the write grants (odd, even), ``pv`` the pending
commit, ``rn`` and ``rf`` the near and far reads and ``cp`` the commit
pointer::

    cycle  tvalid tready tlast  cf  wg  pv  rn rf  read_ptr  cp
    2067   1      1      0      1   01  0   1  0   41        57
    2068   1      1      0      0   11  1   0  0   42        57
    2069   1      1      0      0   10  1   1  0   42        57
    2070   1      1      0      0   11  1   0  0   43        57
    2071   1      1      0      0   00  0   1  1   43        104
    2072   1      1      0      0   01  0   1  0   45        104
    2073   1      1      0      0   10  0   1  0   46        104
    2074   0      1      0      0   01  0   1  0   47        104
    2075   1      1      0      0   10  0   1  0   48        104

The close queues word 0 and the last word of its message at once. While its
commit waits, the packer has write priority and takes both RAMs twice
(cycles 2068 and 2070), so the drain reads nothing in those cycles. Once the
commit lands, the drain reads both words of its window in one cycle (2071)
and wins back one of the two reads. The net loss of one read reaches the
port 3 cycles later as the idle cycle at 2074, inside the message being
drained. In the 8,000-cycle window the probe counted 348 cycles with both
RAMs written, 2 for each of the 174 closes, and 171 cycles with two reads.

This is the arbitration that the specification gives (section Spill buffer
and drain) and not a defect. At one record a cycle the packer writes one
word per record and one more per message, and the drain needs one RAM access
per beat, so the two RAMs are busy in every cycle and one side must yield.
The RTL was not changed.

The idle cycle falls wherever the read stream is at that moment. Of the 177
idle cycles in the window, 173 fell inside a message, 3 between two messages
while committed words waited and one in the message cut by the end of the
window. 159 messages had one idle cycle and 7 had two. Closes are at least
``n`` cycles apart at one record a cycle and each costs the drain one beat.
A message of ``n+1`` beats drained in ``n+1+k`` cycles therefore meets at
most two closes while ``n+1+k`` is below ``2n``, which holds for ``k`` = 2
and ``n`` of 4 or more. The two-idle messages come
about once in 23, as the drain slips 2 cycles a message against the closes.
The bound was argued for eviction records at one a cycle. The buffer-full
run, which adds expiry records, stays at 2 as well, but that load was not
argued. With template messages the packer holds its priority while it builds
the template and while it catches up with the queue, and the probe saw up to
12 idle cycles in a data message of the saturate run with templates and 5 in
a message of 6 beats in the ring runs. The interface specification therefore
gives the bound of 2 only while ``TMPL_WORDS`` is 0 and ``MAX_RECORDS`` is at
least 4 (section Export stream), and the ceiling becomes 46/48
(specification, section Export ceiling).

The commit is internal, so the bench judges a committed message from the
ports in two ways. Inside a message, from its first beat to its last, the
message is committed by definition. Between messages, only the saturate run
without templates judges it, from the eviction tickets. There a closed
message must wait once the tickets of 16 cycles earlier show more than
``MAX_RECORDS`` + 8 eviction records beyond those already exported, since
the open message holds at most ``MAX_RECORDS`` and the queue 8. The 16
cycles cover the close, the commit and the 4 cycles of read latency. The
bench counts every idle cycle with ``exp_tready`` high, places it by cycle
and beat, and fails a message with more than 2 while the bound applies::

    export: 187 idle cycles with exp_tready high inside messages, 4498 between them
    export: 3 while a closed message waited, at most 2 on one message

The patch ``tests/faults/export_idle.patch`` holds the second beat of every
message in the drain for one cycle. It was applied to the RTL in a copy and
the bench was run on it. The buffer-full run, which the previous bench
passed on the patch, now fails with
``export: 3 idle cycles on the message ending at cycle 7408, from cycle 7360
after 1 beats`` and ``BENCH FAIL``, and the saturate run fails with the same
message at cycle 1401. Without the patch both runs pass. The patch also
drops 81 records in the saturate run. Once records are dropped, the ticket
count overstates what waits, so the judgement between messages is sound only
in a run that drops nothing, as the saturate run must.

==================================  =====================  ==========================
Saturate run                        Before                 After
==================================  =====================  ==========================
records a cycle                     0.9571                 0.9571
idle cycles inside messages         not checked            187, at most 2 a message
idle cycles between messages        not checked            3 judged waiting, checked
fault, buffer-full run              passes                 fails (4 errors)
fault, saturate run                 fails (81 dropped)     fails (101 errors)
==================================  =====================  ==========================

With the check in place, ``signoff run signoff/nel.toml --only bench`` on
the tree of commit 07b416d with these changes passes all twelve runs in 51 s,
with 2.9 s of simulation in all and the same figures as before. The mutant
draw (``--only mutants``) still catches 28 of 30 and 18 of 20, with the same
survivors 13, 20, 101 and 107.

Not checked: idle cycles between messages in every run other than the
saturate run without templates, and every message while a template is in
force, which are counted but held to no bound.

Record queue bound
------------------

A probe in a copy of the bench recorded the registered occupancy of the
record queue at every expiry decision and when each expiry record landed.

========================  ====================  =====================  ==================
Run                       decisions at 4        highest met            queue maximum
========================  ====================  =====================  ==================
scanner                   1                     4                      5
buffer_full               81                    6                      8
ring                      16                    6                      6
ring, ``ring_ps`` 3300    23                    5                      5
========================  ====================  =====================  ==================

The other runs make no expiry at an occupancy of 4. The buffer-full run
reaches the bound most often, and its expiry records meet 6 queued records,
the worst case of the argument for mutant 101. The occupancy is not visible
at the ports, so the bound is seen by the probe only. That no expiry record
is lost is checked at the ports by the existing counter comparison, which
holds the expiries counter (every scanner expiry) to the number of expiry
records exported in the saturate, buffer-full, ring and reset runs.

Bursts faster than the packer
-----------------------------

Two probes ran on the RTL of commit a5c7dbb, which commit cecbb18 keeps. They
are not part of the testbench or of sign-off, and their sources are not kept.

The first drives ``nel_packer`` alone, with 8 records always in the queue,
every write granted and the buffer kept near empty, and counts the records
taken in 20,000 cycles after 2,000. It ran 1,071 settings: ``MAX_RECORDS`` 1
to 8, 11 to 16, 24, 46 and 255, ``TMPL_WORDS`` 0, 1, 4, 5, 12, 13, 28, 29 and
32, and ``TMPL_INTERVAL_MSGS`` 0, 1, 2, 3, 5, 8 and 16. Every count is the one
that the cycle counts of the specification (section Record queue) give, to
within the part of a period cut by the window's ends, and none is below the
export ceiling of its setting.

The second is a copy of the bench with one run added. From reset it sets
``MAX_AGE`` 1, ``IDLE_TIMEOUT`` and ``ACTIVE_TIMEOUT`` 2047, ``exp_tready`` at 1
and the settings below, then ``CTRL`` = ``ENABLE`` | ``COMMIT``. Two events
of one subscriber fill both candidate slots. Then come six bursts of ``L``
events of that subscriber, one a cycle and 3,000 cycles apart, each event with
a new outside address, so that each gives one eviction record. The counters
are read at the end.

=============  ==========  ==================  ===========  ====  ===========  ==========
MAX_RECORDS    TMPL_WORDS  TMPL_INTERVAL_MSGS  Packer rate  L     Dropped      High-water
=============  ==========  ==================  ===========  ====  ===========  ==========
1              0           0                   1/2          8     0 of 48      16
1              0           0                   1/2          16    6 of 96      30
1              0           0                   1/2          39    78 of 234    52
1              32          1                   1/7          24    72 of 144    15
2              32          1                   1/4          27    72 of 162    21
4              32          1                   4/9          28    42 of 168    23
12             32          1                   12/13        60    18 of 360    54
4              32          5                   20/21        200   48 of 1200   178
5              32          4                   20/21        200   48 of 1200   161
2              0           0                   1            200   0 of 1200    300
3              0           0                   1            200   0 of 1200    138
4              32          6                   1            200   0 of 1200    191
5              32          5                   1            200   0 of 1200    162
6              32          3                   1            200   0 of 1200    182
13             32          1                   1            200   0 of 1200    191
4              4           3                   12/11        200   0 of 1200    139
8              4           1                   8/7          200   0 of 1200    108
24             32          1                   24/19        200   0 of 1200    119
46             32          1                   23/15        200   0 of 1200    99
=============  ==========  ==================  ===========  ====  ===========  ==========

The packer rate is the specification's, in records a cycle, and the
high-water mark is in spill words. Every burst of 16 events or more at a rate
below one drops records while the buffer has room (a high-water mark of 178
words at most), and no setting with a rate of one or more drops any in bursts
of 200. A trace of the first bursts at ``MAX_RECORDS`` 12 shows why a burst of
60 already drops: the queue swings from 2 to 8 records in each period, since
the close and the template message take 7 cycles in which the packer takes
one record, so it meets a full queue once a period.

Not run: gate-level simulation, equivalence and the other sign-off checks,
which need the routed layout.
