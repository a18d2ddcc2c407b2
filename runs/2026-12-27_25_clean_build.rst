..
   ==========================================================================
   2026-12-27_25_clean_build.rst : make signoff from a clean checkout, 3ab54fa flow
   ==========================================================================

Run 25: ``make signoff`` from a clean checkout of the released flow
===================================================================

Run 25 builds the flow of release 1.1 from a clean clone in its own build
folder, HOME empty, CI=true, 15 threads. ``make signoff`` ended with
status 0: the whole ``signoff run`` in both modes gave SIGNOFF PASS and
every own check passed. The final netlist, DEF and SPEF (apart from its
date line) are byte-identical to run 24's, and every sign-off figure
equals run 24's except the ``rtl`` check's proof counts, which rose.
Release 1.1 now rests on this run.

1. How it was run
-----------------

The clone was made from commit 3b33bc4 at 06:19 UTC, before the fix of
run 23's hold miss existed, so that synthesis, placement, the clock tree
and the global route could run while the fix was written. Run 24's route
was then on the machine, and a detailed route of this block takes 25 GB
of the machine's 47 GB. So the build ran in two invocations in the same
folder.

==========  =====================================================  =====================
Start, UTC  Command                                                Stages
==========  =====================================================  =====================
06:19       ``make cts NUM_CORES=15``, then ORFS's ``grt`` target  synthesis to global
            with the arguments that ``make route`` gives ORFS      route
08:11       ``git pull`` to commit 0ee7ce9, then ``make signoff    detailed route, ECO
            NUM_CORES=15``, once run 24's route had ended          rounds, sign-off
10:13       ``make signoff NUM_CORES=15`` again (section 3)        from the detailed route
16:02       ``make signoff NUM_CORES=15`` again (section 3)        from round ``eco2``
==========  =====================================================  =====================

Between 3b33bc4 and 0ee7ce9 only ``flow/eco.tcl`` (its repair branch),
``doc/plan.rst`` and the records changed. No stage before the ECO stage
reads them, and make found those stages current after the pull.

2. Base flow
------------

The synthesized netlist, the placed and the clock-tree databases and the
global route's guides (``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``,
``route.guide``) are byte-identical to run 20's (and so to run 23's)::

    [INFO FLW-0940] port buffers: 607 moved to their pins, 5858 um in all
    [INFO RSZ-0032] Inserted 1477 hold buffers.          (clock tree stage)
    [INFO GRT-0018] Total wirelength: 521263 um
    [INFO RSZ-0032] Inserted 189 hold buffers.           (global route stage)

Synthesis to the global route took 30 min. The detailed route started at
08:12 UTC with run 20's first count (18,649 violations).

3. Stops and restarts
---------------------

The machine stopped twice during the build. Each time ``make signoff
NUM_CORES=15`` was run again in the same folder, with the same HOME and
CI=true, at commit 0ee7ce9, and make went on from the files that it
found.

The first stop, at about 10:00 UTC, ended the base detailed route in its
third iteration (2,707 violations at 30%). The router writes no partial
database. At 10:13 UTC make found every stage through the global route
current and started the detailed route from ``5_1_grt.odb``.

The second stop, at about 15:45 UTC, came while round ``eco2`` was
writing its final views: ``6_final.odb``, ``.def``, ``.v`` and ``.spef``
were written, its GDS was not. A round is one make recipe whose target
is its GDS, so at 16:02 UTC make ran round ``eco2`` again from the copy
of its starting database. It also streamed the base GDS again (20 s),
which no round reads. The second pass of round ``eco2`` chose the same
edits and routed with the same counts as the first (section 5), so the
stop cost 1 h 34 min and changed no result.

4. Base detailed route
----------------------

The restarted route repeated run 20's violation counts in every
iteration and ended with none, in 2 h 18 min (run 20: 2 h 51 min beside
other runs)::

    [INFO DRT-0199]   Number of violations = 18649.
    [INFO DRT-0199]   Number of violations = 3002.
    [INFO DRT-0199]   Number of violations = 2417.
    [INFO DRT-0199]   Number of violations = 83.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 435684 um.

The wire length equals run 20's (435,684 um), and ``5_2_route.odb`` has
run 20's size (81,584,789 bytes); its checksum differs, which was not
traced. Two short jobs shared the machine during this route: the flow
timing and hand-off model checks on run 24's database (2 and 4 threads)
and a CI run of a clean clone of 6d46d5e.

5. ECO rounds
-------------

Round ``eco`` split the same clock nets as run 23 and routed with run
23's counts (1,139, 364, 339, 1, 0 violations, 435,460 um), ending at
14:16 UTC. Round ``eco2`` chose run 23's edits, in both of its passes::

    [INFO FLW-0978] clk before balance: 580 leaf drivers, sinks 191.0 to 273.6 ps at the slow corner
    [INFO FLW-0980] 2 clock leaf drivers delayed
    [INFO FLW-0984] 1 clock leaves split for slew
    [INFO FLW-0982] 1 clock leaf buffers resized

and routed with run 23's counts (318, 162, 161, 0 violations, 435,475
um), from 14:22 to 15:40 UTC and again from 16:10 to 17:33 UTC.

Round ``eco3``, the repair round of commit 3ab54fa, started from the
slack run on round ``eco2``'s database (setup -33.8 ps, hold -13.6 ps,
run 23's and run 24's figures). Its repair session's log equals run
24's line for line, file names aside::

    [INFO RSZ-0038] Inserted 11 buffers in 12 nets.
    [INFO RSZ-0051] Resized 55 instances: 13 up, 0 up match, 0 down, 42 VT
    [INFO RSZ-0032] Inserted 278 hold buffers.
    [INFO FLW-0990] hold repair pass 1: worst hold slack 12.0 ps on estimated wires
    worst slack max 16.3
    worst slack min 12.0
    [INFO FLW-0971] 1627 nets changed and are routed again, 1012 of them on neighbours of moved cells

The route went 5,930, 432, 259, 1, 1, 0 violations in 1 h 14 min (25.5
GB at peak), for 435,469 um of wire and 550,355 vias, run 24's figures.
No round stopped on DRT-1231.

6. Sign-off and own checks
--------------------------

``signoff run`` on round ``eco3``'s database took 12 min 40 s, alone
on the machine (``2026-12-27_25_signoff.txt``)::

    PASS  slack        36 of 36 items passed, 171 s
    PASS  rtl          7 of 7 items passed, 556 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS klamath_mtt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` does not apply in the clone, which has no locked limits beside
it (section 8). The own checks of commit 0ee7ce9 then passed: ``make
clock-check`` (insertion at most 273.57 ps, skew 68.50, 53.31 and 45.21
ps at SS, TT and FF, both modes), ``make scan-flush`` (19 chains,
Verilator and Icarus) and ``make xreset`` (9 of 9). ``make signoff``
ended with status 0 at 19:23 UTC. ``scripts/check_macro_views.tcl``,
which the own checks run from commit 67355a1, passed on the final
netlist and layout (45,558 instances; 8 ``fakeram_256x64`` and 2
``fakeram_256x128`` in each).

The sign-off's report (``build/signoff/full/report.json``) holds 1,393
values. Set against run 24's, only these differ, besides run times and
file checksums:

====================================  ================  ================
Item                                  Run 24            Run 25
====================================  ================  ================
rtl: register next states proved      5,242 of 5,815    5,731 of 5,815
rtl: macro inputs proved              862 of 878        868 of 878
rtl: compare points on random runs    589 of 18,476     94 of 18,476
====================================  ================  ================

Run 24's sign-off shared the machine with run 25's detailed route, and
the ``rtl`` check proves what it can within its time. Run 25's ran alone.
The ``6_final.v`` and ``6_final.def`` of round ``eco3`` are
byte-identical to run 24's, and its ``6_final.spef`` differs only in its
date line. So every timing, power, IR and layout figure of run 24 is run
25's too: setup +17.4 ps at SS, hold +9.9 ps at FF and +23.4 ps at SS,
clock-pin slew 57.4 ps at TT, port skew 28.9 ps, IR drop 2.09% VSS and
1.64% VDD, 57.95 mW, 0 router violations and 0 judged deck markers. The
worst setup and hold paths at SS and FF are in
``2026-12-27_25_worst_paths.txt``.

7. Release, hand-off and pictures
---------------------------------

In the same folder, after ``git pull`` to commit 0ec1042 (whose
``runs/signoff.csv`` holds release 1.1's figures from run 24), ``make
release`` gave::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS klamath_mtt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A record run without CI in its environment gave SIGNOFF PASS (27
passed) and wrote 21 figures, each equal to the committed one, so
``runs/signoff.csv`` is unchanged. ``signoff run --only lock`` in the
working copy, whose ``signoff/`` files equal 0ee7ce9's, passed (2 of 2).

``make handoff``, ``make handoff-check`` and ``make handoff-model-check``
of commit 0ec1042, in a clone of its own on this database, passed: 664
signal pins; the SS, TT and FF models within 1.4, 1.2 and 1.1 ps of the
block on every one of 46 arcs at both loads
(``2026-12-27_25_handoff.txt``). The LEF, netlist, Liberty models, SDC
and pin order are byte-identical to those made from run 24's database,
the SPEF differs only in its date line, and KLayout's ``LayoutDiff``
finds the two GDS files the same.

``make timing-final`` of commit 0ec1042 on this database read setup
+17.4 ps and hold +23.4 ps at SS, hold +9.9 ps at FF, equal to sign-off,
and +5,160.8 ps setup in shift mode (run 24's figures).

The layout, clock-tree, congestion, placement and density pictures
(``pictures/2026-12-27_25_*.png``) are byte-identical to run 24's. The
placement has 0 of 736 bins over 60%, worst 58.9%, and the base global
route 20 of 1,161 bins over 75% of raw tracks, worst 84.0%.
``scripts/count_cells.tcl`` on the final database: 51,166 instances
without fill (1,100 hold buffers, 1,089 clock-tree cells), SLVT 1,174 of
51,156 cells (2.3%), the same as run 24.

8. Times
--------

The stage times of this build, on 15 threads, are below. The first pass
of round ``eco2`` and the stopped parts of the base route are left out.

====================================  ==============
Stage                                 Time
====================================  ==============
Synthesis to global route             30 min
Base detailed route, fill, report     2 h 29 min
Round ``eco``                         1 h 34 min
Round ``eco2`` (second pass)          1 h 34 min
Round ``eco3``                        1 h 28 min
Sign-off run and own checks           17 min
Total                                 7 h 52 min
====================================  ==============

9. What was not checked
-----------------------

The base detailed route's database ``5_2_route.odb`` has run 20's size
but not its checksum; the cause was not traced, and every later
database that was compared matched. The change to the repair session's
constraint order (run 26) is not in this build.
