..
   ==========================================================================
   2026-12-24_02_first_placement.rst : first placement of the full RTL
   ==========================================================================

Run 02: first placement of the full RTL
=======================================

The RTL of 21:40 (``MQ_DEPTH`` = 32) went through synthesis, scan swap,
floorplan, power grid, global placement with scan stitching, repair and
detailed placement (``make place``, 8 threads, 24.7 minutes).

Synthesis
---------

Yosys kept every RTL module as its own level, so the cells count by unit.
The table lists each unit's cells after synthesis, its submodules
included (Yosys ``stat``, summed by instance path), and its placed
instances (``scripts/count_cells.tcl``). Placed instances include the
unit's repair buffers; the top level holds the 5,971 taps and the port
buffers.

=======================  ==========  ===========
Unit                     Synthesis   Placed
=======================  ==========  ===========
u_miss_queue                 37,452       35,335
u_bank0                       7,741        7,147
u_bank1                       7,575        6,975
u_regs                        2,859        2,714
u_inv_queue                   2,096        2,008
u_port_out_tx                 1,684        1,624
u_port_out_rx                 1,670        1,572
u_port_in_rx                    770          726
u_port_in_tx                    770          789
u_ring_node                     611          421
u_fill_in                       596          506
reset synchronizers              24           20
top level                        26        7,052
total                        63,874       66,889
=======================  ==========  ===========

Standard-cell area after synthesis: 7,423 um2 (Yosys, macros apart).
The miss queue alone has 37,387 cells against the plan's 12,000 at 32
entries, and the whole synthesis 63,874 against about 30,000. Flops:
7,092 (plan: about 7,200). Clock gates: 103.

Floorplan and placement
-----------------------

The outline came from the scan netlist with its synthesis buffers: core
225.558 x 140.940 um at 52.0%. The floorplan step then removed the
buffers, and ``scripts/check_floorplan.tcl`` read 50.21% on the floorplan
database::

      fail: utilization 50.21 % is not 52 %

Cause: the outline was sized before the buffer removal. Fix: the floorplan
hook removes the synthesis buffers first and sizes the outline after (run
03). Every other own check passed: pin sides, macro orientation, keep-outs,
scan chains (18 of 386 or 387 flops, the ring chain of 109), supplies, no
256x256 view, SLVT 0 of 66,879 cells.

Timing at SS, ideal clocks, placement parasitics, functional mode:

=========================================  ==========
Figure                                     Value
=========================================  ==========
Setup WNS                                  -213.2 ps
Setup TNS                                  -34,735 ps
Failing endpoints: miss queue, tx input,   257, 66,
  registers, fill input                    23, 6
Hold WNS (ideal clocks, no repair)         -9.6 ps
Density, 5 um bins over 60%                12 of 988
Worst bin                                  64.6%
Routing congestion at global placement     1.056 (1.06% of tiles over)
=========================================  ==========

Global placement ended with ``GPL-0089 Routability finished. Reverting to
minimal observed routing congestion, could not reach target.`` The early
sign-off (``make early``) passed lock, placement taps, constrained,
exceptions and sdc in both modes (SIGNOFF PARTIAL).
