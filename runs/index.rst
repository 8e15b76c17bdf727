Runs
====

Each row is one run of the flow on the full design. Timing is at the SS
corner with the grade derates and 30 ps setup uncertainty, on ideal clocks
until the clock tree exists. Hold is at FF. Area is standard-cell area
without the ten macros (7,833 um2). A dash means the stage was not reached.

===  ========  =====  =========  ==============  ==============  =============  ========  ===  ===============  ================
Run  Commit    Depth  Stage      Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Overflow  DRC  Cell area (um2)  Placed instances
===  ========  =====  =========  ==============  ==============  =============  ========  ===  ===============  ================
P6a  (none)    6      placement  +140.2          0               --             --        --   --               53,559
P6b  (none)    6      placement  +98.0           0               --             --        --   --               60,819
P6   9142c13   6      placement  +84.5           0               -19.1          --        --   8,329            60,909
P4   see note  4      placement  +59.5           0               -19.1          --        --   8,140            59,603
P8   see note  8      placement  +58.6           0               -19.6          --        --   8,511            62,237
P4b  22a40a6   4      placement  +83.5           0               -19.0          --        --   8,140            59,622
P4s  440f9da   4      placement  +56.7           0               -14.6          --        --   9,238            60,881
P4t  2f053fb   4      placement  +56.7           0               -14.6          --        --   9,271            61,036
T6   see note  6      GDS        +10.3           0               -31.4          0         3    9,318            69,007
R1   f059836   4      sign-off   -13.8           -255.6          -28.1          0         3    10,212           68,637
R2   a46c798   4      clock      +7.4            0               -12.9          0         --   10,558           73,482
R3   f8d096a   4      sign-off   +25.4           0               +2.0           0         0    10,290           69,309
R4   57a34af   4      sign-off   +16.4           0               -3.7           0         0    10,382           70,464
R5   see note  4      ECO        +12.0           0               -11.4          0         418  --               66,268
R6   see note  4      sign-off   +11.9           0               +3.2           0         0    10,091           66,867
R7   fe86790   4      routing    +14.8           0               -6.0           0         0    --               --
R8   see note  4      ECO        +15.2           0               +1.4           0         0    --               --
R9   92abef4   4      sign-off   +15.2           0               +1.3           0         0    10,101           66,988
R10  19f1c22   4      sign-off   +7.7            0               +3.3           0         0    10,148           67,509
R11  16856be   4      sign-off   +21.3           0               +3.4           0         0    10,154           67,566
R12  see note  4      sign-off   +7.7            0               +3.3           0         0    10,148           67,509
R13  1fcc761   4      sign-off   +7.7            0               +3.3           0         0    10,148           67,509
R14  b224d9a   4      sign-off   +15.7           0               +2.3           0         0    10,148           67,500
R15  see note  4      sign-off   +7.8            0               +6.5           0         0    10,212           68,387
R16  cd9a203   4      sign-off   +7.8            0               +6.5           0         0    10,212           68,387
R17  cd9a203   4      sign-off   +7.7            0               +3.3           0         0    10,148           67,509
R18  a5c7dbb   4      sign-off   +25.5           0               +3.5           0         0    9,968            65,227
R19  f1455e8   4      sign-off   +10.8           0               +7.2           0         0    10,035           66,145
R20  652b193   4      routing    +18.3           0               -4.5           0         0    --               --
R21  0ba7b84   4      sign-off   +16.6           0               +1.1           0         0    10,496           68,950
R22  f65aa2c   4      sign-off   +16.0           0               +7.8           0         0    10,555           69,759
===  ========  =====  =========  ==============  ==============  =============  ========  ===  ===============  ================

P6a and P6b ran on RTL that was still being written and are kept only for the
trend. P4 and P8 ran the flow of commit 9142c13 on the same RTL with the
parameter set on the make command line (``make place FWD_DEPTH=4``). Hold
before the clock tree is on ideal clocks and is not repaired by the flow yet.
Placed instances include taps and end caps. P4b is the same depth built from
the committed default. Synthesis gave the same 58,143 cells in a netlist that
differs in places from P4's, and placement ended 19 instances and 24 ps of
slack away from P4. Differences of that size between runs are not taken as a
result.

P4s adds full scan: every flop is swapped for its scan twin before the core is
sized, and eight chains are stitched by location after global placement
(seven of 1,881 or 1,882 flops on ``clk``, one of 184 on ``ring_clk``). The die
grew to 259.20 x 129.60 um. P4t also repairs the slew of the test-enable nets, and
only its place stage differs from P4s. T6 is a trial of the clock, route and
final stages on the P6 database, run on a copy with the flow files of the
commit that adds them; its row gives the final, extracted figures and its
DRC count is the router's.

R1, R3 and R4 are whole ``signoff run`` results on the extracted layout (R1
and R4 from ``make signoff`` in a fresh clone with an empty build folder). Their DRC column
counts the router's markers and the kit deck's findings together. R2 gives
the clock tree stage's estimates and was stopped during its global-route
repair. The four runs are described in the record First full passes to GDS and
sign-off.

R5 is ``make signoff`` in a fresh clone with an empty build folder, started at
1501d10 and continued in the same clone at 72bf7af and b207572 after two
stops of the ECO. Its setup and hold are the ECO's own extraction of the
routed database before the ECO, its DRC count the markers that the ECO's full
route left, and its instance count that of the routed database. Trials T1 to
T5 rebuilt the clock tree stage (T3 and T4 also the routing stage) on R4's
placed database and are described in the record Clock tree and hold trials.

R6 to R9 are ``make signoff`` in fresh clones with empty build folders. R6
started at 979a1b7 and took the ECO scripts of ecf25ad before its ECO stage;
its row is sign-off's, on a final netlist that differed from the RTL (scan
reordering fault). R7 (fe86790) was stopped after routing, and its setup and
hold are the ECO's reading of the routed database. R8 started at cce30c8 and
was stopped in the ECO, and its setup and hold are the ECO's after its first
round. R9 ran to the end; its row is sign-off's. The four runs and the ECO trial E1
are described in the record Closing runs.

R10 and R11 are ``make signoff`` in fresh clones with empty build folders,
R10 at 19f1c22 and R11 at 16856be, which adds a routing rule on the clock
trunk. Both rows are sign-off's. R10 is the closing run of the block, and
release 1.0 carries its flow. Both runs, the global-route trials G1 and G2
and the release are described in the record Closing runs.

R12 is ``make signoff`` in a fresh clone with an empty build folder, started
at 07b416d (the ``capture`` mode) and, after the final stage, continued at
28e5d80 (the test-mode views). Its row is sign-off's and equals R10's, whose
layout it repeated bit for bit. R13 is ``make signoff`` in a fresh clone
with an empty build folder at 1fcc761, and repeated R12's figures. It is the
run of release 1.0.1.

R14 is ``make signoff`` in a fresh clone with an empty build folder at
b224d9a; its clock-tree stage mirrored one cell more than R13's, so its
layout differs from R13's from there on. R15 is the hold ECO of release 1.1
on R13's final database, in R13's clone brought to fa700f6 (the ECO) and
0121b21 (its sign-off): ``make hold-signoff hold-picture``. Its cell count
adds the 878 hold buffers. Both are in the record Release 1.1: hold ECO.

R16 and R17 are ``make signoff`` in two fresh clones with empty build
folders at cd9a203, built side by side; both gave R13's database at every
stage, and R16's hold ECO gave R15's. R16's row is that of its hold ECO,
R17's that of release 1.0.1. Both are in the record Release 1.1.1:
repeatable build, with the probes of the mirroring step.

R18 is ``make final`` in a fresh clone with an empty build folder at
a5c7dbb, the RTL of release 1.2, at eight threads, followed by ``make
signoff``; its sign-off passed, but the clock report failed the tree pin
slew, and its hold ECO was stopped. R19 is a fresh clone at f1455e8 whose
build folder took R18's files through the route stage, which its stages
kept, and which ran the ECO with the twin clock buffers, the final stage,
``make signoff`` and the hold ECO of release 1.2. R18's row gives
sign-off's figures of its final database, R19's those of its hold ECO's.
Both are in the record Release 1.2: four faults at the ports mended.


R20 is ``make final`` in a fresh clone with an empty build folder at
652b193, the RTL of release 1.3, at eight threads, followed by ``make
signoff``; its row gives the ECO's reading of the routed database. Its
sign-off failed the register clock pin slew at TT and hold at FF. R21 is a
fresh clone at 0ba7b84 whose build folder took R20's files through the route
stage and which ran the ECO with the twin rule for register clock pins, the
final stage, ``make signoff`` and the hold ECO. Its row is sign-off's of its
final database, counted like R19's without taps and end caps; its hold
ECO missed the flow's own target. R22 is ``make final`` in a fresh clone
with an empty build folder at f65aa2c, followed by ``make signoff``, the
hold ECO and ``make hold-signoff``; its row is sign-off's of the hold ECO's
database, and it is the run of release 1.3. The three runs are in the record
Release 1.3: records at one a cycle taken into the spill buffer.

Records, by title:

* First placement of the full design: P6.
* Choice of the forwarding depth: ``FWD_DEPTH`` from P4, P6 and P8.
* Bench, coverage and mutants: bench figures, coverage and the mutants that
  survive.
* Own checks seen to fail: the project's own checks, each seen to fail once.
* Scan insertion: scan insertion and the shift simulation.
* First clock tree, routing and GDS: trial T6.
* First full passes to GDS and sign-off: R1 to R4.
* Clock tree and hold trials: T1 to T5, and the leaf split, fixed clock cells and early registers measured in R6 to R10.
* Closing runs: R5, the ECO trial E1, R6 to R13, the global-route trials G1 and G2, and releases 1.0 and 1.0.1.
* Release 1.1: hold ECO: the endpoints under +6 ps of release 1.0.1, the ECO of run R15 and its sign-off, run R14, and trial H1.
* Release 1.1.1: repeatable build: where R14 parted from R13, the probes of the mirroring step, the fix, the checksum manifests, the hold ECO on R14's layout, the DRT-1231 stops, and runs R16 and R17.
* Release 1.2: four faults at the ports mended: the faults and their cases in the testbench, runs R18 and R19, the twin clock buffers of the ECO, and the hold ECO of release 1.2.
* Release 1.3: records at one a cycle taken into the spill buffer: the packer fault and its mend, the packer probe, the bursts at the ports, runs R20 and R21, and run R22 with the port offset of the hold ECO.
