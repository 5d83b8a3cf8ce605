run3: the first full pass of the &nf netlist
=============================================

Source: the project checkout, ``make place THREADS=8`` at 5ea8f75 and
then ``make cts THREADS=8`` at d83c0a1, whose stage inputs are the same. The RTL is that of a7166e5 (unchanged
since ea79067). Synthesis maps with ``&nf`` against 750 ps (see
``syn_abc.rst``).

Synthesis and floorplan
-----------------------

88,108 cells (81,833 without buffers and ties): 10,471 flops, 9 clock
gates, 11 macros, 21,580 LVT and 66,517 RVT, no SLVT. The floorplan is
289.44 x 144.72 um (core 285.82 x 140.40 um) at 52.0%, with the west field
128.6 um wide and three channels of 30.1 um between the macro columns.

Placement
---------

Global placement took 2,618 s, repair_design 204 s and repair_timing 707 s.
Placed timing at SS, ideal clock, with the 40 ps placement margin::

   before repair   WNS -383.6 ps  394 violating endpoints
   after repair    WNS -167.5 ps  TNS -1.37 ns  24 violating endpoints
   u_cluster8.stage1_pixels[65]$_DFF_P_/QN -> u_cluster8.previous_match[2][3]$_DFF_P_/D  -167.54
   Design area 22058 um^2 55% utilization.
   10467 flops in 16 chains of 654 to 655, reg_clk flops at the end of chain 6

This misses the -50 ps bar for a placement. The worst path is the
look-ahead compare of the 8x8 cluster: 20 cells of logic, about 800 ps,
and three long nets, each about 100 ps (the pixel register to its SAD
units, the first half of the sum to the second, and the compare result to
its register). In run1 the same path closed to -5.5 ps because repair could
swap it to SLVT; here SLVT is out of the libraries, so repair can only
size and buffer.

The congestion estimate after placement (three rounds only) left 6,611
overflowed edges, mostly on M4 and M6, and 1,025,540 um of wire.

Clock tree
----------

The tree stage took 2,345 s: 543 BUFx8 and 112 BUFx12f LVT buffers, and
10,818 hold buffers (+3.6% area)::

   core_clk SS  registers 10383  insertion min 277.9 mean 341.0 max 420.1 ps  skew 142.2 ps
   core_clk SS  port registers 344  from the mean -12.0 to +19.9 ps
   core_clk FF  port registers 344  from the mean -11.8 to +17.8 ps
   reg_clk  SS  registers 89  insertion mean 85.0 ps  skew 6.6 ps
   macro clock arrival at SS 312.7 to 417.1 ps, worst macro clock slew 70.2 ps
   tree      SS  setup WNS -259.3 TNS -3731.8  hold WNS -111.7 TNS -39109.3 ps
   tree      FF  setup WNS  211.9 TNS     0.0  hold WNS -132.8 TNS -61365.3 ps
   repaired  SS  setup WNS -154.4 TNS -1969.6  hold WNS   10.8 TNS     0.0 ps
   repaired  FF  setup WNS  212.4 TNS     0.0  hold WNS    9.2 TNS     0.0 ps

The port registers meet the 30 ps spread limit. The worst setup endpoint
after the tree was the 8x8 cluster's clock gate enable
(``u_cluster8.u_clock_gate.u_icg/ENA``, -259.3 ps): the gate sits near the
root of the tree, so its enable has the insertion delay less to arrive.
After repair the cluster's look-ahead compare is the worst path again.

run3 stops here. The 650 ps netlist (run4) placed at -29.7 ps, so the
full pass goes on with it.

What is weak
------------

* The placed slack misses the -50 ps bar by 117 ps.
* The cluster's look-ahead compare needs either SLVT in repair or a
  shorter physical path (duplicated pixel registers beside each group of
  SAD units); both are changes for the next pass.
