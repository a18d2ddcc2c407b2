..
   ==========================================================================
   2026-12-25_13_eco_clock_split.rst : ECO round on run 12, clock nets split
   ==========================================================================

Run 13: ECO round on run 12's database
======================================

Run 13 is ``make eco`` (round ``eco`` of ``flow/eco.mk``) on run 12's
final database, with sign-off's parasitics of that database (``SS.spef``
and ``FF.spef`` of run 12's sign-off run), on 15 threads. The round
splits the clock nets whose routed wires are slow (run 12 section 3),
repairs slew, setup and hold, and routes the changed nets again. Then the
whole ``signoff run`` in both modes and the own checks ran on its final
database.

1. The round
------------

The round read sign-off's figures back from sign-off's SPEF::

    worst slack max -19.2
    worst slack min -5.6
    tns max -51.9

Eleven clock nets had loads with more than 25 ps of routed wire delay or
70 ps of slew at SS. Each got a BUFx12f at the centre of those loads::

    [INFO FLW-0976] clknet_4_7__leaf_u_bank0\/u_maint\/compute_clk: 15 loads moved to clkeco_2
    [INFO FLW-0976] clknet_1_0__leaf_u_bank0\/u_maint\/check_clk: 16 loads moved to clkeco_4
    [INFO FLW-0976] clknet_3_0__leaf_clk_regs: 8 loads moved to clkeco_11
    [INFO FLW-0977] 11 clock nets split

The earlier bank 0 check registers made 43 setup endpoints (-67.8 ps at
bank 0's splitter), which the repair took back with 38 resized cells (30
of them threshold swaps at the same footprint, which keep their wires)
and 6 pin swaps. Hold repair inserted 120 buffers. 143 cells were
legalized with one free site on each side, and 308 nets were routed
again. The detailed route took 80 minutes (22 to 27.6 GB)::

    iteration 0: 1,574 violations (27 minutes)
    iteration 1:   405
    iteration 2:   382
    iteration 3:     5
    iteration 4:     0

Run 09's round on run 08 stopped at 538 violations in its third
iteration, with metal spacing on M1 and M2 beside cells legalized
without padding. This round pads the moved cells, and iteration 3
cleared what was left.

2. Sign-off
-----------

The last line was::

    SIGNOFF FAIL klamath_mtt (not signed off): 25 passed; failed: clocks,
    electrical; open: slack; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Electrical and port skew failed only on their pending rows, since
nothing fails under them any more. What is left::

    slew/func/TT   62.719 ps (at most 60), u_bank0/u_maint/lower_word[23]$_DFF_P_/CLK; 9 of 5770 pins over
    setup/func/SS  -0.007235 ns, u_miss_queue/state_q[8][0]$_SDFFE_PN0P_/QN to u_miss_queue/miss_va_page[5]$_DFFE_PP_/D; 1 of 12407 endpoints miss
    hold/func/FF   -0.00438 ns, u_port_in_tx/count_q[1]$_SDFF_PN0_/QN to u_bank0/u_maint/ready$_SDFFE_PN0P_/SI; 5 of 12399 endpoints miss

The repair saw +5.2 ps of setup and no hold miss, but the nets that it
changed had no parasitics in its session (``EST-0027``), so the new
clock branches read early there. ``make timing-final TIMING_VARIANT=eco``
read -7.2 ps (TNS -7.2 ps) and -4.4 ps (TNS -9.7 ps), as sign-off did.

3. Clock tree
-------------

``make clock-check`` with the ECO database's SPEF gave::

    mode   corner clock      flops macros      min     mean      max     skew
    func   SS     clk         5661     10   196.31   247.88   294.05    97.74  FAIL
    func   TT     clk         5661     10   152.17   191.54   227.55    75.38  PASS
    func   FF     clk         5661     10   129.45   162.43   193.36    63.91  PASS

The slow check_clk net is gone: the latest pins are now the miss queue's
answer registers (294.1 ps), and the earliest are bank 1's way 3 data
macro (196.3 ps) and bank 0's check registers on the other half of
check_clk (207 to 218 ps). Insertion is 294.1 ps at most.

4. Own checks
-------------

Scan flush (19 chains, Verilator and Icarus) and the four-state reset (9
outputs) passed. The database has 51,414 instances without fill, 55.2%
utilization and 1,126 SLVT cells (2.2%).

5. Before and after
-------------------

The following table sets the round against its starting database.

==============================  ==========================  ==========================
Figure                          Run 12                      Run 13
==============================  ==========================  ==========================
Setup at SS                     -19.2 ps, 6 endpoints       -7.2 ps, 1 endpoint
Hold at FF                      -5.6 ps, 3 endpoints        -4.4 ps, 5 endpoints
Clock insertion at SS           343.1 ps                    294.1 ps
Clock skew, SS / TT / FF        147.1 / 144.6 / 148.3 ps    97.7 / 75.4 / 63.9 ps
Clock-pin slew at TT            96.5 ps at 24 pins          62.7 ps at 9 pins
Port skew at SS                 82.2 ps                     24.9 ps
Data slew                       400 ps at 44 pins           291.7 ps at most
Static IR drop                  VSS 2.41%, VDD 1.68%        VSS 2.21%, VDD 1.53%
DRC                             0                           0
Instances without fill          51,279                      51,414
==============================  ==========================  ==========================

The next round (``eco2``) delays the early leaves of the tree and
resizes the leaf buffer of the 9 slow clock pins.
