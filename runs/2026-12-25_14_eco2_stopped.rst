..
   ==========================================================================
   2026-12-25_14_eco2_stopped.rst : second ECO round, stopped by DRT-1231
   ==========================================================================

Run 14: second ECO round on run 13 (stopped)
============================================

Run 14 is round ``eco2`` of ``flow/eco.mk`` (commit b933443) on run 13's
final database, with sign-off's parasitics of that database, on 15
threads. It was meant for the skew at SS (97.7 ps), the clock-pin slew at
TT (62.7 ps at nine pins) and the setup and hold misses of run 13. It
stopped in the detailed route, so it has no database and no sign-off
figure.

1. The round
------------

The balance step read the tree on sign-off's parasitics and delayed ten
leaves by one BUFx4f each: bank 1's way 3 data macro and nine leaves of
bank 0's check_clk, whose sinks arrived 206.8 to 217.8 ps against a
latest sink of 294.1 ps. It upsized one leaf buffer for slew::

    [INFO FLW-0978] clk before balance: 580 leaf drivers, sinks 196.3 to 294.1 ps at the slow corner
    [INFO FLW-0979] u_bank1/u_data3/u_macro_clkbuf: 1 sinks 196.3 to 196.3 ps, delayed by clkecodly_1
    [INFO FLW-0980] 10 clock leaf drivers delayed
    [INFO FLW-0981] clkbuf_4_2__f_u_bank0\/u_maint\/compute_clk: 10 sinks up to 64.5 ps of slew, BUFx16f_ASAP7_75t_SL
    [INFO RSZ-0032] Inserted 26 hold buffers.
    [INFO FLW-0971] 66 nets changed and are routed again

The setup repair took one threshold swap, and the hold repair went from
-4.4 ps (TNS -10.4 ps) to +5.2 ps in its own session.

2. The stop
-----------

The detailed route left 401 violations after iteration 0 (27 minutes)
and 209 after iteration 1 (29 minutes), 185 of them metal spacing on M2.
Iteration 2 stopped at once::

    [ERROR DRT-1231] Pin u_bank1/b2_entry\[38\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 147 DRT-1231

The pin belongs to a scan-enable net that the round did not change. The
router found no access point for it beside a newly legalized cell whose
neighbour's wires stayed in place. The fix is to destroy the wires of the
nets on such pins as well and to route again, which the ECO script does
not yet do. It was not run in this session.

3. What was not checked
-----------------------

No database was written, so sign-off, the clock check and the own checks
of run 13 stand. The balance step's figures above are the session's own,
with the new buffers' nets not yet extracted.
