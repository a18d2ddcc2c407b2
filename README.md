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

![Routing layers M2 to M7 of run 13](runs/pictures/2026-12-25_13_layout.png)

The block is **not signed off**. Run 12 (flow of commit b9dc917) was
routed to GDS with 0 router violations, and run 13 is one round of the
ECO stage on it (`make eco`, commit c715318). The whole `signoff run` in
both modes on run 13 gave **SIGNOFF FAIL**: 25 checks passed, among them
rtl, equiv, lvs, drc, ir, routing and power. Electrical and the port
skew items of clocks failed only on pending rows that nothing failed
under any more, and those rows are removed. Three items are left: setup at SS (-7.2 ps at one endpoint), hold at FF
(-4.4 ps at five scan inputs) and clock-pin slew at TT (62.7 ps at nine
pins against 60 ps). The own clock check still finds 97.7 ps of skew at
SS (TT and FF pass). Every open item stands in `signoff/pending` with its
figure and cause.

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

The table holds the requirements' targets against what was measured on
run 13 of `runs/` (the ECO round of commit c715318 on run 12's database,
then `signoff run signoff/klamath_mtt.toml`, whole, both modes,
`--record`, and the own checks on its final database). Run 12, the
routed database before the ECO (flow of commit b9dc917, measured the same
way), is in the next column.

| Target | Limit | Run 13, after ECO | Run 12, routed | Source |
|---|---|---|---|---|
| Uncontended lookup latency | at most 6 cycles | 5 cycles, every run | same | signoff bench |
| Sustained lookups, both ports, 5% maintenance | at least 1.3 per cycle | 1.394 per cycle (5.17% maintenance) | same | bench run `test=workload` |
| Hits under one port's misses (DR-03) | hits continue | tx 0.775, rx 0.695 lookups per cycle | same | bench run `test=dr03` |
| Bench on the synthesized and final netlists | pass | 18 of 18 runs | 18 of 18 | signoff gatesim |
| Coverage | 90% lines and branches | pass | pass | signoff coverage |
| Mutants | 85% of 30, 70% of 20 control | pass; one control survivor (below) | pass | signoff mutants |
| Clock gating, idle | every gated clock stopped | 0 edges at 73 gates over 256 idle cycles, 9 runs (RTL) | same | `make clock-gates` |
| Equivalence, RTL to netlist | proved | pass (589 of 18,476 points by random cycles) | pass | signoff rtl |
| Equivalence, synthesized to final netlist | proved | pass | pass | signoff equiv |
| Instances | about 48,000 | 47,893 placed; 51,414 routed without fill | 51,279 | `scripts/count_cells.tcl` |
| Outline | 1.6:1 at 52% | 51.9% on the floorplan | same | `scripts/check_floorplan.tcl` |
| Placement density | under 60% per 5 um bin | **4 of 736 bins** over, worst 63.4% | same | `scripts/placement_picture.py` |
| Setup at SS, 1,111 ps | met | **-7.2 ps**, 1 endpoint | **-19.2 ps**, 6 | signoff slack |
| Hold at FF and SS | met | **-4.4 ps** at FF, 5 endpoints | **-5.6 ps**, 3 | signoff slack |
| Shift mode, 10 ns | met | setup met, hold as in func | same | signoff slack |
| Clock insertion, every flop and macro pin | at most 350 ps | 294.1 ps SS, 227.6 ps TT, 193.4 ps FF | 343.1 ps SS | `make clock-check` |
| Clock skew | within 80 ps | **97.7 ps** SS, 75.4 ps TT, 63.9 ps FF | **147.1 ps** SS | `make clock-check` |
| Clock-pin slew at TT | at most 60 ps | **62.7 ps** at 9 of 5,770 pins | **96.5 ps** at 24 | signoff clocks |
| Port register skew | 5% of the period | 24.9 ps SS | **82.2 ps** | signoff clocks |
| Data slew | Liberty's 320 ps | 291.7 ps at most | **400 ps** at 44 pins | signoff electrical |
| Port buffers | every port buffered | pass | pass | signoff electrical |
| Scan | chains of at most 500, flushed | 19 chains flushed in Verilator and Icarus | same | `make scan-flush`, `scripts/check_scan.tcl` |
| Control outputs after reset | known | 9 of 9 known, four-state Icarus | same | `make xreset` |
| SLVT share | at most 25% | 2.2% (1,126 of 51,414) | 2.1% | `scripts/count_cells.tcl` |
| No 256x256 macro | none | none in netlist or layout | none | `scripts/check_macro_views.tcl` |
| Signals on M1 to M7, power on M8 and M9 | met | met | met | signoff routing |
| Routing | no violation | 0 router violations, no open or short | 0 | signoff routing, the router |
| DRC | no class beyond a stock block's | 0 markers judged | 0 | signoff drc |
| LVS | clean | pass | pass | signoff lvs |
| Static IR drop | 3% per rail | VSS 2.21%, VDD 1.53% | VSS 2.41%, VDD 1.68% | signoff ir |
| Power at TT, workload activity | (figure) | 58.0 mW, of which macros 49.0 mW | 58.1 mW | signoff power |

Figures over their limit are in bold. Timing through the SRAMs rests on
their typical-only views and is an estimate. Power and IR drop use the
macro powers of the requirements and 14 assumed bump points on M9
(`signoff/klamath_mtt.toml`), so they are estimates too. The flow's own
routed timing (`make timing-final`) read the same setup and hold figures
as sign-off on both runs (run 13: -7.2 ps and -4.4 ps).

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
  placement, the clock tree of plan 4.4, timing repair with the
  constraints read again, routing, fill and GDS.
- The ECO stage (`make eco`, `flow/eco.mk`): sign-off's parasitics of the
  routed database, clock nets with slow routed wires split, slew, setup
  and hold repair, padded legalization and a route of the changed nets
  only, to 0 router violations.
- On run 13: static IR drop, DRC, LVS, routing, data slew and
  capacitance, port buffers, port skew, RTL and netlist equivalence,
  power, scan flush and the four-state reset.
- The flow's final timing agrees with sign-off's to 0.1 ps (runs 12 and
  13).
- CI: the parts run side by side; a clean clone of commit 7ac40dd passed
  (`ci: 6 passed, 0 failed`) in 1,112 s. A clean clone of commit 604d327
  passed five parts in 866 s; its sign-off part found its output folder
  already written by an earlier, stopped attempt on the same path, and
  passed when run again on its own (`SIGNOFF PARTIAL`, 4 passed, 171 s).

Open (each in `signoff/pending`):
- Clock skew at SS: 97.7 ps against 80 ps. Bank 1's way 3 data macro
  (196.3 ps) and the bank 0 check registers on one half of check_clk
  (207 to 218 ps) arrive early, the miss queue's answer registers late
  (294.1 ps). TT (75.4 ps) and FF (63.9 ps) pass. The tree was balanced
  on a Steiner estimate of its wires, and the routed wires of eleven
  clock nets were much slower (run 12 section 3). The ECO split them; the
  clock stage itself still balances on the estimate.
- Clock-pin slew at TT: 62.7 ps at nine registers of bank 0's compute
  branch against 60 ps.
- Setup at SS: -7.2 ps at one miss-queue endpoint. Hold at FF: -4.4 ps at
  five scan inputs. The ECO's repair saw these nets without parasitics on
  the nets it had changed, so it read them as met.
- The second ECO round (`make eco2`, `flow/eco_clock.tcl` balance step)
  delays the early clock leaves by one BUFx4f each (the way 3 data macro
  of bank 1 and nine leaves of bank 0's check_clk), upsizes the leaf
  buffer of the nine slow clock pins and repairs again on sign-off's
  parasitics of run 13. Its first run (run 14) stopped in the detailed
  route with DRT-1231 (a scan-enable pin without an access point beside
  a newly legalized cell) after 401 and 209 violations. The script must
  destroy the wires of such pins' nets and route again; until then
  `make signoff` ends at round `eco`.
- One mutant survives in the sign-off count: the clock-gate enable of the
  miss counter held open. The counter then reloads its own value, so no
  port changes, only power. `make clock-gates` catches it in every run,
  but the sign-off bench may not bind a probe inside the design, so
  sign-off's mutants check still counts it.
- Density: 4 of 736 placement bins over 60% (worst 63.4%), DR-07.
- Sign-off's `rtl` compares 589 macro write-data inputs by random
  simulation, not by proof.
- Shift-mode timing in the flow leaves out registers behind clock gates,
  because OpenSTA passes no edge through an ICG whose SE is held at 1;
  the sign-off tool times them, and the own clock check holds SE at the
  scan flops instead.

## Release 1.0

Release 1.0 hands the block to the NIC top from run 13's final database,
which is routed but **not signed off** (open items above). `make
handoff` writes its GDS, LEF abstract, netlist, SPEF, the SDC of both
modes, a Liberty timing model per corner (one session each) and the pin
order, and `make handoff-check` passed on them. `doc/integration.rst`
gives the views, corners, port budgets, pins and the supply feed that the
top must provide.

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
| `make finish` | The flow to the final database and GDS (run 12: about three hours from the clock tree on 15 threads) |
| `make timing-final` | Routed timing of both modes from the flow's own SPEF (`TIMING_VARIANT=eco` for the ECO's database) |
| `make eco` | ECO round on the routed database (clock nets with slow wires split, slew, setup and hold), as the `eco` flow variant |
| `make eco2` | Second ECO round on round `eco`'s database (early clock leaves delayed, slow leaf buffers upsized, then the same repair), as the `eco2` variant |
| `make clock-check` | Clock insertion and skew at SS, TT and FF in both modes (`CLOCK_ODB`, `CLOCK_SPEF`) |
| `make scan-flush`, `make xreset` | Scan flush and four-state reset on a database's netlist (`SCAN_ODB`) |
| `make handoff` | GDS, LEF, netlist, SPEF, SDC, Liberty per corner and pin order |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | The whole build through the ECO stage, the sign-off command and the own checks on the ECO's final database |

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
