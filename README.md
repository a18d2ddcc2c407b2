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
electrical failed. Every failing item stands in `signoff/pending` with its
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

The table holds the requirements' targets against what was measured. The
implementation figures come from run 08 of `runs/`: the flow of this
commit from synthesis to GDS, then `signoff run signoff/klamath_mtt.toml`
(whole, both modes, `--record`) and the project's own checks on its final
database. The bench figures come from the same sign-off run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Uncontended lookup latency | at most 6 cycles | 5 cycles, every run | signoff bench |
| Sustained lookups, both ports, 5% maintenance | at least 1.3 per cycle | 1.394 per cycle (5.17% maintenance) | bench run `test=workload` |
| Hits under one port's misses (DR-03) | hits continue | tx 0.775, rx 0.695 lookups per cycle | bench run `test=dr03` |
| Bench on the synthesized and final netlists | pass | 18 of 18 runs | signoff gatesim |
| Coverage | 90% lines and branches | pass | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | pass; one control survivor (below) | signoff mutants |
| Clock gating, idle | every gated clock stopped | 0 edges at 73 gates over 256 idle cycles, 9 runs | `make clock-gates` |
| Equivalence, RTL to final netlist | proved | **fail**: synthesis re-encoded two state registers | signoff rtl |
| Equivalence, synthesized to final netlist | proved | pass | signoff equiv |
| Instances | about 48,000 | 47,701 placed before the tree; 50,750 routed without fill | `scripts/count_cells.tcl` |
| Outline | 1.6:1 at 52% | frozen, 51.9% on the floorplan | `scripts/check_floorplan.tcl` |
| Setup at SS, 1,111 ps | met | **-29.6 ps**, 47 endpoints; TT +165.5 ps, FF +220.8 ps | signoff slack |
| Hold at FF and SS | met | **-5.6 ps** at FF (one endpoint); SS +13.6 ps | signoff slack |
| Shift mode, 10 ns | met | setup +5,110 ps, hold as in func | signoff slack |
| Clock insertion, every flop and macro pin | at most 350 ps | **410.4 ps** at SS, 331.6 ps TT, 289.5 ps FF | `make clock-check` |
| Clock skew | within 80 ps | **159.2 ps** at SS, 142.7 ps TT, 136.1 ps FF | `make clock-check` |
| Clock-pin slew at TT | at most 60 ps | **172.9 ps** at 168 of 5,784 pins | signoff clocks |
| Port register skew | 5% of the period | **87.3 ps** at one register (SS) | signoff clocks |
| Data slew | Liberty's 320 ps | **337 ps**, 9 pins | signoff electrical |
| Scan | chains of at most 500, flushed | 19 chains flushed in Verilator and Icarus | `make scan-flush` |
| Control outputs after reset | known | 9 of 9 known, four-state Icarus | `make xreset` |
| SLVT share | at most 25% | 0.6% (306 of 50,750) | `scripts/count_cells.tcl` |
| No 256x256 macro | none | none in netlist or layout | `scripts/check_macro_views.tcl` |
| Signals on M1 to M7, power on M8 and M9 | met | met | signoff routing |
| Routing | no violation | 0 router violations, no open or short | signoff routing |
| DRC | no class beyond a stock block's | **133 markers** of M6.W.2 and V7.M7.EN.1 | signoff drc |
| LVS | clean | pass | signoff lvs |
| Static IR drop | 3% per rail | **VSS 17.5%, VDD 7.4%** | signoff ir |
| Power at TT, workload activity | (figure) | 59.0 mW, of which macros 49.0 mW | signoff power |

Figures over their limit are in bold. Timing through the SRAMs rests on
their typical-only views and is an estimate. Power and IR drop use the
macro powers of the requirements and 14 assumed bump points on M9
(`signoff/klamath_mtt.toml`), so they are estimates too.

## What is closed and what is open

Closed at this commit:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`), Murphi models (`doc/model_check.rst`,
  `make model`) and integration notes (`doc/integration.rst`).
- RTL of every unit at full size, frozen.
- The bench (nine runs) on RTL and on both netlists, with coverage and
  mutants above their bars; CI runs coverage from the freeze on.
- The flow from synthesis to GDS: constraints for `func` and `shift`,
  scan swap, stitch and reorder by clock leaf, floorplan, pins, power
  grid, placement, the planned clock tree (macro clock buffers placed by
  arrival), timing repair with the constraints read again, routing with
  signals on M2 to M7 and clocks on M4 to M7, fill and GDS.
- Hand-off views (`make handoff`) of run 08's final database: GDS, LEF,
  netlist, SPEF, SDC per mode, Liberty at SS, TT and FF, pin order;
  `make handoff-check` passes. They carry the open items below.
- Own checks, each shown failing on a bad case: floorplan, scan, supplies,
  macro views, cell counts, constraints, clock insertion and skew, scan
  flush, four-state reset, hand-off views.
- Sign-off checks that pass: lock, design, bench, gatesim, coverage,
  mutants, equiv, structure, crossings, placement, macros, grid, routing,
  lvs, sdc, power, size and the rest listed in run 08.

Open (each in `signoff/pending`):
- RTL equivalence: Yosys recodes the maintenance engine's `op_kind` and a
  fill-input state, so 342 registers have no RTL partner. The next
  synthesis runs without FSM recoding.
- Clock tree after routing: one gated branch of bank 0 (`check_clk`)
  crosses the tag macro and arrives 60 to 100 ps late, which gives the
  insertion, skew, port-skew and hold misses; the miss-queue gated
  branches have 173 ps clock slew at TT because the builder had no slew
  target. The tree needs a 60 ps slew target and a balance on routed
  parasitics.
- Setup at SS (-29.6 ps) and data slew (nine pins): for the ECO stage on
  the routed database (`make eco`, `flow/eco.tcl`). Its first run (run 09)
  was stopped with 538 routing violations after three iterations; it must
  read the sign-off parasitics and pad the cells before legalization.
- The 13 `scan_out` ports without an output buffer after the scan
  reorder.
- Power grid: 133 DRC markers at the via stacks under the M8 straps, and
  static drop of 17.5% on VSS and 7.4% on VDD.
- One mutant survives in the sign-off count: the clock-gate enable of the
  miss counter held open. The counter then reloads its own value in the
  cycles where the gate was closed, so no port changes, only power. The
  own check `make clock-gates` catches it (every run fails), but the
  sign-off bench may not bind a probe inside the design, so sign-off's
  mutants check still counts it.
- Density: 10 of 785 placement bins over 60% (worst 64.9%), all in the
  north strip (DR-07).
- Shift-mode timing in the flow leaves out registers behind clock gates,
  because OpenSTA passes no edge through an ICG whose SE is held at 1;
  the sign-off tool times them, and the own clock check holds SE at the
  scan flops instead.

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
