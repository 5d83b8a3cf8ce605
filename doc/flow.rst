Salmon-PAL flow
===============

Salmon-PAL goes from RTL to its hand-off views through a small Tcl flow
library in ``flow/lib``, one script for each stage, driven by the Makefile.
The library holds what any block does. This block's choices are in the
five files of ``flow/salmon_pal`` below, and what the kit provides is read
from the installed ASAP7 platform at build time into a generated technology
set-up. Each stage runs in Yosys or OpenROAD sessions of its own, reads
the database of the stage before and writes its own into
``build/salmon_pal``.

Each figure names the run that made it. Release1 is release 1.0's ``make
signoff`` in a fresh clone, at commit fcd282c. Its stages up to the clock
tree ran at 165a3de and global and detailed routing at 997607a, and the
content stamps show that no stage's inputs changed at fcd282c. Release11 is
the derivative's build in a fresh clone at 8c578d0, whose figures reach
placement. Release11b repeats that build with the fixes that release11
called for, and tree11 compares tree variants on the placement of
release11b's first attempt. Release11c is the derivative's release run. Its
clone began at 5fd2e53, with the 10 ps global route margin, and moved to
c3aced0 before the clock tree. Its synthesis, placement and clock tree
databases are identical to release11b's. Release12 is the release run of
1.2, in a fresh clone that ran the stages up to the last ECO round at
5ada647 and the finish stage, sign-off and own checks at 2353ace. Its
databases from the floorplan to the final database are byte-identical to
release11c's, so the flow's cleanups for 1.2 (the routed stage's margin in
the set-up, one procedure for each mode's constraints) changed no result.
The changes that release1 was the first to run are listed at the end.

Technology set-up
-----------------

``make tech`` runs ``flow/tech/generate.tcl`` on the platform folder and
the block's ``setup.tcl`` and writes ``build/tech/setup.tcl`` (the
``tech_*`` variables that every stage sources) and ``build/tech/rc.tcl``.
It only picks from the kit or adds margin, so the kit's decks still apply,
and it stops when a kit file, cell or layer that it needs is missing.

* Views: the technology LEF, and the cell LEF and SS, TT and FF Liberty of
  each Vt in the block's plan (LVT, RVT). The fakeram views are typical only.
* Don't use: the platform's first ``DONT_USE_CELLS`` list, plus
  ``DFFHQx4`` and ``DFFLQx4``, which have no scan twin. The platform's
  second list also bars ``SDF*`` and ``ICG*``, so it is not taken.
* Cell roles: scan twins (``DFF?QNx*`` to ``SDF?x*``), clock buffers, hold
  cells, the ``DLLx1`` lockup latch, ties, taps (every 25 um) and fill.
* RC: M1 to M7, vias and the signal wire from the platform's
  ``setRC.tcl``, and for M8 and M9 a resistance from the extraction rules,
  without which the power grid analysis stops. Clock wires take M5's RC.
* Routing layers (signals M2 to M7, clocks from M4) and stage margins.

Block settings
--------------

=============  ==========================================================================
file           settings
=============  ==========================================================================
setup.tcl      top, macros (11), Vt plan, synthesis target 650 ps, scan enable, 16 chains
floorplan.tcl  core at 52%, fields and macro columns from the layout list, engine field,
               halos and pin channels, seats, column gaps, pins, taps
units.tcl      units of the flat netlist by register cone, shared with the floorplan check
pdn.tcl        rails, M5 and M6 straps, M7 to M9 mesh, macro grid
place.tcl      density 0.55, one site of padding each side, start from the seats
clock.tcl      tree layers, buffers, clusters and their balance, repeater distance, macro
               clock buffer, reg_clk delay chain, port registers and their spread, hold
               margin, reset port delay, clock sink slew
=============  ==========================================================================

Stages
------

=========  ================================  ========  ===================================================
target     script                            threads   saves (in ``build/salmon_pal``)
=========  ================================  ========  ===================================================
synth      ``flow/lib/synth.tcl``            8         ``1_synth.v``, ``1_synth.cells.txt``
floorplan  ``flow/lib/floorplan.tcl``        5         ``2_floorplan.odb``
place      ``flow/lib/place.tcl``            5         ``3_1_gplace.odb``, ``3_place.odb``, DEF, chains
cts        ``flow/lib/cts.tcl``              6         ``4_cts_func.odb``, ``4_cts.odb``, ``4_cts.rpt``
grt        ``flow/lib/grt.tcl``              8         ``5_1_grt.odb``, guides, ``5_1_grt.spef``, reports
route      ``flow/lib/route.tcl``            10        ``5_route.odb``, violation and length reports
eco        ``flow/lib/eco.tcl``, round 1     12        ``5_3_eco.odb``, SPEF before and after, reports
eco2       the same, round 2                 12        ``5_4_eco.odb``, SPEF after, reports
eco3       the same, round 3 (shift)         12        ``5_5_eco.odb``, SPEF after, reports
eco4       ``flow/lib/eco_ports.tcl``        12        ``5_6_eco.odb``, SPEF after, report,
                                                       ``scan_chains_final.txt``
finish     ``flow/lib/finish.tcl``           12        ``6_final`` database, netlist, SPEF, GDS, LEF,
                                                       Liberty (SS, TT, FF) and SDC (func, shift)
handoff    ``scripts/handoff_readback.tcl``  4         ``handoff/`` and ``readback.rpt``
metal      ``flow/lib/eco_metal.tcl``        10        ``build/salmon_pal_metal``: ``6_final`` database,
                                                       netlist, GDS, report
signoff    ``signoff run``, own checks       -j 10, 4  ``build/signoff/salmon_pal``, ``own_checks.txt``
=========  ================================  ========  ===================================================

Synthesis
~~~~~~~~~

Yosys reads the RTL with ``read_slang`` and synthesizes it flat, naming
each flop after the bit that it drives so that equivalence and the
constraints find the RTL's registers. ABC's ``&nf`` mapper maps, buffers
and sizes against 650 ps at SS without wires. Release11 gave 54,132 cells
(17,036 LVT, 37,085 RVT) and release1 88,108 (29,450 LVT, 58,647 RVT),
derived in the Salmon-PAL specification's Size section.

Floorplan with scan swap
~~~~~~~~~~~~~~~~~~~~~~~~

The scan swap runs before the core is sized, so the core holds the scan
flops. Each flop is rebuilt under its own name as its scan twin, since
``swapMaster`` refuses the two extra pins, with SI on a tie-low net until
stitching. The four reset synchronizer flops keep their asynchronous clear,
and any other flop without a twin stops the stage. Release11 swapped 8,712
flops and release1 10,467.

The block's ``floorplan.tcl`` and ``pdn.tcl`` then build what the
specification's Floorplan section derives. The layout is a list of fields,
each naming its units, and macro columns, from west to east. Every field
is sized from its units' cell area at one common fill, and the stage
records the engine's field in the database (property ``engine_field``,
in microns) for the floorplan check and the layout picture. Release13's
log reads:

.. code-block:: text

   floorplan: cells 8006 um2, macros 8467 um2, die 258.12 x 129.06, core 253.96 x 124.74, utilization 52.0%
   floorplan: west field x 2.05 to 59.18 um (57.1 um)
   floorplan: predictor field x 92.75 to 130.90 um (38.1 um)
   floorplan: act_cost field x 147.62 to 196.56 um (48.9 um)
   floorplan: east field x 230.13 to 256.01 um (25.9 um)
   floorplan: 5 macro columns, fields 46% full
   floorplan: engine field x 2.05 to 53.18 um, seats x 12.78 to 53.18 um for 2338 um2 of cells

Release1 had 12,413 um2 of cells, a die of 289.44 x 144.72 um and three
channels of 24.6 um. The seats give every cell a starting location for
global placement. The seated cells stay unplaced, so the power grid check
at the end of the stage ignores them. The stage neither repairs nor
reports timing.

Placement with scan stitch
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Global placement marks the seated cells placed and starts from them
  (``-skip_initial_place``). It is timing and routability driven at
  density 0.55. In release11 the free area that the macros, halos and
  blockages leave was too small for 0.55, and the placer raised its target
  to 0.62 (GPL-0302). No placement region is used, since global placement
  counts every blockage of the core against a region and diverged
  (GPL-0305, run floorplan13). In release13 timing-driven placement keeps
  95.8% of the engine's cell area in its field.
  CI (``make test``) leaves the timing and routability modes out and stops
  at ``3_1_gplace.odb``.
* The chains are stitched by location, as the specification's Scan section
  describes. Release11: 8,625 core_clk and 87 reg_clk flops in 16 chains
  of 544 to 545, the reg_clk flops ending chain 5 (release1: 10,467 flops,
  chains of 654 to 655).
* The spare groups of the specification's Spare cells section go in after
  the design's tie cells are repaired (``flow/lib/spares.tcl``, with the
  plan in ``flow/salmon_pal/spares.tcl``). Their places are computed from
  the floorplan alone, so CI's placement, which inserts them before its
  legalization, has the same 80 groups, and ``make test`` runs the spare
  check and its fault test on CI's legalized ``3_1_gplace.odb``.
  ``reports/3_place_spares.rpt`` lists their centres. The stage's
  legalization seats them, and they are ``FIRM`` from then on.
* Ports are buffered and slew is repaired with the case analysis on
  ``scan_en`` and ``test_mode`` lifted, because the resizer leaves nets
  under case analysis alone and the scan enable would stay unbuffered.
* Setup is repaired against the margined slack. A throw-away global route
  gives the congestion estimate.

Release13 ended placement with no negative margined setup slack
(``3_place_timing.rpt`` reads 0.0 ps at the 50 ps margin, and the slack
correlation check +2.9 ps), with 383,294 um of placed
wire and no overflow in the congestion estimate, in 7.2 minutes by the
step times of its log. On release12's floorplan the same netlist ended at
-23.1 ps with 404,990 um (fp13ref), and release1 at -3.1 ps, in 14.0
minutes. From release13's log:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   Automatically adjusting to uniform density 0.6200.
   [INFO DPL-0022] HPWL after           383294.0 u
   Total          3996455        744414           18.63%             0 /  0 /  0

Clock tree with its shift hold session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The functional session builds the tree without the SRAM clock pins and
without the spare flops' clock pins. Each
split of the tree sends a sink to its nearer branch
(``-clustering_unbalance_ratio 1.0``), because at the tree builder's
default a branch takes at most 60% of its parent's sinks and the rest can
reach a corner through the far branch. Each SRAM clock pin then gets a
``BUFx12f`` fed from the branch of the nearest leaf, each spare flop
joins the ``core_clk`` leaf whose buffer is nearest, and the constraints
are read again so that port budgets count from the mean arrival.

* Every clock net gets a repeater at least every 100 um
  (``repair_clock_nets``), with only the four clock buffers allowed while
  it runs. The tree builder buffers its trunks but not the wire from a last
  branch buffer to its leaves, and the leaves at the far end of such a net
  came late with no earlier tap near them.
* ``BUFx4`` stages after the reg_clk port bring reg_clk's mean arrival at
  SS up to core_clk's, for shift, where one tester clock drives both trees
  (release1: 12 buffers, from 276.6 ps early to 14.1 ps late).
* The port register leaves are balanced, as described below.
* Setup is repaired on the worst fifth of the endpoints and hold to 15 ps.

The port registers are the endpoints of the ``west_*``, ``reg_req``,
``reg_write``, ``reg_addr*``, ``reg_wdata*`` and ``scan_in*`` inputs and
the startpoints of the ``east_*``, ``reg_ack``, ``reg_rdata*`` and
``scan_out*`` outputs. The scan ports are included because the functional
constraints give them the west and east budgets. A leaf whose port
registers come within 10 ps of the 30 ps spread at SS or FF gets the next
stronger clock buffer if late, or the next weaker if early. An early leaf
that already has the weakest buffer (``BUFx4``) is fed through one more
``BUFx4`` instead. A late leaf that already has the strongest buffer
waits on the branch above it. The late leaves under one parent are then
fed through a new buffer from the nearer of the two ancestors above that
parent, placed halfway between the ancestor and their centre. Ancestors
higher up are not taken, since their paths skip the delay buffers that
balance the tree's upper levels. Up to eight rounds run, and the loop
stops at a round that changes nothing. The run record tree13 gives the
case that needed this: on the 1.3 floorplan the tree put the branch
buffer of the west edge's input port registers east of the macro columns,
and they came 52 to 61 ps late at SS.

A leaf is never moved up the tree. Fed from the net above, a late leaf
loaded that net and made the subtrees under it late. In tree11 the port
registers ended at -36.4 to +88.1 ps at SS with such moves and at -17.5
to +20.7 ps with resizing alone, and the stage's repaired setup at SS
came to -12.7 and +4.1 ps.

Release1 built its tree before these changes. The tree builder's own
``-repair_clock_nets`` stood in for the 100 um repeaters, the clusters
kept the default balance, the scan ports were not port registers, and up
to three rounds also moved late leaves up. It had 344 functional port
registers at -26.2 to +9.8 ps at SS.

Shift hold across the two trees and at the bypassed reset inputs is timed
only in shift, so a second session loads ``shift.sdc`` alone, repairs hold
to 15 ps, delays each reset port until its hold and removal slack reach
80 ps, and writes ``4_cts.odb``. It holds the SE pins of the clock gates
at 0 by case analysis, as the ECO's shift round does. With ``test_mode``
at 1 they are at 1, OpenSTA passes no rising edge through the gates, and
the tester's mean arrival, from which the port budgets count, would leave
out every gated register (see ECO rounds). Release1, whose shift session
ran without this case analysis: setup -2.9 ps and hold -6.1 ps at SS,
+3.9 ps at FF, shift hold +27.3 ps, reset ports +85.0 and +83.9 ps, in
9.9 minutes for both sessions. Release13 read setup +2.7 ps and hold
+11.2 ps at SS and hold +3.9 ps at FF, with 6,943 hold buffers, port
registers at -24.0 to +25.4 ps at SS and -13.6 to +21.7 ps at FF, and
reset ports +86.5 and +86.6 ps after 675 shift hold buffers, in 8.8
minutes for both sessions. Release12 (release11c's tree) read setup
+4.1 ps and hold +14.7 ps at SS and hold +6.1 ps at FF.

Global route
~~~~~~~~~~~~

Global routing keeps a quarter of the M2 and M3 tracks for pin access and
15% of M4 to M7, and routes the clock nets on the default rule (with the
tree's double spacing it did not clear its overflow on run4). On a route
without overflow the stage repairs, in this order:

1. Clock sinks, to the 60 ps sign-off slew at SS: registers on branch nets
   move to the nearest leaf, far registers of a leaf get a buffer of their
   own, and leaves still over get the next stronger buffer. This comes
   first so that the setup repair times the tree as it will be routed.
2. Slew and capacitance, then setup on the worst fifth of the endpoints,
   each followed by an incremental global route.

Hold is not repaired here. The repairs use the set-up's per-layer RC,
since the resizer estimates its own parasitics. Only the stage report uses
the GCell-priced estimate of ``flow/lib/net_estimate.tcl``, written as
``5_1_grt.spef`` and read at SS and FF. Release1 ended with no overflow,
+0.6 ps of setup (at no margin) and -23.7 ps of hold on that estimate, in
5.7 minutes. Release13 ended with no overflow after one extra iteration,
+7.7 ps of setup at its 10 ps margin and +3.0 ps of hold, with 567,278 um
of wire, in 4.2 minutes. Release12 ended with no overflow, -5.3 ps of
setup and -6.3 ps of hold.

Detailed route
~~~~~~~~~~~~~~

The router stops after 30 rounds at most, and violations left go to
sign-off. Release1 left none, with 742,969 um of wire, in 32.3 minutes,
release11c none, with 487,123 um, in 30.3 minutes, and release13 none,
with 461,776 um, in 22.5 minutes.

ECO rounds
~~~~~~~~~~

The routed database is extracted in a session of its own, because
``extract_parasitics`` drops the router's patches from the database that it
runs on. Each round reads the FF libraries ahead of SS (STA-1111, below),
then that extraction, then the SDC. The SDC comes after the SPEF, as at
sign-off, because the reference registers of the tester and the ports are
chosen from the clock arrivals when it is read.

* Round 1 repairs slew to 288 ps and capacitance with 5% to spare. Where
  loads of a net still read over 288 ps on the extracted parasitics, they
  get a ``BUFx4_ASAP7_75t_R`` of their own, placed halfway from the driver
  to their mean location. Register clock pins over the tree's 60 ps sink
  limit at SS on the extraction are split by halves along the longer side
  of their spread into groups of at most six. Each group gets a clock
  buffer at its centre, inserted on the leaf net: a ``BUFx4``, or a
  ``BUFx12f`` where a pin lies over 10 um from the centre. A leaf that a
  round has already buffered gets its buffer resized to ``BUFx12f`` in
  place of a second one. Release14a put one ``BUFx4`` on
  32 pins spread over 67 by 92 um, stacked a second behind it in round 2,
  and failed sign-off at 126.3 ps of clock slew; one ``BUFx12f`` failed at
  140.7 ps.
* Port registers more than 25 ps before their clock's mean arrival at SS
  or FF on the extraction get a ``BUFx4`` of their own at their centre, on
  their leaf net, shared by the early ones of a leaf. The tree stage
  balances the port registers on its estimate of the clock wires, and on
  release14a two SRAM read registers at scan chain ends, left within
  20 ps by the tree stage, read 34 ps early at SS once routed, against the
  specification's 30 ps, after the global route stage's clock sink repair
  had given their leaf a stronger buffer. The buffer delays only them, and the
  rest of their leaf keeps its clock.
* Setup follows, with 3 ps when the WNS is under 3 ps (at most 3,000
  moves), and hold to 7 ps for a goal of 5 ps.
* Round 2 repairs again only if round 1's extraction still shows a setup
  miss, hold under 5 ps, routing violations, a load over 288 ps, a
  register clock pin over 60 ps or a port register over 25 ps early.
  Otherwise it keeps the database.
* Round 3 does the same in shift mode, with ``shift.sdc`` and the FF corner
  alone, where shift hold binds. The SE pins of the clock gates are held
  at 0, so that the gates pass the clock.
* Round 4 (``flow/lib/eco_ports.tcl``) mends two things that the tree and
  scan stages leave and the other rounds do not look at. A port register
  more than 25 ps after its clock's mean at SS or FF, on a leaf fed through
  one of the tree stage's port split buffers, has that split buffer fed
  from the ancestor, up to four levels above its present feed, whose
  arrival at SS brings the split's port registers nearest the mean. A
  scan chain whose last flop takes its D from a reset input or a register
  of the other clock gets the nearest clean flop before it moved to its
  end, and the final order goes to ``scan_chains_final.txt``, which the
  hand-off and the scan checks read. The changes are routed and
  extracted, and a second session repairs hold as round 2 does. On
  release15 the tree stage had fed four west leaves from a max-length
  repeater two levels under the branch of the other west leaves, and
  ``u_west.pix_q`` read up to 52.5 ps after core_clk's mean at SS, over
  sign-off's 50 ps port skew; chain 2 ended on the core-up synchronizer's
  first stage, which sign-off's crossing check fails.

The slew target is 10% under the kit's 320 ps limit because
``repair_design`` finds a net by its extracted slew but buffers it against
its own Steiner estimate. Release1's ``net13941`` was found at 312.1 ps and
estimated at 300.6 ps, under the 304 ps of a 5% margin, and reached
sign-off at 312.1 ps. Against 288 ps it gets a repeater.

The estimate can also read a net under 288 ps that extraction puts well
over it, and ``repair_design`` then leaves it alone. On release11b two
nets of about 144 um from the engine's input multiplexer to the engine,
driven by one ``BUFx3``, read 335 and 308 ps extracted. Round 2 kept its
input, and sign-off failed both nets against 320 ps. The buffer step after
``repair_design`` therefore works from the extraction. Nets that
``repair_design`` has changed have lost their extracted parasitics by then
and read low, so the step takes only the nets that it left alone.

With ``test_mode`` at 1 the SE pins of the clock gates are at 1, and
OpenSTA passes no rising edge through such a gate. The tester's reference
was taken over the ungated registers alone, and release1's round 3 read a
shift hold of +14.3 ps where sign-off read +3.49 ps. With the gates passing
the clock, the FF corner alone and the SDC after the SPEF, the round reads
+3.49 ps on release1's final database, as sign-off does. It therefore keeps
the functional 5 ps goal and 7 ps repair instead of the tree stage's 15 ps.

Only new and changed cells are legalized. Their nets lose their routes and
get new guides, and so do the nets of their row neighbours and every kept
net whose route is cut on a GCell line inside one of its pins, clock nets
excepted. A later router window that starts on that line finds no access
point to such a pin, and the route stops (DRT-1231). This stopped
release1's round 1 on the scan input of ``u_cluster8.node_colors[7]``, and
release1's routed database holds 68 such nets.

The detailed route runs in an OpenROAD session of its own, which writes
the database and extracts it. A router that stops on an error keeps that
pass's violations in every later route of its session. After DRT-1231 the
net of the pin named in the log therefore loses its wires, and a fresh
session routes again, up to three times.

Release1's rounds ran before these changes, in one session with a retry
of the nets named in the violation report, and with the shift round on
both corners and 15 ps of hold margin. Slack before and after each:

=====  ======================  ================  ==============  =========  =======
round  cells changed           setup             hold            routing    minutes
                                                                 left
=====  ======================  ================  ==============  =========  =======
1      519 (509 hold buffers)  +2.2, +4.4 ps     -23.0, +5.6 ps  271        51.1
2      9 (9 hold buffers)      +4.4, +4.4 ps     +5.6, +7.0 ps   0          16.6
3      44 (44 hold buffers)    +4.82, +4.82 ns   +7.8, +14.3 ps  0          16.4
=====  ======================  ================  ==============  =========  =======

Round 3 is timed in shift mode alone. Round 1's route stopped on DRT-1231,
routed that net again and then stayed at 271 violations, which the retry
of the 146 nets named in them did not lower. Round 2 ran because of those
violations, and its new session cleared them (197, 7, 1 and 0 over its
iterations).

Release13 ran the rounds as described above, at 5dff20d:

=====  ===================================  ================  ==============  =========  =======
round  cells changed                        setup             hold            routing    minutes
                                                                              left
=====  ===================================  ================  ==============  =========  =======
1      111 (101 hold, 7 by repair_design,   +23.1, +22.9 ps   -6.7, +1.7 ps   0          15.5
       2 slew buffers, 1 clock buffer)
2      5 (4 hold, 1 by repair_design)       +22.9, +22.9 ps   +1.7, +7.0 ps   0          16.1
3      none, database kept                  +4.85 ns          +7.0 ps         0          0.5
=====  ===================================  ================  ==============  =========  =======

Round 1's ``repair_design`` found five slews over 288 ps, and the step
after it buffered two nets from registers that placement put among the
engine's cells to loads about 90 um east. The clock sink step buffered two
predictor bank read registers at 65.6 ps of clock slew at SS, which the
first pass of release13, without that step, took to sign-off at 61.2 ps at
TT (run record release13). Round 2 ran for hold under 5 ps. Release11c's
rounds (release12's too) changed 38 cells in round 1, with five nets
buffered from the extraction, and one net in round 2.

Finish and hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~

The finish stage reads ``5_6_eco.odb`` with the FF libraries first, places
plain filler (decap placed after routing can break the spacing to the
wires) and writes the final database, netlist, SPEF, abstract LEF and GDS.
Each Liberty view and each mode's SDC is written in a session of its own,
because with several corners loaded the fast view takes the slow
clock-to-output. The shift session holds the SE pins of the clock gates at
0, as the tree and ECO shift sessions do, so that the port budgets of the
shift SDC count from the mean arrival over every register. The written
SDC carries that case analysis. ``make handoff`` gathers the views and
reads them back as a top would, as the Salmon-PAL integration notes
describe. Release1's finish read setup +4.4 ps and hold +7.7 ps at SS,
and hold +6.9 ps at FF, in 3.4 minutes. Release11c's finish read setup
+8.9 ps and hold +18.6 ps at SS, and hold +7.2 ps at FF, in 3.0 minutes,
1.7 of them up to the GDS.

Metal-only changes
~~~~~~~~~~~~~~~~~~

``make metal`` runs ``flow/lib/eco_metal.tcl`` on the release's final
database and writes ``build/salmon_pal_metal``. The change is
``flow/salmon_pal/metal_change.tcl``; the stage as written re-drives the
net that it names with the two spare buffers of the complete group nearest
to the net's loads, half of the loads on each.

* Edit session: the release's ``6_final.odb``, both corners and the routed
  constraints. The spares that the change takes lose dont_touch, their
  inputs leave their tie nets and join the net, and the loads move to the
  buffers' new nets. The nets whose pins changed (the net, the tie net and
  the two new nets) lose their wires inside ``global_route
  -start_incremental`` and ``-end_incremental``. No cell is created, moved
  or resized, and the fill is not touched. The spares taken are listed in
  ``spares_used.txt``.
* Route session: ``detailed_route`` on the edited database, in a session of
  its own as in the ECO rounds, with the same bound of 30 rounds.
* Views session: the final database, DEF, netlist, extraction with the
  timing of both corners and the changed net's driver, and the GDS by the
  finish stage's procedure (``flow/lib/gds.tcl``).

``make signoff-metal`` runs ``signoff run signoff/salmon_pal_metal.toml``
and the spare check with the used spares named. The configuration
includes the locked limits and the release's settings
(``signoff/salmon_pal.common.toml``), and its ``[frozen]`` keeps
``base_layers``, ``logic``, ``ports``, ``pins``, ``pin_order`` and
``outline`` against the release's final database, and the supply mesh
layers (V7, M8, V8, M9), since sign-off's ``layers`` list names layers held
unchanged. M1 to M7 and V1 to V6 are left free. The frozen check's
figures (cells added and moved, nets rerouted) show what the change
touched. A rehearsal is not a release: its figures
stay in its own run record.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` runs ``signoff run``, ``make handoff`` and the own checks
(scan shift and balance, SLVT share, net capacitance and slack correlation,
reset X check, reset in pass, port registers, hand-off read-back). Every
step runs, and the target fails when any of them fails: a sign-off run that
ends with a status other than 0 (SIGNOFF FAIL or ERROR, a crash), the
hand-off read-back or an own check. SIGNOFF OPEN ends with 0, so the open
items of ``signoff/pending`` alone do not fail it. ``make signoff-metal``
ends the same way on its sign-off run and its spare check.

* The reset X check runs the four-state testbench ``tb/reset_x_tb.sv`` in
  Icarus against the RTL.
* Reset in pass (``scripts/reset_in_pass.sh``) runs a copy of the locked
  testbench in which only the parity cuts of its core reset run are moved,
  into the read-back passes (slot cycles 387 to 908) and into short CUs,
  each followed by the after_reset case. A monitor fails the run on a
  read-back access between a reset and the next CU header.

Release1 gave SIGNOFF OPEN, with 27 checks passed and only mutants open.
Six of its eight own checks passed. The net capacitance correlation failed
at 60.5% of 7,577 nets, and the port register check at -43.1 ps from the
core_clk mean at SS. Release11c gave SIGNOFF OPEN, with 27 checks passed,
the lock among them, and only mutants open. Eight of its nine own checks
passed. The net capacitance correlation failed at 56.3% of 4,987 nets,
and the slack correlation and the port register check (+15.0 ps from the
core_clk mean at SS) passed.

Release13 gave SIGNOFF OPEN with 26 checks passed and only mutants open,
in a clone with no lock folder beside it, and ``signoff run --release`` on
the same build passed the lock and failed on mutants alone. Nine of its
ten own checks passed, with the port registers at +26.4 ps from the
core_clk mean at FF, and the net capacitance correlation failed at 57.7%
of 4,694 nets.

Release1 took 3 hours 3 minutes from the end of the technology set-up
(08:31:37) to the end of the own checks. Each stage's time below runs
from the end of the stage before, except global routing, which started
at 08:58:44.

======================  ========  =======
stage                   ended     minutes
======================  ========  =======
synthesis               08:33:22  1.8
floorplan               08:34:32  1.2
placement               08:48:33  14.0
clock tree              08:58:29  9.9
global route            09:04:27  5.7
detailed route          09:36:46  32.3
ECO round 1             10:27:50  51.1
ECO round 2             10:44:27  16.6
ECO round 3             11:00:49  16.4
finish                  11:04:10  3.4
sign-off run            11:23:28  19.3
hand-off                11:24:43  1.3
own checks              11:34:43  10.0
======================  ========  =======

Release11c took 2 hours 4 minutes from the start of the technology set-up
(02:51:36) to the end of the own checks (04:55:08). Release13 took 2 hours 43
minutes (15:58:59 to 18:41:35), about 50 of them in a first pass from the
ECO rounds to a failed sign-off and its restart; its stage times are in
its run record.

Repeatability
-------------

Placement, the tree builder, the routers and the repairs repeat exactly
only at the same thread count, so each OpenROAD stage runs at the count in
the Makefile that built the present databases, and so do the sessions that
the tree and ECO stages start. Synthesis and CI's flow half take
``THREADS`` (8, set to 5 in run10), and CI's simulation half, which runs
beside it, ``TEST_JOBS`` (7). Run10 repeated run8's netlist, placed DEF
and scan chains byte for byte, and its tree report line for line.
Release1 repeated run10's netlist, placed DEF, scan chains, tree, global
route and routed databases byte for byte, so its figures up to detailed
routing are run10's.

A stage runs again when the content of its inputs changes, not their
dates. Its stamp in ``build/salmon_pal/stamps`` holds the SHA-256 of every
input and the tool version (with the route bound and ECO switches), and is
rewritten only when that text changes. Note that the thread count is not
stamped, so a new count takes effect only with a changed input.

Margins
-------

========================  =======  ===============================================================
margin                    value    basis
========================  =======  ===============================================================
setup, floorplan          80 ps    no wires and unbuffered nets, about a fifth of a path
setup, placement          50 ps    wire estimates and ideal clocks, set on release1 and release11
setup, clock tree         15 ps    propagated clocks on wire estimates without detours
setup, global route       10 ps    set on release1 and release11b
setup, routed             0 ps     extracted parasitics, as sign-off times them
setup, ECO repair         3 ps     run7's ECO left setup 0.7 ps short at sign-off
slew, ECO repair          288 ps   the repair's estimate read release1's 312.1 ps net at 300.6 ps
capacitance, ECO repair   5%       the reading of sign-off's own extraction must not meet the limit
hold, tree stage          15 ps    a top reading the block flat loses 4 to 6 ps, corners mix
hold, reset ports         80 ps    run7 lost 51 ps from the tree stage to sign-off, not traced
hold, ECO rounds          7 ps     goal 5 ps, since the block is signed off flat with no top
========================  =======  ===============================================================

The setup margins are added to the SDC's 30 ps setup uncertainty, and
sign-off adds none. The floorplan and tree margins are first estimates.
The Salmon-PAL correlation report measures release1's margins (40 ps at
placement, none at global route), with which each stage read 4 to 27 ps
more pessimistic than routed in WNS and median. The floorplan margin is
not measured.

The placement and global route margins are set from two routed runs each,
so that both read on the pessimistic side. At 40 ps the placed WNS read
7.5 ps pessimistic on release1 and 3.8 ps optimistic on release11, where
the slack correlation check failed. A 50 ps margin moves them to about
18 and 6 ps pessimistic. With no margin the global route stage's median
of the 500 worst endpoints read 4.2 ps pessimistic on release1 and 3.9 ps
optimistic on release11b, and a 10 ps margin moves them to about 14 and
6 ps pessimistic. Release11c, the first routed run with both margins, read
its placed WNS 32.0 ps and its global route median 9.4 ps pessimistic.
The ECO rounds and the finish read the routed stage's entry, no margin,
and time the routed block with the SDC's 30 ps alone, as sign-off does,
so the ECO's 3 ps setup repair margin and the setup miss that makes round
2 repair count from sign-off's slack. Every stage reads its constraints
through one procedure of ``common.tcl``, which takes the stage's margin
from the set-up and, in shift, holds the clock gates' SE pins at 0.

The ECO repairs hold to 7 ps for its 5 ps goal because a round's own
routes change the coupling beside them (run10's
``u_decide.satd_rgb_local[9]``, left at 5.1 ps, read 4.6 ps after
extraction). The clock settings have their reasons in ``clock.tcl``
and in the specification's Clocking, resets and test section.

Changes first run in release1
-----------------------------

These changes came after run10, and release1 is the first run with them.

* The global route stage reports on the GCell-priced estimate. Release1
  read +0.6 ps of setup there, against +4.4 ps routed, as a scratch
  session on run10's database had.
* The ECO and finish read the FF libraries first. The FF views of the RVT
  ``XOR2``, ``XNOR2`` and ``HAxp5`` cells have a timing group that the SS
  views lack (STA-1111), dropped when FF is read second. Run10's ECO read
  the hold of ``u_act_cost.g_plane[0].sum23[1][5]`` 5.1 ps better at FF
  than sign-off did. In release1 the finish read functional hold +6.9 ps
  at FF and sign-off +6.63 ps.
* The functional ECO rounds repair hold to 7 ps instead of 5 ps. On the
  FF-first view round 1 inserted 509 hold buffers, against run10's 380,
  and round 2 took the hold WNS from +5.6 to +7.0 ps with 9 more.
  Sign-off's functional hold is +7.70 ps at SS and +6.63 ps at FF, so the
  5 ps goal holds in functional mode. Its worst hold is in shift, +3.49 ps
  at FF from ``reg_wdata[7]`` to ``u_reg_port.cmd_wdata[7]``, although
  round 3 read no shift hold under +14.3 ps. The ECO rounds section gives
  the cause, found afterwards.
* The own checks gained the port register check and the read-back. In
  release1 the read-back passed and the port register check failed
  (22 registers at SS, 16 at TT and 6 at FF beyond 30 ps).

Round 1's route stalled after DRT-1231, as run9's did, and round 2's new
session cleared the violations. The ECO rounds section gives the cause.
