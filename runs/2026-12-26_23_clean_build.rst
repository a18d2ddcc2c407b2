..
   ==========================================================================
   2026-12-26_23_clean_build.rst : make signoff from a clean checkout of 418ee01
   ==========================================================================

Run 23: ``make signoff`` from a clean checkout of 418ee01
=========================================================

Run 23 builds the flow of commit 418ee01 from a clean clone in its own
build folder, HOME empty, CI=true, 15 threads: the flow of run 20 with
the ECO setup repair by resizing only (8081cbe) and the ECO stage in
three rounds, two clock rounds and a repair round (843233a, 418ee01).
It ended with **SIGNOFF FAIL** on one hold endpoint at FF, by 0.2 ps.
Every other check of the sign-off command and every own check passed.

1. How it was run
-----------------

Run 22's route was on the machine when the build started, and a detailed
route of this block takes 25 GB of the machine's 47 GB. So the clone was
built in three invocations in the same folder, each at 15 threads:

==========  ===========================================  =====================
Start, UTC  Command                                      Stages
==========  ===========================================  =====================
21:12       ``make cts NUM_CORES=15``                    synthesis to clock
                                                         tree
21:53       ORFS's ``grt`` target, with the arguments    global route, beside
            that ``make route`` gives ORFS               run 22's route
22:30       ``make signoff NUM_CORES=15``, once run      detailed route, then
            22's route had ended                         the ECO rounds
==========  ===========================================  =====================

Make finds the stages of the earlier invocations current, so the result
is that of one ``make signoff``. No file of the clone was changed.

2. Base flow
------------

The synthesized netlist, the placed and the clock-tree databases
(``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``) are byte-identical to
run 20's, and the global route wrote the same guides (``route.guide``)
and figures::

    [INFO FLW-0940] port buffers: 607 moved to their pins, 5858 um in all
    [INFO RSZ-0032] Inserted 1477 hold buffers.          (clock tree stage)
    [INFO GRT-0018] Total wirelength: 521263 um
    [INFO RSZ-0032] Inserted 189 hold buffers.           (global route stage)

Stage times: synthesis 2 min, global placement 6 min, clock tree 8 min,
global route with repair 11 min, detailed route 2 h 34 min (25.9 GB at
peak; its first 25 min beside run 22's sign-off run). The detailed
route's iterations were run 20's (18,649, 3,002, 2,417, ..., 9, 9, 0
violations). Sign-off's slack run on the base database, at the start of
round ``eco``, read run 20's figures: setup -12.6 ps at SS (TNS
-28.3 ps), hold +4.0 ps at FF.

3. Round ``eco``: clock splits only
-----------------------------------

The round split the 14 clock nets of run 20's round ``eco`` and repaired
nothing else. With the incremental global route started before the
edits, every new clock net had guides::

    [INFO FLW-0987] round steps: split
    [INFO FLW-0977] 14 clock nets split
    [INFO FLW-0971] 107 nets changed and are routed again, 79 of them on neighbours of moved cells
    [INFO FLW-0986] 0 local nets given guides

Run 20's round, which repaired in the same session, routed 458 nets.
The route went 1,139, 364, 339, 1, 0 violations in 1 h 7 min (detailed
router, 25.6 GB at peak), from the legalized database at 01:17 UTC to
the round's GDS at 02:28 UTC; wire length 435,460 um. Run 20's round
``eco`` went 3,302, 530, 426, 1, 0 in 1 h 17 min.

4. Round ``eco2``: clock balance only
-------------------------------------

The round read the clock at the slow corner as 191.0 to 273.6 ps before
balance, delayed the clocks of bank 0's tag and way 3 data macros by one
BUFx4f each (as in run 20), split one leaf for slew and resized one::

    [INFO FLW-0980] 2 clock leaf drivers delayed
    [INFO FLW-0983] clkbuf_2_1_0_u_miss_queue\/g_entry\[9\].answer_clk: 16 sinks up to 56.8 ps of slew, 35.6 um away, split
    [INFO FLW-0981] clkbuf_4_1__f_u_bank0\/u_maint\/compute_clk: 5 sinks up to 61.0 ps of slew, BUFx16f_ASAP7_75t_SL
    [INFO FLW-0971] 27 nets changed and are routed again, 20 of them on neighbours of moved cells
    [INFO FLW-0986] 0 local nets given guides

The route went 318, 162, 161, 0 violations in 1 h 10 min (25.7 GB at
peak), to the round's GDS at about 03:52 UTC.

5. Round ``eco3``: repair, started
----------------------------------

Sign-off's slack run on round ``eco2``'s database, the repair round's
starting point::

    fail setup/func/SS: -0.033799 ns (at least 0), u_bank0/u_data3/u_macro/rd_out[38] to u_bank0/u_maint/u_splitter/lower_entry[26]$_DFF_P_/D; 42 of 12407 endpoints miss, by 0.554 ns in all
    fail hold/func/FF: -0.013561 ns (at least 0), u_bank0/u_maint/cap_tag[59]$_DFF_P_/QN to u_bank0/u_maint/res_upper_entry[52]$_DFF_P_/SI; 65 of 12399 endpoints miss, by 0.2291 ns in all

The repair session (margins 15 ps setup, 12 ps hold) then read::

    [INFO RSZ-0034] Found 12 slew violations.            (11 buffers inserted)
    [INFO RSZ-0051] Resized 55 instances: 13 up, 0 up match, 0 down, 42 VT
        final |       0 |      55 |        0 |      0 |     0 |    +0.0% |   16.253 | ...
    [INFO RSZ-0032] Inserted 277 hold buffers.
        final |       0 |     277 |            0 |    +0.2% |  12.009 |   0.000 | ...
    [INFO FLW-0971] 1624 nets changed and are routed again, 1010 of them on neighbours of moved cells

6. Round ``eco3``: route, after the stop
----------------------------------------

The session stop at 04:02 UTC ended the route. At 04:20 UTC ``make
signoff NUM_CORES=15`` was started again in the same folder. Make found
the base flow and rounds ``eco`` and ``eco2`` current and redid round
``eco3`` from its start. The slack run and the repair gave the same
figures as before the stop (11 slew buffers, 55 resizes, 277 hold
buffers, 1,624 nets). The route went 5,749, 451, 248, 5, 0 violations in
1 h 16 min (24.7 GB at peak), for 435,469 um of wire. No route attempt
stopped on DRT-1231 in any round of this build.

7. Sign-off
-----------

``signoff run`` on round ``eco3``'s database took 759 s
(``runs/2026-12-26_23_signoff.txt``)::

    FAIL  slack        34 of 36 items passed, 213 s
        fail hold/func/FF: -0.000235 ns (at least 0), u_bank1/res_lookup[19]$_DFF_P_/QN to u_bank0/res_lookup[4]$_DFF_P_/SI; 1 of 12399 endpoints miss, by 0.000235 ns in all
        fail hold/shift/FF: -0.000235 ns (at least 0), u_bank1/res_lookup[19]$_DFF_P_/QN to u_bank0/res_lookup[4]$_DFF_P_/SI; 1 of 12387 endpoints miss, by 0.000235 ns in all
    SIGNOFF FAIL klamath_mtt (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks then passed: ``make clock-check`` (insertion at most
273.6 ps, skew 68.5, 53.3 and 45.2 ps at SS, TT and FF), ``make
scan-flush`` (19 chains, Verilator and Icarus) and ``make xreset`` (9 of
9). The next-worst hold path at FF has +10.3 ps. The figures of the
other checks, set against the repair's readings and run 22, are in the
following table.

==============================  ==============  ============  ===========
Figure                          Repair reading  Run 23        Run 22
==============================  ==============  ============  ===========
Setup at SS                     +16.3 ps        +16.8 ps      +14.0 ps
Hold at FF, worst               +12.0 ps        -0.2 ps       +9.9 ps
Hold at FF, other endpoints     +12.0 ps        +10.3 ps      +9.9 ps
Hold at TT                                      +1.6 ps       +16.7 ps
Clock skew at SS                                68.5 ps       72.2 ps
Clock-pin slew at TT                            57.6 ps       50.8 ps
Port register skew at SS                        29.0 ps       37.2 ps
Static IR drop, VSS                             2.09%         2.09%
Power at TT, workload                           57.95 mW      58.0 mW
Instances, routed, no fill                      51,165
SLVT share                                      2.3%
==============================  ==============  ============  ===========

The worst setup and hold paths of SS and FF are in
``runs/2026-12-26_23_worst_paths.txt``.

8. Diagnosis of the hold miss
-----------------------------

The path is a scan shift between two neighbouring flops of the banks'
result registers, with no cell between them::

    u_bank1/res_lookup[19]$_DFF_P_/QN   1.62 fF  slew 16.0 ps  delay 29.7 ps   (run 23, final)
    u_bank1/res_lookup[19]$_DFF_P_/QN  23.82 fF  slew 126.9 ps delay 67.0 ps   (round eco2, the repair's start)

The flop's QN net also feeds an inverter of bank 1 49 um away. The
repair's slew step gave that far load a buffer (``u_bank1/wire8074``)
beside the flop. The scan path then lost 22 fF of load and about 40 ps
of delay. A session on round ``eco2``'s database with sign-off's SPEF
repeated the repair's first step and read the net before and after it.
After ``repair_design`` the net still carried 22.4 fF of wire, and the
path read +45.7 ps of hold slack::

    === after repair_design
      23.28  124.02   66.51  192.53 v u_bank1/res_lookup[19]$_DFF_P_/QN
     Wire capacitance: 22.43-22.36
     Load pins
      u_bank0/res_lookup[4]$_DFF_P_/SI input (SDFHx1_ASAP7_75t_L) 0.55-0.68 (92, 77)
      u_bank1/wire8074/A input (HB1xp67_ASAP7_75t_L) 0.28-0.35 (87, 79)

OpenSTA keeps the RC network that SPEF gave a net when a pin is taken
off it. The removed pin's node stays as an internal node, with the wire
to it. The repair's comment in ``flow/eco.tcl`` assumed that a
reconnected net had no parasitics. That holds for a new net, but a net
that loses a far pin keeps that pin's wire. So the hold repair saw the
path at +45.7 ps and gave it no buffer. Sign-off read it at -0.2 ps.

9. Fix
------

Commit 3ab54fa gives every net that a repair step reconnects or creates
a Steiner estimate of its wire (``est::estimate_parasitic_net``) after
that step, and every other net keeps sign-off's parasitics. The hold
repair is then repeated on the estimated wires, at most three times,
until it reads its margin. A session of the new script on the same
database (round ``eco2`` of this run, sign-off's SPEF, margins 15 and
12 ps) read::

    [INFO FLW-0989] slew repair: 21 reconnected or new nets given estimated wires
    [INFO FLW-0989] setup repair: 0 reconnected or new nets given estimated wires
    [INFO RSZ-0046] Found 280 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 278 hold buffers.
    [INFO FLW-0989] hold repair pass 1: 554 reconnected or new nets given estimated wires
    [INFO FLW-0990] hold repair pass 1: worst hold slack 12.0 ps on estimated wires

The hold repair found one more endpoint than before (280 against 279).
Run 24 routes and signs off that round on this run's round ``eco2``
database; run 25 is a clean build of the fixed flow.

10. What was not done
---------------------

No release run, record run, pictures or hand-off views were made from
this database, since it failed sign-off. The estimate is a Steiner tree
on the platform's layer RC, not the routed wire; the 12 ps hold margin
stands for the difference.
