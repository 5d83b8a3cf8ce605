Eco14: metal-only stage rehearsal
=================================

The metal-only stage (``make metal``, ``flow/lib/eco_metal.tcl``) and its
sign-off configuration (``signoff/salmon_pal_metal.toml``) are for the next
change on 1.4's base. The rehearsal re-drives ``net4476`` with two spare
buffers. It ran on the final database of release14a, the first attempt at
the release run, and again on release14's. These figures are the
rehearsal's and not the release's.

Rehearsal on release14
----------------------

``make metal`` in release14's clone started at 06:12:51, on release14's
final database at 39f796c, while the release's sign-off ran, and ended at
06:37:16. The same change as on release14a:

.. code-block:: text

   metal: net4476 (14 loads, centre 114.4, 78.7 um) re-driven by spare_22_buf0 and spare_22_buf1, group 22 at 13.1 um
   metal: 4 nets lost their wires: metal_redrive_0 metal_redrive_1 net4476 spare_22_thi
   metal: detailed route 0 violations, 1364 s
   extracted FF   setup WNS    224.5 TNS        0.0  hold WNS      3.2 TNS        0.0 ps
   extracted SS   setup WNS     16.0 TNS        0.0  hold WNS      5.3 TNS        0.0 ps

The flow's own extraction equals release14's finish stage. The stage's
wall time (1,462 s, of which the detailed route 1,364 s) is longer than on
release14a because it ran beside the release's sign-off and own checks,
and its views session stood stopped for some minutes by a script outside
the project that kept two detailed routers from running at once. The
result does not depend on either.

A whole ``signoff run`` of ``signoff/salmon_pal_metal.toml`` with
``--record`` (06:41:24 to 07:01:47, ``-j 6``, from a clone at 39f796c on
the same build). Console lines, with the frozen items and figures taken
from the run's report and condensed:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 156 s
   PASS  frozen       10 of 10 items passed, 253 s
           (report) base_layers, logic, ports, pins, pin_order, outline: 0 changes each
           (report) layer/V7, layer/M8, layer/V8, layer/M9: 0 changes each
   PASS  lvs          7 of 7 items passed, 338 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  clocks       13 of 13 items passed, 435 s
   PASS  routing      6 of 6 items passed, 743 s
   PASS  drc          3 of 3 items passed, 1089 s
   OPEN  mutants      1 of 2 items passed, 1191 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   (report) cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4
   SIGNOFF OPEN salmon_pal_metal (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

=================================  ==================  ==================
figure                             rehearsal           release14
=================================  ==================  ==================
setup, func SS                     +16.00 ps           +16.00 ps
hold, func SS and FF               +12.14, +6.86 ps    +12.15, +6.86 ps
clock slew at TT                   50.7 ps             50.7 ps
wire length                        467,081 um          467,068 um
drc violations                     0                   0
lvs, nets open                     0 of 65,139         0 of 65,137
lvs, shorts                        0                   0
cells added, removed, resized      0, 0, 0             (start)
cells moved                        0                   (start)
nets rerouted                      4                   (start)
=================================  ==================  ==================

Mutants is open under the metal configuration's own pending row, since it
runs the release's bench and RTL. The rows that ``--record`` wrote under
``salmon_pal_metal`` in ``runs/signoff.csv`` are the rehearsal's, apart
from the release's.

The spare check on the changed database, run after the sign-off as
``make signoff-metal`` runs it, first failed group 22's planned centre,
since the group with its two buffers taken is no longer complete:

.. code-block:: text

   SPARES FAIL groups: no complete group within 5 um of the planned centre (106.0, 74.0)
   FAIL spare cells: 1 findings in build/salmon_pal_metal/6_final.odb

2df091f lets the group whose spares the change took stand for its centre.
The check at 2df091f, run again on the same database with the list of
used spares:

.. code-block:: text

   spares: 80 groups (79 complete, 80 planned), 1920 cells, 222.8 um2, 2.50% of the other cells' 8903 um2
   spares: groups whose spares the change took: 22
   spares: spread over 63705 cells: worst 22.0 um (_85376_ at 109.5, 77.9), 95th percentile 15.7 um
   PASS spare cells: groups, area, ties, outputs, scan, vt, keep-outs and spread in build/salmon_pal_metal/6_final.odb

Run without the list of used spares, the same check on the same database
ends with ``FAIL spare cells: 7 findings`` (the two loaded outputs, the
freed inputs and dont_touch, and group 22's centre), which shows that the
list is what lets them pass.

Rehearsal on release14a
-----------------------

A first start at 03:15:35, beside release14a's sign-off run, was stopped
in its detailed route so that ``signoff run --release`` had the memory
that the router held (about 23 GB). A second start at 03:38 ran through,
in 1,274 s.

.. code-block:: text

   metal: net4476 (14 loads, centre 114.4, 78.7 um) re-driven by spare_22_buf0 and spare_22_buf1, group 22 at 13.1 um
   metal: 4 nets lost their wires: metal_redrive_0 metal_redrive_1 net4476 spare_22_thi
   metal: detailed route 0 violations, 1172 s
   extracted FF   setup WNS    224.6 TNS        0.0  hold WNS      3.3 TNS        0.0 ps
   extracted SS   setup WNS     16.0 TNS        0.0  hold WNS      5.5 TNS        0.0 ps

Timing equals release14a's finish stage (setup +16.0 ps at SS, hold +5.5 ps
at SS and +3.3 ps at FF, on the flow's own extraction). The re-driven net's
buffers keep 480.9 ps of setup slack. Sign-off of the frozen, equivalence
and structure checks (``--only``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 34 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  frozen       10 of 10 items passed, 127 s
           pass base_layers: 0 changes
           pass logic: 0 changes
           pass layer/V7: 0 changes
           pass layer/M8: 0 changes
   (report) cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

No cell was added, moved or resized, and only the four nets that the edit
took off were rerouted. These figures are the rehearsal's, not the
release's.

``net4476`` is the longest net of release14a's final database with four
or more loads: 175.2 um from ``place4476`` to 14 loads.

A whole ``signoff run`` of the metal configuration on the same result
(04:26 to 04:48 the same morning, ``-j 6``) passed every check but one:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  lvs          7 of 7 items passed, 294 s
   PASS  clocks       13 of 13 items passed, 452 s
   PASS  routing      6 of 6 items passed, 657 s
   PASS  drc          3 of 3 items passed, 1171 s
   OPEN  mutants      1 of 2 items passed, 1296 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for salmon_pal_metal: run once with --record, and commit it
   SIGNOFF FAIL salmon_pal_metal (not signed off): 28 passed; failed: record; open: mutants; not applicable: antenna, rebuilt, levels, faults

Setup was +16.00 ps at SS and hold +7.00 ps at FF, the release14a
figures, with clock slew 50.7 ps, drc 0 and lvs clean (0 shorts, 0 of
65,138 nets open). The record check wants a row of the configuration's own
in ``runs/signoff.csv``, which ``make signoff-metal`` did not write. It now
runs with ``--record``, so that the metal configuration's figures sit
under ``salmon_pal_metal``, apart from the release's.

Trial on a stand-in
-------------------

Before release14a existed, the stage ran once on a stand-in: the routed
database of the stopped first attempt at 0c13b46 (t1 among the tree
trials of the Release14a record), copied as a final database, without the ECO rounds'
hold repair and without fill. The change re-drove ``net4476`` (175.2 um,
14 loads) with ``spare_22_buf0`` and ``spare_22_buf1``, whose group stands
13.1 um from the loads' centre. The edit took 4 nets off their wires
(``net4476``, the two new nets and the group's ``spare_22_thi``), and the
detailed route ended with no violation after 31 minutes on 4 threads,
beside another run. The views session's first try stopped on a missing
OpenSTA command, fixed in 9786847 and run again. Its report:

.. code-block:: text

   metal: net4476 (14 loads, centre 114.4, 78.7 um) re-driven by spare_22_buf0 and spare_22_buf1, group 22 at 13.1 um
   metal: 4 nets lost their wires: metal_redrive_0 metal_redrive_1 net4476 spare_22_thi
   metal: detailed route 0 violations, 1865 s
   extracted FF   setup WNS    234.1 TNS        0.0  hold WNS     -0.5 TNS       -0.5 ps
   extracted SS   setup WNS     17.2 TNS        0.0  hold WNS     10.5 TNS        0.0 ps
   net4476 place4476/Y: setup slack 427.3 ps, hold slack 99.2 ps, slew 24.3 ps
   metal_redrive_0 spare_22_buf0/Y: setup slack 488.6 ps, hold slack 99.2 ps, slew 53.1 ps
   metal_redrive_1 spare_22_buf1/Y: setup slack 427.3 ps, hold slack 102.6 ps, slew 39.8 ps

The FF hold of -0.5 ps is the stand-in's own, before any ECO round. A
sign-off run of the frozen, equivalence and structure checks on the
result, with ``layers`` naming M1 to M7 and V1 to V6:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 78 s
   FAIL  frozen       10 of 19 items passed, 90 s
           pass base_layers: 0 changes
           pass logic: 0 changes
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           fail layer/M1: 5 changes: _12784_ (VIA12 new at 106.569 73.863), ...
           pass layer/V5: 0 changes
           pass layer/M6: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5

No cell was added, moved or resized, and the base layers are unchanged.
The router rerouted one neighbour (``_12784_``) beside the four nets the
edit took off, on M1 to M5 and V1 to V4. Sign-off holds the layers that
``layers`` names, so naming the layers that may change failed on each
layer the router touched. The configuration therefore names the supply
mesh (V7, M8, V8 and M9), which no metal-only change may touch, and leaves
the signal layers free. Drc, lvs and the timing checks were not run on the
stand-in.

Hold into spare flops, every group
----------------------------------

``scripts/spare_hold_probe.tcl`` ran for the first flop of every group
(``GROUP`` 0 to 79, ``MODE=func``) on release14's final database, six at
a time on two threads each, from 07:26:41 to 07:35:49. Each run wires the
flop's D to the nearest design register clocked from another leaf, with
no parasitics on the new wire, and reads FF hold direct and through one
and both of the group's ``BUFx2``. All 80 runs ended with status 0.

===========================================  =======  ===================
flop0 of a group, FF hold                    groups   worst
===========================================  =======  ===================
meets hold direct                            32
meets hold through both ``BUFx2``            63
misses through both, behind ECO buffers      7        -45.1 ps (group 40)
misses through both, on a tree leaf          10       -17.5 ps (group 58)
===========================================  =======  ===================

The seven groups behind the clock sink buffers are 30, 35, 39, 40, 44, 75
and 76 (-4.5 to -45.1 ps); groups 48 and 60 sit behind such buffers too and
pass (+12.5 and +5.0 ps). The ten on leaves are 14, 15, 20, 57, 58, 62,
64, 66, 73 and 78 (-0.7 to -17.5 ps). The median is -4.6 ps direct and
+22.4 ps through both buffers. The source is the nearest register of
another leaf, the hardest case the probe knows; a source on the flop's own
leaf, or one further up the tree's arrival, fares better. The probe was
run for flop0 alone and in func mode alone.

Open
----

* A functional change (resynthesised netlist as ``files.synth``, ``logic``
  out of ``[frozen]``), a scan relink and a ``reg_clk`` register: not
  rehearsed.
* ``[frozen]``'s ``layers`` names the supply mesh, which sign-off holds
  unchanged, and not the layers that may change (see the trial on a
  stand-in above).
* Hold into a spare flop (``scripts/spare_hold_probe.tcl``, FF, the new
  wire without parasitics): on release14's final database, as on
  release14a's, ``spare_30_flop0`` hangs on one of the ECO's clock sink
  buffers of ``net7757``, and a path into it from the nearest register of
  another leaf (``u_act_cost.maxima[9][4]``, 0.9 um away) misses hold by
  64.5 ps in func and 65.8 ps in shift direct, and by 38.6 and 38.7 ps
  through both of the group's hold buffers. On the global route database
  of the same placement it read +1.0 ps (func) and -0.2 ps (shift) direct,
  and +27.2 and +27.1 ps through both. Over all 80 groups, 17 first flops
  miss hold through both buffers from such a source (see above). A change
  that takes one of them needs a source on the same leaf or more delay
  than one group holds. This is a weakness of the base.
