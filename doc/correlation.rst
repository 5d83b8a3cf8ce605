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
technology set-up uses them. Every figure is from release1, the release
run at commit fcd282c, unless run10 is named: its global route database
for the estimates, its final database and extraction for the routed
values. Release1 rebuilt run10's tree, global route and routed databases
byte for byte. Its estimates are therefore run10's, and the figures move
only where the ECO rounds changed the long nets. Slack is setup slack at
SS (0.63 V, 100 C) with the functional constraints.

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

The per-layer RC is judged on all 7,587 long nets, the GCell price on the
7,577 that exist in the global route database (the ECO rounds made the
other ten, four of them on M4 and six on M6, whose GCell counts are given
in parentheses). The coupling share is the extraction's, at the median.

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
     - 1,195
     - 55.6%
     - +2.3% (-10.5, +29.8)
     - 69.5%
     - -2.0% (-15.7, +10.7)
     - 52%
   * - M3
     - 2,677
     - 62.9%
     - -3.4% (-14.0, +14.7)
     - 81.9%
     - +1.2% (-6.8, +14.2)
     - 57%
   * - M4
     - 1,708 (1,704)
     - 55.1%
     - +3.4% (-11.3, +28.9)
     - 42.1%
     - -11.1% (-24.2, +2.2)
     - 60%
   * - M5
     - 611
     - 30.9%
     - +16.7% (-10.4, +54.9)
     - 48.0%
     - -5.0% (-20.2, +18.5)
     - 48%
   * - M6
     - 1,392 (1,386)
     - 40.9%
     - +1.9% (-22.7, +48.1)
     - 39.7%
     - +1.2% (-20.3, +44.5)
     - 65%
   * - M7
     - 4
     - 75.0%
     - +2.6% (+0.3, +4.6)
     - 25.0%
     - -18.1% (-24.0, -13.5)
     - 17%
   * - all
     - 7,587 (7,577)
     - 53.4%
     - +0.5% (-13.2, +32.3)
     - 60.5%
     - -2.0% (-18.6, +16.0)
     - 57%

Neither estimate meets the target. The global routes themselves are close
to the routed wires: at the same per-layer RC they agree within 10% for
92.7% of the long nets. What is missing is the price per um. Coupling is
over half of a long net's capacitance and runs from 0.056 to 0.143 fF/um
between the 10th and 90th percentile. The GCell price follows part of that
spread, and it is best on M2 and M3, where most long nets run. On M4 it
reads 11% low, and on M6 it still spreads to +44.5%. The check names M7
as its worst layer, at 25.0% of only four nets.

The same report prices the routed wires themselves at the per-layer RC,
and they are within 10% of extraction for only 57.6% of the long nets.
The placement estimate reaches 47.6%.

Pre-route slack
---------------

``scripts/slack_correlation.tcl`` times each stage's database with the
stage's own parasitics and setup margin, and the final database with its
extraction. The routed values are +4.4 ps WNS and +57.5 ps for the median of
the 500 worst endpoints. A difference below zero means that the stage is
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
     - 40
     - -3.1
     - +30.7
     - -7.5
     - -26.8
   * - clock tree
     - 15
     - -2.9
     - +43.2
     - -7.3
     - -14.3
   * - global route, GCell price
     - 0
     - +0.6
     - +53.3
     - -3.8
     - -4.2
   * - global route, per-layer RC (run10)
     - 0
     - +0.1
     - +33.6
     - -4.3
     - -23.9

Every stage is within the bound. The first three rows are the check's own
report on release1. Since commit af3b2e6 the global route stage reports its
timing on the GCell price, and the check times its global route row on the
same estimate. The stage's repairs still run on the set-up's per-layer RC.
The last row is run10's check, from before that commit, on the same
global route database read with the per-layer RC. Release1's pre-route
rows equal run10's, and its GCell row equals the scratch session that
first timed run10 on that estimate, because the databases up to detailed
routing are the same. Its routed WNS and median also came out as run10's.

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
* Placement 40 ps, for estimated wires and ideal clocks that miss about
  30 ps of skew.
* Clock tree 15 ps, for propagated clocks on wire estimates without
  detours.
* Global route 0 ps, since routed blocks read better than this stage.

These were set as first estimates before any routed run. On release1, as
on run10, they hold every stage inside the window, with 4 to 27 ps to
spare on the optimistic side, so they are not changed. The per-layer RC is not
derived from this block, and the net capacitance figures show that no
per-layer constant can meet the target.

What the report does not measure:

* Nets under 30 um are not judged. The per-layer RC estimate reads them
  high (median +118% under 2 um, +4% from 10 to 30 um).
* Resistance and via resistance are not compared with extraction.
* Slack is compared at SS for setup only. Hold and the fast corner are not
  correlated.
* Coupling is counted as grounded capacitance in full on both sides, so
  the timing effect of switching neighbours is not measured.
* The resizer at the global route stage repairs on the per-layer RC
  whatever estimate the stage reports, since it estimates its own
  parasitics.
