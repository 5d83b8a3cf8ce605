# Salmon-PAL

Salmon-PAL is the HEVC screen-content palette and adaptive color transform
(ACT) mode-decision engine of an encoder SoC. For each 32x32 coding unit it
builds candidate palettes at node sizes 32, 16 and 8, prices them against
the palette predictor, prices the residual in RGB and YCgCo-R with a 4x4
Hadamard cost, and sends east either the palette decision with palettes and
indices or the residuals of the cheaper domain. It is one flat level,
`salmon_pal`, on ASAP7 at 1.0 GHz, with 11 SRAM macros.

![salmon_pal routed, release15: cells by unit, spare cells in red, macros, the core_clk tree and the engine's field outlined](runs/release15_routed.png)

This is **release 1.5**, commit 1b96f17, measured by the run release15
(`runs/release15.rst`). It is derivative 1.1's design, a drop-in
replacement for release 1.0 with the same function, ports, slot of 1,536
cycles and latency of 1,264 cycles, and one palette engine for the three
node depths. It has 54,194 cells after synthesis and a die of 258.12 x
129.06 um (33,313 um2), as release 1.4, with release 1.4's 80 groups of
spare cells for changes made in metal only.

Release 1.5 mends three faults of 1.4. At `COLUMNS` 14 the predictor
chain of a CU whose nodes all meet a full predictor with an odd head
missed the decision's deadline; a node now starts in the result cycle of
an 8x8 node, so that chain ends at slot cycle 1,245. A group discarded
after an early header now sets the early-header status bit. `make
signoff` and `make signoff-metal` now fail when the sign-off run or any
later step fails. The new netlist was laid out again from synthesis, and a
fourth ECO round mends two misses of this layout that 1.4's did not have:
four west leaves fed from a repeater two levels too deep, which put port
registers 52.5 ps late, and a scan chain that ended on a synchronizer's
first stage. The specification's Spare cells section gives the spare
plan, `scripts/check_spares.tcl` checks it, and `make metal` with
`signoff/salmon_pal_metal.toml` is the stage for a metal-only change.

The block is **not signed off**. Release15's sign-off run (`make signoff`
in a fresh clone of 1b96f17 on the build folder of the stages, which ran
only the finish stage again) gave SIGNOFF OPEN with 27 checks passed and
mutants the only open one. Own checks passed 9 of 12 (below), so `make
signoff` fails. `signoff run --release` on the same build gave SIGNOFF FAIL on mutants alone, with 28 checks passed, the lock and the record (19 of 19) among them. The
stages ran from a fresh clone with an empty build folder, in a run that a
first sign-off stopped on port skew and crossings, which the fourth ECO
round then mended (`runs/release15.rst`). The metal-only stage was
rehearsed on release 1.4's base (`runs/eco14.rst`); its change in
`flow/salmon_pal/metal_change.tcl` names a net of that database and runs
at commit ddf9448.

What is closed, from release15: timing in both modes at SS, TT and FF
(setup +10.40 ps in func at SS, hold +7.02 ps), clock slew (47.6 ps
against 60 ps), signal slew (283.9 ps against 320 ps), port skew (35.1 ps
in func against 50 ps), drc, lvs, routing, equivalence with the 160 spare
flops in, gate-level simulation, crossings, structure, IR drop (1.45%),
power (58.0 mW), the size check, the outline goal, coverage, the bench
with the new cases, and the hand-off views' read-back. The floorplan check
passes in CI with the engine field at 90% or more.

What is open, the first four in `signoff/pending` with their figures and causes:

- mutants, 23 of 30 caught against 26 needed, with 18 of 20 in control, on
  the derivative's draw, unchanged since 1.1. The memory plan check
  catches six of the nine survivors but binds into the design, which
  sign-off's bench may not do, so it runs as an own check and does not
  count. The other three change no output and no access that the
  specification fixes.
- the net capacitance correlation, 57.3% of 4,763 long nets within 10% of
  extracted against 90% (release 1.4: 57.3%), after three estimates on
  release 1.0 (`runs/netcap3.rst`).
- the port registers' own check (30 ps): east output registers on leaves
  that the tree stage balanced read up to +35.0 ps at SS
  (`u_east.east_side[2]`; sign-off's port skew reads 35.1 ps), three
  registers over 30 ps, all at SS, of 453.
  Round 4 mends only leaves fed through a port split buffer.
- the slack correlation's own check: the tree stage's median of the 500
  worst paths reads 2.6 ps optimistic against routed (89.1 against
  86.5 ps); placement and global route are within its bound.
- the tree stage's late-leaf step may feed a split buffer from a
  repeater under the branch, and the scan stitch does not see a
  synchronizer whose D comes from a reset input; round 4 mended both on
  this database, but the stages themselves are unchanged.
- a path into a spare flop on a late leaf can miss hold by more than a
  group's two hold buffers make up; probed on release 1.4's database only
  (`runs/eco14.rst`).
- `COLUMNS` widths 13, 15 and 16, which the requirements accept, stop at
  elaboration (design review row E1). The chain now holds at 13 in a run
  with the stop lifted, and still misses at 15 and 16.

## Targets

Each row names the run that gave its figure. Rows measured again on
release15, the release run of 1.5, name it; the others keep the figures of
the earlier run that they name.

| target | limit | measured | run |
|---|---|---|---|
| core_clk at SS, placed, ideal clock | WNS within 5% of the period (-50 ps) before routing | no negative slack (worst +2.9 ps) with the flow's 50 ps placement margin added to the 30 ps uncertainty; release12's floorplan -23.1 ps | release13 placement, slack correlation check |
| core_clk after the clock tree, placement estimate | 0 ps | setup +5.7 ps at SS with the 15 ps tree margin; hold +16.9 ps at SS, +5.4 ps at FF | release15 tree stage |
| global routing | no overflow | 0 overflow; setup +1.8 ps at SS with the 10 ps margin, hold -16.5 ps, on the GCell-priced estimate | release15 global route |
| core_clk, routed and extracted, setup and hold at SS and FF | 0 ps | sign-off: setup +10.40 ps at SS (func); hold +7.02 ps; clock slew 47.6 ps (limit 60 ps at TT), signal slew 283.9 ps (limit 320 ps) | release15 sign-off run |
| port registers against the mean clock arrival | within 30 ps | 450 of 453 port registers within 30 ps at SS, TT and FF; 3 east output registers up to +35.0 ps at SS (`u_east.east_side[2]`, missed); sign-off's port skew 35.1 ps in func (its limit 50 ps) | release15, `scripts/port_registers.tcl` and sign-off run |
| first east word after the CU's first group | at most 1,800 cycles, equal for every CU | 1,264 in every run, spread 0 | release15 sign-off run, bench |
| throughput | one CU per 1,536-cycle slot | 1,536 cycles per CU | release15 sign-off run, workload |
| predictor chain | chain end by slot cycle 1,255, so that `pal_decide` has the 32x32 rate by 1,251 | on the slowest chain that the node count allows, 32x32 rate at 1,221 and chain end at 1,225 at `COLUMNS` 8, 1,241 and 1,245 at 14; 1,021 at the latest legal arrival at 8 | `scripts/chain_timing.sh` at ba9b1df, each width, and at 14 in CI |
| compare columns | planned 12, accepted 8 to 16 | built at 8; 8 to 12 and 14 supported, 13, 15 and 16 stop at elaboration (missed) | elaboration of the RTL at b30fc37 by `read_slang` with `COLUMNS` 7, 8 and 12 to 17 |
| scan | 16 chains balanced within 10%, a shift simulation through every chain | 16 chains of 544 to 545 flops (0.2%), 160 spare flops on no chain, a shift simulation of 801 cycles on the final netlist in the final chain order | release15, `scripts/scan_balance.tcl` and `scripts/scan_shift.tcl` |
| outline and starting utilization | 2:1, 52%, die below release 1.0's 41,888 um2 | 258.12 x 129.06 um die (33,313 um2), 52.0% | release13 floorplan and sign-off goals |
| SLVT share | at most 28% of cells | 0 of 65,724 cells | release15, `scripts/slvt_share.tcl` |
| no control output unknown after reset | four-state simulation | passes: 35 reset cycles, 83 control items in each state check, 0 unknown | release13, `scripts/reset_x_check.sh` |
| core reset inside the read-back passes | the first CU after it as after any reset | 10 cuts in cycles 387 to 908 and in short CUs, 0 mismatches | release13, `scripts/reset_in_pass.sh` |
| memory traffic | every macro access as the pass plan and the Memories section state | 8 of 8 bench runs on the RTL, 145 CUs, 551,556 macro accesses and 212,936 wrapper reads, 0 misses | release13, `scripts/memory_plan_check.sh` |
| cells | about 50,000 in the requirements' estimate | 54,194 after synthesis at `COLUMNS` 8 (60,733 at 12 on release 1.4's RTL; sign-off's own count is 54,183), 65,724 after routing, 1,920 of them spares | release15 synthesis and sign-off run |
| signal layers | M1 to M7, M8 and M9 for power | set in the flow and held by the floorplan check | flow settings |
| static IR drop | 3% per rail | worst rail 1.45% (SRAM power as stated in the limits, so an estimate) | release15 sign-off run |
| net capacitance correlation | within 10% for 90% of routed nets over 30 um | 57.3% of 4,763 nets on the GCell-priced global route estimate, worst layer M4 37.8% of 699; release14 read 57.3%, release13 57.7%, release1 60.5% | release15, `scripts/net_cap_correlation.tcl`; missed |
| pre-route slack correlation | no more optimistic than routed, within 50 ps | WNS and median of the 500 worst: placement +1.4 and +85.5 ps, tree +5.7 and +89.1 ps (median 2.6 ps optimistic, missed), global route +1.8 and +78.3 ps, against routed +10.4 and +86.5 ps | release15, `scripts/slack_correlation.tcl` |
| hand-off views | read back as a top would, within 5 ps of the block's own timing | 1,544 port figures of the SS and FF Liberty views within 5 ps | release15, `scripts/handoff_readback.tcl` |
| mutants | 26 of 30, 14 of 20 in control | 23 of 30 (missed) and 18 of 20 | release15 sign-off run; listed in `signoff/pending` |
| coverage | 90% of lines and branches | 99.76% of lines, 99.23% of branches | release15 sign-off run, and in CI |

`COLUMNS` is 8, the smallest compare width the requirements accept and
the one nearest their estimate of about 50,000 cells: synthesis gives
54,132 cells at 8 and 60,733 at 12. The specification derives the count
unit by unit in its section on size. No function was cut to reach it.

Known weaknesses, none of which fails a check:

- Only the engine's place is held by a check. The other units go where
  timing pulls them: `east_format` lies beside the index pair rather than
  in the east strip sized for it, `act_cost` fills the east strip, and a
  few registers of the node drain and the predictor sit among the engine's
  cells, two of whose nets needed an ECO slew buffer (release13).
- Predictor banks 0 and 3 face away from `pal_predictor`, so its bank nets
  are 48% longer than on release 1.2's floorplan (longest 205.2 um).
  Moving bank 0 over the index pair was not tried (design review row F2).
- Spare flops join the leaf nearest to them after the tree is built. Some
  of those nets also drive buffers, and the global route stage then moved
  spare flops and registers onto one leaf spread over 67 by 92 um, which
  the ECO splits with eight buffers (release14a and release14). Joining
  them to pure leaves only was not tried.
- The tree stage's own port register report read -26.7 to +63.0 ps at SS
  on release15, on its estimate of the clock wires. The ECO mends early
  port registers (round 1) and late ones fed through a port split buffer
  (round 4); a late one on another leaf stays late (release15: three east
  output registers up to +35.0 ps).
- The core_clk insertion delay at SS spreads from 228.9 to 368.2 ps around
  its mean of 277.0 ps on the hand-off read-back (release14). A listing of
  every register's clock arrival at SS on release14's final database (an
  OpenSTA session with the functional SDC and the final SPEF, not kept as
  a script) puts the latest at the residual macros' read registers and
  the spare flops behind the ECO's clock sink buffers on `net7757`, the
  leaf that the global route stage spread over 67 by 92 um. Their paths meet setup and hold, but the
  tree there is about 90 ps later than the mean.
- The metal-only configuration's `layers` names the supply mesh, which
  sign-off holds unchanged, and leaves the signal layers free.
- The tree stage adds 789 shift hold buffers (release 1.3: 675, release
  1.2: 371) and 7,466 functional ones (release 1.3: 6,943).
- The predictor's branch for a fourth free image slot cannot be reached,
  since at most two slots are in use when a node starts. It stays in the
  RTL as dead code.
- `pal_readback` reloads every register in every cycle from the slot
  counter, so its resets change nothing in simulation, and the engine's
  depth registers have no reset and are known after reset only because the
  engine's clock gate is open during reset.
- A stray group inside a read-back pass of a palette CU is caught by an
  RTL assertion; its east output is unchanged either way, so only the
  residual CU with strays catches that fault by output.
- A core reset fault that leaves the slot counter running is caught by the
  reset-in-pass monitor, not by the bench's output checks.
- The memory plan check runs on the RTL only. Its read data part binds
  into the SRAM wrappers, which the netlists flatten, and its plan part
  was run on release11c's two netlists once, as a trial of sign-off's
  gate-level simulation with the checker listed as a bench file (16 of 16
  runs passed). The check leaves free what the specification leaves free,
  such as which predictor slot an image takes and when the predictor reads
  its palette words.
- The hand-off shift SDC holds the clock gates' SE pins at 0 by case
  analysis, so that OpenSTA clocks the gated registers in shift. A top must
  keep those leaf-pin constraints.
- Round 4's script changed after release 1.5 (2c8781c): the path taken
  when there is nothing to mend no longer stops on an unset file name, a
  path release15 did not take. Its stamp differs from 1b96f17's, so a
  `make signoff` at a later commit on release15's build folder runs round
  4 again (about an hour), which finds nothing to mend there: run on its
  own output it keeps the database (30 east pins over 25 ps left, none on
  a split buffer, no chain to move). The floorplan's unit script changed
  too (b0c1d8d), so that stage runs again first (about 2 minutes). Its
  database is byte-identical to release15's, so no stage between it and
  round 4 runs again: `make place` at 9412ed2 on a copy of release15's
  build up to placement ran the floorplan stage (109 s), and kept the
  placement stamp and `3_place.odb` (run ci20).
- Round 4 repeats eco.tcl's lock-and-legalize and changed-cell loops and
  its route retry. One proc in `flow/lib/common.tcl` could serve both,
  but common.tcl and eco.tcl are inputs of every released stage, so that
  change waits for the next run from synthesis.
- The outline is the locked goal, and the floorplan stage sizes the die
  from the cell area.
- The global route stage's repairs use the set-up's per-layer RC; only its
  report and the slack check use the GCell-priced estimate.

## Using it

Tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform in `$FLOW_HOME/platforms/asap7`. Python 3 with the standard
library only.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs, in two halves side by side: `make test-sim` (bench, coverage, mutants, the memory plan check, the predictor chain's timing at `COLUMNS` 14) and `make test-flow` (the flow through legalized global placement with its checks, the early sign-off check, the floorplan check, and the spare check with its fault test) |
| `make test-make` | the exit status of `make signoff` and `make signoff-metal` on stand-in steps; a test of the build scripts, outside CI |
| `make place` | synthesis, floorplan and placement into `build/salmon_pal/` |
| `make cts`, `make grt`, `make route` | the clock tree, global routing and detailed routing, each from the stage before |
| `make eco`, `make eco2`, `make eco3`, `make eco4` | the ECO on the routed database in four rounds: setup, slew and hold repair on extracted parasitics in the functional mode (hold repaired to 7 ps for a 5 ps goal, FF views read first), a second functional round for what the first round's extraction or router still shows, and a round of shift-mode hold repair, each buffering the loads still over 288 ps of slew (`ECO_REPAIR=0` keeps the routed database); round 4 feeds late port registers' split buffers from a higher tree node and moves a clean flop to the end of a chain that ends on a crossing's capture, then repairs hold |
| `make finish` | fill, final database, netlist, SPEF, the SDC of each mode, LEF, Liberty at SS, TT and FF, and the GDS streamed by KLayout with a run-time copy of the platform's technology file, which holds the layer numbers |
| `make handoff` | gathers the hand-off views from the final database into `build/salmon_pal/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, the scan chains) and reads them back as a top would, against the block's own timing at SS and FF |
| `make signoff` | the whole `signoff run`, the hand-off views and the project's own checks; every step runs, and the target fails when any of them fails (SIGNOFF OPEN passes) |
| `make metal` | a metal-only change on the release's final database, in `build/salmon_pal_metal/`: the change in `flow/salmon_pal/metal_change.tcl` takes spare cells, and only the nets it touches are routed again. The change in the tree is the eco14 rehearsal, which names a net of release 1.4's database and runs at commit ddf9448; it is outside `make signoff` and CI |
| `make signoff-metal` | the whole `signoff run` of `signoff/salmon_pal_metal.toml`, which holds the base layers frozen against the release, and the spare check on the changed database |
| `make traffic` | the placed length of the nets between the units and the macro groups (the specification's traffic table) |
| `make pictures` | the placed and final layout pictures, cells by unit, with the engine's field outlined |
| `make cases` | regenerates `tests/cases/` from the reference model |

`signoff run signoff/salmon_pal.toml --only lock,design,bench` runs the
testbench alone in about two minutes. CI's `.ci/run` took 894 s on a clean
clone of b451bb8 with an empty HOME, alone on the machine (run ci20), the
simulation half being the longer.

Each stage saves its database and runs again only when the content of its
inputs changes. Each flow stage also runs at a thread count fixed in the
Makefile (`PLACE_THREADS`, `CTS_THREADS` and so on), because placement,
the tree, routing and the repairs repeat exactly only at one count. A clean
`make signoff` took 1 hour 54 minutes on 15 cores alone on the machine
(release14), the flow to the GDS 1 hour 30 minutes of it. Release15's
stages took 2 hours 50 minutes beside other runs, and its fourth ECO round
and sign-off 62 and 44 minutes; a stage's time is in its run record. The flow itself is described in the flow plan,
the views and how a top uses them in the integration notes, and the
estimates against extraction in the correlation report, all in `doc/`.

## RTL freeze

The RTL is frozen at the derivative's first full pass, release11, whose RTL
is that of commit 81cb55a (the files under `rtl/` and `macros/` and the
file list in `design.json`), as the specification's section on the RTL
freeze states. A later change needs a reason from a report, a review or a
failing test. Three changes have been made since (b30fc37, cea03b9 and
6b7e67e), listed with their reasons in the specification's RTL freeze
section. Release 1.0's RTL stays frozen at ea79067.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the four SRAM types |
| `tb/` | the top-level testbench, locked at its release 1.0 content, and the reset X testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated test vectors |
| `tests/probes/` | the memory plan checker and the monitors and cell models of the own checks |
| `constraints/` | SDC by mode, `func` and `shift` |
| `flow/` | the Tcl flow library, the technology set-up generator and the block's settings |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the list of misses |
| `doc/` | specification, interface, integration notes, flow plan, correlation report, design review |
| `runs/` | run table, run records and layout pictures |

## Release 1.4

Release 1.4 is commit 39f796c, measured by the run release14
(`runs/release14.rst`), one uninterrupted `make signoff` from a fresh
clone (1 hour 54 minutes). It is **not signed off**: SIGNOFF OPEN with 27
checks passed and mutants the only open one, and `signoff run --release`
failed on mutants alone with 28 passed. Setup +16.00 ps in func at SS,
hold +6.86 ps at FF, port skew 25.8 ps, clock slew 50.7 ps, 65,625 cells
after routing with 1,920 spares. Own checks passed 11 of 12, with the net
capacitance correlation missed at 57.3%. It added the spare cells to 1.3's
base; its `make signoff` ended with the status of the own checks alone.

## Release 1.3

Release 1.3 is commit 5dff20d, measured by the run release13
(`runs/release13.rst`), a `make signoff` from a fresh clone whose stages
up to global route ran at 07a128d and the rest at 5dff20d. It is **not
signed off**: SIGNOFF OPEN with 26 checks passed and mutants the only open
one, and `signoff run --release` failed on mutants alone with 28 passed.
Setup +22.91 ps in func at SS, hold +7.01 ps at FF, clock slew 43.6 ps,
port skew 25.3 ps, port registers within +26.4 ps of their clock's mean,
die 33,313 um2, 63,093 cells after routing. Own checks passed 9 of 10,
with the net capacitance correlation missed at 57.7%. It drew the
floorplan from the traffic between the units and the macros. Its base has
no spare cells.

## Release 1.2

Release 1.2 is commit 2353ace, measured by the run release12
(`runs/release12.rst`), a `make signoff` from a fresh clone (1 hour 56
minutes) whose databases are byte-identical to release 1.1's. It is **not
signed off**: SIGNOFF OPEN with 27 checks passed and mutants the only open
one, and `signoff run --release` failed on mutants alone. Setup +8.95 ps in
func at SS, hold +7.17 ps at FF, port skew 15.0 ps, die 33,313 um2. Own
checks passed 9 of 10, with the net capacitance correlation missed at
56.3%. It added the `COLUMNS` elaboration stop and the memory plan check
to 1.1. Its floorplan gave the engine a field that placement did not keep.

## Release 1.1

Release 1.1 is commit c3aced0, measured by the run release11c
(`runs/release11c.rst`), a `make signoff` from a fresh clone that began at
5fd2e53 and moved to c3aced0 during placement. It is **not signed off**:
SIGNOFF OPEN with 27 checks passed and mutants the only open one (23 of 30,
18 of 20 in control). Its figures are those of release 1.2 above, since
release12 rebuilt its databases byte for byte: setup +8.95 ps in func at
SS, hold +7.17 ps at FF, port skew 15.0 ps, signal slew 279.7 ps, die
33,313 um2. Own checks passed 8 of 9, with the net capacitance correlation
missed at 56.3%. `signoff run --release` was not run on it. Release 1.1
had no elaboration stop for unsupported `COLUMNS` widths, and its reset X
check used a copy of the testbench outside `tb/`.

## Release 1.0

![salmon_pal GDS, release1](runs/release1_gds.png)

Release 1.0 is commit fcd282c, with three palette engines, measured by the
run release1 (`runs/release1.rst`), a `make signoff` from a fresh clone
(3 hours 3 minutes on 15 cores). It is **not signed off**: SIGNOFF OPEN with
27 checks passed and mutants the only open one, and `signoff run
--release` on the same build gave SIGNOFF FAIL on the same mutants item.
Setup was +4.36 ps in func at SS and hold +3.49 ps in shift at FF, on a
289.44 x 144.72 um die (41,888 um2) with 88,108 cells after synthesis and
100,702 after routing. Its pending list held three misses: mutants at 24
of 30, the net capacitance correlation at 60.5% of 7,577 long nets, and
the port registers at 43.1 ps from the mean clock arrival against the
specification's 30 ps, after three attempts (`runs/portreg3.rst`). The
run record gives its sign-off and own check figures.
