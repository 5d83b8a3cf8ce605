Release14a: first attempt at the release run of 1.4
===================================================

Release14a was the first attempt at the release run of Salmon-PAL 1.4:
``make signoff`` in a fresh clone with an empty build folder, on 15 cores.
Release14, with a record of its own, is the release run that replaced it. 1.4
adds 80 groups of spare cells to release 1.3's base for changes made in metal
only, as the specification's Spare cells section gives them. The RTL, the
bench, the limits, the floorplan and the synthesised netlist are release
1.3's; the netlist is byte for byte release13's.

It was not one uninterrupted run. Its first pass ran every stage at
bf11643 and failed sign-off on the clock slew of 32 register clock pins on
one leaf. The clone moved to 7eed3ac and ran again from the ECO rounds,
and failed on the same pins. It moved to 69e6ebc, which splits such a
leaf's pins into small groups with a buffer each, and ran the ECO rounds,
the finish and ``make signoff`` a third time: SIGNOFF OPEN with mutants
the only open check. No file that the stages up to detailed route read
differs between bf11643 and 69e6ebc.

.. image:: release14a_routed.png

Cells by unit, the spare cells in red, the 11 macros, the core_clk tree
and the engine's field, from the final database without fill.

Stages
------

==================  =========  =======  ===================================================
stage               ended      minutes  result
==================  =========  =======  ===================================================
synthesis           23:29:53   1.1      54,132 cells, netlist equal to release13's
floorplan           23:37:36   7.7      258.12 x 129.06 um die, 52.0%
placement           23:45:08   7.5      80 spare groups, WNS 0.0 ps margined, 384,421 um
clock tree          23:54:15   9.1      port registers -23.1 to +28.2 ps SS, -15.1 to +34.7 FF
global route        23:58:28   4.2      0 overflow, setup +6.8 ps, hold -19.1 ps
detailed route      00:24:12   25.7     0 violations, 467,516 um
ECO, finish, 1st    01:05                sign-off FAIL on clock slew (126.3 ps), end time approximate
ECO, finish, 2nd    02:25:55   32.5     sign-off FAIL on clock slew (140.7 ps)
ECO rounds, 3rd     03:11:37   30.7     see below
finish              03:13:25   1.8      65,624 cells, final database
sign-off run        03:30:44   15.9     SIGNOFF OPEN, 27 passed, mutants open
==================  =========  =======  ===================================================

The first pass ran from 23:28:48 to 01:35:42 with its own checks, the
second from 01:53:31, and the third from 02:40:38. The stages of a clean
run at 69e6ebc add up to about 1 hour 50 minutes by these times.

Tree trials before the run
--------------------------

The first release run of 1.4 began at 0c13b46 with the spare flops on
``core_clk``'s net from placement, so that the tree builder took them as
sinks. Its tree stage ended with the west input port registers
(``u_west.pix_q``) far behind the mean:

.. code-block:: text

   core_clk SS       port registers    373  from the mean  -24.8 to  +49.2 ps
   core_clk FF       port registers    373  from the mean  -16.5 to  +49.5 ps
   port registers at most 49.5 ps from the mean, limit 30 ps: missed

Release13's tree stage ended at -24.0 to +25.4 ps at SS and -13.6 to
+21.7 ps at FF. The run was stopped in its first ECO round, and its routed
database served as the stand-in for the metal-only stage's first trial
(the Eco14 record). Four changes were then tried in the working build, t2
and t3 on t1's placement and t4 and t5 on the placement without groups in
the west band, each judged by the tree stage's port register report:

=====  ==================================================  ==================  ==================  =========
trial  change                                              SS                  FF                  kept
=====  ==================================================  ==================  ==================  =========
t1     spare flops as tree sinks (0c13b46)                 -24.8 to +49.2 ps   -16.5 to +49.5 ps   no
t2     spare flops off the net while the tree is built,    -23.9 to +27.5 ps   -15.7 to +34.5 ps   yes
       then on their nearest leaf
t3     t2, and leaves still late behind a split fed again  -51.0 to +37.8 ps   -19.6 to +36.0 ps   no
       from above the split's own feed
t4     t2, and no group in the 12 um band along the west   -23.1 to +28.2 ps   -15.1 to +34.7 ps   yes
       pins (80 groups in place of 73)
t5     t4, and the split's feed taken from three levels    -23.1 to +28.2 ps   -15.1 to +34.7 ps   no
       above the parent in place of two
=====  ==================================================  ==================  ==================  =========

t2 brought SS within the specification's 30 ps. The late leaves are the
20 or so leaves of the west input registers, which the port register rounds feed
through new buffers from ``clkbuf_3_0_0_core_clk_regs``. In release13 the
same rounds fed them from ``clkbuf_1_0_0_core_clk_regs`` and they came
out early, where a weaker buffer brought them back. The tree built on the
new placement hangs them deeper, and the nearest ancestor within two
levels is a level-3 branch. t3 overshot, and t5 chose the same feed as t4.
t4's band is kept for its own reason: it is the west port's pin channel,
where the 226 input registers, their hold buffers and their clock leaves
stand. It did not change the tree. The FF miss stays open.

First pass: clock slew
----------------------

The first pass (bf11643, 23:28 to 01:35) reached sign-off with setup
+16.0 ps at SS and hold +7.2 ps at FF, and failed one check:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 592 s
           fail slew/func/TT: 126.29 ps (at most 60), spare_40_flop0/CLK; 32 of 8877 pins over
   SIGNOFF FAIL salmon_pal (not signed off): 26 passed; failed: clocks; open: mutants; ...

The 32 pins are 20 registers and 12 spare flops on one leaf,
``net7757``, a repeater's net at the east edge (x about 229 um). The tree
stage joins each spare flop to the leaf whose buffer is nearest to it, and
some of those nets also drive buffers; the global route stage moves
registers off such branch nets onto a leaf, and moved four of the spare
flops to ``net7757``. ECO
round 1 found 38 clock pins over the tree's 60 ps limit and gave those 32
a ``BUFx4`` of their own, which was too weak for 32 pins. Round 2 found
them over the limit again and put a second ``BUFx4`` behind the first.
Hold went to -52.7 ps after round 1 and was repaired to -2.1 ps in
round 2, and the shift round left +3.2 ps at FF. 7eed3ac takes a
``BUFx12f`` for more than eight pins and resizes a buffer that an earlier
round inserted, in place of stacking a second. The first pass's other
figures: port skew 48.2 ps in shift at SS and 34.5 ps in func at SS (limit
50 ps), power 58.0 mW, IR drop 1.46%, 65,641 cells after routing and
467,046 um of wire. Its own checks failed scan balance, which counted the
160 spare flops as scan flops on no chain; 7eed3ac counts them apart and
fails a spare on a chain.

The spare flops' placement on branch nets is left as it is: the tree stage
would need to pick pure leaves, and that change would rerun the flow from
the tree.

Second pass: one buffer for a spread leaf
-----------------------------------------

The second pass (7eed3ac, 01:53 to 02:40) ran the ECO rounds, the finish
and sign-off again. Round 1 gave the 32 pins one ``BUFx12f`` at their
centre (229.2, 61.1), and round 2 found them still over 60 ps and left
them, since the buffer was already the strongest. Hold was -43.4 ps after
round 1 and +6.9 ps after round 2. Sign-off failed the same check:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 706 s
           fail slew/func/TT: 140.72 ps (at most 60), u_act_cost.u_rgb_residuals.rdata[110]$_DFFE_PP_/CLK; 32 of 8877 pins over
   SIGNOFF FAIL salmon_pal (not signed off): 26 passed; failed: clocks; open: mutants; ...

The 32 pins lie from x 184.7 to 251.8 um and y 33.1 to 124.6 um, so one
buffer at their centre drives some 160 um of wire. 69e6ebc splits a
leaf's slow pins by halves along the longer side of their spread into
groups of at most six, each with a ``BUFx4`` at its centre, or a
``BUFx12f`` where a pin lies over 10 um from it. On this leaf that gives
eight groups of four.

Third pass: ECO rounds
----------------------

=====  ===========================================  ================  ================  =========
round  cells changed                                setup             hold              routing
                                                                                        left
=====  ===========================================  ================  ================  =========
1      71 (8 slew buffers, 9 clock sink buffers,    +16.0, +16.0 ps   -18.3, -26.9 ps   0
       hold and repair_design)
2      26 (hold)                                    +16.0, +16.0 ps   -26.9, +7.0 ps    0
3      none, database kept                          shift             shift             0
=====  ===========================================  ================  ================  =========

Round 1 found 38 register clock pins over 60 ps at SS: the 32 on
``net7757`` went to eight ``BUFx4`` in groups of four, and six on another
leaf to one more. Round 2 found none over the limit. The clock slew at
sign-off is 50.7 ps at TT (release13: 43.6 ps), on ``spare_14_flop0``, one
of the spare flops on that leaf.

Placement and the spares
------------------------

.. image:: release14a_place.png

The placement stage inserted 80 groups of 24 cells (1,920 cells,
222.8 um2) after global placement and legalized them with the design.
Placement ended at 0.0 ps margined with 384,421 um of placed wire
(release13: 383,294 um). The spare check on the placed and final
databases:

.. code-block:: text

   spares: 80 groups (80 complete, 80 planned), 1920 cells, 222.8 um2, 2.72% of the other cells' 8178 um2
   spares: spread over 54755 cells: worst 20.4 um (u_predictor.u_tail.held_entry\[18\]$_DFFE_PP_ at 170.9, 126.2), 95th percentile 15.1 um
   PASS spare cells: groups, area, ties, outputs, scan, vt, keep-outs and spread in build/salmon_pal/3_place.odb
   spares: 80 groups (80 complete, 80 planned), 1920 cells, 222.8 um2, 2.50% of the other cells' 8903 um2
   spares: spread over 63710 cells: worst 20.4 um (u_predictor.u_tail.held_entry\[18\]$_DFFE_PP_ at 170.9, 126.2), 95th percentile 15.4 um
   PASS spare cells: groups, area, ties, outputs, scan, vt, keep-outs and spread in build/salmon_pal/6_final.odb

These two runs are the second pass's; the third pass changed only the
ECO's clock buffers, and its own checks give the final database's figure
below. The spare area is 2.50% of the other routed cells' 8,903 um2, fill
and taps left out. CI's ``make test`` at bf11643 read the same 80 groups on
its global placement and passed the fault test (group removed, output
connected, spare in a chain). Near the register port, in the north-west
corner (``scripts/spare_reach.tcl`` on the placed database):

.. code-block:: text

   reach: reg_port (87 cells, centre 40.5, 123.7 um) within 25 um: and2 10, aoi22 4, buf 9, flop 9, hold 10, inv 20, mux 10, nand2 10, nor2 10, oai22 4, ...
   reach: reg_port (87 cells, centre 40.5, 123.7 um) within 50 um: and2 20, aoi22 10, buf 20, flop 20, hold 20, inv 40, mux 20, nand2 20, nor2 20, oai22 10, ...

A four-bit field at a new address (4 flops, 9 inverters, 4 muxes and
about 13 gates) fits within 25 um of the port. Counts of a kind that is
not a multiple of the group's count come from groups that straddle the
radius.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  clocks       13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed, 953 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN salmon_pal (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Equivalence, structure, the scan ports' crossings and gate-level
simulation pass with the spares in: 160 spare flops with no RTL
counterpart, tied inputs and open outputs. ``runs/signoff.csv`` holds the
run's recorded figures.

=====================================  ================  ================
figure                                 release14a        release13
=====================================  ================  ================
setup, func SS, TT, FF                 +16.00, +156.6,   +22.91 ps at SS
                                       +229.3 ps
hold, func SS, TT, FF                  +12.26, +9.61,    +19.31 ps at SS,
                                       +7.00 ps          +7.01 ps at FF
clock slew at TT (limit 60 ps)         50.7 ps           43.6 ps
port skew, core_clk SS (limit 50 ps)   34.4 ps           25.3 ps
signal slew at SS (limit 320 ps)       280.9 ps          285.3 ps
global route overflow                  0                 0
drc, routing violations                0, 0              0, 0
wire length                            467,069 um        461,865 um
die area                               33,313 um2        33,313 um2
utilization, with and without spares   55.9%, 55.2%      55.1%
IR drop, worst rail                    1.46%             1.46%
power                                  58.0 mW           57.6 mW
SLVT share                             0 of 65,624       0 of 63,093
cells after routing                    65,624            63,093
cells after routing without spares     63,704            63,093
ECO slew buffers (round 1, round 2)    8, 0              2, 0
coverage, lines and branches           99.76%, 99.23%    99.76%, 99.23%
mutants                                23 of 30          23 of 30
=====================================  ================  ================

Own checks
----------

.. code-block:: text

   PASS scan shift: 16 chains of 544 to 545 flops, 801 shift cycles, at least 256 bits out of each chain, none wrong
   PASS scan balance: 16 chains of 544 to 545 flops, spread 0.2% (limit 10%), 8712 of 8712 scan flops chained, 160 spare flops on no chain
   PASS SLVT share: 0 of 65624 cells, 0.0% (limit 28%)
   FAIL net capacitance correlation: global route stage estimate within 10% of extracted for 57.3% of 4694 routed nets over 30 um, worst layer M6 38.8% of 1321 (required 90% overall and on each layer)
   PASS slack correlation: 3 of 3 pre-route stages within 0 to 50 ps below the routed WNS 16.0 ps and median 91.1 ps
   PASS reset X check: 0 errors, 0 unknown state items, 35 reset cycles, 67 east words
   PASS reset in pass: 10 core resets in the read-back passes and in short CUs of case parity, each followed by after_reset (test core_reset: 0 bench errors, 0 east mismatches)
   PASS memory plan: 8 of 8 bench runs on the RTL, 145 CUs and 551556 macro accesses held to the pass plan, 212936 wrapper reads, 0 misses
   FAIL port registers: 452 port registers, of which 2 at SS lie more than 30 ps from their clock's mean, worst -34.4 ps from the core_clk mean at SS (u_index_high.rdata[2]$_DFFE_PP_/CLK)
   PASS spare cells: groups, area, ties, outputs, scan, vt, keep-outs and spread in build/salmon_pal/3_place.odb
   PASS spare cells: groups, area, ties, outputs, scan, vt, keep-outs and spread in build/salmon_pal/6_final.odb
   PASS hand-off read-back: LEF, netlist and Liberty ports agree, 1544 port figures of the SS and FF views within 5.0 ps of the block's own timing

Ten of twelve pass. Against release13, the port registers are the new miss (row
``port_registers`` in ``signoff/pending``), and scan balance now counts
the 160 spare flops apart. The net capacitance correlation stays missed,
at 57.3% against 57.7%; the correlation report gives its layers.

Release bars
------------

``signoff run --release`` on the same build at 69e6ebc (03:34 to 03:52,
beside the own checks), with the lock folder reachable from the clone,
compared the figures with the ``runs/signoff.csv`` that the third pass
wrote, and fails on mutants alone:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 1026 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL salmon_pal (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Not done
--------

* The run was three passes at three commits, not one uninterrupted run.
  Release14 is that run, at a later commit.
* The port registers missed the specification's 30 ps: two were 34.4 ps
  early at SS on the final database. Release14's ECO buffers them.
* The integration notes' timing figures were not measured on release14a.
* The floorplan check was run by CI at bf11643 on its own placement, not
  on this build's placed database.
