Floorplan13: four arrangements against release12's placement
=============================================================

Release 1.2's floorplan gives the palette engine a field between the
originals and the index column, but timing-driven global placement moves
the engine into the west field beside ``act_cost``. We tried four
arrangements on release12's netlist and judged each at placement and
global route against release12's own floorplan, rebuilt in the same way.

Every run began from the synthesis of c40ef51 (54,132 cells, as in
release12; no file that synthesis reads has changed since 2353ace) and ran
at the flow's pinned thread counts (placement 5, clock tree 6, global
route 8). fp13ref is release12's floorplan and flow at dbdfba3 and rebuilt
release12's placement figures exactly: WNS -23.1 ps with the placement
margin, the same worst endpoint (``u_act_cost.accumulator_ycgco[11]``)
and no overflow in the congestion estimate.

The arrangements
----------------

A. Release12's columns with an inclusive placement region over the engine
   field's free width (x 175.65 to 217.30 um), inside the halos and pin
   channels of columns 4 and 5, holding the engine's 17,625 cells.

B. The originals in the first two columns, next to the west field, the
   residuals in the next two behind a 16 um channel, then a middle field
   for ``pal_predictor``, ``pal_decide`` and the node store logic, the node
   store and index column and the east strip. The engine is seated at the
   east end of the west field, which also holds ``act_cost``.

C. The west field for ``west_stage``, ``act_cost``, ``pal_decide`` and the
   registers, the originals' columns, an engine field (the engine and the
   node store logic) in front of the node store and index column, a field
   for ``pal_predictor``, the residuals' columns and the east strip.

D. The west field for the engine, ``west_stage`` and the registers, the
   originals' columns, the predictor field (``pal_predictor``,
   ``pal_decide``, the node store logic), the node store and index column,
   the ``act_cost`` field, the residuals' columns and the east strip.

In B, C and D every field is sized from the cells of the units that it
lists, at one common fill of its free width (B 48%, C and D 46%). C and D
follow from B's and C's placements. In B timing-driven placement put
``act_cost`` in the south of the west field, far from the residuals it
writes. In C it moved the engine out of its field into the west field and
``act_cost`` east to the residuals. D puts each where C's placement took it.

A: the region diverges
----------------------

Global placement stopped in its first Nesterov round::

   [INFO GPL-0015] Region area:                  5195.795 um^2
   [INFO GPL-0017] Fixed instances area:        14184.270 um^2
   [INFO GPL-0018] Movable instances area:       3076.133 um^2
   [INFO GPL-0019] Utilization:                   -34.223 %
   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   Automatically adjusting to uniform density -0.3400.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The region holds no macro, halo or pin channel, yet 14,184 um2 of fixed
area is counted in it, more than the region itself. fp13a-diag ran global
placement alone (untimed, from the seats, at the stage's density and
padding) on fp13a's floorplan twice. With the floorplan as built it
repeats the lines above and diverges. With every placement blockage
destroyed first, the region reads::

   [INFO GPL-0015] Region area:                  5195.795 um^2
   [INFO GPL-0017] Fixed instances area:            0.000 um^2
   [INFO GPL-0019] Utilization:                    59.204 %

and the top level's fixed area falls from 19,937 to 15,934 um2.

Global placement therefore counts the placement blockages of the core
against a region, wherever they lie. The soft blockages over the column
gaps and in front of the macro pins add up to 14,184 um2, more than the
engine field's 5,196 um2. A region can hold the engine only if those
blockages go, and they are what keeps global placement out of the
corridors and the pin channels. We did not take that trade.

Figures
-------

All at placement unless marked. Slack is margined (the placement stage's
uncertainty) at SS in func. The engine's interface nets are those of
``west_stage`` to the engine, the originals to the engine and back, and
the engine to the index store pair and the node store, measured by
``scripts/interface_traffic.tcl`` as half-perimeter length of the placed
nets, traced through buffers.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - figure
     - fp13ref (release12)
     - fp13a
     - fp13b
     - fp13c
     - fp13d
   * - global placement
     - converged
     - GPL-0305
     - converged
     - converged
     - converged
   * - legalized HPWL (um)
     - 409,484
     -
     - 438,352
     - 409,619
     - 387,953
   * - WNS / TNS (ps)
     - -23.1 / -23.5
     -
     - -1.4 / -2.0
     - -4.2 / -6.3
     - 0.0 / 0.0
   * - 20th worst core_clk endpoint (ps)
     - +15.0
     -
     - +9.0
     - +6.9
     - +27.3
   * - congestion estimate, usage and overflow
     - 19.69%, 0
     -
     - 21.18%, 101
     - 19.51%, 0
     - 18.63%, 0
   * - engine's share in its field
     - 11.1%
     -
     - 98.4%
     - 1.5%
     - 95.8%
   * - engine interface nets, total (um)
     - 26,894
     -
     - 28,006
     - 28,468
     - 26,762
   * - engine interface nets, longest (um)
     - 226.3
     -
     - 217.3
     - 231.9
     - 151.6
   * - ``act_cost`` to the residuals, total (um)
     - 23,029
     -
     - 30,618
     - 5,945
     - 5,025
   * - hold buffers after the tree, func + shift
     - 6,905 + 371
     -
     - 6,763 + 308
     - 8,181 + 410
     - 8,099 + 697
   * - of them in chains ending at a macro pin
     - 412
     -
     - 290
     - 380
     - 417
   * - global route, usage and overflow
     - 19.39%, 0
     -
     - 20.83%, 0
     - 19.38%, 0
     - 18.54%, 0
   * - global route wire length (um)
     - 592,869
     -
     - 630,270
     - 594,801
     - 572,214
   * - global route setup / hold WNS (ps)
     - -5.3 / -6.3
     -
     - +9.4 / -5.4
     - -3.6 / +1.5
     - +6.2 / +2.1

The engine's field is the free width of the field that lists it, for
release12 the channel between columns 4 and 5. B's field is the whole west
field, which also holds ``act_cost``, so its high share says little.

The worst paths of fp13ref are ``act_cost``'s accumulators (-23.1 and
-0.4 ps) and then the engine's match logic. fp13d's 20 worst are 14 in
the engine (the worst +2.9 ps, ``stage1_pixels`` to the match registers),
three in ``pal_predictor``, one each in ``pal_decide`` and ``act_cost``, and
``scan_out[15]``. fp13b's are 14 in ``pal_predictor``, the worst -1.4 ps,
whose banks stand two columns away from its field.

Pictures
--------

Cells by unit, macros, halos and blockages, after placement:

.. image:: floorplan13_release12_place.png

.. image:: floorplan13_b_place.png

.. image:: floorplan13_c_place.png

.. image:: floorplan13_d_place.png

Global route congestion of fp13ref, fp13b and fp13d:

.. image:: floorplan13_release12_grt_congestion.png

.. image:: floorplan13_b_grt_congestion.png

.. image:: floorplan13_d_grt_congestion.png

Choice
------

D is taken. Against release12's floorplan it shortens the placed wire by
5.3% and the global route by 3.5%, closes the margined placement slack
(0.0 against -23.1 ps) and the global route's setup (+6.2 against
-5.3 ps), and keeps 95.8% of the engine's cell area in its field. The
engine's interface nets total about the same length, but the longest
falls from 226.3 to 151.6 um, and ``act_cost``'s writes to the residuals
shrink from 23,029 to 5,025 um. Its congestion map is as even as
release12's, with the fullest GCells along the west pins.

D's cost is hold repair. The tree stage adds 8,099 hold buffers in func
and 697 in shift, against 6,905 and 371. Those in chains ending at a
macro pin stay at 417 against 412, so the extra buffers are on paths
between flops: ``act_cost`` (2,089 against 1,853), ``east_format``
(739 against 412), ``west_stage`` (835 against 647) and the register file
(231 against 129), while the engine needs fewer (169 against 446).
``east_format`` is placed in the middle of the core, beside the index and
node stores that it reads, not in the east strip beside its pins, and its
port registers sit on clock leaves 20 to 33 ps early before the tree
stage's port delay buffers. B loses on wire length and overflow, and C on
the engine's place, which was the point of it.

The tree stage of D's first release run (rel13a) then missed the port
register spread, with the west edge's input registers up to 61.1 ps late
at SS. The cause and the fix to the tree stage are in the run record
tree13. With the fix the tree's hold repair on D's placement adds 6,943
buffers in func, against release12's 6,905, so most of the hold cost
above came from that late branch.
