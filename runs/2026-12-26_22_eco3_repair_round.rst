..
   ==========================================================================
   2026-12-26_22_eco3_repair_round.rst : the repair as a round of its own
   ==========================================================================

Run 22: round ``eco3``, slew, setup and hold repair on a routed clock tree
==========================================================================

Run 22 judges commit 843233a, which splits the ECO stage into two clock
rounds (``eco``: splits; ``eco2``: balance) and a repair round (``eco3``:
slew, setup by resizing only, hold), so that the repair times every clock
net on sign-off's parasitics of its routed wire. It is not a clean build:
it is a clone of 843233a whose build folder holds run 21's databases
(run 20's base and round ``eco``, run 21's round ``eco2``), with the
clone's files dated before them, so that ``make signoff NUM_CORES=15``
(HOME of run 20, CI=true) redid only round ``eco3``, the sign-off run and
the own checks. Run 21's round ``eco2`` edited the clock and repaired in
one session (the earlier flow); its clock edits were routed by that
round, and round ``eco3`` started from its routed database. A clean
build of the new flow is run 23.

1. Round ``eco3``
-----------------

The round's slack run on its starting database gave the figures of run
21's sign-off (setup +8.1 ps at SS, hold -1.8 ps at FF at one endpoint,
behind the split clock leaf ``clkecoslw_2``). The repair session, 21:07
to 21:10 UTC, with margins of 15 ps (setup) and 12 ps (hold)::

    [INFO FLW-0987] round steps: repair
    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
        final |       0 |       4 |        0 |      0 |     0 |    +0.0% |   16.735 | ...
    [INFO RSZ-0046] Found 44 endpoints with hold violations.
        final |       0 |      44 |            0 |    +0.0% |  12.049 |   0.000 | ...
    [INFO RSZ-0032] Inserted 44 hold buffers.
    [INFO FLW-0971] 270 nets changed and are routed again, 183 of them on neighbours of moved cells
    [INFO FLW-0986] 0 local nets given guides

The 44 hold endpoints are those under the 12 ps margin; one of them
missed. The route of the 270 nets went 951, 144, 106, 1, 1, 0 violations
in 1 h 16 min (21:13 to 22:29 UTC, 25.3 GB at peak), beside run 23's
placement, clock tree and global route on the same machine. Wire length
435,721 um, 550,834 vias.

2. Sign-off
-----------

``signoff run`` on round ``eco3``'s database, both modes, then the own
checks (``2026-12-26_22_signoff.txt``)::

    PASS  slack        36 of 36 items passed, 386 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS klamath_mtt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make signoff`` ended with status 0 at 23:07 UTC.

=========================  ==================  ==================  ==================
Figure                     Run 20              Run 21              Run 22
=========================  ==================  ==================  ==================
Last round                 ``eco2``, repair    ``eco2``, resize-   ``eco3``, repair on
                           with pin swaps      only setup repair   a routed tree
Setup at SS                -35.2 ps, 13 ends   +8.1 ps             **+14.0 ps**
Setup, repair's reading    +16.0 ps            +16.6 ps            +16.7 ps
Hold at FF                 -2.3 ps, 1 end      -1.8 ps, 1 end      **+9.9 ps**
Hold, repair's reading     +12.0 ps            (not read)          +12.0 ps
Hold at SS / TT            +22.1 / +9.7 ps     +22.6 ps / (-)      +23.2 / +16.7 ps
Setup at TT / FF           +156.6 ps / (-)     +156.3 ps / (-)     +156.3 / +213.0 ps
Shift setup at SS          +5,133 ps           (-)                 +5,133 ps
Clock skew (own check)     72.1 ps SS          72.2 ps SS          72.2 / 59.7 / 56.6 ps
Clock insertion at SS      277.4 ps            277.5 ps            277.6 ps
Clock-pin slew at TT       50.8 ps             50.8 ps             50.8 ps
Port register skew at SS   37.2 ps             37.2 ps             37.2 ps
IR drop (worst rail)       2.09%               2.09%               2.09%
Power at TT                58.0 mW             58.0 mW             58.0 mW
Router violations          0                   0                   0
=========================  ==================  ==================  ==================

A (-) is a figure that the run's record did not carry. Setup and hold
now agree with the repair's reading to within 2.7 ps and 2.2 ps, against
51.2 ps (setup) and 14.3 ps (hold) in run 20, where the
repair shared its session with edits whose wires it did not see. The
worst paths (``2026-12-26_22_worst_paths.txt``): setup at SS from bank
0's way 3 data macro into the splitter (+14.0 ps); hold at FF from the
``fill_desc[65]`` input into the fill input (+9.9 ps). The rtl check
proved 5,242 of 5,815 register next states and 862 of 878 macro inputs;
the rest passed its 64 random runs. The own checks passed: clock check
at SS, TT and FF in both modes (insertion at most 277.6 ps, skew at most
72.2 ps), scan flush of 19 chains in Verilator and Icarus, 9 of 9
control outputs known after reset.

3. What the run shows, and what it does not
-------------------------------------------

A repair round on a routed and extracted clock tree closed the hold miss
that two rounds of repair beside clock edits had left. The database is
not a release: its base and first two rounds come from the earlier flow,
and it was not built from one checkout. Run 23, ``make signoff`` from a
clean clone of 418ee01 (the three rounds, with the incremental global
route started before the clock edits), is the build that can be
released.

4. Global-route guides of the clock edits
-----------------------------------------

Commit 418ee01 starts the incremental global route before the clock
edits. Started after them (runs 13 to 22), it routed only the new clock
nets whose buffers legalization then moved, and flow/eco.tcl gave the
others guides on M1 to M3 over their pins' box (FLW-0985). The split
step alone (``KMTT_ECO_STEPS=split``, no route, 2 threads) on run 20's
base database:

==============================  ====================  ====================
Figure                          Started after edits   Started before edits
==============================  ====================  ====================
Clock nets split                14                    14
Nets routed again               107                   107
Nets given M1 to M3 guides      3                     0
Guides of ``clkeco_13_net``     M1 to M3, 12.5 x      M1 to M5, 31 of them
(68 um of clock net)            67.8 um box           on M4
==============================  ====================  ====================
