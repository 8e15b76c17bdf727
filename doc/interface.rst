NAT event logging engine interface
==================================

``nel`` is seen through three interfaces on the core clock and one on the ring
clock. Events and the time base enter on the west edge. The pass-through with
its tickets and the export stream leave on the east edge. The register ring
enters and leaves on the north edge. Every output port comes straight from a
register, and every input port is registered right behind its pin. Three
inputs also drive logic in the same cycle. ``ring_i_vld`` and ``ring_i_sop``
feed the ring output registers, because the node decides from the next word on
the pins whether a header leaves, and ``exp_tready`` is the load enable of the
export output registers and of the drain's skid buffer. The
formats of events, tickets, records, messages and ring packets are defined in
the specification, sections Formats, Export and Register ring, and the port
budgets in its section Grade and targets.

Ports
-----

==================  =====  =====  ============  =====  ============================================
Port                Dir    Width  Clock         Edge   Function
==================  =====  =====  ============  =====  ============================================
``clk``             in     1                    west   core clock, 1.0 GHz
``rst_n``           in     1      async         west   core reset, active low
``ev_i_vld``        in     1      ``clk``       west   event valid
``ev_i_data``       in     128    ``clk``       west   event
``tb_time``         in     64     ``clk``       west   time base, 32.32 fixed-point seconds
``test_mode``       in     1      static        west   1 in ``shift``, 0 in ``func``
``scan_en``         in     1      static        west   1 in ``shift``, 0 in ``func``
``scan_in``         in     8                    west   chains 0 to 6 in ``clk``, 7 in ``ring_clk``
``scan_out``        out    8                    west   tied to 0 in the RTL, stitched by the flow
``ev_o_vld``        out    1      ``clk``       east   pass-through valid
``ev_o_data``       out    128    ``clk``       east   event, unchanged
``ev_o_ticket``     out    32     ``clk``       east   log ticket
``exp_tvalid``      out    1      ``clk``       east   export stream valid
``exp_tready``      in     1      ``clk``       east   export stream ready
``exp_tdata``       out    256    ``clk``       east   export data
``exp_tkeep``       out    32     ``clk``       east   byte enables
``exp_tlast``       out    1      ``clk``       east   last beat of a message
``ring_clk``        in     1                    north  ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``      in     1      async         north  ring reset, active low
``ring_i_vld``      in     1      ``ring_clk``  north  ring word valid
``ring_i_sop``      in     1      ``ring_clk``  north  header word of a packet
``ring_i_data``     in     32     ``ring_clk``  north  ring word
``ring_o_vld``      out    1      ``ring_clk``  north  ring word valid
``ring_o_sop``      out    1      ``ring_clk``  north  header word of a packet
``ring_o_data``     out    32     ``ring_clk``  north  ring word
==================  =====  =====  ============  =====  ============================================

The parameter ``FWD_DEPTH`` (4, accepted 4 to 8) changes neither the ports
nor their timing.

Events and pass-through
-----------------------

``ev_i_vld`` qualifies ``ev_i_data`` for one cycle. An event may arrive in
every cycle and there is no back-pressure. ``tb_time`` is sampled at every
edge, with or without an event, and is expected not to decrease.

If ``ev_i_vld`` is high before clock edge ``n``, the event is captured at edge
``n`` and ``ev_o_vld``, ``ev_o_data`` and ``ev_o_ticket`` show it after edge
``n+8``. This latency of 8 cycles holds for every event kind, every
``ENABLE`` setting and every ``FWD_DEPTH``. ``ev_o_data`` equals
``ev_i_data``. In a cycle with ``ev_o_vld`` low, ``ev_o_data`` and
``ev_o_ticket`` carry no meaning.

Export stream
-------------

The export port is an AXI4-Stream master that carries one IPFIX message per
packet, with ``exp_tlast`` on its last beat. The usual AXI4-Stream rules hold.
``exp_tvalid`` does not wait for ``exp_tready``. Once ``exp_tvalid`` is high it
stays high, and ``exp_tdata``, ``exp_tkeep`` and ``exp_tlast`` stay stable,
until the beat is taken at an edge where ``exp_tvalid`` and ``exp_tready`` are
both high. ``exp_tready`` may be low for any number of cycles.

The drain shares the two spill RAMs with the packer, which goes first in the
cases given in the specification (section Spill buffer and drain). A cycle
with ``exp_tready`` high and ``exp_tvalid`` low can therefore fall while a
committed message is in the buffer, inside a message as well as between two
messages. Such an idle cycle falls where the packer takes the RAM that holds
the next word, or in the first 4 cycles after a message is committed to an
empty drain, which is the read latency of the RAMs. No bound is given on the
idle cycles of a message.

Byte ``i`` of a beat is ``exp_tdata[8i+7:8i]`` with its enable
``exp_tkeep[i]``, and byte 0 of the first beat is byte 0 of the message.
``exp_tkeep`` is all ones on every beat but the last, where it marks the bytes
within the message length, contiguous from byte 0. The bytes beyond the length
are zero. The last beat of a data message holds 20 bytes
(``exp_tkeep`` = 32'h000FFFFF). TSTRB, TID, TDEST and TUSER are not used.

A message leaves only after it has closed, and the time from a record to its
beat is not fixed.

Register ring
-------------

``ring_i_*`` is sampled at every rising edge of ``ring_clk``. A word with
``vld`` low is idle, and its ``sop`` and data are ignored. A word present on
``ring_i`` before edge ``k`` leaves on ``ring_o`` after edge ``k+1``, either
unchanged, replaced by a word of a response, or replaced by an idle word when
it is dropped. This node latency of 1 ring cycle holds in every state but the
ring reset. A response takes the two cycles of the request it replaces. The
status field of a request header is ignored.

An access to the core takes about 6 ring cycles, and the node is busy for at
most 10 ring cycles after the data word of a request, at the rated clocks. A
read is answered ok by the first repeat of the request that reaches the node
after that.

Registers
---------

The registers are in the core domain and are reached through the ring. Every
address is a byte address and every register is 32 bits wide. Unused bits read
0. Reset values apply after a core reset.

=================  ====================  ===================================  =======  ======  ==================================
Address            Name                  Bits                                 Reset    Access  Range and use
=================  ====================  ===================================  =======  ======  ==================================
0x000              CTRL                  [0] ENABLE, [1] FLUSH, [2] COMMIT    0        RW      COMMIT reads 0
0x004              STATUS                [0] table empty, [1] commit          1        R       [2] is cleared by a read of
                                         pending, [2] write refused                            STATUS
0x008              TICK_SHIFT            [5:0] tick position ``p``            28       RW      16 to 40, locked (see below)
0x00C              HASH_SEED             [15:0] seeds of side 1 and side 0    0        RW      locked (see below)
0x010              IDLE_TIMEOUT          [10:0] ticks                         960      RW      1 to 2047
0x014              ACTIVE_TIMEOUT        [10:0] ticks                         1920     RW      1 to 2047
0x018              OBS_DOMAIN            [31:0] observation domain            0        RW
0x01C              MAX_RECORDS           [7:0] records per message            46       RW      1 to 255, shadowed
0x020              MAX_AGE               [15:0] units of 256 core cycles      250      RW      0 is no limit, shadowed
0x024              TMPL_INTERVAL_MSGS    [15:0] data messages                 64       RW      0 is never by count, shadowed
0x028              TMPL_INTERVAL_SEC     [15:0] seconds                       0        RW      0 is never by time, shadowed
0x02C              TMPL_WORDS            [5:0] template words                 0        RW      0 to 32, shadowed
0x030              DATA_SET_ID           [15:0] set id of data sets           256      RW      shadowed
0x100 + 4j         TMPL[j], j = 0..31    [31:0] template word j               0        RW      shadowed
0x200 + 8k         CNT[k] low            [31:0] counter bits 31:0             0        R       k = 0 to 11, takes a snapshot
0x204 + 8k         CNT[k] high           [15:0] snapshot bits 47:32           0        R       k = 0 to 11
=================  ====================  ===================================  =======  ======  ==================================

Every other address, an unaligned one included, reads 0.

Writes
~~~~~~

A write carries a 32-bit value. The core refuses a write when the value is
outside the range of the register (any bit set above its field counts as
outside), when the address is read-only or unmapped, or when it targets a
locked register. ``TICK_SHIFT`` and ``HASH_SEED`` are locked unless
``ENABLE`` is 0 and the table is empty. A refused write changes nothing and
sets ``STATUS[2]``, which stays set until ``STATUS`` is read. The ring
response of a write is ok whether or not the core refuses it.

To change a locked register, software clears ``ENABLE``, sets ``FLUSH``,
waits for ``STATUS[0]`` to read 1, writes the register and clears ``FLUSH``.

Control
~~~~~~~

Events are logged while ``ENABLE`` is 1. The scanner rests at slot 0 after a
core reset and starts with the first logged event, in that event's cycle.
While ``FLUSH`` is 1 the scanner expires every valid entry it reads, with
reason flush. ``FLUSH`` stays set
until it is written 0, and new events are still logged if ``ENABLE`` is 1.

The registers marked shadowed are written to shadow copies, and a read
returns the shadow copy. Writing 1 to ``COMMIT`` sets ``STATUS[1]``. At the
next message boundary, which is at once when no data message is open and no
template words are being read, all shadow copies become active together,
``STATUS[1]`` clears and a template message becomes due. Shadow writes made
while a commit is pending go out with that commit. Software waits for
``STATUS[1]`` to read 0 before it starts the next set. Templates are due and
sent whatever ``ENABLE`` is (specification, section Messages).

Counters
~~~~~~~~

The counters are 48 bits wide and wrap. Reading the low word of counter ``k``
takes a snapshot of all 48 bits and returns bits 31:0. Reading the high word of
the same counter next returns bits 47:32 of that snapshot. Any other order
gives no defined high word. Counters 0 to 8 count an event or a scanner
decision within 8 cycles of the edge that captured its slot, and counters 9
and 10 count a message before its first beat leaves.

===  ===================  ===============================================================
k    Counter              Counts
===  ===================  ===============================================================
0    events               every event captured out of reset, logged or not
1    creates              logged creates
2    deletes              logged deletes
3    hits                 events merged into an entry (ticket code 0)
4    inserts              entries opened (ticket codes 1 and 2)
5    evictions            entries closed by eviction or count rollover
6    expiries             entries closed by the scanner
7    records              records taken into the record queue, 0 to 2 a cycle
8    dropped records      eviction and count records lost at a full queue
9    messages             data messages closed
10   templates            template messages written
11   spill high-water     largest number of spill words in use since the reset
===  ===================  ===============================================================

Once the pipeline is idle two sums hold (mod 2^48): creates plus deletes
equals hits plus inserts, and records plus dropped records equals evictions
plus expiries.

Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset.

=======================  =============================================  ===================================
Ports                    Core in reset                                  Ring in reset
=======================  =============================================  ===================================
``ev_i_*``, ``tb_time``  ignored                                        unaffected
``ev_o_vld``             0, and the events in flight are lost           unaffected
``exp_tvalid``           0, and a message cut short has no last beat    unaffected
``exp_tready``           ignored                                        unaffected
``ring_i_*``             requests to the node are answered retry        ignored
``ring_o_*``             normal                                         ``ring_o_vld`` is 0
=======================  =============================================  ===================================

The receiver of the export stream must therefore be reset with the block.

Each synchronized reset falls two or three edges of its own clock after its
pin rises. An input is qualified with the synchronized reset at the edge that
captures it. An event is therefore ignored at the first two ``clk`` edges
after ``rst_n`` rises, may be accepted at the third and is accepted from the
fourth. In the same way a ring word is accepted from the fourth ``ring_clk``
edge after ``ring_rst_n`` rises, at a node that is not yet numbered. After a
core reset the node answers retry until its synchronized copy of the core
reset falls, two or three ring cycles later.

Requests that meet
------------------

The table gives the outcome wherever two requests meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A logged event and the scanner on one table slot
     - The event wins. The scanner takes no action on a slot that a logged
       event of the ``FWD_DEPTH`` slots ahead of its own slot wrote, and sees
       it again in the next sweep.
   * - A logged event and the scanner on one bank
     - The scanner does not read in that slot and its pointer stays.
   * - Two logged events on one slot, up to ``FWD_DEPTH`` cycles apart
     - The later event sees the update of the earlier one, as if the events
       were processed one at a time.
   * - A read and a write of one macro row on one edge
     - The read returns the old word, and the forwarding window supplies the
       update.
   * - An eviction or count record and an expiry record in one cycle
     - Records enter the queue in slot order, the eviction or count record of
       a slot ahead of its expiry record. The scanner expires only when the
       queue has room for both, and an expiry record is not lost.
   * - An eviction or count record and a full queue
     - The record is dropped and counted in dropped records. Records at one
       a cycle fill the queue only once the spill buffer is full, except
       where a template of ``T`` words after every ``M`` data messages of
       ``n`` records gives ``T > M * (n-1)``. There records that come faster
       than the packer takes them can fill the queue while the buffer has
       room (specification, section Record queue).
   * - A spill write and a spill read on one RAM in one cycle
     - The writer goes first when the record queue holds two or more records
       or a close or template message is pending, otherwise the reader. The
       other side uses the other RAM if it needs it.
   * - A full spill buffer and new records
     - The packer stops taking records and expiry waits. Evictions keep
       running and drop their records.
   * - ``exp_tready`` low while a message closes
     - The close is written into the buffer as soon as there is room for it,
       whatever the drain does. The drain holds its beat.
   * - A commit while a data message is open
     - The shadow copies are applied at the next message boundary. The open
       message completes with the old settings, and the template message then
       due goes out ahead of the next data message.
   * - A template message due and a record waiting at a message boundary
     - The template message is written first.
   * - ``MAX_RECORDS`` reached and ``MAX_AGE`` expired in one cycle
     - The message closes once.
   * - A configuration write while events flow
     - The new value takes effect at one core cycle, and the order against
       events is free. An event is logged or not as a whole, and its ticket
       code shows which.
   * - A counter increment and a snapshot in one cycle
     - The order is free. The snapshot holds the count before or after the
       increment.
   * - A ring request to a node busy with an earlier access
     - Answered retry, and nothing is done.
   * - A ring request to a node whose core is in reset
     - Answered retry, and nothing is done. Read data held from before the
       reset are kept, because that read was done in full.
   * - A ring request other than a repeat of the held read
     - The held read data are discarded and the request is handled as new.
   * - A refused write
     - Answered ok. Nothing changes, and ``STATUS[2]`` is set.
   * - A ring access cut by a core reset or a ring reset
     - The access is done fully or not at all, and the master repeats it.
   * - A ring reset that ends between a header and its data word
     - The data word follows no header and is dropped.
   * - An enumerate packet at any node
     - Every node that is out of ring reset takes ``N[3:0]`` as its number,
       whether it is numbered, busy or holding read data, and forwards the
       packet with ``N+1``. An access in flight completes, and its response
       carries the new number.
