..
   ==========================================================================
   2026-12-25_11_closure_stopped.rst : run 08's misses fixed, route stopped
   ==========================================================================

Run 11: each run 08 miss fixed at its cause, route stopped
==========================================================

Run 08 failed sign-off on rtl, ir, drc, slack, clocks and electrical. Run
11 took the fixes below from synthesis through the clock tree and global
route with the flow of commit 4cc590f on 12 threads. Its detailed route
was stopped in the fifth iteration with 384 violations, 357 of them
RECTONLY markers from the clock trunk rule (section 7), so run 11 has no
final database and no sign-off figure after the route. Each class below
gives the tool's own lines, the cause, the fix and the figures before and
after, judged on run 11's own databases at placement, clock tree and
global route as each section states.

1. RTL equivalence
------------------

Run 08's sign-off said::

    registers fail 342 of 5808 registers' next states differ from the RTL:
      u_bank0.u_maint.op_kind[0], u_bank0.u_maint.op_kind[1], u_bank0.u_maint.res_last, ...
    6 registers of the final netlist have no partner: u_bank0.u_maint.op_kind[2], ...

Yosys's FSM pass had re-encoded the maintenance engine's ``op_kind`` (2 to
4 bits) and a state register of the fill input, so the registers that
depend on them had no partner. Synthesis now runs with ``-nofsm``
(``SYNTH_ARGS`` in ``flow/config.mk``). The scan netlist has 5,800 flops
and 5,502.1 um2 of cells (5,516.0 um2 in run 08), so the frozen outline
stays at 51.9% utilization.

``signoff run signoff/klamath_mtt.toml --only rtl,equiv -D stage=4_cts``
on run 11's clock-tree database gave::

    PASS  equiv        6 of 6 items passed, 58 s
    FAIL  rtl          7 of 9 items passed, 336 s
            fail pending/registers: nothing fails under the pending row klamath_mtt:rtl:registers: remove the row
            fail pending/macros: nothing fails under the pending row klamath_mtt:rtl:macros: remove the row
            note: not a full proof: 145 of 18476 compare points rest on 20000 random cycles (u_bank1.u_data3.u_macro/wd_in[1], ...)

Every register now has its RTL partner, and the two pending rows were
removed. The comparison took 336 s against 1,546 s in run 08. The note
stands as a weakness: 145 macro write-data inputs are compared by random
simulation, not proved.

2. Floorplan and density
------------------------

In run 08 the north strip (33.6 um tall) held 14,700 of the miss queue's
16,700 cells, and all 37 bins of the placed global route over 75% of their
raw tracks lay there. The south strip and the edge strips beside the
banks held cells on 11% and 19% of their area. The banks moved 6.6 um
lower (south strip 12 to 5.4 um) and 4 um further out (edge strips 14 to
10 um), and C1 grew from 16 to 17 um. The north strip is now 40.2 um
tall and the middle gap 32.8 um wide (plan 5.3). Both placements were
routed globally by ``scripts/placed_global_route.tcl`` (clock nets as
signals) and drawn by ``scripts/placement_picture.py`` and
``scripts/congestion_picture.py``.

The following table compares the placed databases.

=====================================  ====================  ====================
Figure at placement                    Run 08                Run 11
=====================================  ====================  ====================
Density bins over 60% (5 um bins)      10 of 785, worst      4 of 736, worst
                                       64.9%                 63.4%
Global-route bins over 75% of tracks   37, worst 85.6%       11, worst 79.5%
Global-route usage, overflow           21.7%, 0              21.2%, 0
Global-route wire length               494,869 um            479,769 um
=====================================  ====================  ====================

Run 11's raw track count includes the new M7 supply straps, which take
11% of M7. DR-07 stays open: four bins remain between 60 and 63.4%, one
at the north-east corner beside the invalidation queue, one in the middle
gap and two in bank 1's C2. Pictures: ``pictures/2026-12-25_11_placement.png``,
``_11_density.png``, ``_11_congestion_placed.png`` and, for run 08,
``_08_congestion_placed.png``.

3. Power grid and static IR drop
--------------------------------

Run 08's sign-off said::

    drop/VSS fail 17.5% (123 mV) at u_bank0/u_data0 ...
    drop/VDD fail 7.4%
    rule/M6.W.2 fail 101 markers; rule/V7.M7.EN.1 fail 32 markers

An analysis of run 08's grid with one group of layers made ideal at a
time put about 100 mV of the VSS drop in the coarse M8 and M9 straps
(1.6 um at 21.6 um, 5.4 ohm/sq per net) and showed the markers at the
via stacks that dropped from M8 through M6 and M7 onto M5. The new grid
(plan 5.5, ``flow/pdn.tcl``) adds M7 straps of 0.544 um at 10.8 um, on
which M8 lands, and makes M8 and M9 a mesh of 1.8 um straps at 5.6 um
per net (1.25 ohm/sq). Every via array now sits where two full straps
cross. The grid alone (run 08's database with the new grid, kit deck on
M4 and above) showed no M6.W.2 marker; the classes left are the stock
AUX rules.

The following table gives sign-off's drop with the bump array of
``signoff/klamath_mtt.toml`` and with the command's default feed (every
M9 block pin), on run 08's layout with the new grid and on run 11.

=================================  ==============  ==============
Feed, database                     VSS             VDD
=================================  ==============  ==============
Bumps, run 08 (old grid)           17.5%, 123 mV   7.4%, 51.9 mV
Bumps, run 08 with the new grid    1.88%, 13.2 mV  1.34%, 9.4 mV
Every M9 pin, run 08, new grid     0.47%, 3.3 mV   0.43%, 3.0 mV
=================================  ==============  ==============

These were read with ``signoff run --only power,ir`` on run 08's routed
database with its grid replaced by the new one (59.0 mW at TT). The bump
array stays the feed model, since the default feed hides the spreading in
M8 and M9 that was most of the drop (``doc/integration.rst`` section 5).
Sign-off's ``drc`` and ``ir`` on a layout routed around the new grid are
still to come.

4. Clock tree
-------------

Run 08's tree failed the own check after routing (SS 410.4 ps insertion,
159.2 ps skew) and sign-off's clock-pin slew (172.9 ps at TT) and port
skew (87.3 ps). The clock plan is now plan 4.4: gates moved to their
loads, buffers sized by load, a wire estimate of M4 with 1.2 times its R
and C (routed clock nets of run 08 had 1.33 to 1.55 times the M4 wire
delay), long leaf nets split, gates and macro taps balanced by arrival,
and chain ends taken near their chain's mean arrival. Each trial below
was built by the flow's clock stage and measured by ``make clock-check``
on its 4_cts database with that estimate.

===============================================================  ===============  ===============  ===============
Tree (placement)                                                 SS ins / skew    TT ins / skew    FF ins / skew
===============================================================  ===============  ===============  ===============
Run 08's tree, stock builder with macro taps (run 08)            367.7 / 94.2     286.6 / 81.6     not run
Planned tree in LVT (run 11's placement on run 08's grid)        371.6 / 90.9     282.0 / 75.8     234.7 / 70.1
Same, long leaf nets split below the leaf                        385.3 / 104.6    288.8 / 82.6     235.2 / 70.5
SLVT, split beside the leaf driver, lead 40 ps (run 11)          324.9 / 94.5     258.8 / 84.1     225.9 / 81.3
Lead 30 ps, macro reach 50 um, split before the balance          328.5 / 90.0     257.4 / 78.0     224.6 / 76.1
Lead 20 ps, median taken each pass (run 11's tree)               330.1 / 81.3     259.3 / 66.5     226.9 / 63.5
===============================================================  ===============  ===============  ===============

All figures are in ps, late rising arrival at every flop and macro clock
pin, in both modes (the modes gave equal figures). The limits are 350 ps
and 80 ps.

The free registers' median at SS was 331.6 ps with LVT buffers, which left
no room for the balance under the cap. With SLVT buffers and gates (717
buffers and 73 gates, 1.7% of the cells) it fell to about 290 ps. A
macro lead of 40 ps then put the earliest macro at 230 ps against
registers up to 325 ps, so the lead went to 30 and then 20 ps, with the
median taken again in each balancing pass. The last trial is the tree of
run 11. It misses the skew limit at SS by 1.3 ps: the registers alone
spread 66.4 ps (263.7 to 330.1 ps) and the earliest macro sits at
248.8 ps. TT and FF pass. The worst clock-pin slew of the stage was
81.6 ps at SS, at a counter gate's CLK pin; the TT figure, which
sign-off judges, was not measured at this stage. The tree has 73 gates,
717 sized buffers and 1,728 hold buffers from the stage's repair (1,986
with run 08's clock stage on run 11's placement).

5. Electrical
-------------

Run 08's sign-off said::

    slew/func/SS fail 9 pins over; worst u_miss_queue/g_entry[12].u_answer_gate/u_icg/SE 0.3366 ns (at most 0.32)
    port_buffers fail 13 ports meet logic with no buffer or pad between: scan_out[0], ...

``scan_en`` now has a tree of its own (``flow/scan_enable_tree.tcl``):
the 136 buffers that timing-driven placement had put on it are taken out
and its 5,853 loads get 256 leaf buffers (BUFx4f, at most 24 loads) under
16 branch buffers (BUFx6f), grouped by halving at the median. Repair now
aims 15% under the slew and capacitance limits (``SLEW_MARGIN``,
``CAP_MARGIN``), since routed wires raised slews by up to 5% over the
placed estimate. Port buffering runs before the chains exist, so each
``scan_out`` buffer sat between a tie cell and the port and was left
unloaded by the stitch. The stitch now moves that buffer's input to the
chain's end, and the reorder keeps it.

These fixes were not yet measured by sign-off, since run 11 has no
routed database. The placed database passes the project's scan check
(19 chains, each ``scan_out`` behind a buffer).

6. Setup, hold and correlation
------------------------------

The extraction of the flow's final report had no via resistance, since
the technology LEF gives the cuts none, while sign-off's extraction sets
the kit's per-cut values. ``flow/layer_rc.tcl`` now sets the same values
before the flow's extraction.

``make timing-final`` now reports the routed timing of both modes from the
flow's own SPEF. On run 08's database (extracted before this change) it
read setup -29.6 ps and TNS -529.9 ps at SS, equal to sign-off's, and
hold -9.4 ps against sign-off's -5.6 ps at FF; the flow reads both
corners in one session with one SPEF, sign-off one corner a session.
The ECO (``flow/eco.tcl``) now reads sign-off's own SPEF of each corner.

Run 11's flow figures before the route: worst setup slack +11.2 ps and
hold +9.9 ps after the clock stage's repair (flow constraints, 10 ps
margins, estimated wires); global route with 0 overflow and 22.8% of the
tracks used, after which repair found 102 setup and 108 hold endpoints
and added 12 and 205 buffers.

7. Detailed route
-----------------

The router's own lines::

    [INFO DRT-0199]   Number of violations = 19836.
    [INFO DRT-0199]   Number of violations = 3883.
    [INFO DRT-0199]   Number of violations = 3325.
    [INFO DRT-0199]   Number of violations = 566.
    [INFO DRT-0199]   Number of violations = 384.
    Viol/Layer          M2     M3     M4     M5     V5     M6
    Metal Spacing        5      6      3      0      0      1
    Rect Only            0      0     96    261      0      3

The iterations took 30, 45, 36, 25 and 13 minutes; a clean-clone CI run
shared the machine during the first two. Run 08 had 20,531, 3,460, 2,859,
152 and 8 at the same points. The RECTONLY markers sit on M4 and M5, where
the clock trunks ran. The clock stage gave 81 trunk nets a non-default
rule of 0.048 um on M4 and M5 and 0.064 um on M6 and M7, and none of these
widths is in the kit's width tables (M4 and M5: 0.024, 0.12, 0.216 um and
up; M6 and M7: 0.032, 0.16 um and up). The route was stopped. The trunk
rule now keeps the minimum width with double spacing, and run 12 runs
from the clock tree with that rule.

8. What failed or was not checked
---------------------------------

* No final database: sign-off, the own clock check with routed
  parasitics, scan flush and the four-state reset were not run on run 11.
* The clock tree misses the skew limit at SS by 1.3 ps before routing.
* DR-07 stays open with four bins over 60%.
* Sign-off's ``rtl`` compares 145 macro write-data inputs by random
  simulation only.
