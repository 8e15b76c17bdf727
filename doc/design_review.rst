NAT event logging engine design review
======================================

The plan was reviewed in two rounds by reviewers who had no part in it. Each
finding was shown with a failing case and fixed in the specification, and none
relaxes a requirement. Findings R1 to R10 come from the first round and S1 to
S6 from the second, which checked the fixed plan. Findings G1 to G11 come from
the gate-level and layout runs R4 to R8, G12 to G15 from the hand-off of
release 1.0, G16 from the hand-off of release 1.0.1, G17 and G18 from
the hand-off of release 1.1, G19 to G22 from cases at the ports of
release 1.1.1, and G23 from run R18. G1 to G18 and G23 are fixed in the
specifications, the testbench, the constraints, the flow or the project's
scripts, with the RTL unchanged, and G19 to G22 in the RTL of release 1.2. A covering test named as a word is a testbench run
(``+test=NAME``). The status column is filled in when the covering run passes,
and says "not run" until then.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The scanner guard ignored an update whose write landed on the same edge
       as the scanner's read. The scanner expired the entry from stale data,
       losing the event's counts or exporting an evicted occupant twice.
     - high
     - The guard covers every logged event whose write lands at or after the
       scanner's read edge, by comparing the scanned slot with the slots held
       in the write stages and history and with the event just ahead.
     - scanner at ``FWD_DEPTH`` 4, and the guard case at 6 and 8
       (``tests/run_depths.sh``), with ``FLUSH`` set
     - passes
   * - R2
     - Reset did not clear the table. Random valid bits after power-up were
       evicted or expired as records with random keys, and the merge decision
       was unknown in four-state simulation.
     - high
     - While the core reset is asserted a row counter clears the valid bit of
       every row in 128 cycles. The core reset lasts at least 160 cycles.
     - resets, and the four-state run on the RTL (``scripts/four_state.sh``)
       and on the final netlist of run R4 (``scripts/four_state.sh --netlist
       build/nel/6_final.v``)
     - passes
   * - R3
     - A node busy with a four-phase access lost the requests that arrived
       meanwhile, and a node whose core was in reset did not answer.
     - high
     - Every request is replaced by a response: data, ok, or retry when the
       node is busy or its core is in reset. The master keeps one access
       outstanding per node.
     - ring
     - passes
   * - R4
     - Packets were framed by position only. A header lost at the end of a
       ring reset made its data word a header, which could write any register
       of another copy.
     - high
     - A start-of-packet bit frames every packet and a data word without its
       header is dropped. A ring reset clears the node number, and an
       unnumbered node only forwards.
     - ring, resets
     - passes
   * - R5
     - A template rewrite spans many messages, so a template set went out with
       old and new words mixed. A tick-size change made every stored tick
       wrong and expired most entries at the next sweep.
     - medium
     - Template words and message limits are shadowed and applied together at
       a message boundary after a commit. ``TICK_SHIFT`` and ``HASH_SEED`` are
       refused unless logging is off and the table is empty.
     - messages, ring
     - passes
   * - R6
     - A template set inside a data message moved the data set header beyond
       the held first word. A message closed by age then carried a wrong set
       length.
     - high
     - Templates go in template-only messages. Records in a data message
       always start at byte 20, a fixed 20-byte rotation.
     - messages
     - passes
   * - R7
     - The forwarding select for the update two events ahead could not be
       registered, because that update's side is decided one cycle before. Two
       keys sharing a slot could be inserted twice or lose a delete.
     - high
     - Distances 3 to ``FWD_DEPTH`` use a registered one-hot select. A 2:1
       override per side takes the MRG register at distance 2 when its slot
       match and side agree.
     - forwarding, at every distance from 1 to ``FWD_DEPTH`` + 1
     - passes
   * - R8
     - With one eviction per event the packer needed 47 writes for 46 records
       but had one write a cycle. The 4-deep queue overflowed with the buffer
       nearly empty, and the scanner could not expire anything.
     - high
     - The held first word and the last word are written in one cycle at a
       close, and the writer gets priority while it has a backlog (revised by
       S2 and S3).
     - saturate
     - passes
   * - R9
     - A clock trunk fed from the west end alone spread its tap arrivals by
       85 ps or more, beyond the 80 ps skew allowed between the west and east
       port registers.
     - high
     - The trunk runs on M6 to the middle of the die and branches in a
       balanced M6 and M7 tree. Skew is reported over the registers and with
       the macro clock pins.
     - ``scripts/clock_report.tcl`` and the sign-off ``clocks`` check on the
       final layout (run R4: 68.9 ps over the registers and with the macro
       clock pins, port skew 15.7 ps)
     - passes
   * - R10
     - Every message adds 20 header bytes, so the export cannot carry one
       record a cycle. A 1,492-byte message carries 46 records in 47 beats.
     - medium
     - The specification states the ceiling of 0.979 records a cycle and
       reads one record a cycle as the peak. The saturated run is held to
       0.95.
     - saturate, workload
     - passes
   * - S1
     - Two bindings of one subscriber with different outside addresses hit the
       same entry. Their counts merged and one outside address was lost from
       the log.
     - high
     - The outside address joins the hit compare (80-bit tag), while the hash
       stays on the 48-bit key.
     - outside_address
     - passes
   * - S2
     - Under sustained evictions the queue always held a backlog, so the
       writer took both spill RAMs in each cycle and the drain could not read. The
       buffer filled and records were dropped.
     - high
     - The writer has priority only with a backlog or a pending close, and
       each side uses the RAM that the other does not need.
     - saturate, buffer_full
     - passes
   * - S3
     - While the packer wrote a template message, records overflowed the
       record queue although the buffer had room, and the lost records were
       not counted.
     - high
     - The queue is 8 deep and every lost record is counted in dropped
       records. The packer writes template words on one lane beside the
       records of an open message, and the cycle of a close takes the next
       message's first record, so it takes at least one record a cycle
       wherever that needs at most two spill writes a cycle (``T <= M *
       (n-1)``, specification, section Record queue).
     - saturate with templates (``+test=saturate +templates``), messages,
       and buffer_full for a template after every data message (G19) and for
       bursts of eviction records at one a cycle at ``MAX_RECORDS`` 1
       without templates and at ``MAX_RECORDS`` 4 with 32 template words
       after every second data message
     - passes; where ``T > M * (n-1)`` bursts faster than the packer still
       drop records while the buffer has room, and no testbench run makes
       such bursts
   * - S4
     - A slot can be closed and reopened more than once within one tick, so
       side, index and first-seen tick in a ticket did not identify one record.
     - medium
     - A 12-bit serial number of opened entries is kept in the entry and
       carried in the ticket and the record. The entry was rebudgeted with
       12-bit ticks to make room.
     - workload, saturate
     - passes
   * - S5
     - A message limit larger than the spill buffer meant that an open message
       could not be completed, and export stopped.
     - high
     - ``MAX_RECORDS`` is limited to 1 to 255 (a message is at most 256 words,
       half the buffer) and ``TMPL_WORDS`` to 0 to 32. The ring refuses other
       values.
     - messages, ring
     - passes
   * - S6
     - While expiry waited for a full buffer, entry ages kept growing and
       wrapped, so old entries looked young and carried wrong ticks.
     - high
     - The scanner marks an entry overdue at age 2048. An overdue entry never
       matches, is evicted first, and its record is flagged saturated.
     - buffer_full, and scanner with the case ``scan_overdue``, compared
       record by record with the reference model
     - passes
   * - G1
     - The four-state run failed on the synthesized and the final netlist of
       run R4. The clear counter has no reset, so in simulation it stayed
       unknown, the clear wrote no row and the valid bits read unknown.
       ``exp_tvalid``, ``exp_tlast`` and ``exp_tkeep`` were unknown from
       337.5 ns on.
     - low
     - The RTL is unchanged, because the silicon clears every row from any
       start of the counter. No reset of the counter can help in four-state
       simulation. Under a reset held from power-up a register that becomes
       defined stays constant, so no walk can start, and a synchronous clear
       of the counter in the first reset cycle left the same three outputs
       unknown. The four-state testbench starts the counter at a random row
       and holds it for the first four edges.
     - the four-state run on the final netlist of run R4, which fails with a
       100-cycle reset
     - passes
   * - G2
     - The ECO repaired hold against the extracted wires of the routed
       database and then routed every signal net again, so its repair was
       judged on wires that no longer existed. Sign-off read -3.7 ps of hold
       at FF on two scan inputs in run R4.
     - medium
     - The ECO routes first only the nets that it created or whose pins
       moved, each step in a session of its own, extracts again after each
       round, and repeats until hold is at least 1.6 ps, the largest amount
       by which its timing read above sign-off's. Where the router stops on a
       lost access point it routes the lost pins' nets again, and then every
       net, each from the same database in a fresh session.
     - sign-off ``slack`` after the ECO of runs R4 and R6, and the ECO trial
       E1 on run R5's database
     - passes on R6 (hold +3.2 ps at FF, 0 markers, routed in the first
       attempt in both rounds) and in E1 (0 markers after the full route)
   * - G3
     - Run R4 placed 5,610 hold buffers, 3,471 of them in front of a scan
       input. The chains were stitched by location before the clock tree, so
       consecutive flops sat under leaves with different arrivals, and hold
       was repaired on placement estimates against skews that the routed tree
       does not have.
     - medium
     - The chains are ordered again after the tree, by leaf clock net and
       arrival, and hold is repaired once after the global route.
     - stage cell count of run R5
     - passes (2,353 hold buffers at routing, 535 at scan inputs)
   * - G4
     - The clock insertion delay was 366.9 ps at SS against 350 ps in run R4.
       Every gated tree ran through the leaf buffer and a gate buffer in
       series, and the trees, balanced on placement estimates, moved apart by
       up to 34 ps once extracted.
     - medium
     - The gates of a leaf are fed beside the leaf buffer from a gate feed of
       their own, the gates are x3, and the trees are balanced on
       global-route parasitics.
     - clock report of run R5's routed database
     - passes (332.2 ps)
   * - G5
     - The input of the trunk's centre buffer, at the end of a 125 um M6 run
       from the root at the west edge, reached 83.1 ps of slew at SS against
       75 ps in run R4.
     - medium
     - A repeater stands halfway along the run.
     - clock report of run R5's routed database
     - passes (67.4 ps)
   * - G6
     - One register clock pin reached 60.5 ps of slew at TT against 60 ps in
       run R4, on a leaf whose registers spread over 48 um.
     - low
     - The tree builder's sink clusters are kept to 35 um, and every leaf
       net of registers over 40 um is split in two with a copy of its buffer
       (since 979a1b7).
     - clock report and sign-off ``clocks`` of run R6's final database, and
       the clock report of R7's and R8's routed databases
     - passes: 44.4 ps at TT in run R10 (sign-off, 0 of 13,354 pins over 60
       ps), with the split taking the nets that hold a dummy load of the tree
       builder (since 93440e5). R9, without that, reached 62.3 ps
   * - G7
     - In shift mode the clock report found no arrival at the 8,401 registers
       behind clock gates whose test enable is held at 1, and passed.
     - medium
     - The report traces the gates in shift mode and fails when a clock pin
       has no arrival or lies off the clock trees.
     - clock report of run R5's routed database, and a database with one
       clock pin cut, which fails
     - passes (13,372 clock pins in both modes)
   * - G8
     - The hand-off Liberty of run R4 carried neither the OCV derates nor the
       grade, because the model writer sets every derate aside, so the chip
       would read the block's port timing up to 46 ps optimistic at SS.
     - high
     - The views script puts the block's own port timing, with every derate
       in force, into each model, and a view check compares the models and
       the LEF with the design.
     - view check of the views rebuilt from run R4 and of run R6's views,
       and R4's ungraded model, which fails
     - passes on R4 and R6
   * - G9
     - The scan chains, ordered again after the clock tree, had their end
       moved to the new last flop at the input of the first buffer towards
       ``scan_out``. In seven chains that buffer also fed the function, so
       run R6's netlist differed from the RTL in 26 registers' next states,
       and every gate-level bench run and the four-state netlist run failed.
     - high
     - Only the pin that starts the run of buffers serving ``scan_out`` alone
       moves.
     - sign-off ``equiv``, ``rtl`` and ``gatesim``, and the four-state run on
       the final netlist
     - passes in runs R9 and R10 (sign-off ``equiv``, ``rtl`` and
       ``gatesim``, and the four-state run on the final netlist)
   * - G10
     - The clock trees were balanced where their cells stood after the tree
       stage, and the legalisations around the later repairs moved 1,294 of
       2,997 clock tree cells. In run R6 a padded tree of three registers
       became the latest (insertion delay 355.6 ps at SS), and a register
       hung from the first level of its leaf tree set the skew (94.5 ps).
     - medium
     - The clock tree cells are fixed once balanced, and a register more
       than two delay steps early gets delay buffers of its own.
     - clock report of the routed and the final database
     - passes on R7's and R8's routed databases (skew 62.1 and 58.1 ps,
       insertion delay 340.3 and 335.6 ps at SS) and on run R10's final
       database (58.2 and 340.1 ps)
   * - G11
     - Four vertical trunk runs lay under M7 power straps, where M7 has no
       track, and the router took them to M5: 89.8% of the trunk on M6 and
       M7 in run R8, against at least 90%.
     - medium
     - Trunk and gate buffers stand 0.7 um clear of the M7 straps, a VDD and
       VSS pair counting as one band (since e60513c).
     - clock report of the routed and the final database
     - passes with little margin: 91.6% in run R10. R9, cleared of single
       straps only, put 89.2% there. The global router moves a clock edge
       below the layer range wherever the range has no room when the layers
       are assigned. A non-default rule of double spacing on the trunk kept
       97.5% on M6 and M7 in run R11, but raised the gate feed pins to
       78.9 ps, and was left out

   * - G12
     - The interface specification asked for one export beat in every cycle
       while ``exp_tready`` is high and a committed message is in the
       buffer. At one record a cycle the close of each message takes both
       spill RAMs twice while its commit waits, and the saturate run left
       177 idle cycles in 8,000 (166 messages), 159 messages with one and 7
       with two. The bench held the stream only to a no-drop margin.
     - medium
     - The arbitration is as designed and the RTL is unchanged. The
       specification gives the ceiling of 46/48 and the interface
       specification no bound on the idle cycles of a message, because a
       message can meet more than two reads that the writer's priority holds
       off (3 and 4 idle cycles at ``MAX_RECORDS`` 6 and about 0.77 eviction
       records a cycle). The bench holds its own runs without templates to 2
       idle cycles a message.
     - saturate (goal of 0.95 records a cycle), every bench run at the
       bench's limit, and the fault of a drain that idles once more in each
       message, which fails ``+test=buffer_full``
     - passes in runs R12 and R13 (sign-off ``bench`` and ``faults``)
   * - G13
     - The specification let the scanner expire at a registered queue
       occupancy of 6, where an expiry record could meet a full queue and
       be lost. The RTL expires at 4 at most.
     - medium
     - The specification gives the RTL's bound of 4 and the argument that an
       expiry record meets at most 6 queued records.
     - buffer_full, which makes 81 expiry decisions at an occupancy of 4
       (probe), and the expiry count compared with the exported expiry
       records in saturate, buffer_full, ring and resets
     - passes in runs R12 and R13 (sign-off ``bench``); the occupancy is
       seen by the probe only
   * - G14
     - No constraint set timed the scan capture cycle (``test_mode`` 1,
       ``scan_en`` 0).
     - medium
     - The constraints and sign-off have a ``capture`` mode at the 100 MHz
       test clock. The pattern generator pulses ``clk`` and ``ring_clk`` in
       separate capture cycles, so the crossings keep their bound and no
       hold check.
     - sign-off ``slack``, ``clocks``, ``crossings`` and ``constrained`` in
       ``capture`` at SS, TT and FF, and the clock report
     - passes in runs R12 and R13 (setup +710.7 ps at SS, hold +3.3 ps at
       FF)
   * - G15
     - The hand-off Liberty covered ``func`` only, and the view check
       compared neither the clock latency arcs nor the typical model. The
       first test-mode models left out the registers behind the clock
       gates, 8,401 clock pins with no arrival in ``shift``, because OpenSTA
       passes no rising edge through a clock gate whose test enable is held
       at 1.
     - high
     - A model for each mode and corner, written and checked with the held
       gates freed. The view check compares every arc of the nine models
       with the block and fails on a register clock pin without an arrival.
     - view check of the nine models, run R10's first ``shift`` model (351
       failures), the check without the freed gates (8,401 clock pins), and
       the fault of a clock latency 5 ps high
     - passes in runs R12 and R13 (view check of the nine models, sign-off
       ``faults``)
   * - G16
     - Release 1.0.1 left hold at +3.3 ps at FF in every mode, 296 endpoints
       under +6 ps (6 port paths, 45 macro inputs, 166 scan inputs and 79
       data inputs). Timed flat, a chip reads hold inside a block of this kit
       4 to 6 ps worse than the block alone (the sign-off command's notes on
       closing, section asap7 at 20,000 cells and more), so the four copies
       could miss hold in the chip's flat timing.
     - medium
     - Release 1.1: a hold ECO on the released database adds buffers only,
       in free sites by the pins that they serve, and routes only their
       nets. Its sign-off configuration freezes the released layout and
       holds hold to +6 ps at every endpoint.
     - ``make hold-count`` (every endpoint at +6 ps or more in each mode at
       each corner), sign-off of release 1.1 with ``frozen`` and the hold
       goal, and the clock comparison with release 1.0.1
     - passes in run R15 (hold +6.53 ps at FF in every mode, no endpoint
       under +6 ps; 878 cells added, none removed, resized or moved; clock
       figures within 0.2 ps)
   * - G17
     - A fresh clone did not repeat release 1.0.1 (run R14): the mirroring
       step of the clock-tree stage mirrored 18,466 cells where the released
       run mirrored 18,465, from the same placement, because it takes nets
       of equal length in the order of their addresses in memory. A hand-off
       that a clean build does not give again cannot be rebuilt by the chip
       team.
     - high
     - The place and clock-tree stages run the mirroring step in a second
       session on the stage's database read back from its file. Manifests
       of SHA-256 sums of every stage's database and hand-off file for
       releases 1.0.1 and 1.1, and ``make manifest-check``.
     - two fresh clones built side by side, each compared with the
       manifests written from the released runs R13 and R15
     - passes in runs R16 and R17 (every stage equal to the manifests
       of releases 1.0.1 and 1.1; SIGNOFF PASS with ``--release`` for both
       configurations)
   * - G18
     - The hold ECO had closed only on the layout that it was written on
       (run R13's), and its checks that no released cell moves and that it
       stops after six routing attempts had never failed.
     - medium
     - None to the ECO: it was run on a second layout, and the two checks
       were made to fail on bad inputs.
     - ``make hold-count`` on run R14's layout, and ``make hold-selftest``
     - passes (R14's layout: 882 buffers, hold +6.87 ps at FF, no endpoint
       under +6 ps, ``frozen`` passes; both checks stop the ECO with their
       errors)
   * - G19
     - With a template message due after every data message, records were
       dropped while the spill buffer held a few words (``MAX_RECORDS`` 1,
       ``TMPL_WORDS`` 32, ``TMPL_INTERVAL_MSGS`` 1, a record every 20 to 40
       cycles: 35 of 198 lost at a high-water mark of 14 words). The packer
       took one 32-bit template word a cycle, so a template held it for
       about ``TMPL_WORDS`` + 6 cycles, and a due template held every data
       start.
     - high
     - The register file gives the template words 32 bytes at a time and
       the packer writes one buffer word a cycle. A data message can open
       while template words are queued.
     - buffer_full, with 32 template words and with 4 (300 records, a mean
       gap of 4 cycles)
     - passes in run R19 (sign-off ``bench``); fails on release 1.1.1 (35 of
       198 and 95 of 300 records dropped)
   * - G20
     - A commit stayed pending while records kept coming and a long template
       was due at every boundary (``MAX_RECORDS`` 4, ``TMPL_WORDS`` 21, 0.3
       records a cycle: ``STATUS[1]`` still 1 after 6,800 cycles). The
       boundary was masked while a template was written, and the point
       after a template was skipped whenever a record or a template waited.
     - high
     - A boundary is every cycle with no data message open, or with a close
       requested, once the last template word has been read. A waiting
       commit holds every start until it has applied.
     - messages (``STATUS[1]`` clear within 600 cycles, no two data
       messages in a row), and commits of two settings sets in turn
     - passes in run R19 (``STATUS[1]`` clear after 95 cycles); fails on
       release 1.1.1 (still pending after 694 cycles)
   * - G21
     - No template message followed a commit or came between data messages
       while ``ENABLE`` was 0, though the scanner and ``FLUSH`` send data
       messages then (a flush sent 127 data messages and no template).
     - medium
     - The rule for a template due has no term on ``ENABLE``, as the
       specification gives it.
     - messages, and the template intervals judged in every run whatever
       ``ENABLE`` is
     - passes in run R19 (128 data and 64 template messages in the flush);
       fails on release 1.1.1 (no template, and the ring runs' flush too)
   * - G22
     - A ring word sampled at the second ``ring_clk`` edge after
       ``ring_rst_n`` rose was acted on, while the synchronized ring reset
       was still asserted, and the node forwarded the packet.
     - medium
     - The port register of ``ring_i_vld`` is cleared by the synchronized
       ring reset.
     - ring, at both ring clocks
     - passes in run R19; fails on release 1.1.1 (the packet is forwarded)
   * - G23
     - The layout of the RTL of release 1.2 (run R18) left 8 clock tree pins
       at up to 84.2 ps at SS against 75 ps: the far loads of a table bank's
       root buffer, which drives 16 leaf buffers over about 8 by 9 um of
       wire.
     - medium
     - The ECO gives every clock buffer with more than 8 loads and a load
       above 70 ps a twin of the same cell, driven from the same net,
       beside the farther half of its loads.
     - clock report of the final database at SS, TT and FF
     - passes in run R19 (worst tree pin 62.6 ps at SS)
