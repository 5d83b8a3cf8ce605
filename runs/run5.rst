run5: soft blockages over the column gaps, routability-driven placement
=======================================================================

Source: the 650 ps netlist of run4 (the synthesis stamp matched, so
synthesis did not run again), with a42433a's two changes against run4:

* a soft placement blockage over the span of each macro column, halos
  included, so that global placement leaves the gaps between a column's
  north and south macros (13 to 14 um tall) and the notch beside a narrow
  macro to routing;
* ``global_placement -routability_driven`` beside ``-timing_driven``.

``make place THREADS=6``, ``make cts THREADS=6`` and ``make grt THREADS=4``
in the project checkout at 2fecfed. The run was judged at global route and
not routed further.

Placement
---------

Global placement took 1,982 s, repair_design 178 s and repair_timing
307 s. The routability rounds stopped after four without improvement
(weighted congestion 1.019, 517 overflowed tiles, 0.40%) and kept a target
density of 0.648. Placed timing at SS, ideal clock, with the 40 ps
placement margin::

   before repair   WNS -371.2 ps  161 violating endpoints
   after repair    WNS  -53.1 ps  TNS -0.17 ns
   u_cluster8.g_entry[3].u_entry.color[9]$_DFFE_PP_/QN -> u_cluster8.g_entry[3].u_entry.match_registered[0]$_DFF_P_/D  -53.13
   Design area 21743 um^2 54% utilization.

This misses the -50 ps bar by 3 ps, against -29.7 ps in run4. The
congestion estimate after placement (three rounds) left a total overflow
of 12,969 (M2 1,983, M4 8,377, M6 2,547), against 5,056 in run4. Binned
by x in 20 um steps, the overflow moved from x 180 to 220 um (run4) to
x 120 to 160 um: the east edge of the west field and the first macro
column (``run5_place.png``).

Clock tree
----------

780 s; 537 BUFx8 and 97 BUFx12f, and 10,796 hold buffers::

   core_clk SS  registers 10383  insertion min 287.5 mean 333.3 max 420.6 ps  skew 133.1 ps
   core_clk SS  port registers 344  from the mean -19.3 to +5.4 ps
   core_clk FF  port registers 344  from the mean -14.4 to +8.3 ps
   tree      SS  setup WNS -171.0  hold WNS -117.4 ps
   repaired  SS  setup WNS  -47.6 TNS -349.6  hold WNS 15.8 ps
   repaired  FF  setup WNS  233.7            hold WNS  1.8 ps

Before repair the worst setup endpoint was the act_cost clock gate's
enable (``u_act_cost.u_clock_gate.u_icg/ENA``).

Global routing
--------------

809 s, ten rounds::

   M2 423   M3 5   M4 1595   M5 18   M6 2570   M7 11   total overflow 4622
   global route: overflow 3930 (ranges), setup WNS -267.6 ps, hold WNS -141.9 ps

Run4 ended its global route with a total of 1,435. Binned by x, the
overflow lies at x 120 to 160 um (3,599) and 180 to 200 um (1,013), over
the whole height of the core. The congestion map (``run5_grt_congestion.png``)
shows the first macro column saturated on M6 from edge to edge: with the
gaps empty of logic, the nets between the west field and the east still
cross the column on M6 over the macros or through a gap of 13 um, and the
west field's east edge, where they gather, overflows on M4 and M2.

What it decided
---------------

* The blockages moved the overflow and did not remove it: the demand
  between the west field and the macro channels exceeds what a wall of
  full-height macro columns lets through (M6 over the macros and M2 and
  M4 through 13 um gaps). Keeping logic out of the gaps is not enough; the
  columns need corridors.
* Routability-driven placement cost 23 ps of placed setup slack here and
  did not prevent the overflow. It stays in the flow for the next
  experiment, which changes the macro columns.
* The run was not routed. The next experiment is the short columns of
  the floorplan script (a bank over each large macro, with a corridor of
  about 35 um between them in every column), judged at placement against
  this run's congestion estimate.
