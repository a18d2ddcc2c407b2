..
   ==========================================================================
   2026-12-24_05_stock_clock_tree.rst : stock clock tree on run 04
   ==========================================================================

Run 05: stock clock tree and hold repair
========================================

The placed database of run 04 (commit 230ebf9, ``MQ_DEPTH`` = 16) went
through the flow's stock clock-tree step (``do-cts``: tree, setup and hold
repair at the slow and fast corners, hold margin 20 ps) on 6 threads, in a
separate work folder. No hook of the project's own was used for the tree.
The step stopped after 13.8 minutes.

The tool's own lines, from ``4_1_cts.log``::

    [INFO CTS-0011]  Clock net "clk" for macros has 83 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1241 sinks.
    [INFO RSZ-0046] Found 7791 endpoints with hold violations.
        final |       4 |    9855 |            0 |    +6.5% | -404.548 | -72783.000 | u_regs/g_counter[1].value[22]$_SDFF_PN0_/SI
    [INFO RSZ-0032] Inserted 9855 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
---------

The worst hold endpoints are scan inputs (``SI``) of registers behind
clock gates. The flow's SDC leaves ``scan_en`` free, so every shift path
is timed for hold in the functional clock, and a chain that runs from an
ungated register into a gated bank of 32 counter flops sees the gated
branch's extra insertion delay as hold. The stock builder puts the macro
clock pins and the gate inputs on separate trees (83 and 1,241 sinks)
and balances the 73 gated branches coarsely, so the skew between a chain's
neighbours reaches about 400 ps. Hold repair then spends its 9,855 buffer
limit without closing.

Next step
---------

The planned tree of the specification: macro clock pins hung on the
register tree after the build, gated branches balanced against free ones,
clock wires on M5 with a BUFx12 trunk from the south edge, and scan chains
ordered so that a chain does not alternate between gated and free
branches. Hold repair is judged again after that tree.

Not checked: setup after the tree, routing. The run was stopped by the
tool, so no later stage exists.
