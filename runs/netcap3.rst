Net capacitance, third attempt: a global route estimate that knows the neighbours
=================================================================================

The specification wants the estimated capacitance of every routed net over
30 um within 10% of the extracted one for 90% of those nets. Two attempts
missed it. The set-up's per-layer RC gave 53.4% of 7,583 nets on run10
(worst layer M5, 31.3%), and a per-layer fit to run8's extraction, tried
outside the flow, reached 55%. All figures below are from run10's databases
(232a2ac): ``5_1_grt.odb`` for the estimate, ``6_final.odb`` and
``6_final.spef`` for the routed nets and their extraction.

Cause
-----

The global route geometry is good. Priced at the same per-layer RC, the
global routes and the routed wires agree within 10% for 92.7% of the long
nets. The miss is in the price per um. Coupling is 57% of a net's
extracted capacitance at the median and spreads from 0.056 to 0.143 fF/um
between the 10th and 90th percentile, so a constant per layer cannot follow
it. An estimate must know how crowded each wire's tracks are.

Method
------

``flow/lib/net_estimate.tcl`` prices every global route wire GCell by
GCell. Its coefficients come only from the kit's OpenRCX rules
(``rcx_patterns.rules``), which give, for a wire on one metal with a plane
of another metal below and above it, the coupling ``cc(d)`` to one
neighbour at spacing ``d`` and the fringe ``fr(d)`` on that side. Nothing is
fitted to this block's extraction.

* Occupancy ``q`` of a layer in a GCell: the global route wires through the
  GCell, plus on M2 and M3 the nets that the router keeps inside one GCell
  (half their pins' half perimeter on each layer), over the GCell's track
  capacity, plus the share of the layer that the power grid covers (5.0% on
  M1 and M2, 4.4% on M5, 10.6% on M6, 5.1% on M7, 15.7% and 15.1% on M8 and
  M9). The router's own usage figure is not used, because it also counts
  its reserved tracks and the SRAM obstructions, and the extraction sees
  neither (it runs without ``-over_cell``).
* One side of a wire: each track beside it is taken by a conductor with
  probability ``p`` (the occupancy without the wire itself), so the nearest
  one lies ``k`` tracks away with probability ``p(1-p)^(k-1)``, at
  ``d_k = k * pitch - width``. The expected side capacitance is
  ``sum_k p(1-p)^(k-1) (cc(d_k) + fr(d_k))``, with the open fringe of the
  table's last row for the remainder.
* Planes: the plane below is the nearest lower layer that covers the wire,
  the plane above the nearest higher one. A layer across the wire covers
  it for ``q * width / pitch`` of its length, a layer along it with
  ``min(1, q * (its width + the wire's width) / pitch)``. Each pair of
  planes is weighted by its probability and priced with its own table.
* The price per um is twice the expected side capacitance. The net's
  estimate is the flow's global route parasitics at the set-up's per-layer
  RC, with every capacitance scaled by the ratio of that price to the
  per-layer capacitance over the same wires. The router's lengths, pin
  access and vias, and the per-layer resistance, stay as they were.

From the rules, for example, an M4 wire between M3 and M5 planes costs
0.158 fF/um with no neighbour, 0.216 at ``p = 0.5`` and 0.263 with both
neighbours at minimum spacing. The same wire with no plane above or below
costs 0.067 to 0.245 fF/um over that range.

The estimate is written as a SPEF (``estimate_net_parasitics``) and read
back with ``read_spef``, so the timer uses it. It takes about two minutes
on the global route database.

Figures
-------

The own check (``scripts/net_cap_correlation.tcl``) now makes the
estimate on ``5_1_grt.odb`` in a session of its own and judges it against
the final extraction, nets matched by name. 7,575 of the 7,583 long nets
have an estimate; the other eight were made by the ECO rounds. The whole
check took 2 minutes 54 seconds::

   FAIL net capacitance correlation: global route stage estimate within 10% of extracted for 60.6% of 7575 routed nets over 30 um, worst layer M7 25.0% of 4 (required 90% overall and on each layer)

=====  =====  =============  =====================  ================  =======================  ========
layer  nets   RC within 10%  RC median (p10, p90)   GCell within 10%  GCell median (p10, p90)  coupling
=====  =====  =============  =====================  ================  =======================  ========
M2     1,198  55.6%          +2.4% (-10.5, +29.6)   70.4%             -1.9% (-15.6, +10.7)     52%
M3     2,672  63.0%          -3.4% (-14.0, +14.9)   81.6%             +1.2% (-6.8, +14.2)      57%
M4     1,701  55.0%          +3.3% (-11.1, +29.1)   42.2%             -11.1% (-24.1, +1.8)     59%
M5     610    31.3%          +16.8% (-10.7, +54.5)  48.4%             -4.9% (-20.2, +18.5)     48%
M6     1,398  40.9%          +2.0% (-22.7, +48.4)   39.6%             +1.2% (-20.4, +44.9)     65%
M7     4      75.0%          +2.6% (+0.9, +4.7)     25.0%             -17.6% (-24.0, -13.6)    17%
all    7,583  53.4%          +0.5% (-13.1, +32.4)   60.6%             -1.9% (-18.6, +16.0)     57%
=====  =====  =============  =====================  ================  =======================  ========

RC is the set-up's per-layer RC, GCell the new price, and the coupling
share is the extraction's at the median.

The GCell price removes most of the per-layer RC's excess on M2 and M5
and narrows the spread between the 10th and 90th percentile on M2 to M6,
least on M6. A scratch comparison of the
same data per um (the estimate over its global route length, the
extraction over the routed length) gives a correlation of 0.63 to 0.81
between the two on M2 to M5 and 0.37 on M6. Three faults remain:

* M4 reads 11% low at the median. The estimate's coupling per um is near
  the extraction's there (0.099 against 0.106 fF/um) and its ground part is
  low (0.058 against 0.073).
* M6 spreads to +45% at the 90th percentile. Which nets these are was not
  traced. The east-west nets over the macro columns, where many M6 wires
  run side by side and the independent-track model is least likely to
  hold, are the first suspects.
* On M2 and M3 the estimate puts more into coupling and less into ground
  than the extraction, whose ground part includes the coupling to power
  rails and to crossing wires on other layers. The totals agree better
  than the parts.

A variant priced with the router's usage over capacity instead of the
wires counted above read 24.2% (median +17.4%), because the reserved tracks
count as neighbours. It was run once for comparison and is not in the flow.

The stage's timing on the new estimate, timed as the slack check times
the global route stage (SS, margin 0) in a scratch session::

   FIGURE global_route wns 0.6 median 53.3 margin 0

====================  =============  ===========================
global route stage    WNS (ps)       median of 500 worst (ps)
====================  =============  ===========================
per-layer RC          +0.1           +33.6
GCell price           +0.6           +53.3
routed, extracted     +4.4           +57.5
====================  =============  ===========================

Both estimates stay within the 0 to 50 ps window below the routed figures,
and the GCell price brings the median within 4.2 ps of the routed one.

The check was seen to fail on bad inputs: with ``FAULT=1`` the estimate
reads 25% high and the check reports 18.1% within 10% (FAIL, exit 1), and
with ``GRT_ODB`` pointing at a missing file it reports ``FAIL net
capacitance correlation: no /nonexistent/5_1_grt.odb``.

Not done
--------

* The global route stage does not yet call the estimate. The lines for it
  and for the slack check are with the flow's owner, so run10's stage
  figures above are from a scratch session on run10's database.
* The resizer's repairs (``repair_design``, ``repair_timing``) estimate
  their own parasitics from the per-layer RC, so the stage repairs on that
  estimate. Only the stage's reported timing, written after the repairs,
  uses the GCell price.
* Diagonal coupling (the rules' DIAGUNDER tables), the cell and SRAM
  internals that the extraction does not see, and the clustering of wires
  in bundles are not modelled. Nets that the router keeps inside one GCell
  keep the per-layer RC.
* This is the third attempt. It raises the figure from 53.4% to 60.6% and
  misses the 90% target, which stays on the pending list.
