Salmon-PAL integration notes
============================

Salmon-PAL is the palette and ACT mode-decision engine of the encode pipe.
One copy sits in each pipe, between the prediction stage on its west edge
and the transform and entropy stage on its east edge. It is one flat hard
block on ASAP7, 258.12 x 129.06 um, with two asynchronous clocks, 11 SRAM
macros and its own power mesh up to M9. This is release 1.4 (commit
39f796c), derivative 1.1's design, which has one palette engine where
release 1.0 had three, on a die 20.5% smaller. Release 1.3 changed only
the floorplan inside the same outline, ports and pin edges, and release
1.4 adds spare cells inside it.
These notes give the views that the chip receives, what the chip must
provide and what it can rely on.
The ports and the register map are in the Salmon-PAL interface, and the
function and the schedule are in the Salmon-PAL specification.

Figures marked release14 come from the release run of 1.4,
``make signoff`` in a fresh clone: its final database, its hand-off views
and their read-back, its sign-off and its own checks, all at commit
39f796c in one run. ``scripts/integration_figures.py`` reads every such
figure from a build folder, and fails when one is missing.

A few checks were made only on older runs and keep their marks. Release11c
is the derivative's release run of 1.1, whose clock tree, routing, finish,
hand-off and sign-off ran at commit c3aced0. Run10 is a run of release 1.0
at commit 232a2ac.

Hand-off views
--------------

``make handoff`` gathers the views of the final database into
``build/salmon_pal/handoff/`` and reads them back as a top would. ``make
signoff`` builds them as one of its steps. The finish stage writes every
view from ``6_final.odb`` and its extraction.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - view
     - file
     - content
   * - GDS
     - ``salmon_pal.gds``
     - streamed by KLayout from the final DEF and the kit's cell GDS. The
       stream's layer map is left empty. The layer numbers come from the
       technology file, a run-time copy of the platform's ``asap7.lyt``
       (``6_final.lyt``, with its LEF paths made relative to the DEF's
       folder). The fakeram macros are empty cells, since the kit has no
       layout for them, and the chip's GDS merge must allow for that.
   * - LEF
     - ``salmon_pal.lef``
     - abstract, class BLOCK. Signal pins on M4 to M7 at the edges, M1 to
       M8 obstructed over the whole block, ``VDD`` and ``VSS`` on the M9
       straps.
   * - Liberty
     - ``salmon_pal_SS.lib``, ``salmon_pal_TT.lib``, ``salmon_pal_FF.lib``
     - functional mode, one corner per file, each written in a session with
       only that corner loaded. ``VDD`` and ``VSS`` are supply pins.
   * - netlist
     - ``salmon_pal.v``
     - flat, filler and tap cells left out (release14: 65,636 instances,
       the 11 macros included)
   * - SPEF
     - ``salmon_pal.spef``
     - one extraction, for every corner (see below)
   * - SDC
     - ``salmon_pal_func.sdc``, ``salmon_pal_shift.sdc``
     - the block's constraints of each mode, with the port delays
       referenced to the register nearest the mean clock arrival
   * - scan
     - ``scan_chains.txt``
     - the order of the 16 chains

The kit's extraction rules (``rcx_patterns.rules``) hold a single density
model, so ASAP7 has one RC corner. There is no slow or fast SPEF to give.
The one extraction serves SS, TT and FF, in the flow and at sign-off alike.
The sign-off run of release14 wrote its SS, TT and FF parasitics from
the same rules, and they equal ``6_final.spef`` apart from the date line.

The read-back (``scripts/handoff_readback.tcl``) reads the LEF, each
Liberty view and a top netlist that holds the block in OpenROAD, links the
netlist view against the kit's LEF and Liberty, and times the block flat in
OpenSTA from the netlist and the SPEF at SS and FF. It fails when the port
names and directions of the netlist, the LEF and the views differ, when a
pin, an obstruction or a supply pin is out of place, or when a port's
figure through a Liberty view differs from the flat figure by more than
5 ps. Its report is ``handoff/readback.rpt``. On release14 it passed,
with 1,544 port figures of the SS and FF views within 5.0 ps, and gave
these worst differences (ps):

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - port group
     - figure
     - SS
     - FF
     - note
   * - west inputs
     - setup, hold
     - 0.0, 0.0
     - 0.0, 0.0
     -
   * - north inputs
     - setup, hold
     - 0.0, 0.0
     - 0.0, 0.0
     -
   * - scan inputs
     - setup, hold
     - 0.0, 0.0
     - 0.0, 0.0
     -
   * - east outputs
     - clock-to-output
     - -0.5
     - -0.5
     -
   * - north outputs
     - clock-to-output
     - -0.6
     - -0.5
     -
   * - scan outputs
     - clock-to-output
     - -0.6
     - -0.5
     -
   * - all outputs
     - earliest output
     - up to +27.8
     - up to +13.8
     - known, see below
   * - resets
     - setup
     - +296.8
     - +176.3
     - known, see below

With the slow view read in place of the fast one (``FAULT=1``) on
release11c's views, the check failed in nine port groups, by up to
260.5 ps (``scan_out[14]``). On release 1.0's run10 an FF view written
with the kit's driving cell on the clock ports failed it by up to 11 ps.
That fault has not been run on the derivative, and neither fault was run
again on release14.

Pins and layers
---------------

Positions are pin centres along the edge, from the south-west corner, in
um (release14).
Each group alternates between its two layers.

.. list-table::
   :header-rows: 1
   :widths: 10 40 16 34

   * - edge
     - pins, in order
     - layers
     - position
   * - west
     - ``west_pix[191:0]``, ``west_pix_valid``, ``west_hdr[31:0]``,
       ``west_hdr_valid``
     - M4, M6
     - 5.0 to 124.0, from the south, so bit 0 of each bus is at its north
       end
   * - east
     - ``east_data[127:0]``, ``east_side[15:0]``, ``east_valid``
     - M4, M6
     - 5.0 to 124.0, from the south, so bit 0 of each bus is at its north
       end
   * - north
     - ``reg_req``, ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``, ``rst_reg_n``, ``reg_clk``,
       ``rst_core_n``, ``core_clk``
     - M5, M7
     - 40.1 to 54.2, from the west
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - M5, M7
     - 27.5 to 54.2, from the west

Signals of the block use M1 to M7, and its own power mesh uses M7, M8 and
M9, so the chip routes no signal over the block. The LEF obstructs M1 to M8
whole. M9 carries only the supply pins, and the chip's M9 straps over the
block must land on them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - frequency
     - clocks
   * - ``core_clk``
     - 1.0 GHz
     - every register except the reg_clk side of the register port
   * - ``reg_clk``
     - 100 MHz
     - the reg_clk side of the register port and its reset synchronizer
       (release14: 89 registers, 87 of them scan flops)

The two clocks are asynchronous, and no phase relation between them is
needed. The block has no generated clocks, and its clock gates are inside
the units. The register port needs a ``reg_clk`` period of at least four
``core_clk`` periods, as derived in the Salmon-PAL specification, section
Clocking, resets and test. The testbench runs only the ratio of 10.

The chip balances its clock tree to the block's insertion delay, from an
ideal edge at the block's pin to the mean arrival at its registers (clock
gates and lockup latches left out). The port budgets below count from that
mean. Release14, from the read-back's flat timing:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - clock
     - SS: mean (range)
     - FF: mean (range)
   * - ``core_clk``
     - 277.0 ps (228.9 to 368.2)
     - 174.1 ps (145.0 to 245.1)
   * - ``reg_clk``
     - 299.1 ps (294.0 to 301.6)
     - 176.4 ps (172.0 to 178.8)

Release14's sign-off reads the same means with a BUFx4 driving the clock
pin, which adds its own delay: 290.0 and 179.8 ps for ``core_clk``, 310.7
and 181.3 ps for ``reg_clk``.

Port timing
-----------

The budgets are those of the block's constraints, counted from the mean
clock arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 14 46 12 28

   * - interface
     - ports
     - clock
     - budget (max, min)
   * - west
     - ``west_hdr_valid``, ``west_hdr``, ``west_pix_valid``, ``west_pix``
     - core_clk
     - input delay 400 ps, 0
   * - east
     - ``east_valid``, ``east_data``, ``east_side``
     - core_clk
     - output delay 500 ps, 0
   * - north
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - reg_clk
     - input delay 4.0 ns, 0
   * - north
     - ``reg_ack``, ``reg_rdata``
     - reg_clk
     - output delay 4.0 ns, 0
   * - scan, functional use
     - ``scan_in``, ``scan_out``
     - core_clk
     - 400 ps in, 500 ps out

* The block assumes a BUFx4 driver on every input and a 10 fF load on every
  output, with a setup uncertainty of 30 ps and a hold uncertainty of 8 ps.
* The specification holds the registers on port paths within 30 ps of the
  mean arrival, and the clock tree stage reports their spread. Release14
  meets this at SS, TT and FF for all 373 ``core_clk`` and 79 ``reg_clk``
  port registers. The furthest is 25.8 ps late at FF (``core_clk``), and
  the figures below include that spread.
* West and east traffic is valid-only, with no backpressure. The east
  outputs come straight from registers, and ``east_data`` and ``east_side``
  are zero while ``east_valid`` is low. 23 bits of ``west_hdr`` (9 to 31)
  are not read.
* The requester drives the north inputs from ``reg_clk``, and ``reg_ack``
  and ``reg_rdata`` come from ``reg_clk`` registers.

As built, from an ideal clock edge at the block's pin with a 10 fF load
and no derate, release14 gives these figures (ps), from the read-back's
flat timing of the hand-off netlist and SPEF. A negative setup means that
data may arrive after the edge at the pin.

.. list-table::
   :header-rows: 1
   :widths: 18 18 32 32

   * - group
     - figure
     - SS
     - FF
   * - west
     - setup, hold
     - -69.1 to 11.3, 44.2 to 112.0
     - -85.5 to -53.3, 81.0 to 111.5
   * - north in
     - setup, hold
     - -153.8 to -115.9, 154.2 to 191.9
     - -106.8 to -89.4, 110.1 to 126.6
   * - scan in
     - setup, hold
     - -150.9 to -14.5, 68.1 to 217.7
     - -108.4 to -16.6, 46.3 to 135.6
   * - east
     - clock-to-output
     - 396.7 to 632.2
     - 232.1 to 347.6
   * - north out
     - clock-to-output
     - 449.1 to 517.0
     - 251.7 to 279.4
   * - scan out
     - clock-to-output
     - 432.3 to 704.4
     - 251.8 to 407.6
   * - resets
     - path to the synchronizers
     - 281.3 to 434.9
     - 138.0 to 202.4

Using the Liberty views
-----------------------

Each view holds, per input, one setup and one hold value against the
clock pin, and per output one clock-to-output table over the load. These
agree with the flat figures within 1 ps (release14: 0.6 ps), but some
properties of the model must be allowed for at the chip:

* The views carry no derate. The block's 5% (10% on the macros) moves its
  own port figures by up to 28.0 ps at SS and 16.3 ps at FF on inputs, and
  by up to 35.2 and 20.4 ps on outputs (release14). The chip adds this as
  margin, or times the block flat.
* The views hold the late clock-to-output only, and use it for hold too.
  On release14 the earliest output is up to 27.8 ps (SS) and 13.8 ps (FF)
  sooner on the east and scan outputs, and 17.1 and 7.6 ps on the north
  outputs, so the chip's hold at a receiving register must keep that
  margin.
* The arcs assume an ideal clock edge at the pin. The views are written
  without a driving cell on purpose, since it would be counted into every
  arc and then again by the chip's own buffer.
* The reset arcs are not the block's bound. The block bounds each reset
  from its pin to the synchronizer's clear pins, without clock latency, to
  one ``core_clk`` cycle, and the model turns that into a setup arc that
  counts the latency. On release14 it reads 296.8 ps (SS) and 176.3 ps
  (FF) more lenient than the bound. The chip bounds the resets itself. The
  block's own share is in the table above, so 565.1 ps at SS remain for the
  path up to the pin.
* The views cover functional mode, with ``test_mode`` and ``scan_en`` low.
  Shift is timed flat, from the netlist, the SPEF and the shift SDC.
* The shift SDC holds the SE pins of the seven clock gates at 0 by case
  analysis. With ``test_mode`` high they are at 1, and OpenSTA passes no
  rising edge through such a gate, so it would leave the gated registers
  unclocked and count the port budgets from the ungated registers alone.
  The chip's shift constraints must keep these leaf-pin cases.

Flat timing in OpenSTA reads ``salmon_pal.v`` after the chip's netlist and
``salmon_pal.spef`` with ``read_spef -path`` for each copy.

Resets
------

Each clock domain has its own active-low reset, ``rst_core_n`` for
``core_clk`` and ``rst_reg_n`` for ``reg_clk``. Either can be asserted
alone. Both are asserted asynchronously and released through a
two-stage synchronizer on their own clock, so a domain leaves reset on the
second or third edge of its clock after the pin rises. The clock must be
running at that point.

* ``rst_core_n`` must stay low for at least 4 ``reg_clk`` cycles and 16
  ``core_clk`` cycles, with both clocks running. The core registers take a
  synchronous reset, and the clock gates are held open during the reset so
  that every gated register gets clock edges. The reg_clk side learns of the
  core reset through a synchronizer of its own.
* The specification sets no minimum length for ``rst_reg_n``.
* ``rst_reg_n`` may fall in the middle of an access. The access then
  completes in the core with the command taken before the reset, or not at
  all (the Salmon-PAL specification, section Clocking, resets and test).

A core reset alone (the Salmon-PAL specification, section Reset):

* Every CU in progress is abandoned, ``east_valid`` stays low during the
  reset, and no partial message is finished after it.
* West traffic is ignored during the reset. The first header after it is
  accepted whatever its timing, and the predictor starts empty.
* All registers return to their reset values, so STATUS and CU_COUNT read
  zero and software must program the block again.
* ``reg_ack`` is low from the third ``reg_clk`` edge after ``rst_core_n``
  falls. An access whose acknowledge the reg_clk side had taken before the
  reset cleared it is not executed again and completes with its result from
  before the reset, even when ``reg_ack`` rises after the reset, so such a
  write has been cleared. Any other access is executed once after the reset.
  An access acknowledged before the reset is not executed again, even when
  ``reg_req`` stays high across the reset.

A register clock reset alone:

* ``reg_ack`` is low and no request is forwarded to the core.
* An access already forwarded is completed by the core with the address,
  data and direction captured when it was forwarded, and is not
  acknowledged. Software cannot tell whether it was executed, so it should
  read back a register that it was writing.
* The first access after the reset is forwarded once the core has finished
  any earlier one.
* The core, its registers and the west and east traffic carry on.

Latency and throughput
----------------------

Cycle 0 of a CU is the cycle in which its accepted header is presented on
the west port, together with the CU's first group. The 256 groups arrive in
cycles 0 to 383, with gaps allowed.

* The first east word (HEADER) leaves in cycle 1,264 of every CU, whatever
  the data and the arrival pattern, so the pipe can schedule on it.
* In residual mode the 256 RESIDUAL words follow in cycles 1,265 to 1,520,
  one a cycle.
* In palette mode the words may have gaps and end before cycle 1,800.
* The block takes one CU per 1,536-cycle slot, so a header must come at
  least 1,536 cycles after the last accepted one. This is 1,024 pixels per
  1,536 ns, about 667 Mpixel/s.
* Messages never overlap on the east port, since the next CU's first word
  leaves at cycle 2,800 of the current one at the earliest.
* The east receiver must take a word in every cycle in which
  ``east_valid`` is high.

Errors and status
-----------------

A protocol error never moves the east schedule of an accepted CU. Each
error sets its own bit in STATUS.

.. list-table::
   :header-rows: 1
   :widths: 16 36 40 8

   * - error
     - condition
     - outcome
     - bit
   * - early header
     - a header less than 1,536 cycles after the last accepted header
     - the CU is dropped, with every group up to the next accepted header
     - 0
   * - stray group
     - a group when no CU is open (before any accepted header, after the
       256th group or after cycle 383)
     - the group is discarded
     - 1
   * - short CU
     - fewer than 256 groups by cycle 383
     - the missing groups are zero, and the CU is sent in residual mode
     - 2

* The bits are sticky and are cleared by writing a one or by a core reset.
  An event in cycle k sets its bit at the end of cycle k + 2, after a clear
  executed in that cycle.
* The block has no interrupt output, so software polls STATUS.
* A short CU also shows in its HEADER word (bit 10) and in LAST_DECISION.
* CU_COUNT counts accepted headers since the core reset, so comparing it
  with the headers sent shows how many CUs were dropped.

Register programming
--------------------

The registers sit in the ``core_clk`` domain and are reached through the
four-phase handshake on ``reg_clk``. With both resets released, ``reg_ack``
rises at most 8 ``reg_clk`` cycles after the first edge that sees
``reg_req`` high, and falls at most 2 cycles after the first edge that sees
it low. Every access is executed exactly once.

* CONTROL, ERROR_LIMIT, PALETTE_CAP and RATE_WEIGHTS are copied into
  shadow registers at the end of the cycle after each accepted header, and
  a CU uses its shadows. A write therefore applies from the next accepted
  header.
* The core executes a write before it raises the acknowledge, so a write
  acknowledged before a header is presented applies to that header's CU. A
  write executed in the cycle after the header's applies from the header
  after it.
* PALETTE_CAP is clamped to ``COLUMNS``, which software reads from IDENT
  bits 7:0.
* After a core reset every register holds its reset value again.

The map, the reset values and the field layout are in the Salmon-PAL
interface, section Registers.

Test
----

``test_mode`` is held high for the whole of a scan test and low in
functional use. In test mode the reset synchronizers are bypassed, so the
reset pins drive the registers' resets directly, and every clock gate is
open. ``scan_en`` selects shift.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - port
     - use
   * - ``test_mode``
     - high for the whole scan test, low in functional use
   * - ``scan_en``
     - high in shift, low in capture and in functional use
   * - ``scan_in[15:0]``
     - chain inputs, chain ``i`` from ``scan_in[i]`` to ``scan_out[i]``
   * - ``scan_out[15:0]``
     - chain outputs. In functional use they follow the last register of
       each chain and carry no meaning.

* The 16 chains are stitched after placement and balanced within 10%
  (release14: 544 to 545 flops each, 8,712 in all). ``scan_chains.txt``
  gives their order.
* Shift runs at 10 ns (100 MHz). ``core_clk`` and ``reg_clk`` must come
  from one tester source, because the shift constraints time both pins as
  one clock. Every input and output, the reset pins included, has a 4.0 ns
  budget against it. Release14's sign-off gives shift +4.79 ns of setup
  slack at SS and +12.55 ps (SS) and +6.86 ps (FF) of hold slack.
* The ``reg_clk`` registers sit at the end of one chain, behind a lockup
  latch that is open while ``core_clk`` is low.
* The four flops of the two reset synchronizers clear asynchronously and
  are not on the chains.

Power
-----

``VDD`` and ``VSS`` are pins on the block's M9 straps, 1.6 um wide at a
pitch of 21.6 um for each net, running north to south from 2.15 to
126.91 um (release14). There are 12 ``VDD`` straps, the first at 6.45 um
from the west edge, and 12 ``VSS`` straps, the first at 3.25 um. M8 holds
the block's
east to west straps under them. The chip feeds every M9 pin, since the
block's drop is computed with all of them fed.

The specification's limit is a static drop of 3% per rail. The drops of
the chip's grid up to the block's pins and of the block's own grid add, so
the limit is shared between the levels. At sign-off release14's block
used 1.46% on ``VDD`` and 1.44% on ``VSS``, at the workload's power, which
leaves the chip's grid 1.54% and 1.56% where the chip holds the sum to the
same 3%.

Estimates
---------

The kit's fakeram macros have one typical timing view and no layout. The
flow and sign-off use that view at every corner, with a derate of 10%, and
the specification's macro power (3.0 mW per 256x128, 2.0 mW per 256x64 and
1.2 mW per 128x64 and 256x32).

* The block's own slack at SS and FF rests on these views wherever a path
  starts or ends at a macro, so release14's sign-off slack (setup
  +16.00 ps at SS, hold +12.15 ps at SS and +6.86 ps at FF) is an estimate.
* The IR drop figures rest on the specification's macro power and are
  estimates.
* No port path starts or ends at a macro (checked in OpenSTA at FF on
  release11c's netlist view, over the 459 register pins at the far ends of
  the paths from and to every port), so the port figures, the Liberty views
  and the insertion delays above do not depend on the macro views. The
  check was not run again on release14.
