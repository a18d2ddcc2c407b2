..
   ==========================================================================
   2026-12-27_24_eco3_estimates.rst : repair round with estimated wires
   ==========================================================================

Run 24: round ``eco3`` with estimated wires on reconnected nets
===============================================================

Run 24 judges commit 3ab54fa on the database that failed in run 23.
The commit gives every net that a repair step reconnects or creates a
Steiner estimate of its wire after that step, and repeats the hold repair
on the estimates until it reads its margin. Run 23's hold miss came from
a net that kept its old SPEF wire in the repair session
(``2026-12-26_23_clean_build.rst`` section 8).

1. How it was run
-----------------

The run is a clone of 3ab54fa whose build folder holds run 23's base,
``eco`` and ``eco2`` databases (hard links; round ``eco3`` left out).
``make signoff NUM_CORES=15`` (HOME empty, CI=true) then redid round
``eco3``, the whole sign-off run and the own checks. Between 418ee01 and
3ab54fa only the repair branch of ``flow/eco.tcl``, which rounds ``eco``
and ``eco2`` do not enter, and the records changed. So the base flow and
the first two rounds are those that a clean build of 3ab54fa makes, but
this run did not make them. Run 25 is that clean build.

The clone's files must be older than the linked results, or make
rebuilds. Two starts were stopped within minutes, at 06:39 and 06:46
UTC. The first found the copied logs older than the results and ran the
base stage's final report again. The second found the results older than
the clone's files and started synthesis. Neither changed a database that
the run used. The base ``6_final.odb``, ``6_final.def`` and ``6_final.v``
that the first start wrote are byte-identical to run 23's, and the second
rewrote only the canonical RTLIL, which differs from run 20's only in its
source paths. The third start, at 06:49 UTC, found every stage up to
round ``eco2`` current.

2. Round ``eco3``
-----------------

The slack run on round ``eco2``'s database read run 23's figures (setup
-33.8 ps at SS, 42 endpoints; hold -13.6 ps at FF, 65 endpoints). The
repair session, margins 15 ps (setup) and 12 ps (hold)::

    [INFO RSZ-0038] Inserted 11 buffers in 12 nets.
    [INFO FLW-0989] slew repair: 21 reconnected or new nets given estimated wires
    [INFO RSZ-0051] Resized 55 instances: 13 up, 0 up match, 0 down, 42 VT
    [INFO FLW-0989] setup repair: 0 reconnected or new nets given estimated wires
    [INFO RSZ-0046] Found 280 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 278 hold buffers.
    [INFO FLW-0989] hold repair pass 1: 554 reconnected or new nets given estimated wires
    [INFO FLW-0990] hold repair pass 1: worst hold slack 12.0 ps on estimated wires
    worst slack max 16.3
    worst slack min 12.0
    [INFO FLW-0971] 1627 nets changed and are routed again, 1012 of them on neighbours of moved cells
    [INFO FLW-0986] 0 local nets given guides

The hold repair found one endpoint more than in run 23 (280), the scan
path that run 23 missed, and one pass reached the margin. The route went
5,930, 432, 259, 1, 1, 0 violations in 1 h 13 min (24.6 GB at peak), for
435,469 um of wire and 550,355 vias.

3. Sign-off
-----------

``signoff run`` on round ``eco3``'s database took 1,209 s, beside run
25's base detailed route (``2026-12-27_24_signoff.txt``)::

    PASS  slack        36 of 36 items passed, 299 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS klamath_mtt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` does not apply in the clone, which has no locked limits beside
it. ``signoff run --only lock`` in the working copy, whose ``signoff/``
files equal 3ab54fa's, passed. The own checks then passed: ``make
clock-check`` (insertion at most 273.6 ps, skew 68.5, 53.3 and 45.2 ps at
SS, TT and FF), ``make scan-flush`` (19 chains, Verilator and Icarus) and
``make xreset`` (9 of 9). ``make signoff`` ended with status 0 at 08:42
UTC.

The following table sets run 24 against the repair's readings and run
23.

==============================  ==============  ============  ============
Figure                          Repair reading  Run 23        Run 24
==============================  ==============  ============  ============
Setup at SS                     +16.3 ps        +16.8 ps      +17.4 ps
Hold at FF                      +12.0 ps        -0.2 ps       +9.9 ps
Hold at SS                                      +8.7 ps       +23.4 ps
Hold at TT                                      +1.6 ps       +16.6 ps
Setup at FF                                     +214.6 ps     +214.3 ps
Shift-mode setup at SS                          +5,135 ps     +5,133 ps
Clock insertion at SS, max                      273.6 ps      273.6 ps
Clock skew at SS                                68.5 ps       68.5 ps
Clock-pin slew at TT                            57.6 ps       57.4 ps
Port register skew at SS                        29.0 ps       28.9 ps
Static IR drop, VSS and VDD                     2.09%, 1.64%  2.09%, 1.64%
Power at TT, workload                           57.95 mW      57.95 mW
==============================  ==============  ============  ============

Each slack is within 2.1 ps of the repair's reading. The worst hold
path at FF is now an input path (``fill_desc[59]`` to
``u_fill_in/ans_set_frame[21]``, +9.9 ps), and the worst setup path at
SS ends at a miss-queue clock gate's enable (+17.4 ps). Both are in
``2026-12-27_24_worst_paths.txt``.

4. Release, hand-off and pictures
---------------------------------

In the same folder ``make release`` gave SIGNOFF PASS, 28 passed, with
``record`` 23 of 23 against the committed figures. A record run
(``signoff run ... --record``) started with CI=true in the environment
stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

and was run again without it (section 5). ``make handoff`` of commit
0ee7ce9 on this database wrote every view, ``make handoff-check`` passed
(664 signal pins) and ``make handoff-model-check`` passed at both loads,
every arc within 1.4 ps (``2026-12-27_24_handoff.txt``). The release
run, the pictures and the hand-off ran side by side on 15 cores, beside
run 25's base detailed route.

``scripts/check_macro_views.tcl`` passed on the final database with the
synthesized netlist (8 ``fakeram_256x64``, 2 ``fakeram_256x128``). Given
the final netlist that OpenROAD writes, it read no instance and failed,
since it parses only the synthesized netlist's format.

The placement (run 23's, byte-identical to run 20's) has 0 of 736 bins
over 60%, worst 58.9% (``scripts/placement_picture.py``). The pictures
are ``pictures/2026-12-27_24_layout.png``, ``_clock_tree.png``,
``_congestion.png`` (global route of the base flow: 20 of 1,161 bins
over 75% of raw tracks, worst 84.0%), ``_placement.png`` and
``_density.png``. ``scripts/count_cells.tcl`` on the final database:
51,166 instances without fill (1,100 hold buffers, 1,089 clock tree
cells), SLVT 2.3%.

5. Flow timing and the record
-----------------------------

``make timing-final TIMING_VARIANT=eco3 NUM_CORES=4``, the flow's own
timing on its own extraction of the final database, read setup +17.4 ps
(sign-off +17.4 ps at SS) and hold +11.0 ps over both corners (sign-off
+9.9 ps at FF). The 1.1 ps of hold was traced later on the same
database. Sign-off's worst hold endpoint is an input port path::

    Startpoint: fill_desc[59] (input port clocked by clk)
    Endpoint: u_fill_in/ans_set_frame[21]$_DFFE_PP_
                                  0.1307 ^ u_bank1/u_maint/u_promoter/free_way[1]$_SDFF_PN0_/CLK
                                  0.1307 v input external delay
                                  0.0099   slack (MET)

The port delays count from a reference pin that ``at_mean_arrival``
picks at the mean clock arrival when the SDC is read. Sign-off reads the
SPEF before the SDC, and again after it. The flow's timing script read
the SDC first, so it picked its reference pin on unannotated delays, and
its worst hold endpoint was a scan input at +11.0 ps. Read in sign-off's
order, FF hold was +9.91 ps on the same endpoint as sign-off, with the
flow's SPEF and with sign-off's alike. With the slow and fast corners in
one session it was +9.76 ps, because the reference pin's latency mixes
the corners. ``make timing-final`` now reads the SPEF before and after
the SDC, one session a corner, and read on this database:

======  ==========  ==========  ==================
Mode    Corner      Setup, ps   Hold, ps
======  ==========  ==========  ==================
func    slow (SS)   +17.4       +23.4
func    fast (FF)   +214.3      +9.9
shift   slow (SS)   +5,160.8    +33.8
shift   fast (FF)   +5,384.6    +11.7
======  ==========  ==========  ==================

In func mode these equal sign-off's figures (setup +17.4 ps SS, hold
+9.9 ps FF and +23.4 ps SS). In shift mode the flow leaves the registers
behind clock gates untimed (README), so its setup differs from sign-off's
+5,133 ps. The ECO's repair session (``flow/eco.tcl``) also reads the SDC
before the SPEF, so its port-path hold reads up to about 1 ps better than
sign-off's. That order was not changed in this release, because run 25,
the clean build of the released flow, runs the ECO stage as it stands.

The record run, without CI in its environment, gave SIGNOFF PASS (27
passed, ``record`` not applicable) and wrote 21 figures. They replace
release 1.0's in ``runs/signoff.csv``, so that CI and later release runs
compare with release 1.1: setup 0.017426 ns, hold 0.009909 ns, power
57.95 mW, wire 435,469 um, cell area 6,201.0 um2.

6. What stays open
------------------

This database comes from a clean build of 418ee01 through round
``eco2`` and from round ``eco3`` of 3ab54fa. A clean build of 3ab54fa
from an empty folder (run 25) had reached its base detailed route when
this record was written.
