# Klamath-MTT

Klamath-MTT is the leaf translation cache of one port of a 400G RDMA NIC.
Two lookup ports, receive and transmit, translate a 48-bit virtual address
of a domain into a 52-bit physical address through a 4-way, 512-set cache
in two banks of five SRAM macros each (four 256x64 data macros, one per
way, and one 256x128 tag macro). A way holds a run of up to 16 consecutive
4 KB pages or one 64 KB entry. Misses go to the page walker and are
answered from its fills while hits continue; a promoter grows runs into
64 KB entries and a splitter cuts entries around invalidations. The block
is one flat level, `klamath_mtt`, in ASAP7 at 900 MHz.

![Routing layers M2 to M7 of run 08](runs/pictures/2026-12-25_08_layout.png)

The block is **not signed off**. It has been routed to GDS once (run 08)
and the whole `signoff run` has been made on it in both modes: **SIGNOFF
FAIL**, with 22 checks passed and rtl, ir, drc, slack, clocks and
electrical failed. Run 11 took a fix for each of those classes through
placement, the clock tree and global route; its detailed route was
stopped with 384 violations, 357 of them from an illegal width of the
clock trunk rule, which is now fixed. Every open item stands in
`signoff/pending` with its figure and cause.

## RTL freeze

The RTL is frozen at the RTL of commit `c507873` (unchanged since), with
`MQ_DEPTH` = 16 and K = 19 scan chains (18 core chains of 315 or 316
flops, one ring chain of 109). The outline that 52% starting utilization
gives on the frozen scan netlist (5,516.0 um2 of cells and 8,426.9 um2 of
macros) is fixed in `flow/config.mk`:

| Item | Width | Height | Area |
|---|---|---|---|
| Die | 211.464 um | 133.920 um | 28,319 um2 |
| Core | 207.144 um | 129.600 um | 26,846 um2 |

Utilization on the floorplan database is 51.9%. Later fixes go to
synthesis settings, the flow and the ECO stage, not to the RTL.

## Targets and results

The table holds the requirements' targets against what was measured. The
run 08 column comes from run 08 of `runs/` (flow of commit ad00a71 to
GDS, then `signoff run signoff/klamath_mtt.toml`, whole, both modes,
`--record`, and the own checks on its final database). The run 11 column
comes from run 11 (flow of commit 4cc590f), measured on its own placed
and clock-tree databases, since its route was stopped; a dash means not
measured there. The bench figures come from run 08's sign-off run and
CI run 10.

| Target | Limit | Run 08, routed | Run 11, before routing | Source |
|---|---|---|---|---|
| Uncontended lookup latency | at most 6 cycles | 5 cycles, every run | - | signoff bench |
| Sustained lookups, both ports, 5% maintenance | at least 1.3 per cycle | 1.394 per cycle (5.17% maintenance) | - | bench run `test=workload` |
| Hits under one port's misses (DR-03) | hits continue | tx 0.775, rx 0.695 lookups per cycle | - | bench run `test=dr03` |
| Bench on the synthesized and final netlists | pass | 18 of 18 runs | - | signoff gatesim |
| Coverage | 90% lines and branches | pass | - | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | pass; one control survivor (below) | - | signoff mutants |
| Clock gating, idle | every gated clock stopped | - | 0 edges at 73 gates over 256 idle cycles, 9 runs (run 10) | `make clock-gates` |
| Equivalence, RTL to netlist | proved | **fail**: two state registers re-encoded | pass (clock-tree database) | signoff rtl |
| Equivalence, synthesized to final netlist | proved | pass | pass (clock-tree database) | signoff equiv |
| Instances | about 48,000 | 47,701 placed; 50,750 routed without fill | 47,893 placed | `scripts/count_cells.tcl` |
| Outline | 1.6:1 at 52% | 51.9% on the floorplan | 51.9% on the floorplan | `scripts/check_floorplan.tcl` |
| Placement density | under 60% per 5 um bin | **10 of 785 bins** over, worst 64.9% | **4 of 736 bins** over, worst 63.4% | `scripts/placement_picture.py` |
| Setup at SS, 1,111 ps | met | **-29.6 ps**, 47 endpoints; TT +165.5 ps, FF +220.8 ps | +11.2 ps after the clock stage (flow, estimated wires) | signoff slack |
| Hold at FF and SS | met | **-5.6 ps** at FF (one endpoint); SS +13.6 ps | +9.9 ps after the clock stage (flow) | signoff slack |
| Shift mode, 10 ns | met | setup +5,110 ps, hold as in func | - | signoff slack |
| Clock insertion, every flop and macro pin | at most 350 ps | **410.4 ps** at SS, 331.6 ps TT, 289.5 ps FF | 330.1 ps SS, 259.3 ps TT, 226.9 ps FF | `make clock-check` |
| Clock skew | within 80 ps | **159.2 ps** at SS, 142.7 ps TT, 136.1 ps FF | **81.3 ps** SS, 66.5 ps TT, 63.5 ps FF | `make clock-check` |
| Clock-pin slew at TT | at most 60 ps | **172.9 ps** at 168 of 5,784 pins | - (81.6 ps worst at SS) | signoff clocks |
| Port register skew | 5% of the period | **87.3 ps** at one register (SS) | - | signoff clocks |
| Data slew | Liberty's 320 ps | **337 ps**, 9 pins | - | signoff electrical |
| Scan | chains of at most 500, flushed | 19 chains flushed in Verilator and Icarus | 19 chains of at most 315 flops | `make scan-flush`, `scripts/check_scan.tcl` |
| Control outputs after reset | known | 9 of 9 known, four-state Icarus | - | `make xreset` |
| SLVT share | at most 25% | 0.6% (306 of 50,750) | 0.0% placed; the clock tree adds about 800 | `scripts/count_cells.tcl` |
| No 256x256 macro | none | none in netlist or layout | none in netlist or placement | `scripts/check_macro_views.tcl` |
| Signals on M1 to M7, power on M8 and M9 | met | met | - | signoff routing |
| Routing | no violation | 0 router violations, no open or short | **384** when stopped; global route 0 overflow | signoff routing, the router |
| DRC | no class beyond a stock block's | **133 markers** of M6.W.2 and V7.M7.EN.1 | - | signoff drc |
| LVS | clean | pass | - | signoff lvs |
| Static IR drop | 3% per rail | **VSS 17.5%, VDD 7.4%** | VSS 1.88%, VDD 1.34% (new grid on run 08's layout) | signoff ir |
| Power at TT, workload activity | (figure) | 59.0 mW, of which macros 49.0 mW | - | signoff power |

Figures over their limit are in bold. Timing through the SRAMs rests on
their typical-only views and is an estimate. Power and IR drop use the
macro powers of the requirements and 14 assumed bump points on M9
(`signoff/klamath_mtt.toml`), so they are estimates too.

## What is closed and what is open

Closed at this commit:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`, with the
  clock plan in 4.4 and the power grid in 5.5), review table
  (`doc/design_review.rst`), Murphi models (`doc/model_check.rst`,
  `make model`) and integration notes (`doc/integration.rst`).
- RTL of every unit at full size, frozen.
- The bench (nine runs) on RTL and on both netlists, with coverage and
  mutants above their bars; the clock-gate probe check (`make
  clock-gates`).
- The flow from synthesis to GDS: constraints for `func` and `shift`,
  synthesis without FSM recoding, scan swap, stitch with port buffers and
  reorder by clock leaf, a buffer tree of its own for `scan_en`, the
  rebalanced floorplan (plan 5.3), pins, the power grid of plan 5.5,
  placement, the clock tree of plan 4.4 (SLVT, gates at their loads,
  buffers sized by load, gates and macro taps balanced by arrival),
  timing repair with the constraints read again, routing, fill and GDS.
  The flow's final extraction now takes the kit's via resistances.
- The ECO stage (`make eco`): sign-off's parasitics per corner, padding of
  the cells it moves, reroute of the changed nets only.
- Own checks, each shown failing on a bad case: floorplan, scan, supplies,
  macro views, cell counts, constraints, clock insertion and skew, scan
  flush, four-state reset, hand-off views, clock gating.
- On run 11's clock-tree database, sign-off's `rtl` and `equiv` pass
  (every register has its RTL partner).
- CI: the parts run side by side; a clean clone of commit 7ac40dd passed
  (`ci: 6 passed, 0 failed`) in 1,112 s with the route of run 11 sharing
  the machine (run 10: 1,001 s).

Open (each in `signoff/pending`):
- No routed database carries this commit's flow: run 11's detailed route
  was stopped (RECTONLY markers from clock trunks of 0.048 and 0.064 um,
  widths that the kit's tables do not allow; now double spacing at the
  minimum width). Run 12, with that fix, had no RECTONLY marker in its
  first four route iterations (102 violations left), and had not
  finished when recorded. Sign-off's slack, clocks, electrical, drc and
  ir, the routed clock check, scan flush and the four-state reset must be
  run again on the next routed database. Until then the run 08 figures
  stand.
- Clock tree: before routing, skew is 81.3 ps at SS against 80 ps (the
  registers spread 66.4 ps and the earliest macro tap is 42 ps under the
  registers' mean); TT and FF pass. Clock-pin slew at TT was not measured
  at that stage.
- Power grid: the new grid gave 1.88% and 1.34% on run 08's layout with
  its grid replaced; its drc and ir on a routed layout are open.
- One mutant survives in the sign-off count: the clock-gate enable of the
  miss counter held open. The counter then reloads its own value, so no
  port changes, only power. `make clock-gates` catches it in every run,
  but the sign-off bench may not bind a probe inside the design, so
  sign-off's mutants check still counts it.
- Density: 4 of 736 placement bins over 60% (worst 63.4%), DR-07.
- Sign-off's `rtl` compares 145 macro write-data inputs by random
  simulation, not by proof.
- Shift-mode timing in the flow leaves out registers behind clock gates,
  because OpenSTA passes no edge through an ICG whose SE is held at 1;
  the sign-off tool times them, and the own clock check holds SE at the
  scan flops instead.
- The hand-off views (`make handoff`) are run 08's and carry its grid and
  tree.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It checks the directed
cases against the reference model, then runs three parts side by side on
separate cores of a 15-core machine: `signoff` on lock, design, bench,
coverage and mutants (8 cores); the flow through placement, then the
project's flow checks and the early sign-off side by side on the placed
database (6 cores); and the clock-gate check (1 core). Each step's log in
`build/ci/` gives its time. A clean clone took 16.7 minutes in run 10.

| Command | What it does |
|---|---|
| `make sim` | Builds the bench with Verilator and runs all nine runs |
| `make clock-gates` | The nine runs with a probe on every clock gate; fails on a gated clock edge in an idle window |
| `make clock-gates-fail` | The same on a copy of the RTL with the miss counter gate held open, which must fail |
| `make cases` | Regenerates `tests/cases/*.hex` from `model/kmtt_model.py` |
| `make lint` | Verilator lint of the RTL |
| `make model` | Murphi models of the ordering rules (installs `rumur`; outside CI) |
| `make ci-flow` | Synthesis through placement and the project's flow checks |
| `make finish` | The flow to the final database and GDS (about two hours on 12 threads) |
| `make timing-final` | Routed timing of both modes from the flow's own SPEF |
| `make eco` | The repair stage on the routed database, as the `eco` flow variant |
| `make clock-check` | Clock insertion and skew at SS, TT and FF in both modes (`CLOCK_ODB`, `CLOCK_SPEF`) |
| `make scan-flush`, `make xreset` | Scan flush and four-state reset on a database's netlist (`SCAN_ODB`) |
| `make handoff` | GDS, LEF, netlist, SPEF, SDC, Liberty per corner and pin order |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | The whole build, the sign-off command and the own checks on the final database |

Tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3, and `rumur`
from Debian for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `klamath_mtt` |
| `tb/` | Bench `klamath_mtt_tb`, scan flush and reset benches, macro and clock-gate models |
| `model/` | Reference model of the cache, Murphi models |
| `tests/cases/` | Directed cases and their expectations, bad inputs of the own checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Flow settings, hook scripts, ECO stage and hand-off views |
| `scripts/` | The project's own checks, pictures and the CI sequence |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Specification, plan, review, model check and integration notes |
| `runs/` | Run table, run records, sign-off figures and pictures |
