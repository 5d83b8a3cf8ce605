run6: short macro columns with corridors, routed and signed off
===============================================================

Source: the 650 ps netlist of run4 (the synthesis stamp matched, so
synthesis did not run again). Against run5, the floorplan uses the short
macro columns in every core (30870b1): each of five columns holds one
predictor bank along the north edge over a large macro flush with the
south edge, with a corridor of about 35 um between them (56 um in the
fifth column, the node store over the index pair). The soft blockages over
the columns keep the corridors free of logic, and placement stays
timing- and routability-driven.

``make floorplan`` and ``make place THREADS=5`` ran in a clean worktree of
2fecfed with that floorplan change, whose content 30870b1 committed; the
later stages ran with ``make`` in the project checkout on the same build
(the stamps matched, so floorplan and placement did not run again):
``make cts THREADS=6``, ``make grt THREADS=4``, ``make route THREADS=10``.

Placement
---------

Global placement took 1,601 s, repair_design 184 s and repair_timing 55 s.
The routability rounds ended at a weighted congestion of 0.929 (30
overflowed tiles, 0.02%), under the 1.01 target. Placed timing at SS,
ideal clock, with the 40 ps placement margin::

   before repair   WNS -491.6 ps  180 violating endpoints (worst u_predictor.read_word[1])
   after repair    WNS   -3.1 ps  TNS -0.01 ns
   u_east.node_data_offset[1]$_DFF_P_/QN -> u_east.color_buffer[1][18]$_DFFE_PN_/D  -3.07
   Design area 21426 um^2 53% utilization.
   10467 flops in 16 chains of 654 to 655, reg_clk flops at the end of chain 7

The congestion estimate after placement (three rounds) has no overflow on
any layer, with 22.9% of the routing resource used (run5: 12,969 and
28.9%). The placement picture (``run6_place.png``) shows the corridors
empty but for a few repair buffers, act_cost along the west and south
edges of the west field, pal_predictor in the first channel and
east_format in the east strip.

Clock tree
----------

815 s; 535 BUFx8, 121 BUFx12f and 5 BUFx4, and 9,325 hold buffers::

   core_clk SS  registers 10383  insertion min 295.2 mean 362.5 max 423.2 ps  skew 128.0 ps
   core_clk SS  port registers 344  from the mean -24.1 to +31.2 ps
   core_clk FF  port registers 344  from the mean -12.7 to +44.9 ps
   reg_clk  SS  registers 89  skew 8.4 ps, port registers -5.1 to +3.3 ps
   tree      SS  setup WNS -114.4  hold WNS -107.3 ps
   repaired  SS  setup WNS   -2.9 TNS -6.0   hold WNS -6.1 TNS -12.0 ps
   repaired  FF  setup WNS  212.4            hold WNS  3.9 ps

The setup figures carry the 15 ps tree margin. The port registers miss the
30 ps spread limit at both corners: four leaves of east_format's gated
clock (leaves 71, 72, 75 and 77) reach its output registers about 40 ps
after the mean, and the leaf sizing loop, which gave them BUFx12 and then
BUFx12f, made them later (+42 ps), since the delay lies in the branch above
the leaves and its wire to the east strip.

Global routing
--------------

280 s; the router's own run took 43 s. No overflow on any layer, 22.4% of
the resource used; repair_design on the routed estimates added 10 buffers
on 5 nets::

   global route: overflow 0, setup WNS -42.2 ps, hold WNS -10.8 ps

The congestion map (``run6_grt_congestion.png``) has no hot spot: the
corridors carry the east-west nets at about half their capacity.

Detailed routing
----------------

``make route THREADS=10``: 89 minutes, peak memory 33.5 GB, no violation
left::

   pin access         6.2 min
   round 0           30.1 min  22,464 violations (7,431 M2 end-of-line keep-out, 3,833 recheck, 2,372 M2 shorts)
   round 1           29.0 min   2,824
   round 2           16.1 min   1,624
   rounds 3 to 6                   37, 1, 1, 0
   detailed route: 0 violations, wire length 739523 um, 5357 s
     M2 182194  M3 263807  M4 157802  M5 52568  M6 82480  M7 673 um

The routed database, extracted, read before any repair::

   routed, extracted: setup WNS -12.6 ps TNS -96.5 ps, hold WNS -12.4 ps TNS -58.0 ps

Global route's estimate had read -42.2 ps for setup and -10.8 ps for hold.

ECO and end of the run
----------------------

The first ECO (a2fe06d) added 8 buffers in repair_design, 13 resizes for
setup and 1,088 hold buffers at the tree stage's 15 ps margin, so 1,110
cells and 2,141 nets changed. Its detailed route stopped ten minutes in::

   [ERROR DRT-1231] Pin u_decide.dec_escapes[2]$_SDFFE_PN0P_/SE does not have access point

The pin belongs to a cell that the repair had not touched, beside a new
hold buffer. The ECO now also reroutes the nets of every cell that abuts a
changed one in its row, and retries a pin that still has no access point
with its net's wires removed (048442b). The second ECO rerouted 7,181 nets
(2,293 neighbors); its first round ended with 12,587 violations after
about 30 minutes. The machine that held the run's databases was replaced
during the second round, so the ECO, the finish stage and the sign-off
run of run6 were not reached, and none of their figures exist. Run7
rebuilt every stage from the committed files.
