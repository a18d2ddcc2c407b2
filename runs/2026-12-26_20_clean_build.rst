..
   ==========================================================================
   2026-12-26_20_clean_build.rst : make signoff from a clean checkout of 3c6b2d9
   ==========================================================================

Run 20: ``make signoff`` from a clean checkout of 3c6b2d9 (unfinished)
======================================================================

Run 20 builds the flow with the two changes that release 1.0 (run 18) does
not have: port buffers placed at their pins after global placement
(commit 1b4621a) and no wire-length improver after legalization (commit
62723e3, DR-07). It is a fresh clone of commit 3c6b2d9 in its own build
folder, HOME empty, CI=true, 15 threads. It was not finished when this
record was written; the state at that time is in section 3.

1. How it was run
-----------------

Run 18's second ECO round was routing on the same machine at the time,
with 25 GB at peak, and a detailed route of this block takes 25 GB too,
on a machine of 47 GB. So the clone was built in three invocations in
the same folder, each at 15 threads, the first two at nice 5:

==========  ===========================================  ===================
Start, UTC  Command                                      Stages
==========  ===========================================  ===================
09:36       ``make cts NUM_CORES=15``                    synthesis to clock tree
10:28       ORFS's ``grt`` target, with the arguments    global route
            that ``make route`` gives ORFS
11:19       ``make signoff NUM_CORES=15``, once run      detailed route on
            18's route had ended                         
==========  ===========================================  ===================

Make finds the stages of the earlier invocations current, so the result
is that of one ``make signoff``. No file of the clone was changed.

2. Placement, clock tree and global route
-----------------------------------------

The placed and clock-tree databases (``3_place.odb``, ``4_cts.odb``) are
byte-identical to those of run 19's clean clone of 62723e3, which ran at
6 and 4 threads; the global route gives the same figures. So run 19's
measurements hold for them: every port buffer within 4.2 um of its pin,
0 bins of 5 um over 60% (worst 58.9%), placed setup +17.6 ps. The logs::

    [INFO FLW-0940] port buffers: 607 moved to their pins, 5858 um in all
    [INFO RSZ-0032] Inserted 1477 hold buffers.          (clock tree stage)
    [INFO GRT-0018] Total wirelength: 521263 um
    [INFO RSZ-0032] Inserted 189 hold buffers.           (global route stage)

``scripts/count_cells.tcl`` on ``3_place.odb``: 47,907 placed instances
(run 12 and 18: 47,893), of which 6,835 buffers.

Stage times: synthesis 2 min, global placement 16 min, clock tree 20 min,
global route with repair 21 min (all beside run 18's route).

3. Detailed route and state
---------------------------

The detailed route of the base flow started at 11:19 UTC and ended with
0 violations at 14:13 UTC, 2 h 54 min, 24.7 GB at peak (run 18: 2 h 2 min
alone on the machine); run 18's sign-off, release and record runs, the
hand-off views and a CI run shared the machine with it. Its iterations:

=========  ======================  ======================
Iteration  Run 20, violations      Run 18 (= run 12)
=========  ======================  ======================
0          18,649                  18,883
1          3,002                   3,209
2          2,417                   2,457
3          83                      102
4          13                      16
5          9                       3
6          9                       3
7          0                       0
=========  ======================  ======================

Wire length 435,684 um (run 18: 430,263 um, +1.3%), 549,028 vias.

Round ``eco`` began with sign-off's slack run on the routed base database
(``build/signoff/eco_base``), which sets it against run 18's base (the
same check on run 12's route):

=======================  ==========================  ==========================
Figure                   Run 20 base                 Run 18 base
=======================  ==========================  ==========================
Setup at SS (func)       -12.6 ps, 5 endpoints,      -19.2 ps, 6 endpoints,
                         28.3 ps in all              51.9 ps in all
Hold at FF (func)        +4.0 ps                     -5.6 ps, 3 endpoints
Hold at SS               +17.4 ps                    +22.2 ps
Setup at TT              +158.1 ps                   +164.2 ps
=======================  ==========================  ==========================

The worst setup path is the same in both (``u_miss_queue/send_ptr_q[0]``
to ``u_miss_queue/miss_va_page[13]``). The round's repair then split 14
clock nets with slow routed wires (run 18: 11), and legalized 77 new or
resized cells (47 hold buffers); 458 nets are routed again::

    [INFO FLW-0977] 14 clock nets split
    [INFO FLW-0972] 77 new or resized cells to legalize
    [INFO FLW-0971] 458 nets changed and are routed again, 291 of them on neighbours of moved cells

Its route started at 14:31 UTC and was still running when this record
was written; it is stopped with the session. Nothing of round ``eco`` or
later is measured.

4. What follows
---------------

``make signoff NUM_CORES=15`` in the same folder goes on from the last
stage that finished, the routed base database: round ``eco``, round
``eco2``, the whole sign-off run and the own checks (about 4 h 15 min
on 15 threads with the machine to itself and no DRT-1231 retry). Then ``make
release`` and ``make handoff``, ``make handoff-check`` and ``make
handoff-model-check`` on its database. The model check is expected to
pass once no port buffer lies far from its pin; that is not yet measured.
