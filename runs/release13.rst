Release13: the release run of 1.3
=================================

Release13 is the release run of Salmon-PAL 1.3: ``make signoff`` in a
fresh clone with an empty build folder, on 15 cores. The clone began at
07a128d, which holds the new floorplan and its engine field check
(ffe477c), the picture's outline of the field (c40ef51) and the tree
stage's port register fix (07a128d). Its first pass ran every stage there and reached sign-off,
which failed on the clock slew of two registers (below). The clone then
moved to 5dff20d, which adds the ECO's clock sink step (2580abb, and
5dff20d after that commit's first try stopped on a net lookup), and
``make signoff`` ran again from the ECO rounds: the ECO rounds, the
finish, the sign-off run, the hand-off and the own checks ran at 5dff20d.
No file that the stages up to global route read differs between 07a128d
and 5dff20d. Later commits change documents and run records only.

.. image:: release13_routed.png

Cells by unit, the 11 macros, the core_clk tree and the engine's field
(white outline, x 2.05 to 53.18 um), from the final database without fill.

Stages
------

===================  =========  =======  ===============================================
stage                ended      minutes  result
===================  =========  =======  ===============================================
synthesis            16:00:02   1.0      54,132 cells, as release12
floorplan            16:07:56   7.9      258.12 x 129.06 um die, 52.0%, fields 46% full
placement            16:15:09   7.2      WNS 0.0 ps margined, engine field 95.8%
clock tree           16:23:54   8.8      port registers -24.0 to +25.4 ps at SS
global route         16:28:08   4.2      0 overflow, setup +7.7 ps, hold +3.0 ps
detailed route       16:50:38   22.5     0 violations, 461,776 um
ECO rounds, 1st      17:15:38   25.0     see below
finish, 1st          17:24:02   8.4      final database
sign-off, 1st        17:37:56   13.9     SIGNOFF FAIL: clocks (2 pins at 61.2 ps), mutants open
ECO rounds, 2nd      18:16:09   35.6     see below
finish               18:19:16   3.1      63,093 cells, final database
sign-off run         18:33:03   13.8     SIGNOFF OPEN, 26 passed, mutants open
hand-off             18:34:14   1.2      read-back PASS
own checks           18:41:35   7.4      9 of 10 pass
===================  =========  =======  ===============================================

The floorplan stage took 7.9 minutes against release12's 3.1, and 8.4
minutes alone in CI's run of 3a07ebb. The new stage traces the register
cones of nine units in Tcl where release12's traced two, which we take to
be the added time; the stage was not profiled.

From the start of the technology set-up (15:58:59) to the end of the own
checks the run took 2 hours 43 minutes, of which the first pass from its
ECO rounds to its sign-off (16:50 to 17:38) and the restart (17:40) are
about 50 minutes. A clean run with 5dff20d's flow would take about 1 hour
50 minutes by these stage times.

Floorplan and placement
-----------------------

.. image:: release13_place.png

The placed database, with halos, blockages and the engine's field. The
floorplan and placement equal fp13d's figures (run floorplan13): WNS
0.0 ps with the placement margin, 383,294 um of placed wire after
detailed placement, no overflow in the congestion estimate (18.63%). The
floorplan check on the placed database:

.. code-block:: text

   floorplan: engine field x 2.05 to 53.18 um holds 95.8% of the engine's cell area
   FLOORPLAN PASS salmon_pal: outline, utilization, pins, macros, keep-outs, engine field and layers

Its fault test, on a copy of this placed database, caught all three faults,
the new one among them:

.. code-block:: text

   fault engine_outside caught: FLOORPLAN FAIL engine: the engine field holds 0.0% of the engine's cell area
   FAULT TEST PASS: the floorplan check failed on all three faulty layouts

``scripts/interface_traffic.tcl`` on the placed database gives the
figures of the specification's traffic table, equal to fp13d's.

Clock tree and global route
---------------------------

The tree stage, with the port register change of 07a128d (run tree13),
ended with the port registers at -24.0 to +25.4 ps at SS and -13.6 to
+21.7 ps at FF, setup +2.7 ps and hold +11.2 ps at SS and +3.9 ps at FF,
6,943 hold buffers in func and 675 in shift. Global routing ended without
overflow after one extra iteration, at 18.39% of the derated tracks, with
567,278 um of wire, setup +7.7 ps at its 10 ps margin and hold +3.0 ps.

.. image:: release13_grt_congestion.png

The fullest GCells form a north to south band in the west field about
10 um from the west pins, where ``west_stage``'s input registers stand.

First pass: clock slew
----------------------

The first sign-off failed one check:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 507 s
           fail slew/func/TT: 61.176 ps (at most 60), u_predictor.gen_bank[1].u_bank.rdata[20]$_DFFE_PP_/CLK; 2 of 8717 pins over
   SIGNOFF FAIL salmon_pal (not signed off): 25 passed; failed: clocks; open: mutants; ...

Both pins hang on ``clknet_split_1``, the copy of a predictor leaf that
the global route stage made for 19 far registers spread from x 2.4 to
98.1 um, with its ``BUFx16f`` at (55.4, 100.7). On the final extraction
they read 65.6 ps at SS and 61.2 ps at TT, and no other register clock pin
was over 56 ps at SS. The ECO had no step for clock pins. 2580abb adds
one: in the functional rounds, register clock pins over the tree's 60 ps
sink limit at SS on the extraction get a ``BUFx4`` of their own at their
centre, inserted on their leaf by the resizer. Its first try stopped on a
lookup of the new net by its requested name (5dff20d marks the net through
its load pin instead). The second pass of the ECO found the same two pins:

.. code-block:: text

   eco: clknet_split_1, 2 register clock pins over 60 ps, buffered by eco_clkbuf_015399 at (2.6, 101.5)

ECO rounds
----------

=====  ===================================  ================  ==============  =========
round  cells changed                        setup             hold            routing
                                                                              left
=====  ===================================  ================  ==============  =========
1      111 (101 hold, 7 by repair_design,   +23.1, +22.9 ps   -6.7, +1.7 ps   0
       2 slew buffers, 1 clock buffer)
2      5 (4 hold, 1 by repair_design)       +22.9, +22.9 ps   +1.7, +7.0 ps   0
3      none, database kept                  +4.85 ns          +7.0 ps         0
=====  ===================================  ================  ==============  =========

Round 1's ``repair_design`` found 5 slew violations against the 288 ps
goal, inserted 5 buffers and resized 2 cells. The step after it buffered
two nets from the extraction: ``_05333_`` (the node drain's ``wdata[4]``
register at x 12.4 um to a load at x 105.6 um, 3 loads) and ``_04535_``
(the predictor's ``u_rate.multiplier[0]`` register at x 14.3 um to a load
at x 95.1 um, 2 loads). Both drivers are registers of other units that
placement put among the engine's cells. Round 2 ran for hold under 5 ps
and added one buffer by ``repair_design``.

Release12 (release11c's rounds) buffered five nets from the extraction in
round 1, among them the two engine input nets that failed release11b's
first sign-off, after 19 loads over the goal, and one more in round 2. On
the 1.3 floorplan the engine sits beside ``west_stage``, and no engine net
needed a slew buffer. The worst signal slew at sign-off is 285.3 ps at SS
(release12: 279.7 ps), on ``_55710_/B``.

Sign-off
--------

.. code-block:: text

   PASS  bench        12 of 12 items passed, 104 s
   PASS  slack        45 of 45 items passed, 243 s
   PASS  clocks       13 of 13 items passed, 532 s
   PASS  gatesim      16 of 16 items passed, 590 s
   PASS  drc          3 of 3 items passed, 745 s
   OPEN  mutants      1 of 2 items passed, 808 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN salmon_pal (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone has no lock folder beside it, so the lock check was not
applicable in this run. ``signoff run --release`` on the same build at
5dff20d (18:35:53 to 18:48:34, beside the hand-off and own checks), with
the lock folder reachable from the clone, passed the lock and compared
the figures with the ``runs/signoff.csv`` that the first run wrote. It
fails on mutants alone:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  gatesim      16 of 16 items passed, 480 s
   PASS  drc          3 of 3 items passed, 681 s
   FAIL  mutants      1 of 2 items passed, 751 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL salmon_pal (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ==============  ==============
figure                                 release13       release12
=====================================  ==============  ==============
setup, func SS                         +22.91 ps       +8.95 ps
hold, worst (func and shift, FF)       +7.01 ps        +7.17 ps
hold, func SS                          +19.31 ps       +15.03 ps
clock slew at TT (limit 60 ps)         43.6 ps         50.5 ps
port skew, core_clk SS (limit 50 ps)   25.3 ps         15.0 ps
signal slew at SS (limit 320 ps)       285.3 ps        279.7 ps
IR drop, VDD and VSS                   1.46%, 1.44%    1.63%, 1.30%
power                                  57.6 mW         57.7 mW
die area                               33,313 um2      33,313 um2
cells after routing                    63,093          63,479
wire length                            461,865 um      486,567 um
coverage, lines and branches           99.76%, 99.23%  99.76%, 99.23%
mutants                                23 of 30        23 of 30
=====================================  ==============  ==============

Power is 47.0 mW in the SRAMs, from the limits' stated macro power, so
power and IR drop are estimates. ``runs/signoff.csv`` holds the run's
recorded figures. The mutant draw and its survivors are release12's, since
synthesis and the RTL are unchanged.

Own checks
----------

.. code-block:: text

   PASS scan shift: 16 chains of 544 to 545 flops, 801 shift cycles, at least 256 bits out of each chain, none wrong
   PASS scan balance: 16 chains of 544 to 545 flops, spread 0.2% (limit 10%), 8712 of 8712 scan flops chained
   PASS SLVT share: 0 of 63093 cells, 0.0% (limit 28%)
   FAIL net capacitance correlation: global route stage estimate within 10% of extracted for 57.7% of 4694 routed nets over 30 um, worst layer M7 20.0% of 5 (required 90% overall and on each layer)
   PASS slack correlation: 3 of 3 pre-route stages within 0 to 50 ps below the routed WNS 22.9 ps and median 79.1 ps
   PASS reset X check: 0 errors, 0 unknown state items, 35 reset cycles, 67 east words
   PASS reset in pass: 10 core resets in the read-back passes and in short CUs of case parity, each followed by after_reset (test core_reset: 0 bench errors, 0 east mismatches)
   PASS memory plan: 8 of 8 bench runs on the RTL, 145 CUs and 551556 macro accesses held to the pass plan, 212936 wrapper reads, 0 misses
   PASS port registers: 373 core_clk and 79 reg_clk port registers within 30 ps of their clock's mean at SS, TT and FF, worst +26.4 ps from the core_clk mean at FF (u_west.pix_q[6]$_DFF_P_/CLK)
   PASS hand-off read-back: LEF, netlist and Liberty ports agree, 1544 port figures of the SS and FF views within 5.0 ps of the block's own timing

Every check and own check that release12 passed passes. The port
registers keep 3.6 ps to their 30 ps bound where release12 kept 15.0 ps.
The net capacitance correlation stays missed, at 57.7% against 56.3%; the
correlation report gives its layers.

Not checked here: the floorplan check and the interface figures are not
among ``make signoff``'s own checks and were run by hand on this build's
placed database, as above. The integration notes' timing figures were
not measured again on this build.
