Choice of the forwarding depth
==============================

The requirements tie the size to the forwarding window: planned at 6
in-flight updates, accepted from 4 to 8 at the same rate, and the block is
estimated at about 50,000 placed instances. Runs P4, P6 and P8 built the same
RTL at each depth with the flow of commit 9142c13.

=====  ============  ======  ==========  ============  =================
Depth  Synthesized   Flops   Placed      Cell area     Setup WNS at SS
       cells                 instances   (um2)         (placed, ideal)
=====  ============  ======  ==========  ============  =================
4      58,143        13,354  59,603      8,140         +59.5 ps
6      59,313        13,692  60,909      8,329         +84.5 ps
8      60,810        14,002  62,237      8,511         +58.6 ps
=====  ============  ======  ==========  ============  =================

Depth 4 is the nearest to 50,000, so the top's ``FWD_DEPTH`` is now 4. The
block stays 19% over the estimate at that depth. The estimate counted about
7,000 flops, and the export and control paths hold about 6,400 more: the
8-deep record queue, the active and shadow template words, the spill write
queues with the drain's skid beats, and the counters with their snapshots.
No function was cut and nothing was added to reach a size.

At depth 4 there is no write stage, so the merge register drives the write
pins of the macro rows directly. The placed slack fell from +84.5 to
+59.5 ps, still positive before the clock tree. The bench cases whose
outcome depends on the depth (the workload and the flush sweep) were
generated again at depth 4, and ``tests/run_depths.sh`` now runs the
forwarding and guard cases at depths 6 and 8.

Not checked: the depth-4 database has not been through scan, clock tree or
routing, and the P4 figures were taken before the parameter default changed
(with ``FWD_DEPTH=4`` on the command line, which gives the same netlist).
