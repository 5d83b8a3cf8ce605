Tree13: the west input port registers on the 1.3 floorplan
==========================================================

The first release run of the 1.3 floorplan, rel13a (a fresh clone at
c40ef51), built placement and global route databases identical in their
figures to fp13d's, but its tree stage missed the port register spread:

.. code-block:: text

   core_clk SS       port registers    373  from the mean  -23.4 to  +61.1 ps
   core_clk FF       port registers    373  from the mean  -16.0 to  +68.3 ps
   port registers at most 68.3 ps from the mean, limit 30 ps: met -> missed

Release12's tree had them at -17.5 to +20.7 ps at SS. The own check holds
them to the specification's 30 ps after routing, and sign-off's port skew
to 50 ps, so rel13a was stopped in detailed routing.

Cause
-----

The late registers are ``west_stage``'s input registers at the west edge
(``u_west.pix_q``, x 2 to 8 um, y 6 to 36 um), 51 to 61 ps after the mean
of 311.1 ps at SS. Tracing their clock from the port in rel13a's tree
database:

.. code-block:: text

   clknet_leaf_9_core_clk_regs <- clkbuf_leaf_9 BUFx12f (37,36) fo20
     <- wire7760 BUFx12f (16,74) fo19 <- clkbuf_3_0_0 BUFx12f (95,75) fo1
     <- clkbuf_1_0_0 BUFx12f (95,31) fo4 <- clkbuf_0 BUFx12f (121,63) fo2

The branch buffer of the west edge stands at x 95 um, east of the
originals' columns (x 59 to 93 um), so the clock runs 44 um north,
80 um back west to a repeater that drives 19 leaves over 70 um, and then
to the leaves. In fp13ref (release12's floorplan, with no macro next to
the west field) the same leaves hang on ``clkbuf_3_0_0`` at (24,48), and
the path from the root is about 100 um against about 210 um here. The
port register loop of the tree stage had already given every one of these
leaves the strongest buffer, which could not help a late parent net.

Tries
-----

Each try ran the tree stage alone on rel13a's placed database, at the
stage's 6 threads.

=======  ===================================================  ==============  ==============
try      change to the port register loop                     SS (ps)         FF (ps)
=======  ===================================================  ==============  ==============
rel13a   none                                                 -23.4 to +61.1  -16.0 to +68.3
tree13b  late leaves at the strongest buffer get a copy of    -23.4 to +42.3  -15.4 to +40.7
         their parent, at their centre, fed from the
         parent's input
tree13c  late leaves fed through a new buffer from the        stopped
         nearest ancestor at any height, halfway
tree13d  as tree13c, from the nearer of the two ancestors     -21.8 to +24.6  -14.6 to +30.9
         above the parent, five rounds
tree13e  as tree13d, eight rounds                             -21.8 to +24.6  -14.6 to +30.9
tree13f  as tree13d, at most six leaves on a new buffer       -24.0 to +25.4  -13.6 to +21.7
=======  ===================================================  ==============  ==============

tree13b kept the long parent net, so the copy's leaves gained only about
20 ps. In tree13c the nearest ancestor of four north-west leaves was the
repeater at the clock port, above the delay buffers that balance the
tree's upper levels, and those leaves came 186 to 204 ps early; the run
was stopped. tree13d bounds the climb to two levels. The west leaves then
hang on one new buffer fed from ``clkbuf_1_0_0`` and end within the spread
at SS, but 19 leaves over 70 um on one buffer left one of them 30.9 ps
late at FF. tree13e gave the loop eight rounds and ended exactly as
tree13d: its sixth round found nothing to change, since the late leaf
already hung on a new buffer. tree13f splits the late leaves of a parent
into groups of at most six along the longer side of their spread, each on
a buffer of its own, and the west leaves now take four buffers
(``clkbuf_port_split_2`` to ``_5``). The loop keeps its five rounds.

tree13f's repaired tree reads setup +2.7 ps at SS and hold +11.2 ps at SS
and +3.9 ps at FF, and its hold repair adds 6,943 buffers where rel13a's
added 8,099 (release12: 6,905). Most of the extra hold buffers of the
1.3 floorplan were therefore the late west edge's, not the floorplan's.
The change is in commit 07a128d, and release13 ran with it.
