run7: the first pass to GDS and a whole sign-off run
====================================================

Run7 rebuilt every stage from a clean build folder, since the machine that
held run6's databases was replaced. Synthesis, floorplan and placement ran
at 95a9276, whose floorplan script differs from run6's only by dead code
(the floorplan DEF is identical line for line), and the later stages at
26afe97 (``make floorplan``, ``make place THREADS=5``, ``make cts
THREADS=6``, ``make grt THREADS=4``, ``make route THREADS=10``).

Synthesis and placement
-----------------------

Synthesis gave the same 88,108 cells as run4 and run6. Placement took
33 minutes (1,600 s of global placement) and is run6's placement exactly:
the same slack lines and a bit-identical placement picture::

   before repair   WNS -491.6 ps  180 violating endpoints
   after repair    WNS   -3.1 ps  TNS -0.01 ns
   Design area 21426 um^2 53% utilization.
   10467 flops in 16 chains of 654 to 655, reg_clk flops at the end of chain 7

Clock tree
----------

Three changes against run6, all in the tree stage (26afe97):

* In shift one tester clock drives both trees, and run4's sign-off had
  found shift hold misses of -212.5 ps across the trees and -106.8 ps at
  reg_rdata, because reg_clk's tree of 89 registers was about 280 ps
  shorter than core_clk's. A chain of BUFx4 between the reg_clk port and
  its tree now brings its mean arrival up to core_clk's.
* Four leaves of east_format's gated clock reached their output registers
  40 ps after the mean. A late port register leaf is now fed from one
  buffer higher up the tree before any sizing, since sizing cannot remove
  the delay of the branch above it.
* After the functional repair, a session with only the shift constraints
  repairs shift hold.

The stage took 15.5 minutes (808 s in the main session)::

   cts: 12 buffers ahead of the reg_clk tree, mean arrival -14.1 ps below core_clk's at SS (276.6 ps before), -0.6 ps at FF
   clknet_leaf_71_u_east.gated_clk port registers +40.4 ps from the mean, ... now fed from clknet_1_1_0_u_east.gated_clk
   (and leaves 72, 75 and 77; nine east_format leaves then went down to BUFx4)
   core_clk SS  registers 10383  insertion min 295.2 mean 362.3 max 423.2 ps  skew 128.0 ps
   core_clk SS  port registers 344  from the mean -26.2 to  +9.8 ps
   core_clk FF  port registers 344  from the mean -11.3 to +15.0 ps
   reg_clk  SS  registers 89  insertion mean 382.3 ps, skew 8.4 ps
   repaired SS  setup WNS -2.9 TNS -6.0  hold WNS -6.1 TNS -12.0 ps
   repaired FF  setup WNS 222.3          hold WNS  3.9 ps
   shift before SS  hold WNS -16.8 TNS -34.9 ps
   shift after  SS  hold WNS +27.3 ps, FF +15.0 ps (62 hold buffers)

The chain's mean arrival ends 14.1 ps after core_clk's at SS (the sign
reads "below" in the log line, which means later), a little over the
10 ps aimed at, since its last batch of buffers was sized from the first
four. The port registers now meet the 30 ps limit at both corners (run6:
+31.2 ps at SS and +44.9 ps at FF).

Global routing
--------------

184 s, no overflow on any layer, 22.5% of the resource used and
897,943 um of wire (``run7_grt_congestion.png``)::

   M2 43.05%  M3 38.96%  M4 21.98%  M5 8.83%  M6 18.49%  M7 0.20%
   global route: overflow 0, setup WNS -60.4 ps, hold WNS -23.2 ps

Setup and hold read 18 and 12 ps worse than run6's estimates. A session
reading the route guides (``estimate_parasitics -global_routing``) put the
worst setup paths in act_cost's Hadamard rows at -17.7 ps and the worst
hold at the scan inputs next to act_cost's and the originals' read
registers (-54.2 ps at SS) and at the residual macros' write data
(-35.8 ps at FF). The reason for the gap between that session and the
stage's own -60.4 ps was not looked into. Both are left to the ECO on the
extracted routed database.

Detailed routing
----------------

``make route THREADS=10``: 64 minutes (3,839 s in the router), peak
memory 34.5 GB, no violation left after seven rounds (1,713 after round
2, then 36, 1, 1, 0)::

   detailed route: 0 violations, wire length 743104 um
     M2 183725  M3 265642  M4 156479  M5 53850  M6 82379  M7 1030 um

ECO
---

``make eco THREADS=12``: 68 minutes, peak memory 37.9 GB. With the hold
margin at 5 ps the repair took 229 hold buffers and one resize (run6's
first ECO: 1,088 and 13)::

   routed, extracted: setup WNS -23.7 ps TNS -89.7 ps, hold WNS -13.2 ps TNS -337.5 ps
   246 cells new, resized or moved, 0 removed, 472 neighbors, 1612 nets rerouted
   eco: u_act_cost.g_plane\[2\].difference23\[0\]\[4\]$_DFF_P_/SI had no access point; its net is routed again (attempt 2)
   after the ECO: setup WNS -0.7 ps TNS -1.3 ps, hold WNS 3.4 ps TNS 0.0 ps
   detailed route: 123 violations

The first detailed route stopped on a scan input without an access point
(DRT-1231), and the retry of 048442b routed it. The second route fell
from 3,574 violations to 123 in five rounds and then made no progress for
the rest of its 30: 39 end-of-line keep-out, 30 shorts, 28 rechecks,
9 end-of-line spacing, 9 metal spacing and 8 cut spacing, clustered on a
few nets (net19097 alone has 10). They stand in the final database and
the GDS.

Finish
------

``make finish THREADS=8``: 6 minutes, 209 s to the GDS, then the Liberty
views of SS, TT and FF, each in its own session::

   extracted SS   setup WNS -0.7 TNS -1.3  hold WNS 5.4 TNS 0.0 ps
   extracted FF   setup WNS 214.4 TNS 0.0  hold WNS 3.4 TNS 0.0 ps

Sign-off and own checks
-----------------------

``signoff run signoff/salmon_pal.toml -j 10 --record`` on the finished
database, with ``scripts/own_checks.sh`` (4 threads) beside it. The
shift-mode hold misses across the trees and at reg_rdata that run4's
sign-off found are gone. The checks in the order they reported::

   PASS lock, size, structure, design, bench, crossings, coverage, placement,
        equiv, gatesim, lvs, grid, power, parasitics, corners, rtl, ir, macros
   N/A  antenna (the kit has no antenna rules)
   FAIL electrical  slew/func/SS: 1 pins over; worst _112316_/B2 0.3219 ns (at most 0.32)
   FAIL slack       setup/func/SS: -0.00067 ns, 2 of 21808 endpoints
                    removal/shift/SS: -0.030399 ns, rst_core_n to u_core_reset.stage1$_DFF_PN0_/RESETN
                    hold/shift/FF: -0.003614 ns, rst_core_n to u_reg_port.u_core_up.stage1$_SDFF_PN0_/D

Later in the run drc, exceptions, constrained and sdc passed, and clocks
failed (slew/func/TT: 261.41 ps against 60 ps at
u_act_cost.maxima[1][19]$_DFF_P_/CLK, 11 of 10472 pins over; not yet
traced). The routing check passed (6 of 6 items) and drc passed (3 of 3)
despite the router's 123 reported violations, which were not traced further. The
run ended after 2,441 s::

   SIGNOFF FAIL salmon_pal (not signed off): 24 passed; failed: slack, clocks, electrical; open: mutants

The own checks::

   PASS scan shift: 16 chains of 654 to 655 flops, 911 shift cycles, at least 256 bits out of each chain, none wrong
   PASS scan balance: 16 chains of 654 to 655 flops, spread 0.2% (limit 10%)
   PASS SLVT share: 0 of 100357 cells, 0.0% (limit 28%)
   FAIL net capacitance correlation: 53.7% of 7592 routed nets over 30 um within 10% of extracted, worst layer M5 30.6% of 604
   FAIL slack correlation: 2 of 3 pre-route stages within 0 to 50 ps below the routed WNS -0.7 ps and median 50.9 ps
   PASS reset X check: 0 errors, 0 unknown state items, 35 reset cycles, 67 east words

Next: delay on rst_core_n ahead of the reset synchronizers for shift
removal, a routing ECO for the 123 violations, and per-layer RC fitted to
the extraction for both correlation targets.
