# Salmon-PAL

Salmon-PAL is the HEVC screen-content palette and adaptive color transform
(ACT) mode-decision engine of an encoder SoC. For each 32x32 coding unit it
builds candidate palettes at node sizes 32, 16 and 8, prices them against
the palette predictor, prices the residual in RGB and YCgCo-R with a 4x4
Hadamard cost, and sends east either the palette decision with palettes and
indices or the residuals of the cheaper domain. It is one flat level,
`salmon_pal`, on ASAP7 at 1.0 GHz, with 11 SRAM macros.

![salmon_pal GDS, run10](runs/run10_gds.png)

The block is **not signed off**: its sign-off verdict is SIGNOFF OPEN,
with mutants the only open item. Run10 rebuilt it with `make signoff` from
an empty build folder (232a2ac, 2 hours 41 minutes): the frozen RTL to a
routed database, GDS, netlist, SPEF, LEF and Liberty, a whole `signoff
run` that passed 27 checks, and the own checks. Timing passes in both
modes at SS, TT and FF (setup +4.43 ps in func at SS, hold +3.28 ps at FF,
removal +32.4 ps), as do clock slew (50.0 ps against 60 ps), signal slew,
drc, lvs, routing, equivalence, gate-level simulation, crossings and IR
drop. Mutants stay open at 24 of 30 caught (26 needed). The pre-route
slack correlation holds at every stage. The net capacitance correlation
is missed, and after routing the port registers
spread wider than the specification's 30 ps. Every miss stands in
`signoff/pending` or below.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| core_clk at SS, placed, ideal clock | WNS of -50 ps or better before the tree | -29.7 ps (TNS -0.08 ns) with the flow's 40 ps placement margin added to the 30 ps uncertainty | run4 placement, 27f4361 |
| core_clk after the clock tree, placement estimate | 0 ps | setup -2.9 ps (TNS -6.0 ps) at SS with the 15 ps tree margin; hold -6.1 ps at SS, +3.9 ps at FF; shift hold +27.3 ps, reset inputs +86.2 ps | run8 tree stage, f3d158f (equal to run7's); missed at this stage, met after routing |
| global routing | no overflow | 0 overflow; setup +0.1 ps on the estimate after the clock sink, slew and setup repairs | run10 global route, 232a2ac |
| core_clk, routed and extracted, setup and hold at SS and FF | 0 ps | sign-off: setup +4.43 ps at SS (func); hold +3.28 ps at FF over both modes; removal +32.4 ps at FF; clock slew 50.0 ps (limit 60) | run10 sign-off run, 232a2ac; met |
| port registers against the mean clock arrival | within 30 ps | tree stage: core_clk -26.2 to +9.8 ps at SS, -11.3 to +15.0 ps at FF over 344 registers, reg_clk within 5.1 ps; routed, sign-off's port skew over 375 registers: 42.8 ps at SS, 38.3 ps at TT, 36.8 ps at FF (sign-off limit 50 ps), reg_clk 6.6 ps | run10 tree stage (62c9feb) and sign-off run (232a2ac); missed after routing |
| first east word after the CU's first group | at most 1,800 cycles, equal for every CU | 1,264 in every run, spread 0 | `signoff --only design,bench` at cfbdfea |
| throughput | one CU per 1,536-cycle slot | 1,536 cycles per CU | the same bench run, workload |
| scan | 16 chains balanced within 10%, a shift simulation through every chain | 16 chains of 654 to 655 flops (0.2%), reg_clk flops at the end of chain 7 behind a lockup latch; the shift simulation passes on the final netlist (911 shift cycles) | run10 final netlist, 232a2ac, `scripts/scan_balance.tcl` and `scripts/scan_shift.tcl` |
| outline and starting utilization | 2:1, 52% | 289.44 x 144.72 um die, 52.0% | run4 floorplan, 27f4361 |
| SLVT share | at most 28% of cells | 0 of 100,574 cells: the Vt plan leaves SLVT out | run10 final database, 232a2ac, `scripts/slvt_share.tcl` |
| no control output unknown after reset | four-state simulation | passes: 35 reset cycles, 0 unknown items | `scripts/reset_x_check.sh` at 77e2edd, the frozen RTL |
| cells | about 50,000 in the requirements' estimate, corrected to the measured count | 88,108 (81,833 without buffers and ties) at COLUMNS 8, the smallest width accepted. The estimate counted one set of 48 SAD comparators, but each of the three palette clusters has its own 4 x COLUMNS + 22, 162 in all (37,742 cells) | synthesis at 35a1eee, identical to run10's (232a2ac) and equal to run4's count (27f4361) |
| signal layers | M1 to M7, M8 and M9 for power | set in the flow and held by the floorplan check | flow settings |
| static IR drop | 3% per rail | VDD 1.58%, VSS 1.50% (SRAM power as stated in the limits, so an estimate) | run10 sign-off run, 232a2ac |
| net capacitance correlation | within 10% for 90% of routed nets over 30 um | 53.4% of 7,583 nets, worst layer M5 at 31.3%; the routed wires priced at the same per-layer RC reach only 57.4%, since coupling (57% of a net's capacitance) varies from net to net | run10, 232a2ac, `scripts/net_cap_correlation.tcl`; missed |
| pre-route slack correlation | no more optimistic than routed, within 50 ps | WNS and median of the 500 worst: placement -3.1 and +30.7 ps, tree -2.9 and +43.2 ps, global route +0.1 and +33.6 ps, against routed +4.4 and +57.5 ps | run10, 232a2ac, `scripts/slack_correlation.tcl`; met |
| mutants | 26 of 30, 14 of 20 in control | 24 of 30 (missed) and 19 of 20 | `make test` on a clean clone at 51ce699 (the frozen RTL), as at 474dbce; listed in `signoff/pending` |
| coverage | 90% of lines and branches | 99.75% of lines, 99.20% of branches | `signoff --only coverage` at 5ea8f75 (the frozen RTL), and in CI |

The requirements estimated about 50,000 cells, and the planned size is
corrected to the measured 88,108 at `COLUMNS` = 8, the smallest compare
width they accept. The estimate counted one set of 48 SAD comparators. Each
of the three palette clusters carries its own 4 x `COLUMNS` comparators
against the palette and 22 look-ahead comparators, 162 in all. At about 230
cells each they make 43% of the block, and the clusters as a whole make
58%. The specification derives the count unit by unit in its section on
size, and each further column adds about 4,300 cells (105,114 at 12,
122,500 at 16). ABC's older `map` command gave 85,591 to 129,274 cells on
nearly equal RTL. Its `&nf` mapper against 650 ps gives 88,108 and holds
the count between targets of 650 and 900 ps (see `runs/syn_abc.rst`). No
function was cut to reach the size.

Known weaknesses, none of which fails a check:

- The predictor's branch for a fourth free image slot cannot be reached,
  since at most two slots are in use when a node starts. It stays in the
  frozen RTL as dead code.
- After a pin without an access point, ECO round 1 routes again in the same
  session, where the router stalled at 1,148 violations on run9. A later
  round now routes again whenever the round before left violations, and
  run9's round 2 cleared them. Run10's round 1 met no such pin.
- The tree stage balances the 344 registers on the functional ports'
  paths. Sign-off counts 375, adding the scan chains' first and last flops
  and the synchronizer stages, and after routing their spread (42.8 ps at
  SS on run10) is over the specification's 30 ps, though within sign-off's
  50 ps. The tree stage leaves the index store's register before
  `scan_out[14]` 51 ps late, and detailed routing moves the `east_data[127]`
  register from -25.8 to -43.0 ps (run10 record). The tree stage should
  balance every port's registers, and the global route stage should repair
  the spread again on its estimate.
- On run10, ECO round 2's five hold buffers left the +4.6 ps hold WNS
  that they were to raise to 5 ps.

## Using it

Tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform in `$FLOW_HOME/platforms/asap7`. Python 3 with the standard
library only.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: bench, coverage, mutants, the flow through legalized global placement with its checks, the early sign-off check and the floorplan check |
| `make place` | synthesis, floorplan and placement into `build/salmon_pal/` |
| `make cts`, `make grt`, `make route` | the clock tree, global routing and detailed routing, each from the stage before |
| `make eco`, `make eco2`, `make eco3` | the ECO on the routed database in three rounds: setup, slew and hold repair on extracted parasitics in the functional mode, a second functional round for what the first round's extraction or router still shows, and a round of shift-mode hold repair with 15 ps of margin (`ECO_REPAIR=0` keeps the routed database) |
| `make finish` | fill, final database, netlist, SPEF, the SDC of each mode, LEF, Liberty at SS, TT and FF, and the GDS streamed by KLayout with a run-time copy of the platform's technology file, which holds the layer numbers |
| `make handoff` | gathers the hand-off views from the final database into `build/salmon_pal/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, the scan chains) and reads them back as a top would, against the block's own timing at SS and FF |
| `make signoff` | the whole `signoff run`, the hand-off views and the project's own checks |
| `make cases` | regenerates `tests/cases/` from the reference model |

`signoff run signoff/salmon_pal.toml --only lock,design,bench` runs the
testbench alone in about two minutes.

Each stage saves its database and runs again only when the content of its
inputs changes. Each flow stage also runs at a thread count fixed in the
Makefile (`PLACE_THREADS`, `CTS_THREADS` and so on), because placement,
the tree, routing and the repairs repeat exactly only at one count. A clean
`make signoff` took 2 hours 41 minutes on 15 cores (run10), and a stage's
time is in its run record.

## RTL freeze

The RTL is frozen at commit ea79067 (the files under `rtl/` and `macros/`
and the file list in `design.json`), as the specification's section on the
RTL freeze states. A later change needs a reason from a report, a review or
a failing test.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the four SRAM types |
| `tb/` | the top-level testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated test vectors |
| `constraints/` | SDC by mode, `func` and `shift` |
| `flow/` | the Tcl flow library, the technology set-up generator and the block's settings |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the list of misses |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
