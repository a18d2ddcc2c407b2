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

![Placement of run 06](runs/pictures/2026-12-24_06_placement.png)

The block is **not signed off**. It is placed on its floorplan; clock
tree, routing and the whole sign-off run are open.

## Targets and results

The table holds the requirements' targets against what was measured. The
figures come from run 06 of `runs/`: the CI sequence on a clean clone of
commit `15cf92a`, whose RTL and flow are those of this commit, and `make
timing` on its placed database. Later commits added bench checks, the
sign-off configuration's crossing and structure entries, and documents;
the mutant figure comes from `signoff --only lock,design,bench,coverage,mutants`
on commit `489a5ee`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Uncontended lookup latency | at most 6 cycles | 5 cycles, every run | `signoff --only bench` |
| Sustained lookups, both ports, 5% maintenance | at least 1.3 per cycle | 1.394 per cycle (5.17% maintenance) | bench run `test=workload` |
| Hits under one port's misses (DR-03) | hits continue | tx 0.775, rx 0.695 lookups per cycle with 6 rx misses out | bench run `test=dr03` |
| Coverage | 90% lines and branches | pass (commit `489a5ee`; not in CI before RTL freeze) | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | `signoff --only mutants` |
| Placed instances | about 48,000 | 47,701 at `MQ_DEPTH` 16, before tree and hold buffers | `scripts/count_cells.tcl` |
| Outline | 1.6:1 at 52% | 207.144 x 129.600 um core, 51.89% on the floorplan | `scripts/check_floorplan.tcl` |
| Setup at SS, placed, ideal clocks | within 5% of 1,111 ps | WNS +30.0 ps, TNS 0 ps; hold -10.5 ps before the tree | `make timing` |
| Scan | chains of at most 500 | 18 core chains of 315 or 316, ring chain of 109 | `scripts/check_scan.tcl` |
| SLVT share | at most 25% | 0% (no repair yet) | `scripts/count_cells.tcl` |
| No 256x256 macro | none | none in netlist or placed layout | `scripts/check_macro_views.tcl` |
| Early sign-off, both modes | pass | taps, constrained, exceptions, sdc pass (PARTIAL) | `make early` |
| Crossings and structure, placed netlist | pass | 5 of 5 and 7 of 7 items (on run 04's database) | `signoff --only crossings,structure` |
| Clock insertion and skew | 350 ps, 80 ps | open: no tree yet (run 05 stopped) | |
| Setup and hold at SS and FF, routed | met | open | |
| Static IR drop | 3% per rail | open | |
| DRC, LVS, antennas | clean | open | |

## What is closed and what is open

Closed at this commit:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`) and Murphi models of the ordering rules
  (`doc/model_check.rst`, `make model`).
- RTL of every unit at full size, with `MQ_DEPTH` = 16, chosen from the
  first placed count: 66,805 placed instances at 32 entries, 47,701 at 16.
  The miss queue costs about 1,000 cells an entry against 375 planned.
- The bench: nine runs, all passing, with coverage and mutants above
  their bars.
- Constraints for `func` and `shift`, synthesis, scan swap and stitch,
  floorplan, pins, power grid and placement, with the project's own
  checks, each shown failing on a bad case (`make flow-checks-fail`).

Open:
- Clock tree. The stock tree of run 05 stopped on RSZ-0060 after 9,855
  hold buffers, with -404.5 ps hold on scan inputs behind clock gates.
  The planned tree is the next step.
- Routing, GDS, the full sign-off run, power and IR drop.
- One mutant survives: the clock-gate enable of the miss counter held
  open. The counter then reloads its own value in the cycles where the
  gate was closed, so no port changes, only power; the tool's proof did
  not set it aside. The promoter's rules for a fill onto a page that a
  valid way already covers are reached only by an upset that makes a
  removed way valid again with good parity (bench run `test=ordering`).
- Gate-level simulation and equivalence have not been run: they need the
  final netlist. Crossings and structure passed on the placed database
  only.
- The shift-mode setup figure leaves out registers behind clock gates,
  because OpenSTA passes no edge through an ICG whose SE is held at 1.
- RTL is not frozen; the outline is computed on each run.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It checks the directed
cases against the reference model, runs `signoff` on lock, design, bench
and mutants, runs the flow through placement with the project's checks,
and runs the early sign-off on the placed database.

| Command | What it does |
|---|---|
| `make sim` | Builds the bench with Verilator and runs all nine runs (about 5 s) |
| `make cases` | Regenerates `tests/cases/*.hex` from `model/kmtt_model.py` |
| `make lint` | Verilator lint of the RTL |
| `make model` | Murphi models of the ordering rules (installs `rumur`; outside CI) |
| `make ci-flow` | Synthesis through placement and the project's flow checks |
| `make timing` | Placed timing reports of both modes |
| `make early` | `signoff run --early` on the placed database |
| `make signoff-bench` | `signoff run --only lock,design,bench` |

Tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Python 3, and `rumur` from Debian for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `klamath_mtt` |
| `tb/` | Bench `klamath_mtt_tb`, upset package, behavioural macro and clock-gate models |
| `model/` | Reference model of the cache, Murphi models |
| `tests/cases/` | Directed cases and their generated expectations, bad inputs of the flow checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Flow settings and hook scripts |
| `scripts/` | The project's own checks and the CI sequence |
| `signoff/` | Sign-off configuration and the specification's limits |
| `doc/` | Specification, plan, review and model check |
| `runs/` | Run table, run records and pictures |
