Bench, coverage and mutants
===========================

The sign-off command ran the testbench, coverage and mutants on the RTL at
``FWD_DEPTH`` = 4 (commits 22a40a6 and after), with
``signoff run signoff/nel.toml --only lock,design,bench,mutants`` and
``--only mutants,coverage``. All twelve bench runs pass in about 50 s of wall
time on 6 cores.

========================  ======================================
Figure                    Value
========================  ======================================
events_per_cycle          1.0000 (workload run)
lost_events               0
seq_gaps                  0
latency_spread            0
records_per_cycle         0.9571 (saturate run, limit 0.95)
coverage                  passes (90% of lines and of branches)
mutants                   pass (26 of 30 and 14 of 20 needed)
========================  ======================================

The saturated run with a full template message after every data message
exports 0.8649 records a cycle, fills the spill buffer and drops its first
record only once the high-water mark is 512 words, as the specification
requires.

Two mutants survived the first draw: a node that took a number from any data
word, and a write to the read-only STATUS word that cleared the refused flag.
The ring run then gained a request to each of the 16 node numbers after a ring
reset and a write to STATUS, and both are now caught. These survive and have
no better test yet:

===========================================  =====================================================
Mutant                                       Reason
===========================================  =====================================================
clock of a template shadow gate inverted     the shadow word is written with its data held for
                                             several cycles, so a falling-edge capture gives the
                                             same value at the ports
test enable of a table read gate inverted    only keeps the gate open, which costs power and
                                             changes no output
expiry admitted at seven queued records      unreachable, because the scanner expires only when
beside an eviction                           the queue had room for two records
message close always seen by the even-word   not analysed yet
count of a pending close
table read enable left out of reset          reads during reset are never used, so no output
                                             changes
===========================================  =====================================================

Not run: gate-level simulation, equivalence and the other sign-off checks,
which need the routed layout.
