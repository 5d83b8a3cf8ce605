Salmon-PAL correlation report
=============================

Salmon-PAL is closed at 1.0 GHz on estimates until detailed routing. The
requirements hold those estimates to the routed block in two ways:

* The estimated capacitance of every routed net over 30 um must be within
  10% of the extracted one for 90% of those nets.
* At each pre-route stage, the margined WNS and the median slack of the 500
  worst endpoints must be no more optimistic than the extracted routed
  values, and within 50 ps of them.

This note gives both figures per layer and per stage, and how the generated
technology set-up uses them. The figures are from release11c, the
derivative's release run of ``make signoff`` in a fresh clone, unless
another run is named. Its global route database gives the estimates, and
its final database and extraction the routed values. Release11c began at
commit 5fd2e53 and moved to c3aced0 before the clock tree, where its tree,
routing, ECO rounds, finish and own checks ran, with a placement margin of
50 ps and a global route margin of 10 ps. Its synthesis, placement and
tree databases are identical to those of release11b, the run before it,
which had no global route margin.
Release1 is the release run of release 1.0 (commit fcd282c) on its larger
die, and release11 the derivative's first run. Slack is setup slack at SS
(0.63 V, 100 C) with the functional constraints.

Net capacitance
---------------

The figure is the wire capacitance of each routed signal and clock net over
30 um, coupling counted in full and pin loads left out, against the
extraction by the kit's OpenRCX rules. A net counts under the layer that
holds most of its routed length. ``scripts/net_cap_correlation.tcl`` makes
it in ``make signoff``'s own checks. It judges the GCell price below, the
global route stage's own estimate, and shows the per-layer RC beside it.

We have tried three estimates:

* The set-up's per-layer RC on the global routes, on which the flow's
  repairs run at every stage.
* A per-layer fit to run8's extraction, tried outside the flow. It reached
  55% and is recorded only on the sign-off pending list. No script for it is
  committed, so it is not repeated here.
* The GCell price (``flow/lib/net_estimate.tcl``): each global route wire
  priced GCell by GCell from the extraction rules' coupling and fringe
  tables, by the occupancy of its own layer's tracks and of the layers
  above and below. The method and its derivation are in the run record
  netcap3.

The per-layer RC is judged on all 5,000 long nets, the GCell price on the
4,987 that exist in the global route database (the ECO rounds made the
other 13, two each on M2, M3 and M4 and seven on M6, whose GCell counts are
given in parentheses). The coupling share is the extraction's, at the
median.

.. list-table::
   :header-rows: 1
   :widths: 8 8 14 24 14 24 10

   * - layer
     - nets
     - per-layer RC within 10%
     - per-layer RC median (p10, p90)
     - GCell price within 10%
     - GCell price median (p10, p90)
     - coupling
   * - M2
     - 610 (608)
     - 47.4%
     - +7.1% (-9.4, +35.7)
     - 62.5%
     - -2.0% (-19.0, +13.9)
     - 51%
   * - M3
     - 1,778 (1,776)
     - 56.9%
     - -0.7% (-13.6, +23.2)
     - 75.2%
     - +0.4% (-9.2, +24.5)
     - 55%
   * - M4
     - 907 (905)
     - 43.9%
     - +7.5% (-11.0, +42.3)
     - 39.7%
     - -11.1% (-25.2, +3.0)
     - 58%
   * - M5
     - 307
     - 27.0%
     - +22.7% (-6.6, +58.9)
     - 53.1%
     - -3.0% (-18.7, +16.2)
     - 45%
   * - M6
     - 1,393 (1,386)
     - 42.6%
     - +1.7% (-23.1, +49.2)
     - 41.2%
     - -0.3% (-21.7, +41.0)
     - 65%
   * - M7
     - 5
     - 60.0%
     - +3.9% (-4.3, +10.8)
     - 40.0%
     - -10.6% (-29.8, -9.3)
     - 40%
   * - all
     - 5,000 (4,987)
     - 47.6%
     - +3.0% (-14.6, +41.3)
     - 56.3%
     - -1.9% (-19.8, +22.3)
     - 57%

Neither estimate meets the target. The global routes themselves are close
to the routed wires: at the same per-layer RC they agree within 10% for
91.2% of the long nets. What is missing is the price per um. Coupling is
over half of a long net's capacitance and runs from 0.049 to 0.149 fF/um
between the 10th and 90th percentile. The GCell price follows part of that
spread, and it is best on M3, which carries the most long nets, and on
M2. On M4 it reads 11.1% low, and the check names M4 as its worst layer,
at 39.7% of 905 nets. On M6 it still spreads to +41.0%, and M7 reads
40.0% of only five nets.

The same report prices the routed wires themselves at the per-layer RC,
and they are within 10% of extraction for only 52.9% of the long nets.
The placement estimate reaches 44.1%.

Release13, on the 1.3 floorplan, measured the GCell price again on its
own global route and final databases (the own check of its ``make
signoff``). Beside release12's figures above:

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 14 18 26

   * - layer
     - release12 nets
     - release12 within 10%
     - release13 nets
     - release13 within 10%
     - release13 median (p10, p90)
   * - M2
     - 608
     - 62.5%
     - 545
     - 59.3%
     - -3.2% (-20.7, +13.5)
   * - M3
     - 1,776
     - 75.2%
     - 1,822
     - 76.1%
     - +1.4% (-7.3, +19.2)
   * - M4
     - 905
     - 39.7%
     - 646
     - 38.7%
     - -12.0% (-26.9, +4.2)
   * - M5
     - 307
     - 53.1%
     - 354
     - 60.2%
     - -4.2% (-17.8, +12.0)
   * - M6
     - 1,386
     - 41.2%
     - 1,322
     - 40.6%
     - -0.4% (-21.2, +41.7)
   * - M7
     - 5
     - 40.0%
     - 5
     - 20.0%
     - -16.2% (-21.2, -12.6)
   * - all
     - 4,987
     - 56.3%
     - 4,694
     - 57.7%
     - -1.2% (-19.0, +23.5)

The figure moves by 1.4 points. Each layer reads about as before, and the
total rises because the new floorplan has fewer long nets on M4 (646
against 905), the layer that the estimate prices 12% low, and more on M3,
its best layer. The shorter wiring of the engine's and ``act_cost``'s
interfaces is where the M4 nets went. M7 carries five nets in both, so its
20% is one net. The per-layer RC reads 46.7% on release13 (47.6% on
release12), and release13's routed wires at that RC 52.7%.

Release14, with 1.4's spare cells on the same floorplan, measured it again
on its own global route and final databases:

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 14 18 26

   * - layer
     - release13 nets
     - release13 within 10%
     - release14 nets
     - release14 within 10%
     - release14 median (p10, p90)
   * - M2
     - 545
     - 59.3%
     - 537
     - 59.2%
     - -2.3% (-17.8, +14.9)
   * - M3
     - 1,822
     - 76.1%
     - 1,808
     - 77.1%
     - +1.6% (-7.0, +22.6)
   * - M4
     - 646
     - 38.7%
     - 658
     - 39.7%
     - -11.5% (-25.6, +3.7)
   * - M5
     - 354
     - 60.2%
     - 367
     - 55.3%
     - -4.2% (-17.0, +12.0)
   * - M6
     - 1,322
     - 40.6%
     - 1,321
     - 38.8%
     - -0.1% (-21.1, +42.0)
   * - M7
     - 5
     - 20.0%
     - 4
     - 50.0%
     - -13.0% (-19.1, -1.9)
   * - all
     - 4,694
     - 57.7%
     - 4,695
     - 57.3%
     - -1.0% (-18.5, +24.3)


The spares move no layer by more than a few points, and the total reads
57.3% against 57.7%.

On release 1.0's die (release1) the GCell price met the bound for 60.5% of
7,577 long nets and the per-layer RC for 53.4% of 7,587. The GCell price
does worse on the derivative's M2 and M3 (62.5% and 75.2%, against 69.5%
and 81.9% on release1) and about as well on M4 to M6.

Pre-route slack
---------------

``scripts/slack_correlation.tcl`` times each stage's database with the
stage's own parasitics and setup margin, and the final database with its
extraction. The routed values are +8.9 ps WNS and +86.3 ps for the median
of the 500 worst endpoints. A difference below zero means that the stage is
more pessimistic than the routed block. The bound is 0 to -50 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 16 18 18

   * - stage
     - margin (ps)
     - margined WNS (ps)
     - median of 500 (ps)
     - WNS from routed (ps)
     - median from routed (ps)
   * - placement
     - 50
     - -23.1
     - +67.4
     - -32.0
     - -18.9
   * - clock tree
     - 15
     - +4.1
     - +57.4
     - -4.8
     - -28.9
   * - global route, GCell price
     - 10
     - -5.3
     - +76.9
     - -14.2
     - -9.4

All three stages are within the bound, so the check passes on release11c.
Since commit af3b2e6 the global route stage reports its timing on the GCell
price, and the check times its global route row on the same estimate. The
stage's repairs still run on the set-up's per-layer RC.

How the set-up uses these figures
---------------------------------

``flow/tech/generate.tcl`` writes the technology set-up from the installed
kit at build time. Its RC script and its stage margins are the parts that
these figures judge.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 50

   * - layer
     - resistance (ohm/um)
     - capacitance (fF/um)
     - source
   * - M1
     - 70.4
     - none
     - platform RC script, pin access only
   * - M2
     - 46.2
     - 0.185
     - platform RC script
   * - M3
     - 36.3
     - 0.154
     - platform RC script
   * - M4
     - 20.3
     - 0.189
     - platform RC script
   * - M5
     - 19.3
     - 0.172
     - platform RC script, and the clock wire estimate
   * - M6
     - 11.9
     - 0.176
     - platform RC script
   * - M7
     - 12.5
     - 0.147
     - platform RC script
   * - M8, M9
     - 8.4, 8.9
     - none
     - minimum-width resistance from the extraction rules, for the power
       grid's drop analysis

The via resistances and the default signal wire (32.3 ohm/um,
0.173 fF/um) are the platform's. Clock nets are estimated at M5's RC,
because the tree is routed on M4 to M7.

The stage margins are added to the setup uncertainty:

* Floorplan 80 ps, for unbuffered nets without wires.
* Placement 50 ps, for estimated wires and ideal clocks that miss about
  30 ps of skew.
* Clock tree 15 ps, for propagated clocks on wire estimates without
  detours.
* Global route 10 ps, for the GCell price, whose median can read a few
  ps better than the routed block.

The floorplan and tree margins are first estimates, set before any routed
run, and the floorplan margin is not measured. The placement margin was
first 40 ps and the global route margin 0 ps. Each was then moved on a
pair of routed runs, one on each die, so that both read on the
pessimistic side:

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 24 16

   * - figure, from routed
     - old margin
     - release1
     - derivative
     - new margin
   * - placed WNS
     - 40 ps
     - -7.5 ps
     - +3.8 ps (release11)
     - 50 ps (3929da5)
   * - global route median of 500
     - 0 ps
     - -4.2 ps
     - +3.9 ps (release11b)
     - 10 ps (5fd2e53)

On release1, with 40 ps at placement and none at global route, every stage
read 4 to 27 ps more pessimistic than routed, in WNS and median.
Release11c ran with both new margins. Its placed WNS read 32.0 ps
pessimistic and its global route median 9.4 ps pessimistic, both inside
the bound. The global route margin also changes what the stage's repairs
aim at. It is the only change between release11b and release11c, and the
routed values moved from +8.5 to +8.9 ps WNS and from +79.9 to +86.3 ps
at the median.

The per-layer RC is not derived from this block, and the net capacitance
figures show that no per-layer constant can meet the target.

What the report does not measure:

* Nets under 30 um are not judged. The per-layer RC estimate reads them
  high (median +107% under 2 um, +10% from 10 to 30 um).
* Resistance and via resistance are not compared with extraction.
* Slack is compared at SS for setup only. Hold and the fast corner are not
  correlated.
* Coupling is counted as grounded capacitance in full on both sides, so
  the timing effect of switching neighbours is not measured.
* The resizer at the global route stage repairs on the per-layer RC
  whatever estimate the stage reports, since it estimates its own
  parasitics.
