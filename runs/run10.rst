Run10: clean rebuild with the clock sinks repaired first at global route
========================================================================

Run10 is the first ``make signoff`` from an empty build folder all the
way to the sign-off verdict. It ran in a fresh clone of the repository with
the stage thread counts pinned in the Makefile (62c9feb). Synthesis to the
clock tree ran at 62c9feb with ``make cts THREADS=5``. The clone then took
232a2ac, which changes only the global route stage, and ``make signoff
THREADS=5`` ran every later stage, the whole ``signoff run --record`` and
the own checks. It took 2 hours 41 minutes. Two scratch sessions of the
global route stage (8 threads) ran beside the placement, and nothing else
ran beside the later stages:

===============================  ================
stage                            minutes
===============================  ================
synthesis                        2.1
floorplan                        1.5
placement (5 threads)            18.5
clock tree (6 threads)           11.2
global route (8 threads)         3.8
detailed route (10 threads)      32.6
ECO rounds 1, 2, 3 (12 threads)  21.1, 18.4, 20.3
finish (12 threads)              4.2
sign-off (-j 10)                 22.2
own checks (4 threads)           4.6
===============================  ================

The rebuild repeats
-------------------

The synthesized netlist (``1_synth.v``), the placed DEF and the scan chain
list came out byte for byte equal to those that run8 built and run9 used,
and the tree stage's report equals run8's line for line except for its run
time. With the thread count of each stage fixed, the flow rebuilds its
databases exactly.

Global route: clock sinks first
-------------------------------

Run9 traced its -21.2 ps at this stage to the order of two repairs: the
setup repair had counted on a slow capture leaf that the clock sink repair
then sped up. The clock sink repair now runs first. The resizer then
refused the next repair_design with EST-0104 (inconsistent parasitics
state), as on run8. A scratch session on run8's tree database tried three
ways to clear it. A second ``estimate_parasitics -global_routing`` and
``est::set_parasitics_src`` both failed again, and an estimate from
placement followed by one from global routing cleared it, so the stage now
does that. The stage log::

   grt: clock sinks: 2 registers moved to leaves, 6 leaves split, 4 leaf buffers resized
   [INFO RSZ-0038] Inserted 13 buffers in 7 nets.
   [INFO RSZ-0094] Found 44 endpoints with setup violations.
   [INFO RSZ-0051] Resized 80 instances: 21 up, 0 up match, 0 down, 59 VT
   global route: overflow 0, setup WNS 0.1 ps, hold WNS -33.0 ps, 226 s

The congestion map (``run10_grt_congestion.png``) shows no overflow and
looks as run9's did, so detailed routing went ahead.

Detailed route and ECO
----------------------

Detailed routing took 33 minutes and left no violation, with 742,969 um of
wire. Its extraction, read by ECO round 1, gives setup +2.2 ps, so the
global route estimate (+0.1 ps) and the routed block now agree within
3 ps. Run9 had -21.2 and -20.9 ps at the same two points.

==========================  ==================  ==================
ECO                         run9                run10
==========================  ==================  ==================
round 1 before, setup/hold  -20.9 / -22.6 ps    +2.2 / -23.0 ps
round 1 cells changed       387                 391 (380 hold buffers)
round 1 route               DRT-1231, 1,148     0 violations
                            violations left
round 1 after, setup/hold   +4.3 / -28.5 ps     +4.4 / +4.6 ps
round 2 cells changed       8                   7 (5 hold buffers)
round 2 after, setup/hold   +4.3 / +4.9 ps      +4.4 / +4.6 ps
round 3 (shift) hold        +6.0 to +15.0 ps    +6.5 to +13.8 ps
==========================  ==================  ==================

Round 1 routed clean this time, in 21 minutes. Round 2 ran because round
1's hold WNS (+4.6 ps) was under the 5 ps ECO margin. Its five hold
buffers left that figure as it was, and the endpoint behind it was not
traced. The finish stage read setup +4.4 ps and hold +5.9 ps at SS, and
hold +4.6 ps at FF.

Sign-off
--------

The whole run took 22 minutes::

   SIGNOFF OPEN salmon_pal (not signed off): 27 passed; open: mutants
   setup/func/SS      +4.43 ps, u_cluster8.stage1_pixels[56] to previous_match[2][1]
   hold/func/FF       +3.28 ps, u_act_cost.g_plane[0].stage4_row[1][5] to sum23[1][5] (the same in shift)
   hold/func/SS       +5.90 ps, u_east.tag[0] to u_predictor.palette[1][20] SI
   removal/shift/FF   +32.4 ps, rst_reg_n to u_reg_reset.stage2
   port skew, core_clk SS  42.8 ps (limit 50), u_east.east_data[127] early, 375 port registers
   clock slew/TT      50.0 ps at most (limit 60), 0 of 10,472 pins over
   signal slew/SS     303.3 ps at most (limit 320), 0 pins over
   IR drop            VDD 1.58%, VSS 1.50% (limit 3%)
   wire 742,502 um; power 57.69 mW

Mutants stay at 24 of 30 (26 needed) and 19 of 20 in control logic. The
own checks on the final database::

   PASS scan shift: 16 chains of 654 to 655 flops, 911 shift cycles, at least 256 bits out of each chain, none wrong
   PASS scan balance: 16 chains of 654 to 655 flops, spread 0.2% (limit 10%), 10467 of 10467 scan flops chained
   PASS SLVT share: 0 of 100574 cells, 0.0% (limit 28%)
   FAIL net capacitance correlation: 53.4% of 7583 routed nets over 30 um within 10% of extracted, worst layer M5 31.3% of 610
   PASS slack correlation: 3 of 3 pre-route stages within 0 to 50 ps below the routed WNS 4.4 ps and median 57.5 ps
   PASS reset X check: 0 errors, 0 unknown state items, 35 reset cycles, 67 east words

==============  ========================  ========================
stage (margin)  run9 WNS / median (ps)    run10 WNS / median (ps)
==============  ========================  ========================
place (40)      -3.1 / +30.7              -3.1 / +30.7
tree (15)       -2.9 / +43.2              -2.9 / +43.2
global route    -21.2 / +35.3             +0.1 / +33.6
routed          +4.3 / +55.1              +4.4 / +57.5
==============  ========================  ========================

The net capacitance figures barely moved (run9 53.7% of 7,592 nets). The
global route estimate against the routed wires at the same RC is within
10% for 92.7% of the nets, the routed wires against extraction for 57.4%,
and coupling is still 57% of a net's capacitance at the median, from 0.056
to 0.143 fF/um between the 10th and 90th percentile. The cause found on
run9 stands.

The routed layout is ``run10_gds.png``, drawn and reduced as for run8.

Misses and what was not checked
-------------------------------

* The specification holds the port registers within 30 ps of their
  clock's mean arrival. Sign-off's port skew check (limit 50 ps) passes,
  but at SS the register of ``east_data[127]`` is clocked 42.8 ps ahead of
  the mean, and at TT and FF the index store's read register for bit 11 is
  38.3 and 36.8 ps behind it. The tree stage holds the 344 registers on
  the functional ports' paths to -26.2 to +9.8 ps at SS on placement
  estimates. Sign-off counts 375. Read from the final database in a
  scratch session, the registers on a port's path that the tree stage
  leaves out are the scan chains' first and last flops (among them the
  index store's read register for bit 11, before ``scan_out[14]``) and the
  stages of the reset and request synchronizers. The same scratch session
  read the core_clk arrivals at SS from the mean of every core_clk
  register, on the tree database with placement estimates, on the routed
  database with its extraction before the ECO, and on the final one::

     stage            mean      functional set (344)     every port register (377)
     tree             362.3 ps  -26.2 to +9.8 ps         -35.7 to +51.2 ps
     routed           340.8 ps  -43.0 to +19.6 ps        -43.0 to +41.2 ps
     final            340.8 ps  -42.8 to +17.3 ps        -42.8 to +41.5 ps
     east_data[127] register: -25.8, -43.0, -42.8 ps; index store rdata[11]: +51.2, +41.2, +41.5 ps

  The index store's register is already 51 ps late at the tree stage,
  since the tree stage does not count it. The ``east_data[127]`` register
  moves 17 ps at detailed routing, where the extraction gives the whole
  tree 21.5 ps less insertion than the placement estimate did, and the ECO
  leaves it. The tree stage should balance every port's registers, and the
  spread should be repaired again on the global route estimate. A scratch
  tree stage on run10's placement, with ``scan_in*`` and ``scan_out*``
  added to the port lists of the clock settings, counted 375 port
  registers, as sign-off does. Its leaf balancing then re-fed or resized
  36 leaves (13 with the present lists) and left them at -109.2 to
  +13.8 ps at SS, so the change is not made. Why it went that way was not
  traced.
* Round 2's hold repair did not change the +4.6 ps that it was asked to
  raise to 5 ps.
* Mutants, the net capacitance correlation and the cell count stay open on
  the pending list.
