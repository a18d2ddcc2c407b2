..
   ==========================================================================
   2026-12-26_18_release.rst : make signoff from a clean checkout, stopped
   ==========================================================================

Run 18: ``make signoff`` from a clean checkout (stopped in round eco2)
========================================================================

Run 18 is ``make signoff NUM_CORES=15`` on a fresh clone of commit fe66f82,
with an empty HOME and its own build folder, started at 03:40 UTC. It
built the block from RTL to GDS and ran round ``eco``. Round ``eco2``
stopped its first route attempt on DRT-1231, and the run was stopped at
09:15 UTC, 5 h 35 min after its start, early in the second attempt. No
sign-off figure of its final database exists, and there was no release
run. No file of the clone was changed.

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
