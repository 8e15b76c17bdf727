First clock tree, routing and GDS
=================================

Run T6 took the placed database of run P6 (``FWD_DEPTH`` = 6, no scan) through
the new clock, route and final stages to a GDS, to try the designed trunk and
find the routing problems before the netlist is frozen. It ran on a copy of
the tree, at the state of the flow files now committed, except that later
edits changed report lines and the filler filter. It is a trial: the netlist
differs from the current one (depth 4, full scan), and sign-off was not run on
it.

The trunk is an H-tree from the middle of the die to 32 leaf positions about
30 um apart (the four inside the spill RAMs are dropped), placed and routed on
M6 and M7 by ``flow/nel/cts.tcl``. CTS builds only the level below the leaf
buffers and the ring tree. Clock gates are cloned per leaf, every macro clock
pin gets its own buffer aimed 30 ps ahead of the registers, and the buffers
and gates are SLVT, because nine LVT stages at SS exceed 350 ps.

=================================  ==============  ==============
Figure                             After CTS       Final, extracted
=================================  ==============  ==============
Setup WNS at SS                    +6.2 ps         +10.3 ps
Hold WNS at FF                     +3.2 ps         -31.4 ps
Instances                          69,007          69,007
Core skew over the registers       48 ps           87.0 ps (limit 80)
Insertion delay                    341 ps          357.4 ps (limit 350)
Worst clock slew at SS             73.9 ps         121 ps, 38 pins over 75 ps
Trunk wire on M6 and M7            --              90.2% (limit 90%)
SLVT share                         9.4%            9.4% (limit 35%)
Global route overflow              --              0 (590,054 um)
Detailed route markers             --              3
=================================  ==============  ==============

The CTS column rests on estimated parasitics, the final column on extraction.
Stock ``clock_tree_synthesis`` gave 165 ps of skew and 529 ps of insertion on
the same database, and a tree built net by net 202 ps and 410 ps, so the
designed trunk stays.

Problems found, each with its fix for the next run:

* The first detailed route stopped with DRT-0255 at the north regfiles. Their
  pins lie 24 nm off the M4 track grid because those macros are mirrored.
  ``route.tcl`` now moves such a macro back onto the tracks and logs the move
  (four macros, 24 nm each); the proper fix belongs in the macro placement and
  its check.
* Three M6 "Rect Only" markers remain at the ``clk`` pin, whose shape is wider
  than an M6 wire.
* Hold misses by 31.4 ps at FF once extracted, because the route stage does
  no repair after global routing.
* The clock targets pass on estimates and fail once extracted. The worst
  clock slew is on a leaf net that reaches a far gate clone.
* The net to the clock gates' test enables reaches 2.49 ns of slew after the
  gates are cloned; P4t repairs it at placement, and the clone step must
  buffer it again.

Not run: ``signoff run`` on this layout, ``make measure-selftest`` end to end,
and the views again after the filler filter changed.
