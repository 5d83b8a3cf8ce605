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
     - Open. Three attempts at the tree stage missed it, the last because the SRAM read registers at the chain ends sit behind a tree net with 173 ps of slew. A tree rebuilt with half the buffer distance spread them as widely, and repeaters on the upper tree nets are the next step.
     - Own port register check on the final database, which fails. Listed on the sign-off pending list.
   * - L3
     - The net capacitance target asks for the estimate within 10% of extracted for 90% of routed nets over 30 um. The set-up's per-layer RC on the global routes reaches 53.4% of 7,583 nets (M5 31.3%).
     - serious
     - Open. The global routes match the routed wires, but coupling (57% of a net's capacitance) varies from net to net. Pricing each wire GCell by GCell from the kit's extraction rules (``flow/lib/net_estimate.tcl``) reaches 60.5% of 7,577 nets. The correlation report gives the figures per layer.
     - Own net capacitance check on release1's global route and final databases, which fails. Listed on the sign-off pending list.
   * - L4
     - On run10, ECO round 2 was to lift the functional hold WNS of +4.6 ps to the 5 ps goal. Its five hold buffers lifted the endpoints that it saw under 5 ps, while ``u_decide.satd_rgb_local[9]``, left at 5.1 ps, read 4.6 ps after extraction. Sign-off read +3.28 ps at FF, and the ECO had read the hold of ``u_act_cost.g_plane[0].sum23[1][5]`` 5.1 ps better at FF, because its FF view had lost the FF-only timing groups of some RVT cells (STA-1111).
     - minor: hold is met at sign-off
     - The functional ECO rounds repair hold to 7 ps for the 5 ps goal, and the ECO and finish stages read the FF libraries first. On release1 the last functional round read +7.0 ps, the final report +6.9 ps at FF and sign-off +6.63 ps in func at FF. Closed for func. The worst hold is now +3.49 ps in shift at FF, which the shift round read as +14.3 ps from its one reference pin for both corners.
     - Sign-off's hold check on release1.
