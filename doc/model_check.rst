..
   ==========================================================================
   model_check.rst : Murphi models of the ordering and replay rules
   ==========================================================================

Klamath-MTT model check
=======================

The ordering and replay rules of the block are checked with two explicit-state
Murphi models before the RTL of the miss queue, fill input, invalidation queue
and maintenance engine is written. ``make model`` generates each verifier with
rumur, compiles it with ``cc -O2 -mcx16``, runs it with four threads and fails
on any error or on a run over 300 s. It runs outside CI.

1. Models
---------

1.1 Messages
~~~~~~~~~~~~

``model/murphi/kmtt_messages.m`` holds the messages between the block and its
environment, with the block's internal steps made atomic. The environment is a
page table, two requesters, a walker, one page-table change followed by one
invalidation, and one core reset. A response for a lookup that is not
outstanding, an ``inv_done`` without an invalidation, and a fill that answers a
miss sent before the reset are errors. The constant ``WALKER_CANCELS`` selects
the walker of section 7.2 of the interface specification, which cancels its
walks while ``rst_n`` is asserted, or a walker that keeps them.

1.2 Pipeline
~~~~~~~~~~~~

``model/murphi/kmtt_pipeline.m`` is one bank, cycle by cycle, with one set.
One rule is the clock edge. It updates every table from the values held at the
start of the cycle: skid buffer, response-slot counter, the S1 to S3 delay
line shared by lookups and answer tokens, the response queue, the set, the
miss queue with the states FREE, SEND, WALK, FILLING, ANSWERED and DELIVERING,
the registered miss output, the fill input, the maintenance engine (read at R,
write at W = R+3), the ``fdone`` countdown to W+4 and the invalidation queue
with its two-step drain. ``rsp_ready`` and ``miss_ready`` are free inputs in
every cycle. The constant ``JOIN_BYPASS`` selects the rule of section 4.2.

1.3 Sizes
~~~~~~~~~

Both models use the smallest size at which requests meet.

====================  ==================  ==================
Item                  Messages            Pipeline
====================  ==================  ==================
Domains               1                   1
Pages, one region     2                   2
Lookups in flight     2                   2
Miss-queue entries    2                   2
Walks in the walker   2                   2 (one per tag)
Response slots        --                  2 (run also at 1)
Invalidations         1 (1 or 2 pages)    1 (1 or 2 pages)
Core resets           1                   0
====================  ==================  ==================

Fields of idle records are undefined. The page table starts with each page
mapped to F0 or unmapped and changes once to F1 or unmapped.

1.4 Checks
~~~~~~~~~~

The following checks are made in both models where they apply.

==========================  ==============================================================
Check                       Form
==========================  ==============================================================
Stale translation           A response whose frame differs from the page table, for a page
                            whose invalidation has pulsed ``inv_done``, is an error
One response per lookup     A response for a lookup that is not waiting is an error; from
                            every state a state with no lookup outstanding is reachable
One fill per miss           A fill that matches no outstanding walk, or a walk sent before
                            the reset, is an error; the walker holds one walk per tag
One walk per page           Two live leaders of one page are an error; a lookup that read
                            before an install's write and then leads a new walk is an error
Ownership                   Each lookup is held in exactly one place; the response slots
                            are conserved; a DELIVERING entry has its token in flight; a
                            group member waits on a live leader of its page
Deadlock                    No state without an enabled rule; the liveness property above
==========================  ==============================================================

2. Results
----------

The following runs are made by ``make model`` on a shared 15-core machine
with four threads. A variant is the model with one constant changed by sed.
A failing run stops at its first error, so its state count changes with the
threads' timing from run to run.

===================  =========================  ===========  =====  ===================================
Run                  Variant                    States       Time   Result
===================  =========================  ===========  =====  ===================================
messages             --                         297,252      4 s    No error
messages_no_cancel   WALKER_CANCELS false       75,563       1 s    Fails as expected: old fill answers
                                                                    a later miss
pipeline             --                         1,067,454    51 s   No error
pipeline_one_slot    NSLOT 1                    507,826      24 s   No error
pipeline_no_bypass   JOIN_BYPASS false          25,747       0 s    Fails as expected: member waits on
                                                                    an answered leader
===================  =========================  ===========  =====  ===================================

Each check was seen to fail once on a variant made by hand. These runs are
not part of ``make model``.

=======================================================  ==========  ===========================================
Variant                                                  States      Error
=======================================================  ==========  ===========================================
Messages: no drain marks at the invalidation             54,395      Stale translation
Messages: no cancel, fill-epoch error removed            464,196     Stale translation after ``inv_done``
Pipeline: ``fdone`` at W+1                               115,278     Page walked twice for one fill
Pipeline: response-queue drain skipped                   440,314     Stale translation
Pipeline: ``fdone`` at W+2 and at W+3                    462,626     No error (margin of the W+4 rule)
Pipeline: ``iop_done`` at W+2                            473,092     No error
=======================================================  ==========  ===========================================

3. Rules found
--------------

The models showed the following rules, which the specification must state.

#. The walker cancels its walks on ``rst_n`` (interface section 7.2) is
   needed. Without it a fill of a walk sent before the reset matches a later
   miss of the same page, because tags are used again, and answers it. When
   the page was invalidated before the reset, that lookup receives the removed
   translation after ``inv_done``.
#. A miss that reaches the miss queue in the cycle in which its group is
   answered is answered with the group. Without this bypass a lookup whose
   miss arrives in the cycle that a fault fill answers the group joins an
   answered group. It is never answered, and its leader's tag can be given to
   another page. The same race exists for ``fdone``, but a lookup that reads
   after W hits. With the bypass, ``fdone`` at W+2 still passes and W+1 fails,
   so W+4 has two cycles of margin.
#. The miss queue accepts a fault answer from the fill input and an ``fdone``
   of another group in the same cycle. With one answer port the first model
   lost an answer.
#. A poison can meet a leader in FILLING. The engine is free after W, so an
   invalidation can be taken at W+1 while the filled leader stays in FILLING
   until ``fdone`` at W+4. Poison is applied to leaders in WALK only. A
   FILLING leader is answered at W+4, before the invalidation's write at its
   own W, and that answer is drained before ``inv_done``. The plan's sentence
   that a poison can only meet a leader in WALK is wrong.
#. The response-queue occupancy is read in the cycle after the last
   snapshotted miss-queue entry is freed. Read in the same cycle, it misses the
   answer being written and ``inv_done`` passes a removed translation.
#. A leader in SEND is not poisoned. Its walk has not started, and the walker
   reads the page table after it takes the miss.

4. Decisions
------------

The documents do not state the following. The models take them as written
here.

- The environment changes the page table before it sends the invalidation,
  and the walker reads the page table after it takes the miss.
- The engine takes an operation (``fop_take``, ``iop_take``) in its read slot
  R and is free from W+1. ``fdone`` and ``iop_done`` are countdowns from W.
- The fill input frees at ``fop_take``. A fill is decoded in the cycle after
  it is taken, and a fault is answered in that cycle.
- The arbitration between a lookup and a maintenance read, and the engine's
  choice between a fill and an invalidation offered together, are free in
  the model. This covers the 4-cycle rule of the arbiter.
- An answer token is issued before a lookup of the skid buffer when a slot is
  free. The lowest answered index goes first. A new entry takes the lowest
  free index, so tags are used again.
- ``req_ready`` is registered: a free slot beyond the answered entries and
  room in the skid buffer, after the cycle's events.
- An entry freed in the cycle of the miss-queue snapshot is not in the
  snapshot.
- In the message model a core reset discards every lookup, answer and
  invalidation at once. The environment treats its outstanding lookups as
  lost and sends an accepted invalidation again.
- A fill that matches no outstanding walk is an error in the models. The
  specification discards it, and a correct walker never sends one.

5. Not modelled
---------------

Neither model is cut for time. They leave out the second bank and port (two
misses in one cycle), ways, promotion, splits, parity and scrub (the set is a
map from page to frame), ``inv_all``, ranges that cross a region, the queue of
eight invalidations, the miss-queue credit limit of ``MQ_DEPTH`` - 6, the
register ring, permission faults, and domains. The pipeline model has no
reset; the message model covers it.

6. Bench cases
--------------

Each counterexample above is a directed bench case. Edge E0 is the acceptance
of the first lookup A.

=====  =====================================================================================
Case   Sequence
=====  =====================================================================================
1      Walker that does not cancel on reset. A misses on page P, the walker takes the miss
       and reads frame F0. P is unmapped and invalidated, and ``inv_done`` pulses. ``rst_n``
       is asserted for the minimum length while the walker keeps the walk. After the sweep,
       B misses on P and is sent with the same ``miss_tag``. The walker returns the old fill.
       Expected with the walker of section 7.2: the old fill never comes and B gets fault 2.
2      P unmapped. A accepted at E0, reads in cycle 1, miss at E4, ``miss_tag`` taken at E5.
       B, same page, accepted at E3, reads in cycle 4. The walker returns fault at E6; the
       fill is decoded and answered at E7, the edge at which B's miss reaches the queue.
       Expected: A and B both answered with fault 2, one miss sent. Sweep B's acceptance
       from E-2 to E8 and the walker delay from 1 to 4 cycles.
3      A misses on P, its fill is taken at E6 and by the engine at R (cycle ending E8), W at
       E11. P is remapped and its invalidation queued at E7, taken at E12 (W+1) with the
       leader in FILLING. A's answer is written at E15 (W+4); ``rsp_ready`` low for 50
       cycles. Expected: A answered with the old frame before ``inv_done``, no second walk,
       a lookup accepted after ``inv_done`` misses.
4      As case 3 with the answer token reaching S4 in the cycle that the miss-queue drain
       would end. ``rsp_ready`` low. Expected: ``inv_done`` waits until A's response leaves.
5      A misses on page P0 (mapped) and B on P1 (unmapped). The fill of P0 is installed at W;
       the fault fill of P1 is decoded at W+4, the cycle of P0's ``fdone``. Expected: both
       answered.
=====  =====================================================================================
