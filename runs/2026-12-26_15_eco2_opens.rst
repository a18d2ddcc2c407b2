..
   ==========================================================================
   2026-12-26_15_eco2_opens.rst : second ECO round, routed with four opens
   ==========================================================================

Run 15: second ECO round on run 13
==================================

Run 15 is round ``eco2`` of ``flow/eco.mk`` (commit 28c78ca) on run 13's
final database, with sign-off's parasitics of that database, on 15
threads. It is run 14 again with three changes: the detailed route is a
stage of its own (``flow/eco_route.tcl``) that starts again from the
legalized database after DRT-1231 and routes the failing pin's net as
well; the signal nets on the cells beside each moved cell are routed
again; and the repair margins are 15 ps for setup and 12 ps for hold,
since round ``eco`` read +5.2 ps and +5 ps where sign-off then read
-7.2 ps and -4.4 ps. The whole ``signoff run`` in both modes and the own
checks then ran on its final database.

1. The round
------------

The balance step took the same decisions as in run 14 (ten leaves
delayed by one BUFx4f, one leaf buffer BUFx12f to BUFx16f). The repair::

    [INFO FLW-0973] repair margins: setup 15 ps, hold 12 ps
    [INFO RSZ-0094] Found 21 endpoints with setup violations.
    [INFO RSZ-0051] Resized 37 instances: 3 up, 0 up match, 0 down, 34 VT
    [INFO RSZ-0046] Found 162 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 179 hold buffers.
    [INFO FLW-0972] 193 new or resized cells to legalize
    [INFO FLW-0971] 1180 nets changed and are routed again, 788 of them on neighbours of moved cells

2. The route
------------

Attempt 1 stopped where run 14 stopped, at the start of iteration 2,
after 3,993 and 421 violations (54 minutes)::

    [ERROR DRT-1231] Pin u_bank1/b2_entry\[38\]$_DFF_P_/SE does not have access point
    eco-route: attempt 1 stopped at u_bank1/b2_entry\[38\]$_DFF_P_/SE

The router's pin access had found an access point for every pin
(``#stdCellPinNoAp = 0``). The error comes from a worker that reroutes
the pin's net while none of the pin's access points lies inside its
box. Attempt 2 destroyed the wire of that net (``scan_en_leaf_152_net``)
as well and routed in 70 minutes::

    iteration 0: 3,995 violations (25 minutes)
    iteration 1:   421 (23 minutes)
    iteration 2:   295
    iteration 3:     3
    iteration 4:     3
    iteration 5:     0

Rerouting the 788 neighbour nets raised iteration 0's count tenfold
against run 14 (401) and did not prevent the DRT-1231; the retry did.

3. Sign-off
-----------

The last line was::

    SIGNOFF FAIL klamath_mtt (not signed off): 23 passed; failed: routing,
    lvs, parasitics, slack; open: clocks; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Setup and hold passed in both modes at every corner; slack failed only
on its two pending rows, under which nothing failed any more::

    setup/func/SS  pass 0.006761 ns, u_fill_in/ans_set_tag[1]$_DFFE_PP_/QN to u_miss_queue/g_entry[3].u_answer_gate/u_icg/ENA
    hold/func/FF   pass 0.010339 ns, u_bank1/b2_lookup[28]$_DFF_P_/QN to u_bank1/res_lookup[28]$_DFF_P_/D

Routing, lvs and parasitics failed on four open nets, the nets between
four of the new delay buffers and their leaf buffers::

    fail opens: 4 of 46699 nets open: clkecodly_3_net (clkbuf_leaf_24_u_bank0/u_maint/check_clk/A on M1 at 66.879 50.410 um does not reach clkecodly_3/Y), ...

Each delay buffer was placed in the row above its leaf buffer, so both
pins of the net lay in one global-route cell (570 nm). The incremental
global route gave those nets no guide, and the detailed router left a
net without guides unrouted and did not count it as a violation. The
database confirmed it: the four nets had neither wire nor guide in
``6_0_eco_placed.odb``. Their timing above is without wire on a
0.3 um net.

The clock-pin slew at TT stayed at 62.5 ps at nine pins (62.7 ps before
the resize). The leaf buffer of bank 0's compute_clk sits 33.4 um from
its ten registers, so the slew is the wire's and a larger driver barely
changes it.

Other figures: port skew 24.6 ps at SS, data slew 291.6 ps at most,
static IR drop VSS 2.21% and VDD 1.53%, drc pass, power 58.0 mW.

4. Own checks
-------------

``make clock-check`` with the flow's SPEF of the round::

    mode   corner clock      flops macros      min     mean      max     skew
    func   SS     clk         5661     10   215.95   248.20   294.03    78.08  PASS
    func   TT     clk         5661     10   165.73   191.77   227.55    61.82  PASS
    func   FF     clk         5661     10   139.15   162.59   193.36    54.21  PASS

Shift mode gave the same figures. ``make timing-final TIMING_VARIANT=eco2``
read setup +6.8 ps and hold +10.3 ps, TNS 0, as sign-off did. Scan flush
(19 chains) and the four-state reset (9 outputs) passed.

5. What follows
---------------

Run 16 is the same round with two fixes: a changed net with two or more
pins and no guide gets guides on M1 to M3 over the global-route cells of
its pins, and the route stage fails when a net with two or more pins has
no wire. A leaf whose sinks see more than 55 ps of slew at SS and lie
over 15 um from their driver gets a BUFx12f at the centre of its sinks,
in place of a larger driver.
