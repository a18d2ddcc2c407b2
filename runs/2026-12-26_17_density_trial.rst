..
   ==========================================================================
   2026-12-26_17_density_trial.rst : DR-07 trial at placement, density 0.52
   ==========================================================================

Run 17: placement density trial (DR-07)
=======================================

Run 17 is a trial judged at placement only. It reran floorplan and
placement of the frozen design (commit dcf689e, on a clean clone) as flow
variants ``dr07`` and ``dr07b`` with ``PLACE_DENSITY=0.52`` and ``0.50``
on the command line in place of the 0.55 of ``flow/config.mk``, on 8
threads. Placed timing is the flow's ``report_timing.tcl`` at stage
``3_place``, func mode, slow corner. Nothing of it was routed,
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

==============================  ====================  ====================  ====================
Figure                          0.55 (run 12, 16)     0.52 (dr07)           0.50 (dr07b)
==============================  ====================  ====================  ====================
Bins over 60%                   4, worst 63.4%        1, worst 62.4%        0
Legalized HPWL                  331,557 um            339,976 um (+2.5%)    342,577 um (+3.3%)
Placed setup at SS, func        +22.1 ps              +23.4 ps              -65.3 ps
==============================  ====================  ====================  ====================

The bin left at 0.52 is in bank 1's channel (x 172.2 um, y 32.2 um). At
0.50 no bin is over, but placed setup lost 87 ps; the path was not read.

3. What follows
---------------

A target of 0.52 removes three of the four bins at no cost in placed
setup; 0.50 removes all four but costs 87 ps. The next trial reads the
0.50 placement's worst path, and tries 0.52 with padding or a lower stop
overflow of the global placer in bank 1's channel, judged at placement
and global route with timing, before a new route.
Any such change rebuilds the routed database and both ECO rounds, so it
was not taken into this release.
