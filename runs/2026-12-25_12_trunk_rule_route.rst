..
   ==========================================================================
   2026-12-25_12_trunk_rule_route.rst : route with the trunk rule fixed
   ==========================================================================

Run 12: run 11's flow routed again with the trunk rule fixed
============================================================

Run 12 is the flow of commit b9dc917, which differs from run 11 only in
the clock trunk rule (double spacing at the minimum width, run 11
section 7). It reran from the clock tree on run 11's placement with
``make finish`` on 15 threads, and it was still in detailed route when
this record was written, so it has no final database or sign-off
figure. The clock stage gave the same tree as run 11 (macros 248.8 to
308.3 ps at SS, worst slack +11.2 ps setup and +9.9 ps hold after
repair), and global route had 0 overflow with 23.0% of the tracks used.

1. Detailed route
-----------------

The router's own lines for the first iteration::

    [INFO DRT-0199]   Number of violations = 18883.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing       34    422      0    926      0    493      0    125      0     50      0      6
    Short                0   1742     56    373      7    269     34     90     10    107      2      0
    eolKeepOut           0   6370      0    777      0    477      0     60      0     21      0      0

The second iteration, 47 minutes long, left 3,209 (run 08: 3,460; run
11: 3,883)::

    [INFO DRT-0199]   Number of violations = 3209.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing       18     52      0    427      0     75      0     14      0      8      0      3
    eolKeepOut           0   1287      0    193      0    177      0      9      0      0      0      3

The third, 31 minutes long, left 2,457 (run 08: 2,859; run 11: 3,325),
of which 1,041 eolKeepOut and 233 EOL on M2 and 336 metal spacing on M3::

    [INFO DRT-0199]   Number of violations = 2457.

The fourth, 19 minutes long, left 102 (run 08: 152), and the fifth
stood at 68 halfway::

    [INFO DRT-0199]   Number of violations = 102.

No iteration had a RECTONLY marker, where run 11's had 731 (353
on M4, 371 on M5, 7 on M6) and kept 357 on M4 and M5 to its fifth. The other classes are
those of run 08's first iteration (20,531 violations), which cleared to 0
in its later iterations.

2. What was not checked
-----------------------

Sign-off, the routed clock check, timing against sign-off
(``make timing-final``), scan flush, the four-state reset and the hand-off
views wait for run 12's final database.
