NAT event logging engine specification
======================================

Design
------

The NAT event logging engine (``nel``) takes one binding event per core cycle
from the NAT pipeline on its west edge and cannot stall it. Every event leaves
the east edge 8 cycles later, unchanged, with a 32-bit log ticket for the HA
sync block. Create and delete events are coalesced per binding in a two-way
d-left table of 512 entries held in eight 128x64 register-file macros. A
read-modify-write pipeline merges each event into its matching entry, a free
slot or the older of its two candidates, and forwards the updates still in
flight for back-to-back events of one binding. An aging scanner
uses the read ports that events leave free to expire idle and long-lived
entries. Closed entries become 32-byte records, which a packer writes as IPFIX
messages into a 16 KB spill buffer of two 256x256 single-port macros. The
buffer drains on a 256-bit AXI4-Stream port. A register ring on its own 200 MHz
clock configures the block and reads its counters. The chip has four NAT
pipelines with one copy of ``nel`` each, and the four copies share one ring.

The block is one flat level, top module ``nel``, with the parameter
``FWD_DEPTH`` (accepted 4 to 8, set to 4). Ports, registers and their timing
are given in the interface specification.

Formats
-------

Event
~~~~~

=========  ==============================================================
Bits       Field
=========  ==============================================================
127:126    kind: 2'b01 create, 2'b10 delete, 2'b00 and 2'b11 other
125:120    reserved, passed through and ignored
119:112    protocol
111:96     VRF
95:64      inside address
63:48      inside port
47:16      outside address
15:0       outside port
=========  ==============================================================

A logged event is a create or a delete that arrives while ``ENABLE`` is 1.
Every other event passes through with ticket code 3 and leaves the table
untouched.

The key is ``{VRF, inside address}`` (``ev[111:64]``, 48 bits) and is the only
input of the hashes. The match tag is ``{VRF, inside address, outside
address}`` (``{ev[111:64], ev[47:16]}``, 80 bits) and is what a hit compares.
Two bindings of one subscriber with different outside addresses therefore
share their two candidate slots but do not merge.

Tick
~~~~

Times in the table are 12-bit ticks taken from the time base ``tb_time``
(32.32 fixed-point seconds). In every cycle ``now = tb_time[p+11:p]`` with
``p = TICK_SHIFT`` (16 to 40, default 28, which gives a tick of 2^-4 s). An age
is the modular difference ``(now - field) mod 4096``. The idle age uses the
last-seen tick and the active age the first-seen tick. Timeouts are 1 to 2047
ticks, and an age of 2048 or more marks an entry overdue (section Aging
scanner).

Table entry
~~~~~~~~~~~

An entry is 128 bits, stored as half 1 (bits 127:64) and half 0 (bits 63:0)
in two macros.

=========  ==============================================================
Bits       Field
=========  ==============================================================
127        valid
126        overdue, set only by the scanner
125:110    VRF
109:78     inside address
77:46      outside address
45:34      first-seen tick
33:22      last-seen tick
21:10      serial
9:5        create count
4:0        delete count
=========  ==============================================================

The serial is the value of a 12-bit counter of opened entries. The counter is
reset to 0, copied into every entry that is opened and then incremented. Side,
index and serial identify an entry among any 4,096 consecutively opened
entries, and with the first-seen tick they let the HA sync block match a
ticket to its record.

Ticket
~~~~~~

=========  ==============================================================
Bits       Field
=========  ==============================================================
31:30      code: 0 merged, 1 inserted in a free slot, 2 inserted with a
           record of the previous occupant, 3 not logged
29         side
28:21      index
20:9       serial of the entry after the event
8:0        first-seen tick of the entry after the event, low 9 bits
=========  ==============================================================

For code 3 every other bit is 0.

Record
~~~~~~

A record is 32 bytes. Byte 0 is sent first, and every field is big-endian as
in IPFIX. On the internal 256-bit record bus byte ``i`` is at bits
``[8i+7:8i]``, the same order as on the export stream.

=========  ==============================================================
Bytes      Field
=========  ==============================================================
0..7       close time, the ``tb_time`` of the slot that closed the entry
8..9       VRF
10..13     inside address
14..17     outside address
18..19     first-seen tick, zero-extended
20..21     last-seen tick, zero-extended
22         create count
23         delete count
24         close reason: 1 idle, 2 active, 3 evicted, 4 count, 5 flush
25         flags: bit 7 side, bit 0 saturated
26         index
27..28     serial, zero-extended
29         ``TICK_SHIFT`` at the close
30..31     zero
=========  ==============================================================

The saturated flag is set when the entry was overdue at its close. Its ticks
may then have wrapped.

Hashes and table
----------------

Each side ``s`` has its own H3 hash of the 48-bit key, 8 bits wide::

    h_s     = seed_s XOR (XOR of Q_s[i] over every i in 0..47 with key[i] = 1)
    Q_s[i]  = bits [31:24] of ((i + 1) * C_s mod 2^32)
    C_0     = 32'h9E3779B1
    C_1     = 32'h85EBCA77
    seed_0  = HASH_SEED[7:0]
    seed_1  = HASH_SEED[15:8]

With fixed constants each hash bit is an XOR tree over the key bits whose
``Q_s[i]`` has that bit set.

The index ``x = h_s`` selects bank ``x[0]`` and row ``x[7:1]`` of side ``s``.
Each side has 2 banks of 128 rows, and each bank is a pair of
``fakeregfile_128x64`` macros (one per half) that share one row address.
Macro ``(s, b, h)`` holds half ``h`` of the entries of side ``s`` with
``x[0] = b``. Every macro has one read port and one write port. An event reads
one bank on each side, which leaves the other bank of each side free for the
scanner. With the two spill buffer macros the block holds ten macros.

Pipeline
--------

The edges count from the capture of event ``n`` in the west port registers at
edge ``n``. ``K = FWD_DEPTH - 4`` is the number of write stages.

==============  =========  ==========================  ======================  ==========================================
Edge            Stage      Registers                   Placed                  Work
==============  =========  ==========================  ======================  ==========================================
n               IN         west port registers         west edge               capture ``ev_i_*`` and ``tb_time``
n+1             HSH        read address per bank,      bank pin channels       two hashes, bank decode, slot and tag
                           slot and tag equalities                             equalities against the events ahead
n+2             MEM        inside the macros           table rows              read address sampled
n+3             RD         read data per bank          bank pin channels       only the banks that were read load
n+4             FWD        entry per side, 2 x 128     spine                   bank select, newest update from the window
n+5             MRG        update, record, ticket      spine                   merge rule, one-cycle loop
n+6 .. n+5+K    WR1..WRK   write data and slot         spine, then channels    carry the write to the macro rows
n+6+K           (write)    inside the macros           table rows              write sampled
n+8             EAST       pass-through registers      east edge               ``ev_o_*``
==============  =========  ==========================  ======================  ==========================================

The event itself travels from IN to EAST through 8 clock-gated stages along
the spine. The ticket joins it at MRG. Behind the write two history stages
(H1, H2) hold each update for two more edges. The scanner guard needs no
stage of its own: it is worked out at FWD against the slots that the write
stages and history already hold (distances 2 to ``FWD_DEPTH``), and at MRG
against the candidate slots of the event just ahead.

The macro read data arrive 218 ps after the edge. This figure comes from the
typical-only macro model and is an estimate. The RD registers are placed at
the macro pins, and the two 128-bit selects at FWD start from registers. Events leave at edge
``n+8`` for every ``FWD_DEPTH``, while the table write lands between
``n+6`` and ``n+10``.

Forwarding window
~~~~~~~~~~~~~~~~~

Event ``n`` reads its two slots at edge ``n+2`` and its update is written at
edge ``n+6+K``. Event ``n+d`` reads at edge ``n+d+2`` and gets the old entry
when ``d+2 <= 6+K``, since a read and a write of one row on one edge return
the old word. The window therefore spans ``d = 1`` to ``4+K``, which gives the
rule ``FWD_DEPTH = K + 4``. Elaboration rejects any ``FWD_DEPTH`` outside 4
to 8. Each depth runs at one event a cycle with the same 8-cycle latency.

The window is filled from three sources, and the newest matching update wins:

* distance 1 by the MRG loop, which merges against the update register of the
  event just ahead,
* distance 2 by a 2:1 override per side at FWD, which takes the MRG register
  when its precomputed slot match and its side bit agree (its side is decided
  only in the cycle before),
* distances 3 to ``FWD_DEPTH`` by a registered one-hot select over WR1..WRK,
  H1 and H2 (``FWD_DEPTH - 2`` sources), fanned out to 128 bits by a buffer
  tree ahead of AND-OR selects.

The slot and tag matches are precomputed at HSH, where both hashes are known.
Because each update writes the tag of its event, the MRG loop holds no
full-width compare. It is a 2:1 select per side, the merge decision and the
entry and record build. The scanner's writes travel the same path and the same
window as event updates.

Merge rule
~~~~~~~~~~

The pipeline must give the same result as processing the events one at a time
in arrival order. For a logged event let ``E_s`` be the entry at ``(s, h_s)``
and ``match_s = E_s.valid & !E_s.overdue & (E_s.tag == event tag)``.

1. Hit. If ``match_0``, side 0 is chosen, else side 1 if ``match_1``. The
   entry takes ``last = now`` and adds 1 to the create or the delete count.
   The ticket code is 0.
2. Free slot. Otherwise side 0 is chosen if ``E_0`` is not valid, else side 1
   if ``E_1`` is not valid. A new entry is opened there with code 1.
3. Eviction. Otherwise the victim is side 0 if ``E_0`` is overdue, else side 1
   if ``E_1`` is overdue, else the side with the larger idle age (side 0 on a
   tie). The victim is closed with reason evicted and the saturated flag equal
   to its overdue bit, and a new entry is opened in its place with code 2.

A hit that would add 1 to a count already at 31 is a count rollover. The entry is closed with
reason count, and a new entry holding this event is opened in the same slot
with a new serial and code 2.

A new entry has valid 1, overdue 0, the event's tag, ``first = last = now``,
the current serial, a create count of 1 for a create (else 0) and a delete
count of 1 for a delete (else 0).

Aging scanner
-------------

Every core cycle is a pipeline slot, whether or not an event arrives. A 9-bit
pointer walks the 512 slots (side ``ptr[8]``, index ``ptr[7:0]``). In slot
``t`` the scanner reads its slot unless the logged event of slot ``t`` reads
the same bank (``h_side[0] == index[0]``). Each read advances the pointer by
one. The decision is taken at MRG, after the event of the same slot.

The scanner rests at slot 0 from the core reset until the first logged event,
and starts in that event's slot. The table cannot hold an entry before then,
and the rule fixes the pointer for the reference model and the testbench. From
then on it runs in every slot, with logging enabled or not, because ``FLUSH``
must empty the table while logging is disabled. Each decision is one of:

1. Guard. No action is taken if a logged event of slots ``t-FWD_DEPTH`` to
   ``t-1`` wrote the same side and index. These are the events whose writes
   land at or after the scanner's read edge. The event wins, and the scanner
   sees the slot again in its next sweep.
2. Expiry. A valid entry is expired if ``FLUSH`` is set, or it is overdue, or
   its idle age is at least ``IDLE_TIMEOUT``, or its active age is at least
   ``ACTIVE_TIMEOUT``, and the record queue has room for two records
   (``rq_room2``). The valid bit is cleared and a record is sent with reason
   flush if ``FLUSH`` is set, else idle if the entry is overdue or idle, else
   active. The saturated flag equals the overdue bit.
3. Overdue. Otherwise a valid entry that is not overdue and whose idle age is
   at least 2048 is marked overdue.

``now`` is the tick of the ``tb_time`` captured in slot ``t``.

The scanner moves only in slots whose logged event leaves its bank free.
Logged events that read the bank of the scanner's slot in every cycle hold it
for as long as they last, so expiry, overdue marking and ``FLUSH`` have no
time bound. Under full load with random keys about half the slots conflict
and a sweep takes about 1 us. With no events it takes 512 ns. The smallest
tick (``TICK_SHIFT`` = 16) is about 15 us. Under such traffic each entry is
therefore visited at each tick value and is marked
overdue when its age first reaches 2048, well before the age wraps at 4096.
This matters while expiry waits for a full buffer. An overdue entry never
matches an event, is the first choice as a victim, and its record carries the
saturated flag.

The scanner writes to a bank that the event of its slot does not read, and
the two writes use different ports.

Export
------

Record queue
~~~~~~~~~~~~

The record queue holds 8 records. In each cycle it takes at most one eviction
or count record from MRG and then one expiry record from the scanner. An
eviction or count record that finds the queue full is dropped and counted as
a dropped record.

The packer takes up to two records a cycle and writes up to two words a cycle,
one on each of two lanes, into write queues of four words for each RAM. With
records waiting, room in the buffer and no commit waiting, it spends
``floor(n/2) + 1`` cycles on a data message of ``n`` = ``MAX_RECORDS``
records, since the cycle of a close also takes the first record of the next
message, which writes no word. A template word takes one lane in a cycle
without a close, and the open data message takes one record on the other.

With a template of ``T`` words (section Export ceiling) after every ``M`` =
``TMPL_INTERVAL_MSGS`` data messages, one record a cycle needs ``(n+1)/n +
T/(n*M)`` spill writes a cycle. Where ``T <= M * (n-1)`` that is at most two,
which the two RAMs take while the writer goes first, and the packer takes at
least one record a cycle. Records at one a cycle then go into the buffer, and
the queue fills only once the buffer is full. Where ``T > M * (n-1)``, that
is at ``MAX_RECORDS`` 1 with a template interval and where a long template
follows every one or two small data messages, the packer takes fewer than
one record a cycle, and records that come faster than it takes them fill the
queue while the buffer has room. At ``MAX_RECORDS`` 1 with a template after
every data message it takes 2 records in 5 cycles with ``T`` = 1 and 1 in 7
with ``T`` = 5, and at ``MAX_RECORDS`` 4 with 32 template words after every
data message 4 in 7. The packer's rate is at or above the export ceiling
(section Export ceiling) at every setting.

The queue sets ``rq_room2`` to 1 when its registered occupancy is at most 4,
and the scanner expires only while ``rq_room2`` is 1.
The expiry record lands one cycle after the decision, when at most two more
records have entered (an eviction record and the expiry record of the slot
before). It therefore meets at most 6 queued records and still fits beside an
eviction record of its own cycle, so expiry records are not lost.

Messages
~~~~~~~~

The packer takes up to two records a cycle from the queue (section Record
queue). A template message that is due at a close starts in the cycle of the
close, behind the closed message, and the next data message opens in the same
cycle behind the template. Otherwise a due template starts in a cycle with no
data message open. The packer writes a template message one word a cycle
from the cycle after its start, and the next data message can open while the
template's words are still queued. A close in the cycle after another close
takes no record while a template word waits, so that the template is not held
back by a run of one-record messages. A data message with ``n``
records has this layout:

==================  ==========================================================
Bytes               Field
==================  ==========================================================
0..1                version, 16'h000a
2..3                length, 20 + 32n
4..7                export time, ``tb_time[63:32]`` at the close
8..11               sequence number, data records in all earlier data
                    messages since the core reset, mod 2^32
12..15              observation domain, ``OBS_DOMAIN`` when the message opens
16..17              set id, ``DATA_SET_ID``
18..19              set length, 4 + 32n
20+32k..51+32k      record k
==================  ==========================================================

The message occupies ``n+1`` words of 32 bytes. Word 0 carries the headers and
the first 12 bytes of record 0. Word ``k+1`` carries the last 20 bytes of
record ``k`` in its bytes 0 to 19 and the first 12 bytes of record ``k+1`` in
bytes 20 to 31, a fixed 20-byte rotation. Bytes beyond the length are zero.

A data message opens with its first record. It closes when it holds
``MAX_RECORDS`` records, or when ``MAX_AGE`` is not 0 and ``256 * MAX_AGE``
core cycles have passed since its first record. Word 0 is held in a register
and written at the close, in the same cycle as the last word.

A template message is a 16-byte message header followed by ``TMPL_WORDS``
words of 32 bits, and its length is ``16 + 4 * TMPL_WORDS``. Word ``j`` is
placed at bytes ``16+4j`` to ``19+4j``, most significant byte first. The words
are sent as written, so they must contain the template set header and the
field specifiers. The sequence number is the count of data records exported so
far, and the export time is ``tb_time[63:32]`` when the packer starts writing
it. A data message opens with its first record, and a template message when
the packer starts it.

A template message is due when ``TMPL_WORDS`` is not 0 and one of these holds:

* none has been sent since the core reset, since ``ENABLE`` changed from 0 to
  1, or since the last applied commit,
* ``TMPL_INTERVAL_MSGS`` is not 0 and that many data messages have closed
  since the last template,
* ``TMPL_INTERVAL_SEC`` is not 0 and ``tb_time[63:32]`` has advanced that many
  seconds since the last template.

It is written at the next message boundary, not inside a data message, and
ahead of the next data message. Each message starts on a word boundary. A
message boundary is a cycle in which no data message is open, or the open one
has reached its close, and the packer has read the last word of the template
message that it writes, if any. A commit that waits for a boundary holds the
start of every message until it has applied.

Spill buffer and drain
~~~~~~~~~~~~~~~~~~~~~~

The spill buffer is a circular buffer of 512 words in two
``fakeram7_256x256`` macros, with even word addresses in RAM 0 and odd ones in
RAM 1. Each RAM does one access a cycle. The writer has priority when the
record queue holds two or more records or a close or a template message is
pending. Otherwise the reader has priority. In either case the other side gets
the other RAM if it needs it. A write and a read proceed in the same cycle
whenever they fall in different RAMs.

The buffer is full when there is no room for the next word. The packer then stops taking records, the queue fills, expiry
waits and evictions drop their records.

``MAX_RECORDS`` is limited to 255. A message is then at most 256 words, half
the buffer, and an open message can always be completed once the drain has
emptied the messages before it.

The drain reads only committed messages, that is, closed and fully written,
in order, one 32-byte beat a cycle. It forms ``exp_tkeep`` and ``exp_tlast``
from the length field in word 0. Its output is a skid buffer, the only logic
that ``exp_tready`` drives.

Export ceiling
~~~~~~~~~~~~~~

A data message of ``n`` records takes ``n+1`` beats, which limits the export
rate to ``n / (n+1)`` records a cycle. At the default ``MAX_RECORDS`` of 46 the
message is 1,492 bytes in 47 beats and the ceiling is 46/47 = 0.979 records a
cycle. With templates enabled every ``M = TMPL_INTERVAL_MSGS`` data messages
add ``T = ceil((16 + 4 * TMPL_WORDS) / 32)`` beats, and the ceiling becomes
``n * M / ((n+1) * M + T)``. One record a cycle is the peak rate. The
saturated testbench run measures the sustained rate against a sign-off goal of
0.95 records a cycle.

The drain shares the spill RAMs with the packer. At one record a cycle the
packer writes one word per record and one more per message, the word 0 held
until the close, so both RAMs are busy in every cycle and the drain loses one
beat per closed message. With ``k`` idle cycles a message the ceiling is
``n / (n+1+k)``, and with ``k`` = 1 it is 46/48 = 0.958 records a cycle, which
still meets the goal. No bound is given on the idle cycles of a message,
because each of them follows a read of the next word that the writer's
priority held off, and a message can meet several of them. The saturate run
of the testbench on the RTL of commit a5c7dbb shows 0.9571 records a cycle,
and at most 2 idle cycles on one message. With templates the packer holds the RAMs
for longer, and the formula above is only an upper limit.

Register ring
-------------

Packets
~~~~~~~

A ring word is ``vld``, ``sop`` and 32 data bits. A packet is a header word
(``sop`` = 1) followed in the next cycle by one data word (``sop`` = 0).

=========  ==============================================================
Bits       Header field
=========  ==============================================================
31:28      node number
27:26      kind: 0 read, 1 write, 2 response, 3 enumerate
25:24      status of a response: 0 ok, 1 retry, 2 and 3 reserved
23:16      tag, returned unchanged in the response
15:0       byte address, word aligned
=========  ==============================================================

A node does not send status 2 or 3. A write whose value the core refuses is
answered ok and reported in ``STATUS[2]``, because the range check is done in
the core domain.

Access protocol
~~~~~~~~~~~~~~~

After a ring reset the master enumerates the ring with a packet of kind 3
whose data word is ``N``. Every node takes ``N[3:0]`` as its number and
forwards the packet with data ``N+1``. A master that sends 0 sees 4 return.
Until it is numbered a node forwards every other packet unchanged and answers
nothing.

A read or write whose node field equals the node's number is replaced in place
by a response packet (kind 2, same node, tag and address) with a status and a
data word, which is the read data or 0.

* A write is answered ok and runs to the core. The node stays busy until the
  handshake completes.
* A read is answered retry and starts. When it completes the node holds the
  data. The next read request for the same address is answered ok with the
  data, which is given out once. Any other request discards held data and is
  handled as new.

The master keeps at most one access outstanding per node and repeats a request
that was answered retry. A node that is busy or whose core is in reset answers
retry and does nothing (interface specification, section Requests that meet).

Packets for other nodes and responses pass through unchanged. A data word that
does not directly follow a header is dropped and an idle word is sent in its
place. A header that is not followed by its data word is dropped and nothing
is done.

An access crosses to the core through a four-phase request and acknowledge,
each through a two-flop synchronizer, with address, data and the write flag
held stable while the request is high. An access takes about 6 ring cycles,
and the node is busy for at most 10 ring cycles after the data word of a
request, at the rated clocks.
Configuration, status and counters live in the core domain.

Resets
------

================  ==================  ======================  ==========================================
Reset             Synchronized        Minimum length          Clears
================  ==================  ======================  ==========================================
``rst_n``         in ``clk``          160 ``clk`` cycles      the table, every register, the counters,
                                                              the serial counter and scanner pointer,
                                                              the record queue, the packer and sequence
                                                              number, the spill pointers, the drain and
                                                              the pass-through stages
``ring_rst_n``    in ``ring_clk``     8 ``ring_clk`` cycles   the node number, the node state and held
                                                              read data, the ring side of the handshake
================  ==================  ======================  ==========================================

Each reset is asynchronous at its pin, passes a two-flop synchronizer in its
own domain and is synchronous inside, because the ASAP7 scan flops have no
asynchronous reset. ``test_mode`` = 1 holds both synchronized resets inactive.

While the synchronized core reset is asserted, a 7-bit row counter clears the
valid bit of every row in 128 cycles. It writes all four banks in parallel
and uses the write mask to change only the valid bit. Open entries are discarded without
records, and messages left in the spill buffer are discarded. The minimum of
160 cycles is the 2-cycle synchronizer, the 128-cycle clear, 15 cycles (three
ring cycles) for the ring domain to see the core in reset, and 15 cycles of
margin. A shorter core reset can leave rows uncleared.

The ring reset leaves the core domain alone. Configuration, counters and
traffic continue. The minimum of 8 ring cycles is 2 for the synchronizer,
about 1 for the core side to see the request fall and drop its acknowledge,
3 for the acknowledge to return through its synchronizer, and 2 of margin.

A ring access that either reset cuts is done fully or not at all. The core
performs a read or write in the one core cycle in which it sees the request,
so a core reset either comes before that cycle and nothing is done, or after
it, and the register then returns to its reset value with all the others. A
ring reset drops the request, and an access that the core has already started
completes in the core domain while its response is lost. After either reset
the master repeats the access.

Clocks and modes
----------------

==============  ==========  ==========  ===========================================
Clock           ``func``    ``shift``   Drives
==============  ==========  ==========  ===========================================
``clk``         1.0 GHz     100 MHz     everything but the ring node
``ring_clk``    200 MHz     100 MHz     ring node and the ring side of the handshake
==============  ==========  ==========  ===========================================

The clocks are asynchronous to each other. The SDC clock names equal the port
names. Three signals cross between them, each through ``nel_sync``: the
access request into the core, the acknowledge into the ring domain, and the
core reset status into the ring domain. Address, write data and read data
cross as buses that are held stable while the handshake qualifies them. In ``func`` both ``scan_en`` and
``test_mode`` are 0. In ``shift`` both are 1.

Clock gating
~~~~~~~~~~~~

``nel_clock_gate`` wraps the ASAP7 integrated clock gate (``ICGx1``, pins ENA,
SE, CLK and GCLK), with SE driven by ``scan_en | test_mode``. Gates are placed
on the pass-through stages, the window history, the per-bank read-data
registers, the record queue and the packer staging registers.

Scan
~~~~

The flow swaps in mux-D scan flops and stitches 8 chains after the floorplan.
Chains 0 to 6 are in ``clk`` and chain 7 is in ``ring_clk``. Chains are
balanced within a domain, never mix domains and never end on the first stage
of a synchronizer. ``scan_in`` and ``scan_out`` are on the west edge, and
``scan_out`` is tied to 0 in the RTL.

Size and floorplan
------------------

Size
~~~~

``FWD_DEPTH`` was chosen from synthesized and placed counts at each depth
(runs P4, P6 and P8 in the run table). Placed instances count standard cells
with taps and end caps, without the ten macros.

=========  ============  ======  ==============  ========  ==============
Depth      Synthesized   Flops   Placed          Taps      Setup WNS at
           cells                 instances                 SS, placed
=========  ============  ======  ==============  ========  ==============
4          58,143        13,354  59,603          4,719     +59.5 ps
6          59,313        13,692  60,909          4,771     +84.5 ps
8          60,810        14,002  62,237          4,771     +58.6 ps
=========  ============  ======  ==============  ========  ==============

Each step of two moves the block by about 1,300 placed instances. Depth 4 is
the nearest to the 50,000 instances of the requirements, so ``FWD_DEPTH`` is
4, which leaves no write stage (K = 0): the MRG register drives the macro write
pins. The block is still 19% over the estimate (10% without taps). The
estimate assumed about 7,000 flops, while the export and control paths hold
more state than that: the 8-deep record queue (2,048 flops), the active and
shadow template words (2,048), the spill write queues and the drain's skid
beats (about 2,700) and the 48-bit counters with their snapshots (about 800).
Each of them serves a stated function, so no function was cut and nothing was
added to reach a size.

The figures are before scan insertion, clock tree and hold repair, which add
to the placed count.

Area account
^^^^^^^^^^^^

The final netlist of run R22 (commit f65aa2c) holds 68,950 standard cells
with 10,496.2 um2 of cell area, of which 13,884 are flops and 267 are clock
gates. These counts leave out the ten macros and the 4,834 taps and end caps,
as sign-off does, while the depth table above counts taps in. Against the
estimate of about 50,000 placed instances with about 7,000 flops, the block
is 38% over in cells and 98% over in flops, and its cell area is 2.3 times
the early estimate of 4,530 um2.

Flops and clock gates are counted with the unit whose hierarchical name they
carry. A register that drives an output of its unit is named after the net in
the level above and is counted with the unit that drives that net. Synthesis
numbers the logic cells without a unit name, so each logic or buffer cell is
counted with the unit whose registers and macros it feeds, and a cell that
feeds only output ports with the unit whose registers drive it. A cell that
feeds several units is counted as shared. The table is written by
``scripts/area_account.py`` from the final netlist.

.. generated by scripts/area_account.py from the final netlist of run R22

================================  ======  ======  ===========  ======  ==============  ============  ==========
Unit                              Cells   Flops   Clock gates  Logic   Repair buffers  Hold buffers  Area (um2)
================================  ======  ======  ===========  ======  ==============  ============  ==========
``u_control (shared)``            6       0       0            0       6               0             0.7
``u_control.u_core_reset_sync``   3       2       0            1       0               0             0.8
``u_control.u_handshake``         2,069   138     0            1,702   229             0             266.7
``u_control.u_node``              639     128     0            400     79              32            93.8
``u_control.u_regs``              7,993   3,084   113          3,948   567             281           1,543.0
``u_control.u_ring_reset``        5       2       0            2       1               0             0.9
``u_export (shared)``             245     0       0            100     145             0             28.0
``u_export.u_drain``              9,834   1,655   0            7,384   793             2             1,386.3
``u_export.u_packer``             17,887  2,975   60           13,034  1,742           76            2,516.3
``u_export.u_queue``              5,832   1,686   32           3,434   624             56            1,034.6
``u_export.u_spill`` (+2 macros)  6,471   560     0            3,846   546             1,519         687.9
``u_forward``                     3,722   850     4            2,597   217             54            601.5
``u_hash``                        493     95      0            386     12              0             70.4
``u_ingress``                     687     193     0            168     186             140           120.1
``u_merge``                       1,317   417     8            625     197             70            240.6
``u_passthru``                    3,438   1,128   33           1,298   808             171           595.5
``u_reset_sync``                  52      2       0            3       47              0             5.7
``u_scanner``                     1,734   405     9            1,068   234             18            274.2
``u_table`` (+8 macros)           2,109   564     8            630     792             115           331.8
(shared between units)            862     0       0            137     365             360           88.5
clock tree                        2,633                                                              549.2
port buffer                       663                                                                48.3
tie                               256                                                                11.2
total                             68,950  13,884  267          40,763  7,590           2,894         10,496.2
================================  ======  ======  ===========  ======  ==============  ============  ==========

The clock tree row holds the trunk, the leaf trees that CTS builds below it,
its dummy loads, the delay buffers that balance it and the macro clock
buffers. The port buffers stand between each port and its register.

Each flow stage adds cells, counted in the stage databases of run R22:

.. generated by scripts/stage_cells.tcl from the stage databases of run R22, do not edit

===========  ==========  =====  ======  ====  ===  ===========  ======  ======
Cells after  Clock tree  Hold   Repair  Port  Tie  Scan enable  Logic   Cells
===========  ==========  =====  ======  ====  ===  ===========  ======  ======
floorplan    0           0      0       0     264  0            59,608  59,872
placement    0           0      7,183   663   256  0            54,755  62,857
clock tree   2,791       0      7,325   663   256  0            54,755  65,790
routing      2,791       2,644  7,511   663   256  0            54,755  68,620
ECO          2,792       2,894  7,590   663   256  0            54,755  68,950
final        2,792       2,894  7,590   663   256  0            54,755  68,950
===========  ==========  =====  ======  ====  ===  ===========  ======  ======

==========  ==========  ======  ======  ====  ===  ===========  ======  ======
Added by    Clock tree  Hold    Repair  Port  Tie  Scan enable  Logic   Cells
==========  ==========  ======  ======  ====  ===  ===========  ======  ======
placement   0           0       +7,183  +663  -8   0            -4,853  +2,985
clock tree  +2,791      0       +142    0     0    0            0       +2,933
routing     0           +2,644  +186    0     0    0            0       +2,830
ECO         +1          +250    +79     0     0    0            0       +330
final       0           0       0       0     0    0            0       0
==========  ==========  ======  ======  ====  ===  ===========  ======  ======

Of the 2,894 hold buffers, 1,519 are counted with ``u_export.u_spill``. The
hold ECO of release 1.2 added 880 more. Run R4 placed 5,610, most of them in front of scan
inputs, before the flow ordered the scan chains by leaf clock net after the
clock tree and left hold repair to the global route and the ECO.

The export path and the register block are far over the estimate, and each
of their large parts serves a stated function:

* ``u_control.u_regs`` holds 2,048 flops for the 32 template words, kept
  twice (active and shadow) so that a template set changes as a whole at a
  message boundary after a commit. Another 715 hold eleven of the counters,
  each 48 bits with a carry and a 16-bit snapshot of its high word for the
  two-word read. The twelfth, the spill high-water mark, needs only 10 bits.
* ``u_export.u_queue`` holds eight records of 209 bits (1,672 flops), in which
  records wait while the packer writes template words beside them or a RAM
  is busy.
* ``u_export.u_packer`` holds eight write queue entries of 264 bits (2,112
  flops), four for each RAM, which let it take two records a cycle, write
  the held first word together with the last word at a close, and write
  template words beside record words that fall on the same RAM.
* ``u_export.u_drain`` holds four 256-bit beats next to the RAMs, which cover
  the reads still in the RAM pipeline, the 256-bit output registers at the
  east edge and the 256-bit skid buffer, the only logic that ``exp_tready``
  drives.

Corrected from these figures, the planned size at ``FWD_DEPTH`` = 4 is:

================================  ==============  ==================
Figure                            Estimate        Run R22
================================  ==============  ==================
flops                             about 7,000     13,884
synthesized cells                                 59,610
placed cells before clock tree                    62,857
clock tree cells                                  2,792
hold buffers                                      2,894
placed cells, final               about 50,000    68,950
placed cells with taps            about 50,000    73,784
cell area                         4,530 um2       10,496 um2
================================  ==============  ==================

Outline
~~~~~~~

The outline is a 2:1 rectangle with a starting utilization of 53%, counting
cells and macros. With a cell area ``A`` the core area is
``(A + 7,833 um2) / 0.53``, where 7,833 um2 is eight 8.36 x 33.6 um table
macros and two 33.25 x 84.0 um buffer macros. The first proposal was about
216 x 108 um, from an early estimate of ``A`` = 4,530 um2.

The outline was fixed at RTL freeze from the synthesized netlist at
``FWD_DEPTH`` = 4 with its scan flops, where ``A`` = 8,907.8 um2. The core
height is a multiple of 2.16 um, where the rows and the macros' M4 pin tracks
line up, and the die margin is 2.16 um at the north and south edges. The side
margins take up the rest of the 2:1 die.

=====================  ==========================  ==============
Outline                Size                        Area
=====================  ==========================  ==============
Die                    259.200 x 129.600 um        33,592.3 um2
Core                   252.180 x 125.280 um        31,593.1 um2
Core origin            (3.510, 2.160) um
Starting utilization   52.99%
=====================  ==========================  ==============

The macro positions below were worked out for the first proposal, and the
floorplan script places the macros by the same rules on the fixed outline.

Macro placement
~~~~~~~~~~~~~~~

All macro signal pins are on the macro's west edge on M4, and M1 to M4 are
blocked over the macro. Macros face each other in pairs (MY on the west, R0 on
the east) across one pin channel, into which both pin edges open.
Positions below are for the 216 x 108 um proposal, measured from the west
edge.

=========================  ==================  ============================================
Macros                     x (um)              Placement
=========================  ==================  ============================================
side 1, bank 0 pair        16 to 48            flush with the north edge, 15 um channel
side 1, bank 1 pair        62 to 94            flush with the north edge, 15 um channel
side 0, bank 0 pair        16 to 48            flush with the south edge, 15 um channel
side 0, bank 1 pair        62 to 94            flush with the south edge, 15 um channel
spill RAM 0 and RAM 1      114 to 202          flush with the south edge, 21 um channel
=========================  ==================  ============================================

The bank channels hold each bank's address, read-data and write registers and
their hold buffers. The spine between the table rows is about 40 um high and
holds FWD, MRG, the scanner and the record queue. The packer sits between the
table and the spill macros, and the spill channel holds the spill write and
read registers. The drain output registers and the pass-through registers
stand in a column at least 14 um wide at the east edge, which the export data
reach over RAM 1 on M5 to M7 with a register at each end. The ring node sits
above the spill macros near the north edge.

The standard-cell rows beside a macro are either 0 or at least 14 um wide, so
every row segment gets tap cells.

The strip between the west edge and the first regfile column (x from 3.5 to
25.1 um, about 2,700 um2) is left to the placer and stays nearly empty. In the
placement of run R4 it held 244 cells with 22 um2 of area. The regfiles of the
first column face east, so every table, hash and forwarding cell is drawn to
the channels and the spine east of them. The only logic with a pull to the
west edge is the event port registers (``in_data``), which stand just east of
the strip between the table rows at x 26 to 49 um. The time-base registers
(``in_time``, ``hsh_time``) follow their 64-bit consumers in the forwarding
window and the packer, and meet their 550 ps input budget there. The strip
holds the clock root, its repeater run on M6 and the escape of the 213 west
pins. The outline is fixed by the 2:1 die, run R4 routed with no overflow and
no router marker, and filling the strip would only lengthen the nets from the
west pins to the spine, so the strip is kept as it is.

Pins and layers
~~~~~~~~~~~~~~~

=======  ======  ==========  ==================================================
Edge     Pins    Layers      Signals
=======  ======  ==========  ==================================================
west     213     M4, M6      events, time base, ``clk``, ``rst_n``, scan
east     452     M4, M6      pass-through and export, over the full edge
north    70      M5          ring, ``ring_clk``, ``ring_rst_n``, east of the
                             side-1 table row
=======  ======  ==========  ==================================================

Signals route on M1 to M7. M8 and M9 carry power only.

Clock tree
----------

The core clock enters on the west edge and runs on M6 to the middle of the
die. From there a balanced tree of equal-length branches (M6 horizontal, M7
vertical) reaches leaf buffers placed about every 30 um, roughly 7 by 4 over
the die, and CTS builds only the leaf level below them. A trunk fed from the
west end alone spreads its tap arrivals by 85 ps or more from west to east,
which would use up the skew target between the west and east port
registers.

Branches cross the 33.6 um table rows over the macros but not the 84 um spill
macros. They run in the spill channel and beside the macros instead. Repeaters
are spaced so that every trunk net meets the clock transition limit at SS.
The expected insertion delay is 270 to 300 ps.

Each macro's clock pins get a buffer of their own on the leaf net, balanced
to run 10 ps ahead of the registers, to cut the hold buffers on the macro
inputs. Skew is reported over the registers alone and with the macro clock
pins included, and both are held to the 80 ps target.

``ring_clk`` has a small local tree near the north edge.

Power grid
----------

M1 and M2 carry the follow-pin rails, M5 and M6 carry straps, and M7 carries
straps sparse enough to leave the clock trunk its tracks. M8 and M9 carry wide
straps and nothing else. M5 straps run over each macro and reach its M4
power pins.

Static IR drop is judged with VDD and VSS feed points on M9, each rail on its
own 50 um grid of bumps, with the VSS grid shifted by 25 um in x and y. This
models a power bump array at 25 um pitch with alternating rails. Each bump
has a 16 um pad and feeds the M9 strap of its rail under the pad, or the
nearest one, at points 2 um apart along the pad. A feed over the full length
of the M9 straps would treat every point of the straps as an ideal supply and
hide the drop along them, and a single point for each bump would put the
whole current of a bump through one point of the thin M9. The IR drop target
is the block's share, measured from these feed points to the cells, because
the drop above them belongs to the chip level and adds to it.

The macros have no power views. They are modelled as 1.5 mW per table macro
and 3 mW per buffer macro, 18 mW in all. The regfile and RAM views carry
placeholder energy tables, which sign-off reads from copies without them, so
that only the modelled power counts. Cell power comes from the activity of
the sustained workload run of the testbench.

Grade and targets
-----------------

The line cards are rated for 15 years at high junction temperature. A script
builds the grade changes from the installed kit at build time, on top of 5%
OCV, and every flow step and sign-off read them through the SDC.

=============================================  ===========================
Grade change                                   Value
=============================================  ===========================
late derate on all cells, SS, setup            4%
late derate on capture clock cells, FF, hold   3%
maximum transition on data nets, SS            150 ps
maximum transition on clock nets, SS           75 ps
clock trunk layers, root to leaf buffers       M6 and M7
=============================================  ===========================

The targets hold at SS (0.63 V, 100 C) with the derates, and hold is also
checked at FF. Port budgets apply in ``func``, with minimum delays of 0.

=============================================  ===========================
Target                                         Value
=============================================  ===========================
setup uncertainty, ``clk``                     30 ps
setup uncertainty, ``ring_clk``                150 ps
hold uncertainty                               8 ps
input delay, ``ev_i_*``                        400 ps
input delay, ``tb_time``                       550 ps
input delay, ``ring_i_*``                      2.5 ns
output delay, ``ev_o_*``                       450 ps
input and output delay, ``exp_*``              550 ps
output delay, ``ring_o_*``                     2.5 ns
core clock skew                                80 ps
core clock insertion delay                     350 ps
clock trunk length on M6 and M7                at least 90%
SLVT cells                                     at most 35% (LVT free)
static IR drop per rail                        3%
=============================================  ===========================

Repair margins
~~~~~~~~~~~~~~

Hold is repaired once after the global route, on the same parasitics on which
the clock trees were balanced, with 5 ps of margin. The ECO on the routed
database then repairs setup to 5 ps and hold to 3 ps against an extraction of
the wires as routed, routes again, extracts again, and repeats until hold is
at least 1.6 ps, in at most three rounds. Each step runs in an OpenROAD session
of its own. The router first keeps every wire that the ECO did not touch.
When it stops on a pin without an access point (DRT-1231), it routes the lost
pins' nets again as well, and if it stops once more, every signal net from the
guides, each time from the same database in a fresh session. In one session,
the attempt after a stop kept the stopped attempt's 418 markers (run R5). On
run R5's database the first attempt stopped on a pin of an unchanged cell in
both rounds of ECO trial E1, the second stopped again in round 1 and routed
clean in round 2, and the full route of round 1 ended with no marker (trial
E1, in the run record Closing runs).

The 1.6 ps floor comes from the ECO applied to the routed database of run R4,
where every hold endpoint within 30 ps of failing (17,798 at FF, 2,058 at SS)
was compared with sign-off's timing. On register paths the ECO's reading was
never above sign-off's, and 0.37 ps or more below it near the worst path. Only
the ring input ports read higher, by up to 1.31 ps at FF and 1.56 ps at SS,
and all of them had 6 ps or more of slack. The floor covers the 1.56 ps. The
repair margin adds to the floor what the full route costs: on run R5's
database hold at FF came out at 0.84 ps after a repair to 2 ps, a loss of
1.16 ps, so the margin is 1.6 + 1.16 rounded up to 3 ps.
