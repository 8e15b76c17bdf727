Scan insertion
==============

Run P4s swapped every flop for its scan twin (``SDFHx*``, whose output is
inverted) right after synthesis, so that the 53% starting utilization counts
the scan flops, and stitched eight chains by location after global
placement. ``scan_en`` gets its own buffer tree along the chains (BUFx4, fanout
24, about 580 buffers), because case analysis keeps the resizer off it.

==============================  ==================  ==================
Figure                          Before scan (P4b)   With scan (P4s)
==============================  ==================  ==================
Die (um)                        250.56 x 125.28     259.20 x 129.60
Placed instances                59,622              60,881
Cell area (um2)                 8,140               9,238
Setup WNS at SS (ps)            +83.5               +56.7
Hold WNS at FF, ideal (ps)      -19.0               -14.6
==============================  ==================  ==================

============  ========  ======
Chain         Clock     Flops
============  ========  ======
0, 1, 3, 5    clk       1,881
2, 4, 6       clk       1,882
7             ring_clk  184
============  ========  ======

86 synchronizer first stages were found by structure (a flop whose data cone
reaches the other clock or a reset pin), and no chain ends on one.
``make check-floorplan`` traces every chain, and ``make scan-shift`` shifts a
walking one and random bits through every chain of the placed netlist in
Icarus, with both clocks at 100 MHz. All eight chains carry the pattern end to
end. Both checks were seen to fail once, on two chains joined and on a chain
with one flop skipped, on the netlist before the depth change.

The first placement with scan (P4s) left the nets from ``test_mode`` and
``scan_en | test_mode`` to the clock gates' test enables unrepaired, up to
927 ps of transition against 150 ps, because case analysis holds them constant
in the functional timing and the resizer leaves constant nets alone. Run P4t
lifts the case analysis while ``repair_design`` runs. A fresh timing session
on the P4t database then finds 25 pins over the limit, the worst a scan-in pin
at 176 ps::

  _104063_/SI                           150.00  176.39  -26.39 (VIOLATED)
  place11502/A                          150.00  176.27  -26.27 (VIOLATED)
  _103817_/QN                           150.00  173.58  -23.58 (VIOLATED)

The electrical section of ``build/nel/reports/place.txt`` still shows the old
slews on the test-enable nets, because the timer of the placement session does
not update nets that case analysis has made constant again. That report is
wrong on those nets, and only the fresh session's figure is used.

Not checked: hold on the scan-in paths after the clock tree (about 10 to
15 ps of slack at FF on ideal clocks), and ``make scan-shift`` keeps no stamp,
so it writes the netlist again on every run.
