Release14: the release run of 1.4
=================================

Release14 is the release run of Salmon-PAL 1.4: ``make signoff`` in a
fresh clone of commit 39f796c with an empty build folder, on 15 cores, in
one uninterrupted run from 04:41:12 to 06:34:49. ``make`` ended with
status 2 because the own checks end on the net capacitance correlation's
miss. The metal-only rehearsal ran beside the sign-off run and the own
checks, from 06:12:51, in a folder of its own, which lengthened their
times but not their results. 1.4 adds 80 groups of spare
cells to release 1.3's base for changes made in metal only, as the
specification's Spare cells section gives them. The RTL, the bench, the
limits, the floorplan and the synthesised netlist are release 1.3's, and
the netlist is byte for byte release13's.

Release14a, recorded on its own, was the first attempt, three passes at
three commits. Its third pass reached SIGNOFF OPEN but missed the
specification's 30 ps on two port registers. 39f796c adds one ECO step for
them, and nothing else that the flow reads changes: every stage up to
detailed route wrote the same reports and the same placed DEF as
release14a's, and only the ECO rounds differ.

.. image:: release14_routed.png

Cells by unit, the spare cells in red, the 11 macros, the core_clk tree
and the engine's field, from the final database without fill.

Stages
------

==================  =========  =======  ===================================================
stage               ended      minutes  result
==================  =========  =======  ===================================================
synthesis           04:42:47   1.6      54,132 cells, netlist equal to release13's
floorplan           04:52:25   9.6      258.12 x 129.06 um die, 52.0%
placement           05:00:38   8.2      80 spare groups, WNS 0.0 ps margined
clock tree          05:10:57   10.3     port registers -23.1 to +28.2 ps SS, -15.1 to +34.7 FF
global route        05:15:36   4.7      0 overflow, setup +6.8 ps, hold -19.1 ps
detailed route      05:39:05   23.5     0 violations, 467,516 um
ECO round 1         05:53:56   14.9     72 cells, 2 port registers buffered, 0 violations
ECO round 2         06:07:35   13.7     26 cells (hold), 0 violations
ECO round 3         06:09:11   1.6      shift mode, nothing to repair, database kept
finish              06:11:05   1.9      65,625 cells, final database and views
sign-off run        06:25:58   14.9     SIGNOFF OPEN, 27 passed, mutants open
own checks          06:34:49   8.9      hand-off read-back passed, 11 of 12 own checks
==================  =========  =======  ===================================================

Port registers
--------------

Release14a's tree stage left every port register within 30 ps at SS,
but once routed two SRAM read registers at the ends of scan chains,
``u_index_high.rdata[2]`` and ``u_index_low.rdata[14]``, came 34.4 and
34.0 ps before core_clk's mean at SS. Both sit on ``clknet_leaf_83``, a
leaf that the tree stage had resized to a ``BUFx4`` at -27.9 ps and then
left alone within its 20 ps bound. The global route stage's clock sink
repair then found that leaf at 67.1 ps of slew and gave it a ``BUFx6f``,
which made it earlier, and no stage after the tree judged port registers
until the ECO step below. The next earliest port register was 17.2 ps early.
``scripts/port_registers.tcl`` on release14a's routed database, with the
ECO's extraction of it, already read -34.1 ps, so the ECO, which times
that extraction, can see the miss. ECO round 1 now gives port registers more than
25 ps early at SS or FF a ``BUFx4`` of their own on their leaf net:

.. code-block:: text

   port register clock pins over 25 ps early: 2
   eco: clknet_leaf_83_core_clk_regs, 2 port register clock pins over 25 ps early, buffered by eco_portbuf_016052 at (118.0, 3.0)

The other 20 clock pins of the leaf (18 registers and two spare flops)
keep their clock. Round 2 found no
port register over 25 ps early. The change was tried first on a copy of
release14a's routed database, whose final DEF came out byte for byte
equal to release14's.

==================  ==========================  ==========================
own check           release14a                  release14
==================  ==========================  ==========================
core_clk, SS        -34.4 to +24.2 ps           -17.2 to +24.2 ps
core_clk, TT        -25.6 to +22.5 ps           -14.1 to +22.5 ps
core_clk, FF        -20.4 to +25.8 ps           -13.3 to +25.8 ps
reg_clk, worst      -5.2 ps                     -5.2 ps
outside 30 ps       2                           0
==================  ==========================  ==========================

The tree stage's own report still reads up to +34.7 ps at FF for the west
input registers, on its estimate of the clock wires. Routed and extracted,
those registers are at most +25.8 ps at FF in both runs.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 154 s
   PASS  lvs          7 of 7 items passed, 236 s
   PASS  slack        45 of 45 items passed, 241 s
   PASS  clocks       13 of 13 items passed, 678 s
   PASS  drc          3 of 3 items passed, 766 s
   OPEN  mutants      1 of 2 items passed, 824 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN salmon_pal (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Equivalence, structure, the scan ports' crossings and gate-level
simulation pass with the 160 spare flops in. Sign-off's port skew is now
24.2 ps at SS, 22.5 ps at TT and 25.8 ps at FF in func (release14a: 34.4 ps
at SS). The run wrote its figures to ``runs/signoff.csv``; against
release14a's rows, hold moved from +7.00 to +6.86 ps, the cell area by
0.1 um2 and the wire by 1 um.

Release bars
------------

``signoff run --release`` on the same build at 39f796c (06:35:53 to
06:49:14, after the own checks), with the lock folder reachable from the
clone, compared the figures with the ``runs/signoff.csv`` that the sign-off
run wrote, and fails on mutants alone:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 791 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL salmon_pal (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

=====================================  ================  ================  ================
figure                                 release14         release14a        release13
=====================================  ================  ================  ================
setup, func SS, TT, FF                 +16.00, +155.98,  +16.00, +156.56,  +22.91 ps at SS
                                       +229.28 ps        +229.34 ps
hold, func SS, TT, FF                  +12.15, +10.21,   +12.26, +9.61,    +19.31 ps at SS,
                                       +6.86 ps          +7.00 ps          +7.01 ps at FF
setup and hold, shift SS; hold FF      +4.79 ns,         +4.79 ns,         
                                       +12.55 ps;        +12.61 ps;
                                       +6.86 ps          +7.00 ps
clock slew at TT (limit 60 ps)         50.7 ps           50.7 ps           43.6 ps
signal slew at SS (limit 320 ps)       280.8 ps          280.9 ps          285.3 ps
port skew, func (limit 50 ps)          25.8 ps (FF)      34.4 ps (SS)      25.3 ps (SS)
port registers, worst (limit 30 ps)    +25.8 ps (FF)     -34.4 ps (SS)     +26.4 ps
global route overflow                  0                 0                 0
drc, routing violations                0, 0              0, 0              0, 0
wire length                            467,068 um        467,069 um        461,865 um
die area                               33,313 um2        33,313 um2        33,313 um2
utilization, with and without spares   55.9%, 55.2%      55.9%, 55.2%      55.1%
IR drop, VDD and VSS                   1.46%, 1.44%      1.46%, 1.44%      1.46% worst
power                                  58.0 mW           58.0 mW           57.6 mW
SLVT share                             0 of 65,625       0 of 65,624       0 of 63,093
cells after routing                    65,625            65,624            63,093
cells after routing without spares     63,705            63,704            63,093
ECO slew buffers (round 1, round 2)    8, 0              8, 0              2, 0
ECO port register buffers              1 (2 pins)        none              none
coverage, lines and branches           99.76%, 99.23%    99.76%, 99.23%    99.76%, 99.23%
mutants                                23 of 30          23 of 30          23 of 30
=====================================  ================  ================  ================

The die is release 1.3's, since the spares fit in its fields. The
release14a figures come from its sign-off report. The tree stage adds
7,466 functional and 789 shift hold buffers, as on release14a.

Own checks
----------

.. code-block:: text

   PASS scan shift: 16 chains of 544 to 545 flops, 801 shift cycles, at least 256 bits out of each chain, none wrong
   PASS scan balance: 16 chains of 544 to 545 flops, spread 0.2% (limit 10%), 8712 of 8712 scan flops chained, 160 spare flops on no chain
   PASS SLVT share: 0 of 65625 cells, 0.0% (limit 28%)
   FAIL net capacitance correlation: global route stage estimate within 10% of extracted for 57.3% of 4695 routed nets over 30 um, worst layer M6 38.8% of 1321 (required 90% overall and on each layer)
   PASS slack correlation: 3 of 3 pre-route stages within 0 to 50 ps below the routed WNS 16.0 ps and median 91.2 ps
   PASS reset X check: 0 errors, 0 unknown state items, 35 reset cycles, 67 east words
   PASS reset in pass: 10 core resets in the read-back passes and in short CUs of case parity, each followed by after_reset (test core_reset: 0 bench errors, 0 east mismatches)
   PASS memory plan: 8 of 8 bench runs on the RTL, 145 CUs and 551556 macro accesses held to the pass plan, 212936 wrapper reads, 0 misses
   PASS port registers: 373 core_clk and 79 reg_clk port registers within 30 ps of their clock's mean at SS, TT and FF, worst +25.8 ps from the core_clk mean at FF (u_west.pix_q[167]$_DFF_P_/CLK)
   PASS spare cells: groups, area, ties, outputs, scan, vt, keep-outs and spread in build/salmon_pal/3_place.odb
   PASS spare cells: groups, area, ties, outputs, scan, vt, keep-outs and spread in build/salmon_pal/6_final.odb
   PASS hand-off read-back: LEF, netlist and Liberty ports agree, 1544 port figures of the SS and FF views within 5.0 ps of the block's own timing

Eleven of twelve pass. The net capacitance correlation stays missed at
57.3% (release13: 57.7%); the correlation report gives its layers. The
spare check on the final database:

.. code-block:: text

   spares: 80 groups (80 complete, 80 planned), 1920 cells, 222.8 um2, 2.50% of the other cells' 8903 um2
   spares: spread over 63705 cells: worst 20.4 um (u_predictor.u_tail.held_entry\[18\]$_DFFE_PP_ at 170.9, 126.2), 95th percentile 15.4 um

The spare area is 2.50% of the other routed cells' 8,903 um2, fill and
taps left out, and no cell lies more than 20.4 um from a complete group
(95th percentile 15.4 um). The floorplan check, with the engine field at
90%, ran in CI's ``make test`` on its own global placement (see the
runs table); it reads the same placement as this build's, whose placed DEF
equals release14a's.

Not done
--------

* Mutants: 23 of 30 caught against 26 needed (``signoff/pending``), so
  the block is not signed off and ``--release`` fails.
* The net capacitance correlation: 57.3% against 90% (pending).
* The tree stage's own port register report still reads up to +34.7 ps
  at FF on its estimate. Routed, the registers are within +25.8 ps. The
  ECO step mends early port registers only; a late one after routing
  would stay late.
* Hold into a spare flop on a late leaf: ``scripts/spare_hold_probe.tcl``
  on this build's final database gives -64.5 ps direct and -38.6 ps
  through both of the group's hold buffers for ``spare_30_flop0``, and 17
  of the 80 groups' first flops miss through both (the Eco14 record).
* The spare flops stay joined to the leaf nearest to them, some on nets
  that also drive buffers. Joining them to pure leaves only was not tried.
* The floorplan check ran in CI on CI's own global placement, not on this
  build's placed database.
