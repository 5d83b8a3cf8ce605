Port registers at the tree stage: leaves and single registers
=============================================================

The specification holds every register on a port's path within 30 ps of
its clock's mean arrival. Run10's tree stage balanced the 344 registers on
the functional ports' paths by whole leaves, and sign-off, which counts
375 with the scan chains' first and last flops and the synchronizer
stages, read 42.8 ps at SS on the final database. These scratch sessions
ran on run10's placement (62c9feb through placement, so the tree is
run10's own) with ``scan_in*`` and ``scan_out*`` added to the port lists.
The tree stage was stopped after the macro clock pins and the reg_clk
delay chain, and ``balance.tcl`` in ``runs/portreg3/`` ran the balancing
on that database with placement estimates, 6 threads.

Why whole leaves spread them to -109 ps
---------------------------------------

The earlier scratch tree stage with the scan ports in the lists re-fed or
resized 36 leaves. A late leaf is fed from one buffer higher, which takes
a whole buffer stage (at SS about 40 to 60 ps, with its wire) out of every
register on it, so a leaf 20 to 50 ps late lands 30 to 60 ps early. With
the scan chain ends in the set, the leaves to move are the late ones
around the SRAM read registers and the act_cost gated tree, and their
other port registers overshoot with them. Resizing a leaf one step can't
take that back in the remaining rounds. Per-register action was tried next.

What was tried
--------------

All figures are core_clk at SS and FF, from the mean of every core_clk
register, over the 375 port registers, after detailed placement of the
added buffers. reg_clk's 79 port registers stayed within 5.1 ps in every
variant.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 10

   * - variant
     - SS (ps)
     - FF (ps)
     - registers changed
   * - the tree as built, no balancing
     - -38.0 to +48.4
     - -28.0 to +45.0
     - 0
   * - move a register to the leaf within 30 um whose mean is nearest the clock's mean
     - -25.9 to +48.2
     - -21.2 to +44.9
     - 28 moved, 15 moved back in the next round
   * - own BUFx4 per register, fed from above its leaf if late or from its leaf if early, climbing one level a round
     - -107.3 to +21.8
     - -54.6 to +22.3
     - 187 changes in five rounds
   * - own BUFx4 fed from the tree net within 40 um whose nearest load plus 14 ps comes closest to the mean
     - -13.1 to +49.6
     - -11.1 to +46.9
     - 104
   * - as above, the net's driver within 120 um, Elmore delay of the new wire added to the prediction
     - -10.9 to +76.7
     - -12.8 to +52.5
     - 113

The code in ``runs/portreg3/`` is the last variant.

Cause of the misses
-------------------

* Moving a register to another leaf follows the leaf's mean, but a
  register's own arrival differs from its leaf's by its distance to the
  leaf buffer, so the moves went back and forth.
* Climbing one level at a time gives steps of 40 to 100 ps. The act_cost
  register ``total_ycgco[15]`` stayed at +32 to +35 ps for two levels and
  then went to -73.8 ps at the gated tree's root net.
* The predicted taps miss by 20 to 50 ps for the late registers. Several
  registers chose the same leaf in one round (nine east registers chose
  ``clknet_leaf_51_u_east.gated_clk``), and their branches slowed that leaf.
  A branch of 60 to 120 um from a high net also brings a slow slew to the
  new buffer, whose delay then differs from the one measured at its old
  place.
* The late end is always the same group. The SRAM read registers at the
  scan chain ends (``u_index_high.rdata[11]``, ``u_index_low.rdata[27]``,
  ``g_originals[0..1].u_originals.rdata``) sit on leaves around the macros
  that are +33 to +38 ps late as a whole, and the act_cost and the upper
  east registers are on gated trees with no earlier tree net nearby. The
  early end is fixed by a buffer of its own in every variant.

A probe on the same database traced the late group. The read register
of ``u_index_high`` for bit 11 sits at (277, 2) um, 7 um from its leaf
buffer, and the leaf's input net ``clknet_3_5_0_core_clk_regs`` runs from
its BUFx12f at (186, 43) um to 19 pins across the macro corner. At that
leaf's input the arrival is 349 ps at SS with 173 ps of slew, and the leaf
then takes 64 ps to the register (413 ps, mean 364.6 ps). A buffer of the
register's own on the same net gets the same 173 ps slew at its input::

   own buffer fed from clknet_3_5_0   input (SS)   register (SS / FF)
   none, as built                     -            413.0 / 261.3 ps
   BUFx2                              353.4 ps     391.0 / 248.4 ps
   BUFx4                              353.4 ps     404.6 / 258.1 ps
   BUFx8                              354.0 ps     403.3 / 257.8 ps

So no tap near these registers is early enough, and the cause is the slow
edge of the long third-level net, which the tree builder leaves since
only the clock pins of the registers are held to the slew limit. The tap
predictions also read stale arrivals once the first buffer of a round had
been added, since the timer is not updated between edits within a round.

Outcome
-------

No variant holds the 375 registers within 30 ps at the tree stage, so the
flow keeps run10's tree stage unchanged, and the spread stays open on the
pending list with this record as its third attempt. A fix has to give the
macro corner's upper nets a sharp edge, for example a shorter buffer
distance in the tree builder or repeaters on the third-level nets, and
that rebuilds the whole tree with its repairs. One probe of the first
kind was run: the tree built again on run10's placement with
``clock_buffer_distance`` at 30 um in place of 60 um (otherwise run10's
settings) put the 375 registers at -44.6 to +49.7 ps at SS and -21.5 to
+47.7 ps at FF before any balancing, no better than the tree as built.
Repeaters on the third-level nets were not tried.
