run4: the first full pass, routed and signed off
================================================

Source: the 650 ps netlist. ``make place THREADS=4`` ran in a clean
worktree of 27f4361; the later stages ran with ``make`` in the project
checkout on the same build, from d7ce9dd on, whose synthesis, floorplan and
placement inputs are the same as 27f4361's (the stamps matched, so no stage
before the tree was run again). The RTL is that of a7166e5 (unchanged since
ea79067).

Synthesis and floorplan
-----------------------

88,108 cells (81,833 without buffers and ties): 10,471 flops, 9 clock
gates, 11 macros, 29,450 LVT and 58,647 RVT, no SLVT. The floorplan is
289.44 x 144.72 um (core 285.98 x 140.40 um) at 52.0%, with the west field
128.7 um wide and three channels of 30.1 um between the macro columns.

Placement
---------

Global placement took 2,058 s, repair_design 261 s and repair_timing
1,030 s. Placed timing at SS, ideal clock, with the 40 ps placement
margin::

   before repair   WNS -139.8 ps  293 violating endpoints
   after repair    WNS  -29.7 ps  TNS -0.08 ns  7 violating endpoints
   u_cluster8.stage1_pixels[65]$_DFF_P_/QN -> u_cluster8.previous_match[2][3]$_DFF_P_/D  -29.66
   u_cluster8.stage1_pixels[41]$_DFF_P_/QN -> u_cluster8.previous_match[1][2]$_DFF_P_/D  -15.94
   Design area 21788 um^2 54% utilization.
   10467 flops in 16 chains of 654 to 655, reg_clk flops at the end of chain 6

This meets the -50 ps bar. The congestion estimate after placement (three
rounds only) left 5,056 overflowed edges, mostly on M4 and M6, and
996,871 um of wire.
