..
   ==========================================================================
   2026-12-26_20_clean_build.rst : make signoff from a clean checkout of 3c6b2d9
   ==========================================================================

Run 20: ``make signoff`` from a clean checkout of 3c6b2d9
==========================================================

Run 20 builds the flow with the two changes that release 1.0 (run 18) does
not have: port buffers placed at their pins after global placement
(commit 1b4621a) and no wire-length improver after legalization (commit
62723e3, DR-07). It is a fresh clone of commit 3c6b2d9 in its own build
folder, HOME empty, CI=true, 15 threads. It ended with **SIGNOFF FAIL**
on setup at SS (-35.2 ps, 13 endpoints) and hold at FF (-2.3 ps, 1
endpoint); every other sign-off check and every own check passed, and
the hand-off model check passed on its views. Both misses come from nets
that the ECO repair timed without their wires (section 7).

1. How it was run
-----------------

Run 18's second ECO round was routing on the same machine at the time,
with 25 GB at peak, and a detailed route of this block takes 25 GB too,
on a machine of 47 GB. So the clone was built in four invocations in
the same folder, each at 15 threads, the first two at nice 5. The third
was stopped with the session in round ``eco``'s route, and the fourth,
the same command, went on from the routed base database:

==========  ===========================================  ===================
Start, UTC  Command                                      Stages
==========  ===========================================  ===================
09:36       ``make cts NUM_CORES=15``                    synthesis to clock tree
10:28       ORFS's ``grt`` target, with the arguments    global route
            that ``make route`` gives ORFS
11:19       ``make signoff NUM_CORES=15``, once run      detailed route, round
            18's route had ended                         ``eco`` (stopped)
14:52       ``make signoff NUM_CORES=15``                round ``eco`` to the
                                                         own checks, 18:23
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

3. Detailed route of the base flow
----------------------------------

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

4. ECO rounds
-------------

Each round starts with sign-off's slack run on its starting database
and repairs on that run's parasitics. The table gives sign-off's figures
on each database and the repair's own reading after its moves:

=========================  ============  ==============  ==============  ============
Figure (func)              Base          After ``eco``   After ``eco2``  Run 18 final
=========================  ============  ==============  ==============  ============
Setup at SS                -12.6 ps      -13.1 ps        **-35.2 ps**    +8.3 ps
Setup endpoints missing    5             19              13              0
Hold at FF                 +4.0 ps       -19.4 ps        **-2.3 ps**     +10.6 ps
Hold endpoints missing     0             41              1               0
Hold at TT                 +13.4 ps      -5.5 ps         +9.7 ps         +19.1 ps
Setup, repair's reading    (none)        +5.5 ps         +16.0 ps        (none)
Hold, repair's reading     (none)        +5.1 ps         +12.0 ps        (none)
=========================  ============  ==============  ==============  ============

Round ``eco`` split 14 clock nets with slow routed wires (run 18: 11),
inserted 11 slew buffers, resized 12 cells, swapped pins on 3 and added
one buffer and 47 hold buffers; 458 nets were routed again (3,302, 530,
426, 1, 0 violations; 1 h 17 min). Round ``eco2`` read the clock at the
slow corner as 191.1 to 277.4 ps before balance, delayed the clocks of
two early macros (bank 0's tag and way 3 data macros) by one BUFx4f each,
split two leaves for slew, resized 62 cells (54 of them to SLVT), swapped
pins on 15, added one buffer and 313 hold buffers; 1,900 nets were routed
again (6,313, 539, 336, 2, 0 violations; 1 h 23 min), without a DRT-1231
stop. Final wire length 435,702 um, 550,609 vias::

    [INFO FLW-0979] u_bank0/u_data3/u_macro_clkbuf: 1 sinks 189.1 to 189.1 ps, delayed by clkecodly_2
    [INFO FLW-0983] clkbuf_4_1__f_u_bank0\/u_maint\/compute_clk: 5 sinks up to 62.0 ps of slew, 31.8 um away, split
    [INFO RSZ-0043] Swapped pins on 15 instances.
    [INFO RSZ-0032] Inserted 313 hold buffers.
    [INFO FLW-0971] 1900 nets changed and are routed again, 1221 of them on neighbours of moved cells

5. Sign-off and own checks
--------------------------

``make signoff`` ran the whole sign-off run on round ``eco2``'s database,
18:03 to 18:17 UTC, then the own checks (``2026-12-26_20_signoff.txt``)::

    FAIL  slack        33 of 36 items passed, 205 s
            fail setup/func/SS: -0.035221 ns (at least 0), u_bank0/u_data3/u_macro/rd_out[40] to u_bank0/u_maint/u_promoter/continue_entry[23]$_DFF_P_/D; 13 of 12407 endpoints miss, by 0.2748 ns in all
            fail hold/func/FF: -0.002338 ns (at least 0), u_bank0/u_maint/u_splitter/lower_entry[22]$_DFF_P_/QN to u_bank0/u_maint/lower_word[25]$_DFF_P_/D; 1 of 12399 endpoints miss, by 0.002338 ns in all
    FAIL  record       22 of 23 items passed, 0 s
            fail setup_slack_ns: -0.035221, recorded as 0.007022 (within 0.0222)
    SIGNOFF FAIL klamath_mtt (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The same hold miss is in shift mode at FF. The other 26 checks passed.
Against release 1.0 (run 18):

==============================  ==================  ==================
Figure                          Run 20              Run 18
==============================  ==================  ==================
Setup at SS / TT                -35.2 / +156.6 ps   +8.3 / +168.3 ps
Hold at FF / SS                 -2.3 / +22.1 ps     +10.6 / +31.2 ps
Shift setup at SS               +5,133 ps           +5,120 ps
Clock-pin slew at TT            50.8 ps             51.3 ps
Port register skew at SS        37.2 ps             24.6 ps
Data slew (worst pin)           306.9 ps at FF      291.6 ps
IR drop VSS / VDD               2.09 / 1.64%        2.21 / 1.53%
Power at TT                     57.98 mW            58.0 mW
Wire length                     435,702 um          430,471 um
rtl next states proved          5,737 of 5,815      5,242 of 5,815
rtl macro inputs proved         868 of 878          862 of 878
Mutants, control mutants        30 of 30, 19 of 20  30 of 30, 19 of 20
==============================  ==================  ==================

The own checks passed: ``make clock-check`` on the final database with
its SPEF (insertion at most 277.4 ps, skew 72.1 ps at SS, 59.7 ps at TT,
56.6 ps at FF, both modes; run 18: 78.1 ps at SS), scan flush of 19
chains in Verilator and Icarus, and 9 of 9 control outputs known after
reset. ``scripts/count_cells.tcl`` on the final database: 51,251
instances without fill, SLVT 1,192 of 51,241 (2.3%).

The worst paths at SS and FF are in ``2026-12-26_20_worst_paths.txt``
(``scripts/worst_paths.py``). The pictures of the final database are
``pictures/2026-12-26_20_layout.png`` and
``pictures/2026-12-26_20_clock_tree.png`` (``make pictures``), and
``pictures/2026-12-26_20_congestion.png`` of the base global route
(``scripts/congestion_picture.py``: 1,161 bins of 5 um, worst 84.0% of raw
tracks, 20 bins over 75%; run 18: 83.4% and 17 bins).

No release run was made on this database, since its full run failed.

6. Hand-off views
-----------------

``make handoff``, ``make handoff-check`` and ``make handoff-model-check``
at commit 0d39a65 on this run's final database (HANDOFF_CORES=4,
``2026-12-26_20_handoff.txt``): 10 views; handoff-check passed (664
pins); the model check **passed**, 46 arcs of 23 ports within 5.0 ps at
both output loads, where release 1.0's views missed by up to 24.0 ps on
four outputs. The port buffers at their pins removed that miss, as
expected in run 19. The views of a database that fails sign-off are not
handed over.

7. Diagnosis
------------

The setup miss is new in round ``eco2``. Its path launches from bank 0's
way 3 data macro, whose clock the round delayed by 20.9 ps to bring the
spread of the clock below 80 ps, and runs through the promoter's
continue compare. Sign-off's paths of the three databases were set side
by side with the repair's own session (OpenSTA on the repair's database
with the parasitics that the repair read). The wire delay into the last
gate of the path, from ``u_promoter/place4335/Y`` (14 loads) to
``u_promoter/_2127_``:

==================================  ============  ===========  ==============
Database                            Input pin     Wire delay   Slew at the pin
==================================  ============  ===========  ==============
Round ``eco`` (sign-off SPEF)       A2            65.1 ps      209.5 ps
Repair's session after its moves    A1            0.0 ps       106.8 ps
Round ``eco2`` (sign-off SPEF)      A1            72.2 ps      227.9 ps
==================================  ============  ===========  ==============

The repair swapped the gate's A1 and A2 pins. A swap reconnects both
nets, and a reconnected net has no parasitics in the repair's session
(it keeps sign-off's SPEF and has no estimate to fall back on), so the
repair timed this path without its 65 ps wire and read it as met. The
same holds for the buffers that the repair inserts or removes. A resize
keeps the net and its parasitics: in a separate OpenSTA session on the
same database and SPEF, resizing the driver (BUFx3 to BUFx4f) and the
load (AO221x2 to AO221x1) left the wire delay at 62.9 ps. Reading an
estimate for the changed nets is not possible in the same session:
``estimate_parasitics -placement`` before ``read_spef`` kept the SPEF
figures but the repair then stopped with ``[ERROR EST-0104] inconsistent
parasitics state``.

The hold miss has the same cause in the clock path. Its capture flop
sits on the leaf that round ``eco2`` split for slew
(``clkecoslw_2``); both the split buffer's nets are new or reconnected,
so the repair saw the capture clock without their wires. The same
comparison at FF, on the net from ``clkbuf_4_1__f`` of bank 0's compute
clock to the split buffer ``clkecoslw_2``:

==================================  ===========  ===========  ===============
Database                            Net load     Wire delay   Capture clock
==================================  ===========  ===========  ===============
Repair's session after its moves    3.6 fF       0.0 ps       147.6 ps
Round ``eco2`` (sign-off SPEF)      18.5 fF      19.1 ps      177.1 ps
==================================  ===========  ===========  ===============

The capture clock came 29.5 ps later than the repair saw it, against a
hold margin of 12 ps. Round ``eco``'s hold misses at FF (41
endpoints in ``u_regs``, -19.4 ps) came the same way from its clock
splits, and round ``eco2`` repaired them.

Run 18 passed with the same flow of ECO rounds: its swaps and splits
happened to land on nets with short wires.

8. Fix
------

The ECO's setup repair uses only resizing and threshold swaps
(``repair_timing -skip_pin_swap -skip_gate_cloning -skip_buffering
-skip_buffer_removal``), so that every net it times keeps sign-off's
parasitics (commit 8081cbe). Run on round ``eco2``'s starting database
alone (no route), this repair read +16.6 ps with 31 resized cells (9 up,
22 threshold), no swap and no buffer. The hold repair still inserts
buffers and the slew split still adds a buffer, whose new nets the
margins (12 ps of hold in round ``eco2``) must cover; run 20 shows that
a split leaf's wire can take more. The fix at the cause for the clock is
to route the clock edits of a round (balance delays and slew splits)
and extract them before its hold repair; it is not written yet. Run 21 routes round ``eco2`` with the
fix on this run's round ``eco`` database; a clean build of the fix is
the next full run.

9. Time
-------

==========================================  ===========================
Part                                        Time (15 threads)
==========================================  ===========================
Synthesis to global route (beside run 18)   1 h 0 min
Base detailed route (beside run 18)         2 h 54 min
Round ``eco``, stopped in its route         (lost)
Round ``eco``, from its slack run to GDS    1 h 32 min (14:53 to 16:25)
Round ``eco2``, from its slack run to GDS   1 h 38 min (16:25 to 18:03)
Sign-off run and own checks                 20 min (18:03 to 18:23)
==========================================  ===========================
