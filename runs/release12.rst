Release12: the release run of 1.2
=================================

Release12 is the release run of Salmon-PAL 1.2: ``make signoff`` in a
fresh clone with an empty build folder, on 15 cores. The clone began at
5ada647, which holds every change of 1.2 that a stage reads: the
``COLUMNS`` elaboration stop in ``salmon_pal`` (b30fc37), the reset X
testbench in ``tb/`` (0b51b33) and the flow's cleanups (5ada647). It ran
the stages up to the last ECO round there and moved to 2353ace while the
finish stage ran. The commits between add the memory plan check, its
place among the own checks and in ``make test``, the pending list's
mutants row and documents. No file that a stage reads differs between
5ada647 and 2353ace, so the finish stage, the sign-off run, the hand-off
and the own checks ran at 2353ace. Afterwards ``make finish`` and ``make
handoff`` at 2353ace ran no stage.

.. image:: release11c_routed.png

The final database is byte-identical to release11c's, so the picture of
release11c (cells by unit, the 11 macros and the core_clk tree, without
fill) is that of release12 too.

Stages
------

===================  =========  =======  ===============================================
stage                ended      minutes  result
===================  =========  =======  ===============================================
technology set-up    05:35:04            the routed stage's zero margin added
synthesis            05:36:11   1.1      54,132 cells, byte-identical to release11c's
floorplan            05:39:17   3.1      258.12 x 129.06 um die, 52.0%, identical
placement            05:47:34   8.3      WNS -23.1 ps margined, identical
clock tree           05:57:07   9.6      port registers -17.5 to +20.7 ps at SS, identical
global route         06:02:01   4.9      0 overflow, identical
detailed route       06:32:50   30.8     0 violations, identical
ECO round 1          06:49:05   16.3     38 cells, 5 slew buffers, identical
ECO round 2          07:06:00   16.9     1 slew buffer for 4 loads over 288 ps, identical
ECO round 3 (shift)  07:07:27   1.5      no miss, database kept, identical
finish               07:09:06   1.7      63,479 cells, final database identical
signoff run          07:22:46   13.7     SIGNOFF OPEN, 27 passed, mutants open
hand-off             07:23:48   1.0      read-back PASS
own checks           07:30:58   7.2      9 of 10 pass
===================  =========  =======  ===============================================

The run took 1 hour 56 minutes from the start of the technology set-up (05:35:01)
to the end of the own checks. "Identical" means the stage's database is
byte for byte that of release11c. The final netlist, DEF, LEF, the SS and
FF Liberty views and both modes' SDC files are byte-identical too. The
SPEF differs only in its date line, and the GDS in its time stamps: read
by KLayout, its 143 cells compare equal.

Flow cleanups
-------------

Three changes of 1.2 make the flow simpler without changing what it does.
The ECO rounds and the finish read their constraints through the
procedure that the earlier stages use, with a new entry of 0 ps for the
routed stage in the set-up's margin table, where they had set a zero
margin and read the SDC inline. The same procedure holds the clock gates'
SE pins at 0 when it reads the shift constraints, which the tree stage,
the ECO's shift round and the finish had each done with a loop of their
own. The ECO's 288 ps slew goal is one variable. The identical databases
above, the ECO reports (equal except the router's seconds) and the equal
SDC files written by the finish in both modes show that no result moved.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        12 of 12 items passed, 89 s
   PASS  gatesim      16 of 16 items passed, 579 s
   PASS  drc          3 of 3 items passed, 690 s
   OPEN  mutants      1 of 2 items passed, 754 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN salmon_pal (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the run's 95 figures in ``report.json``, 94 equal release11c's; the
one that differs is the RTL simulation time. ``runs/signoff.csv``, which
the run rewrote, is unchanged: setup +8.95 ps in func at SS, hold
+7.17 ps at FF, power 57.7 mW (47.0 mW of it in the SRAMs, from the
limits' stated macro power, so an estimate), wire 486,567 um, coverage
99.76% of lines and 99.23% of branches.

``signoff run --release`` on the same build, at 2353ace, took 15.5
minutes (07:22:53 to 07:38:25, beside the hand-off and own checks). It
compares the figures with ``runs/signoff.csv`` too, which all 19 meet, and
fails on mutants alone, since a release allows nothing open:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  gatesim      16 of 16 items passed, 598 s
   PASS  drc          3 of 3 items passed, 840 s
   FAIL  mutants      1 of 2 items passed, 924 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL salmon_pal (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Mutants
-------

The draw is release 1.1's, and its nine survivors are the same. The
memory plan check, new in 1.2, holds every macro access of every bench
run to the specification's Pass plan and Memories sections, and the
SRAM wrappers' read data to the rule that it changes only two cycles
after a read. Hand copies of four survivors, each an edit of one line of
the RTL outside the repository, fail it:

.. code-block:: text

   5    index store low wrapper loads after writes:  read data changed from ...42108421 to ...00000000 with no read two cycles before (7 of 8 runs fail)
   21   node store wrapper loads once after reset:   read data changed from ...00000103 to ... (2 of 8 runs fail)
   108  predictor bank wrappers load every cycle:     read data changed (7 of 8 runs fail)
   18   even half read during the odd half's pass:   cycle 795: originals, even half: read of word 0 outside the plan (slot cycles 648 ...)

In a trial outside the repository, with the checker listed among the
bench files, sign-off's own mutant check caught 18, 24 and 106, all in
``test=errors`` (24: "slot cycle 387, originals, even half: planned read
of word 0; seen enable 1 write 1 word 0"), and reached 25 of 30; its
gate-level simulation passed 16 of 16 runs on release11c's netlists. The
checker cannot count in sign-off. The design check failed that trial's
bench on its binds ("bench/inside", 9 places where the bench reaches
inside the design), and the mutant runs simulate a flattened netlist in
which the wrappers have no instance, so 5, 21 and 108 stay alive there.
The design check's line, from a scratch clone after 2353ace (same RTL and bench) with the checker
copied into ``tb/`` and listed in ``design.json``:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 4 s
           fail bench/inside: 9 places where the bench reaches inside the design: tb/salmon_pal_memory_check.sv:1051 bind salmon_pal, tb/salmon_pal_memory_check.sv:1062 bind fakeram_256x128, ...

It runs as the own check ``scripts/memory_plan_check.sh``, on the RTL:

.. code-block:: text

   PASS memory plan: 8 of 8 bench runs on the RTL, 145 CUs and 551556 macro accesses held to the pass plan, 212936 wrapper reads, 0 misses

The three survivors that it does not catch change no output and no access
that the specification fixes: 0 takes the reset term off act_cost's late
clock gate, and 1 and 26 change which free predictor slot an image takes,
which the specification leaves free and the checker too.

Own checks
----------

.. code-block:: text

   PASS scan shift: 16 chains of 544 to 545 flops, 801 shift cycles, at least 256 bits out of each chain, none wrong
   PASS scan balance: 16 chains of 544 to 545 flops, spread 0.2% (limit 10%), 8712 of 8712 scan flops chained
   PASS SLVT share: 0 of 63479 cells, 0.0% (limit 28%)
   FAIL net capacitance correlation: global route stage estimate within 10% of extracted for 56.3% of 4987 routed nets over 30 um, worst layer M4 39.7% of 905 (required 90% overall and on each layer)
   PASS slack correlation: 3 of 3 pre-route stages within 0 to 50 ps below the routed WNS 8.9 ps and median 86.3 ps
   PASS reset X check: 0 errors, 0 unknown state items, 35 reset cycles, 67 east words
   PASS reset in pass: 10 core resets in the read-back passes and in short CUs of case parity, each followed by after_reset (test core_reset: 0 bench errors, 0 east mismatches)
   PASS memory plan: 8 of 8 bench runs on the RTL, 145 CUs and 551556 macro accesses held to the pass plan, 212936 wrapper reads, 0 misses
   PASS port registers: 372 core_clk and 80 reg_clk port registers within 30 ps of their clock's mean at SS, TT and FF, worst +15.0 ps from the core_clk mean at SS (u_east.escape_pixels[1]$_DFF_P_/CLK)
   PASS hand-off read-back: LEF, netlist and Liberty ports agree, 1544 port figures of the SS and FF views within 5.0 ps of the block's own timing

Every own check that release11c passed passes with the same figures,
and the new memory plan check passes. The net capacitance correlation
stays missed at 56.3%, as on release11c. A fault run of the memory plan
check (``--fault``, the high index macro written at every engine output)
failed 7 of 8 runs with "index store, high macro: write of word 0 outside
the plan"; the eighth, ``test=reg_access``, sends no CU.

Not checked here: the memory plan check on the two netlists (done once, in
the trial above, on release11c's netlists, which equal release12's).
