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

![Routing layers M2 to M7 of run 29](runs/pictures/2026-12-28_29_layout.png)

Release 1.3 is run 29 and is signed off. `make signoff NUM_CORES=15` in
a clean clone of commit d24dff0 (empty HOME, CI=true, its own build
folder) built the block from the RTL to GDS through the four ECO rounds.
While its third ECO round ran, the clone was brought to commit 1339bf0
by `git pull`, which changed only the bench and three documents, so that
the sign-off step ran the bench of 1339bf0. That step passed every check
but `record`, whose figures had moved with the RTL, and the own checks
passed. A record run wrote the new figures into `runs/signoff.csv`, and
`make release` then gave **SIGNOFF PASS**, 28 passed, record 23 of 23.
`make handoff` wrote the hand-off views, and `make handoff-check` and
`make handoff-model-check` passed on them (section "Release 1.3",
`runs/2026-12-28_29_clean_build.rst`).

## RTL freeze

The RTL is frozen at commit `d24dff0`, with `MQ_DEPTH` = 16 and K = 19
scan chains (18 core chains of 315 or 316 flops, one ring chain of 109).
The outline is fixed in `flow/config.mk` and has not changed since
release 1.1, so that the block's footprint at the NIC top stays the same:

| Item | Width | Height | Area |
|---|---|---|---|
| Die | 211.464 um | 133.920 um | 28,319 um2 |
| Core | 207.144 um | 129.600 um | 26,846 um2 |

The scan netlist of d24dff0 has 5,576.7 um2 of cells and 8,426.9 um2 of
macros, which gives 52.2% starting utilization on this outline (run 29's
floorplan log), inside the floorplan check's 52% +/- 1%.

## Targets and results

The table holds the requirements' targets against run 29 of `runs/`
(section "Release 1.3"), whose sign-off ran the bench of commit 1339bf0.

| Target | Limit | Run 29, release 1.3 | Source |
|---|---|---|---|
| Uncontended lookup latency | at most 6 cycles | 5 cycles, every run | signoff bench |
| Sustained lookups, both ports, 5% maintenance (misses and invalidations spread at random among the lookups, each walk answered within 60 cycles) | at least 1.3 per cycle | 1.386 per cycle (5.50% maintenance) | bench run `test=workload` |
| Hits under one port's misses (DR-03) | hits continue | tx 0.775, rx 0.695 lookups per cycle | bench run `test=dr03` |
| Bench on the RTL | pass | 11 of 11 runs (2.9 s of run time) | signoff bench, `make sim` |
| Bench on the synthesized and final netlists | pass | 22 of 22 runs | signoff gatesim |
| Coverage | 90% lines and branches | 100% lines (728 of 728), 99.4% branches (358 of 360) | signoff coverage |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30; 19 of 20 control, one survivor (below) | signoff mutants |
| Clock gating, idle | every gated clock stopped | 0 edges at 73 gates over 256 idle cycles, 11 runs | `make clock-gates` |
| Equivalence, RTL to netlist | proved | pass (5,680 of 5,829 register next states and 869 of 878 macro inputs proved, the rest by 64 random runs) | signoff rtl |
| Equivalence, synthesized to final netlist | proved | pass (5,780 of 5,780 registers, 878 of 878 macro inputs) | signoff equiv |
| Instances | about 48,000 | 48,850 placed (1.8% over); 52,479 routed without fill | `scripts/count_cells.tcl` |
| Outline | 1.6:1 at 52% | 52.2% on the floorplan | `scripts/check_floorplan.tcl` |
| Placement density (DR-07) | under 60% per 5 um bin | **2 of 736 bins** over, worst 60.7% | `scripts/placement_picture.py` |
| Setup at SS, 1,111 ps | met | +4.7 ps | signoff slack |
| Hold at FF and SS | met | +10.1 ps at FF, +23.3 ps at SS | signoff slack |
| Shift mode, 10 ns | met | met (setup +5,103 ps at SS) | signoff slack |
| Clock insertion, every flop and macro pin | at most 350 ps | 275.2 ps SS, 213.9 ps TT, 182.8 ps FF | `make clock-check` |
| Clock skew | within 80 ps | 71.5 ps SS, 55.6 ps TT, 47.8 ps FF | `make clock-check` |
| Clock-pin slew at TT | at most 60 ps | 52.9 ps | signoff clocks |
| Port register skew | 5% of the period | 26.5 ps SS | signoff clocks |
| Data slew | Liberty's 320 ps | 287.6 ps at most (SS) | signoff electrical |
| Port buffers | every port buffered | pass | signoff electrical |
| Scan | chains of at most 500, flushed | 19 chains flushed in Verilator and Icarus | `make scan-flush`, `scripts/check_scan.tcl` |
| Control outputs after reset | known | 9 of 9 known, four-state Icarus | `make xreset` |
| SLVT share | at most 25% | 2.3% (1,212 of 52,469) | `scripts/count_cells.tcl` |
| No 256x256 macro | none | none in the synthesized and final netlists or the final layout; eight 256x64 and two 256x128 in each | `scripts/check_macro_views.tcl`, `make handoff-check` |
| Signals on M1 to M7, power on M8 and M9 | met | met | signoff routing |
| Routing | no violation | 0 router violations, no open or short | signoff routing, the router |
| DRC | no class beyond a stock block's | 0 markers judged | signoff drc |
| LVS | clean | pass | signoff lvs |
| Static IR drop | 3% per rail | VSS 2.52%, VDD 1.74% | signoff ir |
| Power at TT, workload activity | (figure) | 58.29 mW, of which macros 48.95 mW | signoff power |
| Timing models against the block | within 5 ps | SS, TT and FF: 46 of 46 arcs within 5 ps at each of two loads (1.1, 0.9 and 0.8 ps at most) | `make handoff-model-check` |

Figures over their limit are in bold. Timing through the SRAMs rests on
their typical-only views and is an estimate. Power and IR drop use the
macro powers of the requirements and 14 assumed bump points on M9
(`signoff/klamath_mtt.toml`), so they are estimates too.

## What is closed and what is open

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`, with the
  clock plan in 4.4 and the power grid in 5.5), review table
  (`doc/design_review.rst`), Murphi models (`doc/model_check.rst`,
  `make model`) and integration notes (`doc/integration.rst`).
- RTL of every unit at full size, frozen at d24dff0.
- The bench, eleven runs, with coverage and mutants above their bars and
  the clock-gate probe check (`make clock-gates`, 0 gated clock edges in
  idle windows of all eleven runs). The run `miss_send` takes misses of
  both banks 1 to 5 edges after the acceptance of an invalidation that
  both engines start in one cycle (interface 5.3); the RTL of release 1.2
  fails it with 12 errors.
- The flow from synthesis to GDS: constraints for `func` and `shift`,
  synthesis without FSM recoding, scan swap, stitch with port buffers and
  reorder by clock leaf, a buffer tree of its own for `scan_en`, the
  floorplan of plan 5.3, pins, port buffers at their pins, the power grid
  of plan 5.5, placement, the clock tree of plan 4.4, timing repair with
  the constraints read again, routing, fill and GDS.
- The ECO stage (`flow/eco.mk`), four rounds on the routed database, each
  on sign-off's parasitics of its starting database: round `eco` splits
  clock nets with slow routed wires, round `eco2` delays early clock
  leaves and splits a leaf with slow clock pins, round `eco3` repairs
  slew, setup (by cell size and threshold only) and hold on the routed and
  extracted tree, and round `eco4` splits a clock leaf whose flops still
  see more than 60 ps of slew at SS. Each round legalizes with padding and
  routes the changed nets and the nets beside moved cells, and its route
  starts again after DRT-1231 with the failing pin's net routed again.
  The rounds are stages of `make signoff`; no ECO script or patch lies
  outside the build.
- Release 1.3, run 29: SIGNOFF PASS, every own check, the hand-off views
  and their checks.
- Flow timing against sign-off: `make timing-final` reads the SPEF before
  and after the constraints, one session a corner, in sign-off's order.
  On run 29's final database (`make timing-final TIMING_VARIANT=eco4`)
  it read setup +4.7 ps at SS and hold +23.3 ps at SS and +10.1 ps at FF,
  equal to sign-off.
- `scripts/check_macro_views.tcl` requires eight 256x64 and two 256x128
  macros and no other in the final netlist and layout; the bad case
  `tests/cases/flow/netlist_final_256x256.v` fails it.
- CI: a clean clone of commit 7fcbb17 (HOME empty, CI=true) passed
  `.ci/run` in 595 s, `ci: 6 passed, 0 failed`, partly beside run 29's
  hand-off (cases 2 s, sign-off function 146 s, flow through placement
  476 s, flow checks 116 s, early sign-off 56 s, clock gates 177 s).

Open:
- DR-07 on run 29: 2 of 736 placement bins over 60% (60.7% and 60.1%),
  bank logic in the channels between macros. The placement of release
  1.1 had none; the flow has no step that holds the bins under 60%.
- DR-21 (`doc/design_review.rst` section 4): when one bank's engine is
  busy, the two banks of an invalidation start at different edges, and a
  miss taken between the two starts is walked once in one bank and twice
  in the other. Interface 5.3 states it; the RTL is unchanged and no
  bench run shows it.
- One mutant survives in the sign-off count: the clock-gate enable of the
  miss counter held open. The counter then reloads its own value, so no
  port changes, only power. `make clock-gates` catches it in every run,
  but the sign-off bench may not bind a probe inside the design, so
  sign-off's mutants check counts it (it passes its bar, 19 of 20).
- Sign-off's `rtl` proves 5,680 of 5,829 register next states and 869 of
  878 macro inputs; the rest are compared by 64 random runs of 20,000
  cycles, not by proof.
- Shift-mode timing in the flow leaves out registers behind clock gates,
  because OpenSTA passes no edge through an ICG whose SE is held at 1;
  the sign-off tool times them, and the own clock check holds SE at the
  scan flops instead.
- The clock stage balances on a Steiner estimate of its wires, so the
  routed skew is met only after the two clock rounds of the ECO stage.
  The repair round's estimate is a Steiner tree on the platform's layer
  RC, not the routed wire: on run 29 it read setup +16.3 ps and hold
  +12.0 ps, and sign-off read +4.7 ps and +10.1 ps. Setup at SS has 4.7 ps
  of margin, hold at FF 10.1 ps and skew at SS 8.5 ps.
- The ECO's repair session (`flow/eco.tcl`) reads the constraints before
  the SPEF, so its port delays count from reference pins picked on
  unannotated delays. Run 26 ran the session on round `eco3`'s inputs in
  both orders: in sign-off's order every input-port path reads 2.43 ps
  less hold slack at FF, and the repair inserts 295 hold buffers instead
  of 278 (`runs/2026-12-27_26_eco_constraint_order.rst`). The change is
  not in the flow.
- Round `eco4` runs the detailed router on the whole database even when
  it changes no net. On run 29 it did so for 37 min and reported 76
  violations in its first iterations, which it cleared; their cause was
  not traced.
- A clean build takes about 4 h 05 min of stage time here to the end of
  `make signoff` on 15 threads (run 29: synthesis to global route 17 min,
  base detailed route with fill and report 1 h 01 min, ECO rounds 35 to
  43 min each, sign-off and own checks 11 min).

## Release 1.3

Release 1.3 hands the block to the NIC top from run 29's final database
(round `eco4`). In run 29's folder, `make release` gave
(`runs/2026-12-28_29_signoff.txt`):

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS klamath_mtt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

`lock` did not apply in the clone; `signoff run --only lock` in the
working copy passed. The record run before it wrote the figures of
`runs/signoff.csv`, against which CI and later release runs compare.
`make handoff` of commit 1339bf0 wrote the block's GDS, LEF abstract,
netlist, SPEF, the SDC of both modes, a Liberty timing model per corner
(one session each) and the pin order. `make handoff-check` passed on them (664 signal pins),
and `make handoff-model-check` passed: each corner's model is within
1.1 ps (SS), 0.9 ps (TT) and 0.8 ps (FF) of the block on all 46 arcs of
23 ports at both loads (`runs/2026-12-28_29_handoff.txt`). The ports, pins and
outline are those of release 1.2. `doc/integration.rst` gives the views,
corners, insertion delays, port budgets, pins and the supply feed that
the top must provide.

## Earlier releases

Each earlier release was signed off on its own database and is replaced
by release 1.3. Values are correct in every release. The following table
gives the faults that each carries.

| Release | Run | RTL | Faults fixed since |
|---|---|---|---|
| 1.2 | 28 | a4ca201 | DR-19: when both engines start an invalidation over both banks in one cycle, a bank 1 miss taken in the next cycle is walked twice |
| 1.1 | 25 | c507873 | DR-19; a miss held on the pins by a low `miss_ready` is poisoned and walked twice; a new lookup can take a slot ahead of a second answered lookup of its port |
| 1.0 | 18 | c507873 | those of release 1.1; four outputs of its SS timing model are 7.8 to 24.0 ps faster than the block |

Their records are `runs/2026-12-28_28_clean_build.rst`,
`runs/2026-12-27_25_clean_build.rst` and `runs/2026-12-26_18_release.rst`.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It checks the directed
cases against the reference model, then runs three parts side by side on
separate cores of a 15-core machine: `signoff` on lock, design, bench,
coverage and mutants (8 cores); the flow through placement, then the
project's flow checks and the early sign-off side by side on the placed
database (6 cores); and the clock-gate check (1 core). Each step's log in
`build/ci/` gives its time.

| Command | What it does |
|---|---|
| `make sim` | Builds the bench with Verilator and runs all eleven runs |
| `make clock-gates` | The eleven runs with a probe on every clock gate; fails on a gated clock edge in an idle window |
| `make clock-gates-fail` | The same on a copy of the RTL with the miss counter gate held open, which must fail |
| `make cases` | Regenerates `tests/cases/*.hex` from `model/kmtt_model.py` |
| `make lint` | Verilator lint of the RTL |
| `make model` | Murphi models of the ordering rules (installs `rumur`; outside CI) |
| `make ci-flow` | Synthesis through placement and the project's flow checks |
| `make finish` | The flow to the final database and GDS (run 12: about three hours from the clock tree on 15 threads) |
| `make timing-final` | Routed timing of both modes from the flow's own SPEF, one session a corner (`TIMING_VARIANT=eco4` for the last ECO round's database) |
| `make eco` | First ECO round on the routed database: clock nets with slow wires split, as the `eco` flow variant |
| `make eco2` | Second ECO round on round `eco`'s database: early clock leaves delayed, a leaf with slow clock pins split, as the `eco2` variant |
| `make eco3` | Third ECO round on round `eco2`'s database: slew, setup and hold repair, as the `eco3` variant |
| `make eco4` | Fourth ECO round on round `eco3`'s database: clock leaves still over the clock-pin slew limit split, as the `eco4` variant |
| `make clock-check` | Clock insertion and skew at SS, TT and FF in both modes (`CLOCK_ODB`, `CLOCK_SPEF`) |
| `make scan-flush`, `make xreset` | Scan flush and four-state reset on a database's netlist (`SCAN_ODB`) |
| `make handoff` | GDS, LEF, netlist, SPEF, SDC, Liberty per corner and pin order |
| `make handoff-check`, `make handoff-model-check` | The views' own checks; each corner's model arcs against the block's timing at that corner (`-fail` targets show each failing on a damaged copy) |
| `make pictures` | Layout and clock tree pictures of the final database |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | The whole build through the four ECO rounds, the sign-off command and the own checks on round `eco4`'s final database |
| `make release` | `signoff run --release` on the final database that `make signoff` left, into `build/signoff/release` (does not rebuild) |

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
