..
   ==========================================================================
   2026-12-26_18_release.rst : make signoff from a clean checkout, release 1.0
   ==========================================================================

Run 18: ``make signoff`` from a clean checkout, and release 1.0
================================================================

Run 18 is ``make signoff NUM_CORES=15`` on a fresh clone of commit fe66f82,
with an empty HOME and its own build folder. It was started at 03:40 UTC
and built the block from RTL to GDS and ran round ``eco``. Round ``eco2``
stopped its first route attempt on DRT-1231, and the run was stopped at
09:15 UTC, 5 h 35 min after its start, early in the second attempt
(sections 1 to 4, written at that stop). The same command was started
again in the same folder at 09:35 UTC. Make redid round ``eco2`` from its
start with the pin list that the first attempt had left, routed it in one
attempt, and ran the whole sign-off run and the own checks: **SIGNOFF
PASS**, own checks pass, exit status 0 at 11:57 UTC (section 5). The
release run on its database gave **SIGNOFF PASS** (section 6), and the
hand-off views were made from it (section 7). No file of the clone was
changed, except ``runs/signoff.csv`` by the ``--record`` run of section
6, which was restored.

1. The build
------------

The base flow of commit fe66f82 is the flow of run 12 (commit b9dc917), and
it repeated run 12 exactly up to the router: the detailed route went
through the same violation counts (18,883, 3,209, 2,457, 102, 16, 3, 3,
0) in 2 h 2 min on 15 threads (run 12: 2 h 36 min), 24.7 GB at peak.
Synthesis to the routed GDS took 2 h 31 min.

2. Round ``eco``
----------------

Round ``eco`` now runs with the scripts of runs 15 and 16 (its own route
stage, neighbour nets, local guides), so it differs from run 13::

    [INFO FLW-0977] 11 clock nets split
    [INFO FLW-0973] repair margins: setup 5 ps, hold 5 ps
    [INFO FLW-0972] 143 new or resized cells to legalize
    [INFO FLW-0971] 773 nets changed and are routed again, 465 of them on neighbours of moved cells

It routed in one attempt, 1 h 27 min (3,361, 546, 434, 9, 2, 2, 0
violations). Sign-off's slack run on its database, the start of round
``eco2``, read setup -7.7 ps at SS (1 endpoint) and hold -4.4 ps at FF
(4 endpoints), as run 13 did (-7.2 ps, -4.4 ps).

3. Round ``eco2``
-----------------

The balance step delayed the same ten early leaves as run 16 and split
the same slow leaf::

    [INFO FLW-0978] clk before balance: 580 leaf drivers, sinks 196.3 to 294.0 ps at the slow corner
    [INFO FLW-0980] 10 clock leaf drivers delayed
    [INFO FLW-0983] clkbuf_4_2__f_u_bank0\/u_maint\/compute_clk: 10 sinks up to 64.8 ps of slew, 33.4 um away, split
    [INFO FLW-0973] repair margins: setup 15 ps, hold 12 ps
    [INFO RSZ-0032] Inserted 177 hold buffers.
    [INFO FLW-0971] 1176 nets changed and are routed again, 790 of them on neighbours of moved cells
    [INFO FLW-0986] 4 local nets given guides

As run 16's record foresaw for a build without the round's pin list, the
first route attempt stopped in its third iteration on the pin of runs 14
and 15, after 1 h 11 min (3,943 and 430 violations)::

    [ERROR DRT-1231] Pin u_bank1/b2_entry\[38\]$_DFF_P_/SE does not have access point
    eco-route: attempt 1 stopped at u_bank1/b2_entry\[38\]$_DFF_P_/SE

The second attempt, with that pin's net routed again, started at about
09:11 UTC and was stopped in its pin access step at 09:15 UTC.

4. Time and what follows
------------------------

The following table gives the time of each part on 15 threads.

===============================  ==========================
Part                             Time
===============================  ==========================
Synthesis to routed GDS          2 h 31 min (route 2 h 2 min)
Round ``eco``, all               1 h 45 min (route 1 h 27 min)
Round ``eco2``, first attempt    1 h 13 min to DRT-1231
===============================  ==========================

A build from a clean checkout therefore takes about seven and a half
hours with the retry, and sign-off and the release run add about half an
hour. The clone keeps the base and round ``eco`` databases, so ``make
signoff`` in the same folder goes on from round ``eco2``, whose pin list
now holds the failing pin, so that its first attempt routes that net
again from the start. A fix of the retry itself (a pin access check after
legalization, before the route) was not written.

5. Round ``eco2`` again, sign-off and own checks
-------------------------------------------------

``make signoff NUM_CORES=15`` was started again in the clone at 09:35 UTC,
HOME as before. Make found the base and round ``eco`` databases current
(the finish step streamed the base GDS again) and redid round ``eco2``'s
recipe from its start: sign-off's slack run on round ``eco``'s database,
the repair (the same FLW lines as in section 3, 190 cells to legalize,
1,176 nets), and the route stage. With the pin list in the round's
folder, the route destroyed that pin's net from the first attempt::

    [INFO FLW-0976] pin u_bank1/b2_entry\[38\]$_DFF_P_/SE: wire of net scan_en_leaf_152_net destroyed

and routed in one attempt: 3,951, 430, 313, 2 and 0 violations, 1 h 30 min
on 15 threads, 25.5 GB at peak, 09:44 to 11:18 UTC (run 20's stages up to
global route ran beside it at nice 5 until 10:50, and run 20's detailed
route beside the sign-off run that followed). The
round's report and GDS followed, then ``signoff run`` whole (both modes,
11:24 to 11:47 UTC), then ``make clock-check``, ``make scan-flush`` and
``make xreset`` on the final database. The log of the whole run is
``/var/cache/klamath_mtt/rel18.log`` on the build machine (not kept in the
repository). Its verdict::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS klamath_mtt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` did not apply in the clone, which has no locked limits beside
it. ``signoff run --only lock`` in the working copy, whose
``signoff/`` files are those of fe66f82, passed (2 of 2 items).

Own checks on the final database with its SPEF::

    check_clock_tree: PASS, 6 modes and corners, insertion at most 294.06 ps, skew at most 78.12 ps
    SCAN FLUSH PASS: 19 chains        (Verilator, then Icarus)
    XRESET PASS: 9 control outputs known for 400 cycles after reset

The clock check's table at SS, TT and FF (func; shift is the same):

=======  ========  ======  =======  =======  =======  ==========
Corner   Clock     Flops   Min ps   Mean ps  Max ps   Skew ps
=======  ========  ======  =======  =======  =======  ==========
SS       clk       5,661   215.94   248.12   294.06   78.12
TT       clk       5,661   165.73   191.68   227.57   61.84
FF       clk       5,661   139.15   162.47   193.38   54.23
SS       ring_clk  109     57.66    60.83    63.26    5.60
=======  ========  ======  =======  =======  =======  ==========

Figures of the sign-off run (``build/signoff/full/report.json``), against
run 16, the same round on the working build:

===============================  ==================  ==================
Figure                           Run 18              Run 16
===============================  ==================  ==================
Setup at SS (func)               +8.3 ps             +7.0 ps
Hold at FF (func)                +10.6 ps            +10.3 ps
Hold at SS                       +31.2 ps            +31.2 ps
Setup at TT, FF                  +168.3, +236.1 ps   +168.2, +237.6 ps
Shift mode setup at SS           +5,120 ps           +5,119 ps
Clock-pin slew at TT             51.3 ps             51.3 ps
Port register skew, clk, SS      24.6 ps             24.5 ps
Data slew, worst pin             291.6 ps            291.6 ps
Static IR drop VSS, VDD          2.21%, 1.53%        2.21%, 1.53%
Power at TT, workload            58.0 mW             58.0 mW
Wire length                      430,471 um          430,517 um
Router violations, deck markers  0, 0                0, 0
Cell area                        6,238.9 um2         6,239.5 um2
Placed cells (sign-off count)    45,984              45,990
Mutants, control mutants         100%, 95%           100%, 95%
===============================  ==================  ==================

``scripts/count_cells.tcl`` on the final database: 51,602 instances
without fill (29,675 logic, 5,843 sequential, 8,089 buffers, 1,289 hold
buffers, 1,088 clock-tree cells, 5,608 taps, 10 macros), 55.2%
utilization, SLVT 1,148 of 51,592 cells (2.2%). ``scripts/check_macro_views.tcl``
with the synthesized netlist: PASS (8 fakeram_256x64 and 2
fakeram_256x128 in the layout). Given the final netlist ``6_final.v``
instead, the check read no instance and failed: its reader takes Yosys's
netlist form only. The placement database ``base/3_place.odb`` is
byte-identical to run 12's, so the density of run 12 holds (4 of 736 bins
over 60%, worst 63.4%).

The worst paths at SS and FF are in ``2026-12-26_18_worst_paths.txt``
(made by ``scripts/worst_paths.py`` from the run's timing reports): setup
at SS +8.3 ps from ``u_fill_in/ans_set_tag[1]`` to the clock gate of miss
queue entry 3 (the same path as run 16), hold at FF +10.6 ps.

The pictures of the final database: ``pictures/2026-12-26_18_layout.png``
and ``pictures/2026-12-26_18_clock_tree.png`` (``make pictures``), and
``pictures/2026-12-26_18_congestion.png`` of the base global route
(``scripts/congestion_picture.py``: 1,161 bins of 5 um, worst 83.4% of raw
tracks, 17 bins over 75%; the same route as run 12).

6. Release run
--------------

``signoff run signoff/klamath_mtt.toml -D
results=build/flow/results/asap7/klamath_mtt/eco2 --release --out
build/signoff/release`` in the clone, 11:49 to 12:15 UTC (it started
while the own checks ran): **SIGNOFF PASS**, 28 checks passed, the same
figures as the full run, and ``record`` passed against ``signoff.csv`` of
run 16. Its output is ``2026-12-26_18_signoff_release.txt``. A
``--record`` run on the same database (12:22 to 12:50 UTC, SIGNOFF PASS,
27 checks passed, ``record`` not compared) then wrote run 18's figures
into the clone's ``runs/signoff.csv``; that file is this repository's
``signoff.csv`` now, and the clone's copy was restored. Against run 16's
figures: setup 0.008307 ns (0.007022), hold 0.010635 ns (0.010336), cell
area 6,238.88 um2 (6,239.53), wire 430,471 um (430,517), power 58.0035 mW
(58.0087).

7. Hand-off views
-----------------

``make handoff HANDOFF_ODB=<run 18's eco2/6_final.odb> HANDOFF_CORES=4``
in a clone of commit e82a21d (the hand-off scripts of this commit: models
written without output loads, one session a corner), then ``make
handoff-check`` and ``make handoff-model-check``
(``2026-12-26_18_handoff.txt``):

- ``make handoff``: all ten views written (GDS, LEF, netlist, SPEF, SDC of
  both modes, Liberty at SS, TT and FF, pin order), 19 min of sessions.
- ``make handoff-check``: PASS, 664 abstract signal pins against 664
  netlist ports.
- ``make handoff-model-check``: **FAIL**, 8 of 46 arcs at each load, the
  four outputs of run 16 (``tx_rsp_valid``, ``miss_valid``,
  ``miss_va_page[10]``, ``inv_done``), 7.8 to 19.8 ps at 1.44 fF and 8.6
  to 24.0 ps at 11.52 fF, model below the block. Every input arc agrees
  to 0.0 ps, every other output to 1.6 ps. Cause as in run 16: these four
  port buffers lie 38 to 58 um from their pins in this database, and the
  model leaves out the wire from buffer to pin. Commit 1b4621a places port
  buffers at their pins; run 20 builds that flow.

8. Time
-------

===============================================  ===================
Part                                             Time (15 threads)
===============================================  ===================
Synthesis to routed GDS                          2 h 31 min
Round ``eco``                                    1 h 45 min
Round ``eco2``, first attempt (lost)             1 h 13 min
Round ``eco2`` again, one attempt, to GDS        1 h 49 min
Sign-off run and own checks                      34 min
Release run                                      26 min
===============================================  ===================

Without the stop, a clean build with the retry takes about 7 h 50 min to
the end of ``make signoff``; with the round's pin list known from its
first attempt, about 6 h 40 min.

