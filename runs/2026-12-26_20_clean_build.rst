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

Stage times: synthesis 2 min, global placement 16 min, clock tree 20 min,
global route with repair 21 min (all beside run 18's route).

3. Detailed route and state
---------------------------

The detailed route of the base flow started at 11:19 UTC. Its iterations
had 18,649 and 3,002 violations (run 18: 18,883 and 3,209), about twice
as slow as run 18's, since run 18's sign-off, release and record runs,
the hand-off views and a CI run shared the machine.

STATE_AT_LANDING

4. What follows
---------------

``make signoff NUM_CORES=15`` in the same folder goes on from the last
stage that finished: the rest of the base flow, round ``eco``, round
``eco2``, the whole sign-off run and the own checks (about 4 h 15 min
from the end of the base flow, with no DRT-1231 retry). Then ``make
release`` and ``make handoff``, ``make handoff-check`` and ``make
handoff-model-check`` on its database. The model check is expected to
pass once no port buffer lies far from its pin; that is not yet measured.
