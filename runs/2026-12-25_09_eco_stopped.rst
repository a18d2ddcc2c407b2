..
   ==========================================================================
   2026-12-25_09_eco_stopped.rst : first run of the ECO stage, stopped
   ==========================================================================

Run 09: first run of the ECO stage (stopped)
============================================

``make eco`` (``flow/eco.tcl``, commit 6b23ee5) ran on run 08's final
database with 6 threads, beside the sign-off run. It added 15 output
buffers at the ``scan_out`` ports, repaired slew, setup and hold with the
flow's own extracted parasitics, locked the unchanged cells around
legalization and destroyed the wires of the changed nets::

    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    [INFO RSZ-0046] Found 812 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 31 hold buffers.
    [INFO FLW-0971] 1037 nets changed and are routed again

The detailed route of the changed nets did not converge in the time left
and was stopped in its fourth iteration, so no database was written::

    iteration 0: 1,275 violations (33 minutes)
    iteration 1:   558 violations
    iteration 2:   538 violations
    Viol/Layer          M1     M2     M3     V3     V4     V5
    Metal Spacing      176    345      4      0      0      0
    Short                0     13      3      0      0      0

Diagnosis
---------

Two faults of the script are seen. First, the repair read the flow's
parasitics and found 2 setup endpoints where sign-off found 47, so it
must read sign-off's extraction (``parasitics/SS.spef`` and ``FF.spef``
of the sign-off run) to repair what sign-off judges. Second, the metal
spacing markers on M1 and M2 lie where new cells were legalized beside
locked ones: the script sets no cell padding before
``detailed_placement``, while the flow pads every cell by the platform's
detail placement padding. Both go into the next run of the stage.

Not checked: any sign-off figure of the ECO result, since none was
written.
