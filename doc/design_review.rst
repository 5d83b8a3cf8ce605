Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it: back-to-back CUs, predictor reuse patterns, resets of one
domain, short CUs and the register handshake. Each row of the two reviews
is a fault that was shown with its failing case, the fix now in the
specification, and the test that covers it. Bench runs are the ``+test=``
runs of the top-level testbench. A last table lists the plan's faults that
runs and checks showed later, with what was done and what is open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Palette CU with sixteen 8x8 leaves followed by the next CU at 1,536 cycles. With the leaf data sent first, the index reads ran to about 1,640 and met the next CU's first index write at about 1,539.
     - serious
     - Index store read once, straight through from cycle 1,257 to 1,512, each leaf's node words read beside it. Escape flags kept in the originals word, so the escape phase reads only the CU's own originals half.
     - ``test=palette``: back-to-back CUs, sixteen 8x8 leaves, a full palette of ``COLUMNS`` colors in each, escapes in the last leaf once its palette is full, compared word by word. ``test=core_reset`` plays the parity case whole, with escape phases read from both originals halves. The top asserts that the index store and each originals half are never written and read in one cycle, and that the residual and index reads and the east formatter's node store reads lie within slot cycles 1,257 to 1,535 of their CU.
   * - DR2
     - A node reuses predictor entries 0, 1, 10 and 40. Starting the next node after the first head write let it read a head word before it was written, and two scans put a read and a write on one bank.
     - serious
     - Nodes are priced one at a time. A node takes at most 48 cycles.
     - ``test=palette``: reuse of entries 0, 1, 2 and many spread entries with a full predictor. Bank assertions: no port conflict, no read of an unwritten image word.
   * - DR3
     - ``reg_req`` raised during a core reset and held. A rule that the core waits for ``reg_req`` low after its reset never let the access through.
     - serious
     - The reg_clk side forwards a request while ``reg_req`` is high, no acknowledge is outstanding and the core is out of reset. The core serves every forwarded request.
     - ``test=reg_access``: request held across a core reset, and raised in the first reg_clk cycle after it; each completes in the stated bound.
   * - DR4
     - ``rst_reg_n`` alone low while the requester writes. ``reg_req`` fed the core synchronizer directly, so the write was taken in reset and acknowledged after it.
     - serious
     - ``reg_req`` is captured in a reg_clk register reset by ``rst_reg_n``; only that register feeds the core side.
     - ``test=reg_reset``: a write raised during a ``rst_reg_n`` of about 1 us and dropped before the release is never acknowledged, a read in the first reg_clk cycle after the release is done once, and a write held across the release is done once.
   * - DR5
     - Clock gates closed at power-up, so gated units never saw a clock edge in reset and ``east_valid`` stayed unknown.
     - serious
     - The clock gate wrapper is open while the synchronized core reset is asserted.
     - Four-state reset simulation in Icarus, and ``test=core_reset``: a core reset between CUs with a non-empty predictor.
   * - DR6
     - A CU sends one group, or 40, and stops. Zero fill from cycle 384 let the chain run past the decision at cycle 1,256.
     - serious
     - A CU short at cycle 384 is zero-filled and sent in residual mode. The chain is not run and the predictor stays at its start image.
     - ``test=errors``: short CUs of 1 and 40 groups, each followed by a full CU; first word at 1,264, the status bit, the next CU exact. ``test=core_reset`` adds short CUs of 40 and 100 groups, one of each parity, each followed by palette CUs.
   * - DR7
     - Serial node scans leave little of the 48-cycle budget.
     - minor
     - The specification gives the serial cycle count of a node.
     - The latest legal arrival in ``test=errors``, with the chain-end assertion.

Second review
-------------

The cases below came from a second reading of the plan and the
requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR1
     - A write is forwarded, then ``rst_reg_n`` falls and the requester clears its bus. The core still serves the forwarded write and samples a changing bus, so a wrong value can reach a register.
     - serious
     - The direction, address and data are captured in reg_clk registers with no reset one reg_clk cycle before the forwarded request rises, and held until the core has finished. A reset at the capture edge stops the request before it rises.
     - ``test=reg_reset``: the requester clears its bus as ``rst_reg_n`` falls in mid-write; the register holds the old or the written value.
   * - SR2
     - The core is reset while a read's acknowledge is crossing. The cleared read data is acknowledged as a normal completion, after the core reset began.
     - serious
     - The core's read-data register has no reset and is loaded only when a read is served. The specification sets a minimum core reset length and the cycle from which ``reg_ack`` is low.
     - ``test=reg_access``: read of IDENT as ``rst_core_n`` falls: any acknowledge carries the IDENT value; ``reg_ack`` low from the third reg_clk edge.
   * - SR3
     - A write is acknowledged and ``reg_req`` stays high, then the core alone is reset. After the reset every forwarding condition holds, so the old write is served again and acknowledged twice.
     - serious
     - A reg_clk flag set at the acknowledge and cleared only by ``reg_req`` low or by ``rst_reg_n`` blocks forwarding while set.
     - ``test=reg_access``: PALETTE_CAP = 4 acknowledged, request held across a core reset: no second acknowledge, and the register keeps its reset value.

After the reviews
-----------------

The faults below were not found by either review. Runs and the project's
own checks showed them after the plan was fixed. No review of the corrected
plan is recorded. Figures are from release1 (fcd282c) unless stated.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or what is open
     - covered by
   * - L1
     - The plan gave about 50,000 cells. Synthesis of the frozen RTL at ``COLUMNS`` = 8 gives 88,108, because the estimate counted one set of 48 SAD comparators, while each of the three clusters has its own 4 x ``COLUMNS`` + 22, 162 in all (43% of the cells).
     - serious
     - The planned size is the measured count, derived unit by unit in the specification's Size section. The floorplan stage sizes the core from the netlist, so the outline followed (289.44 x 144.72 um at 52%). The size check's basis stays at 100,000 cells.
     - Synthesis at 35a1eee, identical to release1's netlist.
   * - L2
     - The specification holds port registers within 30 ps of their clock's mean arrival. The tree stage balances the 344 registers on functional port paths, while sign-off counts 375, adding the scan chain ends and the synchronizer stages. After routing, the core_clk ones spread from -43.1 to +41.5 ps at SS, 22 of them outside 30 ps.
     - minor: sign-off's 50 ps port skew is met
     - Open on release 1.0, where three attempts at the tree stage missed it, the last because the SRAM read registers at the chain ends sit behind a tree net with 173 ps of slew. Closed on the derivative: every clock net gets a repeater at least every 100 um, each sink goes to its nearer branch, the scan chain ends count as port registers, and port register leaves are resized but never moved up the tree, since moving them loaded the upper nets and left a subtree 88 ps late (tree11).
     - Own port register check on the final database: release11b within 30 ps at SS, TT and FF, worst +14.9 ps at SS; sign-off's port skew 14.9 ps.
   * - L3
     - The net capacitance target asks for the estimate within 10% of extracted for 90% of routed nets over 30 um. The set-up's per-layer RC on the global routes reaches 53.4% of 7,583 nets (M5 31.3%).
     - serious
     - Open. The global routes match the routed wires, but coupling (57% of a net's capacitance) varies from net to net. Pricing each wire GCell by GCell from the kit's extraction rules (``flow/lib/net_estimate.tcl``) reaches 60.5% of 7,577 nets. The correlation report gives the figures per layer.
     - Own net capacitance check on the global route and final databases, which fails: release1 60.5%, release11b 56.6% of 4,991 nets (M4 41.1%, M6 41.0%). Listed on the sign-off pending list.
   * - L4
     - On run10, ECO round 2 was to lift the functional hold WNS of +4.6 ps to the 5 ps goal. Its five hold buffers lifted the endpoints that it saw under 5 ps, while ``u_decide.satd_rgb_local[9]``, left at 5.1 ps, read 4.6 ps after extraction. Sign-off read +3.28 ps at FF, and the ECO had read the hold of ``u_act_cost.g_plane[0].sum23[1][5]`` 5.1 ps better at FF, because its FF view had lost the FF-only timing groups of some RVT cells (STA-1111).
     - minor: hold is met at sign-off
     - The functional ECO rounds repair hold to 7 ps for the 5 ps goal, and the ECO and finish stages read the FF libraries first. On release1 the last functional round read +7.0 ps, the final report +6.9 ps at FF and sign-off +6.63 ps in func at FF. Closed for func. The worst hold on release1 was +3.49 ps in shift at FF, which the shift round read as +14.3 ps, because with the clock gates' SE pins at 1 the tester's reference was taken over the ungated registers alone. The shift round, the tree stage's shift session and the hand-off shift SDC now hold those pins at 0 and read as sign-off does. Closed.
     - Sign-off's hold check on release1, and on release11b (+7.19 ps at FF in both modes).
   * - L5
     - Release11b's first sign-off found ``_68207_/B`` at 335 ps of slew against 320 ps. Its net runs about 144 um from a placement buffer near the originals to the engine's input register. ECO round 1 found it over the 288 ps goal on the extracted parasitics, but ``repair_design`` buffers against its own Steiner estimate, which read it under the goal, and round 2 kept its input because it looked only at setup, hold and routing.
     - serious: sign-off failed
     - Each load still over the goal after ``repair_design`` gets a buffer halfway from its driver, and a later round repairs while any load is over the goal (61d0beb).
     - Sign-off's electrical check: worst signal slew 287.3 ps at SS on release11b and 279.7 ps on release11c, where round 2 also buffered one net left over the goal by round 1's reroutes.
   * - L6
     - On release11b the global route stage's median of the 500 worst endpoints read 83.8 ps against 79.9 ps routed, 3.9 ps optimistic with no margin at that stage.
     - minor: an own check
     - The global route margin is 10 ps, set from release1 (4.2 ps pessimistic) and release11b. The ECO and finish time the routed block with sign-off's uncertainty alone.
     - Own slack correlation check on release11c, which passes: global route -5.3 and +76.9 ps margined against routed +8.9 and +86.3 ps.

Derivative 1.1
--------------

Derivative 1.1 replaces the three palette engines by one. Depth 8 runs in
line with arrival, and depths 16 and 32 are read back from the originals
after the ingest window. We worked the cases below through the pass plan
cycle by cycle on the slot counter, against the requirements and the
specification's Schedule, Protocol errors, Registers, Memories, Reset and
Units and interfaces sections. The RTL at fd7f03b was read afterwards for
every row. Slot cycles of internal events were read from a probe beside
the bench's runs at ``COLUMNS`` = 8 unless a row says otherwise. Mutants and
extra reset cuts were run on copies of the RTL and the bench outside the
repository, so they are reasons in the table and not tests. A row with
"no fault" gives in its fix column why the case holds.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or why there is none
     - covered by
   * - D1
     - The predictor chain of every CU that is not short. The 16x16 node of quadrant 0 is in the node store at cycle 466 for every arrival, so the chain's end depends on content alone. The specification counts 46 cycles a node at ``COLUMNS`` = 16, where its own terms add to 47 (1 + 33 + 2 + 1 + 1 + 8 + 1). It keeps the 48-cycle budget, although 17 nodes from 466 at 48 cycles end at 1,282. It omits the palette prefetch, which starts that node at 474 (476 at 12, 478 at 16), and the three cycles of each quadrant choice. The decision needs the 32x32 rate by 1,254, not 1,256. The figures are left blank, and the cited ``scripts/chain_timing.sh`` is not in the repository at fd7f03b. With the RTL at ``COLUMNS`` = 16 and cases generated at 16, CU 3 of ``palette`` (sixteen 8x8 leaves on a full predictor) starts the 32x32 node at 1,210 and fails the check of ``pal_decide`` at 1,254.
     - serious at ``COLUMNS`` = 16, which the parameter still admits. Minor at the chosen 8.
     - The specification states the derivative's own budget, 17 nodes and four quadrant choices between 474 and 1,254, with the measured ends: 1,233 at 8 and 1,235 at 12 (cases generated at 12, every node 44 cycles, 47 after a 16x16 node). The single engine is limited to ``COLUMNS`` 8 to 12, with the two-engine fallback above that. The blank figures are filled from bench runs, or the script is written.
     - ``test=palette`` at 8: CUs 17 to 19, single 32x32 leaves on a full predictor, end the chain at slot cycle 1,233, checked by ``pal_decide`` at 1,254 and by the predictor at 1,256. The latest legal arrival of DR7 (CU 4 of ``test=errors``) now ends at 1,029 and no longer bounds the chain.
   * - D2
     - A CU sends one group, or none, and is zero-filled from cycle 384. Fill groups enter the engine up to cycle 638 (639 with none) and are written into the own half up to 642, over the cycles of the depth-16 pass.
     - no fault
     - ``cu_short`` is set at cycle 384 and ``pal_readback`` decides its first read at 386, so a short CU runs no pass. It goes in residual mode, so its index store words and escape flags are never read.
     - ``test=errors``: CU 1 (one group, last fill node done at slot cycle 642) and CU 3 (40 groups, stray groups at cycles 390, 391 and 500 during the fill). ``test=core_reset`` plays short CUs 2 and 5 of ``parity``.
   * - D3
     - An early header with ten groups at cycle 800 of a palette CU, in its depth-32 pass, and a stray group during a read-back pass.
     - no fault
     - ``west_stage`` discards both before the engine's input multiplexer. The slot counter, the parity and the register shadows change only at an accepted header. A mutant that flips the parity at the dropped header sends the depth-32 pass to the wrong half and trips the originals assertion in ``test=errors``.
     - ``test=errors``: early headers at cycles 800 (groups 800 to 809, in the depth-32 pass of CU 0) and 1,535 of CU 0, and stray groups at cycles 400 and 700, in the depth-16 and depth-32 passes, of CU 2 (palette mode) and CU 5 (residual mode). A copy of the RTL whose ``west_stage`` takes a stray group in cycles 387 to 908 of a full CU fails the run on the top's assertion of an in-line and a read-back group in one cycle, at cycle 400 of CU 2. With the assertions ignored it still fails on RESIDUAL words 0 and 1 of CU 5, which the taken groups overwrite.
   * - D4
     - ``rst_core_n`` asserted in the in-line, depth-16 and depth-32 passes, then the first CU after it. The reset leaves both originals halves, the index store and the node store partly written.
     - no fault
     - Every register that steers a pass resets. The slot counter restarts at its hold value 2,047, outside every pass window, the first CU is even and its predictor is empty. That CU reads only words that it wrote itself: its own half before 387, the other half by 647, the index store by 908 and node words before the chain reads them. A cut in either pass leaves the first CU after it with the same output as after any other cut.
     - ``test=core_reset`` cuts the in-line pass (cycle 300 of CU 0 of ``parity``, cycle 129 of CU 1 of ``workload``) and plays ``after_reset`` after every cut. The locked bench cuts only before cycle 384 or after 1,256 of a CU, so ``scripts/reset_in_pass.sh`` builds a copy of it in which only the parity cuts of ``test=core_reset`` are moved, to slot cycles 387, 500, 647, 648, 800 and 908 of CU 0, 390 and 905 of CU 1, 600 of short CU 2 and 700 of short CU 5. Each cut is followed by ``after_reset``, and a monitor beside the bench reads the slot cycle of every cut and fails on a read-back access between a core reset and the next header. On the RTL of 81cb55a and the cases of 83e4522 it passes (0 bench errors, 0 east mismatches, 67 s with the build at four threads). With the slot counter left out of the reset (``--fault``) the monitor sees two read-back cycles after 8 of the 10 cuts and the script fails, although the bench alone passes, because the stray group changes no east word. The script is one of the own checks.
   * - D5
     - ERROR_LIMIT or PALETTE_CAP written so that it is served between the in-line pass and the depth-16 pass, or between a CU's header and its depth-32 pass.
     - no fault
     - The engine takes the limit and the cap from the shadows, which are loaded only at an accepted header. Headers are at least 1,536 cycles apart, and the depth-32 pass ends at 908.
     - ``test=palette``: PALETTE_CAP 0x1F written at cycle 400 of CU 4 is served in its depth-16 pass. A mutant that takes the limit and the cap from the live registers changes the message of CU 4 and fails the run. ``test=core_reset``: ERROR_LIMIT 8 written at cycle 700 of CU 10 of ``parity``, a single 32x32 leaf under the limit 40, is served in its depth-32 pass by cycle 780 (group 130). Its last quadrant holds its colors moved by 15 to 18, which a live limit makes new colors of the 32x32 node. The run passed with that mutant before CU 10 was added. It now fails on CU 10 alone, which the mutant splits (LAST_DECISION 0x098a for 0x018a, 54 east words mismatched), and so it does with the live limit and cap taken in the depth-32 pass only. The writes at cycle 700 of CUs 3 and 6 still leave their CUs unchanged. ``pal_cluster`` takes the cap at a node's first group, so a cap write served in the depth-32 pass cannot change the 32x32 node even when taken live.
   * - D6
     - The next CU at the earliest legal header (1,536) and later, against the previous CU's escape phase and its own passes, with the previous CU short, in residual mode or followed by a dropped header.
     - no fault
     - The escape phase reads its own half from cycle 1,520 up to 1,775 at the latest (cycle 239 of a next CU at 1,536). The next CU writes that half first in its depth-16 pass from its cycle 392, and writes the other half in line. A short or residual-mode CU has no escape phase, and a dropped header does not flip the parity (D3).
     - ``test=palette``: the escape phase of CU 1 reads the odd half until cycle 239 of CU 2, which writes the even half in line. ``test=core_reset`` plays ``parity`` whole, where CUs 3 and 6 follow the short CUs 2 and 5 and end in escape phases of both parities.
   * - D7
     - The index store written by depth (low macro in the depth-16 pass, high macro in the depth-32 pass) against the east reads, and the single node drain against the predictor and the east reads.
     - no fault
     - The index writes end at 647 and 908, and the reads run from 1,257 to 1,512, before the next CU's first write at its cycle 392. The drain ends by 918 (652 for a short CU), and the east reads start at 1,257. The predictor prefetches the next node's words and writes back its results while a node scans, so a drain never delays a node start.
     - Assertions of the top and of ``node_store`` in every bench run. 16x16 leaves, whose indices span both macros, in CU 7 of ``parity`` (``test=core_reset``).
   * - D8
     - The first CU after a core reset, or a CU after more than 2,047 cycles without a header. ``pal_readback`` works from the slot counter alone, so a counter that restarted at 0 or wrapped would run passes and a decision without a CU.
     - no fault
     - ``west_stage`` resets the counter to 2,047 and holds it there. The first header after a reset is accepted whatever its timing.
     - ``test=reg_access``: 19 us after power-up without a header, with the east checker armed. ``test=reg_reset``: about 11,600 cycles without a header after CU 19 of ``palette``, with no east word. ``test=core_reset`` plays ``after_reset`` after every cut.

After derivative 1.1
--------------------

The derivative's build was read once more against its own measured chain
timing. The row below is the one fault found, with its test.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or why there is none
     - covered by
   * - E1
     - ``salmon_pal`` at ``COLUMNS`` = 13, 15 or 16. The parameter accepted 8 to 16, but the specification's chain timing table shows the single engine ending the chain of palette CU 0x23 at 1,257, 1,275 and 1,258, after ``pal_decide`` needs the 32x32 rate at 1,251. Such a build synthesizes without a message and fails only in simulation, on that CU.
     - serious at those widths, none at the chosen 8
     - ``salmon_pal`` stops elaboration with a message that names the supported widths, 8 to 12 and 14, where the table, measured again on the slowest chain that the node count allows, shows the chain ending by 1,245 (cea03b9 starts a node in the result cycle of an 8x8 node). The two-engine fallback is not built. The specification, the interface and the README state the supported widths. The requirements accept 8 to 16, so 13, 15 and 16 stay a listed miss against them, although the chain at 13 now ends at 1,245 as well.
     - Elaboration by ``read_slang`` of the RTL with ``-G COLUMNS`` at 7, 8, 12, 13, 14, 15, 16 and 17: the message stops 7, 13, 15, 16 and 17, and the others elaborate. Synthesis at 8 gives a netlist byte-identical to release11c's.

Floorplan 1.3
-------------

Release 1.3 changes the floorplan from the traffic between the units and
the macros. The requirements and the new Floorplan section went to one
reviewer with no part in it, who worked the cases below by hand against
them and the kit's LEF files: the buses across the corridors and over the
macros on the allowed layers, the pin edge of every macro against its
users, the fields where they meet, the hold buffers at the macro pins and
the section's own figures. No run was made for the review. Each row gives
the failing case, the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or why there is none
     - covered by
   * - F1
     - The north macros flush with the core's top edge (126.90 um) put the M4 pins of the four banks and the node store 0.012 um off the track grid, since the core height (231 steps of 0.54 um) is not a whole number of M4 pitches. The section claimed both flush and on track.
     - minor
     - The floorplan stage already sets the north macros down to the track below the edge, 0.036 um under it, which the floorplan check takes as flush (0.05 um). The section now says so.
     - The floorplan check on release13's placement (every macro flush within 0.05 um). Release13's detailed route and DRC.
   * - F2
     - Predictor banks 0 and 3 face away from ``pal_predictor``, bank 0 into the west field and bank 3 into the east strip. Each of their nets runs about 42 um round its column, and the predictor's bank nets grow from 9,552 to 14,099 um (longest 116.9 to 205.2 um).
     - moderate
     - Not changed in 1.3. Bank 3 has no other place, since a second bank in column 4 leaves no corridor. Bank 0 fits over the index pair in column 3 (105.6 um stack), which needs another floorplan run. The section states the cost.
     - Release13's sign-off timing at SS and FF, which times the bank paths; the interface table from release13's placement.
   * - F3
     - The interface table shows units outside the fields that the section gives them. The 201 nets from ``west_stage`` to ``act_cost`` total 3,956 um with the longest at 64.1 um, which the described placement (``act_cost`` from x 149.6 um) cannot give. The 290 engine to node store nets average 6.8 um. ``east_format`` sits outside the east strip that was sized for it, and its 145 east outputs cross the residuals' columns.
     - moderate
     - The section now says where the boundary registers stand: ``west_stage``'s group registers in the predictor field and the node drain's registers among the engine's cells, so the long wires lie inside those units. Only the engine's place is checked, as the section states. The east outputs' budget is timed at sign-off.
     - The interface table (``scripts/interface_traffic.tcl``) on release13's placement; sign-off's port budget timing of ``east_*`` on release13.
   * - F4
     - The Pins subsection gave release 1.0's spans, y 139.7 um on a die 129.06 um high, and said ``core_clk`` ends the north row near the middle of the flops. In release13 it ends at x 54.2 um, and the flops' centre is at x 136 um.
     - moderate
     - The table gives release13's spans and the text the pin's place. The clock pin stays at the row's end. Its distance to the tree's root is taken up by the tree's delay buffers.
     - Release13's floorplan database; the tree stage's port register report and sign-off timing.
   * - F5
     - "About five a pin" over the 1,002 macro inputs means about 5,000 hold buffers at the macro pins, while fp13d's tree stage put 417 in chains that end at a macro pin. The units named for the growth in hold buffers added up to +576 of the +1,194.
     - minor
     - The section gives release13's measured figure (450 at the macro pins, 7,618 in all) and names the units with the largest changes as such. The 4 um pin channels stay, sized for up to five a pin.
     - Release13's tree stage database, counted by chain end.
   * - F6
     - The fields are not all at the stated 46%. The ``act_cost`` field's sizing leaves out the pin channel of ``u_index_low``, which faces east into it (47.8%), and the east strip ends at 48.7% after the grid steps.
     - minor
     - The section gives every field's fill. All stay under the stage's 50% stop, and placement runs at a density target of 0.55.
     - Release13's floorplan and placement.
   * - F7
     - The section said every unit is seated in the middle fifth of its field, and also that the engine's seats take the east end of the west field (x 12.78 to 53.18 um).
     - minor
     - The section now says that the west field is split for the seats, the engine taking the east end.
     - Text only.
   * - F8
     - No fault. Outline and die (258.12 x 129.06 um, 52.0%), macro area (8,467 um2), column positions on the 0.432 um grid and corridors of 19.14 and 40.74 um. Crossings of columns 1 and 2 (876 to 1,092 nets against 1,850 tracks after the router's derating), column 3 (659 against 2,295) and columns 4 and 5 (557 against 1,850). Pin channels at five buffers a pin fill 15% to 52%. The other macros face their users. The engine share (95.8%, 96.3%) against 90%.
     - no fault
     - None needed.
     - Release13's global route (no overflow) and detailed route.

The tree stage of the first release run on the new floorplan showed one
more fault, which the review had not named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or why there is none
     - covered by
   * - F9
     - The west edge's input port registers (``u_west.pix_q``) came 51 to 61 ps after core_clk's mean arrival at SS, and 68.3 ps at FF, against the specification's 30 ps. The tree put their branch buffer east of the originals' columns, which stand next to the west field, and the port register loop had no remedy for a late leaf that already had the strongest buffer.
     - serious
     - Such leaves are fed through new buffers of at most six leaves from the nearer of the two ancestors above their parent (run tree13). The tree stage then ends at -24.0 to +25.4 ps at SS and -13.6 to +21.7 ps at FF.
     - The tree stage's port register report and ``scripts/port_registers.tcl`` on release13; sign-off's port skew.

Spare cells
-----------

Release 1.4 adds spare cells to the base for changes made in metal only.
The requirements, the specification with its new Spare cells section and
the flow plan went to one reviewer with no part in the plan, who worked the
cases below against them. No code or layout was read and no run was made
for the review. The rows give each finding as the reviewer stated it, the
change to the plan, and the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or why there is none
     - covered by
   * - S1
     - A new ``core_clk`` register fed from a flop on another leaf, or a spare flop relinked into a chain with SI straight from a neighbour's output. The groups had no cell for hold, and a metal-only change cannot add one, while the base needed 6,943 functional and 675 shift hold buffers.
     - serious
     - Each group holds two ``BUFx2``, the cell of the design's own hold repair.
     - The spare check counts them in every group. Hold on a spare flop fed from another leaf is measured in runs/eco14.rst.
   * - S2
     - A relinked scan flop with SE still tied low captures D in shift, which breaks the chain.
     - serious
     - The section now says that SE leaves its tie for the nearest branch of ``scan_en``, and that a ``core_clk`` flop goes ahead of a chain's lockup latch.
     - Text. No relink was rehearsed; runs/eco14.rst lists it as open.
   * - S3
     - Signing off a functional change: where the RTL and testbench change lands, which netlist equivalence proves against, what frozen ``logic`` admits, and whether the own checks run on the changed database.
     - serious
     - The section now says that the resynthesised netlist becomes ``files.synth``, that ``logic`` leaves ``[frozen]`` for a functional change, that constraints change with it, and that the own checks run on the changed database.
     - Release14's equivalence proves the base with 160 spare flops that have no RTL counterpart. The rehearsal (runs/eco14.rst) runs the metal configuration whole. A functional change is the next job's.
   * - S4
     - A 30-cell change at the register port, in the north-west corner, or at a field's edge. A 32 um diamond holds about four groups only inside a field, and a four-bit field of about 34 cells runs out of inverters and muxes first.
     - moderate
     - Groups hold four inverters and two muxes. The section gives the edge and corner counts.
     - Release14's record gives the spares of each kind within 25, 32 and 50 um of the register port.
   * - S5
     - A new register-port field's write path is a crossing from ``reg_clk`` to ``core_clk``, and a bounded crossing needs its constraint. A true ``reg_clk`` flop moves its clock pin to a ``reg_clk`` leaf.
     - moderate
     - The section now says that a crossing carried by the change uses the design's schemes, with spare flops for a synchronizer, and that its constraint changes with it.
     - Text. The next job's sign-off crossings check.
   * - S6
     - Spare flops in the column gaps are the only clock sinks there.
     - minor
     - The tree is built without the spare flops, and each joins the leaf nearest to it afterwards (S14), so no leaf serves spares alone.
     - Release14's sign-off clock checks.
   * - S7
     - A new status bit with read-back. If a read-data bit is constant in every register, synthesis may have left a tie to cut.
     - minor
     - None in the plan. The change finds its read-data bit in the netlist.
     - The next job.
   * - S8
     - A new register with a core reset: the ``AND2`` on D taps the nearest branch of the synchronized reset.
     - no fault
     - None needed.
     - The group mix.
   * - S9
     - A tie removed in metal. The tie nets are dont_touch, and the table did not say which ties the complex gates use; one tie might carry 18 inputs.
     - minor
     - The table gives every cell's tie, at 14, 14 and 16 inputs. The stage lifts dont_touch from a tie net only while it frees the input.
     - The spare check's tie items, with at most 16 inputs a tie.
   * - S10
     - A long net re-driven with the group's buffers.
     - no fault
     - None needed.
     - The rehearsal (runs/eco14.rst).
   * - S11
     - An antenna fault on a rerouted net can only be mended by routing, and the free layers M1 to M7 include the power grid's rails and straps, so the frozen check does not hold the grid there.
     - minor
     - None. Sign-off's grid, IR and antenna checks judge the changed layout.
     - The rehearsal's sign-off.
   * - S12
     - Power and drop with the spares in.
     - no fault
     - None needed.
     - Release14's power and IR checks.
   * - S13
     - The flow plan did not say which database CI's spare check reads.
     - minor
     - The plan now says it: CI's legalized global placement, with the same groups.
     - ``make test``.

The first runs of the tree stage on the base with spares showed one more
fault, which the review had not named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or why there is none
     - covered by
   * - S14
     - Built with the spare flops as sinks, the tree clocked the west input port registers up to 81 ps after core_clk's mean at SS before the port register rounds, and up to +49.2 ps at SS and +49.5 ps at FF after them, against the specification's 30 ps.
     - serious
     - The spare flops leave the clock net while the tree is built and join their nearest leaf after it. The tree stage then ends at -23.1 to +28.2 ps at SS, and at -15.1 to +34.7 ps at FF on its own estimate of the clock wires. Feeding the late leaves again from higher up the tree overshot to -51.0 ps at SS, a third ancestor level changed nothing, and keeping groups out of the west pin channel changed nothing either (runs in release14a's record). Routed and extracted, the west registers are at most +25.8 ps at FF. On release14a two SRAM read registers at scan chain ends instead came 34.4 ps early at SS once routed, after the global route stage's clock sink repair had given their leaf a stronger buffer, and the ECO now gives port registers more than 25 ps early a clock buffer of their own (39f796c).
     - ``scripts/port_registers.tcl`` on release14's final database, at SS, TT and FF; the tree stage's port register report.
   * - S15
     - Spare flops joined to the leaf nearest to them can land on a net that also drives buffers, and the global route stage moves such registers to a leaf. On release14a one leaf collected 20 registers and 12 spare flops over 67 by 92 um at the east edge. The ECO's one clock buffer for them left 126 ps of clock slew at sign-off (a ``BUFx4``, stacked twice) and then 141 ps (a ``BUFx12f``), against 60 ps.
     - serious
     - The ECO splits a leaf's slow pins into groups of at most six by their spread, each with its own buffer (69e6ebc). Joining spare flops to pure leaves only, in the tree stage, was not tried, since it reruns the flow from the tree.
     - Release14a's third pass and release14, with their sign-off clock checks.
