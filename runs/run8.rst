Run8: reset delay in shift, clock sink repair at global route, three ECO rounds
==============================================================================

Run8 rebuilt every stage from a clean build folder (the machine had been
replaced again) and carried the fixes for run7's sign-off misses. Synthesis,
floorplan and placement ran at 84510ec, whose inputs to those stages equal
run7's; the tree stage's functional session with the scripts of 0cdef1b
and its shift session again with those of f3d158f (the reset chain's
80 ps target); global routing, detailed routing and the first ECO round at
a2f641e; the second ECO round at 54747c5; the third ECO round, the
finish stage and the final sign-off at 643b9da. Commands: ``make place
THREADS=5``, ``make cts THREADS=6``, ``make grt THREADS=8``, ``make route
THREADS=10``, ``make eco THREADS=12``, ``make eco2 THREADS=12``, ``make
eco3 THREADS=12``, ``make finish THREADS=12``.

The shift session of the tree stage and the first two ECO rounds' stamps
were brought up to date by hand after changes that left what those stages
did on this run as it was (the reset target, read only by the shift
session; the ECO's round parameters, of which rounds 1 and 2 took the same
path on their inputs): the shift session was run alone on the unchanged
functional tree database, and the stamps were rewritten with the stage's
own recipe. A clean rebuild runs the same steps.

Synthesis, placement and tree
-----------------------------

Synthesis gave the same 88,108 cells as run7; placement took 16 minutes
(791 s of global placement, against 1,600 s on run7's machine) and the tree
stage's functional figures equal run7's line for line::

   core_clk SS  port registers 344  from the mean -26.2 to  +9.8 ps
   repaired SS  setup WNS -2.9 TNS -6.0  hold WNS -6.1 TNS -12.0 ps
   repaired FF  setup WNS 222.3          hold WNS  3.9 ps
   shift after  SS  hold WNS +27.3 ps, FF +15.0 ps

New in the shift session: a chain of BUFx2 (RVT) right after each reset
port until its worst shift hold or removal slack reaches 80 ps at every
corner. repair_timing -hold does not repair removal checks, and on the same
tree run7's sign-off read -30.4 ps of removal at rst_core_n where this
stage read +20.8 ps, a loss of 51 ps that was not traced::

   shift reset rst_core_n  6 delay buffers, worst hold or removal slack 85.0 ps (20.8 ps before)
   shift reset rst_reg_n   5 delay buffers, worst hold or removal slack 83.9 ps (30.4 ps before)
   shift reset rst_core_n legalized, worst hold or removal slack 86.2 ps
   shift reset rst_reg_n  legalized, worst hold or removal slack 84.8 ps

On the routed, extracted database (before the ECO) the same paths read
+47.4 ps (rst_core_n, removal at u_core_reset's first stage) and +42.8 ps
(rst_reg_n) at FF: the tree-to-route loss was about 40 ps this time. Part
of the gap to sign-off is the tester's reference pin, which the flow's
two-corner sessions place about 12 ps later at FF than sign-off does (see
the sign-off after round 2 below); the rest was not traced.

Global routing and the clock sinks
----------------------------------

Run7's clock slew miss (11 pins over 60 ps at TT at sign-off, worst
u_act_cost.maxima[1][19] at 261.4 ps) was traced on this run's global
route database, whose figures equal run7's (overflow 0, setup -60.4 ps,
hold -23.2 ps). With the stage's estimate at SS:

* u_act_cost.maxima[1][19] hung on a branch net of act_cost's gated tree,
  65 um from its BUFx12f, beside eight leaf buffers: 286.5 ps.
* u_east.header_word[28] likewise on a branch of east's gated tree:
  143.1 ps.
* seven registers of one east leaf lay 30 um from their BUFx8: 90 to
  102 ps.
* the next worst leaves read 69 to 85 ps.

The stage now moves a register on a branch net to the nearest leaf on
that net, gives the far registers of a leaf a buffer of their own at their
centroid, fed from the leaf's input net, and upsizes a leaf that is still
over, against 60 ps at SS (``clock_sink_slew_ps``)::

   grt: clock sinks: 2 registers moved to leaves, 6 leaves split, 4 leaf buffers resized
   global route: overflow 0, setup WNS -60.4 ps, hold WNS -33.0 ps, 162 s

The worst register clock pin then read 60.5 ps at SS on the estimate. The
repair edits the database outside the resizer, which then refuses a later
repair_design (EST-0104, inconsistent parasitics state), so it runs last
in the stage.

Detailed routing
----------------

35 minutes (2,096 s), no violation left::

   detailed route: 0 violations, wire length 743023 um
     M2 183795  M3 265554  M4 156282  M5 53900  M6 82475  M7 1017 um

ECO
---

Changes against run7's ECO: slew and capacitance repaired with 5% to
spare and setup with 3 ps, neighbours' clock nets keep their routes, and
one retry of the detailed route for the nets that the router's report
names (not needed on this run). Round 1 (``make eco``, 45 minutes)::

   routed, extracted: setup WNS -25.1 ps TNS -103.6 ps, hold WNS -22.8 ps TNS -1246.2 ps
   426 cells new, resized or moved (394 hold buffers), 874 neighbors, 2636 nets rerouted
   after the ECO: setup WNS 2.6 ps TNS 0.0 ps, hold WNS -27.9 ps TNS -27.9 ps
   detailed route: 0 violations, 1238 s

The one hold miss left was a scan hop, u_east.slice[3][17] to
u_reg_file.cfg_weights[7] SI, launched 80 ps before its capture from the
east leaf that the global route stage had split. It was not among the 301
endpoints the round's hold repair found before routing. A second round
(``make eco2``) now reads round 1's extraction and repairs what it still
shows::

   before the ECO: setup WNS 2.6 ps TNS 0.0 ps, hold WNS -27.9 ps TNS -27.9 ps
   8 cells new, resized or moved (7 hold buffers for 6 endpoints), 58 nets rerouted
   after the ECO: setup WNS 3.2 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps
   detailed route: 0 violations, 1102 s

Round 2 took 27 minutes, 18 of them in the detailed route, which reruns its
first passes over the whole block however small the change.

Sign-off after round 2
----------------------

``make finish THREADS=8`` (5 minutes) on round 2's database, then
``signoff run signoff/salmon_pal.toml -j 10 --record`` (about 22 minutes)
with ``THREADS=4 scripts/own_checks.sh`` beside it. The finish stage read
setup +3.2 ps and hold +6.9 ps at SS, +5.0 ps hold at FF. Sign-off::

   SIGNOFF FAIL salmon_pal (not signed off): 24 passed; failed: slack, clocks, electrical; open: mutants
   fail hold/shift/TT: -9.8e-05 ns, reg_addr[2] to u_reg_port.cmd_addr[2]$_DFFE_PP_/D
   fail hold/shift/FF: -0.004361 ns, reg_addr[2] to u_reg_port.cmd_addr[2]$_DFFE_PP_/D, 2 endpoints

Every other timing, slew and clock item passed: setup in func at SS,
removal in shift, the 60 ps clock slew limit and the signal slew limit.
clocks and electrical failed only because run7's pending rows for them
matched nothing any more. drc, lvs, routing, equivalence, gate-level
simulation and crossings passed again.

The shift hold miss is an input path, which the functional ECO rounds do
not time. The flow's own shift reading of the same database was +6.4 ps at
FF, and a session with the FF views alone read +7.8 ps: the tester's
arrival is a reference pin, u_decide.dec_pal_cost[7]'s clock at 202.4 ps
in the flow's session against u_east.remap[44]'s at 190.3 ps in
sign-off's one-corner run. That 12 ps is the gap. A third ECO round
(``make eco3``) now repairs shift hold with the tree stage's 15 ps of
margin.

The own checks on this database::

   PASS scan shift: 16 chains of 654 to 655 flops, 911 shift cycles, at least 256 bits out of each chain, none wrong
   PASS scan balance: 16 chains of 654 to 655 flops, spread 0.2% (limit 10%), 10467 of 10467 scan flops chained
   PASS SLVT share: 0 of 100547 cells, 0.0% (limit 28%)
   FAIL net capacitance correlation: 53.5% of 7582 routed nets over 30 um within 10% of extracted, worst layer M5 30.6% of 602
   FAIL slack correlation: 2 of 3 pre-route stages within 0 to 50 ps below the routed WNS 3.2 ps and median 51.7 ps
   PASS reset X check: 0 errors, 0 unknown state items, 35 reset cycles, 67 east words

Per-layer capacitance, tried by hand
------------------------------------

Run7 put the net capacitance miss down to the platform's per-layer RC not
being fitted to the extraction. On round 2's final database the global
route estimate's median error per layer was small except on M5::

   global_route  all 7582 nets  53.5% within 10%  mean +4.5%  median +0.5%
   M2 +2.2%  M3 -3.2%  M4 +3.4%  M5 +16.0%  M6 +1.8%  M7 +7.1% (median errors)

Four rounds of dividing each layer's capacitance by one plus its median
error, in a copy of the set-up outside the repository and scored on the
same nets they were fitted to, brought every median within 1% and the
share only to 55.2% (M5 32.7%). A constant per layer cannot meet the
target: the spread of single nets around the estimate, not its bias, is
what misses, so the fit was not taken into the flow. The cause of the
spread (coupling that the estimate leaves out, or route lengths that
differ between global and detailed routing) was not looked into.

ECO round 3 and the final sign-off
----------------------------------

``make eco3 THREADS=12`` (27 minutes) at 643b9da, on round 2's database
with the shift constraints alone::

   before the ECO: setup WNS 4822.8 ps TNS 0.0 ps, hold WNS 6.4 ps TNS 0.0 ps
   46 cells new, resized or moved, 317 nets rerouted
   after the ECO: setup WNS 4822.9 ps TNS 0.0 ps, hold WNS 14.7 ps TNS 0.0 ps
   detailed route: 0 violations, 1214 s

``make finish THREADS=12`` then read the functional mode unchanged (SS
setup +3.2 ps, hold +6.9 ps; FF hold +5.0 ps). The whole sign-off run
(``signoff run signoff/salmon_pal.toml -j 10 --record``, 1,100 s) on that
database, with run7's pending rows for the items now met taken out::

   SIGNOFF OPEN salmon_pal (not signed off): 27 passed; open: mutants
   setup/func/SS      +3.15 ps, u_cluster32.stage1_pixels[1] to g_entry[4].match_registered[0]
   hold/shift/FF      +4.7 ps, scan_in[11] to g_originals[0].u_originals.rdata[3] SI
   hold/shift/TT      +7.9 ps, reg_addr[3] to u_reg_port.cmd_addr[3]
   removal/shift/FF   +32.1 ps, rst_reg_n to u_reg_reset.stage2
   clock slew/TT      49.7 ps at most (limit 60), 0 of 10,472 pins over
   signal slew/SS     301.1 ps at most (limit 320), 0 pins over
   hold (figure)      +3.9 ps; wire 742,550 um; power 57.7 mW

drc, lvs, routing, equivalence, gate-level simulation on the synthesis and
final netlists, crossings, IR drop, power and coverage pass. The only open
item is mutants (24 of 30 caught, 26 needed), on the pending list with its
reading of the six survivors. The own checks on the final database
(``THREADS=4 scripts/own_checks.sh``, beside the sign-off run)::

   PASS scan shift: 16 chains of 654 to 655 flops, 911 shift cycles, at least 256 bits out of each chain, none wrong
   PASS scan balance: 16 chains of 654 to 655 flops, spread 0.2% (limit 10%), 10467 of 10467 scan flops chained
   PASS SLVT share: 0 of 100593 cells, 0.0% (limit 28%)
   FAIL net capacitance correlation: 53.5% of 7579 routed nets over 30 um within 10% of extracted, worst layer M5 30.6% of 602
   FAIL slack correlation: 2 of 3 pre-route stages within 0 to 50 ps below the routed WNS 3.2 ps and median 51.7 ps
        place -3.1 ps, tree -2.9 ps: ok; global route -60.4 ps: 63.6 ps pessimistic
   PASS reset X check: 0 errors, 0 unknown state items, 35 reset cycles, 67 east words

The routed layout is ``run8_gds.png`` (drawn by ``scripts/gds_image.py``
with the platform's layer properties; the power grid on M8 and M9 covers
most of it) and the global route congestion ``run8_grt_congestion.png``
(drawn by the global route stage). Both were reduced for the repository
with ImageMagick (``convert -resize 1000x -colors 128`` for the congestion
map, ``convert -colors 128`` for the layout).

Open after run8: mutants (24 of 30), the net capacitance correlation and
global route's slack pessimism, both in the pending list, and the cell
count (88,108 against about 50,000). Not traced: the 40 to 51 ps that the
shift reset paths lose between the tree stage and routing, and why the
tree builder leaves registers on branch nets.
