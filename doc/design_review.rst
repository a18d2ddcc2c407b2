..
   ==========================================================================
   design_review.rst : review findings, fixes and the tests that show them
   ==========================================================================

Klamath-MTT design review
=========================

The plan was reviewed twice before the RTL: once for ordinary operation,
for limits and mode changes, and for budgets, and once more on the
maintenance rules. Each finding below was worked through the plan as a
concrete failing case. The fix is in ``interface.rst`` and ``plan.rst``.
The last column names the bench run, directed case or flow run that
shows it, and its state at the commit that the README names.

1. First review
---------------

The following table lists the findings of the first review.

=====  ========  ===========================================================  ===========================================================  ======================================================  ============
Id     Severity  Failing case                                                 Fix                                                          Shown by                                                State
=====  ========  ===========================================================  ===========================================================  ======================================================  ============
DR-01  high      Run of pages 0-3 read-write, fill of page 4 read-only:       Extend or promote only when permissions and every other      case ``dr01_perm_change`` (run ``test=directed``)       passes
                 the run grows and a write to page 4 passes                   field equal the run's
DR-02  high      A read merged with a write on a read-only page gets the      Walker faults do not depend on type; each waiter is          case ``dr02_merged_types`` (run ``test=directed``)      passes
                 write's answer                                               checked with its own type
DR-03  high      Misses hold response slots and shared queue entries, so      A miss returns its slot at S3; per-port cap of               run ``test=dr03``: figures printed                      passes
                 hits stop under a burst of slow misses                       ``MQ_DEPTH - 6`` entries
DR-04  high      Old response held by low ``rsp_ready`` leaves after          ``inv_done`` waits for answered entries and for the          run ``test=ordering``: assertion with ``rsp_ready``     passes
                 ``inv_done``                                                 responses queued up to W+3                                   throttled
DR-05  high      A range crossing a 64 KB boundary, or two runs {4} and       One operation per region; every overlapped way is cut        case ``dr05_ranges``; random runs                       passes
                 {5-8} overlapping pages 4-5, is cut only in part
DR-06  high      A lone reset leaves the ring handshake toggles out of        Each side's toggles are reset by its own and the other       runs ``test=reset_core``, ``reset_ring``,               passes
                 step: an access performed twice or unsent                    domain's synchronized reset                                  ``reset_both``
DR-07  medium    The north strip is too dense (70 to 98% local density)       Banks low over a 5.4 um south strip; north strip 40.2 um;    run 29 (release 1.3): 2 of 736 bins over 60%, worst     open
                                                                              edge strips 10 um (plan 5.3); no wire-length improver        60.7%, both bank logic in channels between macros
                                                                                                                                           run 28 (release 1.2): 2 bins over 60%, worst 62.4%
                                                                                                                                           run 25 (release 1.1): 0 of 736 bins over 60%, worst
                                                                                                                                           58.9%, routed and signed off (SIGNOFF PASS)
                                                                                                                                           run 12 (release 1.0): 4 bins over 60%, worst 63.4%
DR-08  medium    The size budget cannot reach 48,000 inside the               Count buffers, tree and taps apart; set ``MQ_DEPTH`` from    run 08: 47,701 placed, 50,750 routed (no fill)          passes
                 ``MQ_DEPTH`` range                                           the first placed count
DR-09  medium    Chains pass 500 flops when ``MQ_DEPTH`` rises after K is     Fix K after ``MQ_DEPTH``; K = 19                             run 08: chains of 315, 316 and 109 flops; scan flush    passes
                 fixed
DR-10  low       Outline sized from the final cell area gives 48%, not 52%    Size the core from the scan netlist plus macros at 52%       run 08: 51.9% on the floorplan; outline frozen          passes
=====  ========  ===========================================================  ===========================================================  ======================================================  ============

Two findings were not taken.

=====  ===================================================  ====================================================================================
Id     Finding                                              Reason
=====  ===================================================  ====================================================================================
DR-11  The size ceiling allows 144,000 synthesized cells    The ceiling is twice the estimate on purpose; the project counts placed instances
DR-12  No sign-off goal on insertion delay and skew         The project's own script measures every flop and macro clock pin at every corner
=====  ===================================================  ====================================================================================

2. Second review
----------------

The second review read the maintenance and reset rules. The following
table lists its cases.

=====  ========  ===========================================================  ===========================================================  ======================================================  ============
Id     Severity  Failing case                                                 Fix                                                          Shown by                                                State
=====  ========  ===========================================================  ===========================================================  ======================================================  ============
DR-13  high      A 64 KB entry with a flipped frame bit is split by an        Every maintenance operation checks the parity of every       case ``parity_corrupt_way`` (run ``test=directed``)     passes
                 invalidation and written back with fresh parity, so later    valid way it reads and removes a bad way before any
                 lookups return the wrong frame                               rule uses it
DR-14  high      A walk sent before ``rst_n`` answers a new miss that         The walker cancels every walk and held fill while            case ``reset_walk`` (run ``test=directed``); Murphi     passes
                 reuses its tag after the reset                               ``rst_n`` is asserted (interface.rst 7.2)                    model ``messages_no_cancel`` fails as expected
DR-15  high      An upset sets a valid bit that an invalidation cleared       Clearing a valid bit without a data write also inverts       case ``parity_valid_upset`` (run ``test=directed``)     passes
                 without rewriting the data word; the parity still matches    vtag bit 0, so the stored tag parity stays correct
=====  ========  ===========================================================  ===========================================================  ======================================================  ============

3. Model check
--------------

The Murphi models of ``model_check.rst`` found two faults in the plan's
rules, fixed in ``plan.rst`` 3.6 and 3.7.

=====  ========  ===========================================================  ===========================================================  ======================================================  ============
Id     Severity  Failing case                                                 Fix                                                          Shown by                                                State
=====  ========  ===========================================================  ===========================================================  ======================================================  ============
DR-16  high      An invalidation taken at W+1 of a fill poisons a leader in   Poison applies to leaders in WALK only; a FILLING leader's   Murphi model ``pipeline``; run ``test=ordering``        passes
                 FILLING, whose answer is then lost                           answer is drained before ``inv_done``
DR-17  high      A miss that joins its group in the cycle the group is        Such a miss starts a new walk                                run ``test=ordering``; the model checks the join rule   passes
                 answered is never answered
=====  ========  ===========================================================  ===========================================================  ======================================================  ============

4. Review of the miss-send and slot change
------------------------------------------

The change that keeps a leader in PRESENTED until ``miss_ready`` takes
its miss, and that counts each port's answered entries for ``req_ready``
(plan 3.3 to 3.7), was reviewed on the RTL of commit a4ca201 with a
throwaway copy that checked slot conservation, the answered-entry count,
the single presented leader and the queue bounds at every edge of the
eleven bench runs. No deadlock, lost slot or lost answer was found. The
following table lists its findings and two later ones on the poison at an
invalidation's start (DR-19, DR-21). Each costs one walk and no value.

=====  ========  ===========================================================  ===========================================================  ======================================================  ============
Id     Severity  Failing case                                                 Fix                                                          Shown by                                                State
=====  ========  ===========================================================  ===========================================================  ======================================================  ============
DR-18  low       Five responses wait with ``rsp_ready`` low and one slot is   Interface 4.3 states that a slot that ``req_ready``          run ``test=answer_slots`` (k + 1 responses before a     stated
                 offered; a fault fill answers a lookup, and a new lookup     already offers when a lookup is answered can go to a new     new lookup, k = 1 to 4)
                 takes the offered slot in the next cycle                     lookup; counting this cycle's answers would put a
                                                                              population count on the ``req_ready`` path
DR-19  low       A range crossing a region boundary, or ``inv_all``, is       In the deferred cycle, poison WALK leaders only              run ``test=miss_send``: misses of both banks taken 1    fixed
                 taken by both engines in one cycle; bank 1's poison comes a  (``poison_deferred``, commit d24dff0)                        to 5 edges after acceptance, three kinds, both ports;
                 cycle later and poisons the presented miss taken in that                                                                  the RTL of a4ca201 fails it with 12 errors
                 cycle, so its page is walked twice while a bank 0 miss
                 taken at the same edge is walked once
DR-20  low       Plan 3.5 said misses are sent in index order, and 3.6 that   Plan 3.5 and 3.6 state the round robin and that only the     reading of ``kmtt_miss_queue``                          fixed
                 a poisoned leader sends its group back to SEND               leader returns to SEND
DR-21  low       A range crossing a region boundary while bank 1's engine     None in the RTL. Interface 5.3 defines the start for each    reading of ``kmtt_inv_queue``; no bench run             stated
                 installs a fill: bank 0 starts at A + 2 and bank 1 some      bank and gives its edge with both engines idle; one start
                 cycles later, so a miss taken between the two starts is      for both banks would need each leader to record the edge of
                 walked once in bank 0 and twice in bank 1                    its miss
=====  ========  ===========================================================  ===========================================================  ======================================================  ============

