..
   ==========================================================================
   2026-12-27_26_eco_constraint_order.rst : repair session, SPEF before SDC
   ==========================================================================

Run 26: the repair session with the parasitics read before the constraints
==========================================================================

Run 26 judges a change to the repair session of round ``eco3``
(``flow/eco.tcl``). The session read the flow's SDC first and sign-off's
SPEF after it. Sign-off reads the SPEF before the SDC and again after
it. The port delays count from a reference pin that the constraints pick
at the mean clock arrival when they are read, so in the session's order
the pin was picked on unannotated delays. Run 24 traced the same fault
in ``make timing-final`` (``2026-12-27_24_eco3_estimates.rst``
section 5). The change reads both corners' SPEF before the SDC and again
after it, in place of the loop after ``set_propagated_clock``::

    proc read_base_spef {} {
      foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_0_base_$corner.spef
      }
    }
    read_base_spef
    set ::clock_tree_built 1
    source $::env(KMTT_FLOW_SDC)
    set_propagated_clock [all_clocks]
    read_base_spef

1. How it was run
-----------------

Only the repair session ran, not the route or sign-off. Two clones of
commit 0ec1042, one with the change, each held copies of run 24's round
``eco3`` inputs (``6_0_base.odb``, ``6_0_base.sdc``, sign-off's SS and
FF SPEF of round ``eco2``'s database, the synthesized netlist). In each,
ORFS's ``run`` target ran ``flow/eco.tcl`` with round ``eco3``'s steps
and margins (``KMTT_ECO_STEPS=repair``, 15 ps setup, 12 ps hold) on 15
threads, beside run 25's route. Without the change the session's log
equals run 24's line for line (file names aside), so the set-up repeats
the round.

A second script, not committed, read the same inputs in each order and
reported hold at FF on paths from the input ports.

2. Result
---------

In sign-off's order every input-port path reads 2.43 ps less hold slack
at FF on the round's starting database. Internal paths do not move::

    order          worst hold  u_fill_in/ans_set_frame[21]/D  port-path endpoints under 12 ps
    SDC first      -13.56 ps   +12.28 ps                       15
    SPEF first     -13.56 ps   +9.85 ps                        32

Run 24's sign-off read +9.9 ps on ``ans_set_frame[21]`` (from
``fill_desc[59]``), its worst hold endpoint. The old session read it at
+12.28 ps, above its 12 ps margin, and left it. The 2.43 ps is more than
the 1.1 ps that ``make timing-final`` showed on the final database,
because the session holds both corners, whose reference-pin latencies
mix (run 24 section 5: +9.76 ps with both corners, +9.91 ps alone).

The repair session with the change::

    [INFO RSZ-0046] Found 297 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 295 hold buffers.
    [INFO FLW-0989] hold repair pass 1: 588 reconnected or new nets given estimated wires
    worst slack max 16.3
    worst slack min 12.0
    [INFO FLW-0971] 1717 nets changed and are routed again, 1068 of them on neighbours of moved cells

==================================  ==============  ===========
Figure                              SDC first       SPEF first
==================================  ==============  ===========
Hold endpoints found                280             297
Hold buffers inserted               278             295
Cells to legalize                   301             318
Nets routed again                   1,627           1,717
Setup after repair                  +16.3 ps        +16.3 ps
Hold after repair (session's view)  +12.0 ps        +12.0 ps
==================================  ==============  ===========

The setup repair resized 55 cells in both orders (13 up, 42 by
threshold). Only its StTNS column differs (-23,488.1 against -23,283.8
ps at the start), because setup on input paths moves with the same
reference pin. Its endpoint TNS (-554.0 ps) and worst slack (-33.8 ps)
are the same.

3. What was not run
-------------------

The changed session's database was not routed, extracted or signed off.
The 17 more hold buffers should lift the worst port-path hold at FF
toward the 12 ps margin, but no run has measured it.

The change is not in the flow. Release 1.1 (run 25) was built with the
old order, and ``make signoff`` of the current commit rebuilds release
1.1's database exactly. The change goes in with the next clean build,
which takes about 7 h 45 min here. Until then the repair round's 12 ps
hold margin covers the 2.43 ps: sign-off's worst hold at FF on release
1.1 is +9.9 ps.
