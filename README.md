# Salmon-PAL

Salmon-PAL is the HEVC screen-content palette and adaptive color transform
(ACT) mode-decision engine of an encoder SoC. For each 32x32 coding unit it
builds candidate palettes at node sizes 32, 16 and 8, prices them against
the palette predictor, prices the residual in RGB and YCgCo-R with a 4x4
Hadamard cost, and sends east either the palette decision with palettes and
indices or the residuals of the cheaper domain. It is one flat level,
`salmon_pal`, on ASAP7 at 1.0 GHz, with 11 SRAM macros.

![salmon_pal GDS, release1](runs/release1_gds.png)

This is **release 1.0**, at commit fcd282c. The block is **not signed
off**. Release1, a `make signoff` from a fresh clone of that commit with
an empty build folder (3 hours 3 minutes on 15 cores, `runs/release1.rst`),
gave SIGNOFF OPEN with 27 checks passed and mutants the only open one, and
`signoff run --release` on the same build gave SIGNOFF FAIL on the same
mutants item. The clone ran synthesis through the clock tree at 165a3de and
routing at 997607a before it was moved to fcd282c; the files those stages
read are the same at fcd282c, whose content stamps showed every stage up to
date after the run.

What is closed, from release1: timing in both modes at SS, TT and FF
(setup +4.36 ps in func at SS, hold +3.49 ps in shift at FF and +6.63 ps in
func at FF, removal +31.1 ps), clock slew (50.1 ps against 60 ps), signal
slew, drc, lvs, routing, equivalence, gate-level simulation, crossings, IR
drop, the size check, the outline goal, the pre-route slack correlation,
scan, the reset X check and the hand-off views' read-back.

What is open, each in `signoff/pending` with its figure and cause:

- mutants, 24 of 30 caught against 26 needed, with 19 of 20 in control.
  The seven survivors are argued to change no output, and the command's
  proofs for them stop at its fixed CPU limit.
- the net capacitance correlation, 60.5% of 7,577 long nets within 10% of
  extracted against 90%, after three estimates (`runs/netcap3.rst`).
- the port registers, 43.1 ps from the mean clock arrival at SS against
  the specification's 30 ps (sign-off's own limit of 50 ps is met), after
  three attempts (`runs/portreg3.rst`).

## Targets

Figures are from release1 (commit fcd282c) unless the row names another run.

| target | limit | measured | run, commit |
|---|---|---|---|
| core_clk at SS, placed, ideal clock | WNS of -50 ps or better before the tree | -3.1 ps with the flow's 40 ps placement margin added to the 30 ps uncertainty | release1 placement, `scripts/slack_correlation.tcl` |
| core_clk after the clock tree, placement estimate | 0 ps | setup -2.9 ps (TNS -6.0 ps) at SS with the 15 ps tree margin; hold -6.1 ps at SS, +3.9 ps at FF; shift hold +27.3 ps, reset inputs +86.2 ps | release1 tree stage (identical to run10's and run8's); missed at this stage, met after routing |
| global routing | no overflow | 0 overflow; setup +0.6 ps at SS on the GCell-priced estimate after the clock sink, slew and setup repairs | release1 global route |
| core_clk, routed and extracted, setup and hold at SS and FF | 0 ps | sign-off: setup +4.36 ps at SS (func); hold +3.49 ps at FF over both modes (shift, `reg_wdata[7]`), +6.63 ps in func; removal +31.1 ps; clock slew 50.1 ps (limit 60), signal slew 312.1 ps (limit 320) | release1 sign-off run; met |
| port registers against the mean clock arrival | within 30 ps | core_clk -43.1 to +41.5 ps at SS (22 of 375 outside), 16 outside at TT, 6 at FF; reg_clk within 6.7 ps; sign-off's port skew 43.1 ps at SS (its limit 50 ps) | release1, `scripts/port_registers.tcl` and sign-off run; missed |
| first east word after the CU's first group | at most 1,800 cycles, equal for every CU | 1,264 in every run, spread 0 | release1 sign-off run, bench |
| throughput | one CU per 1,536-cycle slot | 1,536 cycles per CU | release1 sign-off run, workload |
| scan | 16 chains balanced within 10%, a shift simulation through every chain | 16 chains of 654 to 655 flops (0.2%), reg_clk flops at the end of chain 7 behind a lockup latch; the shift simulation passes on the final netlist (911 shift cycles) | release1, `scripts/scan_balance.tcl` and `scripts/scan_shift.tcl` |
| outline and starting utilization | 2:1, 52%, die at most 41,888 um2 | 289.44 x 144.72 um die (41,887.8 um2), 52.0% | release1 floorplan and sign-off goals |
| SLVT share | at most 28% of cells | 0 of 100,702 cells: the Vt plan leaves SLVT out | release1, `scripts/slvt_share.tcl` |
| no control output unknown after reset | four-state simulation | passes: 35 reset cycles, 0 unknown items | release1, `scripts/reset_x_check.sh` |
| cells | about 50,000 in the requirements' estimate, corrected to the measured count | 88,108 (81,833 without buffers and ties) at COLUMNS 8, the smallest width accepted. The estimate counted one set of 48 SAD comparators, but each of the three palette clusters has its own 4 x COLUMNS + 22, 162 in all (37,742 cells) | synthesis at 35a1eee, identical to release1's and run10's |
| signal layers | M1 to M7, M8 and M9 for power | set in the flow and held by the floorplan check | flow settings |
| static IR drop | 3% per rail | VDD 1.58%, VSS 1.50% (SRAM power as stated in the limits, so an estimate) | release1 sign-off run |
| net capacitance correlation | within 10% for 90% of routed nets over 30 um | 60.5% of 7,577 nets on the GCell-priced global route estimate, worst layers M7 25.0% of 4 and M6 39.7% of 1,386; the per-layer RC gives 53.4%, the routed wires at that RC 57.6% | release1, `scripts/net_cap_correlation.tcl`; missed |
| pre-route slack correlation | no more optimistic than routed, within 50 ps | WNS and median of the 500 worst: placement -3.1 and +30.7 ps, tree -2.9 and +43.2 ps, global route +0.6 and +53.3 ps, against routed +4.4 and +57.5 ps | release1, `scripts/slack_correlation.tcl`; met |
| hand-off views | read back as a top would, within 5 ps of the block's own timing | 1,544 port figures of the SS and FF Liberty views within 5 ps | release1, `scripts/handoff_readback.tcl` |
| mutants | 26 of 30, 14 of 20 in control | 24 of 30 (missed) and 19 of 20 | release1 sign-off run; listed in `signoff/pending` |
| coverage | 90% of lines and branches | 99.75% of lines, 99.20% of branches | release1 sign-off run, and in CI |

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
- ECO round 1's detailed route met a pin without an access point again on
  release1 (DRT-1231), and its route in the same session stalled at 271
  violations, as on run9. Round 2 routes again in a new session whenever
  the round before left violations, and cleared them in four passes.
- The shift ECO round read no shift hold under +14.3 ps, and sign-off reads
  +3.49 ps at `reg_wdata[7]`. The round times the tester's inputs from one
  reference pin for both corners of its session; its 15 ps margin covers
  that, with 3.5 ps left.
- The worst signal slew is 312.1 ps against the 320 ps limit.
- The outline is the locked goal, and the floorplan stage sizes the die
  from the cell area. About 16 um2 more of cells would step the die up
  past the goal, which only sign-off would catch.
- The global route stage's repairs use the set-up's per-layer RC; only
  its report and the slack check use the GCell-priced estimate.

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
| `make eco`, `make eco2`, `make eco3` | the ECO on the routed database in three rounds: setup, slew and hold repair on extracted parasitics in the functional mode (hold repaired to 7 ps for a 5 ps goal, FF views read first), a second functional round for what the first round's extraction or router still shows, and a round of shift-mode hold repair with 15 ps of margin (`ECO_REPAIR=0` keeps the routed database) |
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
`make signoff` took 3 hours 3 minutes on 15 cores (release1), and a stage's
time is in its run record. The flow itself is described in the flow plan,
the views and how a top uses them in the integration notes, and the
estimates against extraction in the correlation report, all in `doc/`.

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
| `doc/` | specification, interface, integration notes, flow plan, correlation report, design review |
| `runs/` | run table, run records and layout pictures |
