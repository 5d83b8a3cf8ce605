# Salmon-PAL

Salmon-PAL is the HEVC screen-content palette and adaptive color transform
(ACT) mode-decision engine of an encoder SoC. For each 32x32 coding unit it
builds candidate palettes at node sizes 32, 16 and 8, prices them against
the palette predictor, prices the residual in RGB and YCgCo-R with a 4x4
Hadamard cost, and sends east either the palette decision with palettes and
indices or the residuals of the cheaper domain. It is one flat level,
`salmon_pal`, on ASAP7 at 1.0 GHz, with 11 SRAM macros.

![salmon_pal GDS, run9](runs/run9_gds.png)

The block is **not signed off**: its sign-off verdict is SIGNOFF OPEN,
with mutants the only open item. Run9 (4276678, recorded at 4800850) took
the frozen RTL to a routed database, GDS, netlist, SPEF, LEF and Liberty,
and its whole `signoff run` passed 27 checks: timing in both modes at SS,
TT and FF (setup +4.25 ps in func at SS, hold +3.6 ps, shift hold +4.1 ps
at FF, removal +31.8 ps), clock slew (55.1 ps against 60 ps), signal slew,
drc, lvs, routing, equivalence, gate-level simulation, crossings and IR
drop. Mutants stay open at 24 of 30 caught (26 needed). The pre-route
slack correlation now holds at every stage. The cell target and the net
capacitance correlation are missed. Every miss stands in
`signoff/pending`.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| core_clk at SS, placed, ideal clock | WNS of -50 ps or better before the tree | -29.7 ps (TNS -0.08 ns) with the flow's 40 ps placement margin added to the 30 ps uncertainty | run4 placement, 27f4361 |
| core_clk after the clock tree, placement estimate | 0 ps | setup -2.9 ps (TNS -6.0 ps) at SS with the 15 ps tree margin; hold -6.1 ps at SS, +3.9 ps at FF; shift hold +27.3 ps, reset inputs +86.2 ps | run8 tree stage, f3d158f (equal to run7's); missed at this stage, met after routing |
| global routing | no overflow | 0 overflow; setup -21.2 ps on the estimate after setup repair and the clock sink repair | run9 global route, 4276678 |
| core_clk, routed and extracted, setup and hold at SS and FF | 0 ps | sign-off: setup +4.25 ps at SS (func); hold +3.6 ps over all modes and corners; shift hold +4.1 ps at FF; removal +31.8 ps at FF; clock slew 55.1 ps (limit 60) | run9 sign-off run, 4276678; met |
| port registers against the mean clock arrival | within 30 ps | core_clk -26.2 to +9.8 ps at SS, -11.3 to +15.0 ps at FF; reg_clk within 5.1 ps | run8 tree stage, f3d158f; measured before the global route stage's clock sink repair, which split two east leaves, and not after it |
| first east word after the CU's first group | at most 1,800 cycles, equal for every CU | 1,264 in every run, spread 0 | `signoff --only design,bench` at cfbdfea |
| throughput | one CU per 1,536-cycle slot | 1,536 cycles per CU | the same bench run, workload |
| scan | 16 chains balanced within 10%, a shift simulation through every chain | 16 chains of 654 to 655 flops (0.2%), reg_clk flops at the end of chain 7 behind a lockup latch; the shift simulation passes on the final netlist (911 shift cycles) | run9 final netlist, 4276678, `scripts/scan_balance.tcl` and `scripts/scan_shift.tcl` |
| outline and starting utilization | 2:1, 52% | 289.44 x 144.72 um die, 52.0% | run4 floorplan, 27f4361 |
| SLVT share | at most 28% of cells | 0 of 100,574 cells: the Vt plan leaves SLVT out | run9 final database, 4276678, `scripts/slvt_share.tcl` |
| no control output unknown after reset | four-state simulation | passes: 35 reset cycles, 0 unknown items | `scripts/reset_x_check.sh` at 77e2edd, the frozen RTL |
| cells | about 50,000 | 88,108 (81,833 without buffers and ties) at COLUMNS 8 | run4 synthesis, 27f4361; missed, see below |
| signal layers | M1 to M7, M8 and M9 for power | set in the flow and held by the floorplan check | flow settings |
| static IR drop | 3% per rail | ir check passes (SRAM power as stated in the limits, so an estimate) | run9 sign-off run, 4276678 |
| net capacitance correlation | within 10% for 90% of routed nets over 30 um | 53.7% of 7,592 nets, worst layer M5 at 31.0%; the routed wires priced at the same per-layer RC reach only 57.5%, since coupling (57% of a net's capacitance) varies from net to net | run9, 4276678, `scripts/net_cap_correlation.tcl`; missed |
| pre-route slack correlation | no more optimistic than routed, within 50 ps | WNS and median of the 500 worst: placement -3.1 and +30.7 ps, tree -2.9 and +43.2 ps, global route -21.2 and +35.3 ps, against routed +4.3 and +55.1 ps | run9, 4276678, `scripts/slack_correlation.tcl`; met |
| mutants | 26 of 30, 14 of 20 in control | 24 of 30 (missed) and 19 of 20 | `make test` on a clean clone at 51ce699 (the frozen RTL), as at 474dbce; listed in `signoff/pending` |
| coverage | 90% of lines and branches | 99.75% of lines, 99.20% of branches | `signoff --only coverage` at 5ea8f75 (the frozen RTL), and in CI |

The cell target is missed. At the smallest compare width the requirements
accept (`COLUMNS` = 8) the RTL maps to 88,108 cells. The three palette
clusters carry 54 SAD comparators each, and on ASAP7 a SAD against a limit
takes a few hundred cells. ABC's older `map` command gave 85,591 to 129,274
cells on nearly equal RTL; its `&nf` mapper against a 650 ps target gives
88,108 and holds the count between targets of 650 and 900 ps (see
`runs/syn_abc.rst`). No function was cut to reach the size.

Known weaknesses, none of which fails a check:

- The predictor's branch for a fourth free image slot cannot be reached,
  since at most two slots are in use when a node starts. It stays in the
  frozen RTL as dead code.
- After a pin without an access point, ECO round 1 routes again in the same
  session, where the router stalled at 1,148 violations on run9. A later
  round now routes again whenever the round before left violations, and
  run9's round 2 cleared them.
- The global route stage repairs setup before its clock sink repair. On
  run9 that repair counted on a slow capture leaf, behind a register that
  the clock sink repair then moved, and the stage ended at -21.2 ps. The
  clock sink repair belongs ahead of it, or in the clock tree stage.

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
| `make finish` | fill, final database, netlist, SPEF, SDC, LEF, Liberty at SS, TT and FF, and the GDS streamed with the platform's KLayout technology and layer map |
| `make signoff` | the whole `signoff run` and the project's own checks |
| `make cases` | regenerates `tests/cases/` from the reference model |

`signoff run signoff/salmon_pal.toml --only lock,design,bench` runs the
testbench alone in about two minutes.

Each stage saves its database and runs again only when the content of its
inputs changes. A stage's time on 15 cores is in its run record.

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
