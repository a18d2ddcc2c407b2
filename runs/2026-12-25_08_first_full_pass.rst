..
   ==========================================================================
   2026-12-25_08_first_full_pass.rst : first pass to GDS and whole sign-off
   ==========================================================================

Run 08: first full pass and the whole sign-off run
==================================================

The RTL of 245f1bc (``MQ_DEPTH`` = 16, K = 19) went from synthesis to
GDS with ``make finish`` on 12 threads, with the flow of commit ad00a71
(clock nets routed on M4 to M7). Then
``signoff run signoff/klamath_mtt.toml -j 12 --record`` ran on the
final database and GDS, in both modes, and the own checks ran on the
same database.

1. Stages
---------

The following table gives each stage's time and result.

===================  ========  ==============================================
Stage                Time      Result
===================  ========  ==============================================
Synthesis to place   12 min    47,701 instances, as run 06
Clock tree, repair   5 min     1,489 hold buffers, setup +11.9 ps, hold +9.5 ps
Global route         9 min     0 overflow, 23.4% of the derated tracks used,
                               357 hold buffers, 0 antenna violations
Detailed route       99 min    5 iterations, 0 violations, 444,249 um, 564,003
                               vias, 23 GB peak
Fill, report, GDS    5 min     ``6_final.odb``, ``6_final.gds``
===================  ========  ==============================================

The first global route kept the clock nets on M5 to M7 and did not
converge. Thirty of the 31 congested cells of its fifth report held
clock nets of the miss-queue gates, with usage 200 against capacity 16
to 24::

    violation type: Horizontal congestion
        srcs: net:clknet_0_u_miss_queue\/g_entry\[6\].answer_clk
        comment: capacity:16 usage:200 overflow:184
        bbox = (131.6700, 114.5700) - (132.2400, 115.1400) on Layer -

On M5 to M7 the only horizontal layer is M6, which the via stacks under
the M8 straps close every 21.6 um. With M4 added the router converged in
four extra iterations.

The final instance count is 50,750 without fill (logic 29,582,
sequential 5,857, buffers 7,458, hold buffers 1,314, clock tree 1,083,
taps 5,456, macros 10), and 75,180 fill cells. SLVT: 306 of 50,750
cells, 0.6%. Utilization of the core (cells, taps and macros): 55.4%.
Pictures: ``pictures/2026-12-25_08_layout.png`` (M2 to M7 of the GDS),
``pictures/2026-12-25_08_congestion.png`` (global-route demand over raw
track count in 5 um bins, worst 87.6%, 51 of 1,161 bins over 75%, all in
the north strip) and ``pictures/2026-12-25_08_density.png``.

2. Sign-off verdict
-------------------

The run took 26 minutes. Its last line::

    SIGNOFF FAIL klamath_mtt (not signed off): 22 passed; failed: rtl, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, placement, size, structure, design, grid, equiv,
crossings, macros, parasitics, corners, lvs, coverage, bench, routing,
sdc, power, gatesim, mutants and the rest. The failing items::

    fail registers: 342 of 5808 registers' next states differ from the RTL: u_bank0.u_maint.op_kind[0], ...
    error macros: 16 of 878 macro inputs are undecided, with differences elsewhere
    fail setup/func/SS: -0.029621 ns, u_bank0/res_lookup[49]$_DFF_P_/QN to u_miss_queue/g_entry[1].lookup_r[30]$_SDFF_PN1_/D; 47 of 12435 endpoints miss, by 0.5299 ns in all
    fail hold/func/FF: -0.005644 ns, scan_in[3] to u_bank0/u_maint/u_splitter/remove[2]$_DFF_P_/SI; 1 of 12427 endpoints miss
    fail hold/shift/FF: the same path
    fail port_skew/func/SS/clk: 0.087324 ns (at most 0.05555), u_bank0/u_maint/u_splitter/remove[2]$_DFF_P_/CLK at 0.3771, mean 0.2898
    fail slew/func/TT: 172.92 ps (at most 60), u_miss_queue/answer_q[374]$_DFF_P_/CLK; 168 of 5784 pins over
    fail slew/func/SS: 9 pins over; worst u_miss_queue/g_entry[12].u_answer_gate/u_icg/SE 0.3366 ns (at most 0.32)
    fail port_buffers: 13 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
    fail drop/VSS: 17.546 % (at most 3), 123 mV at u_bank0/u_data0/u_macro (24.52, 34.944)
    fail drop/VDD: 7.4134 % (at most 3), 51.9 mV at clkbuf_leaf_74_clk_regs (113.832, 59.13)
    fail rule/M6.W.2: 101 of 'Max. vertical width of M6 : 640nm' at (67.45, 114.56) ...
    fail rule/V7.M7.EN.1: 32 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

Figures: setup slack at SS -29.6 ps (func), at TT +165.5 ps, at FF
+220.8 ps; hold at SS +13.6 ps, at FF -5.6 ps; shift setup +5,110 ps;
power 59.0 mW at TT with the workload's activity, of which the macros
48.97 mW; mean clock arrival 289.8 ps at SS. The worst setup and hold
paths at SS and FF are in ``2026-12-25_08_worst_paths.txt``. The figures
are in ``runs/signoff.csv``. Every failing item stands in
``signoff/pending``.

3. Own checks
-------------

The following table gives the own checks on the final database.

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
``make scan-flush``        pass: 19 chains (18 of 315 or 316 flops, one of 109),
                           Verilator and Icarus
``make xreset``            pass: 9 control outputs known for 400 cycles after
                           both resets, Icarus from an X start
``make clock-check``       fail at every corner, with the final SPEF
``scripts/count_cells``    pass: SLVT 0.6%
=========================  ==========================================================

The clock check with the flow's extracted parasitics gave the following
figures (late rising arrival, 5% late derate included, ps).

======  =====  ======  ======  ======  =========  ==========
Corner  Min    Mean    Max     Skew    Flop skew  Macro lead
======  =====  ======  ======  ======  =========  ==========
SS      251.2  312.4   410.4   159.2   139.1      48.8
TT      188.9  240.8   331.6   142.7   128.6      40.8
FF      153.4  200.3   289.5   136.1   125.2      36.5
======  =====  ======  ======  ======  =========  ==========

On the clock-tree database before routing, with M5 estimates, the same
check read SS 358.7 ps and skew 90.6 ps (flops 75.2 ps), and passed TT
and FF. Routing moved one branch: the 274 pins over 350 ps at SS all lie
below the net ``clknet_1_0__leaf_u_bank0/u_maint/check_clk``, whose
driver stands at x = 66.7 um while its 15 leaf buffers lie at x = 36.7
to 46.1 um, across the bank 0 tag macro. The net is 157 um long and adds
about 120 ps of wire delay at SS; the mirrored net of bank 1 is 87 um.
The macros lead the flops by 36 to 49 ps, as planned. The clock-pin slew
(173 ps at TT) comes from the miss-queue gated branches, which the
builder sized with no clock slew target.

4. Next steps
-------------

* Synthesis without FSM recoding, so that the RTL comparison matches
  every register.
* A clock slew target of 60 ps at TT for the builder, the check_clk
  branch buffers placed at their loads, and the tree balanced with
  routed parasitics.
* The power grid: the via stacks under the M8 straps (M6 width, V7
  enclosure) and the macro supply connection, which carries the 17.5%
  VSS drop.
* The remaining setup, hold, slew and port-buffer items by the ECO stage
  on the routed database.

After the run, ``make handoff`` built the ten hand-off views from this
final database in about 8 minutes, and ``make handoff-check`` passed.
``.ci/run`` on a clean clone of commit 79ddd81 (empty HOME, CI=true)
ended "ci: 4 passed, 0 failed" in 29 minutes.
