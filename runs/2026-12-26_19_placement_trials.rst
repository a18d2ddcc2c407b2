..
   ==========================================================================
   2026-12-26_19_placement_trials.rst : port buffers and density at placement
   ==========================================================================

Run 19: port buffers at their pins, and DR-07 at placement
==========================================================

Run 19 is a set of trials judged at placement and global route, on a clean
clone of commit fe66f82 with the changes named below, on 4 threads (global
route on 2). Nothing of it was routed in detail. Variant ``base`` carries
the port buffer placement of commit 1b4621a; ``dr07c`` adds a stop overflow
of 0.05 for the global placer; ``dr07d`` turns the detailed placer's
wire-length improver off (``ENABLE_DPO=0``) instead. Placed timing is the
flow's ``report_timing.tcl`` at stage ``3_place``, SS; density is
``scripts/placement_picture.py`` (5 um bins, at most 60%).

1. Port buffers far from their pins
-----------------------------------

``make handoff-model-check`` found the SS timing model faster than the
block on the outputs ``tx_rsp_valid``, ``miss_valid``, ``miss_va_page[10]``
and ``inv_done`` of run 16 (``runs/2026-12-26_16_model_check_loads.txt``).
Their port buffers lie 38 to 58 um from their pins, for example::

    tx_rsp_valid  drv=output693/Y at 173448 81000 port at 211224 67392
    miss_valid    drv=output504/Y at 62910 131490 port at 4752 133680
    inv_done      drv=output452/Y at 165132 131490 port at 206640 133680

The buffers are made just before global placement, which leaves each one
anywhere on the line between its pin and its logic. The timing model
leaves out the wire from the buffer to the pin. The new check in
``scripts/check_floorplan.tcl`` counted on run 12's placement (the
placement of the signed-off run 16)::

    port buffers: 607, farthest 97.9 um from its pin, 158 over 10.0 um
    check_floorplan: FAIL, 6 failures

``flow/port_buffers.tcl``, run after scan stitching in the global
placement step, moves every port buffer to the core edge at its pin before
legalization::

    [INFO FLW-0940] port buffers: 607 moved to their pins, 5858 um in all
    port buffers: 607, farthest 4.2 um from its pin, 0 over 10.0 um
    check_floorplan: PASS

The check fails on ``port_buffer_far`` (one buffer moved to the core's
centre, ``make flow-checks-fail``).

2. Density in the banks' channels (DR-07)
-----------------------------------------

Run 17 put the bins over 60% down to the global placer, which stops at
10% overflow. The bins of each step of ``base`` and ``dr07c`` show
otherwise::

    base   3_3_place_gp      1 bin over 60%   (0.610)
    base   3_5_place_dp      6 bins over 60%  (worst 0.626)
    dr07c  3_3_place_gp      1 bin over 60%   (0.601)
    dr07c  3_5_place_dp      4 bins over 60%  (worst 0.628)

A stop overflow of 0.05 changes little. The bins fill in the detailed
placement step, where the wire-length improver (``improve_placement``)
moves cells into the banks' channels toward the macro pins. Without it
(``dr07d``) the legalized global placement stays under the limit.

The following table compares the three placements.

==============================  ====================  ====================  ====================
Figure                          base                  dr07c                 dr07d
==============================  ====================  ====================  ====================
Bins over 60%                   6, worst 62.6%        4, worst 62.8%        0, worst 58.9%
HPWL after detailed placement   323,906 um            (not read)            328,582 um (+1.4%)
Placed setup at SS, func        +24.9 ps              (not timed)           +17.6 ps
Placed hold, func               -10.3 ps              (not timed)           -10.6 ps
Placed hold, shift              -8.9 ps               (not timed)           -8.6 ps
Port buffers over 10 um         0                     0                     0 (farthest 2.8 um)
Global route overflow           0                     (not routed)          0
Global route wire length        478,280 um            (not routed)          485,773 um (+1.6%)
==============================  ====================  ====================  ====================

Global route is ``scripts/placed_global_route.tcl`` (clock nets as
signals); no layer overflows in either placement. The density pictures
are ``runs/pictures/2026-12-26_19_density_base.png`` and
``runs/pictures/2026-12-26_19_density_dr07d.png``. Run 17's placement
(commit dcf689e, before the port buffer move) had 4 bins over 60% and
placed setup +22.1 ps. Placed hold is repaired after
the clock tree, as in every run.

3. Clock tree and global route
------------------------------

The clean clone of commit 62723e3 that ran ``.ci/run`` (both changes in
the committed flow, placement on 6 threads: 0 bins over 60%, worst
58.9%) was taken on through the clock tree and global route on 4
threads. The following table sets it against run 12, whose flow is the
one of release 1.0.

==============================  ==========================  ==========================
Figure at global route          Run 12 (fe66f82's flow)     Run 19 (62723e3)
==============================  ==========================  ==========================
Extra iterations for overflow   5                           8
Overflow after them             0                           0
Wire length                     514,458 um                  521,263 um (+1.3%)
Setup after repair, flow's RC   +10.9 ps                    +10.3 ps
Hold buffers inserted           367                         189
==============================  ==========================  ==========================

The repair aims 10 ps over each limit, and both end there. Nothing of
run 19 was routed in detail.

4. What follows
---------------

``flow/config.mk`` sets ``ENABLE_DPO = 0``, and the port buffers are
placed at their pins. Both change the placement, so they take effect in
the next build from a clean checkout, which routes the block and runs
both ECO rounds again. Release 1.0 (run 18) is built from commit fe66f82
and has neither.
