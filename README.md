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

![Routing layers M2 to M7 of run 18, release 1.0](runs/pictures/2026-12-26_18_layout.png)

Release 1.0 is run 18: `make signoff NUM_CORES=15` from a clean checkout
of commit fe66f82 (empty HOME, its own build folder), which built the
block from RTL to GDS, ran both rounds of the ECO stage, the whole
`signoff run` in both modes and the own checks, and ended with **SIGNOFF
PASS** and every own check of `make signoff` passing (`make
clock-check`, `make scan-flush`, `make xreset`). The run was stopped once
in its second ECO round and started again in the same folder, where make
went on from that round (`runs/2026-12-26_18_release.rst`). The release
run on its database (`signoff run --release`) gave **SIGNOFF PASS**. The
hand-off views were made from that database; `make handoff-check`
passes, and `make handoff-model-check` **fails** on four outputs, whose
SS model is up to 24.0 ps faster than the block (see "Open").

This commit carries four flow changes that are not in release 1.0:
port buffers placed at their pins (commit 1b4621a), which removes the
cause of the model-check miss; the wire-length improver left out after
legalization (commit 62723e3), which removes the dense placement bins of
DR-07; an ECO setup repair that only resizes cells (commit 8081cbe); and
an ECO stage of three rounds, two that edit only the clock tree and one
that then repairs slew, setup and hold on the routed and extracted tree
(commits 843233a and 418ee01). A clean build of the first two (run 20,
commit 3c6b2d9) ended with **SIGNOFF FAIL** on setup at SS (-35.2 ps)
and hold at FF (-2.3 ps): the ECO repair timed nets that it had
reconnected, and clock nets that its round had just split, without their
wires (`runs/2026-12-26_20_clean_build.rst`). Run 21 redid round `eco2`
with the resize-only setup repair (setup +8.1 ps, hold -1.8 ps,
`runs/2026-12-26_21_eco2_resize_only.rst`). Run 22 added round `eco3`
on run 21's routed database and gave **SIGNOFF PASS** (setup +14.0 ps at
SS, hold +9.9 ps at FF, `runs/2026-12-26_22_eco3_repair_round.rst`); it
is not a clean build and is not released. The flow of this commit has
not been built from a clean checkout to the end, and release 1.0 stays
the signed-off database.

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

The table holds the requirements' targets against release 1.0, run 18 of
`runs/`: `make signoff` from a clean checkout of commit fe66f82 (round
`eco2`'s final database, the whole `signoff run` in both modes, the own
checks), then the release run on the same database and `make handoff`
with the hand-off checks of commit e82a21d. Run 20, `make signoff` from
a clean checkout of commit 3c6b2d9, which failed sign-off, is in the
next column, with its hand-off views made at commit 0d39a65.

| Target | Limit | Run 18, release 1.0 | Run 20, clean build of 3c6b2d9, not signed off | Source |
|---|---|---|---|---|
| Uncontended lookup latency | at most 6 cycles | 5 cycles, every run | same | signoff bench |
| Sustained lookups, both ports, 5% maintenance | at least 1.3 per cycle | 1.394 per cycle (5.17% maintenance) | same | bench run `test=workload` |
| Hits under one port's misses (DR-03) | hits continue | tx 0.775, rx 0.695 lookups per cycle | same | bench run `test=dr03` |
| Bench on the synthesized and final netlists | pass | 18 of 18 runs | 18 of 18 | signoff gatesim |
| Coverage | 90% lines and branches | 100% lines, 99.4% branches | same | signoff coverage |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30; 19 of 20 control, one survivor (below) | same | signoff mutants |
| Clock gating, idle | every gated clock stopped | 0 edges at 73 gates over 256 idle cycles, 9 runs (RTL, unchanged) | same (RTL unchanged) | `make clock-gates` |
| Equivalence, RTL to netlist | proved | pass (5,242 of 5,815 register next states and 862 of 878 macro inputs proved, the rest by 64 random runs) | pass (5,737 and 868 proved) | signoff rtl |
| Equivalence, synthesized to final netlist | proved | pass | pass | signoff equiv |
| Instances | about 48,000 | 47,893 placed; 51,602 routed without fill | 47,907 placed; 51,251 routed without fill | `scripts/count_cells.tcl` |
| Outline | 1.6:1 at 52% | 51.9% on the floorplan | same | `scripts/check_floorplan.tcl` |
| Placement density | under 60% per 5 um bin | **4 of 736 bins** over, worst 63.4% (placement identical to run 12's) | 0 of 736 bins over, worst 58.9% (placement measured in run 19) | `scripts/placement_picture.py` |
| Setup at SS, 1,111 ps | met | +8.3 ps | **-35.2 ps**, 13 endpoints | signoff slack |
| Hold at FF and SS | met | +10.6 ps at FF, +31.2 ps at SS | **-2.3 ps at FF**, 1 endpoint; +22.1 ps at SS | signoff slack |
| Shift mode, 10 ns | met | met (setup +5,120 ps at SS) | met (setup +5,133 ps at SS) | signoff slack |
| Clock insertion, every flop and macro pin | at most 350 ps | 294.1 ps SS, 227.6 ps TT, 193.4 ps FF | 277.4 ps SS, 218.1 ps TT, 190.3 ps FF | `make clock-check` |
| Clock skew | within 80 ps | 78.1 ps SS, 61.8 ps TT, 54.2 ps FF | 72.1 ps SS, 59.7 ps TT, 56.6 ps FF | `make clock-check` |
| Clock-pin slew at TT | at most 60 ps | 51.3 ps | 50.8 ps | signoff clocks |
| Port register skew | 5% of the period | 24.6 ps SS | 37.2 ps SS | signoff clocks |
| Data slew | Liberty's 320 ps | 291.6 ps at most | 306.9 ps at most (FF) | signoff electrical |
| Port buffers | every port buffered | pass | pass | signoff electrical |
| Scan | chains of at most 500, flushed | 19 chains flushed in Verilator and Icarus | 19 chains flushed in Verilator and Icarus | `make scan-flush`, `scripts/check_scan.tcl` |
| Control outputs after reset | known | 9 of 9 known, four-state Icarus | 9 of 9 known | `make xreset` |
| SLVT share | at most 25% | 2.2% (1,148 of 51,592) | 2.3% (1,192 of 51,241) | `scripts/count_cells.tcl` |
| No 256x256 macro | none | none in netlist or layout | none in the synthesized netlist or the final layout | `scripts/check_macro_views.tcl` |
| Signals on M1 to M7, power on M8 and M9 | met | met | met | signoff routing |
| Routing | no violation | 0 router violations, no open or short | 0 router violations, no open or short | signoff routing, the router |
| DRC | no class beyond a stock block's | 0 markers judged | 0 markers judged | signoff drc |
| LVS | clean | pass | pass | signoff lvs |
| Static IR drop | 3% per rail | VSS 2.21%, VDD 1.53% | VSS 2.09%, VDD 1.64% | signoff ir |
| Power at TT, workload activity | (figure) | 58.0 mW, of which macros 49.0 mW | 58.0 mW | signoff power |
| Timing model against the block, SS | within 5 ps | **8 of 46 arcs over** at each of two loads, up to 24.0 ps (4 outputs) | 46 of 46 arcs within 5 ps (1.4 ps at most) | `make handoff-model-check` |

Figures over their limit are in bold. Timing through the SRAMs rests on
their typical-only views and is an estimate. Power and IR drop use the
macro powers of the requirements and 14 assumed bump points on M9
(`signoff/klamath_mtt.toml`), so they are estimates too. The flow's own
routed timing (`make timing-final TIMING_VARIANT=eco2`) read the same
setup and hold figures as sign-off on run 16 (+7.0 ps and +10.3 ps); it
was not run on run 18. The sign-off `rtl` check proved fewer register
next states on run 18 than on run 16 (5,242 against 5,725); its sessions
ran beside a 15-thread route, and it passed in both through its random
runs.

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
- The ECO stage (`flow/eco.mk`), three rounds on the routed database,
  each on sign-off's parasitics of its starting database: round `eco`
  splits clock nets with slow routed wires; round `eco2` delays early
  clock leaves and splits a leaf with slow clock pins; round `eco3`
  repairs slew, setup (by cell size and threshold only) and hold on the
  routed and extracted clock tree. Each round legalizes with padding and
  routes the changed nets and the nets beside moved cells. Release 1.0
  and runs 20 and 21 were built with the earlier two-round stage, whose
  rounds edited the clock and repaired in the same session. The route is a stage of its own that starts
  again after DRT-1231 with the failing pin's net routed again, gives
  guides to nets that the incremental global route left without one, and
  fails on any net without a wire.
- `make signoff` from a clean checkout (run 18, commit fe66f82): RTL to
  GDS, both ECO rounds, every check of the sign-off command in both
  modes (SIGNOFF PASS), the own clock check at SS, TT and FF in both
  modes, scan flush and the four-state reset; then the release run
  (SIGNOFF PASS), `make handoff` and `make handoff-check` on its
  database. Run 16, built in the working build by earlier commits,
  passed the same checks.
- The flow's final timing agrees with sign-off's to 0.1 ps (runs 12, 13,
  15 and 16).
- CI: clean clones of commits dcf689e, fd1b057, 62723e3, 9036b1a and
  becaf01 passed `.ci/run` (HOME empty, CI=true): `ci: 6 passed, 0
  failed` in 861 s, 846 s, 1,296 s, 1,659 s and 981 s (becaf01 alone on
  the machine: flow through placement 806 s; fd1b057 alone: cases
  3 s, sign-off function 195 s, flow through placement 707 s, flow checks
  135 s, early sign-off 68 s, clock gates 157 s; 62723e3 and 9036b1a ran
  beside a 15-thread route, which took their flow through placement to
  1,075 s and 1,369 s).

Open:
- The SS timing model's clock-to-output is 7.8 to 24.0 ps below the
  block's own timing on four outputs (`tx_rsp_valid`, `miss_valid`,
  `miss_va_page[10]`, `inv_done`) of release 1.0's database (run 18;
  run 16 the same), whose port buffers lie 38 to 58 um from their pins:
  the model writer leaves the buffer's wire to the pin out of the arc
  (`make handoff-model-check`, `runs/2026-12-26_18_handoff.txt`,
  integration.rst section 2). The flow places port buffers at their pins
  from commit 1b4621a, and the views of run 20's database pass the model
  check (46 of 46 arcs within 1.4 ps, `runs/2026-12-26_20_handoff.txt`),
  but that database failed sign-off.
- Placement density: 4 of 736 bins over 60% (worst 63.4%), DR-07, on
  the released database (its placement is byte-identical to run 12's).
  The bins fill in the detailed placement step, where the wire-length
  improver packs cells into the banks' channels
  (run 19; run 17 blamed the global placer's 10% stop overflow, but a
  stop at 5% left 4 bins). The flow turns the improver off from
  commit 62723e3: 0 bins over 60% (worst 58.9%), placed setup
  +17.6 ps against +24.9 ps, global route without overflow, 1.6% more
  wire. Run 20 built that placement to a routed database with 0
  violations and 1.3% more wire than release 1.0, which failed sign-off
  on slack for a reason of the ECO stage (below).
- One mutant survives in the sign-off count: the clock-gate enable of the
  miss counter held open. The counter then reloads its own value, so no
  port changes, only power. `make clock-gates` catches it in every run,
  but the sign-off bench may not bind a probe inside the design, so
  sign-off's mutants check counts it (it passes its bar, 19 of 20).
- Sign-off's `rtl` proves 5,242 of 5,815 register next states and 862 of
  878 macro inputs on release 1.0 (run 16: 5,725 and 869); the rest are
  compared by 64 random runs of 20,000 cycles, not by proof.
- Shift-mode timing in the flow leaves out registers behind clock gates,
  because OpenSTA passes no edge through an ICG whose SE is held at 1;
  the sign-off tool times them, and the own clock check holds SE at the
  scan flops instead.
- The clock stage itself balances on a Steiner estimate of its wires;
  the routed skew is met only after the two ECO rounds. On release 1.0
  setup at SS has 8.3 ps of margin and skew at SS 1.9 ps. Run 20 shows
  that the ECO rounds do not converge in every build (above).
- A clean build takes about 7 h 50 min here to the end of `make
  signoff` on 15 threads, of which 1 h 13 min is a first route attempt of
  round `eco2` that stops on DRT-1231 and is started again by the route
  stage (run 18). A pin access check after legalization, which would
  avoid that retry, was not written. The router's own pin access step
  reported no pin without an access point in that attempt
  (`#stdCellPinNoAp = 0`), and the error came in its third iteration;
  the OpenROAD report "DRT: [ERROR DRT-1231] Pin _22197_/B does not have
  access point" (OpenROAD bug report 6344) describes the same pattern,
  so such a check before the route might not find the pin.
- Run 20, `make signoff` from a clean checkout of commit 3c6b2d9, gave
  **SIGNOFF FAIL**: setup -35.2 ps at SS (13 endpoints) and hold -2.3 ps
  at FF (1 endpoint) after both ECO rounds; the other 26 checks and every
  own check passed (skew 72.1 ps at SS). Its base route was better than
  release 1.0's (setup -12.6 ps against -19.2 ps). In round `eco2` the
  setup repair swapped two input pins of the last gate of a promoter
  path; the swapped nets then had no parasitics in the repair's session,
  so it read +16.0 ps on a path whose 72 ps input wire it did not see.
  The hold miss sits behind a clock leaf that the round split for slew,
  whose new nets the repair also timed without wires
  (`runs/2026-12-26_20_clean_build.rst` section 7). Commit 8081cbe
  limits the setup repair to resizing, which keeps every net's
  parasitics (run 21: setup +8.1 ps, hold still -1.8 ps at FF). Commit
  843233a moves the repair into a round of its own after the clock
  rounds; run 22 judged it on run 21's database: SIGNOFF PASS, setup
  +14.0 ps, hold +9.9 ps, each within 2.7 ps of the repair's own reading.
  The hold repair still inserts buffers whose new nets it times without
  wire; the 12 ps hold margin covers them (2.2 ps used in run 22).
- The clean build of commit 418ee01 (run 23, `make signoff
  NUM_CORES=15` in a clean clone, resumed once in the same folder) gave
  **SIGNOFF FAIL** on one hold endpoint at FF, by 0.2 ps (a scan shift
  between neighbouring flops of the two banks' result registers). Every
  other check passed (setup +16.8 ps at SS, against the repair's reading
  of +16.3 ps; skew 68.5 ps at SS; clock-pin slew 57.6 ps at TT), and so
  did every own check. The repair's slew step had given the flop's far
  load a buffer, but OpenSTA kept the net's old SPEF wire (22.4 fF), so
  the hold repair read the path at +45.7 ps
  (`runs/2026-12-26_23_clean_build.rst` sections 7 to 9). Commit 3ab54fa
  gives every reconnected or new net a Steiner estimate of its wire after
  each repair step and repeats the hold repair on the estimates. Run 24
  (round `eco3` of 3ab54fa on run 23's round `eco2` database) and run 25
  (a clean build of the fixed flow) had not ended when this commit was
  made. Release 1.1 waits for them.

## Release 1.0

Release 1.0 hands the block to the NIC top from run 18's final database:
`make signoff NUM_CORES=15` from a clean checkout of commit fe66f82 (empty
HOME, its own build folder), then in the same folder `signoff run
signoff/klamath_mtt.toml -D results=build/flow/results/asap7/klamath_mtt/eco2
--release` (now `make release`), which gave
(`runs/2026-12-26_18_signoff_release.txt`):

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS klamath_mtt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

`lock` did not apply in the clone, which has no locked limits beside it;
`signoff run --only lock` in the working copy, whose `signoff/` files
equal fe66f82's, passed. The build was stopped once, at 09:15 UTC in its
second ECO round, and `make signoff` was started again in the same folder,
where make went on from that round; no committed file of the clone was
changed by the build (`runs/2026-12-26_18_release.rst`).

`make handoff` of commit e82a21d wrote the block's GDS, LEF abstract,
netlist, SPEF, the SDC of both modes, a Liberty timing model per corner
(one session each, written without output loads) and the pin order from
run 18's database, and `make handoff-check` passed on them (664 signal
pins). `make handoff-model-check`, which sets the SS model's arcs against
the block's own timing for 23 ports, **fails on four outputs** whose port
buffers lie far from their pins (see Open; every input arc agrees to
0.0 ps, every other output to 1.6 ps; `runs/2026-12-26_18_handoff.txt`).
`doc/integration.rst` section 2 says what the top does about it, and
gives the views, corners, insertion delays, port budgets, pins and the
supply feed that the top must provide.

Run 16's database, built in the working build by earlier commits, was
released first with the same verdict; release 1.0 now names run 18,
whose build from a clean checkout is on record.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It checks the directed
cases against the reference model, then runs three parts side by side on
separate cores of a 15-core machine: `signoff` on lock, design, bench,
coverage and mutants (8 cores); the flow through placement, then the
project's flow checks and the early sign-off side by side on the placed
database (6 cores); and the clock-gate check (1 core). Each step's log in
`build/ci/` gives its time. A clean clone of commit fd1b057 took 846 s.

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
| `make timing-final` | Routed timing of both modes from the flow's own SPEF (`TIMING_VARIANT=eco3` for the last ECO round's database) |
| `make eco` | First ECO round on the routed database: clock nets with slow wires split, as the `eco` flow variant |
| `make eco2` | Second ECO round on round `eco`'s database: early clock leaves delayed, a leaf with slow clock pins split, as the `eco2` variant |
| `make eco3` | Third ECO round on round `eco2`'s database: slew, setup and hold repair, as the `eco3` variant |
| `make clock-check` | Clock insertion and skew at SS, TT and FF in both modes (`CLOCK_ODB`, `CLOCK_SPEF`) |
| `make scan-flush`, `make xreset` | Scan flush and four-state reset on a database's netlist (`SCAN_ODB`) |
| `make handoff` | GDS, LEF, netlist, SPEF, SDC, Liberty per corner and pin order |
| `make handoff-check`, `make handoff-model-check` | The views' own checks; the SS model's arcs against the block's timing (`-fail` targets show each failing on a damaged copy) |
| `make pictures` | Layout and clock tree pictures of the final database |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | The whole build through the three ECO rounds, the sign-off command and the own checks on round `eco3`'s final database |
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
