Salmon-PAL specification
========================

Salmon-PAL is the screen-content palette and adaptive color transform (ACT)
mode-decision engine of the encoder SoC. One copy sits in each encode pipe,
between the prediction stage (west) and the transform and entropy stage
(east). For every 32x32 coding unit (CU) it builds candidate palettes for
node sizes 32, 16 and 8, prices them against the HEVC palette predictor,
prices the residual in RGB and in YCgCo-R with a 4x4 Hadamard cost, and
sends east either the palette decision with its palettes and indices or the
residuals of the cheaper color domain.

The block is one flat level, ``salmon_pal``, on ASAP7 at 1.0 GHz, with 11
SRAM macros. The sizing parameter ``COLUMNS`` sets the palette compare
columns and the largest number of colors in a node. The block is built at
8 and supports 8 to 12 and 14, the widths at which its one palette engine
holds the predictor chain's schedule (Predictor chain timing). Other widths
stop at elaboration.

This is derivative 1.1. It keeps the function, ports, slot and latency of
release 1.0 (fcd282c), and replaces release 1.0's three palette engines,
one per depth, by one engine that serves the three depths in turn. Release
1.0 synthesized to 88,108 cells at ``COLUMNS`` = 8, and the derivative
to 54,132 at the same width, which is the width nearest the requirements'
50,000 cells (see Size).

The port list, the register map and what is seen at each port are given in
the Salmon-PAL interface description. This document gives the function,
the fixed schedule, the memories, the error outcomes and the reset
behaviour. The reference model follows it bit for bit.

Conventions
-----------

* A signal "in cycle k" is the value between rising edges k and k+1 of
  ``core_clk``. The block samples it at edge k+1.
* Cycle 0 of a CU is the cycle in which its accepted header is presented on
  the west port. All cycle numbers of the schedule count from there.
* A color is 24 bits, ``{R, G, B}`` with R in the top byte.
* SAD of two colors is ``|R1-R2| + |G1-G2| + |B1-B2|`` (0 to 765).

Data order
----------

A group is one row of four pixels of a 4x4 block. The 64 4x4 blocks of a CU
arrive in z-order, and the four rows of each block arrive top to bottom, so
group ``g`` (0 to 255) is row ``g % 4`` of block ``g / 4``. Pixel ``p`` (0 to
3) of a group is column ``p`` of the row, left to right.

Because of the z-order, the nodes of the quadtree are runs of consecutive
groups:

========  ==============  ====================  =================
depth     node size       groups of node ``k``  nodes in a CU
========  ==============  ====================  =================
8         8x8, 64 px      ``16k .. 16k+15``     16 (``k`` 0..15)
16        16x16, 256 px   ``64k .. 64k+63``     4 (``k`` 0..3)
32        32x32, 1024 px  ``0 .. 255``          1
========  ==============  ====================  =================

Inside a node the pixels are taken in arrival order: group by group, and
pixel 0 to 3 in each group.

Function
--------

Every accepted CU goes through the steps below. The register values used
are the shadow copies taken at the CU's header (see Registers).

Clustering
~~~~~~~~~~

Each node of each depth builds its own candidate palette ``P`` (a list of up
to ``cap`` colors, with an 8-bit count each), where ``cap`` is the palette
cap register (never above ``COLUMNS``) and ``limit`` the error limit
register. ``P`` is empty at the start of the node. For each pixel ``x`` in
order:

1. Find the smallest ``i`` with ``SAD(x, P[i]) <= limit``. If there is one,
   the pixel's index is ``i`` and ``count[i]`` is incremented, saturating at
   255.
2. Otherwise, if ``len(P) < cap``, the pixel's color is appended to ``P``
   with a count of 1, and the pixel's index is the new entry's position.
3. Otherwise the pixel is an escape. Its index is 31.

The node also counts its escapes and its runs. With the symbol of a pixel
being its index (31 for an escape), the run count is 1 for the node's
first pixel plus 1 for every later pixel whose symbol differs from the
previous pixel's symbol. The colors of one palette are distinct, because a
color is only appended when no entry lies within ``limit`` of it.

Predictor
~~~~~~~~~

The palette predictor is a list ``Q`` of at most 64 distinct colors. For a
node with palette ``P`` (``n`` entries) and input predictor ``Q``:

* The reuse flag of predictor entry ``i`` is set when ``Q[i]`` equals some
  ``P[j]`` exactly.
* The reused colors are the flagged ``Q[i]`` in predictor order; ``nreused``
  is their number.
* The new colors are the ``P[j]`` found nowhere in ``Q``, in palette
  (allocation) order; ``nnew`` is their number.
* The final palette is the reused colors followed by the new colors. The
  remap of palette entry ``j`` is its position in the final palette. Escapes
  keep index 31.
* The output predictor is the final palette followed by the unflagged
  entries of ``Q`` in their order, cut to 64 entries.

The rate of the node is

``rate = Wrun*runs + Wesc*escapes + Wnew*nnew + Wreuse*nreused``

with the four 8-bit weights of the rate weights register. A rate fits in 20
bits.

Quadtree and predictor chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``S`` be the CU's start predictor: empty when the header's predictor
reset flag is set, else the predictor left by the previous accepted CU
(empty after a core reset). The 21 nodes are priced in coding order, one at
a time:

.. code-block:: text

   img = S
   for quadrant q in 0..3:
       start = img
       t = start; cost8 = 0
       for k in 0..3:                       # 8x8 nodes 4q+k
           t, r = price(node8[4q+k], t); cost8 += r
       h, r16 = price(node16[q], start)
       if cost8 < r16: split16[q] = 1; img = t; costq[q] = cost8
       else:           split16[q] = 0; img = h; costq[q] = r16
   w, r32 = price(node32, S)
   split_cost = sum(costq)
   if split_cost < r32: split32 = 1; pal_cost = split_cost; pal_img = img
   else:                split32 = 0; pal_cost = r32;        pal_img = w

``price`` returns the output predictor and the rate of the node. The leaves
of the CU are the 32x32 node when ``split32`` is 0, else for each quadrant
in order either its four 8x8 nodes (``split16[q]`` = 1) or its 16x16 node.

ACT cost
~~~~~~~~

For every pixel the RGB residual is ``original - predicted`` per component
(9-bit two's complement). The YCgCo-R residual is taken from the RGB
residual ``(r, g, b)`` by lifting, with ``>>`` an arithmetic shift::

   co = r - b            (10 bits)
   t  = b + (co >> 1)
   cg = g - t            (10 bits)
   y  = t + (cg >> 1)    (9 bits)

For each 4x4 block and each of the six planes (r, g, b, y, cg, co) the 4x4
matrix ``X`` (row = group of the block, column = pixel) is transformed as
``H X H`` with the unnormalized Hadamard matrix ``H`` = ``[[1,1,1,1],
[1,-1,1,-1], [1,1,-1,-1], [1,-1,-1,1]]``, and the absolute values of the 16
coefficients are summed. ``satd_rgb`` is the sum over all 64 blocks of the
r, g and b planes, and ``satd_ycgco`` that of the y, cg and co planes. Both
fit in 25 bits.

Mode decision
~~~~~~~~~~~~~

* The residual domain is YCgCo when ACT is enabled and ``satd_ycgco <
  satd_rgb``, else RGB. The residual cost is the chosen domain's SATD.
* The CU is sent in palette mode when palette mode is enabled, the CU is not
  short (see Protocol errors), and either palette mode is forced or
  ``pal_cost`` is below the residual cost. Otherwise it is sent in residual
  mode.
* After a palette-mode CU the predictor is ``pal_img``. After a
  residual-mode CU it is ``S``: the CU leaves no trace in it.

East stream
-----------

Every accepted CU, and only an accepted CU, produces one east message. Its
first word is presented in cycle 1,264 of the CU, for every CU. Each word
carries ``east_side`` with the word kind in bits 2:0, a last-word flag in
bit 3, the CU tag in bits 11:4 and zero in bits 15:12. Unused data bits are
zero.

======  ==========  ==================================================
kind    name        content
======  ==========  ==================================================
0       HEADER      decision and costs (below)
1       RESIDUAL    one group's residuals in the chosen domain
2       REUSE       a leaf's predictor reuse flags
3       COLORS      a leaf's new colors with their counts
4       INDICES     a leaf's indices for one 4x4 block
5       ESCAPES     colors of escape pixels
======  ==========  ==================================================

HEADER word:

=========  =====================================================
bits       field
=========  =====================================================
7:0        CU tag
8          mode: 1 palette, 0 residual
9          domain: 1 YCgCo, 0 RGB
10         short: the CU was zero-filled
11         ``split32``
15:12      ``split16[3:0]``
35:16      ``pal_cost`` (all ones for a short CU)
60:36      ``satd_rgb``
85:61      ``satd_ycgco``
96:86      escapes in the CU's leaves (palette mode; else 0)
127:97     zero
=========  =====================================================

For a short CU the split fields are zero and ``pal_cost`` reads all ones,
since the chain is not run.

Residual mode: the HEADER word is followed in cycles 1,265 to 1,520 by 256
RESIDUAL words, group 0 to 255, one a cycle. Pixel ``p`` of an RGB word is
``{b, g, r}`` in bits ``27p+26 .. 27p`` (r lowest, 9 bits each). Pixel ``p``
of a YCgCo word is ``{co, cg, y}`` in bits ``29p+28 .. 29p`` (y 9 bits, cg
and co 10 bits).

Palette mode: the HEADER word is followed by, for each leaf in z-order:

1. REUSE: bits 63:0 the reuse flags (bit ``i`` for predictor entry ``i``),
   bits 70:64 the length of the leaf's input predictor, bits 75:71
   ``nreused``, bits 80:76 ``nnew``.
2. COLORS: ``ceil(nnew/4)`` words, new colors in allocation order, four to
   a word, entry ``e`` in bits ``32e+31 .. 32e`` as ``{count, color}``.
3. INDICES: one word per 4x4 block of the leaf, in z-order. The final index
   of the pixel in row ``r``, column ``p`` is in bits ``5(4r+p)+4 ..
   5(4r+p)`` (31 for an escape).

After the last leaf come ``ceil(nesc/5)`` ESCAPES words, with the colors of
all escape pixels of the leaves in arrival order, five to a word, entry
``e`` in bits ``24e+23 .. 24e``. Words of a palette message may have gaps
between them. The whole message ends before cycle 1,800.

The last word of every message has the last-word flag set. While
``east_valid`` is low, ``east_data`` and ``east_side`` are zero.

Schedule
--------

The block runs a fixed schedule from a slot counter that starts at each
accepted header. It fixes which unit owns each shared memory in each cycle,
so that the first east word leaves at the same cycle for every CU. Port
events (the header, the groups, the east words) count from the header at
the west port. Internal events count on the slot counter, which runs two
cycles behind the port because of the input registers, so a group
presented in cycle ``k`` is in the palette engine's input when the counter
reads ``k``.

=====================  ====================================================
cycle                  event
=====================  ====================================================
0                      accepted header; register shadows loaded
0 to 383               ingest window; the CU's 256 groups arrive, gaps allowed
at each group          originals and residuals written; Hadamard rows;
                       clustering at depth 8
from 29                predictor chain, node by node in coding order, each
                       node once it is in the node store
384                    a CU still short of groups is zero-filled from here
387 to 647             depth-16 pass, read back from the originals
648 to 908             depth-32 pass, read back from the originals
by 1,256               chain finished, decision final
1,257 to 1,512         palette mode: index store read, one group a cycle
1,264                  first east word (HEADER)
1,265 to 1,520         residual mode: RESIDUAL words
1,536                  earliest next header
before 1,800           last word of a palette message with escapes
=====================  ====================================================

Pass plan
~~~~~~~~~

One palette engine clusters the nodes of all three depths, one group a
cycle, in three passes. The depth-8 pass runs in line with arrival, since
the chain's first nodes need it early. After the ingest window the
depth-16 and depth-32 passes read the CU back from the originals, group 0
to 255, so every node still sees its groups in arrival order. The engine
takes three cycles from input to output, and each result is written in
its output cycle. The own half of the originals is the one of the CU's
parity.

.. list-table::
   :header-rows: 1
   :widths: 12 18 19 19 16 16

   * - cycles
     - engine
     - originals, own half
     - originals, other half
     - index store
     - node store
   * - 0 to 386
     - depth 8, groups as they arrive, up to 383
     - word ``g`` written three cycles after group ``g``
     - previous CU's escape phase, up to 260 at the latest
     - idle
     - 8x8 node words, predictor
   * - 387 to 647
     - depth 16, group ``g`` in ``389 + g``
     - group ``g`` read in ``387 + g``
     - word ``g`` written in ``392 + g``
     - low macro, word ``g`` written in ``392 + g``
     - 16x16 node words, predictor
   * - 648 to 908
     - depth 32, group ``g`` in ``650 + g``
     - word ``g`` written in ``653 + g``
     - group ``g`` read in ``648 + g``
     - high macro, word ``g`` written in ``653 + g``
     - 32x32 node words up to 918, predictor
   * - 909 to 1,256
     - idle
     - held
     - held
     - held
     - predictor
   * - 1,257 to 1,535
     - idle
     - escape phase (palette mode), on to 1,796 at the latest
     - held, then the next CU's in-line writes from its header
     - read up to 1,512 (palette mode)
     - east formatter reads

The depth-16 pass copies each word of the own half into the other half
with its results added, and the depth-32 pass copies it back with its own.
The escape flags of the read-back depths are therefore kept in the
originals words, and the own half ends with the pixels and the escape
flags of all three depths in release 1.0's layout, where the escape phase
reads them. The depth-16 index bits 19:12 do not fit the low index macro,
so they ride in the copy and reach the high macro in the depth-32 pass.
Memories gives the word layouts.

Each half is free when a pass needs it:

* The other half holds the previous CU's words until that CU's escape
  phase ends, at its load cycle 1,796 at the latest. That is cycle 260 of
  this CU at the earliest legal header, well before the depth-16 pass
  writes the half from cycle 392.
* The next CU writes this CU's other half, which is its own half, in line
  from its header. That is cycle 1,536 here at the earliest, after the
  passes have ended in cycle 908.
* The next CU's depth-16 pass writes this CU's own half from its cycle 392,
  which is cycle 1,928 here at the earliest, after this CU's escape phase.

A CU short of groups at cycle 384 is zero-filled in line from cycle 384,
so the engine may take fill groups up to cycle 639 and write them up to
642. Such a CU runs no read-back pass, because ``cu_short`` is set from
cycle 384, before the first pass read is decided. It is sent in residual
mode, so its index store words and escape flags are never read.

The engine ends one node at a time, at least 16 cycles apart, and a node
is in the node store eleven cycles after its last group's output. The
16x16 node of quadrant ``q`` has its last output in cycle ``455 + 64q`` and
is in the store from cycle ``466 + 64q``. The 32x32 node has its last
output in cycle 908 and is in the store from cycle 919. The register
shadows hold from the CU's header to the next accepted header, at least
1,536 cycles, so the error limit and the palette cap are the same in all
three passes.

The top and the node store assert the plan in simulation. An assertion
fails when:

* an in-line group and a read-back group meet at the engine's input,
* an originals half or the index store is written and read in one cycle,
* the escape phase reads in a read-back cycle, or between cycles 384 and
  1,256 of the CU that is running,
* a CU's in-line groups are not all written at the next header,
* the east formatter reads the residuals, the index store or the node
  store outside cycles 1,257 to 1,535,
* the node store sees two accesses in one cycle, or an east read while the
  drain or the predictor is active,
* a node ends while the drain still writes the previous one, or the drain
  is active at the next CU start.

Predictor chain timing
~~~~~~~~~~~~~~~~~~~~~~

The chain prices the 21 nodes in release 1.0's order: for each quadrant
its four 8x8 nodes and then its 16x16 node, and the 32x32 node last. A
node cannot start before its last group has been clustered and its palette
written to the node store. A node takes:

* one start cycle,
* up to 33 reads, two entries a word, with the head and the tail read
  apart, so a full predictor whose head is odd takes 33,
* three cycles of read latency, compare and update,
* the longer of the new-color walk, one cycle for each palette word
  (``W`` = ``COLUMNS/2`` rounded up), and the rate's last six steps, which
  start after the update,
* one result cycle.

That is at most ``38 + max(W, 6)`` cycles, 44 at ``COLUMNS`` = 8 to 12
and 45 at 13 and 14. After an 8x8 node no quadrant choice is pending, so
the next node starts in the result cycle and takes one cycle less. Each
quadrant choice adds three cycles after its 16x16 node.

The 8x8 nodes follow arrival, and in every legal arrival the chain has
priced the four 8x8 nodes of quadrant 0 before the 16x16 node of quadrant
0 is in the node store in cycle 466. Its palette prefetch starts it in
cycle ``470 + W``. From there the chain prices its last 17 nodes one after
another: five that do not follow an 8x8 node (that 16x16 node, the first
8x8 node of quadrants 1 to 3 and the 32x32 node) and twelve that do. So
the 32x32 result comes by cycle ``1,115 + W + 17 max(W, 6)``, which is
1,221 at 8, 1,223 at 12 and 1,241 at 14. ``pal_decide`` takes the 32x32
node's rate by cycle 1,251, which is a chain end by cycle 1,255, one cycle
inside the predictor's own check at 1,256.

``scripts/chain_timing.sh`` measures the chain's end with the locked
testbench and a monitor beside it, on the errors and palette runs with
cases generated at each width (run at ba9b1df). The last CU pair of the
palette case is the slowest chain by the count above: every node of its second CU from the
16x16 node of quadrant 0 on meets a full predictor with an odd head and
holds the cap's colors, all new. Rows 13, 15 and 16 were run on a copy of
the RTL with the width stop lifted.

============  ============  =======================  ====================
``COLUMNS``   latest legal  slowest chain, 32x32     latest chain end of
              arrival,      result and chain end     any CU
              chain end
============  ============  =======================  ====================
8             1,021         1,221, 1,225             1,225
9             1,022         1,222, 1,226             1,226
10            1,022         1,222, 1,226             1,226
11            1,023         1,223, 1,227             1,227
12            1,023         1,223, 1,227             1,227
13            1,024         1,241, 1,245             1,245
14            1,024         1,241, 1,245             1,245
15            1,025         1,259, 1,272             1,272
16            1,025         1,259, 1,272             1,272
============  ============  =======================  ====================

Other CUs of the palette case reach the same ends. The single engine
therefore holds the schedule at ``COLUMNS`` = 8, the chosen width, with 30
cycles to spare, at 9 to 12, and at 14 with 10. It misses at 15 and 16.
``salmon_pal`` stops elaboration at 13, 15 and 16 and outside 8 to 16,
with a message that names the supported widths. At 13 the chain holds as
at 14, but 13 is not a supported width. A build at 15 or 16 would need the
fallback of two engines, one for depth 8 and one for depth 16 in line,
with depth 32 read back after the ingest window, which is not built.

Protocol errors
---------------

Each error sets its own sticky bit in the status register and never
changes the east schedule of an accepted CU.

==============  =====================================  ==================
error           condition                              outcome
==============  =====================================  ==================
early header    a header less than 1,536 cycles        the CU is dropped:
                after the last accepted header         its header and
                                                       every group until
                                                       the next accepted
                                                       header are discarded
stray group     a group when no CU is open: before     the group is
                any accepted header, after the 256th   discarded
                group, or after cycle 383
short CU        fewer than 256 groups by cycle 383     the missing groups
                                                       are zero (original
                                                       and predicted); the
                                                       CU is sent in
                                                       residual mode, the
                                                       chain is not run
                                                       and the predictor
                                                       stays ``S``
==============  =====================================  ==================

A header is accepted when it is the first since the core reset, or when at
least 1,536 cycles have passed since the last accepted header. The header
is presented in the same cycle as the CU's first group, so the fixed
latency of 1,264 cycles counts from both. A header that comes without a
group is still accepted, the CU's groups are taken as they come in the
window, and the east schedule still counts from the header. A group in the
cycle of an early header is discarded with it.

Further rules settle the cases where errors meet:

* After an early header every group up to the next accepted header is
  discarded, even while the last accepted CU is still in its window. That
  CU gets no more groups and is zero-filled if it is short. The discarded
  groups set only the early-header bit, not the stray-group bit.
* The predictor reset flag of a dropped header has no effect.
* A short CU's SATD and domain are computed over the zero-filled CU.

Registers
---------

The predictor chain runs for every CU that is not short, whatever the
control register says, so the HEADER word carries the split fields and
``pal_cost`` in residual mode too. The domain bit gives the residual-domain
decision in palette mode as well. LAST_DECISION holds bits 15:0 of the CU's
HEADER word. A COLORS count is the saturated cluster count; there is no
COLORS word when ``nnew`` is 0 and no ESCAPES word when there is no escape.

PALETTE_CAP takes bits 4:0 of the write data and then clamps to
``COLUMNS``, so a write of 0x20 stores 0. ERROR_LIMIT keeps bits 9:0 and
CONTROL bits 2:0.

The registers sit in the core_clk domain. The control, error limit,
palette cap and rate weights registers are copied into shadow registers at
the end of the cycle after each accepted header, and the CU uses the
shadows. A write therefore takes effect from the next accepted header; a
write served in the cycle after that header takes effect from the header
after it. The map and the register port protocol are in the interface
description.

Memories
--------

All 11 macros are single-port, with one access a cycle. Each wrapper
registers the macro output, so a read issued in cycle ``k`` gives its word
in cycle ``k+2``. The registered output changes only then, and holds its
word through writes, idle cycles and a core reset until the next read
replaces it.

=================  ===================  =====  ===============================
role               macro                count  use
=================  ===================  =====  ===============================
originals          ``fakeram_256x128``  2      word ``g``: 96 bits of pixels
                                               and the pass results;
                                               ping-pong by CU parity
RGB residuals      ``fakeram_256x128``  1      word ``g``, written at ingest
YCgCo residuals    ``fakeram_256x128``  1      word ``g``, written at ingest
node store         ``fakeram_256x64``   1      12 words per node
predictor banks    ``fakeram7_128x64``  4      four image slots of 32 words
index store        ``fakeram7_256x32``  2      word ``g``: 4 pixels x 3 depths
                                               x 5 bits, as one 64-bit word
                                               over the low and high macros
=================  ===================  =====  ===============================

Every originals word holds the group's pixels in bits 95:0, as on the west
port. Each pass writes its own upper bits, with the escape flag of pixel
``p`` at depth ``d`` (0 for 8, 1 for 16, 2 for 32) in bit ``96 + 4d + p``.
Unlisted bits are zero.

=========  ==========  ====================================================
pass       half        bits 127:96
=========  ==========  ====================================================
in line    own         127:108 depth-8 indices, 99:96 depth-8 escape flags
depth 16   other       111:104 depth-16 index bits 19:12, 103:96 escape
                       flags of depths 8 and 16
depth 32   own         107:96 escape flags of depths 8, 16 and 32
=========  ==========  ====================================================

The word left by the depth-32 pass is release 1.0's originals word, which
the escape phase reads.

Index store word ``g`` holds the index of pixel ``p`` at depth ``d`` in
bits ``20d + 5p + 4 .. 20d + 5p`` (31 for an escape), bits 31:0 in the low
macro and 63:32 in the high macro. Each macro is written once a CU:

==========  ========  ========================================================
macro       pass      bits written
==========  ========  ========================================================
low         depth 16  19:0 depth-8 indices (from the originals word), 31:20
                      depth-16 index bits 11:0
high        depth 32  39:32 depth-16 index bits 19:12 (from the originals
                      word), 59:40 depth-32 indices, 63:60 zero
==========  ========  ========================================================

The two writes give the same 64-bit word as in release 1.0.

Node store: node ``n`` (8x8 nodes 0 to 15, 16x16 nodes 16 to 19, the
32x32 node 20) owns words ``12n`` to ``12n+11``:

======  =========  ========================================================
word    writer     content
======  =========  ========================================================
0..7    cluster    palette entries ``2w`` (bits 31:0) and ``2w+1`` (bits
                   63:32), each ``{count, color}``
8       cluster    bits 4:0 palette size, 15:5 runs, 26:16 escapes
9       predictor  reuse flags
10      predictor  remap of entry ``j`` in bits ``4j+3 .. 4j``
11      predictor  bits 6:0 input predictor length, 11:7 ``nreused``,
                   16:12 ``nnew``, 36:17 rate
======  =========  ========================================================

Owners by cycle:

* Originals: the own half is written by the in-line pass up to cycle 386
  and by the depth-32 pass from 653 to 908, and read by the depth-16 pass
  from 387 to 642 and by the escape phase from 1,257. The escape phase may
  run on after the next CU has started, up to cycle 1,796, since that CU
  writes this half only from its cycle 392. The other half belongs to the
  previous CU's escape phase up to cycle 260 at the latest, is written by
  the depth-16 pass from 392 to 647 and read by the depth-32 pass from 648
  to 903.
* Residuals: written at ingest; read in cycles 1,260 to 1,515 in residual
  mode, before the next CU's first write. Both macros are read, word ``g``
  in cycle ``1,260 + g``, and the east formatter sends the chosen domain's
  word.
* Index store: the low macro is written by the depth-16 pass from 392 to
  647 and the high macro by the depth-32 pass from 653 to 908. Both are
  read once, straight through, from cycle 1,257 in palette mode, before
  the next CU's first write in its cycle 392 (cycle 1,928 here at the
  earliest).
* Node store: the engine's node words and the predictor's accesses until
  the chain ends, and the east formatter from cycle 1,257 to 1,535. A
  fixed priority decides each cycle: east reads, then the drain, then the
  predictor. The engine ends one node at a time, at least 16 cycles apart,
  and the one drain writes the node's nine words in the nine cycles after
  its end, so it is idle before the next node ends. The predictor waits
  while the drain writes.
* Predictor banks: the predictor alone.

Reset
-----

Each clock domain has its own reset pin, asserted asynchronously and
released through a two-stage synchronizer. All other registers use a
synchronous reset from the synchronized reset.

Core reset alone (``rst_core_n`` low):

* Every CU in progress is abandoned. ``east_valid`` is low from the first
  core_clk edge after the reset reaches the logic until the reset ends, and
  no partial message is finished afterwards.
* The first west input taken is the one presented after the second
  core_clk edge that follows the rise of ``rst_core_n``, or after the third
  when the synchronizer resolves late. Earlier input is ignored. The first
  header taken is accepted whatever its timing, and the predictor starts
  empty.
* The registers return to their reset values and the status bits clear.
* The register port: a read or write whose acknowledge the reg_clk side
  had taken before the reset cleared it is not executed again. It completes
  with its result from before the reset, even when ``reg_ack`` rises after
  the reset, so such a write has been cleared by the reset. Any other
  access is executed once after the reset ends, and a write takes effect
  then. An access acknowledged before the reset is not executed again, even
  if ``reg_req`` stays high across the reset. ``reg_ack`` is low while the
  core is in reset, from the third reg_clk edge after ``rst_core_n`` falls.
  An access waiting through the reset is acknowledged at most 8 reg_clk
  cycles after the first reg_clk edge that sees ``rst_core_n`` high.
* ``rst_core_n`` must stay low for at least four reg_clk cycles and 16
  core_clk cycles, with both clocks running.

Register clock reset alone (``rst_reg_n`` low):

* ``reg_ack`` is low and no request is forwarded to the core.
* An access already forwarded is completed by the core with the address,
  data and direction captured when it was forwarded; the captured values
  have no reset, so the requester clearing its outputs does not change
  them. Its acknowledge is not given.
* The first access after the reset ends is forwarded once the core has
  finished any access forwarded before it.

Micro-architecture
------------------

Units and interfaces
~~~~~~~~~~~~~~~~~~~~

==================  =========================================================
unit                function
==================  =========================================================
``west_stage``      input registers, header acceptance, group counter,
                    zero fill, protocol checks, CU tag and parity, slot
                    counter
``pal_cluster``     the palette engine: clustering at depths 8, 16 and 32,
                    the depth given with each group
``pal_readback``    originals reads and group stream of the depth-16 and
                    depth-32 passes
``act_cost``        residuals, YCgCo-R, Hadamard SATD per domain
``pal_predictor``   predictor banks, node-by-node reuse scan, rates
``pal_decide``      quadtree and mode decision from running sums
``node_store``      node store macro, its drain and its per-cycle access
                    priority
``east_format``     east message from the decision and the memories
``reg_port``        reg_clk side of the register handshake
``reg_file``        registers, shadows and status in the core_clk domain
==================  =========================================================

``west_stage`` gives every other unit one clean stream: each accepted CU
has exactly 256 groups, numbered 0 to 255 in order, with zero groups added
from cycle 384 when the CU is short. Nothing downstream sees an error.

``pal_cluster`` (parameter ``COLUMNS``) takes at most one group a cycle
and gives it back three cycles later with its indices, whatever its depth.

.. list-table::
   :header-rows: 1
   :widths: 34 16 8 42

   * - signal
     - width
     - dir
     - use
   * - ``in_valid``, ``in_group``
     - 1, 8
     - in
     - a group and its number
   * - ``in_depth``
     - 2
     - in
     - the depth of the group's node: 0 for 8x8, 1 for 16x16, 2 for
       32x32
   * - ``in_pixels``
     - 96
     - in
     - the group's four pixels
   * - ``in_spare``
     - 32
     - in
     - carried unchanged to ``out_spare``
   * - ``cfg_limit``, ``cfg_cap``
     - 10, 5
     - in
     - error limit and palette cap, constant over a node
   * - ``out_valid``, ``out_depth``, ``out_group``, ``out_pixels``,
       ``out_spare``
     - 1, 2, 8, 96, 32
     - out
     - the group, three cycles after its input
   * - ``out_index``, ``out_escape``
     - 20, 4
     - out
     - index of pixel ``p`` in bits ``5p+4 .. 5p``, its escape flag in bit
       ``p``
   * - ``node_done``
     - 1
     - out
     - a pulse in the cycle after the node's last ``out_valid``
   * - ``node_depth``, ``node_number``
     - 2, 4
     - out
     - the node's depth and its number within the depth
   * - ``node_size``, ``node_colors``, ``node_counts``
     - 5, 24 x ``COLUMNS``, 8 x ``COLUMNS``
     - out
     - palette size, colors and counts
   * - ``node_runs``, ``node_escapes``
     - 11, 11
     - out
     - run and escape counts

A group starts a node when the low 4, 6 or 8 bits of its number (for
depths 8, 16 and 32) are zero, and ends it when they are all ones. The
groups of a node must come in order with no other group between them, but
gaps are allowed, and the depth may change from one node to the next. The
node outputs hold until the next ``node_done``.

The palette loop must take one group a cycle, and a color added by group
``g`` must be matched by group ``g+1``. The SADs of group ``g`` against the
palette as it stood before group ``g-1`` are therefore computed one stage
ahead, together with the SADs of group ``g`` against the four pixels of
group ``g-1`` and among its own pixels (22 comparators). The one-cycle loop
then holds only the first-match selection, the allocation and the palette
write.

``pal_readback`` works from the slot counter alone. It issues each read a
cycle after deciding it, so the macro inputs come from registers, and
gives the group beside the macro's registered output two cycles later.

.. list-table::
   :header-rows: 1
   :widths: 34 16 8 42

   * - signal
     - width
     - dir
     - use
   * - ``slot_cycle``, ``cu_short``, ``cu_parity``
     - 11, 1, 1
     - in
     - slot counter and CU state from ``west_stage``
   * - ``read``, ``read_half``, ``read_addr``
     - 1, 1, 8
     - out
     - originals read, from the own half in the depth-16 pass and the
       other half in the depth-32 pass
   * - ``group_valid``, ``group_half``, ``group_depth``, ``group_index``
     - 1, 1, 2, 8
     - out
     - the group read two cycles earlier, with its half and depth

The top gives the engine the read-back group when ``group_valid`` is set,
with bits 127:96 of the originals word as ``in_spare``, and otherwise the
in-line group at depth 8 with a zero spare.

Predictor images
~~~~~~~~~~~~~~~~

The predictor is held as images in the four predictor banks. The banks
form two pairs. An image takes one slot of 32 words in one pair: its head,
the node's final palette, in the even bank and its tail, the unused older
entries, in the odd bank, two entries a word (entry ``2w`` in bits 23:0,
``2w+1`` in bits 47:24). A node reads the head and then the tail of its
input image and writes its output image into a free slot of the other pair
as it goes, so no bank is read and written in one cycle. Snapshots, and the
predictor kept for the next CU, are image pointers (pair, slot, head and
tail lengths). At most three images are live when a node starts, so a slot
is always free. The next node's palette is read from the node store while
the current node scans, and a node's words 9 to 11 are written while the
next node scans. Remap entries at or beyond the palette size read zero.

Size
~~~~

The derivative is sized by an estimate before synthesis, built unit by
unit from release 1.0's measured counts. Its synthesized counts replace
the estimate once they are measured.

Release 1.0
^^^^^^^^^^^

At ``COLUMNS`` = 8, the smallest width accepted, release 1.0 synthesizes
to 88,108 cells: 71,342 logic cells, 10,471 flops, 6,273 buffers, 9 clock
gates, 2 ties and the 11 macros. The requirements' estimate of about 50,000
counted the palette comparators once, as one set of 48. Each of release
1.0's three ``pal_cluster`` instances has its own ``4 x COLUMNS``
comparators against the palette (in ``pal_entry``) and 22 look-ahead
comparators, so there are 162 at ``COLUMNS`` = 8. They take 43% of the
cells, and the three clusters as a whole take 58%. For release 1.0 the
planned size was the measured count.

The figures come from the flat netlist synthesized at 35a1eee with the
flow's synthesis script and settings: ABC's ``&nf`` mapper against 650 ps
at SS, LVT and RVT, Yosys 0.69. That netlist is identical to run10's
(232a2ac) and release1's (fcd282c), and has the count of run4 (27f4361). We
gave each cell to the unit whose registers, macro pins or output ports it
feeds, tracing back from them through the logic. A cell that feeds several
units is split evenly between them (998 cells, 576 of them buffers). The
trace is ``scripts/cell_units.py``, with the unit of each register group in
``scripts/cell_units.json``, run by hand on the synthesized netlist. It is
not part of the flow. The file assigns release 1.0's three clusters
(``u_cluster8``, ``u_cluster16``, ``u_cluster32``) and the derivative's
engine (``u_cluster``) and ``u_readback``, so it serves both netlists.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 14 12

   * - unit
     - instances
     - cells per instance
     - cells
     - share
   * - comparators against the palette, in ``pal_entry``
     - 96 (3 x 4 x 8)
     - 230
     - 22,093
     - 25.1%
   * - look-ahead comparators of ``pal_cluster``
     - 66 (3 x 22)
     - 237
     - 15,649
     - 17.8%
   * - rest of ``pal_cluster``: palette registers, loop, pixel indices,
       counts and node snapshot
     - 3
     - 4,178 to 4,534
     - 12,944
     - 14.7%
   * - ``act_cost``: residuals and lifting 1,747, Hadamard rows, column
       butterflies and magnitudes 6,652, column maxima and SATD sums 5,420
     - 1
     - 13,833
     - 13,833
     - 15.7%
   * - ``east_format``
     - 1
     - 8,447
     - 8,447
     - 9.6%
   * - ``pal_predictor`` with its two ``pal_packer`` (528) and
       ``pal_rate`` (521)
     - 1
     - 6,390
     - 6,390
     - 7.3%
   * - SRAM wrappers: macro, output register, address and write data
       selection
     - 11
     - 137 to 604
     - 3,574
     - 4.1%
   * - staging: ``west_stage`` 827, ``node_store`` with its three
       ``node_drain`` 1,394, ``pal_decide`` 1,884, ``reg_file`` and
       ``reg_port`` with their three synchronizers 1,040
     - 5 units
     -
     - 5,146
     - 5.8%
   * - clock gate cells, reset synchronizers, and the 16 scan outputs tied
       low until the chains are stitched
     - 9, 2, 16
     -
     - 32
     - 0.04%
   * - block
     -
     -
     - 88,108
     - 100%

A comparator forms three 8-bit absolute differences, adds them and
1023 minus the limit in two carry-save rows, and keeps only the carry into
bit 10. Counted by hand, a difference takes about 50 cells (propagate and
generate terms, an 8-bit borrow prefix and the conditional inversion), the
two carry-save rows take 18 full adders of three cells each, and the
11-bit carry prefix about 30, so about 240 cells in all. Synthesized on its
own, a comparator maps to 258 cells, 86 of them two-input XOR or XNOR. In
the flat netlist it takes 230 to 237.

Each further column adds about 4,300 cells. The same flow gives 105,114
cells at ``COLUMNS`` = 12 and 122,500 at 16. Of each column's share, about
2,740 cells are the twelve new comparators (four in each cluster), 1,080
the three new palette entries with their counts and snapshot registers,
310 the predictor's reuse scan, and the rest the node store drains and the
pixel indices.

As a check, the same RTL was synthesized with the boundaries of the top's
17 instances kept (each flattened inside). The block then sums to 91,608
cells, 3,500 (4.0%) over the flat count, because flat synthesis works
across the boundaries:

* It removes registers that no other unit reads (286 flops). Most are the
  pixel and group registers of the 16x16 and 32x32 clusters, since the
  originals word takes its pixels from the 8x8 cluster. The others are the
  unread upper bits of the originals and index words and the constant low
  bit of the SATD sums.
* It buffers a net that crosses units once for its whole fanout (742 fewer
  buffers).
* It maps the joined logic as one network. With the load enables of the
  removed registers, this leaves 2,466 fewer logic cells.

With every module kept, down to each comparator, the sum is 97,557.

Later stages change the count. The final netlist of run10 (232a2ac) holds
100,574 standard cells, taps and fill not counted. Of the synthesized cells
82,046 remain, because placement takes out all but about 200 of the 6,273
synthesis buffers and buffers the nets again with its own. The flow adds
9,435 hold buffers, 7,823 repair buffers, 660 clock tree buffers, 459 port
buffers, 150 ties (one for each tied pin) and the scan lockup latch. The
scan swap replaces each flop with its scan twin and keeps the count.

Derivative 1.1 estimate
^^^^^^^^^^^^^^^^^^^^^^^

The derivative keeps one engine with ``4 x COLUMNS + 22`` comparators
where release 1.0 had three, adds ``pal_readback`` and keeps one node
drain of three. We scaled release 1.0's counts as follows:

* Comparators at release 1.0's cost, 230 cells against the palette and
  237 look-ahead.
* The rest of the engine from the largest release 1.0 cluster (4,534
  cells), plus about 550 cells for the depth, the spare bits carried
  through its three stages and the choice between in-line and read-back
  groups, plus about 400 cells a column for a palette entry with its
  count, its snapshot and its share of the pixel indices.
* ``pal_readback`` at about 100 cells, with 36 flops.
* The node store at about 40% of release 1.0's 1,394 cells with one drain
  instead of three, and about 15 cells a column.
* The SRAM wrappers at about 100 cells more, for the write data and
  addresses that the originals and the index store now take by pass.
* Every other unit as in release 1.0, the predictor with its 310 cells a
  column.

.. list-table:: Estimate before synthesis, cells
   :header-rows: 1
   :widths: 52 16 16 16

   * - unit
     - ``COLUMNS`` = 8
     - 12
     - 16
   * - comparators against the palette (``4 x COLUMNS``)
     - 7,400
     - 11,000
     - 14,700
   * - look-ahead comparators (22)
     - 5,200
     - 5,200
     - 5,200
   * - rest of ``pal_cluster``, input choice included
     - 5,100
     - 6,700
     - 8,300
   * - ``pal_readback``
     - 100
     - 100
     - 100
   * - ``node_store`` with one ``node_drain``
     - 500
     - 600
     - 700
   * - SRAM wrappers
     - 3,700
     - 3,700
     - 3,700
   * - ``act_cost``
     - 13,800
     - 13,800
     - 13,800
   * - ``east_format``
     - 8,400
     - 8,400
     - 8,400
   * - ``pal_predictor``
     - 6,400
     - 7,600
     - 8,900
   * - ``west_stage``, ``pal_decide``, ``reg_file``, ``reg_port``, clock
       gates (seven), resets and scan tie-offs
     - 3,800
     - 3,800
     - 3,800
   * - block, estimate
     - about 54,000
     - about 61,000
     - about 68,000
   * - release 1.0, synthesized
     - 88,108
     - 105,114
     - 122,500

By the estimate no width reaches the requirements' 50,000 cells, and
``COLUMNS`` = 8 comes nearest. The flow's synthesis of commit 81cb55a gave
54,132 cells at ``COLUMNS`` = 8 and 60,733 at 12, about 1,650 cells a
column, so the derivative is built at ``COLUMNS`` = 8. Neither count is
padded or cut.

Floorplan
---------

The floorplan follows the data flow. Pixels enter at the west edge, and
the palette engine, which takes every group as it arrives, fills the west
field with ``west_stage`` along the pins. The originals, which the engine
writes and reads back, stand in the first two macro columns in front of
it. The predictor field, the node store and index column and the
``act_cost`` field follow, then the residuals, which ``act_cost`` writes
and ``east_format`` reads, and the east strip beside the east pins. The
floorplan stage computes every size from the netlist that it reads, after
the scan swap. The figures below come from release13, the build of 1.3 in
a fresh clone at 07a128d, whose placement the run fp13d gave first, and
from release12 (2353ace), whose floorplan 1.3 replaces. Release13's
stages from the ECO rounds on ran at 5dff20d. Release 1.0's come
from release1 (fcd282c).

Outline
~~~~~~~

The outline is 2:1, with west and east on the short edges, and the core is
sized for a starting utilization of 52% of the cell and macro area. The
cell area is taken after the scan flops have replaced the plain flops. The
die is exactly 2:1, with a margin ``m`` of 2.16 um between core and die at
the north and south edges. For a core area ``A`` the die height ``H`` is the
positive root of::

   (2H - 2m) (H - 2m) = A
   H = (6m + sqrt(4m^2 + 8A)) / 4

The core height is rounded to a step of two rows (0.54 um), and the die
height and width follow from it. The core width is then set on the site
grid (0.054 um) to give 52%, and the rest of the die width is split between
the east and west margins.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - release13 (07a128d)
     - release1 (fcd282c)
   * - macro area
     - 8,467 um2 (4 x 1,404.5 + 702.2 + 4 x 361.2 + 2 x 351.1)
     - the same
   * - cell area, scan flops included
     - 8,006 um2
     - 12,413 um2
   * - core area at 52%
     - 31,679 um2, so ``H`` = 129.10 um
     - 40,155 um2, so ``H`` = 144.94 um
   * - core
     - 253.96 x 124.74 um (462 rows of 4,703 sites), 52.0%
     - 285.98 x 140.40 um (520 rows of 5,296 sites), 52.0%
   * - die
     - 258.12 x 129.06 um (33,313 um2)
     - 289.44 x 144.72 um (41,888 um2)
   * - margins
     - 2.16 um north and south, 2.05 um west, 2.11 um east
     - 2.16 um north and south, 1.73 um east and west

Release 1.0's die is the ceiling for the derivative. The sign-off limits
hold it (``die_area_um2`` at most 41,888), but the floorplan stage does
not, since it derives the outline afresh from every netlist. The
derivative's die is 20.5% smaller, and 1.3 keeps release12's. The next
height step, which about 61 um2 more of cells would reach, gives a die of
259.20 x 129.60 um (33,592 um2), still far inside the ceiling.

Traffic
~~~~~~~

The arrangement follows the traffic between the units and the macros. The
first table gives each interface's width and the cycles of the slot
(1,536 cycles at ``COLUMNS`` = 8, counted on the slot counter) in which it
is busy. A macro port is counted pin by pin (data, address, ``we`` and
``ce``). Widths include bits that synthesis ties or removes, such as the
zero upper bits of the residual and index words.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - interface
     - bits per cycle
     - busy cycles of the slot
   * - ``west_stage`` to the engine, in line with arrival
     - 118
     - 256 groups, 0 to 383
   * - ``west_stage`` to ``act_cost``
     - 201 (105 shared with the engine)
     - 256 groups, 0 to 383
   * - ``west_stage`` to the originals
     - 1 (``cu_parity``, the half select)
     - once a slot
   * - engine to the originals, writes
     - 138 a macro
     - 768: 3 to 386, 392 to 647, 653 to 908
   * - originals' read data to the engine, read-back passes
     - 266 (2 x 128 data, 10 request)
     - 512: 387 to 642 and 648 to 903
   * - engine to the index store pair
     - 42 a macro
     - 512: low 392 to 647, high 653 to 908
   * - engine to the node store
     - 290 to the drain, 74 at the macro
     - 189 (21 nodes of 9 words)
   * - engine and ``pal_predictor``, through the node store
     - 160 (ready flags, request, grant and read data)
     - 168 (8 words a node), from 29 up to 1,255
   * - ``pal_predictor`` to its banks
     - 137 a bank
     - at most 693 reads and as many writes
   * - ``act_cost`` to the residuals
     - 138 a macro
     - 256 writes, 3 to 386
   * - index store pair to ``east_format``
     - 73
     - 256, 1,257 to 1,512, palette mode
   * - node store to ``east_format``
     - 73
     - 11 a leaf, 11 to 176, palette mode
   * - residuals to ``east_format``
     - 265
     - 256, 1,260 to 1,515, residual mode
   * - originals to ``east_format``, escapes
     - 266 (the read-back nets)
     - up to 256, by cycle 1,796

The engine carries the most traffic. It takes 118 bits in every arrival
cycle, writes the originals in half the slot and reads them back in a
third of it, while its writes to the index and node stores are narrower
and fewer. ``act_cost`` takes 201 bits in the same arrival cycles but
writes the residuals in only 256 cycles, and ``east_format`` reads them
once, late in the slot. The engine therefore goes between ``west_stage``
and the originals, and the residuals go east, between ``act_cost`` and
``east_format``. No net joins the engine and ``pal_predictor``; they meet
only at the node store, which stands between the predictor field and the
``act_cost`` field.

The second table gives the placed nets of each interface on release12's
floorplan and on release13's, as half-perimeter lengths traced through
buffers (``scripts/interface_traffic.tcl`` on each placed database, the
run fp13ref for release12's floorplan). A net with loads in two units,
such as the originals' read data, counts for each.

.. list-table::
   :header-rows: 1
   :widths: 36 10 27 27

   * - interface
     - nets
     - release12: total, longest (um)
     - release13: total, longest (um)
   * - ``west_stage`` to the engine
     - 118
     - 5,341, 109.5
     - 3,185, 64.1
   * - ``west_stage`` to ``act_cost``
     - 201
     - 6,035, 109.5
     - 3,956, 64.1
   * - engine to the originals
     - 151
     - 11,713, 226.3
     - 9,535, 151.6
   * - originals to the engine
     - 256
     - 968, 118.9
     - 7,520, 61.2
   * - engine to the index store pair
     - 57
     - 4,227, 226.3
     - 4,552, 151.6
   * - engine to the node store
     - 290
     - 4,645, 211.7
     - 1,971, 119.3
   * - ``pal_predictor`` to the node store
     - 153
     - 2,176, 51.4
     - 811, 25.3
   * - node store to ``pal_predictor``
     - 78
     - 4,167, 112.3
     - 5,282, 128.7
   * - ``pal_predictor`` to its banks
     - 123
     - 9,552, 116.9
     - 14,099, 205.2
   * - ``act_cost`` to the residuals
     - 233
     - 23,029, 149.5
     - 5,025, 83.9
   * - index store pair to ``east_format``
     - 60
     - 843, 173.7
     - 288, 76.4
   * - node store to ``east_format``
     - 64
     - 4,555, 110.7
     - 5,877, 128.7
   * - residuals to ``east_format``
     - 256
     - 7,464, 93.6
     - 5,140, 136.6
   * - originals to ``east_format``
     - 216
     - 869, 118.9
     - 6,369, 61.2

The engine's interface nets total about the same in both (26,894 and
26,762 um), but the longest falls from 226.3 to 151.6 um, and
``act_cost``'s residual writes, the largest group on release12, shrink by
78%. The originals' read data are longer, since the read registers sit
beside the macro and their loads now lie both in the engine, west of the
columns, and in ``east_format``, east of them. The predictor's banks 2
and 3 stand behind the ``act_cost`` field, so its bank nets grow to
205.2 um.

Macro placement
~~~~~~~~~~~~~~~

The layout is a list of fields and macro columns from west to east. Every
field is sized from the cell area of the units that it lists, so that the
cells fill the same share of every field's free width, 46% in release13.
A field loses a 2 um halo to each column beside it, and a 4 um pin channel
where the column's pins face it. The last field, the east strip, takes what
the 0.432 um macro grid leaves. The sizing takes a column's pin side from
the column as a whole, so it misses the pin channel in front of
``u_index_low``, which faces east into the ``act_cost`` field, and the
grid steps take 1.2 um from the east strip. The fills that result are
46.1% (west), 45.9% (predictor), 47.8% (``act_cost``) and 48.7% (east
strip), all under the stage's 50% stop.

.. list-table::
   :header-rows: 1
   :widths: 18 20 40 22

   * - field
     - x in release13 (um)
     - units
     - cell area (um2)
   * - west
     - 2.05 to 59.18
     - engine (2,338), ``west_stage`` (211), register port and file
       (166), the rest (224)
     - 2,939
   * - predictor
     - 92.75 to 130.90
     - ``pal_predictor`` (1,096), ``pal_decide`` (256), node store logic
       (145)
     - 1,497
   * - ``act_cost``
     - 147.62 to 196.56
     - ``act_cost``
     - 2,362
   * - east strip
     - 230.13 to 256.01
     - ``east_format``
     - 1,208

A unit is its registers and the logic in their fan-in cones, up to any
other register, a macro or a port, since synthesis keeps only the register
names. A cell shared by two cones goes to the unit asked for first, in the
order engine, ``east_format``, ``act_cost``, ``west_stage``,
``pal_predictor``, node store, ``pal_decide`` and registers.

Every fakeram has its signal pins on one edge, on M4. The LEF puts them on
the west edge, so a macro whose pins face west is placed R0 and one whose
pins face east is mirrored (MY).

.. list-table::
   :header-rows: 1
   :widths: 8 16 22 24 30

   * - column
     - x in release13 (um)
     - at the north edge
     - at the south edge
     - pins face
   * - 1
     - 59.18 to 75.90
     - predictor bank 0
     - originals, even half
     - west, the west field
   * - 2
     - 76.03 to 92.75
     - predictor bank 1
     - originals, odd half
     - east, the predictor field
   * - 3
     - 130.90 to 147.62
     - node store
     - index store pair, side by side (``u_index_high`` west,
       ``u_index_low`` east)
     - west, the predictor field, except ``u_index_low``, which faces
       east to the ``act_cost`` field
   * - 4
     - 196.56 to 213.28
     - predictor bank 2
     - RGB residuals
     - west, the ``act_cost`` field
   * - 5
     - 213.41 to 230.13
     - predictor bank 3
     - YCgCo residuals
     - east, the east strip

The engine's field is the free width of the west field, x 2.05 to
53.18 um. Global placement starts from seats that the floorplan stage
gives every cell, each unit packed in the middle fifth of its field's free
width. The west field is split for its seats: the engine gets the east
end (x 12.78 to 53.18 um, sized for its cells at the common fill), in
front of the even originals' pins, and the other units of the field the
rest, west of it. The seats are only a starting point.
Timing-driven placement keeps 95.8% of the engine's cell area in its
field in release13, and CI's untimed placement 96.3%. CI's floorplan
check (``scripts/check_floorplan.tcl``) fails when the engine's field
holds less than 90% of the engine's cell area, counting each cell by its
centre, and when a macro stands west of the field's east edge. Release12's
placement kept 11.1% of the engine in its own field.

No placement region holds the engine. A region over release12's engine
field made global placement diverge (GPL-0305), because global placement
counts the soft blockages of the whole core, 14,184 um2 over the column
gaps and pin channels, against a region wherever they lie (run
floorplan13). Release13's placement picture (``reports/3_place.png``)
shows the engine filling the west field, with the node store's drain
registers among its cells, ``west_stage``'s input registers along the
west pins and the register port and file in the north-west corner.
``west_stage``'s group registers stand in the predictor field, between
the engine and ``act_cost``'s input stage. ``pal_predictor`` fills the
north of the predictor field and of the ``act_cost`` field,
``pal_decide`` sits in front of the node store, and ``act_cost`` fills the
``act_cost`` field and the east strip beside the residuals.
``east_format`` is placed in the south of the predictor and ``act_cost``
fields, beside the index pair that it reads, rather than in the east
strip, and drives the east pins across the residuals' columns. Only the
engine's place is checked. The other units move where timing pulls them,
and the interface table above and the sign-off timing of the east ports
measure the result.

Predictor banks 0 and 3 face away from ``pal_predictor``: bank 0's pins
face the west field and bank 3's the east strip, so their nets run about
42 um round their columns, and the predictor's bank nets are 48% longer
than on release12's floorplan. Bank 3 has no other place, since a second
bank in column 4 would leave no corridor. Bank 0 could stand over the
index pair in column 3 (a stack of 105.6 um, leaving a corridor of
19.1 um), which 1.3 does not try.

* Columns 1 and 2, and columns 4 and 5, stand back to back, so no space is
  spent on their backs, which have no pins. The 0.432 um grid leaves them
  0.13 um apart.
* The macros stand flush with the north and south core edges, so no short
  row is left without a tap. They sit on a 0.432 um grid in x and on the M4
  track grid (0.048 um) in y, which puts their M4 pins on track. The core's
  top edge (126.90 um) is not on that grid, so the north macros are set
  down to the track below it and end 0.036 um under the edge, which the
  floorplan check accepts as flush (0.05 um).
* Between the bank and the large macro of each column a corridor of about
  19 um (124.74 - 21.6 - 84.0 um, and 40.7 um in column 3) lets the nets
  between the fields cross on M2 and M4, since only M6 runs east to west
  over a macro. A soft blockage over each column's span, halos included,
  keeps global placement out of the corridors. Legalization may still put
  repair buffers there.

The columns are short because tall ones overflowed. An earlier floorplan
of release 1.0 had four columns, with two banks over each residual macro,
a stack of 127.2 um that left a gap of 13 um in the 140.40 um core. Run5's
congestion estimate after placement overflowed by 12,969 there, at the
first column and at the west field's east edge. Run6, the first with the
short columns, had no overflow.

Release13's global route ended without overflow after one extra
iteration, using 18.4% of the derated tracks against 19.4% on release12's
floorplan (fp13ref), with 567,278 um of wire against 592,869 um. M2
(34.2%) and M3 (32.7%) are the fullest layers. M4, which the crossing
nets share with M2, is at 15.1%, and M6, the only layer that runs east to
west over the macros, at 21.8%. Its congestion map shows the fullest
GCells in a north to south band of the west field about 10 um from the
west pins, where ``west_stage``'s input registers stand, and the corridors
and the fields' edges less full than the fields.
Detailed routing left no violation, and the final block holds 461,865 um
of wire, against 486,567 um in release12 and 742,969 um in release1.

Every macro keeps a 2 um halo free of cells. A soft blockage 4 um deep in
front of each pin edge keeps global placement out, so that the hold buffers
(up to five a pin, since the fakeram inputs need 50 ps of hold) and the
output registers can be legalized next to the pins. Release13 needs far
fewer: 450 hold buffers in chains that end at one of the 1,002 macro
inputs. The floorplan stage
stops when a field is narrower than 14 um, since the tapped rows in it
need that width, when the fields would be 50% full or more, and when a
column does not fit the core height. Taps are placed every 25 um.

The arrangement costs a little hold repair. The tree stage of release13
adds 6,943 hold buffers in func and 675 in shift, against 6,905 and 371 on
release12's floorplan (fp13ref), and 450 of them are in chains that end at
a macro pin, against 412. The largest changes are in front of flops of
``east_format`` (756 against 412) and ``act_cost`` (2,107 against 1,853),
while ``west_stage`` (393 against 647) and the engine (193 against 446)
need fewer.

Pins
~~~~

Each bus is spread in bit order along its edge, bit 0 first, and the pins
alternate between the two layers of the edge's direction. The east and
west rows keep 5 um clear of the corners. The north and south rows lie
over the west field, clear of the macros that stand flush with those
edges.

.. list-table::
   :header-rows: 1
   :widths: 10 44 12 34

   * - edge
     - ports, in order
     - layers
     - span (release13)
   * - west
     - ``west_hdr_valid``, ``west_hdr``, ``west_pix_valid``, ``west_pix``
       (226 pins)
     - M4, M6
     - north to south, y 124.0 to 5.0 um
   * - east
     - ``east_valid``, ``east_side``, ``east_data`` (145 pins)
     - M4, M6
     - north to south, y 124.0 to 5.0 um
   * - north
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``, ``rst_reg_n``, ``reg_clk``,
       ``rst_core_n``, ``core_clk`` (83 pins)
     - M5, M7
     - west to east, from 15% of the core width to 5 um short of the west
       field's east end (x 40.1 to 54.2 um)
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (34 pins)
     - M5, M7
     - west to east, from 10% of the core width to 5 um short of the west
       field's east end (x 27.5 to 54.2 um)

``core_clk`` ends the north row, at x 54.2 um over the west field. The
core's flops have their centre at x 136 um in release13, so the clock
enters west of them, and the tree's first buffers carry it to the middle.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - layer
     - use
     - width, spacing (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - row
   * - M5
     - straps
     - 0.12, 0.072
     - 5.4
   * - M6
     - straps
     - 0.288, 0.096
     - 5.4
   * - M7
     - mesh
     - 0.544, 0.544
     - 21.6
   * - M8
     - mesh
     - 1.6, 1.6
     - 21.6
   * - M9
     - mesh, ``VDD`` and ``VSS`` pins
     - 1.6, 1.6
     - 21.6

The fakeram supply pins run across each macro on M4. The M5 straps pass
over the macros, so the macro grid adds only the M4 to M5 vias. The vias
from M6 to M7 and from M8 to M9 get a set cut pitch (0.078 um and
0.114 um), because the default via arrays break the cut spacing rules of
those layers.

The limit is a static drop of 3% per rail, 21 mV at the kit's nominal
0.7 V, from the M9 pins at the workload's power. The macro loads are:

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 18 34

   * - macro
     - count
     - mW each
     - um2 each
     - uA/um2 at 0.7 V
   * - ``fakeram_256x128``
     - 4
     - 3.0
     - 1,404.5
     - 3.1
   * - ``fakeram_256x64``
     - 1
     - 2.0
     - 702.2
     - 4.1
   * - ``fakeram7_128x64``
     - 4
     - 1.2
     - 361.2
     - 4.7
   * - ``fakeram7_256x32``
     - 2
     - 1.2
     - 351.1
     - 4.9

The macros draw 21.2 mW in all, 30.3 mA a rail. The flow sets the mesh
pitch to four strap pitches (21.6 um). Its stated reason is that at the
predictor banks, at 4.7 uA/um2, this pitch keeps the drop near half of the
limit, and six strap pitches (32.4 um) would exceed it. The table puts the
index store pair slightly higher, at 4.9 uA/um2. The calculation behind the
stated drops, from the mesh resistance to the drop at each pitch, is not
yet written. Release1's sign-off measured 1.58% on ``VDD`` and 1.50% on
``VSS``.

The block's limit counts from its own M9 pins. In the chip the drop of the
chip grid up to those pins adds to it, so the chip's limit is shared between
the levels.

Spare cells
-----------

The base carries groups of spare cells, so that a change after the masks
are made can be done in the metal and via layers alone. The change that the
groups are sized for is about 30 cells of register-port or control logic,
anywhere in the block. The flow's plan is ``flow/salmon_pal/spares.tcl``,
its insertion ``flow/lib/spares.tcl``, its check
``scripts/check_spares.tcl``, and its metal-only stage
``flow/lib/eco_metal.tcl``.

Group mix
~~~~~~~~~

Each group holds 24 cells. The mix follows the classes of change that the
RTL is likely to need:

* Register-port fields and status bits: a register with the design's reset,
  a write-enable mux and read-back terms. Every register of the design but
  the four reset synchronizer flops is a scan flop (``SDFHx1``, LVT) with a
  synchronous reset from the synchronized reset, so a reset register is a
  spare flop and an ``AND2`` on its data. A sticky status bit is a flop, an
  ``AND2`` for the reset and an ``OR`` of the old bit and the event, which is
  a ``NOR2`` and an inverter, or an ``OAI22``.
* A compare or a mux on a data bit: ``XOR2`` for one bit of an equality,
  ``NAND2`` and ``NOR2`` to gather bits, and ``AO22`` as a 2:1 mux with an
  inverter on its select.
* A term in a control state machine: ``NAND2``, ``NOR2``, ``AOI22``,
  ``OAI22`` and inverters.
* A long net re-driven: two ``BUFx6f``, or an inverter pair.
* Hold on a new path: two ``BUFx2`` (RVT), the cell that the design's own
  hold repair uses, since a metal-only change cannot add one.

A four-bit field at a new register address takes about 34 cells: four
flops with their reset gates, four write muxes, about nine inverters, and
decode and read-back gates. Inverters and muxes run out first, so a group
holds four inverters and two muxes.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 14 36

   * - kind
     - cell
     - count
     - inputs on
     - reason
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - ``tlo0``
     - the design's register cell and Vt, so a new register has the
       design's clock-to-output and hold
   * - and2
     - ``AND2x2_ASAP7_75t_R``
     - 2
     - ``tlo0``
     - the synchronous reset term of each flop
   * - inv
     - ``INVx2_ASAP7_75t_R``
     - 4
     - ``thi``
     - polarity, a mux select, or an inverter pair
   * - nand2, nor2
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - ``thi``
     - control terms and bit gathering
   * - aoi22
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - ``tlo1``
     - a two-level term in one cell
   * - oai22
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - ``tlo0``
     - a two-level term in one cell
   * - xor2
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - ``tlo1``
     - a compare bit
   * - mux
     - ``AO22x1_ASAP7_75t_R``
     - 2
     - ``tlo1``
     - a 2:1 mux with an inverter on its select
   * - buf
     - ``BUFx6f_ASAP7_75t_L``
     - 2
     - ``thi``
     - re-driving a long net; LVT for drive
   * - hold
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - ``thi``
     - delay on a new path that misses hold
   * - tlo0, tlo1, thi
     - ``TIELOx1_ASAP7_75t_L`` (2), ``TIEHIx1_ASAP7_75t_L``
     - 3
     - none
     - the group's own ties, with 14, 14 and 16 inputs

The gates are RVT, for leakage, as most of the design's logic is. Flops and
the strong buffers are LVT, as the design's registers and clock buffers
are. No spare is SLVT, as no design cell is. Every cell is one the set-up
allows: the ``xp33`` and ``xp5`` sizes of the complex gates are left out of
synthesis, and the spares keep to the same list.

Count and area
~~~~~~~~~~~~~~

80 groups, 1,920 cells and 222.8 um2 of cell area. Against release13's
routed cell area of 8,856 um2, fill and taps left out, that is 2.5%, inside
the 1% to 3% that the plan allows. The check gives the figure against the
other cells of the database that it reads. Release14's figures are in its
run record.

Inside a field a diamond of 32 um around any point holds about four groups,
which is 8 flops with their reset gates, 16 inverters, 8 muxes, 16
two-input gates and 8 buffers of each kind. Along the core's edges and in
front of the macros it holds two, and in a corner one, so a change there
takes cells from groups further off, at a longer route. Release14's run
record gives the spares of each kind near the register port, which stands
in the north-west corner.

Spread
~~~~~~

The group centres depend only on the floorplan, so CI's placement and the
release's carry the same groups:

* The centres start on a diamond lattice: rows 16 um apart, centres 32 um
  apart in a row, alternate rows shifted by 16 um. No point is then more
  than 16 um (Manhattan) from a lattice point.
* A group may not stand on a macro or its 2 um halo, nor in the 4 um pin
  channel in front of a macro's pins, nor within 1 um of them. Nor may it
  stand in the 12 um band along the west pins, which is the west port's pin
  channel: its input registers, their hold buffers and their clock leaves
  stand there. A lattice
  point that falls there moves to the nearest allowed spot within 8 um, or
  is dropped.
* Groups are then added, each at the allowed spot nearest to the worst
  covered point of the placeable area, until every point is within 20 um
  of a centre. The placeable area includes the gaps between a column's
  macros, since legalization puts repair and clock buffers there. A gap
  takes a group only where no spot in a field brings a point within 20 um;
  on this floorplan the gaps between the predictor banks and the originals
  and residuals take them.
* Groups stand in every field that holds logic, the engine field included.

The plan reaches every placeable point within 19.8 um. The limit is 25 um
from every logic cell to the centre of a complete group; the 5 um left are
for legalization. The check measures it from each cell's centre to the mean
of its group's cell centres, and gives the worst distance and the 95th
percentile.

How a spare waits
~~~~~~~~~~~~~~~~~

* Every input is on one of its group's own tie cells; every output is open.
  A tie net reaches only its own group.
* Combinational spares, the ties and the tie nets are dont_touch, so no
  repair resizes, buffers or removes them.
* The flops are not dont_touch, since the tree stage rewires their clock
  pins and cannot edit a dont_touch cell. Their clock pins join
  ``core_clk``'s net at placement, so that no register is unclocked. The
  tree stage takes them off before the tree is built and connects each to
  the ``core_clk`` leaf whose buffer is nearest to it once the tree stands,
  ahead of the port register rounds and hold repair. So every spare flop is
  on ``core_clk``'s tree in the base, and its arrival is timed with the
  design's. D, SI and SE are tied low, so each ``core_clk`` edge loads 0,
  and QN is open. A change that takes a spare flop needs no clock wiring:
  it routes D, through the group's ``AND2`` for the reset term, and QN. This
  costs 160 more clock pins, 1.9% of ``core_clk``'s. Built with the spare
  flops as sinks, the tree clocked the west input port registers up to
  81 ps after the mean at SS, and the port register rounds could not bring
  them back within 30 ps.
* A new ``reg_clk`` register takes a spare flop near the ``reg_clk``
  registers and moves its clock pin in metal from its ``core_clk`` leaf to
  the nearest ``reg_clk`` leaf net. The metal-only sign-off times it, and
  the ``core_clk`` leaf loses one load. A signal that the change carries
  from one clock to the other needs the design's crossing schemes: two
  spare flops for a synchronizer, or a qualified capture with its bound.
* Spares come after the chains are stitched and are in no scan chain. The
  16 chains are the design's, within one flop of each other. A new register
  taken from the spares stays out of the chains unless the change also
  relinks one in metal. The nearest link is then cut and passed through the
  new flop's SI and QN, and its SE leaves the tie for the nearest branch of
  ``scan_en``. A ``core_clk`` flop goes ahead of a chain's lockup latch,
  never behind it. Since ``SDFHx1`` has only QN, the relink inverts the rest
  of the chain, and the chain file must follow. The link's shift hold is
  timed at sign-off, and the group's ``BUFx2`` serve if it misses.
* A freed input leaves its tie in metal: its branch of the tie net is cut,
  the tie net is rerouted to the pins that keep it, and the input joins
  its new net. The other spares of the group keep their ties.
* A spare flop is clocked by the leaf nearest to it, which can be a late
  one. On release14 ``spare_30_flop0`` hangs behind one of the ECO's clock
  sink buffers, and a new path into it from the nearest register of
  another leaf misses hold at FF by 64.5 ps, or by 38.6 ps through both of
  the group's ``BUFx2``. Probed so for every group, 63 of the 80 first
  flops meet hold through both buffers, and seven of the 17 that miss sit
  behind the ECO's clock sink buffers. A change that takes a flop
  therefore reads its hold first (``scripts/spare_hold_probe.tcl`` with the
  group's number), and where it misses takes a flop whose probe meets
  hold, feeds it from a register on the same leaf, or adds the hold
  buffers of a neighbouring group.

When the spares go in
~~~~~~~~~~~~~~~~~~~~~

The placement stage inserts the groups after global placement, the scan
stitch and the repair of the design's tie cells, and before port buffering,
design and timing repair and detailed placement. Global placement is then
the design's alone, as it was in release13. Legalization puts the spares on
sites and moves the design's cells out of their way, and the repairs time
the design with the spares beside it. After that legalization the spares
are ``FIRM``: the tree's and the ECO's legalizations work around them, and
the groups keep their places to the end. The synthesised netlist is
release 1.3's, byte for byte, since the spares come after synthesis.

A change in metal only
~~~~~~~~~~~~~~~~~~~~~~

The metal-only stage (``make metal``) starts from the release's routed final
database and writes its own build folder, ``build/salmon_pal_metal``. It
takes spares, frees their inputs from their ties, joins them to their new
nets, and reroutes only the nets that changed: global routing is
incremental, and detailed routing runs on the nets whose wires it has
removed. It writes a new final database and GDS. The fill, every cell's
place and the base layers stay as they were. Its sign-off configuration,
``signoff/salmon_pal_metal.toml``, includes the same locked limits and holds
base layers, logic, ports, pins, pin order and outline frozen against the
release's final database, with the supply mesh (V7, M8, V8 and M9) held
as well. Sign-off's ``layers`` list names layers held unchanged, so the
signal layers M1 to M7 and V1 to V6 are left off it.

A functional change brings more than the layout:

* The RTL change and its testbench cases land with it, and the
  resynthesised RTL's netlist becomes ``files.synth``, against which
  equivalence proves the changed layout.
* ``logic`` leaves ``[frozen]``, since it admits only sizes, buffers,
  inverter pairs and cloned gates. Base layers, ports, pins, pin order and
  outline stay.
* A constraint that the change needs, such as a bound on a new crossing
  path, is changed with it. Constraints are not masks.
* The own checks that read the final database run on the change's, with
  the chain file that the change writes.

The stage as it stands rehearses the layout side only, by re-driving one
net with spare buffers, which changes no function.

Clocking, resets and test
-------------------------

Clocks
~~~~~~

``core_clk`` (1.0 ns) clocks every register except 89, which run on
``reg_clk`` (10 ns). These are the 87 flops of ``reg_port``, its two
synchronizers included, which are scan flops, and the two flops of the
``reg_clk`` reset synchronizer, which are not (release1, fcd282c, tree
report and netlist). The scan lockup latch takes ``core_clk``. The two
clocks are asynchronous, and there are no generated clocks. Both clock
pins are on the north edge.

Clock tree
~~~~~~~~~~

* Clock nets are routed on M4 to M7. Before routing their wires are
  estimated as M5 (19 ohm/um), not as the 51 ohm/um of the lower layers.
* The root buffer is ``BUFx12f`` and the tree buffers are ``BUFx4``,
  ``BUFx8``, ``BUFx12`` and ``BUFx12f``, all LVT, so the trunk crosses the
  core in few stages.
* Sinks are clustered 20 at a time within 40 um, so a leaf buffer never
  reaches across a macro channel. Buffers are at most 60 um apart, and the
  levels are balanced.
* The SRAM clock pins are taken off the tree before it is built. Each pin
  then gets a ``BUFx12f`` of its own, fed from the input (branch) net of
  the leaf buffer of its clock nearest to the pin, and placed halfway
  between that buffer and the pin. The macro is then clocked with the
  registers in front of it, and the leaf keeps its load. Release1's tree
  report gives 29.2 to 66.8 ps of slew at the 11 macro clock pins.
* Registers on port paths must lie within 30 ps of the mean arrival of
  their clock, from which the port budgets count.
* Hold is repaired with 15 ps to spare, because a block read flat at the
  top loses 4 to 6 ps, and the two corners of one session mix slightly.

Clock gates
~~~~~~~~~~~

There are seven clock gates: four in ``act_cost``, one in ``pal_cluster``,
one in ``pal_predictor`` and one in ``east_format``. Each is the
``clock_gate`` wrapper around the kit's ICG cell:

* The gate opens when its enable is high or the synchronized core reset is
  asserted. Every gated register then gets the clock edges that it needs to
  take its synchronous reset, which is why ``rst_core_n`` must stay low with
  ``core_clk`` running.
* The test enable is ``test_mode``, so every gate is open in test mode.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each domain has one ``reset_sync``, two flops with an asynchronous clear,
which assert the reset at once and release it two clock edges after the pin
rises. Every other register takes a synchronous reset from the
synchronizer's output, so it can be a scan flop, since the kit has no scan
flop with an asynchronous reset. The four synchronizer flops are not scan
flops.

* In test mode the synchronizer is bypassed and the reset pin drives the
  synchronous resets directly, so the tester controls reset.
* ``reg_port`` also takes the ``rst_core_n`` pin through a synchronizer of
  its own, so the reg_clk side knows whether the core is up. ``reg_ack``
  falls on the third ``reg_clk`` edge after a core reset begins, and
  ``rst_core_n`` must stay low for at least four ``reg_clk`` cycles so that
  the reg_clk side sees every core reset.
* The paths from each reset pin to the clear pins of its synchronizer, and
  from ``rst_core_n`` to the ``reg_port`` synchronizer, are bounded to 1 ns
  and not timed for hold.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The crossing is a four-phase handshake between a request level launched on
``reg_clk`` and an acknowledge level launched on ``core_clk``. Each level is
taken by a two-stage synchronizer on the other clock.

1. ``reg_req`` is registered on ``reg_clk``.
2. When the registered ``reg_req`` is high, no request is up or about to
   rise, the synchronized acknowledge is low, the core is up and the
   present ``reg_req`` has not been served, the reg_clk side captures
   ``reg_write``, ``reg_addr`` and ``reg_wdata`` into command registers that
   have no reset. It raises the request on the next ``reg_clk`` edge, one
   cycle after the capture.
3. The core executes the access in the first cycle in which its synchronized
   request is high and its acknowledge low. A read loads the read data
   register, which has no reset. The acknowledge follows the synchronized
   request one cycle later.
4. The reg_clk side sees the synchronized acknowledge, drops the request,
   marks the present ``reg_req`` as served, raises ``reg_ack`` and, for a
   read, copies the read data into ``reg_rdata``.
5. The core's acknowledge falls after the request, and the reg_clk side
   forwards nothing more until it has seen it low.

The served flag is cleared only when ``reg_req`` falls or by ``rst_reg_n``,
so a ``reg_req`` held high across a core reset is not served twice. A second
flag lets ``reg_ack`` rise once for each ``reg_req``. Because neither the
command nor the read data has a reset, a reset of one side in mid-access
leaves the other side with stable values.

Every crossing path is bounded to 1 ns (one ``core_clk`` cycle) with clock
latency ignored, and none is timed for hold. The core reads the command two
``core_clk`` edges after the first synchronizer stage takes the request,
and the read data is captured two ``reg_clk`` edges after the first stage
takes the acknowledge, so the bound leaves more than a cycle to spare.

The ``reg_clk`` period must be at least four ``core_clk`` periods. In
normal operation the handshake is closed. The request stays up until the
reg_clk side has seen the acknowledge, and the next request waits until it
has seen the acknowledge fall. Every forwarded request is therefore served,
and the command never changes while the core reads it, at any ratio. The
ratio matters when ``rst_reg_n`` cuts a forwarded request short:

* The request may then be up for one ``reg_clk`` cycle only, which must
  span a ``core_clk`` edge with setup and hold to spare.
* The core changes its acknowledge at most four ``core_clk`` cycles after a
  change of the request: one to the first synchronizer edge, one more if
  that edge goes metastable, one to the second stage and one to the
  acknowledge.
* After the cut the reg_clk side samples the acknowledge again on the
  second ``reg_clk`` edge at the earliest, because its reset synchronizer
  holds it for two edges. It forwards a new command on the fourth edge at
  the earliest.

With four ``core_clk`` cycles in a ``reg_clk`` cycle, the cut request is
taken by the core, served, and its acknowledge has fallen within one
``reg_clk`` cycle of the cut, a full cycle before the reg_clk side samples
it again. In normal operation the core's part of the handshake still takes
at most one ``reg_clk`` cycle, so in the worst case the reg_clk side sees
each change of the acknowledge on the same edge as at the tested ratio, and
the interface's bound of 8 cycles on ``reg_ack`` holds. The testbench runs
only the ratio of 10.

Note that ``rst_reg_n`` is asserted asynchronously, and the requester
clears its bus with it. The reg_clk side therefore takes the command one
cycle before it raises the forwarded request. A reset that falls at the
capture edge stops the request before it rises, and one that falls at the
request edge finds the command already stable, so the core is never given
a command mixed from two bus states. A request that rises is high for at
least one ``reg_clk`` cycle. The testbench cuts writes at several edges
but cannot place a reset inside a setup window.

Scan
~~~~

Every flop except the four reset synchronizer flops is replaced by its scan
twin before the floorplan, so the core is sized with them. After global
placement the flow stitches 16 chains by location:

* The chain ports are taken west to east. The ``core_clk`` flops are sorted
  by x into 16 stripes, and each chain runs north through the west half of
  its stripe and back south through the east half, in bands 2.16 um high, so
  both ends lie near the south edge. The chain that takes the ``reg_clk``
  flops runs north through its whole stripe and ends among them.
* Chain lengths differ by one flop at most, well inside the 10% balance
  target.
* The ``reg_clk`` flops end the chain whose stripe holds their centre,
  behind a lockup latch (``DLLx1``). The latch takes the clock of the last
  ``core_clk`` flop and is open while that clock is low, so the last
  ``core_clk`` bit is held for half a cycle across the hop to the other
  tree.
* A flop whose data comes from the other clock (a synchronizer first stage
  or a qualified capture) never ends a chain section, because the scan path
  would give it a second load behind the crossing.

The flow writes the chain order to ``scan_chains.txt``.

Modes and constraints
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 30 44

   * - mode
     - ``test_mode``, ``scan_en``
     - clocks
     - port budgets
   * - func
     - 0, 0
     - ``core_clk`` 1.0 ns, ``reg_clk`` 10 ns
     - west inputs 400 ps, east outputs 500 ps, register port 4.0 ns,
       ``scan_in`` 400 ps and ``scan_out`` 500 ps
   * - shift
     - 1, 1
     - one 10 ns clock on both clock pins, from one tester source
     - 4.0 ns on every input and output, the resets included

In both modes the setup uncertainty is 30 ps and the hold uncertainty
8 ps. The flow adds a setup margin for each stage before routing (80 ps at
the floorplan, 50 ps at placement, 15 ps after the clock tree and 10 ps at
global route). Cell and net delays carry 5% early and late derates, and the
fakeram cells 10%, since their views are typical only. Every input is
driven by a ``BUFx4`` and every output loads 10 fF. Port budgets count
from the mean arrival of the clock at the registers.

In shift the reset pins are plain inputs, because the synchronizers are
bypassed, and one clock on both pins times every path between the two trees
on one waveform, the lockup latch included. The func exceptions are the
reset and crossing bounds given above, each with its reason in the
constraints.

RTL freeze
----------

Release 1.0's RTL was frozen at commit ea79067: the files under ``rtl/``
and ``macros/`` and the file list in ``design.json``, as the first routed
block and its whole sign-off run were built from them. Release 1.0
(fcd282c) holds that RTL unchanged, and this freeze stays its record.

The freeze is lifted for derivative 1.1, for area recovery. Release 1.0's
three palette engines take 58% of its cells, and each is busy only in the
ingest window. The derivative replaces them by one engine for the three
depths and keeps release 1.0's function, ports, slot of 1,536 cycles and
latency of 1,264 cycles. The testbench stays at its release 1.0 content.

The freeze is declared again at the derivative's first full sign-off pass,
release11, whose RTL is that of commit 81cb55a. From then on a change to the files
under ``rtl/`` or ``macros/`` or to the file list needs a reason from a
report, a review or a failing test, named in its commit and in the run
records.

Three changes have been made under that freeze:

* Commit b30fc37 adds the elaboration stop for unsupported ``COLUMNS``
  widths to ``salmon_pal``, for review row E1 (After derivative 1.1). It
  adds no logic, and synthesis at ``COLUMNS`` = 8 gives a netlist
  byte-identical to release11c's.
* Commit cea03b9 starts a predictor node in the result cycle of an 8x8
  node, because a chain of the slowest nodes by the count in Predictor
  chain timing missed the decision's deadline at ``COLUMNS`` = 14 (the
  palette run's last CU pair, generated at 14).
* Commit 6b7e67e sets the early-header bit for a group discarded after an
  early header, as Protocol errors states, for the errors run's last CU,
  whose STATUS read 0x6 where 0x7 was due.
