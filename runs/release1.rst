Release1: the release run
=========================

Release1 is the release run of Salmon-PAL 1.0: ``make signoff`` in a fresh
clone, with an empty build folder, on 15 cores. The release commit is
fcd282c. The clone began at 165a3de and ran ``make route``; it was moved
to 997607a as the global route stage started, and that stage and detailed
routing ran there. It was then moved to fcd282c, where ``make signoff``
ran the ECO rounds, finish, the hand-off views, the whole ``signoff run``
and the own checks. The files that each of the earlier stages reads are
the same at fcd282c, so the stages that ran before the moves are the ones
that fcd282c builds. After the run, ``make finish openroad_at=false`` and
``make handoff openroad_at=false`` at fcd282c ran no stage and rewrote no
stamp.

Synthesis, placement, the tree, global routing and detailed routing gave
databases byte-identical to run10's, as they should, since none of their
inputs changed in effect: the global route stage's new report reads the
database after its last edit. From the ECO on, the changes since run10 ran
for the first time:

* The ECO and the final report read the FF libraries first. The FF views of
  some RVT cells (XOR2, XNOR2, HAxp5) have a timing group that the SS views
  lack (STA-1111), and read after SS it was dropped, so run10's ECO read
  FF hold 5 ps better than sign-off.
* The functional ECO rounds repair hold to 7 ps for a goal of 5 ps, since a
  round's own routes move the coupling of nets beside them.
* The global route stage reports its timing on the GCell-priced estimate
  of ``netcap3.rst``, and the slack check times that stage on it.
* The hand-off views are gathered and read back, and the port register
  and hand-off read-back checks join the own checks.

Stages
------

===================  =========  =======  ===============================================
stage                ended      minutes  result
===================  =========  =======  ===============================================
synthesis            08:33:22   1.7      88,097 cells, netlist as run10's
floorplan            08:34:32   1.2      as run10
placement            08:48:33   14.0     as run10
clock tree           08:58:29   10.0     as run10
global route         09:04:27   5.7      0 overflow, setup +0.6 ps on the GCell price
detailed route       09:36:46   32.3     0 violations, 742,969 um
ECO round 1          10:27:50   51.1     509 hold buffers, 271 violations left
ECO round 2          10:44:27   16.6     9 hold buffers, 0 violations
ECO round 3 (shift)  11:00:49   16.4     44 cells, shift hold +14.3 ps in its view
finish               11:04:10   3.4      extracted FF hold +6.9 ps, SS setup +4.4 ps
signoff run          11:23:28   19.3     SIGNOFF OPEN, 27 passed, mutants open
hand-off             11:24:43   1.3      read-back PASS
own checks           11:34:43   10.0     6 of 8 pass
===================  =========  =======  ===============================================

The run took 3 hours 3 minutes from the technology set-up (08:31:37) to the
own checks.

ECO
---

Round 1 started from the routed database at setup +2.2 ps and hold
-23.0 ps (TNS -1,228.7 ps) on its extraction, and inserted 509 hold buffers
against run10's 380, since the FF-first view now sees the FF-only timing
groups. Its detailed route met a pin without an access point::

   [ERROR DRT-1231] Pin u_cluster8.node_colors\[7\]$_SDFFE_PN0P_/SI does not have access point
   eco: u_cluster8.node_colors\[7\]$_SDFFE_PN0P_/SI had no access point; its net is routed again (attempt 2)

The second route in the same session stalled at 271 violations for all of
its rounds (68 of them rechecks, 94 end-of-line keep-outs, 46 spacing, 45
shorts), as on run9, and its retry of the 146 named nets left 271.
Round 2 routed again in a new session, as the flow does when the round
before left violations, and reached 0 in four passes (197, 7, 1, 0)::

   round 2, func mode
   before the ECO: setup WNS 4.4 ps TNS 0.0 ps, hold WNS 5.6 ps TNS 0.0 ps
   routing violations in the input: 271
   after the ECO: setup WNS 4.4 ps TNS 0.0 ps, hold WNS 7.0 ps TNS 0.0 ps
   detailed route: 0 violations, 989 s

Sign-off
--------

::

   SIGNOFF OPEN salmon_pal (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run10
     - release1
     - limit
   * - setup, func SS
     - +4.43 ps
     - +4.36 ps
     - 0
   * - hold, worst over modes and corners
     - +3.28 ps (func FF)
     - +3.49 ps (shift FF)
     - 0
   * - hold, func FF
     - +3.28 ps
     - +6.63 ps
     - 0
   * - removal, shift FF
     - +32.4 ps
     - +31.1 ps
     - 0
   * - clock slew
     - 50.0 ps
     - 50.1 ps
     - 60 ps
   * - signal slew
     - 303.3 ps
     - 312.1 ps
     - 320 ps
   * - port skew, core_clk SS / TT / FF
     - 42.8 / 38.3 / 36.8 ps
     - 43.1 / 38.3 / 36.8 ps
     - 50 ps
   * - IR drop, VDD / VSS
     - 1.58 / 1.50%
     - 1.58 / 1.50%
     - 3%
   * - power
     - 57.69 mW
     - 57.70 mW
     -
   * - wire, cells placed
     - 742,502 um, 100,574
     - 742,712 um, 100,702
     -
   * - mutants
     - 24 of 30, 19 of 20
     - 24 of 30, 19 of 20
     - 26 of 30

Func hold at FF rose from +3.28 to +6.63 ps, the effect of reading FF first.
The worst hold is now in shift at FF, from ``reg_wdata[7]`` to
``u_reg_port.cmd_wdata[7]``, at +3.49 ps, where ECO round 3 read no shift
hold under +14.3 ps. The shift round times the tester's inputs from one
reference pin for both corners of its session, which sat later at FF than
the pin that sign-off takes one corner at a time (12 ps on run8), and its
15 ps of margin was kept for that. The difference is not traced further.

``signoff run --release`` on the same build, with its own output folder::

   SIGNOFF FAIL salmon_pal (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars count the open mutants row as a failure, and compare the
recorded figures, which pass.

Own checks
----------

::

   PASS scan shift: 16 chains of 654 to 655 flops, 911 shift cycles, at least 256 bits out of each chain, none wrong
   PASS scan balance: 16 chains of 654 to 655 flops, spread 0.2% (limit 10%), 10467 of 10467 scan flops chained
   PASS SLVT share: 0 of 100702 cells, 0.0% (limit 28%)
   FAIL net capacitance correlation: global route stage estimate within 10% of extracted for 60.5% of 7577 routed nets over 30 um, worst layer M7 25.0% of 4 (required 90% overall and on each layer)
   PASS slack correlation: 3 of 3 pre-route stages within 0 to 50 ps below the routed WNS 4.4 ps and median 57.5 ps
   PASS reset X check: 0 errors, 0 unknown state items, 35 reset cycles, 67 east words
   FAIL port registers: 454 port registers, of which 22 at SS, 16 at TT and 6 at FF lie more than 30 ps from their clock's mean, worst -43.1 ps from the core_clk mean at SS (u_east.east_data[127]$_SDFF_PN0_/CLK)
   PASS hand-off read-back: LEF, netlist and Liberty ports agree, 1544 port figures of the SS and FF views within 5.0 ps of the block's own timing

The two misses stand in ``signoff/pending`` with their three attempts
(``netcap3.rst``, ``portreg3.rst``). The net capacitance figures by layer
and the slack by stage are in the correlation report.

The routed layout is ``release1_gds.png`` and the global route congestion
``release1_grt_congestion.png``, drawn and reduced as for run8. The
congestion map is the same picture as run10's, since the global route
database is the same.

What was not checked
--------------------

* The hand-off views were read back at SS and FF only; the TT view was
  written and not compared.
* The shift hold difference between ECO round 3 and sign-off is known only
  from run8's trace.
* ECO round 1's same-session stall after DRT-1231 was met again and is
  still left to round 2.
