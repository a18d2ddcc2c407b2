..
   ==========================================================================
   2026-12-26_17_density_trial.rst : DR-07 trial at placement, density 0.52
   ==========================================================================

Run 17: placement density trial (DR-07)
=======================================

Run 17 is a trial judged at placement only. It reran floorplan and
placement of the frozen design (commit dcf689e, on a clean clone) as flow
variant ``dr07`` with ``PLACE_DENSITY=0.52`` on the command line in place
of the 0.55 of ``flow/config.mk``, on 8 threads. Nothing of it was routed,
and the committed flow is unchanged.

1. The cause
------------

``scripts/density_bins.py`` on run 12's placed database (the database of
the signed-off run 16) and on the clean clone's own placement (identical)
lists the four bins over 60%::

    bin x 37.2 y 42.2 density 0.605 free 1.00 units [('u_bank0', 15.1)]
    bin x 172.2 y 42.2 density 0.614 free 1.00 units [('u_bank1', 15.3)]
    bin x 142.2 y 87.2 density 0.634 free 1.00 units [('u_bank1', 15.8)]
    bin x 177.2 y 122.2 density 0.601 free 1.00 units [('u_inv_queue', 14.7), ...]

All four bins are wholly free (no macro in them), in the banks' channels
and the inv_queue corner, 0.1 to 3.4 points over 60%. The global placer
stops once its overflow falls below 10% (run 12's placement: 0.0987 at
iteration 883, ``GPL-1001``), and legalization moves cells again, so a
local bin can end some 10 to 15% above the target density of 0.55, which
is 0.60 to 0.63.

2. The trial
------------

==============================  ==========================  ==========================
Figure                          0.55 (run 12, run 16)       0.52 (run 17)
==============================  ==========================  ==========================
Bins over 60%                   4, worst 63.4%              1, worst 62.4%
Legalized HPWL                  331,557 um                  339,976 um (+2.5%)
==============================  ==========================  ==========================

The remaining bin is in bank 1's channel (x 172.2 um, y 32.2 um). Timing
at placement was not measured.

3. What follows
---------------

A target of 0.52 removes three of the four bins. The next floorplan trial
is a target near 0.50, or a lower stop overflow of the global placer,
judged at placement and global route with timing, before a new route.
Any such change rebuilds the routed database and both ECO rounds, so it
was not taken into this release.
