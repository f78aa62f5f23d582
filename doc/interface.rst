===========================
Cauca-MSHR interface
===========================

Cauca-MSHR tracks DRAM-cache read misses of a flash-backed CXL memory
expander, fetches the missing 4 KB pages from flash, stages them in SRAM and
answers every read from the staged copy before the page is installed in the
DRAM cache. This document gives what is seen at the ports of the top level
``cauca_mshr`` and of the hardened slice ``cauca_slice``, fully enough to
verify either from its ports.

1. Conventions
==============

1.1 Clock and links
-------------------

Every port is synchronous to the rising edge of ``clk``. There is no other
clock. Every link is valid/ready: a transfer takes place in each cycle in
which valid and ready are both high at the rising edge. Once valid is high it
stays high, with its data unchanged, until the transfer. Ready may rise and
fall freely and may depend on valid.

1.2 Sizes
---------

The sizes below are set in one package. ``MISS_ENTRIES`` is the number of
outstanding pages that one slice tracks.

.. table:: Sizes

   ==================  =====  ===============================================
   Name                Value  Meaning
   ==================  =====  ===============================================
   ``MISS_ENTRIES``    16     miss-table entries per slice (12 to 24 allowed)
   ``PAGE_SLOTS``      4      staged pages per slice
   ``WAITERS``         64     merged reads waiting per slice
   Beat                128    bits of one fill, response or install transfer
   Line                64     bytes, four beats
   Page                4096   bytes, 64 lines, 256 beats
   ==================  =====  ===============================================

2. Ports of the top level
=========================

The top-level ports are listed below. Budgets are the external delay against
``clk`` assumed outside the unit.

.. table:: ``cauca_mshr`` ports

   ==============================  ===  =====  ======  ==================================================
   Port                            Dir  Width  Budget  Function
   ==============================  ===  =====  ======  ==================================================
   ``clk``                         in   1              core clock, 1.0 GHz
   ``rst_n``                       in   1              reset, active low, asynchronous to ``clk``
   ``req_valid``                   in   1      400 ps  request valid
   ``req_ready``                   out  1      400 ps  request ready
   ``req_data``                    in   64     400 ps  ``{tag[15:0], address[47:0]}``
   ``rsp_valid``                   out  4      450 ps  response valid, one bit a lane
   ``rsp_ready``                   in   4      450 ps  response ready, one bit a lane
   ``rsp_data``                    out  512    450 ps  lane ``k`` in bits ``128k+127:128k``
   ``rsp_err``                     out  4      450 ps  the line is not delivered (section 4.3)
   ``rsp_tag``                     out  64     450 ps  lane ``k`` in bits ``16k+15:16k``
   ``rsp_last``                    out  4      450 ps  fourth beat of the line
   ``reg_req``                     in   1      500 ps  register access request (section 7)
   ``reg_write``                   in   1      500 ps  write when high
   ``reg_addr``                    in   8      500 ps  register word address
   ``reg_wdata``                   in   32     500 ps  write data
   ``reg_ack``                     out  1      500 ps  access done, one cycle
   ``reg_rdata``                   out  32     500 ps  read data, valid with ``reg_ack``
   ``fill_valid``                  in   1      550 ps  fill beat valid
   ``fill_ready``                  out  1      550 ps  fill beat ready
   ``fill_data``                   in   128    550 ps  fill beat
   ``fill_err``                    in   1      550 ps  the beat is uncorrectable
   ``fetch_valid``                 out  1      550 ps  fetch valid
   ``fetch_ready``                 in   1      550 ps  fetch ready
   ``fetch_data``                  out  34     550 ps  ``{page[27:0], first_line[5:0]}``
   ``install_valid``               out  1      500 ps  install beat valid
   ``install_ready``               in   1      500 ps  install beat ready
   ``install_data``                out  128    500 ps  install beat
   ``install_poison``              out  1      500 ps  the beat must be stored as poisoned
   ``install_addr``                out  36     500 ps  ``{page[27:0], line[5:0], beat[1:0]}``
   ``scan_en``                     in   1              scan shift enable, 0 in functional use
   ``scan_in``                     in   40             scan chain inputs
   ``scan_out``                    out  40             scan chain outputs
   ==============================  ===  =====  ======  ==================================================

3. Requests
===========

3.1 Request word
----------------

The request word ``req_data`` is ``{tag[15:0], address[47:0]}``. The address
is a host byte address of a 64-byte line. The fields below are used.

.. table:: Request fields

   ==============  ==========================================================
   Bits            Use
   ==============  ==========================================================
   ``[63:48]``     tag, returned with every beat of the response, not interpreted
   ``[47:40]``     must equal the window register ``WINDOW``
   ``[39:12]``     page (28 bits)
   ``[13:12]``     slice that owns the page and answers on lane ``[13:12]``
   ``[11:6]``      line within the page
   ``[5:0]``       must be zero
   ==============  ==========================================================

A request whose bits ``[47:40]`` differ from ``WINDOW`` or whose bits
``[5:0]`` are not zero is a bad request. It is answered with an error line
(section 4.3) on its lane and counted by events 0 and 4, and it changes no
other state.

A request is judged against ``WINDOW`` when its slice compares it. A request
accepted at ``req`` from the edge at which the ``reg_ack`` of a ``WINDOW``
write is sampled high is judged by the new value, and one accepted earlier
and answered later may be judged by either value.

Tags need not be unique. Two outstanding requests with one tag are both
answered, and the tag does not tell their responses apart.

3.2 Acceptance
--------------

The top accepts at most one request a cycle into a two-entry input buffer,
and ``req_ready`` is low while that buffer is full. Each entry drains into a
two-entry queue of its own slice, so a request for another slice may pass a
request that waits for a full queue. Order is kept per slice. One slice held
back stops the request port only once both buffer entries wait for it.

A slice accepts a request only when it can take it through its compare
without waiting for a miss-table entry or a waiter. It holds its
``req_ready`` low unless one entry and one waiter remain free after every
request that it has accepted and not yet compared is counted. A busy insert
queue holds the compare, and the slice's two-entry request buffer then fills
and lowers ``req_ready``. The one exception is the install window of
section 6.2, in which the slice accepts every request that the spine passes,
because the spine then passes only reads of the page being installed.

3.3 Outcome of a request
------------------------

Every accepted good request is answered with exactly one line of four beats on
the lane of its slice. It takes one of the paths below, decided when it is
compared with the miss table of its slice.

.. table:: Request paths

   ================  =====================================================  ===================================
   Path              Condition at the compare                               Result
   ================  =====================================================  ===================================
   staged-line read  an entry matches the page and the line is valid        line read from the staging banks
   merge             an entry matches the page and the line is not valid    request waits in the page's chain
   miss              no entry matches                                       entry allocated, one fetch issued
   ================  =====================================================  ===================================

A miss becomes the first waiter of its page. A merged request waits until its
line is valid and is then replayed from the staging banks. A page is held by
its miss-table entry until its last fill beat and by its page slot from then
on, so a slice holds up to ``MISS_ENTRIES`` pages waiting for or receiving
their fill and up to ``PAGE_SLOTS`` staged pages. A page counts as matching
from the cycle after its allocation until it stops matching (section 6.3), so
no page is fetched again while it matches. After ``install_done`` a new miss
may allocate a second entry for the page while the first still waits for its
reads, and the two never match at once.

4. Responses
============

4.1 Lines and beats
-------------------

Lane ``k`` carries the responses of slice ``k``. A line is four beats in beat
order 0 to 3, each with the request's tag, and ``rsp_last`` high on beat 3
only. Beat ``b`` of a line carries bytes ``16b+15`` to ``16b`` of the line,
which is fill beat ``b`` of that line (section 5.2). The beats of one line
follow each other on the lane with no beat of another line between them.
``rsp_valid`` may be low between beats when the lane is not held back.

4.2 Order
---------

The order of responses on a lane is free, and lanes are independent. The
following is guaranteed on one lane:

* waiters of one page are replayed in fill order of their lines, and waiters
  of one line in the order in which they were accepted;
* staged-line reads are answered in the order in which they were accepted
  at the slice's ``req``. At the top, a read passed in an install window
  (section 6.2) may overtake older requests of its slice.

4.3 Errors
----------

A line with ``rsp_err`` high has ``rsp_err`` high on all four beats and
``rsp_data`` zero. It answers a bad request (section 3.1), or a read of an
aborted page (section 6.4). With the line poison change it also answers
every read of a poisoned line (section 11.2).

4.4 Latency and throughput
--------------------------

With no other traffic in the slice and the response lane ready, the latencies
below hold at the slice boundary. A cycle count is the number of rising edges
from the transfer named first to the one named second.

.. table:: Latency at the slice boundary

   =======================================================  ==========
   From, to                                                  Cycles
   =======================================================  ==========
   staged-line read accepted, its first beat out             at most 6
   line's last fill beat accepted, first waiter's beat out   at most 6
   =======================================================  ==========

Each slice returns one line every four cycles, one beat a cycle, for as long
as staged-line reads arrive at that rate, also while fills and installs run
in the same slice. Reads never hold back the fill link. The four lanes
together carry 64 bytes a cycle, 64 GB/s at 1 GHz.

5. Fetches and fills
====================

5.1 Fetch
---------

A miss issues one fetch ``{page[27:0], first_line[5:0]}``, where
``first_line`` is the line of the missing request. The top merges the fetches
of the four slices round-robin.

5.2 Fill
--------

The flash controller answers fetches in the order in which they were accepted
at ``fetch``, with 256 beats for each page and no tag. Beat ``n`` of a page
(``n`` from 0 to 255) carries line ``(first_line + n/4) mod 64``, beat
``n mod 4`` of that line. A line is valid once its fourth beat is accepted.
The spine passes each page to the slice that issued its fetch.

A slice takes a free page slot at the first beat of a page. While it has no
free slot, the fill link stops for every slice until a slot is free. The
slice's input buffer may take up to two beats of such a page before its
``fill_ready`` falls. The beats of one page are never interleaved with those
of another.

5.3 Fill errors and page abort
------------------------------

This section and section 6.4 describe the frozen design. With the line
poison change, section 11 replaces them.

A beat with ``fill_err`` high aborts its page. From the compare after that
beat, every request to the page is answered with an error line. Such a request
counts in none of events 1 to 3. Every waiter still in the page's chain is
also answered with an error line. Lines that were answered before the abort
keep their data. The rest of the page's 256 beats are accepted and dropped. An
aborted page is never installed.

For a request to a valid line of the page whose compare falls in the cycle of
the errored beat or the cycle after, the outcome is free: it is answered
either with the line's data or with an error line.

At the top, a request to a line that was valid before the errored beat may
get either answer if it is accepted at ``req`` before the errored beat
reaches the slice, and every later request gets an error line (or, after the
256th beat, section 6.4 applies). A fill beat reaches the slice two cycles
after the fill link accepts it. The exception is a page that waits for a
slot (section 5.2), whose beats after the first two reach the slice only
once the slot is taken.

6. Installs and release
=======================

6.1 Install
-----------

Once all 256 beats of a page are accepted without error, the slice installs
it: 256 beats in line order 0 to 63 and beat order 0 to 3, each with
``install_addr`` ``{page, line, beat}``. ``install_poison`` is low on every
beat. The top passes one whole page at a time from one slice, round-robin
among slices with a page ready.

6.2 End of install
------------------

The install window of a slice runs from the cycle after the slice's last
install beat is taken by the spine up to and including the cycle of its
``install_done``. In the window the spine passes the slice only requests that
name the page being installed and that were accepted at ``req`` in or before
the cycle in which the east link accepts the page's last beat, taken from any
place in the spine's buffer and queue, in their order. A request names the
page when its bits ``[39:12]`` equal it, whatever its other bits. Every other
request for that slice waits in the spine until the window ends. At the
slice's ``req`` the spine may lower ``req_valid`` without a transfer in the
first cycle of the window. In the window the slice never lowers
``req_ready`` for want of an entry or a waiter, only while its two-entry
request buffer is full.

The top pulses the slice's ``install_done`` input once the east link has
accepted the page's last beat and every such request has been passed to the
slice. A request accepted at the slice's ``req`` in or before the cycle of
``install_done`` still matches the page and is served from the staging banks.
Because these reads need neither an entry nor a waiter, an install always
completes, whatever the state of the slice's miss table and waiter pool.

A read of page P presented at ``req`` after the last install beat of P was
accepted must result from a DRAM-cache lookup made after that acceptance. Such
a read is a new miss and fetches P again.

6.3 Release
-----------

An installed page stops matching once the slice has compared every request
that it accepted in or before the cycle of its ``install_done``. Its entry is
freed after the page's last fill beat, once its chain is empty and no insert
into it is pending. Its slot is freed once the page has stopped matching and
every read that matched it has sent its fourth beat.

6.4 Release of an aborted page
------------------------------

An aborted page stops matching in the cycle in which its 256th beat is
accepted. Its entry and slot are freed when its chain is empty, no insert into
its chain is pending and every read that matched it has sent its fourth beat.
A request that is accepted before the 256th beat but compared after it is
answered either with an error line or as a new miss.

7. Register port
================

7.1 Access
----------

An access starts at a rising edge of ``reg_req`` seen after reset has ended.
``reg_write``, ``reg_addr`` and ``reg_wdata`` must be stable from the edge of
``reg_req`` until ``reg_ack``. ``reg_ack`` is high for exactly one cycle, at
most four cycles after ``reg_req`` rose, with ``reg_rdata`` valid in that
cycle (zero for a write). ``reg_req`` may fall in any cycle after the one in
which it is first sampled high. ``reg_req`` must be low for at least one cycle
before the next access. A ``reg_req`` that is high when reset ends starts no
access.

7.2 Registers
-------------

The registers are listed below. Every register is reset to the value given.
A read of an address not listed returns zero, and a write to it is ignored.

.. table:: Registers

   ===========  ========  ======  ===========  ==============================================
   Address      Name      Access  Reset        Function
   ===========  ========  ======  ===========  ==============================================
   0x00         ID        RO      0xCA01_1004  ``{0xCA, 0x01, MISS_ENTRIES, SLICES}`` (shown for 16 entries)
   0x01         WINDOW    RW      0x0000_0000  bits [7:0]: address bits [47:40] accepted
   0x02         STATUS    RW1C    0x0000_0000  bit ``k``: slice ``k`` aborted a page since cleared
   0x10-0x2F    EVENT     RO      0x0000_0000  counter of event ``e`` of slice ``s`` at ``0x10 + 8s + e``
   ===========  ========  ======  ===========  ==============================================

Bits 31:8 of ``WINDOW`` read as zero and ignore writes. The event counters
are 32 bits wide and wrap. Their events are listed below,
each counted once in the cycle it occurs. Address ``0x10 + 8s + 7`` reads
zero.

.. table:: Events

   =====  ===============  =============================================================
   ``e``  Name             Counted when
   =====  ===============  =============================================================
   0      ``request``      the slice accepts a request
   1      ``miss``         a miss allocates an entry
   2      ``merge``        a request joins a chain
   3      ``staged``       a request is served as a staged-line read
   4      ``error``        an error line's first beat leaves the slice
   5      ``install``      the slice sends the last beat of an install
   6      ``abort``        a fill beat aborts a page
   =====  ===============  =============================================================

8. Reset
========

``rst_n`` resets the whole unit. It is synchronized in the spine and passed to
each slice as a registered synchronous reset. It must be low for at least
eight cycles. A reset discards every outstanding miss, waiter, staged page and
response. Every output valid, ``req_ready``, ``fill_ready`` and ``reg_ack``
are low from the fifth rising edge at which ``rst_n`` is sampled low until
reset ends. A transfer on an earlier edge is discarded with the rest.
``req_ready`` and ``fill_ready`` stay low, and no register access starts,
until every slice has left reset, at most twelve cycles after ``rst_n`` is
sampled high (five in this design). Reset ends in the first cycle in which
``req_ready`` is high. A transfer offered in that cycle is accepted.

Because fills carry no tag, the unit relies on its neighbours when it is reset
alone:

* the flash controller's fetch and fill state for this unit is reset with it,
  so the first fill beat after reset is the first beat of the page of the
  first fetch after reset;
* the host drops its requests and responses in flight, and the DRAM cache
  controller drops install beats in flight.

9. The slice
============

``cauca_slice`` has the links of the top once, with one response lane, and
the extra ports below. Its request, fetch, fill and install behave as in
sections 3 to 6, seen at the slice's own ports. Its ``rst_n`` is synchronous:
every output valid and ready is low in a cycle in which ``rst_n`` is sampled
low, and readies may rise in the cycle after ``rst_n`` is sampled high.

.. table:: ``cauca_slice`` ports beyond the top's links

   ==================  ===  =====  =================================================================
   Port                Dir  Width  Function
   ==================  ===  =====  =================================================================
   ``rsp_*``           out  1      one lane: ``rsp_data[127:0]``, ``rsp_tag[15:0]``
   ``install_done``    in   1      one-cycle pulse, section 6.2
   ``cfg_window``      in   8      the ``WINDOW`` register
   ``evt_request``     out  1      event 0 of section 7.2, a one-cycle pulse
   ``evt_miss``        out  1      event 1
   ``evt_merge``       out  1      event 2
   ``evt_staged``      out  1      event 3
   ``evt_error``       out  1      event 4
   ``evt_install``     out  1      event 5
   ``evt_abort``       out  1      event 6
   ``scan_en``         in   1      scan shift enable
   ``scan_in``         in   8      scan chain inputs
   ``scan_out``        out  8      scan chain outputs, on the spine edge
   ==================  ===  =====  =================================================================

10. Scan
========

Every register is on a scan chain. While ``scan_en`` is high every clock gate
is open and each chain shifts one bit a cycle from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 7 of the top hold the spine's registers, and
chains ``8 + 8s`` to ``15 + 8s`` are those of slice ``s``. Shift runs at up to
100 MHz.

11. Variant with the line poison change
=======================================

11.1 Poisoned lines
-------------------

With the line poison change, a fill beat with ``fill_err`` no longer aborts
its page. It poisons the line that it carries, which is line
``(first_line + n/4) mod 64`` for beat ``n`` of the page (section 5.2). The
beat is accepted like any other, and the rest of the page is staged, served
and installed normally. Sections 1 to 10 hold for this variant except where
this section replaces them. Ports, widths and budgets do not change, and the
frozen design stays specified by sections 1 to 10 alone.

A line is poisoned when at least one of its four beats carries ``fill_err``,
whichever beat it is. Further errored beats of a poisoned line change
nothing, and every errored line of a page is poisoned on its own. A line
turns valid with its fourth beat, poisoned or not, and it is never valid
without its poison. The poison applies to one fetch of one page only.

The differences from the frozen design are listed below.

.. table:: Changes of the line poison variant

   ================================  ===============================  ===========================================
   Item                              Frozen design                    With the line poison change
   ================================  ===============================  ===========================================
   beat with ``fill_err``            aborts the page (5.3)            poisons its line
   later beats of that page          accepted and dropped             accepted and staged
   ``fill_ready``, slot taken        section 5.2                      section 5.2, unchanged
   read of a good line of the page   data or error line (5.3)         data
   read of an errored line           error line                       error line, every path (11.2)
   install of the page               never                            installed, poisoned lines marked (11.4)
   entry and slot release            section 6.4                      sections 6.2 and 6.3 (11.5)
   event 6 and ``STATUS``            first errored beat of a page     every errored beat (11.6)
   ================================  ===============================  ===========================================

11.2 Reads of a poisoned line
-----------------------------

Every read of a poisoned line is answered with an error line as section 4.3
defines it: ``rsp_err`` high on all four beats, ``rsp_data`` zero, the
request's tag on every beat and ``rsp_last`` on beat 3. This holds on every
path of section 3.3. A miss whose own line is poisoned, every waiter merged
on the line and every staged-line read of it, including a read passed in an
install window, get an error line. The moment at which the request is
accepted relative to the errored beat does not change the answer. Reads of
the page's other lines are answered with their data, whenever they are
accepted.

The cases in which a request meets an errored beat are listed below for a
request to line ``L`` of page ``P`` that matches the page.

.. table:: Requests against an errored beat

   =============================================================  ====================================================
   Case                                                           Answer
   =============================================================  ====================================================
   error on the first, a middle or the last beat of ``L``         error line for every read of ``L``
   request to ``L`` accepted before the errored beat              error line, replayed once ``L`` is valid
   request to ``L`` accepted in the cycle of the errored beat     error line
   request to ``L`` accepted after the errored beat               error line
   request to ``L`` accepted after ``L`` turned valid             error line, as a staged-line read
   request to another line ``K`` in any of these cycles           data of ``K``, or an error line if ``K`` is poisoned
   staged-line read of ``K`` in the cycle of the errored beat     data of ``K``
   waiters of other lines of ``P``                                data, replayed as ``K`` turns valid
   error on beat 0 of the page (the miss's own line)              error line for the miss and its line's waiters
   two or more errored lines in ``P``                             error line for every read of each, data for the rest
   =============================================================  ====================================================

11.3 Order, latency and throughput
----------------------------------

An error line for a poisoned line takes the place in the order of section 4.2
of the read that it answers. The waiters of a page are replayed in fill
order, those of a poisoned line when its fourth beat is accepted and in their
acceptance order, exactly as for a good line. Staged-line reads of poisoned
and good lines are answered in acceptance order. The latencies of section 4.4
hold for poisoned lines. A poisoned line takes four beats of the lane like
any other line, so the rate of section 4.4, 64 GB/s for the four lanes, holds
with poisoned lines among the reads.

11.4 Install
------------

Once all 256 beats of a page are accepted, with or without errored beats,
the slice installs it as section 6.1 describes. ``install_poison`` is high on
all four beats of every poisoned line and low on every beat of every other
line. ``install_addr`` follows section 6.1 on every beat. ``install_data`` is
free on a beat with ``install_poison`` high and carries the fill beat on
every other beat. A page with several poisoned lines, or with all 64, is
installed in the same way. The top passes each slice's ``install_poison``
with its beat on the east link, and each slice's ``rsp_err`` with its beat on
the slice's lane.

11.5 Release and reuse of a slot
--------------------------------

No page is aborted, so section 6.4 does not apply. Every page stops matching,
and its entry and slot are freed, as section 6.3 states. A read of a poisoned
line is answered with an error line even when its page has been released and
its slot taken by the next page before the line is sent.

A page slot that is taken by the next page carries no poison from the page
before it. A line of the new page is poisoned only by an errored beat of the
new page's own fill. This also holds when the same page is fetched again
after its install, because the new fetch is a new fill.

11.6 Events and status
----------------------

Event 6 (``evt_abort``, counter ``0x10 + 8s + 6``) is counted once for every
fill beat with ``fill_err`` that the slice accepts, so two errored beats of
one line count twice. Bit ``k`` of ``STATUS`` is set by that event and
means that slice ``k`` accepted an errored fill beat since the bit was
cleared. Event 4 counts the error lines of poisoned lines as any other error
line. Events 1 to 3 classify requests to a poisoned line as requests to any
other line.

11.7 Reset
----------

A reset discards every poisoned line with the rest of the staged pages
(section 8). After a reset no line is poisoned. A request accepted in the
first cycle after the reset ends is a miss, and its line is poisoned only by
an errored beat of the fill of its own fetch, even where that fill lands in a
slot that held poisoned lines before the reset. A reset in the middle of a
page's fill is handled as section 8 requires, so no line of that page is
answered or installed afterwards. The same holds for the slice's own
``rst_n`` (section 9).
