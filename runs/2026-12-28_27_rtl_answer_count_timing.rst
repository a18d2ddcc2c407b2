..
   ==========================================================================
   2026-12-28_27_rtl_answer_count_timing.rst : first build of the new RTL
   ==========================================================================

Run 27: the first clean build of the lookup-path RTL, stopped at detailed route
================================================================================

Run 27 was ``make signoff NUM_CORES=15`` in a clean clone of commit
6f1f09b (empty HOME, CI=true, its own build folder), the first build of
two RTL changes after release 1.1:

- a miss-queue leader stays in the new state PRESENTED while its miss is
  on the pins, moves to WALK only when ``miss_ready`` takes it, and is
  poisoned only once its miss is taken (interface 5.3);
- the miss queue counts each port's answered entries without a slot in a
  register (``ans_count``), and the port input is ready only with more
  free slots than that count (interface 4.3).

It was stopped by hand in the first iteration of the detailed route, after
its clock-tree and global-route stages showed the new logic on the worst
setup paths.

1. What the stages showed
-------------------------

The scan netlist had 5,604.1 um2 of cells (release 1.1: 5,516.0 um2), so
the fixed outline gave 52.3% utilization at the floorplan. The clock-tree
stage's repair could not meet setup and then stopped its hold repair::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 33 hold buffers.
    worst slack max -26.23
    worst slack min -38.11

The global route's repair left the same endpoint worst (-12.5 ps against
its 10 ps margin). OpenSTA on ``5_1_grt.odb`` with global-route
parasitics at SS gave the path (abridged)::

    445.0  722.9 v input external delay
      4.7  727.5 v miss_ready (in)
     ...   868.6 v u_miss_queue/_27248_/Y (AO21x1_ASAP7_75t_SL)
     ...  1040.1 ^ u_miss_queue/_27263_/Y (XNOR2x2_ASAP7_75t_SL)
     ...  1211.8 ^ u_miss_queue/_30403_/Y (XOR2x2_ASAP7_75t_SL)
      0.1 1312.4 v u_miss_queue/rx_ans_count[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
          -26.3   slack (VIOLATED)

Eight endpoints of ``rx_ans_count`` and ``tx_ans_count`` failed, from
-2.8 to -26.3 ps. Next came ``u_port_in_tx/req_ready`` at -0.7 ps, from
``tx_req_valid`` (input delay 610 ps) through the slot compare.

2. Cause and fix
----------------

The count was the population count of ``state_next == ANSWERED`` over
the entries. ``state_next`` also holds the PRESENTED to WALK move, which
``miss_ready`` drives, so the late input reached the count through the
state decode although it never makes an entry ANSWERED. In the port
input, ``req_valid`` reached ``req_ready`` through the 7-bit compare of
free slots against the count.

Commit a4ca201 forms the count from ``state_q``, the take and the answer
alone, and forms the port's readiness with and without this cycle's
acceptance so that ``req_valid`` only selects between them. Both modules
are equivalent to those of 6f1f09b: yosys ``equiv_make`` and
``equiv_simple`` proved 322 of 322 equivalence cells of ``kmtt_port_in``
and 6,658 of 6,658 of ``kmtt_miss_queue`` at ``MQ_DEPTH`` 16.

3. Figures before and after
---------------------------

The next build (run 28, clean clone of a4ca201) gave at the same stages:

=============================================  ================  ================
Figure                                         Run 27 (6f1f09b)  Run 28 (a4ca201)
=============================================  ================  ================
Scan netlist cells at the floorplan            5,604.1 um2       5,677.6 um2
Utilization at the floorplan                   52.3%             52.5%
Clock tree stage: hold buffers                 33                1,681
Clock tree stage: worst setup, SS              -26.23 ps         +11.56 ps
Clock tree stage: worst hold                   -38.11 ps         +9.99 ps
Global route: wire length                      522,257 um        538,659 um
Global route repair: worst setup               -12.5 ps          +10.4 ps
Global route repair: worst hold                +10.1 ps          +10.0 ps
=============================================  ================  ================

The readiness written for both outcomes costs area: the two port inputs
grew from 98.8 um2 each (the RTL of release 1.1, synthesized by the same
flow) to 116.3 and 118.3 um2, and the miss queue from 1,991.2 to
2,096.3 um2. Run 28's utilization stays inside the floorplan check's
52% +/- 1%.

Not checked in run 27: anything after the first detailed-route iteration.
