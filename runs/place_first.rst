First placement of the full design
==================================

Run P6 took the complete RTL (all units and the ten macros, ``FWD_DEPTH`` =
6) through synthesis, floorplan, power grid and timing-driven placement with
``make place`` at commit 9142c13. It decided that the floorplan and the
constraints hold on the real netlist and that the block places with setup
margin at SS.

Figures
-------

==========================================  ===========================
Synthesized cells                           59,313 (13,692 flops, 108 clock gates)
SLVT share after synthesis                  10.1%
Core                                        244.3 x 123.1 um, starting utilization 53.0%
Die                                         254.88 x 127.44 um
Placed instances                            60,909 (4,771 taps and end caps)
Utilization after placement                 53.7% (54.2% with taps)
SLVT share after placement                  5.0%
Setup WNS / TNS at SS, ideal clocks         +84.5 ps / 0
Hold WNS at FF, ideal clocks                -19.1 ps (not repaired yet)
Stage times, 4 threads                      synth 60 to 97 s, floorplan 22 to 32 s, place 468 to 800 s
==========================================  ===========================

The worst setup path in the ``clk`` group ends at a flop of the merge stage
with 108 ps of slack::

  max_delay/setup group clk
  Endpoint                               Delay   Delay   Slack
  _59578_/D (DFFHQNx1_ASAP7_75t_L)      953.99  845.97  108.02 (MET)

The crossings are held to their 1,000 ps bound with large margin::

  _59262_/D (DFFHQNx1_ASAP7_75t_L)      977.24  302.58  674.66 (MET)

What failed or was not checked
------------------------------

* Maximum transition fails on the nets of ``test_mode`` and ``scan_en``, which
  reach every clock-gate test pin unbuffered (767 ps against 150 ps at the
  queue's gates). The flow times the functional mode with both held at 0 by
  case analysis, so repair leaves the constant nets alone. These nets need
  buffer trees before the clock tree stage, and scan insertion adds the
  enable fan-out of every flop to the same net.
* Synthesis does not keep register names (flops appear as ``_59578_``), which
  makes paths hard to read and equivalence slower.
* Hold, clock tree, routing and sign-off timing were not run.
* The layout picture in the README comes from this database.
