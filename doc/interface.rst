..
   ==========================================================================
   interface.rst : ports, formats, registers and ordering rules
   ==========================================================================

Klamath-MTT interface specification
===================================

Klamath-MTT translates the virtual addresses of two lookup ports into
physical addresses. Each lookup carries a 48-bit virtual address, an 8-bit
domain index and an access type. The block answers from a 4-way, 512-set
leaf cache or sends a miss to the page walker and answers when the walk
returns. This document gives every port, format, register and ordering rule
that a user of the block can observe. It is the reference for the testbench
and for the reference model.

1. Conventions
--------------

1.1 Clocks and handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~

All ports except the ring and its reset belong to ``clk`` (1.111 ns). The
ring ports belong to ``ring_clk`` (10 ns), which is asynchronous to ``clk``.
A transfer on a valid/ready channel happens at a rising clock edge at which
both valid and ready are high. A sender keeps valid and its payload stable
until the transfer. Every ready output of the block comes from a register.

1.2 Cycle numbering
~~~~~~~~~~~~~~~~~~~

Edge E0 is the edge at which a request transfers. Edge En is the n-th edge
after it. A response is presented from edge En when its valid output is
high after En, and is taken by the consumer at the first later edge at which
its ready input is high.

1.3 Pages and regions
~~~~~~~~~~~~~~~~~~~~~

A page is 4 KB. The page number is VA[47:12] (36 bits). A region is an
aligned group of 16 pages (64 KB), numbered by VA[47:16]. The page offset
within a region is VA[15:12]. Physical frames are numbered by PA[51:12]
(40 bits).

2. Ports
--------

2.1 Lookup ports
~~~~~~~~~~~~~~~~

The receive port (prefix ``rx_``) is on the west edge and the transmit port
(prefix ``tx_``) on the east edge. The two ports are identical. The
following table lists the receive port.

==================  =====  =====  ===============================================
Signal              Dir    Width  Description
==================  =====  =====  ===============================================
rx_req_valid        in     1      Lookup request valid
rx_req_ready        out    1      Lookup request ready (registered)
rx_req_va           in     48     Virtual address
rx_req_dom          in     8      Domain index
rx_req_type         in     2      Access type (table 2.1b)
rx_req_tag          in     8      Request tag, echoed in the response
rx_rsp_valid        out    1      Response valid (registered)
rx_rsp_ready        in     1      Response ready
rx_rsp_pa           out    52     Physical address; 0 when fault is not 0
rx_rsp_perm         out    4      Permissions of the translation (table 2.1c)
rx_rsp_fault        out    2      Fault code (table 2.1d)
rx_rsp_tag          out    8      Tag of the request answered
==================  =====  =====  ===============================================

The access type selects the permission bit that the lookup needs.

======  ==============  ==============
Type    Access          Needs perm bit
======  ==============  ==============
0       local read      0
1       local write     1
2       remote read     2
3       remote write    3
======  ==============  ==============

The permission bits are those of the translation.

===  ==================
Bit  Meaning
===  ==================
0    local read
1    local write
2    remote read
3    remote write
===  ==================

The fault code tells the outcome of a lookup.

=====  ====================  ===================================================
Code   Name                  Response fields
=====  ====================  ===================================================
0      none                  pa = {frame, VA[11:0]}, perm of the translation
1      permission            pa = 0, perm of the translation; perm[type] is 0
2      translation           pa = 0, perm = 0; the walker reported no translation
3      (never produced)
=====  ====================  ===================================================

2.2 Fill port
~~~~~~~~~~~~~

The page walker answers each miss through the fill port on the north edge.

==========  =====  =====  ===============================================
Signal      Dir    Width  Description
==========  =====  =====  ===============================================
fill_valid  in     1      Fill valid
fill_ready  out    1      Fill ready (registered)
fill_desc   in     128    Fill descriptor (table 3.1)
==========  =====  =====  ===============================================

2.3 Miss port
~~~~~~~~~~~~~

The block sends one miss for each page that it must walk, on the north edge.

=============  =====  =====  ===============================================
Signal         Dir    Width  Description
=============  =====  =====  ===============================================
miss_valid     out    1      Miss valid (registered)
miss_ready     in     1      Miss ready
miss_va_page   out    36     Page number VA[47:12]
miss_dom       out    8      Domain index
miss_type      out    2      Access type of the first lookup that missed
miss_tag       out    6      Walk tag, returned in the fill descriptor
=============  =====  =====  ===============================================

2.4 Invalidation port
~~~~~~~~~~~~~~~~~~~~~

Invalidations arrive on the north edge.

============  =====  =====  ===================================================
Signal        Dir    Width  Description
============  =====  =====  ===================================================
inv_valid     in     1      Invalidation valid
inv_ready     out    1      Invalidation ready (registered)
inv_dom       in     8      Domain index
inv_va_page   in     36     First page of the range
inv_count     in     4      Pages in the range minus one (1 to 16 pages)
inv_all       in     1      Every translation of the domain; page and count ignored
inv_done      out    1      One-cycle pulse per invalidation, in acceptance order
============  =====  =====  ===================================================

2.5 Register ring
~~~~~~~~~~~~~~~~~

The register ring node is on the south edge, in the ``ring_clk`` domain.

==============  =====  =====  ===============================================
Signal          Dir    Width  Description
==============  =====  =====  ===============================================
ring_in_valid   in     1      Incoming flit valid
ring_in_data    in     52     Incoming flit (table 3.3)
ring_out_valid  out    1      Outgoing flit valid (registered)
ring_out_data   out    52     Outgoing flit (registered)
ring_node_id    in     6      Node number, a static strap
==============  =====  =====  ===============================================

2.6 Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clocks, resets and test ports are on the south edge.

============  =====  =====  =====================================================
Signal        Dir    Width  Description
============  =====  =====  =====================================================
clk           in     1      Core clock, 900 MHz
rst_n         in     1      Core reset, active low
ring_clk      in     1      Ring clock, 100 MHz, asynchronous to clk
ring_rst_n    in     1      Ring reset, active low
scan_en       in     1      Scan shift enable; 0 in functional operation
test_mode     in     1      Test mode; 0 in functional operation
scan_in       in     19     Scan chain inputs (18 core chains, chain 18 in the ring domain)
scan_out      out    19     Scan chain outputs
============  =====  =====  =====================================================

3. Formats
----------

3.1 Fill descriptor
~~~~~~~~~~~~~~~~~~~

The fill descriptor carries the walk's result. Reserved bits are written
as 0 and ignored.

===========  ======  =========================================================
Bits         Field   Description
===========  ======  =========================================================
127:122      tag     Walk tag from ``miss_tag``
121:114      dom     Domain index of the miss
113:78       page    Page number VA[47:12] of the miss
77:38        frame   Physical frame PA[51:12] of the page
37:34        perm    Permissions (table 2.1c)
33           fault   1: the walker found no translation; frame and perm ignored
32:0         --      Reserved
===========  ======  =========================================================

3.2 Cache entries
~~~~~~~~~~~~~~~~~

The cache has two banks, chosen by VA[16]. Within a bank the set is
VA[24:17] XOR dom, so that all pages of one region of one domain map to one
set. Each set has four ways. A way holds either a run entry or a 64 KB
entry.

A run entry covers the consecutive pages ``head`` to ``head + count`` of
one region (``count`` is pages minus one, ``head + count`` at most 15),
mapped to consecutive frames from ``frame``. A 64 KB entry covers the
whole region with head 0, count 15 and an aligned frame (frame[3:0] = 0). A
lookup hits a way when the way is valid, its domain and VA[47:25] match,
and ``head <= VA[15:12] <= head + count``. The physical address is then
``{frame + (VA[15:12] - head), VA[11:0]}``.

At most one way of a set covers a given page of a given domain.

The tag word of a way is 32 bits: ``{valid, dom[7:0], vtag[22:0]}`` with
vtag = VA[47:25]. The data word of a way is 64 bits:

===========  ========  ======================================================
Bits         Field     Description
===========  ========  ======================================================
63:56        --        Reserved, 0
55           kind      0 run entry, 1 64 KB entry
54:15        frame     Frame of the head page
14:11        head      First page offset
10:7         count     Pages minus one
6:3          perm      Permissions
2            tag_par   Even parity over the 32-bit tag word
1            data_par  Even parity over bits 55:3
0            --        Reserved, 0
===========  ========  ======================================================

The tag macro of a bank holds the four tag words of a set in one 128-bit
row, way 0 in bits 31:0. Each way has its own 256x64 data macro.

The parity of a way is good when ``tag_par`` equals the XOR of the 32 tag
bits and ``data_par`` equals the XOR of bits 55:3. When the block clears a
valid bit without writing the way's data word, it also inverts vtag bit 0,
so that the stored tag parity stays correct and a later upset of the valid
bit is detected.

3.3 Ring flit
~~~~~~~~~~~~~

Every flit is 52 bits. Requests and responses share one layout.

========  ========  =============================================================
Bits      Field     Description
========  ========  =============================================================
51        response  0 request, 1 response
50:45     node      Request: destination node. Response: answering node
44        write     1 for a register write
43:42     status    Response only: 0 done, 1 retry, 2 no such register
41:32     address   Register word address
31:0      data      Request: write data. Response: read data (0 for a write, a retry and status 2)
========  ========  =============================================================

4. Lookups
----------

4.1 Normal operation
~~~~~~~~~~~~~~~~~~~~

Each port accepts one lookup per cycle while its ready output is high. A
lookup that hits returns its response with ``rsp_valid`` high after edge
E4, so that the consumer takes it at E5 when ``rsp_ready`` is high. This
is the latency of an uncontended lookup: 5 cycles, within the limit of 6.

A lookup is uncontended when, in the cycle after its acceptance, no
earlier lookup of its port waits to be issued, no answered lookup of its
port waits for its response, neither the other port nor the bank's
maintenance engine uses its bank, every earlier response of its port has
been taken by E4, and ``rsp_ready`` is high at E5.

A lookup that loses its bank waits and is issued in a later cycle. Lookups
of one port are issued to the banks in acceptance order. The response of
an answered lookup is issued ahead of lookups that wait at the port.

Responses of hits leave each port in acceptance order. A lookup that misses
is answered when its walk returns, so its response can leave after the
responses of later lookups. The tag identifies the lookup. Order between
the two ports is free.

4.2 Misses
~~~~~~~~~~

A lookup misses when no valid way covers its page or when the way that
covers it has bad parity. The block sends at most one miss for each page of
each domain at a time: lookups that miss on a page whose walk is
outstanding wait for that walk. The fill answers every lookup that waits
on it, each with its own access type. Each waiting lookup gets fault 1
when the fill's permissions lack its type's bit. A fill with the fault bit
answers every waiting lookup with fault 2. The block never caches a fault.

The walker must answer each miss with exactly one fill that carries the
miss's tag, domain and page. Fills may come in any order. ``miss_tag`` is
the index of the miss-queue entry that holds the first lookup of the page.
A lookup that misses in bank 0 takes the lowest free entry, and one that
misses in bank 1 the highest free entry.
A tag is not used again until its fill has been taken.

4.3 Flow control
~~~~~~~~~~~~~~~~

A port accepts a lookup only when it holds a response slot and a miss-queue
entry for it. Each port has six response slots. A lookup holds its slot
until its response leaves the port, except that a lookup that misses gives
its slot back while it waits for the walk and takes a slot again when it is
answered. An answered lookup takes a free slot before the port accepts a
new lookup. Because ``req_ready`` is registered, a slot that ``req_ready``
already offers when the lookup is answered can still go to a new lookup.

The miss queue has ``MQ_DEPTH`` entries (16). A port accepts a lookup only
when fewer than ``MQ_DEPTH - 6`` of its own lookups are in flight or
waiting on walks, so it holds at most ``MQ_DEPTH - 6``, and when the queue keeps an entry for it even if the
other port accepts a lookup in the same cycle. One port's misses therefore
never stop the other port's hits.

When ``rsp_ready`` is low, responses wait in the port's queue of six. Once
the six slots are held, ``req_ready`` goes low.

4.4 Fills
~~~~~~~~~

A fill is taken when ``fill_valid`` and ``fill_ready`` are high. The block
holds one fill at a time. A fill whose tag does not name an outstanding
walk of the same domain and page is taken and discarded.

A fill without the fault bit is installed in its set, unless its walk was
poisoned (section 5.3):

#. A valid way that covers the page with the same frame and permissions:
   nothing changes.
#. A valid way that covers the page with another frame or other
   permissions: the page is cut out of that way, as by an invalidation of
   that page (section 5.2), and the fill is then installed as below.
#. Promotion enabled and a valid run entry of the same domain and region
   whose next page (``head + count + 1``) is the fill's page, whose next
   frame (``frame + count + 1``, without wrapping past 0xFFFFFFFFFF) is the
   fill's frame, and whose permissions
   equal the fill's: the run grows by one page. When it reaches 16 pages
   with an aligned frame, it becomes a 64 KB entry.
#. Otherwise the fill becomes a one-page run entry (head = page offset,
   count 0) in an invalid way, or else in the way that the bank's victim
   counter names.

A new entry goes to the lowest-numbered invalid way. When no way is
invalid, the bank's victim counter names the way. The counter is a 16-bit
Fibonacci linear feedback shift register (taps 16, 14, 13, 11; seed 0xACE1
after reset) that shifts right, with bit 15 taking the XOR of bits 0, 2, 3
and 5. The victim is bits [1:0] read before the shift, plus one modulo four
when that way is the one being split. The counter shifts once each time an
install or a split takes a victim.

Lookups that read the set before the install's write see the old contents
and those after it the new contents. A lookup that misses on the page
before the write waits for the fill and is answered by it, so the page is
never walked twice for one fill.

5. Invalidations
----------------

5.1 Order
~~~~~~~~~

The block holds up to eight invalidations and performs them in acceptance
order. ``inv_done`` pulses once for each, in the same order, when the
invalidation is complete:

- every way that it affects has been written;
- every response that carries a removed translation has left its port.

No response that carries a removed translation is taken at or after the
edge at which ``inv_done`` rises, and a lookup accepted after ``inv_done``
never returns one. A low ``rsp_ready`` therefore delays ``inv_done``.

5.2 Cutting entries
~~~~~~~~~~~~~~~~~~~

A range of ``inv_count + 1`` pages from ``inv_va_page`` that crosses a
region boundary is performed as two operations, one for each region (the
two regions lie in different banks). A range that runs past page
0xFFFFFFFFF wraps to page 0. In the set of each region, every valid way of
the domain and region that overlaps the range is cut:

- a way whose pages all lie in the range is removed;
- a way that keeps pages on one side of the range keeps those pages;
- a way that keeps pages on both sides keeps the lower part and its upper
  part becomes a second run entry in another way (an invalid way, or else
  the victim).

A 64 KB entry that is cut becomes one or two run entries. ``inv_all``
removes every translation of the domain in every set of both banks. It
holds each bank's maintenance engine for about 1,030 cycles when no lookup
uses the bank, and for up to about 2,050 when lookups do, since each of its
256 reads can wait 4 cycles for them. Fills of that bank wait behind it.

5.3 Walks in flight
~~~~~~~~~~~~~~~~~~~

An invalidation starts in a bank when that bank's maintenance engine
takes it. When it starts, every walk of a page of that bank that it
covers, whose miss has been sent and whose fill has not yet started to
install, is poisoned. A poisoned walk's fill, translation or fault, is
not installed and not given to its lookups. The block sends the miss
again with the same tag, and the lookups wait for the new fill. A fill
that started to install before the invalidation started is installed and
then cut, and its answers leave before ``inv_done``. The walker must read
the page table after it takes the miss, and software changes the page
table before it sends the invalidation.

With the invalidation queue empty, both engines idle and no lookup
arriving at either bank, an invalidation accepted at edge A starts in
both banks at edge A + 2. A miss of a page that it covers is then
poisoned when it is taken at A + 2 or earlier, and walked once when it is
taken at A + 3 or later, in either bank. An engine that is busy, or that waits for lookups to its bank,
starts later, so the two banks of one invalidation can start at
different edges.

6. Parity
---------

A lookup checks the parity of the way that covers its page. Bad parity
counts a parity error, records its location in ``PARITY_LOC`` and makes the
lookup a miss. Each maintenance operation (fill, invalidation, scrub)
checks the parity of every valid way that it reads, counts and records
each bad way, and removes it before any other rule reads it. A bad way is
never written back with fresh parity. When ``CTRL.scrub_en`` is set, each
bank scrubs one set every 1,024 cycles in which it has no other
maintenance work.

7. Resets
---------

7.1 Reset inputs
~~~~~~~~~~~~~~~~

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both
are active low and are synchronized inside the block by two flip-flops in
their own domain. The minimum length of each reset is 8 ``ring_clk`` cycles
(80 ns), with both clocks running, so that the other domain sees it. The
two resets can be asserted alone, together or overlapping, in any order.

7.2 Core reset
~~~~~~~~~~~~~~

The reset takes effect at the second or third ``clk`` edge after ``rst_n``
falls, when its synchronizer passes it on. A transfer in those cycles is
taken and then discarded by the reset. From then until the cache has been
cleared, no port in the core domain accepts a transfer: ``rx_req_ready``, ``tx_req_ready``,
``fill_ready`` and ``inv_ready`` are low, and ``rx_rsp_valid``,
``tx_rsp_valid``, ``miss_valid`` and ``inv_done`` are low. After the
synchronized release, each bank writes 256 empty rows to all five macros.
The ports become ready at most 300 cycles after ``rst_n`` rises.

A core reset alone discards every lookup, response, miss, fill and
invalidation in the block, clears the counters and sets the control
register to its reset value. A ring access in progress ends with status
retry, unless its response left within three ``ring_clk`` cycles of
``rst_n`` falling, before the node saw the reset. A ring request that arrives for this node while the core
domain is in reset is answered with status retry. The clear after the
release is not part of the reset: a ring request for this node that
arrives during it is performed, and STATUS[0] reads 0 until the clear
ends. Ring flits for other nodes pass as usual.

The walker must cancel every outstanding walk and discard every fill that
it holds while ``rst_n`` is asserted, so that no walk sent before the reset
is answered after it. Tags are used again after a reset.

7.3 Ring reset
~~~~~~~~~~~~~~

From the second or third ``ring_clk`` edge after ``ring_rst_n`` falls until
the reset is released, ``ring_out_valid`` is low and incoming flits are
dropped. Any flit that arrives in the first three ``ring_clk`` cycles
after ``ring_rst_n`` rises can also be dropped. A ring reset alone leaves lookups, fills and
invalidations running, and keeps the registers. A register access already
passed to the core domain completes there, and its response is discarded.

8. Register ring
----------------

8.1 Node
~~~~~~~~

Every incoming flit leaves on the next ``ring_clk`` edge unchanged, except
the following:

- A request whose node field equals ``ring_node_id`` is taken, and its slot
  leaves empty. The node performs the access in the core domain and sends
  its response in the next empty slot (an incoming cycle with
  ``ring_in_valid`` low).
- Such a request that arrives while the node still holds an access, or
  while the core domain is in reset, leaves in its own slot as a response
  with status retry.

A response carries the node's own number, the request's write bit and
address, and the status. A response with status done leaves no earlier
than four ``ring_clk`` cycles after its request was taken.

8.2 Registers
~~~~~~~~~~~~~

All registers are 32 bits. The following table lists them by word address.
A write to a counter clears it. A write to a read-only register other than
a counter is ignored with status done. Any other address answers status 2.

=======  ============  ======  ====================================================================
Address  Name          Access  Description
=======  ============  ======  ====================================================================
0x000    CTRL          RW      [0] promote_en (reset 1), [1] scrub_en (reset 0), [31:2] read 0
0x001    STATUS        RO      [0] cache ready, [15:8] MQ_DEPTH, [23:16] miss-queue entries in use
0x002    MQ_HWM        RC      Highest miss-queue occupancy; a write clears it
0x003    PARITY_LOC    RC      [31] valid, [16] bank, [15:8] set, [1:0] way of the last error
0x010    CNT_RX        RC      Lookups accepted on the receive port
0x011    CNT_TX        RC      Lookups accepted on the transmit port
0x012    CNT_HIT       RC      Lookups that hit in the cache
0x013    CNT_MISS      RC      Lookups that missed in the cache
0x014    CNT_FILL      RC      Fills taken
0x015    CNT_PROMOTE   RC      64 KB entries made by promotion
0x016    CNT_SPLIT     RC      Ways cut but not removed, by invalidations and fills
0x017    CNT_INV       RC      Invalidations completed (``inv_done`` pulses)
0x018    CNT_FAULT     RC      Responses with fault not 0
0x019    CNT_PARITY    RC      Parity errors found
0x01A    CNT_CONFLICT  RC      Lost bank cycles, counted for each port
=======  ============  ======  ====================================================================

Counters are 32 bits and wrap. "RC" means read-only, cleared by a write.
Events of the cycle in which a clearing write is performed are counted
after the clear, so ``MQ_HWM`` then reads the current occupancy. When both
banks find a parity error in one cycle, ``PARITY_LOC`` records bank 1.

9. Requests that meet
---------------------

The following table gives the outcome wherever two requests meet on one
address or resource.

==============================  ===============================================================
Case                            Outcome
==============================  ===============================================================
Lookup and fill, same page      A lookup that reads the set before the install's write misses
                                and is answered by that fill; one that reads after it hits.
Lookup and invalidation         A lookup that reads before the invalidation's write may return
                                the old translation, and its response leaves before
                                ``inv_done``. A lookup accepted after ``inv_done`` misses or
                                returns the new translation.
Fill and invalidation           A walk outstanding when the invalidation starts is poisoned and
                                walked again. A fill installed before the invalidation starts
                                is cut by it.
Two fills of one page           Only one walk of a page is outstanding at a time. Fills of two
                                later walks are installed in the order taken; the second
                                changes nothing if equal, else replaces the page.
Fill with an unknown tag        Taken and discarded.
Two ports, one bank             Round robin between the ports (the port that the bank granted
                                last loses the next conflict); maintenance wins after it has
                                waited 4 cycles, and always for its write cycle.
Miss queue full                 ``req_ready`` falls (section 4.3); hits of the other port go on.
``rsp_ready`` low               Responses wait; after six, ``req_ready`` falls; ``inv_done``
                                waits.
``miss_ready`` low              Misses wait in the queue; hits go on.
Two invalidations               Performed and completed in acceptance order.
Two ring requests for the node  The second gets status retry while the first is held.
==============================  ===============================================================
