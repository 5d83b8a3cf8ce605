Ci20: CI back within its 20 minutes
===================================

CI's ``.ci/run`` took 2,000 s on a clean clone of 92fada1 with an empty
HOME, alone on the machine (run ci19), against an aim of 20 minutes. Its
steps ran one after another, and the output folders' times give each
step's share:

.. list-table::
   :header-rows: 1

   * - step
     - ci19 (92fada1), s
     - ci20 (b451bb8), s
   * - bench, coverage and mutants
     - 205
     - 380
   * - memory plan check
     - 61
     - 69
   * - chain timing at ``COLUMNS`` 14
     - 336
     - 444
   * - make status check
     - 8
     - not in CI
   * - synthesis
     - 110
     - 139
   * - floorplan stage
     - 772
     - 123
   * - global placement
     - 126
     - 112
   * - placement check
     - 113
     - 113
   * - early sign-off check
     - 117
     - 108
   * - floorplan check
     - 69
     - 18
   * - spare check and its fault test
     - 78
     - 87
   * - ``.ci/run``
     - 2,000
     - 894

The floorplan stage was the cause. ``unit_cells`` in
``flow/salmon_pal/units.tcl`` follows each unit's fan-in cones, and for
every input pin it walked all the pins of the pin's net to find the
driver. Once the scan swap has put all 8,712 flops on the scan enable and
the scan tie, each flop cost two walks of 8,712 pins, plus its clock net.
A copy of the floorplan script with the time printed between its steps,
on ci19's synthesis netlist at 5 threads, spent 659 s of 762 in the
floorplan and unit script, and 73 s in the power grid check.

b0c1d8d lists each net's drivers once per call of ``unit_cells``, in the
net's own pin order, so the cells that each unit claims and their order
are unchanged. The same timed script then spent 13 s there and 119 s in
all. Its ``2_floorplan.odb`` equals release15's and ci19's byte for byte
(sha256 02ad4f9d4fbbf1633e2edcfeb8c63acf9689c8572f3f7cb722c5e9e686166e7e
for all three), and its log is the same line for line. The placement
stamp hashes that database, so a build folder of release15 runs the
floorplan stage again at HEAD and then nothing before ECO round 4, whose
script changed in 2c8781c. ``make place`` at 9412ed2 on a copy of
release15's build folder up to placement (its tech folder, stamps,
netlist, floorplan and placement) ran the floorplan stage in 109 s, wrote
the same database, and left the placement stamp and ``3_place.odb`` as
they were. The floorplan check uses the same script (69 s in ci19, 18 s
in ci20), and so does the interface traffic report, which was not timed.

b451bb8 runs ``make test`` as two jobs, the simulation half (``make
test-sim``) and the flow half (``make test-flow``), which share no file.
The simulation half takes ``TEST_JOBS`` = 7 cores beside the flow's 8, so
its steps run longer than in ci19, and it is now the longer half (893 s
against 700 s for the flow). The make status check tests the Makefile's
exit status and moved to ``make test-make`` (2 s), outside CI.

Ci20 is ``.ci/run`` on a clean clone of b451bb8 with an empty HOME, alone
on the machine: every step passed as in ci19, and it ended in 894 s
(``ci: make test passed in 894 s``). The mutant check gave the same
23 of 30.

Two more runs of ``.ci/run`` in the same way, on commits whose changes
after b451bb8 are documents and records only, passed with the same
results: ci21 (22d6ac8) in 871 s and ci22 (d2c9946) in 847 s.

Not done: the chain timing build, the longest step left, was not shortened,
and no CI run was timed on a machine shared with other runs.
