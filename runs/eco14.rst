Eco14: metal-only stage rehearsal
=================================

The metal-only stage (``make metal``, ``flow/lib/eco_metal.tcl``) and its
sign-off configuration (``signoff/salmon_pal_metal.toml``) are for the next
change on 1.4's base. The rehearsal re-drove ``net4476`` with two spare
buffers on release14's final database. A first start at 03:15:35, beside
release14's sign-off run, was stopped in its detailed route so that
``signoff run --release`` had the memory that the router held (about
23 GB). A second start at 03:38 ran through, in 1,274 s. A whole ``signoff
run`` of the result was not made for lack of time: only the frozen,
equivalence and structure checks ran. Drc, lvs and sign-off's timing of
the rehearsal are open.

Rehearsal on release14
----------------------

.. code-block:: text

   metal: net4476 (14 loads, centre 114.4, 78.7 um) re-driven by spare_22_buf0 and spare_22_buf1, group 22 at 13.1 um
   metal: 4 nets lost their wires: metal_redrive_0 metal_redrive_1 net4476 spare_22_thi
   metal: detailed route 0 violations, 1172 s
   extracted FF   setup WNS    224.6 TNS        0.0  hold WNS      3.3 TNS        0.0 ps
   extracted SS   setup WNS     16.0 TNS        0.0  hold WNS      5.5 TNS        0.0 ps

Timing equals release14's finish stage (setup +16.0 ps at SS, hold +5.5 ps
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
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

No cell was added, moved or resized, and only the four nets that the edit
took off were rerouted. These figures are the rehearsal's, not the
release's.

``net4476`` is the longest net of release14's final database with four or
more loads: 175.2 um from ``place4476`` to 14 loads.

Trial on a stand-in
-------------------

Before release14 existed, the stage ran once on a stand-in: the routed
database of the stopped first attempt at 0c13b46 (t1 in
runs/release14.rst), copied as a final database, without the ECO rounds'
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

Open
----

* The whole ``signoff run`` of the metal configuration on release14's
  base: only frozen, equivalence and structure ran. Drc, lvs and
  sign-off's timing are not run.
* A functional change (resynthesised netlist as ``files.synth``, ``logic``
  out of ``[frozen]``), a scan relink and a ``reg_clk`` register: not
  rehearsed.
* Hold into a spare flop (``scripts/spare_hold_probe.tcl``, FF, the new
  wire without parasitics): on release14's final database
  ``spare_30_flop0`` hangs on one of the ECO's clock sink buffers of
  ``net7757``, and a path into it from the nearest register of another
  leaf (``u_act_cost.maxima[9][4]``, 0.9 um away) misses hold by 64.4 ps
  in func and 65.7 ps in shift direct, and by 38.5 and 38.6 ps through
  both of the group's hold buffers. On the global route database of the
  same placement it read +1.0 ps (func) and -0.2 ps (shift) direct, and
  +27.2 and +27.1 ps through both. A change that takes a spare flop on a
  late leaf needs a source on the same leaf or more delay than one group
  holds. This is a weakness of the base.
