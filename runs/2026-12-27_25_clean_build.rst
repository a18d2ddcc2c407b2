..
   ==========================================================================
   2026-12-27_25_clean_build.rst : make signoff from a clean checkout, 3ab54fa flow
   ==========================================================================

Run 25: ``make signoff`` from a clean checkout of the released flow (under way)
===============================================================================

Run 25 builds the flow of release 1.1 from a clean clone in its own build
folder, HOME empty, CI=true, 15 threads. This record holds what had ended
when it was committed. The build goes on in the same folder.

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

3. Stop and restart
-------------------

The machine's stop at about 10:00 UTC ended the base detailed route in
its third iteration (2,707 violations at 30%). The router writes no
partial database, so at 10:13 UTC ``make signoff NUM_CORES=15`` was run
again in the same folder, with the same HOME and CI=true, at commit
0ee7ce9. Make found every stage through the global route current and
started the detailed route from ``5_1_grt.odb``.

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
23's counts (1,139, 364, 339, 1, 0 violations), ending at 14:15 UTC.
Round ``eco2`` chose run 23's edits::

    [INFO FLW-0978] clk before balance: 580 leaf drivers, sinks 191.0 to 273.6 ps at the slow corner
    [INFO FLW-0980] 2 clock leaf drivers delayed
    [INFO FLW-0984] 1 clock leaves split for slew
    [INFO FLW-0982] 1 clock leaf buffers resized

and routed with run 23's counts (318, 162, 161, 0 violations) in one
attempt, ending at 15:40 UTC. No round stopped on DRT-1231.

6. State when this record was committed
---------------------------------------

Round ``eco2`` was writing its final database and round ``eco3``, the
repair round of commit 3ab54fa, had not started. No sign-off figure of
this build exists yet. The build resumes with ``make signoff
NUM_CORES=15`` in the same folder, from the last round whose database
was written.
