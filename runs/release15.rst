Release15: the release run of 1.5
=================================

Release15 is the release run of Salmon-PAL 1.5. It mends three faults of
release 1.4 and nothing else in the design:

* At ``COLUMNS`` = 14 the predictor chain of a CU whose nodes all meet a
  full predictor with an odd head ended at slot cycle 1,257, after the
  decision's deadline (32x32 rate at 1,253 against 1,251), and the HEADER
  word read ``split32`` 0 and ``pal_cost`` 0. Each node took 45 cycles from
  start to start. cea03b9 starts a node in the result cycle of an 8x8
  node, which gains a cycle on 12 of the last 17 nodes: the same CU now
  ends at 1,245 (rate at 1,241).
* A group discarded after an early header set no status bit. 6b7e67e raises
  the early-header event for it, and the model does the same.
* ``make signoff`` and ``make signoff-metal`` ended with the status of
  their last step, so SIGNOFF FAIL or ERROR left them at 0 when the own
  checks passed. a3c6600 keeps the command's status and fails the target
  when any step fails.

Each has a test that fails on ddf9448, release 1.4's last commit, and
passes now: the palette case's last CU pair at ``COLUMNS`` 14
(``scripts/chain_timing.sh --columns 14``, in CI), the errors case's last
CU (STATUS 0x6 where 0x7 is due on the old RTL), and
``scripts/make_status_check.sh`` (3 of 7 cases end with status 0 on the
old Makefile).

The RTL change gives a new netlist, so the block was laid out again from
synthesis. The layout showed two misses that 1.4's did not, both from
stages that no input of this change touches, and a fourth ECO round
mends them on the routed database (below).

.. image:: release15_routed.png

Cells by unit, the spare cells in red, the 11 macros, the core_clk tree
and the engine's field, from the final database without fill.

Runs
----

The stages ran in a fresh clone of a3c6600 with an empty build folder,
``make finish`` from 18:02:45 to 20:52:33. The chain timing runs at every
width, the tests' runs and a CI run shared the machine with it until
20:25, so its stage times are longer than release14's. Its sign-off run
(in a fresh clone of 103ae14 on the same build, which ran no flow stage
again since their inputs' content was unchanged) failed two checks and
was stopped after 22 minutes:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 107 s
           fail synchroniser/rst_core_n: rst_core_n to u_reg_port.u_core_up.stage1: stage 1 of 2 (u_reg_port.u_core_up.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[2], u_reg_port.u_core_up.q
   FAIL  clocks       12 of 13 items passed, 976 s
           fail port_skew/func/SS/core_clk: 0.052474 ns (at most 0.05), u_west.pix_q[20]$_DFF_P_/CLK at 0.3637, mean 0.3113; 24 of 374 port registers over

The own check on the same database read the same port registers:

.. code-block:: text

   FAIL port registers: 454 port registers, of which 45 at SS, 43 at TT and 43 at FF lie more than 30 ps from their clock's mean, worst +52.5 ps from the core_clk mean at SS (u_west.pix_q[19]$_DFF_P_/CLK)

==================  =========  =======  ===================================================
stage               ended      minutes  result
==================  =========  =======  ===================================================
synthesis           18:04:45   2.0      54,194 cells
floorplan           18:15:24   10.6     258.12 x 129.06 um die, 52.0%
placement           18:28:30   13.1     80 spare groups, WNS 0.0 ps margined
clock tree          18:44:48   16.3     port registers -26.7 to +63.0 ps SS on the estimate
global route        18:52:28   7.7      0 overflow, setup +1.8 ps, hold -16.5 ps
detailed route      19:44:12   51.7     0 violations, 464,142 um
ECO round 1         20:16:43   32.5     144 cells, 10 clock sink buffers, 0 violations
ECO round 2         20:45:41   29.0     27 cells (hold), 0 violations
ECO round 3         20:48:25   2.7      shift mode, nothing to repair, database kept
finish              20:52:33   4.1      final database and views
==================  =========  =======  ===================================================

Causes
------

The west input registers. The tree stage's own report already read them
late, on its estimate of the clock wires:

.. code-block:: text

   core_clk SS       port registers    374  from the mean  -26.7 to  +63.0 ps
   port registers at most 63.0 ps from the mean, limit 30 ps: missed

Its late-leaf step feeds late leaves through new split buffers from the
nearer of the two ancestors above their parent. For leaves 27, 28, 30 and
31 the nearer one was ``max_length7444``, a repeater that placement's
repair had put on the net of ``clkbuf_3_2_0``, so ``clkbuf_port_split_1``
hung two buffers under ``clkbuf_1_0_0``, which feeds the other west
leaves' split buffers directly. Routed, the clock of
``u_west.pix_q[20]`` passed ``clkbuf_1_0_0`` (214.6 ps at SS),
``clkbuf_3_2_0`` (265.3), ``max_length7444`` (296.4),
``clkbuf_port_split_1`` (342.9) and its leaf buffer (388.0), while
``u_west.pix_q[150]`` passed ``clkbuf_1_0_0`` and ``clkbuf_port_split_2``
only (311.3 ps at its leaf). Release14's placement did not put a repeater
there.

The chain end. The scan stitch keeps a crossing capture flop from the end
of a chain section, but it finds such a flop only when its D cone starts
at a register of the other clock. ``u_core_up.stage1`` takes its D from
``rst_core_n`` through the shift mode's reset delay buffers, so it was not
found, and the placement put it last in the reg_clk section of chain 2.
In release14 it lay inside the section.

Neither stage was changed for this release, since a change to the tree or
the scan stitch would rerun the flow from placement. The ECO round below
mends the database, and the two stages' gaps stay open.

ECO round 4
-----------

Round 4 (``flow/lib/eco_ports.tcl``, ``make eco4``) ran on round 3's
database, in the first sign-off's clone of 103ae14 with the files that
1b96f17 commits copied in (compared equal before the commit), from 21:25
to 22:27 (62 minutes, most of it two detailed routes on the whole
design). Its report:

.. code-block:: text

   before round 4: setup WNS 10.4 ps, hold WNS 6.6 ps
   port register clock pins over 25 ps late: 73
   clkbuf_port_split_1: port registers +47.6 to +52.5 ps, fed from clkbuf_3_2_0_core_clk_regs instead of max_length7444 (31.1 ps earlier at SS)
   chain 2 ended on u_reg_port.u_core_up.stage1$_SDFF_PN0_ (port:rst_core_n,port:rst_reg_n); u_reg_port.cmd_wdata\[31\]$_DFFE_PP_ moved to its end, driving wire7206
   pass 1: detailed route 0 violations (route attempts: 1)
   after pass 1: setup WNS 10.4 ps, hold WNS 1.8 ps
   pass 2: 4 cells new, resized or moved, 8 nets rerouted
   pass 2: detailed route 0 violations (route attempts: 1)
   after pass 2: setup WNS 10.4 ps, hold WNS 7.0 ps

The split buffer's ancestor was chosen by the arrivals at SS: one level up
(``clkbuf_3_2_0``, 31.1 ps earlier) leaves its registers nearest the mean,
and two levels up (``clkbuf_1_0_0``, 81.8 ps earlier) would have put the
earliest of them 34 ps early. The other 29 late port registers of the 73
over 25 ps are east output registers (``u_east.east_data`` and
``u_east.east_side``, at most +34.7 ps) on leaves with no split buffer,
which the round leaves alone. The round's first two attempts stopped
before any change, on a D cone search too shallow for the reset delay
buffers and on a scan-out path of more than six buffers; both were mended
before the run above.


Sign-off
--------

The sign-off run is ``make signoff`` in a fresh clone of 1b96f17 whose
``build`` folder is the one of the stages above. Every stage up to round 3
found its inputs' content unchanged and did not run; round 4 had written
its database from the same files; the finish stage ran again (22:25 to
22:30) because it now reads round 4's database. ``signoff run`` took
23.6 minutes:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 153 s
   PASS  slack        45 of 45 items passed, 475 s
   PASS  lvs          7 of 7 items passed, 482 s
   PASS  clocks       13 of 13 items passed, 975 s
   PASS  drc          3 of 3 items passed, 1347 s
   OPEN  mutants      1 of 2 items passed, 1413 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN salmon_pal (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

After the hand-off read-back and the own checks, ``make`` ended at
23:11:42 (44 minutes with the finish stage) with ``signoff: failed: own
checks`` and status 2, as the new recipe gives it.

Port skew in func is now 35.1 ps at SS (``u_east.east_side[2]``), 22.8 ps
at TT and 24.1 ps at FF, against 50 ps. The mutant draw still has 23 of 30
caught; survivor 1 is ``branch_live`` inverted as before.
``signoff run --release`` on the same build at 1b96f17 (22:58:24 to
23:29:14, beside the own checks and a CI run), with the lock folder
reachable from the clone, compared the figures with the
``runs/signoff.csv`` that the sign-off run wrote, and fails on mutants
alone:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL salmon_pal (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

=====================================  ================  ================
figure                                 release15         release14
=====================================  ================  ================
setup, func SS                         +10.40 ps         +16.00 ps
hold, worst                            +7.02 ps          +6.86 ps
clock slew at TT (limit 60 ps)         47.6 ps           50.7 ps
signal slew at SS (limit 320 ps)       283.9 ps          280.8 ps
port skew, func (limit 50 ps)          35.1 ps (SS)      25.8 ps (FF)
global route overflow                  0                 0
drc, routing violations                0, 0              0, 0
wire length                            464,406 um        467,068 um
die area                               33,313 um2        33,313 um2
cell area                              9,130.17 um2      9,126.19 um2
IR drop, VDD and VSS                   1.45%, 1.43%      1.46%, 1.44%
power                                  57.95 mW          58.0 mW
cells after synthesis (sign-off's)     54,183            54,121
coverage, lines and branches           99.76%, 99.23%    99.76%, 99.23%
mutants                                23 of 30          23 of 30
=====================================  ================  ================

The figures are the sign-off run's (``runs/signoff.csv`` and its report).

Own checks
----------

.. code-block:: text

   PASS scan shift: 16 chains of 544 to 545 flops, 801 shift cycles, at least 256 bits out of each chain, none wrong
   PASS scan balance: 16 chains of 544 to 545 flops, spread 0.2% (limit 10%), 8712 of 8712 scan flops chained, 160 spare flops on no chain
   PASS SLVT share: 0 of 65724 cells, 0.0% (limit 28%)
   FAIL net capacitance correlation: global route stage estimate within 10% of extracted for 57.3% of 4763 routed nets over 30 um, worst layer M4 37.8% of 699 (required 90% overall and on each layer)
   FAIL slack correlation: 2 of 3 pre-route stages within 0 to 50 ps below the routed WNS 10.4 ps and median 86.5 ps
   PASS reset X check: 0 errors, 0 unknown state items, 35 reset cycles, 67 east words
   PASS reset in pass: 10 core resets in the read-back passes and in short CUs of case parity, each followed by after_reset (test core_reset: 0 bench errors, 0 east mismatches)
   PASS memory plan: 8 of 8 bench runs on the RTL, 150 CUs and 572872 macro accesses held to the pass plan, 221623 wrapper reads, 0 misses
   FAIL port registers: 453 port registers, of which 3 at SS lie more than 30 ps from their clock's mean, worst +35.0 ps from the core_clk mean at SS (u_east.east_side[2]$_SDFF_PN0_/CLK)
   PASS spare cells: groups, area, ties, outputs, scan, vt, keep-outs and spread in build/salmon_pal/3_place.odb
   PASS spare cells: groups, area, ties, outputs, scan, vt, keep-outs and spread in build/salmon_pal/6_final.odb
   PASS hand-off read-back: LEF, netlist and Liberty ports agree, 1544 port figures of the SS and FF views within 5.0 ps of the block's own timing

Nine of twelve pass. The scan shift runs the final netlist in the order of
``scan_chains_final.txt``, so it exercises round 4's chain move. The slack
correlation misses by 2.6 ps at the tree stage's median:

.. code-block:: text

   stage          margin   WNS   routed   median of 500   routed
   place            50     1.4    10.4        85.5         86.5   ok
   cts              15     5.7    10.4        89.1         86.5   median 2.6 ps optimistic
   global_route     10     1.8    10.4        78.3         86.5   ok

The three late port registers are east output registers whose leaves the
tree stage resized, not fed through a split buffer, so round 4 left them
(its report lists them at up to +34.7 ps at FF on round 3's extraction).

Not done
--------

* Mutants: 23 of 30 caught against 26 needed (``signoff/pending``).
* Own checks: the net capacitance correlation (57.3%), the slack
  correlation at the tree stage (2.6 ps optimistic) and the port
  registers (three east output registers up to +35.0 ps at SS) fail.
* The tree stage's late-leaf step and the scan stitch's crossing search
  are unchanged; round 4 mends their results on the routed database.
  A change to either stage needs a run from placement.
* The spare hold probe, the integration notes' figures and the metal-only
  rehearsal were not run again on this database; they keep release14's.
* Round 4's script was mended after this run (2c8781c) on the path
  where nothing is to be mended, which stopped on an unset chain file
  name; this run took the other path. Run on release15's own round 4
  output, the mended script keeps the database and writes the chain order
  unchanged, where 1b96f17's stopped with ``can't read "chain_file"``.
* The stages shared the machine with other runs, so their times are not
  comparable with release14's.
