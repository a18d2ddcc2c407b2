..
   ==========================================================================
   plan.rst : microarchitecture, floorplan and clocking
   ==========================================================================

Klamath-MTT design plan
=======================

Klamath-MTT is the leaf translation cache of one port of a 400G RDMA NIC.
Two lookup ports translate virtual addresses of a domain into physical
addresses through a 4-way, 512-set cache held in ten SRAM macros, closed in
ASAP7 at 900 MHz. This plan gives the units, their pipeline and the
signals between them, the floorplan and the clocking. The ports, formats
and ordering rules that a user sees are in ``interface.rst``.

1. Block overview
-----------------

The cache is split into two banks by VA[16]. Each bank has one 256x128 tag
macro and four 256x64 data macros, one per way. The macros have one port,
so lookups and maintenance share it through the bank arbiter.

The following table lists the units. Every module but the top carries the
prefix ``kmtt_``.

==================  ==========  ========================================================
Module              Instances   Work
==================  ==========  ========================================================
klamath_mtt         1           Top: wiring, reset synchronizers, counter events
kmtt_port_in        2           Skid buffer of two, issue, slot and miss-queue credits
kmtt_bank           2           Macros, bank arbiter, lookup read path, maintenance engine
kmtt_bank_arb       2           Gives the macro port to rx, tx or maintenance each cycle
kmtt_maint          2           Read-modify-write engine: reset sweep, fill, split, scrub
kmtt_promoter       2           Install decision for a fill (no change, extend, new run)
kmtt_splitter       2           Cut decision for an invalidated range
kmtt_port_out       2           Answer tokens, merge, response queue of six
kmtt_miss_queue     1           Waiting lookups, walk tags, answers, poison
kmtt_fill_in        1           Decodes and holds one fill, routes it to its bank
kmtt_inv_queue      1           Eight invalidations in order, poison, completion
kmtt_regs           1           Registers and counters, core side of the ring handshake
kmtt_ring_node      1           Ring pass-through, ring side of the handshake
kmtt_sram_256x64    8           Data macro wrapper (fakeram_256x64)
kmtt_sram_256x128   2           Tag macro wrapper (fakeram_256x128)
kmtt_clock_gate     several     Integrated clock gate with test enable
kmtt_sync_2ff       several     Two-flop synchronizer
kmtt_reset_sync     4           Reset synchronizer with test bypass
==================  ==========  ========================================================

Shared types and widths are in ``kmtt_pkg``.

2. Lookup pipeline
------------------

Edge E0 accepts a request into the port's skid buffer. An uncontended hit
runs through four stages.

=====  ======  ==============================================================  ===========
Stage  Ends    Work                                                            Register
=====  ======  ==============================================================  ===========
S1     E1      Bank arbitration; set address to the bank's five macros         macro inputs, ``s1``
S2     E2      Macro read, tag compare, range match, way select                ``b2``
S3     E3      Parity check, PA add, permission check, hit or miss             ``b3``
S4     E4      Crossbar to the port, merge with answers, response queue head   ``o4``
=====  ======  ==============================================================  ===========

The consumer takes the response at E5, so the latency is 5 cycles, one
under the limit. The spare cycle is kept for the floorplan.

2.1 Budgets at SS
~~~~~~~~~~~~~~~~~

The cycle is 1,111 ps. Setup uncertainty takes 33.4 ps and the 5% derates
about 50 ps on a full path. S2 is the longest stage: the macro's 218 ps
clock-to-output (240 ps with its 10% derate), a 32-bit compare (about
120 ps), a 4-bit range compare and a 4-way select of 96 bits (about
200 ps), and the wire across the bank (about 150 ps). That leaves about
250 ps. S3 holds a 40-bit incrementer and the parity trees (about 350 ps).

3. Unit interfaces
------------------

Signals between units use the names below. ``lookup`` is the packed type
``kmtt_pkg::lookup_t`` = ``{va[47:0], dom[7:0], typ[1:0], tag[7:0]}``
(66 bits). Every unit runs on ``clk`` with the synchronous active-low reset
``core_rst_n``, except the ring side.

3.1 Port input to bank
~~~~~~~~~~~~~~~~~~~~~~

Each port input presents its oldest waiting lookup to the bank named by
VA[16]. The bank's arbiter grants it in the same cycle.

===================  ====  ======  =========================================================
Signal (per port)    From  Width   Meaning
===================  ====  ======  =========================================================
iss_valid            port  1       A lookup waits for its bank
iss_bank             port  1       VA[16] of the lookup
iss_lookup           port  66      The lookup
iss_grant            bank  1       The bank takes it this cycle (from the bank of iss_bank)
===================  ====  ======  =========================================================

3.2 Bank result
~~~~~~~~~~~~~~~

Each bank presents one result a cycle from its ``b3`` register.

===============  ======  =================================================================
Signal           Width   Meaning
===============  ======  =================================================================
res_valid        1       A lookup finished S3
res_port         1       0 receive, 1 transmit
res_hit          1       A valid way with good parity covers the page (fault 0 or 1)
res_lookup       66      The lookup
res_pa           52      Physical address (0 on fault)
res_perm         4       Permissions
res_fault        2       0 or 1 (hits only)
===============  ======  =================================================================

A hit goes to its port's output. A miss goes to the miss queue. Because a
port issues at most one lookup a cycle, each port gets at most one result
a cycle from the two banks together.

3.3 Credits
~~~~~~~~~~~

Each port input keeps two counters. The response slot counter starts at 6.
It falls when a lookup is accepted or an answer token is issued, and rises
when a response leaves the port or a result of the port misses at S3. The
miss-queue counter ``held`` counts the port's lookups accepted and not yet
finished: it rises at acceptance, and falls when a result of the port hits
at S3 or the miss queue frees an entry of the port. A port is ready when,
after this cycle's events, it has more free slots than answered entries of
the port that wait for one, its ``held`` is below ``MQ_DEPTH - 6``, the two
``held`` counts together are at most ``MQ_DEPTH - 2``, its skid buffer has
room and the cache is ready. The miss queue counts each port's answered
entries without a slot in a register (``ans_count``), because a fill can
answer several lookups of a port at once and only one of them is on offer.
The count is registered, so an entry answered in a cycle claims its slot
in the ready computed in the next cycle.

3.4 Answers
~~~~~~~~~~~

The miss queue offers each port its oldest answered entry. The port input
issues an answer token in place of a lookup, taking a response slot. The
token runs through a three-stage delay line in the port output, so that it
reaches S4 in a cycle that no lookup of the port uses. At S4 the port output
reads the entry's answer from the miss queue by index, writes it to the
response queue, and the miss queue frees the entry.

=======================  ==========  ==============================================================
Signal (per port)        From        Meaning
=======================  ==========  ==============================================================
ans_valid, ans_index     miss queue  An answered entry of the port waits for a slot
ans_count                miss queue  Answered entries of the port without a slot
ans_take                 port in     The token is issued this cycle; the entry is marked delivering
tok_valid, tok_index     port in     Into the port output's delay line (same cycle as ans_take)
rd_index, rd_answer      port out    Read at S4: {pa, perm, fault, tag}
free_valid, free_index   port out    The entry's answer was written at S4; the entry is freed
=======================  ==========  ==============================================================

3.5 Miss queue entries
~~~~~~~~~~~~~~~~~~~~~~

Each entry holds one waiting lookup: port, lookup, the index of the group
leader (the entry whose tag was sent), a poison bit on leaders, and the
answer. An entry moves through these states.

===========  ===============================================================
State        Meaning
===========  ===============================================================
FREE         Empty
SEND         Leader whose miss is not yet in the miss output register
PRESENTED    Leader whose miss is on the miss pins and not yet taken
WALK         Leader whose miss was taken; or a member of a group waiting on it
FILLING      The group's fill was taken by the maintenance engine
ANSWERED     Answer held, waiting for a response slot
DELIVERING   Token issued, answer read at S4
===========  ===============================================================

A result that misses compares its {dom, page} with every leader in SEND,
PRESENTED, WALK or FILLING. On a match it joins that group. Otherwise it
becomes a new leader in SEND. Two misses can arrive in one cycle, one from
each bank; they are for different pages. Misses are loaded into the miss
output register one a cycle, round robin over the leaders in SEND from the
entry after the one loaded last, with ``miss_tag`` = leader index. The leader stays in PRESENTED until
``miss_ready`` takes the miss, and only then moves to WALK.

3.6 Fill path
~~~~~~~~~~~~~

The fill input takes one fill and reads the leader named by its tag. It
discards the fill when that entry is not a leader in WALK of the same
domain and page. A poisoned leader goes back to SEND, the members of its
group stay in WALK, and the fill is discarded. A fault fill is answered at once. A translation fill is
offered to the maintenance engine of its bank; the leader moves to FILLING
when the engine takes it, and the engine signals ``fdone`` at W+4.

=====================  ===========  =====================================================
Signal                 From         Meaning
=====================  ===========  =====================================================
fop_valid, fop_*       fill in      Fill offered to bank page[4]: tag, dom, page, frame, perm
fop_take               bank         The engine starts the fill this cycle
fdone                  bank         The fill's write was at W, this is W+4
ans_set_valid, \*_tag  fill in      Answer the group: fault, frame, perm
rewalk_valid, \*_tag   fill in      Poisoned group goes back to SEND
filling_valid, \*_tag  fill in      Leader to FILLING (same cycle as fop_take)
=====================  ===========  =====================================================

The fill input withdraws its offer when the leader becomes poisoned before
the engine takes it. Poison applies to leaders in WALK, and to the leader
in PRESENTED whose miss is taken in the cycle of the poison. A leader in
FILLING is not poisoned: its install was written before the invalidation
reads the set, and its answer is drained before ``inv_done``. A leader in
SEND, or in PRESENTED with its miss not taken, is not poisoned either,
because its walk has not started and the walker reads the page table after
it takes the miss.

A miss that reaches the miss queue in the cycle in which its group is
answered does not join the closing group: it starts a new walk, so that it
is never left in a group that has been answered. For a translation fill
this cannot happen, since a lookup that reads the set after the install's
write hits. The miss queue takes a fault answer and an ``fdone`` answer in
the same cycle.

3.7 Invalidation path
~~~~~~~~~~~~~~~~~~~~~

The invalidation queue turns each invalidation into one operation per
region it touches (two when the range crosses a region boundary, one per
bank for ``inv_all``) and offers them to the engines.

=====================  ===========  =======================================================
Signal (per bank)      From         Meaning
=====================  ===========  =======================================================
iop_valid, iop_*       inv queue    dom, all, region (page[35:4]), lo, hi (page offsets)
iop_take               bank         The engine starts the operation; poison is applied now
iop_done               bank         W+3 of the operation's last write
poison_*               inv queue    dom, all, region, lo, hi to the miss queue at iop_take
poison_deferred        inv queue    Bank 1's poison, one cycle after both engines took
=====================  ===========  =======================================================

The miss queue takes one poison a cycle. When both engines take in the
same cycle, bank 1's poison is applied in the next cycle with
``poison_deferred`` set, and then reaches the leaders in WALK only. These
include every miss taken by the start, and a miss taken in the deferred
cycle was taken after it.

When every operation of the invalidation is done, the queue snapshots the
miss-queue entries in ANSWERED or DELIVERING and waits until each of them
has been freed. In the cycle after the last of them is freed, it snapshots
the occupancy of both response queues and waits until that many responses
have left each port. It then pulses
``inv_done`` and takes the next invalidation.

3.8 Maintenance engine
~~~~~~~~~~~~~~~~~~~~~~

Each bank's engine runs one operation at a time. It reads the set's five
macros at cycle R, captures and checks them at R+1, computes at R+2 and
writes the tag macro and at most two data macros at W = R+3. The arbiter
gives the engine its read slot (it wins after 4 waiting cycles) and always
its write slot. After reset the engine writes 256 empty rows first.

===============  ===================================================================
Operation        Work
===============  ===================================================================
sweep            After reset: write zero to all five macros at each set
fill             Promoter decision; a conflicting fill first runs a split of its page
split            Splitter decision for one set (range or whole domain)
inv_all          Split of the whole domain at every set, 256 operations
scrub            Parity check of one set; removes bad ways
===============  ===================================================================

At R+1 the engine checks the parity of every valid way and treats a bad way
as invalid. Its removal is written at W with the operation's other changes.

3.9 Ring handshake
~~~~~~~~~~~~~~~~~~

The ring node holds the request (write, address, data) in ring-domain
registers and toggles ``req_toggle``. The core side sees the toggle through
``kmtt_sync_2ff``, performs the access in one cycle, holds the read data
and status in core-domain registers and toggles ``ack_toggle``. The ring
side sees it through ``kmtt_sync_2ff`` and sends the response. Data are
stable for the whole handshake. Each side's toggle and synchronizer flops
are reset by its own reset and by the other domain's reset, synchronized
into its own domain, so that a lone reset never leaves the two toggles out
of step.

4. Clocks, resets and test
--------------------------

4.1 Clocks
~~~~~~~~~~

``clk`` clocks every core flop and all ten macros. ``ring_clk`` clocks the
ring side of the node. Only the ring handshake and the resets cross between
them. Clock gates (``kmtt_clock_gate``, an ICG with ``scan_en`` as test
enable) gate the miss-queue entries, the invalidation queue, the ``b2`` and
``b3`` stages, the response queues and the counters.

4.2 Resets
~~~~~~~~~~

Every flop has a synchronous reset or none. ``kmtt_reset_sync`` gives each
domain its reset from two flops; in test mode the raw reset passes through.
The macros have no reset: the sweep clears them.

4.3 Scan
~~~~~~~~

Every flop becomes an ASAP7 scan flop (SDFH, output QN, so chains invert).
The flow swaps them and stitches 18 core chains and one ring chain by
placement, each within one clock domain, at most 500 flops each. No
lockup latches are needed. Macro chip enables are low while ``scan_en`` is
high.

4.4 Clock tree
~~~~~~~~~~~~~~

``clk`` enters at the south pin (x = 105.7 um). The tree builder grows an
H-tree from the core centre with a BUFx24 at its root, one tree for the
free registers and one for the 73 clock gates. Each gate drives a subtree
of its own. The ten macro clock pins are taken off the tree before the
build and each is hung on the register tree through a BUFx12f beside the
pin, 20 ps ahead of the registers' median arrival. ``ring_clk`` has its
own small tree from the same edge.

Clock nets are routed on M4 to M7. M5 to M7 alone overflowed in run 08,
since the supply via stacks close M6 every 21.6 um. Trunk nets, which
drive only buffers and gates, carry a non-default rule of double spacing
at the minimum width (``kmtt_clock_trunk``). The kit's width tables allow
no double width on M4 to M7. Leaf nets use the default rule.

The following table gives the layer RC of the platform and the estimate
that the tree is built and checked with.

=========================  ==============  ===============
Layer                      R (ohm/um)      C (fF/um)
=========================  ==============  ===============
M4                         20.3            0.189
M5                         19.3            0.172
M6                         11.9            0.176
M7                         12.5            0.147
Platform clock default     51.4            0.145
Clock estimate             24.4            0.227
=========================  ==============  ===============

On run 08's tree, the routed clock nets (OpenRCX) had 1.33 to 1.55 times
the wire delay of the M4 layer RC, from detours round the macros, vias and
pin access on M2 and M3. The clock estimate is therefore M4 with 1.2 times
its resistance and 1.2 times its capacitance. The macro-long leaf nets of
run 08 (up to 87 ps of routed wire delay against 34 ps estimated) are
avoided by construction, since every gate sits at its loads.

4.4.1 Buffer sizes
^^^^^^^^^^^^^^^^^^

After the build, each clock buffer is sized by the estimated capacitance
of the net that it drives at SS. The following table gives the rule and
the Liberty figures of the LVT cells at SS and an input slew of 40 ps.

==========  ===========  ==========================  ==========================
Cell        Load (fF)    Delay at 20 / 40 / 60 fF    Output slew at 20 / 40 fF
==========  ===========  ==========================  ==========================
BUFx12f     up to 40     32.2 / 41.4 / 50.4 ps       27.2 / 47.7 ps
BUFx16f     40 to 80     33.7 / 41.1 / 48.1 ps       24.1 / 40.2 ps
BUFx24      over 80      37.9 / 42.8 / 48.3 ps       25.0 / 35.5 ps
BUFx4f      delay only   49.5 ps at 20 fF            62.8 ps
==========  ===========  ==========================  ==========================

BUFx12f is as fast as BUFx16f up to 40 fF and faster below, with half the
area of BUFx24. Every clock buffer and clock gate is SLVT. With LVT cells
the free registers' median alone was 331.6 ps at SS on the run 10
placement, which left no room for the balance under the 350 ps cap. The
tree is under 2% of the cells, well inside the 25% SLVT limit. BUFx4f serves only as a delay cell ahead of an early gate
or macro buffer (about 25 ps at a single load).

4.4.2 Clock gates
^^^^^^^^^^^^^^^^^

Placement leaves a gate near its enable logic, up to 50 um from its
registers (``u_bank0/u_maint/u_cg_check`` at x = 101.3 um with its loads'
centroid at x = 54.4 um on run 08's placement). Ahead of the build, each
gate moves onto the register nearest to the centroid of its loads, which
is always a legal spot outside the macros, and is legalized there. The
builder then grows the gated subtree from the centre of the loads.

Gates are not cloned. A clone adds a latch that the synthesis netlist does
not have, and the equivalence and structure checks were not run on a
cloned database. The gates of a bank (``b2``, ``b3``, ``check``,
``compute``) drive registers on both sides of the tag macro, so a clone
per channel would shorten their subtrees. This is left open.

4.4.3 Balance
^^^^^^^^^^^^^

The builder balances the gated subtrees against the free registers
coarsely, from its own estimate of each subtree. A leaf net whose sinks
lie more than 40 um from its driver first gives those sinks a BUFx12f of
their own at their centre, fed from the net that feeds the leaf's driver,
so that they keep their number of stages. This serves the miss queue's
answer gates, whose registers spread from x = 30 to 169 um along the north
strip. Each gate and each macro buffer is then moved onto the tree net
whose arrival clocks its sinks at the free registers' median at SS, the
macros 20 ps ahead. A gate's move stays within 25 um of the new net's
driver and a macro buffer's within 50 um. A move adds at most two loads to
any one net and is followed by a new sizing of the buffers. A unit that
stays more than 15 ps early gets a BUFx4f (about 25 ps) ahead of it.

The macro lead is 20 ps rather than the 40 ps first planned, because the
free registers alone spread over about 60 ps at SS. With a lead of 30 ps
the macros came to 238.5 to 307.0 ps against registers up to 328.5 ps, a
skew of 90 ps at SS (run 11's tree before routing). The median is taken
again in every pass, since moving the gates shifts it.

The scan chains are reordered by clock leaf after the balance. The first
and the last flop of each chain are taken from the flops whose clock
arrives within 12 ps of the chain's mean, since sign-off judges the port
skew at the chain ends against 5% of the period (55.6 ps).

4.4.4 Slew and insertion budget
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The clock slew target is 80 ps at SS at every pin of the tree. By the
Liberty, a buffer's output slew at TT is 0.70 times that at SS (BUFx12f,
19.1 against 27.2 ps at 20 fF), so 80 ps at SS gives at most 56 ps at TT,
within the 60 ps limit at every clock pin. The ratio holds only where the
cell sets the slew. On a long leaf net the wire sets it, and the ratio
rose to 0.93 (78.8 ps at SS, 73.6 ps at TT on a 72 um leaf net), hence
the split of long leaf nets.

The following table gives the insertion budget by level at SS, with the
clock estimate above.

================================================  ===========================  ==========
Level                                             Cells                        SS (ps)
================================================  ===========================  ==========
Clock pin to the tree root (35 um, pin driver)    none                         45
Root to the core centre                           BUFx24 root, one BUFx12f     50
H-tree, three levels at 20 to 40 um               BUFx12f or BUFx16f           120
Leaf buffer, or gate with its first buffer        BUFx12f, or ICGx1 + BUFx12f  60
Leaf net to the clock pin                         none                         30
Balance margin above the median                   delay buffers, moves         40
Total                                                                          345
================================================  ===========================  ==========

A gated branch takes the place of one H-tree level with its gate (about
30 ps) and one subtree level. The macros' taps end 20 ps below the
median. The levels above were budgeted with LVT cells, and the SLVT tree
comes in under them.

Skew is budgeted as follows. Register clock pins stay within 30 ps of the
median: 10 ps of balance tolerance per unit and 20 ps of spread inside a
subtree. The macros sit 20 ps ahead of the median, within the registers'
spread, so the spread over all clock pins stays inside the registers'
60 ps and the limit of 80 ps.

On run 11's clock-tree database, with the estimate above, the tree
measured 248.8 to 330.1 ps at SS (mean 291.0 ps), 66.5 ps of skew at TT
and 63.5 ps at FF. The registers alone spread 66.4 ps at SS, over their
60 ps budget, so the skew at SS came to 81.3 ps against the limit of
80 ps.

4.4.5 Repair on the routed tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The routed tree of run 12 measured 196.0 to 343.1 ps at SS, a skew of
147.1 ps. The mean fell by about 40 ps against the estimate, since the
routed clock wires are faster than M4 with 1.2 times its RC. One net of
bank 0's check_clk rose by about 100 ps: it runs 183 um to 16 leaf
buffers and delays them by 106 to 133 ps, where the estimate, which
follows a Steiner tree without vias, gave a fraction of that. The ECO
stage therefore repairs the tree on sign-off's parasitics of the routed
database, in two clock rounds, and then repairs the data paths in a third
round on the routed tree. The first round gives every clock net whose
routed wire delays a load by more than 25 ps, or leaves it more than
70 ps of slew at SS, a BUFx12f at the centre of those loads. The second
round gives each leaf driver whose sinks all arrive more than 76 ps
before the latest sink a BUFx4f (about 29 ps at SS) ahead of it, where
its latest sink then stays 3 ps below the latest of the tree. A leaf
whose sinks see more than 55 ps of slew at SS gets a BUFx12f at the
centre of its sinks where they lie over 15 um from it, else the next
larger size; a larger driver alone took one such leaf from 62.7 to
62.5 ps at TT (run 15), since the slew is the 33 um wire's. Run 13 (the
first round) measured 196.3 to 294.1 ps at SS, 97.7 ps of skew at SS,
75.4 ps at TT and 63.9 ps at FF. Run 16 (the second round) measured
216.0 to 294.0 ps at SS, 78.1 ps of skew at SS, 61.8 ps at TT and
54.2 ps at FF, and 51.3 ps of clock-pin slew at TT.

Up to run 21 the first two rounds also repaired slew, setup and hold in
the same session as their clock edits. The repair then timed the new and
reconnected clock nets without their wires, which it has no parasitics
for until they are routed and extracted: in run 20 a leaf split for slew
reached its flops 29.5 ps later at FF than the repair saw, and one hold
endpoint missed by 2.3 ps. The clock rounds now change only clock nets,
each is routed and extracted by sign-off before the next, and the third
round (``eco3``) repairs slew, setup and hold on a tree whose every net
carries sign-off's parasitics. A data net that the repair reconnects
keeps the SPEF wire of the pins that it lost, and a new net has none, so
after each repair step those nets get a Steiner estimate of their wire
and the hold repair is repeated on the estimates (run 23: a slew buffer
took the far load of a scan flop's net, the net kept 22.4 fF of old wire
in the session, and the path that the hold repair read at +45.7 ps
signed off at -0.2 ps).

The repair on the routed tree is a correction. A later build moves it
into the clock stage: balance the leaves on wires routed like the
router's (layer, vias, detours), or split long leaf nets at the tree
step, so that the routed tree meets 80 ps without the ECO rounds.

5. Floorplan
------------

5.1 Outline
~~~~~~~~~~~

The core is a 1.6:1 rectangle at 52% starting utilization: the scan
netlist's cell area plus 8,427 um2 of macros over the core area.

5.2 Macros
~~~~~~~~~~

Bank 0 is in the west half and bank 1 in the east half, mirrored about the
vertical centre line, each 84 um tall and placed low, over the south strip.
Each bank has a stack of two data macros (ways 0 and 1, pins facing east),
channel C1, the tag macro (pins west), channel C2 and a stack of two data
macros (ways 2 and 3, pins west). C1 holds the tag compare of all ways and
the select of ways 0 and 1.

5.3 Logic and pins
~~~~~~~~~~~~~~~~~~

The receive port stages are on the west edge and the transmit port stages
on the east edge. The miss queue, invalidation queue and fill input are in
the north strip. The maintenance engines sit in their bank's channels. The
ring node, registers and clock entry are in the south strip. Local density
stays under 60% at placement.

The strips and channels have the following widths in the frozen core of
207.144 x 129.600 um.

==============  ========  ===========================================================
Region          Size      Contents
==============  ========  ===========================================================
South strip     5.4 um    ring node, registers, clock entry, scan ports
West strip      10.0 um   receive port stages
East strip      10.0 um   transmit port stages
C1              17.0 um   tag compare, select of ways 0 and 1, maintenance engine
C2              10.0 um   select of ways 2 and 3, maintenance engine
Middle gap      32.8 um   bank result registers, overflow of the north strip
North strip     40.2 um   miss queue, invalidation queue, fill input
==============  ========  ===========================================================

The first full run (run 08) had a 12 um south strip and 14 um edge
strips. The north strip was then 33.6 um tall and held about 2,430 um2 of
cells after global placement, 14,700 of the miss queue's 16,700 cells
among them. It carried all the routing congestion and the worst setup
path, while the south strip and the edge strips beside the banks held
cells on 11% and 19% of their area. The banks therefore moved 6.6 um lower and 4 um further out, which
made the north strip 20% taller and the middle gap 6 um wider, and C1 took
1 um of the gain for its maintenance engine.

5.4 Power
~~~~~~~~~

M1 and M2 rails, M5, M6 and M7 straps with a macro grid over the macros'
M4 pins, and a dense M8 and M9 mesh over the whole block with block pins on
M9. Signals use M1 to M7. Section 5.5 derives the grid.

5.5 Power and IR drop
~~~~~~~~~~~~~~~~~~~~~

Power is taken on the final netlist with extracted parasitics, at the
typical corner, in the ``func`` mode. The activity comes from the bench's
workload run (``+test=workload``), simulated on that netlist by the
sign-off tool. Only the measured window of 20,000 cycles counts. The bench
prints its ends as ``FIGURE workload_start_ns`` (7,305.8 ns) and
``FIGURE workload_end_ns`` (29,545.8 ns), so warm-up and drain are left
out. Each data macro adds 2.0 mW and each tag macro 3.5 mW, the
specification's figures at full activity.

On the routed block of run 08 the power was 59.0 mW at TT, of which the
macros took 49.0 mW: 4.6 mW for each data macro and 6.1 mW for each tag
macro. Sign-off analyses the drop at the TT supply of 0.70 V, so the limit
of 3% is 21 mV on each rail. Each rail carries 59.0 mW / 0.70 V = 84 mA.

5.5.1 Feed model
^^^^^^^^^^^^^^^^

The block is fed at the NIC top's supply bumps, not along the whole length
of its M9 pins, which would hide the drop in the M8 and M9 mesh. The top's
bump map is not fixed, so a checkerboard array at 45.8 um pitch with every
bump on supply is assumed. Each net then has a bump every 64.8 um in both
directions. Each bump is taken as one feed point of 1.8 x 1.8 um on the
centre line of the nearest M9 strap of its net, so no spreading under a
bump pad is counted. Each VSS bump then carries 14.0 mA and each VDD bump
10.5 mA. The following table gives the feed points in die coordinates.

======  ===========================  =============  ======
Net     x (um)                       y (um)         Points
======  ===========================  =============  ======
VDD     5.36, 72.56, 134.16, 201.36  18.36, 83.16   8
VSS     47.36, 114.56, 176.16        50.76, 115.56  6
======  ===========================  =============  ======

The bumps lie at x = 6.56 + 64.8k (VDD) and 47.36 + 64.8k (VSS). The
points are set for the 211.464 x 133.920 um die and move with the outline
and with the M9 straps. Section 5 of ``integration.rst`` states what the
top must provide.

5.5.2 Drop of run 08
^^^^^^^^^^^^^^^^^^^^

Run 08's grid had 1.6 um straps on M8 and M9 at 21.6 um for each net, and
M8 landed on the M5 straps through via stacks that passed M6 and M7. Its
drop was 17.5% on VSS (123 mV at a bank 0 data macro) and 7.4% on VDD. To
find where the drop accrued, run 08's database was analysed again with the
kit's resistances and that run's instance power, each group of layers in
turn set to negligible resistance. The following table gives the worst
VSS drop of each case. This analysis read 116 mV where sign-off read
123 mV, and serves to rank the layers.

=============================================  ===============
Layers without resistance                      Worst VSS drop
=============================================  ===============
none                                           116 mV
M1 to M4 and V1 to V4                          106 mV
M5                                             94 mV
V5 to V7, M6 and M7 (the via stacks)           96 mV
M8                                             102 mV
M9                                             18 mV
M8, V8 and M9                                  12 mV
every layer above M4                           2.4 mV
=============================================  ===============

About 100 mV of the drop was in the M8 and M9 mesh. A mesh of straps of
width w at pitch p per net has a sheet resistance of 0.401 ohm/sq x p / w
for each net, 5.4 ohm/sq in run 08. The current of a bump spreads into it
radially, which costs about R x I / (2 pi) x ln(a / r), with a = 32 um
(half a bump pitch) and r = 0.9 um (half a strap width). For a VSS bump of
run 08 (14.0 mA) this gives 43 mV, under half of what was seen, since at a
21.6 um pitch the current runs in few straps near the bump. The cells and
macros below M5 took 2.4 mV.

5.5.3 Budget
^^^^^^^^^^^^

The following table shares the 21 mV of each rail between the layers. A
reserve of 5 mV is left for the top's connection between its bumps and the
block's M9 pins, since the drops of the two levels add.

==================================================  ==========  ==========
Part of the path                                    Budget      Share
==================================================  ==========  ==========
M9 straps, from the bump                            10 mV       1.4%
V8 and M8                                           2 mV        0.3%
V5 to V7, M6 and M7                                 1 mV        0.1%
M5, macro grid, macro rails, V1 to V4, M1 and M2    3 mV        0.4%
Block, bump to cell or macro pin                    16 mV       2.3%
Reserve for the top                                 5 mV        0.7%
Total                                               21 mV       3.0%
==================================================  ==========  ==========

M8 and M9 carry no signals, so the mesh can take a third of each layer
for each net. Straps of 1.8 um at 5.6 um for each net give 1.25 ohm/sq,
and the spreading term gives 10 mV for a VSS bump and 7.5 mV for a VDD
bump. 1.8 um stays under the 2.0 um maximum width of M8 and M9 and under
the 1.805 um above which the technology LEF asks for two cuts. The
VDD and VSS straps alternate every 2.8 um, 1.0 um apart, the kit's
spacing for wide M8 and M9.

The vertical path uses one via array at each crossing of two full
straps, so no via stack passes a layer. M8 lands on 0.544 um M7 straps,
which land on the M6 straps, which land on the M5 straps. The following
table gives the arrays and their resistance at the kit's cut resistance.

=========  ====================  =======  ============  ==============
Via        Crossing              Cuts     Cut pitch     Resistance
=========  ====================  =======  ============  ==============
V8         M8 1.8 x M9 1.8       16 x 16  0.114 um      0.025 ohm
V7         M7 0.544 x M8 1.8     7 x 23   0.078 um      0.051 ohm
V6         M6 0.288 x M7 0.544   4 x 7    0.078 um      0.29 ohm
V5         M5 0.12 x M6 0.288    1 x 2    default       5.9 ohm
V4         M4 rail x M5 0.12     1 x 2    default       5.9 ohm
=========  ====================  =======  ============  ==============

The cut pitches of 0.078 um and 0.114 um keep V6 and V7 45 nm apart and
V8 57 nm apart, as the kit's deck wants. pdngen's own arrays are denser.

Each SRAM has VDD and VSS rails on M4 across its full width of 16.72 um,
0.096 um wide, alternating every 0.384 um: 56 rails of each net on a
data macro and 110 or 111 on a tag macro. The macro grid puts M5 straps
of 0.12 um at 2.7 um for each net over every macro, so each rail is
crossed and joined six times along its length. On a data macro (6.6 mA)
that is about 320 V4 arrays of each net (0.12 mV), and 42 V5 arrays to
the M6 straps (0.9 mV). The M6 straps pass over the macros and meet the
M7 straps there.

5.5.4 Grid
^^^^^^^^^^

The following table gives the grid of ``flow/pdn.tcl``. Pitches are those
of one net. The last column is the share of the layer's routing tracks
that the grid takes, measured on the grid alone and counting each supply
shape with the layer's minimum spacing on either side.

=====  ==========  ========  ========  ================  ======
Layer  Direction   Width     Pitch     Joined to         Tracks
=====  ==========  ========  ========  ================  ======
M1     rail        0.018 um  0.54 um   M2                --
M2     rail        0.018 um  0.54 um   M5 (V2 to V4)     4.3%
M5     vertical    0.12 um   5.4 um    M6                8.0%
M5     over SRAM   0.12 um   2.7 um    M4 rails, M6      --
M6     horizontal  0.288 um  5.4 um    M7                10.6%
M7     vertical    0.544 um  10.8 um   M8                11.0%
M8     horizontal  1.8 um    5.6 um    M9                --
M9     vertical    1.8 um    5.6 um    block pins        --
=====  ==========  ========  ========  ================  ======

The M5 straps over the SRAMs replace the core's M5 straps there, so the
M5 figure covers both.

M3 and M4 lose 0.4% and 0.2% of their tracks to the V2 to V4 landings.
Run 08's grid took 0.2% of M7, but its via stacks closed M6 with 1.6 um
tall landings every 21.6 um, where the clock nets could not pass. Global
routing of run 08's clock-tree database (``4_cts.odb``) on this grid, with
the flow's layer settings, gave the following resources. Usage was 23.7%
in total, with no overflow.

=====  ======================  ======================  ==========
Layer  Resource, run 08 grid   Resource, this grid     Usage now
=====  ======================  ======================  ==========
M5     583,829                 583,829                 16.7%
M6     457,093                 462,538                 27.3%
M7     518,597                 465,988                 2.1%
=====  ======================  ======================  ==========


5.5.5 Results
^^^^^^^^^^^^^

The grid was built by ``flow/pdn.tcl`` on run 08's routed database
(``6_final.odb``) in place of that run's grid, and sign-off's ``power`` and
``ir`` checks were run on it (59.0 mW, as in run 08). The following table
gives the worst drop of each rail under both feed models.

====================================  ==================  ==================
Feed                                  VSS                 VDD
====================================  ==================  ==================
Bump points of section 5.5.1          1.88% (13.2 mV)     1.34% (9.4 mV)
Every M9 pin along its length         0.47% (3.3 mV)      0.43% (3.0 mV)
Run 08's grid, run 08's bump points   17.5% (123 mV)      7.4% (51.9 mV)
====================================  ==================  ==================

With the bump points the worst VSS point is at the bank 0 data macro
``u_bank0/u_data2`` and the worst VDD point at a clock buffer between the
two banks. The same analysis as in section 5.5.2, with the bump points,
shares the worst drop between the layers as in the following table,
against the budget of section 5.5.3.

==================================================  ========  ========  ======
Part of the path                                    VSS       VDD       Budget
==================================================  ========  ========  ======
M9 straps, from the bump                            8.4 mV    4.4 mV    10 mV
V8 and M8                                           1.4 mV    1.4 mV    2 mV
V5 to V7, M6 and M7                                 0.2 mV    0.3 mV    1 mV
M5                                                  0.2 mV    0.2 mV    --
Macro grid, macro rails, V1 to V4, M1 and M2        2.4 mV    2.2 mV    --
Block                                               12.6 mV   8.4 mV    16 mV
==================================================  ========  ========  ======

The M5 row and the row below it share one budget of 3 mV and take 2.6 mV
(VSS) and 2.4 mV (VDD). This analysis read 12.6 and 8.4 mV where sign-off read 13.2 and
9.4 mV. The block is handed over with the bump model, for the reason
given in section 5 of ``integration.rst``.

The kit's KLayout deck was run on the grid alone (the macros and every
supply shape from M4 to M9, streamed from the DEF) for run 08's grid and
for this one. The following table gives the markers by rule, as the deck
reports them in its hierarchical mode, where a marker inside a via master
counts once.

==============  ==========  =========  ====================================
Rule            Run 08      This grid  Class
==============  ==========  =========  ====================================
M6.W.2          324         0          M6 wider than 0.64 um, at the stacks
M8.S.8          6           0          wide M8 spacing (stock)
M9.S.8          10          0          wide M9 spacing (stock)
V4.M5.AUX.2     2           2          via arrays under wide straps (stock)
V5.M6.AUX.2     22          2          via arrays under wide straps (stock)
V6.M7.AUX.2     0           28         via arrays under wide straps (stock)
V7.M8.AUX.2     21          161        via arrays under wide straps (stock)
==============  ==========  =========  ====================================

Every marker left is in a class that stock blocks show too. V7.M7.EN.1,
which sign-off found at the stacks in run 08's routed layout, appears on
neither grid alone. The deck has not yet run on a routed layout with this
grid.

6. Size
-------

``MQ_DEPTH`` sets the size. It is chosen within 16 to 48 from the first
placed count to come nearest 48,000 placed instances.
