syn_abc: the ABC script and the cell count
==========================================

Source: the RTL at ccee37f (the same RTL as a7166e5), synthesized with
run-time copies of ``flow/lib/synth.tcl`` that differ only in the ABC
script, each with ``yosys -c`` on its own. Timing without wires is an
OpenSTA run on each netlist at SS with the functional constraints and no
stage margin (30 ps setup uncertainty, 5% derate).

Cause
-----

From 47fb0ce to a7166e5 the netlist grew from 85,591 to 129,274 cells
while the RTL gained only register stages. The generic netlists before ABC
are the same size: 90,627 gates with the east formatter of 47fb0ce and
90,817 with the present one. The growth is ABC's. Its ``map`` command timed
the block at 5.3 to 6.6 ns, far from any real path, so it took no useful
delay target, and its area recovery swung between 70,274 and 113,814 gates
on nearly equal input. Its newer mapper ``&nf`` times the block at the
target it is given.

.. list-table::
   :header-rows: 1

   * - ABC script (after ``strash``)
     - Vt plan
     - cells
     - LVT / SLVT
     - ABC's delay (ps)
     - wireless setup WNS (ps)
   * - ``dch; map -B 0.9`` (run1, RTL of 47fb0ce)
     - LVT RVT SLVT
     - 85,591
     - 10,288 / 8,647
     - 5,906
     - +108.7
   * - ``dch; map -B 0.9`` (a7166e5, CI)
     - LVT RVT
     - 129,274
     - not read / 0
     - not read
     - not run
   * - ``dch; map``
     - LVT RVT
     - 156,910
     - 39,714 / 0
     - 5,239
     - not run
   * - ``dch; map -a``
     - LVT RVT
     - 96,974
     - 30,085 / 0
     - 5,453
     - not run
   * - ``dch; map -a``
     - LVT RVT SLVT
     - 95,565
     - 12,827 / 23,913
     - 5,451
     - not run
   * - ``&dch -f; &nf -D 900``
     - LVT RVT
     - 88,108
     - 16,999 / 0
     - 893
     - -51.1
   * - ``&dch -f; &nf -D 900``
     - LVT RVT SLVT
     - 88,092
     - 11,391 / 5,608
     - 898
     - -43.8
   * - ``&dch -f; &nf -D 820``
     - LVT RVT
     - 88,108
     - 18,760 / 0
     - 815
     - +33.8
   * - ``&dch -f; &nf -D 750``
     - LVT RVT
     - 88,108
     - 21,580 / 0
     - 747
     - +101.3
   * - ``&dch -f; &nf -D 750``
     - LVT RVT SLVT
     - 88,092
     - 11,473 / 8,360
     - 747
     - +106.1
   * - ``&dch -f; &nf -D 650``
     - LVT RVT
     - 88,108
     - 29,450 / 0
     - not read
     - +193.8

The ``&nf`` scripts run ``&fraig -x``, ``scorr``, ``dc2`` and ``dretime``
before the choices, and ``buffer -c``, ``upsize -c`` and ``dnsize -c`` with
the same target after mapping. ABC's own delay sits about 100 ps under
OpenSTA's worst arrival, which adds the flop's setup, the uncertainty and
the derate.

Decision
--------

* The flow maps with ``&nf`` against 650 ps (27f4361). The cell count does
  not depend on the target between 650 and 900 ps; the target only moves
  cells between RVT and LVT, and LVT is unrestricted.
* SLVT stays out of the Vt plan: it gains 5 ps at 750 ps.
* The cell count is still 1.76 times the requirements' 50,000; the cell
  target stays a listed miss.
