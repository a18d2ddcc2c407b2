..
   ==========================================================================
   2026-12-24_03_outline_after_buffer_removal.rst : outline, placed timing
   ==========================================================================

Run 03: outline from the netlist without synthesis buffers
==========================================================

Same RTL as run 02 (21:40). The floorplan hook now swaps the flops for
scan flops, removes the synthesis buffers and only then sizes the core at
52%, 1.6:1. Floorplan to detailed placement took 9.5 minutes on 8
threads; synthesis took 4.7 minutes.

Outline and checks
------------------

The hook printed::

    [INFO FLW-0904] outline: cells 7549.4 um2, macros 8426.9 um2, core 221.724 x 138.780 um, utilization 51.9%

and ``make flow-checks`` passed every own check:

===================================  ======================================
Check                                Result
===================================  ======================================
constraints, func, shift, flow SDC   every query matches; 0 unconstrained
                                     endpoints; 4 reset synchronizer first
                                     stages bounded by set_max_delay alone
floorplan database                   51.88% utilization, aspect 1.598,
                                     pins 136 west, 136 east, 236 north,
                                     156 south, all macros face their
                                     channel, 0 cells in a keep-out
scan                                 18 core chains of 386 or 387 flops,
                                     ring chain of 109, 7,062 scan flops,
                                     none off a chain
supplies                             133,610 supply pins on their net,
                                     VDD and VSS grids connected
256x256 views                        none in netlist or layout
cells, SLVT                          66,805 placed, 0 SLVT (limit 25%)
===================================  ======================================

``make flow-checks-fail`` showed each check failing on its bad case in
``tests/cases/flow`` (13 cases; for example ``chain 0 has 772 flops, over
500`` and ``SLVT share 30.3 % is over 25 %``). The early sign-off passed
lock, taps, constrained, exceptions and sdc in both modes: ``SIGNOFF
PARTIAL``, 30,558 timed endpoints.

Placed instances by category (``scripts/count_cells.tcl``):

=============  ==========  ==========
Category       Instances   Area um2
=============  ==========  ==========
logic              44,278     4,722.6
sequential          7,165     2,601.1
buffers             9,532       661.7
hold buffers            0         0.0
clock tree              0         0.0
taps                5,820       169.7
macros                 10     8,426.9
total              66,805    16,582.1
=============  ==========  ==========

Hold buffers and the tree come later. The placed count is already 39%
over the 48,000 that the requirements estimate, before hold repair and
the tree, because of the miss queue (35,393 placed instances).

Timing at SS, ideal clocks
--------------------------

Functional mode, placement parasitics, 5% derates and 10% on the macros,
33.4 ps uncertainty, no timing repair yet and no SLVT:

======================================  ==========  ==========
Figure                                  Run 02      Run 03
======================================  ==========  ==========
Core                                    225.6 x     221.7 x
                                        140.9 um    138.8 um
Setup WNS                               -213.2 ps   -253.5 ps
Setup TNS                               -34,735 ps  -44,251 ps
Failing endpoints                       352         346
Hold WNS, before the tree               -9.6 ps     -9.3 ps
5 um bins over 60% density              12 of 988   15 of 932
Worst bin density                       64.6%       64.2%
Routing congestion, global placement    1.056       1.057
Tiles over capacity                     1.06%       1.31%
======================================  ==========  ==========

Worst slack of each start and end register group
(``3_place_timing_func.rpt``):

==========  ==========================================================
Slack ps    Start group, end group
==========  ==========================================================
-253.5      u_fill_in/ans_set_tag, u_miss_queue/g_entry.lookup_r
-252.7      u_fill_in/ans_set_tag, u_miss_queue/state_q
-95.7       tx_req_valid (port), u_regs/g_counter.value
-47.8       u_inv_queue/state_q, u_miss_queue/poison_q
-37.0       u_fill_in/ans_set_tag, u_fill_in/state_q
-33.1       u_fill_in/ans_set_tag, u_miss_queue answer clock gates
-18.2       tx_rsp_ready (port), u_inv_queue/count_q
-13.4       tx_req_valid (port), u_port_in_tx/iss_lookup
+46.8       u_bank0/u_data3 macro, u_bank0/u_maint/u_promoter
+178.0      u_bank0/u_tag macro, u_bank0/b2_entry (lookup stage S2)
==========  ==========================================================

Failing endpoints by unit: miss queue 255, transmit port input 58,
registers 23, fill input 6, invalidation queue 4. Shift mode meets setup
(WNS +5,143 ps), but OpenSTA passes no clock edge through a clock gate
whose SE is held at 1, so that figure leaves out every register behind a
clock gate.

The worst path has 28 gates after its start flop. It starts at the fill input's tag register,
decodes the tag in every miss-queue entry, returns into the fill input,
which decides whether the answer is taken, and goes back into the miss
queue, where the answered leader is masked out of the CAM of that cycle's
misses, the join index is encoded and written into the new entry's
``leader`` field. Those paths need an RTL change; the placement cannot
close 250 ps.

Not run: timing repair, clock tree, routing. The congestion of 1.057 at
global placement is a risk for routing.

Pictures (``scripts/placement_picture.py``): ``pictures/2026-12-24_03_placement.png``
(miss queue orange, bank 0 teal, bank 1 blue, receive port green, transmit
port yellow, invalidation queue violet, registers light blue, ring node
cyan, macros grey) and ``pictures/2026-12-24_03_density.png`` (standard-cell
density of 5 um bins over the area free of macros: dark green up to 40%,
then 50%, 60%, 70%, red above).
