..
   ==========================================================================
   2026-12-24_04_mq_depth_16.rst : placement at MQ_DEPTH 16, chain end fix
   ==========================================================================

Run 04: placement at MQ_DEPTH 16
================================

The RTL of commit 230ebf9 (``MQ_DEPTH`` = 16, miss queue and fill input
reworked) went through ``make ci-flow`` from synthesis, then ``make
early`` and ``make timing``. Synthesis took 2.1 minutes and the whole
``ci-flow`` 14.6 minutes on 8 threads.

Scan chain end
--------------

The first pass failed on the project's own scan check::

      fail: chain 8 ends on a synchronizer's first stage, u_reset_core/stage1$_DFF_P_
    check_scan: FAIL, 1 failures

The stitch script swapped a first stage at a chain's end with the flop
before it, but here that flop was the first stage of another reset
synchronizer placed beside it. Fix: the last flop of the chain that is no
first stage moves to the chain's end. The second pass re-ran from global
placement (8.5 minutes) and every own check passed; chain 8 now ends on
``u_reset_core/stage2``.

Figures
-------

The hook sized the core from 5,527.6 um2 of scan netlist cells and
8,426.9 um2 of macros: 207.198 x 129.600 um, 51.92% on the floorplan
database (plan: about 205 x 128 um). The middle channel between the bank
clusters is 26.5 um wide.

=======================  ==========  ==========
Unit                     Synthesis   Placed
=======================  ==========  ==========
u_miss_queue                 18,140      16,928
u_bank0                       7,609       7,046
u_bank1                       7,683       7,059
u_regs                        2,936       2,780
u_inv_queue                   1,965       1,874
u_port_out_rx                 1,795       1,701
u_port_out_tx                 1,783       1,688
u_port_in_rx                    765         717
u_port_in_tx                    767         725
u_ring_node                     611         423
u_fill_in                       596         502
reset synchronizers              24          20
top level (taps, ports)          26       6,492
total                        44,700      47,955
=======================  ==========  ==========

Placed categories: logic 29,697, sequential 5,855 (5,782 scan flops and
73 clock gates), buffers 6,937, taps 5,456, macros 10, no hold buffers
and no tree yet. Scan: 18 core chains of 315 or 316 flops and the ring
chain of 109. SLVT: 0 of 47,945 cells.

Timing at SS, functional mode, ideal clocks, placement parasitics, no
repair:

======================================  ==========  ==========
Figure                                  Run 03      Run 04
======================================  ==========  ==========
MQ_DEPTH                                32          16
Setup WNS                               -253.5 ps   -21.0 ps
Setup TNS                               -44,251 ps  -132.2 ps
Failing endpoints                       346         15
Hold WNS, before the tree               -9.3 ps     -9.7 ps
Shift mode setup WNS                    +5,143 ps   +5,196 ps
5 um bins over 60% density              15 of 932   7 of 769
Worst bin density                       64.2%       64.1%
Routing congestion, global placement    1.057       1.039
Tiles over capacity                     1.31%       0.87%
======================================  ==========  ==========

All 15 failing endpoints are the lookup counters in ``u_regs``. The worst
path starts at the ``tx_req_valid`` port, whose budget leaves 501 ps
inside the block, passes the transmit port input's accept gate and a
32-bit counter increment (OR5, AO31, OR5, NOR2, XNOR2) and ends at
``u_regs/g_counter[1].value[25]`` with -21.0 ps. The same path from
``rx_req_valid`` has +13.5 ps. Counting the accepted lookup from a
register inside the port input removes the port from these paths. The
maintenance read paths from the data macros keep +35.6 ps and more.

The early sign-off passed lock, taps, constrained, exceptions and sdc in
both modes (``SIGNOFF PARTIAL``, 25,372 timed endpoints), and ``make
flow-checks-fail`` showed each of the 12 bad cases failing.

Pictures: ``pictures/2026-12-24_04_placement.png`` and
``pictures/2026-12-24_04_density.png`` (colours as in run 03).

Not run: timing repair, clock tree, hold repair, routing.
