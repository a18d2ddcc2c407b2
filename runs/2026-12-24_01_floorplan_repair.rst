..
   ==========================================================================
   2026-12-24_01_floorplan_repair.rst : stock floorplan repair stopped
   ==========================================================================

Run 01: floorplan timing repair without wires
=============================================

The first full synthesis of the RTL (63,874 to 64,280 cells over three
RTL revisions of the evening, 7,092 to 7,544 flops) went into the stock
floorplan step. That step repairs setup before any cell is placed, with
no wire load. On this design it ran for more than ten minutes and was
stopped by hand.

The tool's own lines, from ``2_1_floorplan.tmp.log``::

    [INFO RSZ-0094] Found 681 endpoints with setup violations.
       Iter   | Removed | Resized | ... |    WNS   |   StTNS    | ... | Worst
           0* |       0 |       0 | ... | -425.492 |  -333416.4 | ... | u_miss_queue/state_q\[8\]\[0\]$_SDFFE_PN0P_/D
        1820* |       0 |    1302 | ... |  -56.046 |   -29153.0 | ... | u_miss_queue/poison_q\[30\]$_SDFFE_PP0P_/D

Every one of the 681 failing endpoints lies in the miss queue (entry state
and poison registers). The paths are long in logic alone, before wires,
so sizing at the floorplan only postpones the question to the RTL.

Fix
---

``REMOVE_ABC_BUFFERS = 1`` in ``flow/config.mk``: the floorplan step only
removes the synthesis buffers, and timing-driven global placement sizes
the cells with wire loads. The miss-queue paths are reported to the RTL
from the placed database (run 02).

=====================  ======================  ======================
Figure                 Stock repair            Buffers removed
=====================  ======================  ======================
Floorplan step time    over 600 s, stopped     see run 02
WNS at the floorplan   -425 ps, -56 ps later   not repaired there
=====================  ======================  ======================

Not checked: whether the stock repair would have converged. It was not
run to its end.
