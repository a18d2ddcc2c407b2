..
   ==========================================================================
   2026-12-24_06_ci_clean_clone.rst : CI sequence on a clean clone
   ==========================================================================

Run 06: the CI sequence on a clean clone
========================================

Commit 15cf92a (RTL of c507873: the accepted-lookup event is registered in
the port input) was cloned into an empty folder and ``.ci/run`` was run
with an empty HOME and CI=true, as CI runs it. It took 25 minutes and
ended::

    ci: 4 passed, 0 failed

Without the locked folder beside the clone, ``lock`` printed N/A. Design,
bench and mutants passed; the flow ran from synthesis through placement
with every own check; the early sign-off passed taps, constrained,
exceptions and sdc in both modes (SIGNOFF PARTIAL, 25,380 timed
endpoints). ``make timing`` was then run on the placed database.

The following table compares it with run 04.

======================================  ==========  ==========
Figure                                  Run 04      Run 06
======================================  ==========  ==========
Core                                    207.198 x   207.144 x
                                        129.600 um  129.600 um
Utilization on the floorplan database   51.92%      51.89%
Placed instances                        47,955      47,701
Setup WNS at SS, func, ideal clocks     -21.0 ps    +30.0 ps
Setup TNS                               -132.2 ps   0 ps
Hold WNS, before the tree               -9.7 ps     -10.5 ps
Shift setup WNS                         +5,196 ps   +5,208 ps
5 um bins over 60% density              7 of 769    10 of 785
Worst bin density                       64.1%       64.9%
SLVT cells                              0           0
======================================  ==========  ==========

The 15 counter endpoints of run 04 now meet timing. The worst setup
endpoints are ``u_miss_queue/poison_q`` and ``u_fill_in/state_q`` with
+30 ps. Placed instances by category: logic 29,526, sequential 5,857,
buffers 6,852, taps 5,456, macros 10.

Pictures: ``pictures/2026-12-24_06_placement.png`` and
``pictures/2026-12-24_06_density.png``.

Not run: timing repair, clock tree, hold repair, routing.
