..
   ==========================================================================
   2026-12-26_23_clean_build.rst : make signoff from a clean checkout of 418ee01
   ==========================================================================

Run 23: ``make signoff`` from a clean checkout of 418ee01 (under way)
=====================================================================

Run 23 builds the flow of commit 418ee01 from a clean clone in its own
build folder, HOME empty, CI=true, 15 threads: the flow of run 20 with
the ECO setup repair by resizing only (8081cbe) and the ECO stage in
three rounds, two clock rounds and a repair round (843233a, 418ee01).
This record holds what had ended when it was committed; the build goes
on in the same folder.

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

6. State when this record was committed
---------------------------------------

At 04:02 UTC round ``eco3``'s route of 1,624 nets had started; it, the
sign-off run and the own checks had not ended. No sign-off figure of the
final database exists yet. The build goes on in the same folder with the
same command, from round ``eco3``'s route.
