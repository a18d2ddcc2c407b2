..
   ==========================================================================
   2026-12-25_10_ci_parallel.rst : CI parts side by side, clock-gate check
   ==========================================================================

Run 10: CI parts side by side and the clock-gate check
======================================================

CI had run its four parts one after another, and a clean-clone run took
29 minutes against the 20-minute aim. Its logs were no longer on the
machine, so the earlier figures below come from the nearest logs of the
same commands. The function checks and the flow share no file, so
``scripts/ci.sh`` now runs them side by side on separate, pinned cores.
Other heavy jobs ran on the machine during every run here, so the times
are upper bounds.

Commit fa914b7 was cloned into an empty folder and ``.ci/run`` was run
with an empty HOME and CI=true. It ended::

    step times: cases 3 s, signoff_function 223 s, flow 911 s, signoff_early 87 s, clock_gates 167 s
    ci time: 1001 s
    failed steps: none
    ci: 5 passed, 0 failed

The following table gives each part's time from its own log.

==============================  ==============================  ============================
Part                            Before (serial)                 Run 10 (side by side)
==============================  ==============================  ============================
Cases against the model         not logged                      3 s
signoff function, 5 checks      199 s (no -j, 8 cores)          223 s (-j 8, cores 0-7)
Synthesis                       142 s                           138 s
Floorplan                       57 s                            63 s
Placement                       520 s                           347 s
Flow's own checks               not logged                      174 s
Whole flow step                 878 s (NUM_CORES=8)             911 s (NUM_CORES=6, 8-13)
signoff --early                 74 s                            87 s
Clock-gate check                not run                         167 s (1 core, 14)
Sum or wall time                29 minutes                      1,001 s (16.7 minutes)
==============================  ==============================  ============================

The earlier flow step is ``ci_flow_final.time`` of the main build (a
clean ``make ci-flow NUM_CORES=8``). Its stage logs were overwritten, so
the earlier stage figures come from the flow logs of run 08 (12 threads),
and the early figure from that build's ``early/report.json``. The earlier function figure is the old command
(no ``-j``) run on the clone pinned to 8 cores. In run 10 the function
checks ended after 223 s, so the flow and the early sign-off were the
whole critical path. Global placement used 1.94 cores of 6 on average
(391 s of CPU in 217 s), and the 12-thread run used 2.2, so the flow
gains little from more cores.

Commit 4fca40c then runs the flow's own checks and the early sign-off
side by side after placement (2 and 4 cores). That part alone, on the
placed clone, took::

    step times: ... flow 21 s, flow_checks 155 s, signoff_early 97 s ...

The placement step found nothing to do in 21 s. The two checks took
155 s together, against 261 s one after the other in run 10, so a clean
run should take about 900 s. No full run of 4fca40c was made.

The placed clone held 47,760 instances (``scripts/count_cells.tcl``) and
the early sign-off passed taps, constrained, exceptions and sdc (25,324
timed endpoints). Timing was not run.

Mutant survivor
---------------

The sign-off draw leaves one survivor, number 93: ``clear_counter[3]``
stuck at 1 in the enable of the miss counter's clock gate. The counter
then reloads its own value while the gate should be closed, so no port
changes. A probe bound to every clock-gate cell (``tb/kmtt_gate_probe.sv``)
counts gated clock edges over a 256-cycle idle window at the end of each
run. Put into the sign-off bench, it failed the design check::

    FAIL  design       13 of 14 items passed, 9 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/kmtt_gate_probe.sv:29 bind ICGx1_ASAP7_75t_L

It therefore runs as the own check ``make clock-gates``, which builds the
bench with the probe and passes ``+gate_probe``. On the design all nine
runs pass with 73 gates and 0 edges. On a copy of the RTL with the
mutation (``make clock-gates-fail``) all nine fail::

    ERROR cycle 85964: 256 gated clock edges in an idle window, first at klamath_mtt_tb.dut.u_regs.g_counter[3].u_gate.u_icg.u_gate_probe

``signoff run --only lock,design,bench,mutants -j 2`` then gave 43
caught, 6 hung, 5 proved equivalent, 3 set aside and 1 survivor (93),
within the bars. The sign-off count keeps the survivor because its bench
may not hold the probe.
