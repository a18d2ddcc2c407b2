..
   ==========================================================================
   2026-12-25_12_trunk_rule_route.rst : routed closure flow and its sign-off
   ==========================================================================

Run 12: the closure flow routed to GDS and signed off
=====================================================

Run 12 is the flow of commit b9dc917, which differs from run 11 only in
the clock trunk rule (double spacing at the minimum width, run 11
section 7). It reran from run 11's clock-tree database with ``make
finish`` on 15 threads. The clock stage gave run 11's tree (macros 248.8
to 308.3 ps at SS, worst slack +11.2 ps setup and +9.9 ps hold after
repair), and global route had 0 overflow with 23.0% of the tracks used.
Then ``signoff run signoff/klamath_mtt.toml --record`` ran on the final
database in both modes (17.5 minutes on 13 threads), with the own checks
beside it.

1. Detailed route
-----------------

The router's violations by iteration were 18,883, 3,209, 2,457, 102,
16, 3, 3 and 0. No iteration had a RECTONLY marker, where run 11 had 731
in its first and kept 357 to its fifth. The route took 2 h 36 min on 15
threads (25.7 GB)::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 430263 um.
    Total number of vias = 543477.

2. Sign-off
-----------

The last line was::

    SIGNOFF FAIL klamath_mtt (not signed off): 23 passed; failed: ir, drc,
    electrical; open: slack, clocks; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``ir`` and ``drc`` failed only on their pending rows, since nothing fails
under them any more. The power grid of plan 5.5 gave::

    drop/VSS  pass  2.4084 % (at most 3), 16.9 mV at clkload1 (64.125, 39.96)
    drop/VDD  pass  1.6844 % (at most 3), 11.8 mV at clkbuf_3_4__f_clk_regs (119.988, 47.79)
    deck      pass  ran 258 rules
    drc_violations 0; 53461 markers lie in 16 rules that stock blocks break too

The deck ran on 62 of the die's 308 windows, as the command chooses. The
``scan_out`` port buffers held (``port_buffers`` pass). ``rtl`` passed in
848 s, with 589 of 18,476 compare points on random cycles (145 on run 11's
clock-tree database). The rest that failed has one cause for most of its
items::

    slew/func/SS       44 pins over; worst clkbuf_leaf_3_u_bank0/u_maint/check_clk/A 0.4004 ns (at most 0.32)
    port_skew/func/SS  0.082156 ns (at most 0.05555), u_bank0/u_maint/u_splitter/remove[3]$_DFF_P_/CLK at 0.3135, mean 0.2314
    slew/func/TT       96.491 ps (at most 60), u_bank0/u_maint/lower_word[42]$_DFF_P_/CLK; 24 of 5770 pins over
    setup/func/SS      -0.019239 ns, u_miss_queue/send_ptr_q[0]$_SDFFE_PN0P_/QN to u_miss_queue/miss_va_page[13]$_DFFE_PP_/D; 6 of 12407 endpoints miss
    hold/func/FF       -0.005632 ns, u_port_in_rx/second_q[31]$_DFFE_PP_/QN to u_bank0/u_maint/cap_tag[32]$_DFF_P_/SI; 3 of 12399 endpoints miss

3. Clock tree on the routed layout
----------------------------------

``make clock-check`` with the flow's SPEF of the final database gave::

    mode   corner clock      flops macros      min     mean      max     skew
    func   SS     clk         5661     10   196.01   250.35   343.07   147.06  FAIL
    func   TT     clk         5661     10   151.93   195.26   296.55   144.62  FAIL
    func   FF     clk         5661     10   129.19   167.06   277.45   148.26  FAIL
    func   SS     ring_clk     109      0    57.66    60.77    63.16     5.50  PASS

Before routing the same tree read 248.8 to 330.1 ps at SS. The mean fell
by about 40 ps, since the routed clock wires are faster than the
estimate, but one branch rose by about 100 ps. Its path at SS::

    clkbuf_1_0__f_u_bank0/u_maint/check_clk/Y (BUFx16f)   16   72.7 fF   173.8 ps
    clkbuf_leaf_0_u_bank0/u_maint/check_clk/A             slew 399.3    wire 132.7 ps   306.5 ps
    u_bank0/u_maint/cap_tag[44]$_DFF_P_/CLK                                           343.1 ps

The net from that BUFx16f runs 183 um (M5 128.8 um, M4 49.9 um) to 16
leaf buffers spread over 30 by 47 um, and one of its segments alone has
650 ohm. Every load but one sees 106 to 133 ps of wire delay and a slew
of 326 to 400 ps. That one net makes the 44 slew misses, the latest
flops (the bank 0 check registers at 343 ps), the port-skew misses (the
bank 0 splitter registers on the same branch) and the hold misses (scan
inputs of those registers). A probe of every clock net found ten more
with loads over 25 ps of wire delay or 70 ps of slew, among them the
compute branch of bank 0 (97.6 ps at ``lower_word[42]``). The tree was
balanced on a Steiner estimate, and the routed wires of these nets are
much longer than the estimate. The fix is the ECO's clock step (run 13).

4. Flow timing against sign-off
-------------------------------

``make timing-final`` reads the flow's own SPEF with sign-off's
uncertainty and derates. The following table compares it with sign-off.

======================  ==================  ==================
Figure                  Flow                Sign-off
======================  ==================  ==================
Setup WNS at SS         -19.2 ps            -19.239 ps
Setup TNS at SS         -51.9 ps            -51.87 ps
Hold WNS at FF          -5.6 ps             -5.632 ps
Hold TNS at FF          -9.9 ps             -9.916 ps
======================  ==================  ==================

5. Own checks
-------------

The scan flush passed on all 19 chains in Verilator and Icarus, and the
four-state reset on 9 control outputs over 400 cycles, once the bench
got a model of the SLVT clock gate (``tb/models/ICGx1_ASAP7_75t_SL.sv``).
The first attempt stopped with ``Cannot find file containing module:
'ICGx1_ASAP7_75t_SL'``, since the tree's gates became SLVT in run 11. The
final database has 51,279 instances without fill (logic 29,675,
sequential 5,843, buffers 7,876, hold buffers 1,179, clock tree 1,088,
taps 5,608, macros 10), 55.1% utilization and 1,092 SLVT cells (2.1%).

6. Before and after
-------------------

The following table sets run 12 against run 08, both routed and signed
off in full.

==============================  ==========================  ==========================
Figure                          Run 08                      Run 12
==============================  ==========================  ==========================
Setup at SS                     -29.6 ps, 47 endpoints      -19.2 ps, 6 endpoints
Hold at FF                      -5.6 ps, 1 endpoint         -5.6 ps, 3 endpoints
Clock insertion at SS           410.4 ps                    343.1 ps
Clock skew at SS (own check)    159.2 ps                    147.1 ps
Clock-pin slew at TT            172.9 ps at 168 pins        96.5 ps at 24 pins
Port skew at SS                 87.3 ps                     82.2 ps
Data slew                       337 ps at 9 pins            400 ps at 44 clock buffer inputs
Static IR drop                  VSS 17.5%, VDD 7.4%         VSS 2.41%, VDD 1.68%
DRC                             133 markers                 0
Port buffers                    13 missing                  0 missing
RTL equivalence                 fail                        pass
Instances without fill          50,750                      51,279
==============================  ==========================  ==========================

Not run on run 12: the hand-off views, since the ECO of run 13 changes
the database.
