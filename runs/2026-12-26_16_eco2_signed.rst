..
   ==========================================================================
   2026-12-26_16_eco2_signed.rst : second ECO round, every sign-off check met
   ==========================================================================

Run 16: second ECO round on run 13, signed off
==============================================

Run 16 is round ``eco2`` of ``flow/eco.mk`` (commit 13bab18) on run 13's
final database, with sign-off's parasitics of that database, on 15
threads. It is run 15 with the fixes of run 15 section 5: guides for
changed nets that the incremental global route left without one, a
check that every net with two or more pins has a wire, and a split in
place of a resize for the leaf whose slow clock pins lie far from their
driver. The whole ``signoff run`` in both modes (``--record``), then the
same with ``--release``, and the own checks ran on its final database.

1. The round
------------

The balance step delayed the same ten early leaves as runs 14 and 15 and
split the slow leaf of bank 0's compute_clk::

    [INFO FLW-0978] clk before balance: 580 leaf drivers, sinks 196.3 to 294.1 ps at the slow corner
    [INFO FLW-0980] 10 clock leaf drivers delayed
    [INFO FLW-0983] clkbuf_4_2__f_u_bank0\/u_maint\/compute_clk: 10 sinks up to 64.5 ps of slew, 33.4 um away, split
    [INFO FLW-0973] repair margins: setup 15 ps, hold 12 ps
    [INFO RSZ-0051] Resized 37 instances: 3 up, 0 up match, 0 down, 34 VT
    [INFO RSZ-0032] Inserted 183 hold buffers.
    [INFO FLW-0972] 197 new or resized cells to legalize
    [INFO FLW-0971] 1212 nets changed and are routed again, 812 of them on neighbours of moved cells
    [INFO FLW-0986] 4 local nets given guides

2. The route
------------

The first attempt routed the net of run 15's DRT-1231 pin again from the
start, since the round's pin list (``6_0_eco_pins.txt``) stays in its
folder. It routed in one attempt, 66 minutes, 25.1 GB at peak::

    iteration 0: 4,108 violations
    iteration 1:   451
    iteration 2:   329
    iteration 3:     8
    iteration 4:     1
    iteration 5:     1
    iteration 6:     0
    [INFO FLW-0978] every net with two or more pins has a wire

A build from a clean checkout starts without that list, so its first
attempt is expected to stop at the same pin and the second to route;
this was not run.

3. Sign-off
-----------

With the pending rows of run 13 still in place, the whole run gave::

    SIGNOFF FAIL klamath_mtt (not signed off): 26 passed; failed: slack,
    clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack and clocks failed only on their pending rows, under which nothing
failed any more. Every row was removed, and ``signoff/pending`` with
them. The figures::

    setup/func/SS  pass 0.007022 ns, u_fill_in/ans_set_tag[1]$_DFFE_PP_/QN to u_miss_queue/g_entry[3].u_answer_gate/u_icg/ENA
    hold/func/FF   pass 0.010336 ns, u_bank1/b2_lookup[28]$_DFF_P_/QN to u_bank1/res_lookup[28]$_DFF_P_/D
    slew/func/TT   pass 51.346 ps (at most 60), u_miss_queue/answer_q[401]$_DFF_P_/CLK; 0 of 5770 pins over
    port_skew/func/SS/clk  pass 0.024543 ns (at most 0.05555)
    routing opens  pass 0 of 46702 signal nets open
    lvs opens      pass 0 of 46704 nets open
    drop/VSS       pass 2.2099 % (at most 3)
    drop/VDD       pass 1.5276 % (at most 3)
    mutants control pass 95 % (at least 70), 19 of 20 caught (1 set aside)

The release run (section 6) is the run with the pending list removed.
The worst paths at SS and FF are in ``2026-12-26_16_worst_paths.txt``.
The layout and the clock tree at SS are in
``pictures/2026-12-26_16_layout.png`` and
``pictures/2026-12-26_16_clock_tree.png`` (``make pictures``). The ECO
rounds route about 1,200 nets of 46,700 again and leave the global
route as it was, so the congestion picture of run 12
(``pictures/2026-12-25_12_congestion.png``) stands for run 16; it was not
drawn again.

4. Own checks
-------------

``make clock-check`` with the flow's SPEF of the round::

    mode   corner clock      flops macros      min     mean      max     skew
    func   SS     clk         5661     10   215.95   248.21   294.04    78.09  PASS
    func   TT     clk         5661     10   165.73   191.77   227.55    61.82  PASS
    func   FF     clk         5661     10   139.15   162.58   193.36    54.21  PASS

Shift mode gave the same figures, and ring_clk's skew is 5.6 ps at most.
``make timing-final TIMING_VARIANT=eco2`` read setup +7.0 ps and hold
+10.3 ps in func mode, TNS 0, as sign-off did. Scan flush (19 chains,
Verilator and Icarus) and the four-state reset (9 outputs) passed. The
database has 51,608 instances without fill, 55.2% utilization and 1,160
SLVT cells (2.2%).

5. Before and after
-------------------

The following table sets the two rounds against run 12.

==============================  ==========================  ==========================  ==========================
Figure                          Run 12 (routed)             Run 13 (round eco)          Run 16 (round eco2)
==============================  ==========================  ==========================  ==========================
Setup at SS                     -19.2 ps, 6 endpoints       -7.2 ps, 1 endpoint         +7.0 ps
Hold at FF                      -5.6 ps, 3 endpoints        -4.4 ps, 5 endpoints        +10.3 ps
Clock insertion at SS           343.1 ps                    294.1 ps                    294.0 ps
Clock skew, SS / TT / FF        147.1 / 144.6 / 148.3 ps    97.7 / 75.4 / 63.9 ps       78.1 / 61.8 / 54.2 ps
Clock-pin slew at TT            96.5 ps at 24 pins          62.7 ps at 9 pins           51.3 ps at most
Port skew at SS                 82.2 ps                     24.9 ps                     24.5 ps
Data slew                       400 ps at 44 pins           291.7 ps at most            291.6 ps at most
Static IR drop                  VSS 2.41%, VDD 1.68%        VSS 2.21%, VDD 1.53%        VSS 2.21%, VDD 1.53%
DRC                             0                           0                           0
Instances without fill          51,279                      51,414                      51,608
==============================  ==========================  ==========================  ==========================

6. Release run and hand-off
---------------------------

``signoff run signoff/klamath_mtt.toml --release`` on the same database,
with the configuration of commit dcf689e (no pending list), gave::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS klamath_mtt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran on the working build, not from a clean checkout. ``make handoff``
(3 threads) and ``make handoff-check`` passed on run 16's database (664
signal pins). ``make handoff-model-check`` failed on 6 of 46 arcs: the
SS model's clock-to-output is 7.1 to 14.9 ps below the block's own
timing on ``tx_rsp_valid``, ``miss_valid`` and ``inv_done``; every input
arc agreed to 0.1 ps (``2026-12-26_16_model_check.txt``).
