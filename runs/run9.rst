Run9: setup repair at global route for the slack correlation
============================================================

Run9 took run8's tree database (``4_cts.odb``, built at f3d158f) through
global routing again with one change, setup repair on the global route
estimate, and on through detailed routing, the three ECO rounds, the finish
stage and a whole sign-off run. Every stage from global routing on ran at
4276678 (the scripts of the change, committed once the stage had run with
them). Commands: ``make grt THREADS=8``, ``make route THREADS=10``, ``make
eco THREADS=12``, ``make eco2 THREADS=12``, ``make eco3 THREADS=12``,
``make finish THREADS=12``, then ``signoff run signoff/salmon_pal.toml -j 10
--record`` with ``THREADS=4 scripts/own_checks.sh`` beside it.

Where the estimates part from extraction
----------------------------------------

Before run9, run8's databases (643b9da) were read in scratch OpenROAD
sessions outside the flow, at SS with the functional constraints and the
set-up's RC. The routed database before its ECO (``5_route.odb``) was
timed twice, once on its global route estimate and once on its own
extraction (``5_3_eco_before.spef``), so that both read the same netlist::

   global route estimate   WNS -60.4 ps   median of the 500 worst +22.6 ps
   extracted               WNS -25.1 ps   median of the 500 worst +51.6 ps
   22,002 endpoints: extracted minus estimated, median +5.4 ps overall, +26.1 ps over the estimate's 500 worst

The worst endpoint, act_cost's first clock gate enable, reached its
launching register 35 ps later on the estimate (399.9 ps against 365.0 ps)
with nearly the same data path, because every net of the register tree
carried more capacitance (the core_clk port net 16.8 fF against 11.1 fF).
On a path into the node store macro the data path itself was 102 ps slower
(an OAI21 output net at 17.1 fF against 12.2 fF). Grouped by routed length,
the estimate is far above extraction for short nets and unbiased for long
ones:

=============  ======  ====================  =========================
routed length  nets    estimate, median      total, estimate/extracted
=============  ======  ====================  =========================
under 2 um     66,157  +118%                 17.9 / 8.6 pF
2 to 5 um      14,386  +34%                  9.8 / 7.4 pF
5 to 10 um     5,920   +13%                  8.1 / 7.1 pF
10 to 20 um    4,619   +5%                   12.1 / 11.3 pF
over 30 um     7,580   +0%                   84.3 / 82.7 pF
=============  ======  ====================  =========================

The global route estimator joins each pin to the centre of its routing cell
with a wire on the layer above the pin, as its source reads, which adds up
to half a cell per pin whatever the net's length. We take that to be the
cause of the short nets' excess and did not measure it pin by pin. The
per-layer RC is not the lever: the same session with each layer's
capacitance set to the median of run8's extraction (M2 0.1792, M3 0.1731,
M4 0.1826, M5 0.1408, M6 0.1793 fF/um) read WNS -64.3 ps and a median of
+22.1 ps, no closer than the kit's values. Since the set-up may only add
margin, and the global route stage's margin is already 0, the stage's slack
is brought into the window by repairing setup at the stage itself, which
run8 did not do.

For the net capacitance check, ``scripts/net_cap_correlation.tcl`` now also
prices each long net's routed wires at the set-up's per-layer RC and reads
the coupling share from the SPEF. On run8's final database the global
route estimate agreed with the routed wires at the same RC within 10% for
92.7% of the long nets, the routed wires at that RC met the bound against
extraction for only 57.4%, and coupling was 57% of a net's extracted
capacitance. Run9's figures are below.

Global routing
--------------

After repair_design the stage now runs ``repair_timing -setup`` on the
global route estimate, legalizes, and updates the routes incrementally,
ahead of run8's clock sink repair::

   Found 53 endpoints with setup violations.
       0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -60.373 | ... | u_act_cost.u_first_gate.u_icg/ENA
    final |  0 | 77 | 3 | 0 | 3 | +0.0% |   0.054 | ... | 0 violating endpoints
   grt: clock sinks: 2 registers moved to leaves, 6 leaves split, 4 leaf buffers resized
   global route: overflow 0, setup WNS -21.2 ps, hold WNS -33.0 ps, 213 s

The repair reached +0.05 ps, and the stage still ended at -21.2 ps, at
act_cost's stage-4 rows (u_act_cost.g_plane[0].stage4_row[1][8], the same
endpoint and figure as on run8's unrepaired stage). A copy of the stage
run afterwards outside the flow, with the same inputs and timing read
between its steps, gives the cause::

   after setup repair and reroute   WNS  -0.8 ps, stage4_row[1][8] +3.6 ps
   after the clock sink repair      WNS -21.2 ps, stage4_row[1][8] -21.2 ps
   capture leaf clkbuf_leaf_52_u_act_cost.gated_clk   109.5 ps before, 84.0 ps after

The leaf's input net is the act_cost branch from which the clock sink
repair takes u_act_cost.maxima[1][19], a register that hung 65 um from its
buffer. With it gone the branch's slew improves and the capture clock
arrives 24.8 ps earlier: the setup repair had counted on the tree's defect.
The clock sink repair must come before the setup repair, which the stage
does not yet do (the resizer refused repair_design after the clock sink
repair on run8, EST-0104).
The congestion map (``run9_grt_congestion.png``) shows no overflow and
looks as run8's did.

Detailed routing
----------------

33 minutes (1,986 s), no violation left, 743,027 um of wire (run8:
743,023). Extracted before the ECO: setup WNS -20.9 ps and TNS -32.0 ps
(run8: -25.1 ps and -103.6 ps), hold -22.6 ps. The estimate's -21.2 ps
and the extraction's -20.9 ps now agree.

ECO
---

Round 1 found 5 setup endpoints and 292 hold endpoints and changed 387
cells (2,361 nets rerouted). Its detailed route stopped in its first pass on
a pin without an access point (DRT-1231, _106389_/A). The flow destroyed
that net's wires and routed again in the same session; that route fell to
1,148 violations by its fourth pass and stayed there for the other 26, and
the retry on the 730 nets that the report named ended at the same 1,148
(421 shorts, 401 end-of-line keep-outs, mostly on M2 and M3)::

   after the ECO: setup WNS 4.3 ps TNS 0.0 ps, hold WNS -28.5 ps TNS -28.5 ps
   detailed route retry: 730 nets named in 1148 violations routed again, 1148 violations left
   detailed route: 1148 violations, 3171 s

Round 2 repaired the one hold miss left (8 cells). Its detailed route, in a
new session on round 1's database, found 175 violations in its first pass,
15 in its second and none in its third::

   after the ECO: setup WNS 4.3 ps TNS 0.0 ps, hold WNS 4.9 ps TNS 0.0 ps
   detailed route: 0 violations, 1105 s

A router that stalls on a fixed count after an error in the same session,
while a new session clears the same database, points to state that the
router keeps across the error. We did not look into the router. Round 2
ran only because of the hold miss: had round 1 met hold, round 2 would have
kept the database with its violations. The ECO now also routes again in a
later round when the round before left violations (e93d509, with its
comment in e30fbd6). That change
leaves what each round did on this run as it was (round 2 repaired, round 3
found no violations), so the three rounds' stamps were brought up to date
by hand with the stage's own recipe. Round 1's stage log was then lost: a
``make`` launched to confirm the stamps restarted round 1 (a stamp had been
given a new date by a copy), which was stopped after two minutes, once it
had rewritten the log, the round's report and the extraction before the
ECO. The round-1 lines in this record were read before that; the report
was written back from them.

Round 3, in the shift mode (17 minutes)::

   before the ECO: hold WNS 6.0 ps TNS 0.0 ps
   48 cells new, resized or moved, 0 removed, 327 nets rerouted
   after the ECO: hold WNS 15.0 ps TNS 0.0 ps
   detailed route: 0 violations, 1040 s

The finish stage read setup +4.3 ps and hold +8.1 ps at SS, hold +4.9 ps
at FF.

Sign-off
--------

The whole run took 1,167 s::

   SIGNOFF OPEN salmon_pal (not signed off): 27 passed; open: mutants
   setup/func/SS      +4.25 ps, u_cluster8.stage1_pixels[56] to previous_match[2][1]
   hold/func/FF       +3.6 ps, scan_in[11] to g_originals[0].u_originals.rdata[3] SI
   hold/shift/FF      +4.1 ps, reg_wdata[29] to u_reg_port.cmd_wdata[29]
   removal/shift/FF   +31.8 ps, rst_reg_n to u_reg_reset.stage2
   clock slew/TT      55.1 ps at most (limit 60), 0 of 10,472 pins over
   signal slew/SS     299.4 ps at most (limit 320), 0 pins over
   wire 742,545 um; power 57.7 mW

Mutants stay at 24 of 30 (26 needed) and 19 of 20 in control logic. The
own checks on the final database::

   PASS scan shift: 16 chains of 654 to 655 flops, 911 shift cycles, at least 256 bits out of each chain, none wrong
   PASS scan balance: 16 chains of 654 to 655 flops, spread 0.2% (limit 10%), 10467 of 10467 scan flops chained
   PASS SLVT share: 0 of 100574 cells, 0.0% (limit 28%)
   FAIL net capacitance correlation: 53.7% of 7592 routed nets over 30 um within 10% of extracted, worst layer M5 31.0% of 604
   PASS slack correlation: 3 of 3 pre-route stages within 0 to 50 ps below the routed WNS 4.3 ps and median 55.1 ps
   PASS reset X check: 0 errors, 0 unknown state items, 35 reset cycles, 67 east words

The slack correlation, before and after:

==============  ========================  ========================
stage (margin)  run8 WNS / median (ps)    run9 WNS / median (ps)
==============  ========================  ========================
place (40)      -3.1 / +30.7              -3.1 / +30.7
tree (15)       -2.9 / +43.2              -2.9 / +43.2
global route    -60.4 / +22.6, failed     -21.2 / +35.3
routed          +3.2 / +51.7              +4.3 / +55.1
==============  ========================  ========================

The net capacitance report on run9's final database::

   estimate against extraction    nets over 30 um   within 10%   median
   global route estimate          7,592             53.7%        +0.6%
   routed wires at the same RC    7,592             57.5%        -1.6%
   global route against routed wires                92.9%        +1.2%
   coupling share       p10 40%     median 57%     p90 74%
   coupling per um      p10 0.056   median 0.100   p90 0.142 fF/um (M5 0.025 / 0.072 / 0.136)
   nets under 2 um      66,515, global route estimate +118% (median), 9.4 pF over extraction in all

The global route estimate follows the routed wires closely, and even the
routed wires priced at a constant per layer meet the 10% bound for only 58%
of nets. More than half of a net's capacitance is coupling to its
neighbours, which varies about 2.5 times between the 10th and 90th
percentile, and a per-layer constant cannot follow it. The target needs an
estimate that knows each net's neighbours, which the flow's estimators do
not give, so it stays open.

The routed layout is ``run9_gds.png`` and the congestion map
``run9_grt_congestion.png``, drawn and reduced as for run8.

Open after run9: mutants (24 of 30), the net capacitance correlation and
the cell count, on the pending list. Not yet changed: the order of the
clock sink and setup repairs at global route. Not traced: the router's
stall after DRT-1231 within one session, which round 1 still retries in the
same session.
