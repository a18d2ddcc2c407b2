..
   ==========================================================================
   integration.rst : hand-off views and what the top level needs
   ==========================================================================

Klamath-MTT integration notes
=============================

Klamath-MTT is handed to the NIC top level as one hard block, ``klamath_mtt``,
routed in ASAP7 with signals on M1 to M7 and supplies on M8 and M9. The NIC
places two copies, one per port, which differ only in the ``ring_node_id``
strap. ``make handoff`` writes the views from the routed database, and
``make handoff-check`` checks them.

1. Views
--------

``make handoff`` reads ``build/flow/results/asap7/klamath_mtt/eco4/6_final.odb``
(the database of the last ECO round) and the ``6_final.gds`` beside it, and writes the following files to
``build/handoff/views/``. Another database can be named with
``HANDOFF_ODB=path``. A routed database (``6_final.odb``) without its GDS
stops the target. Any other database gives no GDS and, without signal
wires, a SPEF of placement estimates.

========================  ====================================================  ==========================
File                      Contents                                              Written by
========================  ====================================================  ==========================
klamath_mtt.gds           Layout, as streamed by the flow                       copy of ``6_final.gds``
klamath_mtt.lef           Abstract: outline, pins, every used layer blocked     ``write_abstract_lef``
klamath_mtt.v             Netlist without taps, fill and decap                  ``write_verilog``
klamath_mtt_nominal.spef  Parasitics of every signal net                        ``extract_parasitics``
klamath_mtt_func.sdc      Functional constraints against this layout            ``write_sdc``
klamath_mtt_shift.sdc     Scan shift constraints against this layout            ``write_sdc``
klamath_mtt_ss.lib        Timing model at SS                                    ``write_timing_model``
klamath_mtt_tt.lib        Timing model at TT                                    ``write_timing_model``
klamath_mtt_ff.lib        Timing model at FF                                    ``write_timing_model``
klamath_mtt_pins.csv      Signal pins: name, direction, edge, layer, x, y (um)  database query
========================  ====================================================  ==========================

The scripts are ``flow/handoff_*.tcl``, one OpenROAD session for each view.
``make handoff-check`` fails when a view is missing or empty, when the
abstract's signal pins differ in number from the netlist's ports or from
the rows of the pin order, when a signal pin is not on its edge (section
4), when a supply pin is not on M9, or when a timing model lacks ``clk``
or ``ring_clk`` as a clock pin. ``make handoff-check-fail`` shows it failing on four damaged
copies (``tests/cases/flow/handoff_*.tcl``).

2. Corners and models
---------------------

Each timing model is written in an OpenROAD session that loads its corner
alone, because with several corners loaded every model takes the slow
corner's clock-to-output. The following table gives the corners.

======  ======  ===========  ===================================================
Model   Supply  Temperature  Cell libraries
======  ======  ===========  ===================================================
ss      0.63 V  100 C        ASAP7 LVT and SLVT, SS
tt      0.70 V  25 C         ASAP7 LVT and SLVT, TT
ff      0.77 V  0 C          ASAP7 LVT and SLVT, FF
======  ======  ===========  ===================================================

The kit has one set of extraction rules, so ``klamath_mtt_nominal.spef``
serves every corner. The SRAM macros have typical views only, which are
used at every corner, so the models' figures on paths through a macro are
estimates.

The models are written in the ``func`` mode from the committed constraints,
with the clocks propagated through the built tree and without the ports'
driving cells, since ``write_timing_model`` would add a driver's delay to
every arc from its port. The tool also sets the port delays, loads and
derates aside. The models therefore carry no on-chip variation, and the
top applies its own derates to the block's arcs. The shift mode has no
model.

``make handoff-model-check`` holds each model to the block: for 23 ports
of every interface it sets each arc of the model against the block's own
timing of the same path on the final database at the model's corner, in a
session that loads that corner alone, timed as the model is written (no driving cells, output loads, derates or clock uncertainty;
on an output the load of the table's first and fourth index, 1.44 and
11.52 fF; on an input an input delay of 0), with a tolerance of 5 ps.
``make handoff-model-check-fail`` shows it flagging a setup arc made 50 ps
too small, and an FF model written with SS also loaded, whose
clock-to-output arcs take the slow corner's delays (up to 146 ps over the
block at FF on release 1.1) and would hide hold misses at the top.

The models are written without the constraints' 8 fF output load. The
model writer builds an output arc from the arrival at the pin, less the
port buffer's delay into the pin's own load, plus its delay into each load
of the table, so a load left in the arrival is counted twice (the models
of run 16 were 18 to 22 ps above the block on every output). The wire
from the port buffer to the pin is not in the table either, so an output
whose buffer lies far from its pin is optimistic. The flow places every
port buffer at its pin from commit 1b4621a (the placed-design check fails
on one over 10 um away). On release 1.3's database (run 29) every arc of
the SS, TT and FF models is within 1.1, 0.9 and 0.8 ps of the block at
both loads (``runs/2026-12-28_29_handoff.txt``). Release 1.0's database (run 18)
predates that change: four of its outputs (``tx_rsp_valid``,
``miss_valid``, ``miss_va_page[10]`` and ``inv_done``), whose buffers lie
38 to 58 um from their pins, are 7.8 to 24.0 ps faster in its model than
in the block (``runs/2026-12-26_18_handoff.txt``). A top that still uses
release 1.0 times those outputs flat with the netlist and SPEF, or adds
25 ps to every clock-to-output arc of its models.

3. Clocks and port budgets
--------------------------

The block has two clocks, which are asynchronous to each other. The
following table lists them.

==========  =========  ====================================================
Port        Period     Use
==========  =========  ====================================================
clk         1.111 ns   Core logic and the ten SRAM macros
ring_clk    10 ns      Register ring node
==========  =========  ====================================================

In the ``shift`` mode both clocks run at 10 ns. The specification limits
the insertion delay of the block's tree to 350 ps at every flop and macro
clock pin, with a skew of at most 80 ps, at every corner. Each model gives
the insertion delay at its clock pins (``min_clock_tree_path`` and
``max_clock_tree_path``), and the top balances the registers that face the
block against it.

The block's own clock check (``make clock-check``) measured the following
insertion delays from the clock ports to every flop and macro clock pin
on release 1.3's final database (run 29) with its extracted SPEF, in both
modes alike.

==========  ======  ========  =========  ========  =========
Clock       Corner  Earliest  Mean       Latest    Skew
==========  ======  ========  =========  ========  =========
clk         SS      203.7 ps  242.7 ps   275.2 ps  71.5 ps
clk         TT      158.3 ps  187.7 ps   213.9 ps  55.6 ps
clk         FF      135.0 ps  159.3 ps   182.8 ps  47.8 ps
ring_clk    SS       58.2 ps   60.0 ps    62.9 ps   4.7 ps
ring_clk    TT       44.3 ps   46.1 ps    48.8 ps   4.5 ps
ring_clk    FF       36.6 ps   38.5 ps    41.2 ps   4.6 ps
==========  ======  ========  =========  ========  =========

The port budgets below count from the mean arrival, so the top's
registers that face the block are balanced to the mean of each corner,
and the block's own spread (the skew column) is inside its budgets.

The block's constraints assume the following delays outside the block,
counted from the mean clock arrival at the block's registers, with a
``BUFx4_ASAP7_75t_L`` driving each input and 8 fF on each output.

====================================================  =========  ========
Ports                                                 Clock      Outside
====================================================  =========  ========
rx_*                                                  clk        500 ps
tx_*                                                  clk        610 ps
fill_*, miss_*, inv_*                                 clk        445 ps
ring_in_*, ring_out_*, ring_node_id, scan chain 18    ring_clk   4,000 ps
scan_en, test_mode, scan chains 0 to 17               clk        445 ps
====================================================  =========  ========

In the SDC views each port delay names the clock pin of the register
nearest the mean arrival (``-reference_pin``), so they apply where the
block's netlist is timed flat. The resets ``rst_n`` and ``ring_rst_n`` are
bounded to one core period and have no hold check.

The block's worst hold slack on release 1.3 is +10.1 ps at FF (sign-off,
run 29), on the ring input ``ring_in_data[13]``. Its worst output hold
slack is +35.5 ps at FF (``tx_rsp_pa[18]``, an OpenSTA session on
sign-off's FF parasitics with the ``func`` constraints). A top
that times the block flat with other drivers and loads on its ports can
read these port paths differently, and repairs them on its side of the
boundary.

4. Pins and supplies
--------------------

Every signal pin lies on the outline, in the order of
``klamath_mtt_pins.csv``. The file is sorted by edge (north, east, south,
west), then from the lower x or y coordinate. The following table gives the
edges.

=====  =========================================================  =====  ====
Edge   Ports                                                      Layer  Pins
=====  =========================================================  =====  ====
West   ``rx_*``                                                   M4     136
East   ``tx_*``                                                   M4     136
North  ``miss_*``, ``fill_*``, ``inv_*``, from the west            M5     236
South  ``clk``, ``ring_clk``, resets, ring, scan, ``test_mode``   M5     156
=====  =========================================================  =====  ====

``clk`` enters at the middle of the south edge, with ``rst_n``,
``scan_en`` and ``test_mode`` to its west, and ``ring_clk``, ``ring_rst_n``
and the ring ports to its east. Scan chain ``i`` has its input and output together in
the ``i``-th of 18 columns from the west, and the ring chain (index 18) is
east of the ring ports.

``VDD`` and ``VSS`` are pins on M9: straps 1.8 um wide running north to
south over the core, alternating every 2.8 um, each net at a pitch of
5.6 um (VDD at x = 5.36 + 5.6j um, VSS at x = 2.56 + 5.6j um). The
abstract blocks every layer that the block uses (M1 to M9) over the whole
outline, so the top routes nothing across the block and joins the supplies
on the M9 pins. The netlist has no supply ports.

5. Supply
---------

The block draws 58.3 mW at TT (0.70 V) in the workload of run 29 (58.29
mW), so each rail carries 83 mA. The
specification allows 3% of static drop, 21 mV a rail, and the drops of the
top and of the block add.

The block is signed off with the feed model of section 5.5.1 of
``plan.rst``, which is the ``[power]`` sources of
``signoff/klamath_mtt.toml``. The model is a checkerboard of supply bumps
at 45.8 um over the block, which gives each net a bump every 64.8 um in x
and y, and each bump feeds one 1.8 x 1.8 um point on the nearest M9 strap
of its net. Sign-off's ``ir`` gives the following drops with the grid of
``flow/pdn.tcl``: with the bump model on run 29's final database, and
with the default feed on run 08's routed database with its grid replaced
by this one.

=======================================  ===============  ===============
Feed                                     VSS              VDD
=======================================  ===============  ===============
Bump model (``[power]`` sources)         2.52% (17.7 mV)  1.74% (12.2 mV)
Every M9 pin along its length (default)  0.47% (3.3 mV)   0.43% (3.0 mV)
=======================================  ===============  ===============

The block is handed over with the bump model. The default feed needs every
M9 strap held at the supply along its length, which no bump array does, and
it leaves out the spreading of each bump's current in M8 and M9, which is
most of the drop. The bump model counts no spreading under a bump pad, so
a real pad lowers the drop.

The top must therefore provide the following.

- Bumps of each net over the block at least as dense as the model: one
  within 32.4 um in x and y of every point of the core, VDD and VSS
  alternating.
- Each bump joined through its pad and V9 to at least the M9 strap of its
  net nearest its centre.
- At most 3.3 mV (0.47%) of drop from the supply at the bumps to the
  block's M9 pins, at 83 mA a rail, so that the two levels stay within 3%.
- A top whose bump map is sparser, or offset from the model's, gives its
  bump points to the block so that ``ir`` is run again with them.

6. Views of release 1.3
-----------------------

Release 1.3 of the views was made by ``make handoff`` (commit 1339bf0)
from the final database of run 29, ``make signoff`` from a clean checkout
of commit d24dff0, routed to GDS with 0 router violations and 0 judged
DRC markers. The release run passed every check on it (SIGNOFF PASS; the
README gives the figures). The views carry that run's clock tree
(section 3) and the supply pins of section 4. ``make handoff-check`` passed on them (664 signal pins in the abstract,
the netlist and the pin order), and ``make handoff-model-check`` passed
(section 2). Release 1.3
has the ports, pins and outline of releases 1.1 and 1.2, so a top that
used either takes the new views without a change of its floorplan. It
must balance its registers that face the block against the new insertion
delays of section 3 and keep to the smaller supply allowance of section 5.
