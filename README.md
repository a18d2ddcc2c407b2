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

![Routing layers M2 to M7 of run 28](runs/pictures/2026-12-28_28_layout.png)

Run 28 signs off the current RTL, frozen at commit a4ca201. `make
signoff NUM_CORES=15` in a clean clone of a4ca201 (empty HOME, CI=true,
its own build folder) built the block from RTL to GDS and ran the first
three ECO rounds. Sign-off of round `eco3`'s database failed `clocks` on
one flop clock pin (60.098 ps of slew at TT, limit 60 ps) and `record`.
The clone was brought to commit 80afdc3 by `git pull`, which adds round
`eco4`, and `make signoff` in the same folder then ran round `eco4`,
the whole `signoff run` in both modes and the own checks. Every check
passed but `record`, whose figures had moved with the RTL, and `make
clock-check`, `make scan-flush`, `make xreset` and the final-netlist
macro check passed. A record run on that database (`signoff run
--record`, SIGNOFF PASS, 27 passed) wrote the new figures into
`runs/signoff.csv`, and `make release` then gave **SIGNOFF PASS**, 28
passed, record 23 of 23 (`runs/2026-12-28_28_clean_build.rst`). Run 28
is release 1.2: `make handoff` wrote its views, and `make handoff-check`
and `make handoff-model-check` passed on them (section "Release 1.2").

The RTL changed after release 1.1, at commits 6f1f09b and a4ca201. A
miss held on the miss pins by a low `miss_ready` is now poisoned by an
invalidation only once the walker has taken it, and a port keeps a free
slot for every answered lookup of its own that waits for one, not only
for the one on offer (interface 4.3 and 5.3). Release 1.1's database was
built from the RTL of c507873, which walks such a miss a second time and
can accept a new lookup ahead of a second answered lookup. Values are
correct in both.

Release 1.1 is run 25 and is signed off. `make signoff NUM_CORES=15` in
a clean clone of the flow of commit 0ee7ce9 (empty HOME, CI=true, its
own build folder) built the block from RTL to GDS, ran the three ECO
rounds, the whole `signoff run` in both modes and the own checks, and
ended with status 0: **SIGNOFF PASS**, and `make clock-check`, `make
scan-flush` and `make xreset` passed. The clone was made at commit
3b33bc4 and brought to 0ee7ce9 by `git pull` before its detailed route;
between the two only the repair branch of `flow/eco.tcl`, `doc/plan.rst`
and the records changed, which no earlier stage reads. The machine stopped twice during
the build, and `make signoff` was started again in the same folder each
time (`runs/2026-12-27_25_clean_build.rst`). Release 1.0 (run 18,
commit fe66f82) was a clean build of the earlier flow.

Run 25's final netlist and DEF are byte-identical to those of run 24,
which had first signed off this flow on a database whose base flow and
first two ECO rounds came from the clean build of 418ee01 (run 23).
Run 23 ended with **SIGNOFF FAIL** on one hold endpoint at FF, by
0.2 ps, because the repair session kept the old SPEF wire of a net
that its slew step had reconnected (`runs/2026-12-26_23_clean_build.rst`).
Commit 3ab54fa gives every net that a repair step reconnects or creates
a Steiner estimate of its wire, and repeats the hold repair on the
estimates.

Release 1.1 carries five flow changes over release 1.0:
- port buffers placed at their pins (commit 1b4621a), which clears the
  timing-model miss of release 1.0;
- no wire-length improver after legalization (commit 62723e3), which
  clears the dense placement bins of DR-07;
- an ECO setup repair that only resizes cells (commit 8081cbe);
- an ECO stage of three rounds, two that edit only the clock tree and one
  that then repairs slew, setup and hold on the routed and extracted tree
  (commits 843233a and 418ee01);
- estimated wires for the nets that the repair reconnects (commit
  3ab54fa).

The commits between 0ee7ce9 and 6f1f09b change no script that makes
the database. They add the final-netlist macro check to the own checks, read the SPEF
in sign-off's order in `make timing-final`, check each corner's timing
model in a session of its own, and record runs 24 to 26.

## RTL freeze

The RTL is frozen at the RTL of commit `a4ca201`, with `MQ_DEPTH` = 16
and K = 19 scan chains (18 core chains of 315 or 316 flops, one ring
chain of 109). Release 1.1 was built from the RTL of commit `c507873`.
The outline that 52% starting utilization gave on that RTL's scan
netlist (5,516.0 um2 of cells and 8,426.9 um2 of macros) is fixed in
`flow/config.mk` and kept for the current RTL, so that the block's
footprint at the NIC top does not change:

| Item | Width | Height | Area |
|---|---|---|---|
| Die | 211.464 um | 133.920 um | 28,319 um2 |
| Core | 207.144 um | 129.600 um | 26,846 um2 |

Utilization on release 1.1's floorplan database is 51.9%. The current
RTL's scan netlist has 5,677.6 um2 of cells, which gives 52.5% on the
same outline (run 28's floorplan log), inside the floorplan check's
52% +/- 1%.

## Targets and results

The table holds the requirements' targets against run 28 of `runs/`
(`make signoff` from a clean checkout of commit a4ca201 through round
`eco3`, then round `eco4` and the whole `signoff run` of commit 80afdc3
and the own checks in the same folder, and the release run) and against
release 1.1 (run 25, `make signoff` from a clean checkout of commit
0ee7ce9, with the release run and `make handoff` with the hand-off
checks of commit 0ec1042 on its final database). Release 1.0 (run 18) is
in `runs/2026-12-26_18_release.rst`.

| Target | Limit | Run 28, RTL of a4ca201 | Run 25, release 1.1 | Source |
|---|---|---|---|---|
| Uncontended lookup latency | at most 6 cycles | 5 cycles, every run | 5 cycles, every run | signoff bench |
| Sustained lookups, both ports, 5% maintenance (misses and invalidations spread at random among the lookups, each walk answered within 60 cycles) | at least 1.3 per cycle | 1.386 per cycle (5.50% maintenance) | 1.394 per cycle (5.17% maintenance) | bench run `test=workload` |
| Hits under one port's misses (DR-03) | hits continue | tx 0.775, rx 0.695 lookups per cycle | tx 0.775, rx 0.695 lookups per cycle | bench run `test=dr03` |
| Bench on the synthesized and final netlists | pass | 22 of 22 runs | 18 of 18 runs | signoff gatesim |
| Coverage | 90% lines and branches | 100% lines, 99.4% branches | 100% lines, 99.4% branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30; 19 of 20 control, one survivor (below) | 30 of 30; 19 of 20 control, one survivor (below) | signoff mutants |
| Clock gating, idle | every gated clock stopped | 0 edges at 73 gates over 256 idle cycles, 11 runs | 0 edges at 73 gates over 256 idle cycles, 9 runs on the RTL of c507873 | `make clock-gates` |
| Equivalence, RTL to netlist | proved | pass (5,694 of 5,829 register next states and 869 of 878 macro inputs proved, the rest by 64 random runs) | pass (5,731 of 5,815 register next states and 868 of 878 macro inputs proved, the rest by 64 random runs) | signoff rtl |
| Equivalence, synthesized to final netlist | proved | pass (5,780 of 5,780 registers, 878 of 878 macro inputs) | pass (5,770 of 5,770 registers, 878 of 878 macro inputs) | signoff equiv |
| Instances | about 48,000 | 49,844 placed; 53,163 routed without fill | 47,907 placed; 51,166 routed without fill | `scripts/count_cells.tcl` |
| Outline | 1.6:1 at 52% | 52.5% on the floorplan, same outline | 51.9% on the floorplan | `scripts/check_floorplan.tcl` |
| Placement density | under 60% per 5 um bin | **2 of 736 bins** over, worst 62.4% | 0 of 736 bins over, worst 58.9% | `scripts/placement_picture.py` |
| Setup at SS, 1,111 ps | met | +11.6 ps | +17.4 ps | signoff slack |
| Hold at FF and SS | met | +10.2 ps at FF, +28.0 ps at SS | +9.9 ps at FF, +23.4 ps at SS | signoff slack |
| Shift mode, 10 ns | met | met (setup +5,097 ps at SS) | met (setup +5,133 ps at SS) | signoff slack |
| Clock insertion, every flop and macro pin | at most 350 ps | 265.5 ps SS, 204.6 ps TT, 174.5 ps FF | 273.6 ps SS, 211.6 ps TT, 178.9 ps FF | `make clock-check` |
| Clock skew | within 80 ps | 62.7 ps SS, 49.4 ps TT, 44.3 ps FF | 68.5 ps SS, 53.3 ps TT, 45.2 ps FF | `make clock-check` |
| Clock-pin slew at TT | at most 60 ps | 57.7 ps | 57.4 ps | signoff clocks |
| Port register skew | 5% of the period | 27.4 ps SS | 28.9 ps SS | signoff clocks |
| Data slew | Liberty's 320 ps | 297.9 ps at most (FF) | 306.9 ps at most (FF) | signoff electrical |
| Port buffers | every port buffered | pass | pass | signoff electrical |
| Scan | chains of at most 500, flushed | 19 chains flushed in Verilator and Icarus | 19 chains flushed in Verilator and Icarus | `make scan-flush`, `scripts/check_scan.tcl` |
| Control outputs after reset | known | 9 of 9 known, four-state Icarus | 9 of 9 known, four-state Icarus | `make xreset` |
| SLVT share | at most 25% | 2.2% (1,193 of 53,153) | 2.3% (1,174 of 51,156) | `scripts/count_cells.tcl` |
| No 256x256 macro | none | none in the synthesized and final netlists or the final layout; eight 256x64 and two 256x128 in each | none in the synthesized and final netlists or the final layout; eight 256x64 and two 256x128 in each | `scripts/check_macro_views.tcl`, `make handoff-check` |
| Signals on M1 to M7, power on M8 and M9 | met | met | met | signoff routing |
| Routing | no violation | 0 router violations, no open or short | 0 router violations, no open or short | signoff routing, the router |
| DRC | no class beyond a stock block's | 0 markers judged | 0 markers judged | signoff drc |
| LVS | clean | pass | pass | signoff lvs |
| Static IR drop | 3% per rail | VSS 2.33%, VDD 1.59% | VSS 2.09%, VDD 1.64% | signoff ir |
| Power at TT, workload activity | (figure) | 58.14 mW | 57.95 mW, of which macros 48.97 mW | signoff power |
| Timing models against the block | within 5 ps | SS, TT and FF: 46 of 46 arcs within 5 ps at each of two loads (1.5, 1.2 and 1.1 ps at most) | SS, TT and FF: 46 of 46 arcs within 5 ps at each of two loads (1.4, 1.2 and 1.1 ps at most) | `make handoff-model-check` |

Figures over their limit are in bold. Timing through the SRAMs rests on
their typical-only views and is an estimate. Power and IR drop use the
macro powers of the requirements and 14 assumed bump points on M9
(`signoff/klamath_mtt.toml`), so they are estimates too. Run 28's round
`eco3` read setup +16.7 ps and hold +12.0 ps before its route; sign-off
of round `eco4`'s database then read +11.6 ps and +10.2 ps (run 25:
+16.3 and +12.0 ps, then +17.4 and +9.9 ps). The placement of run 28 has
2 of 736 bins over the 60% of DR-07 (worst 62.4%), in the channels
between macros, where release 1.1 had none. The sign-off `rtl` check
proves as much as it can in its time: 5,694 of 5,829 register next
states on run 28 and 5,731 of 5,815 on run 25. It passes through its
random runs.

## What is closed and what is open

Closed at this commit:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`, with the
  clock plan in 4.4 and the power grid in 5.5), review table
  (`doc/design_review.rst`), Murphi models (`doc/model_check.rst`,
  `make model`) and integration notes (`doc/integration.rst`).
- RTL of every unit at full size, frozen at a4ca201.
- The bench (eleven runs) on the current RTL, with coverage and mutants
  above their bars, and the clock-gate probe check (`make clock-gates`)
  (section "Current RTL"). Release 1.1's netlists were checked by the
  nine runs that the bench had then.
- The flow from synthesis to GDS: constraints for `func` and `shift`,
  synthesis without FSM recoding, scan swap, stitch with port buffers and
  reorder by clock leaf, a buffer tree of its own for `scan_en`, the
  rebalanced floorplan (plan 5.3), pins, port buffers at their pins, the
  power grid of plan 5.5, placement without the wire-length improver, the
  clock tree of plan 4.4, timing repair with the constraints read again,
  routing, fill and GDS.
- The ECO stage (`flow/eco.mk`), four rounds on the routed database,
  each on sign-off's parasitics of its starting database: round `eco`
  splits clock nets with slow routed wires; round `eco2` delays early
  clock leaves and splits a leaf with slow clock pins; round `eco3`
  repairs slew, setup (by cell size and threshold only) and hold on the
  routed and extracted clock tree, with estimated wires on the nets that
  it reconnects; round `eco4` (from commit 80afdc3) splits a clock leaf
  whose flops still see more than 60 ps of slew at SS. Release 1.1 was
  built with the first three rounds. Each round legalizes with padding
  and routes the changed nets and the nets beside moved cells. The route is a stage of its own
  that starts again after DRT-1231 with the failing pin's net routed
  again, gives guides to nets that the incremental global route left
  without one, and fails on any net without a wire. No round of runs 23
  to 25 stopped on DRT-1231; run 28's round `eco4` stopped once and
  routed clean on its second attempt.
- Release 1.2, run 28 (RTL of a4ca201): SIGNOFF PASS in the release
  run, 28 passed, after round `eco4`; every own check passes; the
  hand-off views and their checks (sections "Targets and results" and
  "Release 1.2", `runs/2026-12-28_28_clean_build.rst`).
- Release 1.1 (run 25): `make signoff` from a clean checkout of commit
  0ee7ce9, SIGNOFF PASS in both modes and every own check; the release
  run, `make handoff` and the hand-off checks on its database (section
  "Release 1.1"). The build repeated runs 20, 23 and 24 stage for stage:
  the same placement, router counts, ECO edits and final netlist.
- DR-07 on release 1.1: 0 of 736 placement bins over 60% (worst 58.9%),
  routed and signed off.
- Flow timing against sign-off: `make timing-final` reads the SPEF before
  and after the constraints, one session a corner, in sign-off's order.
  On run 24's final database (run 25's is the same) it read setup
  +17.4 ps at SS, hold +9.9 ps at FF and +23.4 ps at SS, equal to
  sign-off (the earlier order read hold +11.0 ps, with its reference
  pins picked on unannotated delays).
- `scripts/check_macro_views.tcl` reads the final netlist's format too
  and requires eight 256x64 and two 256x128 macros in the netlist and
  the layout. On the final netlists of runs 24 and 25 it read 45,558
  instances and passed; the bad case
  `tests/cases/flow/netlist_final_256x256.v` fails it. `make signoff` runs it on the final database from commit 67355a1.
- CI: clean clones of commits dcf689e, fd1b057, 62723e3, 9036b1a and
  becaf01 passed `.ci/run` (HOME empty, CI=true): `ci: 6 passed, 0
  failed` in 861 s, 846 s, 1,296 s, 1,659 s and 981 s (becaf01 alone on
  the machine: flow through placement 806 s; fd1b057 alone: cases
  3 s, sign-off function 195 s, flow through placement 707 s, flow checks
  135 s, early sign-off 68 s, clock gates 157 s; 62723e3 and 9036b1a ran
  beside a 15-thread route, which took their flow through placement to
  1,075 s and 1,369 s). The landing check of commit 3b33bc4 passed in
  1,098 s. A clean clone of commit 5673e20 (HOME empty, CI=true) passed
  in 1,485 s beside run 25's 15-thread detailed route (flow through
  placement 1,223 s), and one of commit 6d46d5e in 1,236 s beside the
  same route after its restart (flow through placement 1,055 s). A
  clean clone of commit 68ce3bb passed in 978 s alone on the machine
  (cases 3 s, sign-off function 230 s, flow through placement 789 s,
  flow checks 185 s, early sign-off 105 s, clock gates 206 s). A clean
  clone of commit 08c8705 passed in 844 s beside run 28's detailed route
  (flow through placement 663 s), and one of commit 690f82d in 586 s
  partly beside run 28's hand-off (cases 2 s, sign-off function 138 s,
  flow through placement 477 s, flow checks 106 s, early sign-off 52 s,
  clock gates 185 s).

Open:
- Release 1.1 carries the RTL of c507873 with the two lookup-path
  faults above; a top that still uses it gets them.
- Run 28 was not one uninterrupted `make signoff` of one commit: rounds
  `eco` to `eco3` came from a4ca201, round `eco4` and sign-off from
  80afdc3 in the same folder, after its earlier round results were given
  the current time so that make would not run them again (the change
  only adds round `eco4`). A clean build of 80afdc3 or later has not
  been run.
- DR-07 on run 28: 2 of 736 placement bins over 60% (worst 62.4%), in
  the channels between macros.
- DR-19 (`doc/design_review.rst` section 4): when both engines take an
  invalidation whose range crosses a region boundary in one cycle, bank
  1's poison comes a cycle later and poisons the presented miss that is
  taken in that cycle, so its page is walked twice. The fix is written in
  the review table, not in the RTL of a4ca201 that run 28 lays out. The
  bench cannot see the start cycle at the pins, so no bench run shows it.
- One mutant survives in the sign-off count: the clock-gate enable of the
  miss counter held open. The counter then reloads its own value, so no
  port changes, only power. `make clock-gates` catches it in every run,
  but the sign-off bench may not bind a probe inside the design, so
  sign-off's mutants check counts it (it passes its bar, 19 of 20).
- Sign-off's `rtl` proves 5,694 of 5,829 register next states and 869 of
  878 macro inputs on release 1.2 (run 28; 5,731 of 5,815 and 868 on
  release 1.1); the rest are compared by 64 random runs of 20,000
  cycles, not by proof.
- Shift-mode timing in the flow leaves out registers behind clock gates,
  because OpenSTA passes no edge through an ICG whose SE is held at 1;
  the sign-off tool times them, and the own clock check holds SE at the
  scan flops instead.
- The clock stage itself balances on a Steiner estimate of its wires;
  the routed skew is met only after the two clock rounds of the ECO
  stage. On release 1.2 setup at SS has 11.6 ps of margin, hold at FF
  10.2 ps and skew at SS 17.3 ps.
- The repair round's estimate is a Steiner tree on the platform's layer
  RC, not the routed wire; its 12 ps hold margin covers the difference
  (run 28: repair +12.0 ps, sign-off +10.2 ps after round `eco4`; runs 24
  and 25: 2.1 ps of it used).
- The ECO's repair session (`flow/eco.tcl`) reads the constraints
  before the SPEF, so its port delays count from reference pins picked on
  unannotated delays. Run 26 ran the session on round `eco3`'s inputs in
  both orders: in sign-off's order every input-port path reads 2.43 ps
  less hold slack at FF, and the repair inserts 295 hold buffers instead
  of 278 (`runs/2026-12-27_26_eco_constraint_order.rst`). The round's
  12 ps hold margin covers the difference (sign-off of release 1.2:
  +10.2 ps at FF). The change is written in that record but not in the
  flow, and release 1.2 was built without it.
- A clean build takes about 5 h of stage time here to the end of `make
  signoff` on 15 threads (run 28: synthesis to global route 15 min, base
  detailed route with fill and report 1 h 07 min, ECO rounds 38 to 49 min
  each, sign-off 10 to 12 min; run 25, which shared the machine for
  part of its route, took 7 h 52 min).

## Current RTL

The following table gives the function checks on the RTL of a4ca201 with
the bench of commit 1c42d19. The two runs `miss_send` and `answer_slots`
check the rules of interface 5.3 (a miss on the pins that the walker has
not taken is not poisoned, for every miss-queue entry) and 4.3 (answered
lookups of a port take freed slots before new lookups of that port, and
leave the other port's slots free). On the RTL of release 1.1 (c507873)
both fail: `miss_send` with 21 errors (each a second walk of the page),
`answer_slots` with 10 (a new lookup accepted after 2 responses where
k + 1 were due).

| Check | Limit | RTL of a4ca201 | Source |
|---|---|---|---|
| Bench runs | pass | 11 of 11 (3.7 s of run time) | `make sim` |
| Uncontended lookup latency | at most 6 cycles | 5 cycles, every run | `make sim` |
| Sustained lookups, both ports, 5% maintenance | at least 1.3 per cycle | 1.386 per cycle (5.50% maintenance) | bench run `test=workload` |
| Hits under one port's misses (DR-03) | hits continue | tx 0.775, rx 0.695 lookups per cycle | bench run `test=dr03` |
| Coverage | 90% lines and branches | 100% lines (728 of 728), 99.4% branches (358 of 360) | signoff coverage |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30; 19 of 20 control (the counter gate survivor below) | signoff mutants |
| Clock gating, idle | every gated clock stopped | 0 edges at 73 gates over 256 idle cycles, 11 runs | `make clock-gates` |

Run 27, the first clean build of 6f1f09b, was stopped at detailed route:
its answered-entry count and `req_ready` missed setup because
`miss_ready` and `req_valid` reached them. Commit a4ca201 restructured
both (equivalent by yosys `equiv_simple`), and run 28's clock tree stage
then read setup +11.56 ps and hold +9.99 ps, and its global route +10.4
ps and +10.0 ps after repair (`runs/2026-12-28_27_rtl_answer_count_timing.rst`).
Run 28's sign-off figures are in section "Targets and results".

## Release 1.2

Release 1.2 hands the block to the NIC top from run 28's final database
(round `eco4`). In run 28's folder, `make release` gave
(`runs/2026-12-28_28_signoff.txt`):

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS klamath_mtt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

`lock` did not apply in the clone; `signoff run --only lock` in the
working copy passed. The record run before it wrote the 21 figures of
`runs/signoff.csv`. `make handoff` of commit 80afdc3 wrote the block's
GDS, LEF abstract, netlist, SPEF, the SDC of both modes, a Liberty
timing model per corner (one session each) and the pin order. `make
handoff-check` passed on them (664 signal pins), and `make
handoff-model-check` passed: each corner's model is within 1.5 ps (SS),
1.2 ps (TT) and 1.1 ps (FF) of the block on all 46 arcs of 23 ports at
both loads (`runs/2026-12-28_28_handoff.txt`). `doc/integration.rst`
gives the views, corners, insertion delays, port budgets, pins and the
supply feed that the top must provide.

## Release 1.1

Release 1.1 hands the block to the NIC top from run 25's final database.
In run 25's folder, `make release` (`signoff run
signoff/klamath_mtt.toml -D results=build/flow/results/asap7/klamath_mtt/eco3
--release`) gave (`runs/2026-12-27_25_clean_build.rst`):

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS klamath_mtt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

`lock` did not apply in the clone, which has no locked limits beside it;
`signoff run --only lock` in the working copy, whose `signoff/` files
equal 0ee7ce9's, passed. A record run on the same database wrote 21
figures into `runs/signoff.csv`, each equal to the figure that run 24
had recorded there, against which CI and later release runs compare.

`make handoff` of commit 0ec1042 wrote the block's GDS, LEF abstract,
netlist, SPEF, the SDC of both modes, a Liberty timing model per corner
(one session each, written without output loads) and the pin order from
run 25's database. `make handoff-check` passed on them (664 signal
pins), and `make handoff-model-check` passed: each corner's model, set
against the block at that corner in a session of its own, is within
1.4 ps (SS), 1.2 ps (TT) and 1.1 ps (FF) on all 46 arcs of 23 ports at
both loads (`runs/2026-12-27_25_handoff.txt`). The views are the same
as those first made from run 24's database (byte for byte but for
dates). The check's bad case, an FF model written with SS also loaded,
gave clock-to-output arcs up to 146 ps slower than the block at FF and
failed (`runs/2026-12-27_24_model_check_corners.txt`).
`doc/integration.rst` gives the views, corners, insertion delays, port
budgets, pins and the supply feed that the top must provide.

## Release 1.0

Release 1.0 handed the block to the NIC top from run 18's final database:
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
buffers lie far from their pins (every input arc agrees to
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
