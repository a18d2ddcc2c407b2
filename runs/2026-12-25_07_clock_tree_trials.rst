..
   ==========================================================================
   2026-12-25_07_clock_tree_trials.rst : clock tree builder settings compared
   ==========================================================================

Run 07: clock tree trials
=========================

The placed database of this session (RTL of 245f1bc, 47,701 instances,
same outline as run 06) went through the tree builder alone in scratch
sessions, with the macro clock pins taken off the tree first
(``flow/cts_setup.tcl``). No timing repair was run. Each trial printed
the late rising clock arrival at every register clock pin at the slow
corner with the SDC's 5% late derate, from placement parasitics. The
pins of the ring clock are left out of the figures below.

The first attempt with the stock mode of the builder put the 73 clock
gates on a macro tree of their own::

    [INFO CTS-0011]  Clock net "clk" for macros has 73 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1243 sinks.
    [INFO RSZ-0046] Found 5732 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9778 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The following table gives the spread of the 5,675 core register arrivals
for each setting. "No insertion delay" treats each gate as a register;
"gate clones" splits every gate with more than 24 or 48 registers by
placement and drives them straight from an ICGx5; "moved" means an own
pass that moved gates or leaf buffers to the free-tree net whose arrival
was nearest a common target.

================================================  =====  ======  =====  =====  ======
Setting                                           Min    Median  P99    Max    Spread
================================================  =====  ======  =====  =====  ======
BUFx12, stock mode                                292    317     377    380    88
BUFx12, clusters of 40 within 60 um               291    318     374    384    93
BUFx12, 120 um between buffers                    276    330     375    378    103
BUFx12, BUFx16f, BUFx24 root (chosen)             288    320     347    356    68
BUFx12, no insertion delay                        224    336     388    391    167
BUFx16f, BUFx24 root, no insertion delay          194    321     381    383    190
Gate clones of 48, no insertion delay             229    302     374    390    160
Gate clones of 24, no insertion delay             229    292     336    340    111
Gate clones of 24, gates moved                    221    302     366    370    150
Gate clones of 24, gates and leaves moved         214    303     357    362    148
Chosen buffers, gates and leaves moved            283    329     357    369    86
================================================  =====  ======  =====  =====  ======

All figures are in ps. Moving gates up the tree loads its upper levels
and slows every branch below them, so each pass moved the target away
and no trial with moves converged. A first version without a limit on
the move distance and the loads per net ended with a spread of 374 ps.

Decision
--------

The tree is built by the stock builder with BUFx12, BUFx16f and a
BUFx24 root, which kept the gated and free registers within 68 ps of
each other before any repair. The own step keeps only two parts:

* each macro clock pin (0.025 pF) gets a BUFx12 of its own, moved onto
  the free-tree net whose arrival clocks the macro 40 ps ahead of the
  registers' median (``flow/cts_balance.tcl``);
* the scan chains are reordered inside each chain by clock leaf net
  after the tree (``flow/scan_reorder.tcl``), since 1,124 of the 1,993
  hold misses of the stock order were shift paths between leaf nets.

The gate cloning and gate moves were taken out of the flow.

Not checked in these trials: the fast and typical corners, routing, and
the arrival with extracted parasitics.
