..
   ==========================================================================
   2026-12-26_21_eco2_resize_only.rst : round eco2 with setup repair by resizing
   ==========================================================================

Run 21: round ``eco2`` with the setup repair by resizing only
==============================================================

Run 21 judges commit 8081cbe, which limits the ECO's setup repair to
resizing and threshold swaps (section 7 and 8 of the run 20 record). It
is not a clean build: it is a clone of 8081cbe whose build folder holds
run 20's base and round ``eco`` results, so that ``make signoff
NUM_CORES=15`` redid only round ``eco2``, the sign-off run and the own
checks. Round ``eco`` of that database was made by the earlier repair.

1. Round ``eco2``
-----------------

The round started from the same database and parasitics as run 20's
round ``eco2`` (setup -13.1 ps, hold -19.4 ps at FF), and its clock steps
did the same: two macro clocks delayed, two leaves split for slew. The
setup repair then read::

    [INFO RSZ-0051] Resized 31 instances: 9 up, 0 up match, 0 down, 22 VT
        final |       0 |      31 |        0 |      0 |     0 |    +0.0% |   16.560 |   ...
    [INFO RSZ-0032] Inserted 313 hold buffers.
    [INFO FLW-0971] 1888 nets changed and are routed again, 1232 of them on neighbours of moved cells

No pin was swapped and no buffer was added by the setup repair (run 20:
62 resized, 15 swaps, one buffer). The route went 5,959, 450, 333, 0
violations in 1 h 12 min, without DRT-1231; wire length 435,681 um,
550,636 vias.

2. Sign-off
-----------

``signoff run`` on the round's database, 20:05 to 20:18 UTC::

    FAIL  slack        34 of 36 items passed, 200 s
            fail hold/func/FF: -0.001808 ns (at least 0), u_bank0/u_maint/u_splitter/lower_entry[22]$_DFF_P_/QN to u_bank0/u_maint/lower_word[25]$_DFF_P_/D; 1 of 12399 endpoints miss, by 0.001808 ns in all
            fail hold/shift/FF: -0.001808 ns (at least 0), ... (the same path)
    SIGNOFF FAIL klamath_mtt (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The table sets it against run 20, whose round ``eco2`` used the earlier
repair on the same starting database:

=========================  ==================  ==================
Figure (func)              Run 20              Run 21
=========================  ==================  ==================
Setup at SS                -35.2 ps, 13 ends   **+8.1 ps**
Setup, repair's reading    +16.0 ps            +16.6 ps
Setup at TT                +156.6 ps           +156.3 ps
Hold at FF                 -2.3 ps, 1 end      -1.8 ps, 1 end
Hold at SS                 +22.1 ps            +22.6 ps
Clock-pin slew at TT       50.8 ps             50.8 ps
Port register skew at SS   37.2 ps             37.2 ps
IR drop VSS / VDD          2.09 / 1.64%        2.09 / 1.64%
Power at TT                58.0 mW             58.0 mW
Router violations          0                   0
=========================  ==================  ==================

Setup now agrees with the repair's reading to within 8.5 ps, the 15 ps
margin holds, and the worst setup path (``2026-12-26_21_worst_paths.txt``)
runs from bank 0's way 3 data macro into the splitter. ``record`` passed
(setup within its tolerance of run 16's figure). The rest of the
checks passed; the rtl check proved 5,242 of 5,815 next states and 862
of 878 macro inputs (the rest by its random runs).

The own checks passed: ``make clock-check`` (insertion at most
277.5 ps, skew 72.2 / 59.7 / 56.6 ps at SS / TT / FF, both modes), scan
flush of 19 chains in Verilator and Icarus, and 9 of 9 control outputs
known after reset. ``make signoff`` exited with status 2 for the slack
check, at 20:22 UTC.

The hold miss is the one of run 20, behind the leaf that the round split
for slew (``clkecoslw_2``). The resize-only setup repair does not touch
it: its cause is the split's new clock wires, which the hold repair did
not see (run 20 record, section 7).

3. What follows
---------------

The hold miss needs the clock edits of round ``eco2`` routed and
extracted before its hold repair. Then a clean build of that flow.
