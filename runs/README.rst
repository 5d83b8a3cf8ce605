Runs
====

Each row is one run of the flow or of a sign-off check that decided
something. Slacks are at the SS corner (0.63 V, 100 C) with the functional
constraints: 30 ps setup uncertainty, 5% derate on cells and nets, 10% on
the SRAM views, scan flops in. Before the clock tree the clock is ideal.
A record of each run that decided something follows the table.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 9 10 9 8 8 14

   * - run
     - source
     - COLUMNS
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells, area
   * - syn12
     - RTL at 46916d9 with COLUMNS 12
     - 12
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 103,800 cells (96,110 without buffers and ties)
   * - pl12
     - syn12 netlist
     - 12
     - placement
     - -129.9
     - -78.5
     - not run
     - not run
     - 
     - 56% of the core
   * - syn8
     - 7f798c1
     - 8
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 85,723 cells (79,874 without buffers and ties)
   * - pl8
     - syn8 netlist
     - 8
     - placement
     - -100.1
     - -42.9
     - not run
     - not run
     - 
     - 55% of the core
   * - run1
     - 47fb0ce
     - 8
     - placement
     - -5.5
     - -0.05
     - not run
     - not run
     - 
     - 85,591 cells, 54% of the core after repair
   * - run1
     - 47fb0ce, tree stage of 79e9792
     - 8
     - clock tree, repaired
     - -52.7
     - -2.4
     - +14.9 SS, +5.9 FF
     - 
     - 
     - 8,806 hold buffers added
   * - run1
     - as above
     - 8
     - global route
     - -182.2 before repair
     - -21.8 before repair
     - 
     - 0
     - 
     - 901,873 um of wire, 25.3% of the routing resource
   * - run1
     - route script of f5f0e2a
     - 8
     - global route, setup repaired; hold repair stopped
     - -57.3
     - -6.8
     - -55.1 before repair
     - 0
     - not reached
     - 
   * - run1 (rehearsal)
     - run1's tree database with the route scripts of ccee37f and 14d4b23
     - 8
     - global route, setup repaired; detailed route stopped
     - -60.8
     - 
     - -55.1, not repaired
     - 0
     - not reached
     - detailed routing ran out of memory at 80% of its first pass (29 GB) beside a second router
   * - syn_abc
     - ccee37f RTL, ABC script variants
     - 8
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 85,591 to 156,910 cells; see syn_abc.rst
   * - run3
     - d83c0a1 (750 ps target)
     - 8
     - placement
     - -167.5
     - -1.37
     - 
     - 
     - 
     - 88,108 cells, 55% of the core after repair
   * - run3
     - as above
     - 8
     - clock tree, repaired
     - -154.4
     - -1.97
     - +10.8 SS, +9.2 FF
     - 
     - 
     - 10,818 hold buffers; stopped for run4
   * - run4
     - 27f4361 (650 ps target)
     - 8
     - placement
     - -29.7
     - -0.08
     - 
     - 
     - 
     - 88,108 cells, 54% of the core after repair
   * - run4
     - d7ce9dd
     - 8
     - clock tree, repaired
     - -52.0
     - -0.39
     - +15.3 SS, +6.6 FF
     - 
     - 
     - 9,691 hold buffers, port registers within 16.1 ps
   * - run4
     - 16e7d5d
     - 8
     - global route
     - -386.1, not repaired
     - 
     - -200.3, not repaired
     - 1,435 edges (737 ranges)
     - 
     - clock nets on the default rule, ten rounds; three earlier attempts stopped, see run4.rst
   * - run4
     - 16e7d5d
     - 8
     - detailed route, stopped 70% through the first pass
     - 
     - 
     - 
     - 1,435 edges
     - 11,738 in the first pass
     - 
   * - run5
     - a42433a, gap blockages and routability-driven placement
     - 8
     - placement
     - -53.1
     - -0.17
     - 
     - 12,969 (estimate, three rounds)
     - 
     - 54% of the core after repair
   * - run5
     - 2fecfed
     - 8
     - clock tree, repaired
     - -47.6
     - -0.35
     - +15.8 SS, +1.8 FF
     - 
     - 
     - 10,796 hold buffers, port registers within 19.3 ps
   * - run5
     - 2fecfed
     - 8
     - global route; not routed further
     - -267.6, not repaired
     - 
     - -141.9, not repaired
     - 4,622 (3,930 ranges)
     - 
     - overflow at the first macro column, see run5.rst
   * - run6
     - 30870b1, short macro columns with corridors
     - 8
     - placement
     - -3.1
     - -0.01
     - 
     - 0 (estimate, three rounds)
     - 
     - 53% of the core after repair
   * - run6
     - 2fecfed
     - 8
     - clock tree, repaired
     - -2.9
     - -0.01
     - -6.1 SS, +3.9 FF
     - 
     - 
     - 9,325 hold buffers, port registers +31.2 SS and +44.9 FF from the mean (missed)
   * - run6
     - 2fecfed
     - 8
     - global route
     - -42.2
     - 
     - -10.8
     - 0
     - 
     - 10 repair buffers
   * - run6
     - 2fecfed
     - 8
     - detailed route, extracted, before the ECO
     - -12.6
     - -0.10
     - -12.4 (TNS -0.06 ns)
     - 
     - 0
     - 739,523 um of wire, 89 min at 10 threads
   * - run6
     - 048442b
     - 8
     - ECO, stopped in its second detailed route
     - 
     - 
     - 
     - 
     - 12,587 after the first round
     - 1,088 hold buffers; the machine was replaced, see run6.rst
   * - run7
     - 95a9276, rebuilt from a clean build
     - 8
     - placement
     - -3.1
     - -0.01
     - 
     - 0 (estimate)
     - 
     - 53% of the core, identical to run6
   * - run7
     - 26afe97, reg_clk chain, port leaves, shift hold
     - 8
     - clock tree, repaired
     - -2.9
     - -0.01
     - -6.1 SS, +3.9 FF; shift +27.3 SS
     - 
     - 
     - 8,942 + 62 hold buffers, port registers within 26.2 ps
   * - run7
     - 26afe97
     - 8
     - global route
     - -60.4
     - 
     - -23.2
     - 0
     - 
     - 897,943 um estimate
   * - run7
     - 26afe97
     - 8
     - detailed route
     - -23.7 extracted
     - -0.09
     - -13.2
     - 
     - 0
     - 743,104 um of wire, 64 min at 10 threads
   * - run7
     - 26afe97
     - 8
     - ECO, finish, sign-off
     - -0.7
     - -0.001
     - +5.4 SS, +3.4 FF (func); shift removal -30.4
     - 
     - 123
     - 229 hold buffers; GDS and views written, see run7.rst
   * - run8
     - 84510ec, rebuilt from a clean build
     - 8
     - placement
     - -3.1
     - -0.01
     - 
     - 0 (estimate)
     - 
     - 53% of the core, identical to run7
   * - run8
     - f3d158f, reset chains in shift
     - 8
     - clock tree, repaired
     - -2.9
     - -0.01
     - -6.1 SS, +3.9 FF; shift +27.3 SS, resets +86.2
     - 
     - 
     - run7's tree plus 11 reset delay buffers
   * - run8
     - a2f641e, clock sink repair
     - 8
     - global route
     - -60.4
     - 
     - -33.0
     - 0
     - 
     - 2 registers moved, 6 leaves split, 4 leaves resized
   * - run8
     - a2f641e
     - 8
     - detailed route
     - -25.1 extracted
     - -0.10
     - -22.8
     - 
     - 0
     - 743,023 um of wire, 35 min at 10 threads
   * - run8
     - a2f641e, 54747c5
     - 8
     - ECO rounds 1 and 2, finish, sign-off
     - +3.2
     - 0
     - +6.9 SS, +5.0 FF (func); shift -4.4 FF at reg_addr[2]
     - 
     - 0
     - 394 + 7 hold buffers; sign-off fails shift hold only, see run8.rst
   * - run8
     - 643b9da
     - 8
     - ECO round 3 (shift), finish, sign-off
     - +3.2
     - 0
     - +3.9 (sign-off, all modes and corners)
     - 
     - 0
     - 46 cells changed; SIGNOFF OPEN, only mutants open, see run8.rst
   * - run9
     - 4276678, setup repair at global route, on run8's tree database
     - 8
     - global route
     - -21.2
     - 
     - -33.0
     - 0
     - 
     - 53 endpoints repaired (3 buffers, 77 cells resized), then run8's clock sink repair
   * - run9
     - 4276678
     - 8
     - detailed route
     - -20.9 extracted
     - -0.03
     - -22.6
     - 
     - 0
     - 743,027 um of wire, 33 min at 10 threads
   * - run9
     - 4276678
     - 8
     - ECO rounds 1 to 3, finish, sign-off
     - +4.25 (sign-off)
     - 0
     - +3.6 (sign-off, all modes and corners)
     - 
     - 0
     - round 1 left 1,148 routing violations, round 2 cleared them; SIGNOFF OPEN, only mutants open, see run9.rst
   * - run10
     - 62c9feb, clean make signoff in a fresh clone
     - 8
     - placement
     - -3.1
     - -0.01
     - 
     - 0 (estimate)
     - 
     - netlist, placed DEF and scan chains byte for byte run8's
   * - run10
     - 62c9feb
     - 8
     - clock tree, repaired
     - -2.9
     - -0.01
     - -6.1 SS, +3.9 FF; shift +27.3 SS
     - 
     - 
     - tree report equal to run8's
   * - run10
     - 232a2ac, clock sinks repaired first
     - 8
     - global route
     - +0.1
     - 
     - -33.0
     - 0
     - 
     - 13 slew buffers, 80 cells resized for setup
   * - run10
     - 232a2ac
     - 8
     - detailed route
     - +2.2 extracted
     - 0
     - -23.0
     - 
     - 0
     - 742,969 um of wire, 33 min at 10 threads
   * - run10
     - 232a2ac
     - 8
     - ECO rounds 1 to 3, finish, sign-off
     - +4.43 (sign-off)
     - 0
     - +3.28 (sign-off, all modes and corners)
     - 
     - 0
     - 380 + 5 + 46 hold buffers, every round routed clean; SIGNOFF OPEN, only mutants open, 2 h 41 min in all, see run10.rst
   * - netcap3
     - run10's global route and final databases, 6074e64
     - 8
     - global route database priced again
     - 
     - 
     - 
     - 
     - 
     - GCell-priced estimate 60.6% of 7,575 long nets within 10% of extracted; see netcap3.rst
   * - portreg3
     - run10's placement, scratch tree stage
     - 8
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - port registers at SS -38.0 to +48.4 ps as built, -13.1 to +49.6 ps in the best variant; not adopted, see portreg3.rst
   * - release1
     - fcd282c, fresh clone
     - 8
     - global and detailed route
     - +0.6 on the GCell price
     - 0
     - -23.7
     - 0
     - 0
     - databases through detailed routing byte-identical to run10's
   * - release1
     - fcd282c, fresh clone
     - 8
     - ECO rounds 1 to 3, finish, hand-off, sign-off
     - +4.36 (sign-off)
     - 0
     - +3.49 (sign-off, shift FF); func FF +6.63
     - 
     - 0
     - 509 + 9 + 44 cells; round 1 stalled at 271 violations after DRT-1231 and round 2 cleared them; SIGNOFF OPEN, only mutants open; 3 h 3 min, see release1.rst
   * - release11
     - 8c578d0 to 501f36f, fresh clone (derivative 1.1, RTL of 81cb55a)
     - 8
     - synthesis to sign-off
     - +10.9 placed (40 ps margin); sign-off met
     - 0
     - +7.0 after ECO round 2
     - 0
     - 0
     - 54,132 cells synthesized, 63,008 final; SIGNOFF OPEN, only mutants open; own checks fail on net capacitance, slack correlation and reset X; see release11.rst
   * - tree11
     - 83e4522, fresh clone, placement with the 50 ps margin; scratch tree variants
     - 8
     - placement, clock tree
     - -23.1 placed (50 ps margin); tree -12.7, +4.1 in v2
     - 
     - 
     - 0 at global route
     - 
     - port registers -36.4 to +88.1 ps at SS with leaves moved up the tree, -17.5 to +20.7 ps with leaves resized only (v2, adopted); see tree11.rst
   * - release11b
     - 83e4522 to 61d0beb, fresh clone
     - 8
     - synthesis to sign-off
     - +8.47 (sign-off)
     - 0
     - +7.19 (sign-off, FF)
     - 0
     - 0
     - 63,479 cells, 33,313 um2 die; SIGNOFF OPEN, only mutants open, after an ECO rerun for one 335 ps slew; own checks fail on net capacitance (56.6%) and slack correlation (global route median 3.9 ps optimistic); see release11b.rst
   * - release11c
     - 5fd2e53 to c3aced0, fresh clone; the release run of 1.1
     - 8
     - synthesis to sign-off
     - +8.95 (sign-off)
     - 0
     - +7.17 (sign-off, FF)
     - 0
     - 0
     - 63,479 cells, 33,313 um2 die; SIGNOFF OPEN with 27 passed, the lock among them, only mutants open; own checks 8 of 9 (net capacitance 56.3%); 2 h 4 min, see release11c.rst
   * - release12
     - 5ada647 to 2353ace, fresh clone; the release run of 1.2
     - 8
     - synthesis to sign-off
     - +8.95 (sign-off)
     - 0
     - +7.17 (sign-off, FF)
     - 0
     - 0
     - databases byte-identical to release11c's; SIGNOFF OPEN with 27 passed, only mutants open (23 of 30); ``--release`` SIGNOFF FAIL on mutants alone; own checks 9 of 10 (net capacitance 56.3%); 1 h 56 min; see release12.rst
   * - fp13ref
     - release12's floorplan and flow at dbdfba3, on the synthesis of c40ef51
     - 8
     - global route
     - -23.1 (place), -5.3 (grt)
     - -0.0235 (place)
     - -6.3 (grt)
     - 0
     - 
     - placed HPWL 409,484 um, global route 592,869 um, as release12; see floorplan13.rst
   * - fp13a
     - release12's columns with a placement region over the engine field
     - 8
     - global placement
     - 
     - 
     - 
     - 
     - 
     - GPL-0305: the region counted 14,184 um2 of blockages against its 5,196 um2; fp13a-diag shows 0 um2 once the blockages are destroyed; see floorplan13.rst
   * - fp13b
     - originals next to the west field, residuals behind a 16 um channel
     - 8
     - global route
     - -1.4 (place), +9.4 (grt)
     - -0.002 (place)
     - -5.4 (grt)
     - 101 (place estimate), 0 (grt)
     - 
     - placed HPWL 438,352 um, global route 630,270 um; lost on wire and overflow
   * - fp13c
     - an engine field between the originals and the node store and index column
     - 8
     - global route
     - -4.2 (place), -3.6 (grt)
     - -0.0063 (place)
     - +1.5 (grt)
     - 0
     - 
     - placed HPWL 409,619 um; placement kept 1.5% of the engine in its field
   * - fp13d
     - the engine in the west field before the originals, residuals beside the east strip (c40ef51)
     - 8
     - global route
     - 0.0 (place), +6.2 (grt)
     - 0
     - +2.1 (grt)
     - 0
     - 
     - placed HPWL 387,953 um, global route 572,214 um, 95.8% of the engine in its field; taken for 1.3
   * - rel13a
     - fresh clone at c40ef51, the first release run of 1.3
     - 8
     - detailed route (stopped)
     - +6.2 (grt)
     - 0
     - +2.1 (grt)
     - 0
     - 
     - tree stage port registers -23.4 to +61.1 ps at SS, +68.3 at FF, against 30 ps; stopped; see tree13.rst
   * - tree13b to tree13f
     - the tree stage alone on rel13a's placement, with changes to the port register loop
     - 8
     - clock tree
     - +2.7 (tree13f)
     - 0
     - +3.9 (tree13f, FF)
     - 
     - 
     - port registers +42.3, stopped, +24.6/+30.9, the same, and -24.0 to +25.4 ps at SS and -13.6 to +21.7 ps at FF (tree13f, committed as 07a128d); see tree13.rst
   * - release13
     - 07a128d to global route, 5dff20d from the ECO rounds, fresh clone; the release run of 1.3
     - 8
     - synthesis to sign-off
     - +22.91 (sign-off)
     - 0
     - +7.01 (sign-off, FF)
     - 0
     - 0
     - 63,093 cells, 33,313 um2 die, engine field 95.8%; first pass SIGNOFF FAIL on clock slew (2 pins at 61.2 ps), then the ECO's clock sink step; SIGNOFF OPEN with 26 passed, only mutants open (23 of 30); ``--release`` SIGNOFF FAIL on mutants alone, 28 passed with the lock; own checks 9 of 10 (net capacitance 57.7%); 2 h 43 min; see release13.rst
   * - tree14 t1 to t5
     - the tree stage on 1.4's placement with spares; t1 in the run at 0c13b46, t2 to t5 in the working build
     - 8
     - clock tree
     - +5.0 (t4)
     - 0
     - +5.6 (t4, FF)
     - 
     - 
     - port registers -24.8 to +49.2 ps at SS (t1, spare flops as sinks), -23.9 to +27.5 and +34.5 at FF (t2, kept), -51.0 (t3), -23.1 to +28.2 and +34.7 at FF (t4, kept), t4 again (t5); see release14a.rst
   * - eco14-standin
     - the metal-only stage on t1's routed database, net4476 re-driven by two spare buffers
     - 8
     - metal-only stage, frozen, equivalence and structure
     - +17.2
     - 0
     - -0.5 (FF, before any ECO round)
     - 0
     - 
     - cells added 0, moved 0, 5 nets rerouted; frozen failed M1 to M5 with the signal layers listed, which showed that sign-off holds the listed layers; see eco14.rst
   * - release14a
     - bf11643 to detailed route, 7eed3ac and then 69e6ebc from the ECO rounds, fresh clone; the first attempt at the release run of 1.4
     - 8
     - synthesis to sign-off
     - +16.00 (sign-off)
     - 0
     - +7.00 (sign-off, FF)
     - 0
     - 0
     - 65,624 cells (1,920 spares), 33,313 um2 die; passes 1 and 2 SIGNOFF FAIL on clock slew (126.3 and 140.7 ps); pass 3 SIGNOFF OPEN with 27 passed, only mutants open; ``--release`` SIGNOFF FAIL on mutants alone, 28 passed; own checks 10 of 12 (net capacitance 57.3%, port registers 34.4 ps); see release14a.rst
   * - eco14a
     - the metal-only stage on release14a's final database at 69e6ebc, net4476 re-driven by two spare buffers
     - 8
     - metal-only stage and a whole sign-off run of the metal configuration
     - +16.00 (sign-off)
     - 0
     - +7.00 (sign-off, FF)
     - 0
     - 0
     - cells added 0, moved 0, 4 nets rerouted; 28 checks passed with drc and lvs; SIGNOFF FAIL on record alone (no row of the configuration's own), mutants open; see eco14.rst
   * - release14
     - 39f796c, fresh clone, one uninterrupted run; the release run of 1.4
     - 8
     - synthesis to sign-off
     - +16.00 (sign-off)
     - 0
     - +6.86 (sign-off, FF)
     - 0
     - 0
     - 65,625 cells (1,920 spares), 33,313 um2 die; the ECO buffered two early port registers; SIGNOFF OPEN with 27 passed, only mutants open; ``--release`` SIGNOFF FAIL on mutants alone, 28 passed with the lock and the record; own checks 11 of 12 (net capacitance 57.3%); 1 h 54 min; see release14.rst
   * - eco14
     - the metal-only stage on release14's final database at 39f796c, net4476 re-driven by two spare buffers
     - 8
     - metal-only stage and a whole sign-off run of the metal configuration
     - +16.00 (sign-off)
     - 0
     - +6.86 (sign-off, FF)
     - 0
     - 0
     - cells added 0, moved 0, 4 nets rerouted; SIGNOFF OPEN with 28 passed (drc, lvs, frozen with the supply mesh held), only mutants open; the spare check passes with group 22 taken; see eco14.rst
   * - release15
     - a3c6600 (stages to round 3, fresh clone), 1b96f17 (round 4 and the sign-off run, fresh clone on the same build); the release run of 1.5
     - 8
     - synthesis to sign-off
     - +10.40 (sign-off)
     - 0
     - +7.02 (sign-off)
     - 0
     - 0
     - 65,724 cells (1,920 spares), 33,313 um2 die; a first sign-off failed port skew (52.5 ps) and crossings (chain 2 ending on a synchronizer), mended by ECO round 4; SIGNOFF OPEN with 27 passed, only mutants open; ``--release`` SIGNOFF FAIL on mutants alone, 28 passed with the lock and the record; own checks 9 of 12 (net capacitance 57.3%, slack correlation 2.6 ps optimistic at the tree, port registers +35.0 ps); see release15.rst
   * - ci20
     - b451bb8, ``.ci/run`` on a clean clone with an empty HOME
     - 8
     - legalized global placement
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 2_floorplan.odb byte-identical to release15's; every step passed in 894 s (ci19 at 92fada1: 2,000 s; ci21 at 22d6ac8: 871 s; ci22 at d2c9946: 847 s); see ci20.rst

Records
-------

* ``pl8.rst``: the first placement at COLUMNS 8 misses by 100 ps.
* ``run1.rst``: placement meets timing at SS once SLVT joins the Vt plan.
* ``tree_macros.rst``: SRAM clock pins on buffers of their own, and port
  register leaf sizing.
* ``syn_abc.rst``: ABC's ``&nf`` mapper against a delay target takes the
  present RTL from 129,274 to 88,108 cells.
* ``run3.rst``: the 750 ps netlist misses the placement bar by 117 ps.
* ``run4.rst``: the 650 ps netlist through placement, the clock tree and
  global routing.
* ``run5.rst``: soft blockages over the column gaps move the overflow to
  the first macro column and do not remove it.
* ``run6.rst``: short macro columns with corridors route globally with no
  overflow and in detail with no violation.
* ``run7.rst``: the first pass to GDS and a whole sign-off run, with the
  shift fixes in the clock tree stage.
* ``run8.rst``: reset delay chains in shift, clock sink repair at global
  route and ECO rounds in both modes take the block from run7's misses to
  SIGNOFF OPEN with only mutants open.
* ``run9.rst``: where the pre-route estimates part from extraction, and
  setup repair at global route, which brings the slack correlation within
  its bounds.
* ``run10.rst``: a clean ``make signoff`` rebuilds run8's netlist,
  placement and tree exactly, and the clock sinks repaired ahead of setup at
  global route bring that stage's estimate within 3 ps of the routed block.
* ``netcap3.rst``: global routes priced GCell by GCell from the kit's
  extraction rules by track occupancy reach 60.6% of long nets within 10%
  of extracted, against 53.4% at the per-layer RC.
* ``portreg3.rst``: per-register clock buffers at the tree stage fix the
  early port registers but not the SRAM read registers at the scan chain
  ends, which a slow third-level tree net makes late.
* ``release1.rst``: the release run from a fresh clone at fcd282c, with
  the FF views read first in the ECO, which lifts func hold at FF to
  +6.63 ps, and the hand-off views read back within 5 ps.
* ``release11.rst``: derivative 1.1's first full pass, on the smaller
  die with one palette engine, whose placed slack read 3.8 ps optimistic.
* ``tree11.rst``: moving late port register leaves up the tree loads the
  upper nets and diverges; resizing the leaves alone holds them within
  21 ps at SS.
* ``release11b.rst``: the derivative through sign-off with the clock plan
  and the ECO's slew buffers; SIGNOFF OPEN with only mutants open.
* ``release11c.rst``: the release run of 1.1 with the 10 ps global route
  margin; every check that release 1.0 passed passes, and the port
  registers too.
* ``floorplan13.rst``: four arrangements of the fields and columns on
  release12's netlist against release12's floorplan, at placement and
  global route; a placement region diverges, and the engine placed before
  the originals wins.
* ``tree13.rst``: the 1.3 floorplan's west input port registers come up to
  61 ps late at the tree stage, and late leaves fed from a nearer ancestor
  bring them within 30 ps.
* ``release12.rst``: the release run of 1.2 rebuilds release11c's databases
  byte for byte after the flow's cleanups; the memory plan check catches
  six of the nine mutant survivors on the RTL, but cannot count in
  sign-off.
* ``release13.rst``: the release run of 1.3 on the new floorplan, with the
  ECO's clock sink step after a first pass that failed on two clock pins;
  every check that release12 passed passes.
* ``release14a.rst``: the first attempt at the release run of 1.4 with
  spare cells; the tree trials for the port registers, and two passes that
  failed on one spread leaf's clock slew before the ECO split its pins.
* ``release14.rst``: the release run of 1.4 in one run, with the ECO's
  buffer for port registers that routing left early.
* ``eco14.rst``: the metal-only stage on a stand-in, on release14a's and
  on release14's base; no cell added or moved, and sign-off's frozen check
  passes with the supply mesh held.
* ``release15.rst``: the release run of 1.5 after the chain, status bit
  and make status mends; a fourth ECO round for late port registers fed
  through a repeater and a scan chain that ended on a synchronizer.
* ``ci20.rst``: CI from 2,000 s to 894 s, with the floorplan stage's unit
  script listing each net's drivers once and the test's two halves side by
  side.
