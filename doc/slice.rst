==============================
Cauca-MSHR slice
==============================

The slice ``cauca_slice`` holds one quarter of the unit's miss handling: a
miss table of ``MISS_ENTRIES`` entries, four page slots in eight staging
macros, and the waiter chains in one 64x28 macro. A request is compared with
every held page in one cycle and becomes a staged-line read, a merge into a
chain, or a miss that allocates an entry and queues a fetch. Fills land one
page at a time, and the chain walker replays each waiter once its line is
valid. Every port enters or leaves a register. Requests and fills pass a
two-entry buffer, and responses, fetches and installs leave through buffers
whose head register drives the pins.

1. Units
========

The slice consists of the units listed below, one module each in
``rtl/slice``.

.. table:: Slice units

   ===============  ==========================  =======================================================
   Unit             Module                      Function
   ===============  ==========================  =======================================================
   Buffers          ``cauca_fifo``              request, fill, fetch, lane and install buffers, queues
   Miss table       ``cauca_miss_table``        page compare, entries, page slots, read counts, credit
   Fetch queue      ``cauca_fetch_queue``       entries in allocation order, fetch port, fill order
   Fill engine      ``cauca_fill_engine``       slot choice, bank writes, line valid bits, page abort
   Staging banks    ``cauca_staging_banks``     eight macros as four banks, one access per bank a cycle
   Waiter store     ``cauca_waiter_store``      waiter macro, chain order flops, insert sequence
   Chain walker     ``cauca_chain_walker``      held head word, replay of ready heads
   Response         ``cauca_response``          staged and replay jobs, line reads, lane buffer
   Install          ``cauca_install``           page stream to the east port, end of install
   ===============  ==========================  =======================================================

2. Pipeline
===========

2.1 Request path
----------------

A request enters the two-entry request buffer. The miss table compares the
buffer head against every entry and every page slot in the cycle it is at
the head, and its decision is registered at the edge that pops it. The page
is held by its entry until the last fill beat and by its slot from then on,
so the compare covers ``MISS_ENTRIES`` entry pages and four slot pages. The
outcomes are listed below.

.. table:: Compare outcomes

   ==========================================  ==========================================================
   Condition                                   Action at the edge of the compare
   ==========================================  ==========================================================
   bad window or low address bits              error job into the staged queue
   slot page matches                           staged job, slot read count incremented
   entry matches, page aborted                 error job
   entry matches, line valid                   staged job, slot read count incremented
   entry matches, line not valid               insert job for the entry, one waiter taken
   no match                                    first free entry allocated, fetch queued, insert job
   ==========================================  ==========================================================

An allocation writes the entry at the same edge as the decision, so the next
request in the buffer already matches the new page. Every request in the
buffer already holds an entry and a waiter (section 5.6), so a request stays
at the buffer head only while its staged or insert queue is full.

2.2 Staged-line read
--------------------

The staged queue holds two jobs. The line sequencer loads one job, staged or
replayed, and issues its four beats, beat ``b`` to bank
``(line + b + offset) mod 4`` at row ``{slot, line}``, where ``offset`` is
the slot's bank offset (section 2.3). A line read always takes its bank. Read data is taken into the three-entry lane
buffer in the cycle after the read, with the tag and the error and last
flags. A credit counter of three covers the two cycles from a read to its
pop at the port, so the lane carries one beat a cycle when ``rsp_ready``
stays high. When both a staged job and a replay wait, the sequencer takes
them in turn.

2.3 Fill
--------

At the first beat of a page the fill engine takes the entry at the head of
the fill order and the lowest free slot, clears the slot's 64 line valid
bits, sets the slot's bank offset and copies the page into the slot record.
Beat ``b`` of line ``l`` is written at row ``{slot, l}`` of bank
``(l + b + offset) mod 4``, so each stream moves on by one bank every beat
and a line's four beats lie in four banks. The offset is chosen so that the
page's first beat goes to the bank that the previous page's next line would
have taken, and the fill never writes one bank in two consecutive beats. The
fourth beat of a line sets its valid bit.

A beat is written in the cycle it leaves the fill buffer unless a line read
takes its bank. It then waits in the held-beat register and is written in a
later cycle, ahead of a new beat, with at most one fill write a cycle. A held
beat is written within three cycles, and a new beat never finds both its own
bank and the held beat's bank read (Cauca-MSHR protocol models, section 11),
so the fill link is never held back once a page has its slot. The first read
of a line comes two cycles after its last beat at the earliest, so no read
meets a held beat of its own line. Without a free slot the first beat waits at the buffer head, and the
buffer takes one more beat before ``fill_ready`` falls.

2.4 Install
-----------

A page whose 256 beats arrived without error is installed in line order 0 to
63, beat order 0 to 3, with ``install_addr = {page, line, beat}`` and
``install_poison`` at 0. Beat ``b`` of line ``l`` is read from bank
``(l + b + offset) mod 4``. Install reads take a bank only when neither a
line read nor a fill write uses it. The engine then waits for ``install_done``,
ends the install as section 5.4 describes, and only then takes the next page.

3. Storage
==========

The slice holds the state listed below. Data registers carry no reset.

.. table:: Slice storage

   ===========================  ===============================================  =============
   Store                        Contents                                         Bits
   ===========================  ===============================================  =============
   Staging banks                eight ``fakeram_256x64``, 4 slots x 256 beats    macros
   Waiter macro                 ``fakeram7_64x28``, ``{next, line, tag}``        macro
   Miss entries                 page, first line, slot, flags, insert count      16 x 42
   Page slots                   page, read count, flags                          4 x 40
   Line valid bits              one per line and slot                            256
   Bank offsets                 one per slot, and the fill engine's own          5 x 2
   Held fill beat               valid, bank, row, data                           139
   Chain order flops            valid, entry, rank, successor rank, tail         64 x 18
   Chain heads                  head waiter, chain not empty                     16 x 7
   Request and fill buffers     2 x 64, 2 x 129                                  386
   Lane and install buffers     3 x 149, 3 x 165                                 942
   Fetch buffer, queues         fetch 2 x 34, staged 2 x 25, insert 2 x 32       182
   ===========================  ===============================================  =============

Wide register groups that share an enable (entry and slot pages, valid bits
of a slot, each waiter's order flops, buffer entries, job and read stages,
the held head word) are clocked through ``cauca_clock_gate``. The slice
synthesizes to 4,355 flops, 110 clock gates and about 21,700 ASAP7 cells
before scan, buffering and clock tree (estimate from Yosys and ABC at the LVT
SS corner).

4. Waiter chains
================

4.1 Order
---------

Each page has one chain, kept in fill order. The rank of a waiter is its
line minus the page's first line, modulo 64, which is the order in which the
fill delivers the lines. Waiters of one rank keep their acceptance order,
because a new waiter goes behind every waiter of equal or lower rank.
Chains are replayed only from the head, so no waiter is ever unlinked from
the middle.

4.2 Insert
----------

The chain order flops hold, for each of the 64 waiters, its entry, its rank,
the rank of its successor and a tail flag. The predecessor of a new waiter of
rank ``r`` is the one waiter of its entry with a rank of at most ``r`` whose
successor ranks above ``r`` or which is the tail. All 64 waiters evaluate
this at once. Without such a waiter the new one becomes the head.

Inserts run one at a time from a two-entry queue, in the steps below. The
macro has no write mask, so the predecessor's word is read and written back
with the new ``next``.

.. table:: Insert sequence

   =========  =====================================================================
   Cycle      Action
   =========  =====================================================================
   compare    predecessor match over 64 waiters, free waiter chosen, all registered
   link       new head: write the new word and update the flops, done.
              Otherwise read the predecessor's word
   pred       write the predecessor with ``next`` set to the new waiter
   new        write the new waiter with the old ``next``, update the flops
   =========  =====================================================================

An insert behind a predecessor takes four cycles and a new head two, so the
slice accepts a merge every four cycles while staged reads of other pages
keep the lane busy. The walker uses the macro only in the compare cycle and
between inserts.

4.3 Walk
--------

The walker holds the head word of one page in registers. A page whose fill
has ended, or that aborted, is drained first, and otherwise the walker holds
the head of the page being filled. A held head whose line is valid, or whose
page has ended or aborted, is replayed: its job goes to the line sequencer
with the error flag of an aborted page, the waiter is freed, the entry's head
moves to the held ``next``, and the walker reads the new head. A line whose
fourth beat is written in the current cycle already counts as valid for the
held head.

5. Hazards
==========

5.1 Read counts and release
---------------------------

Every staged or replayed read of a slot counts in the slot until its fourth
beat leaves the slice on ``rsp``. An entry counts the inserts that are queued
or in progress. An entry is freed once its page has had its 256th beat, its
chain is empty and no insert is pending. A slot is freed once its entry is
freed, its page is closed or aborted, and its read count is zero. A slot is
therefore never written while a read that matched its page is unanswered.

5.2 Merge against the last beat of a line
-----------------------------------------

The valid bit is set at the edge that writes the fourth beat, so a compare
that sees it issues its read at least two cycles after that write. A merge
compared in the cycle of the fourth beat is always linked, even when the line
has turned valid before the insert is written. The walker replays any held
head whose line is valid, so that waiter is reached in turn, and waiters of
one line keep their acceptance order.

5.3 Stale next in the held head
-------------------------------

The walker reads the head before the line's last beat lands, so an insert can
change the held waiter's ``next`` in the macro. In the cycle an insert is
written, a new predecessor equal to the held waiter updates the held
``next``, and a new head of the same page replaces the held word. While an
insert of a page is queued or in progress, the walker replays no waiter of
that page, so the predecessor chosen in the compare cycle stays in the
chain until its new link is written.

5.4 End of install
------------------

``install_done`` is registered at the pin. At that edge the slice counts the
requests still in its request buffer, all of which were accepted no later
than ``install_done``. The slot keeps matching until those requests have
been compared, and stops matching at the edge of the last of them.

5.5 Page abort
--------------

The first beat with ``fill_err`` marks the entry aborted, and every later
beat of the page is accepted and dropped. From the next compare on, a read
of the page gets an error job, and the walker answers every waiter of the
chain with an error line. An aborted page is never installed. It stops
matching in the cycle of its 256th beat, so a request accepted with that
beat is a new miss. Abort and valid bits are both kept in the fill engine,
so a poison bit per line can later take the place of the page abort there.

5.6 Request credit and install window
-------------------------------------

``req_ready`` is registered and decided one cycle ahead of the transfer that
it allows. Outside the install window it is high only when the free entries
and the free waiters each exceed the requests in the buffer plus the one
being accepted in the current cycle. Every request that is accepted and not
yet compared therefore holds one entry and one waiter, whatever its outcome.
The count is conservative, because a staged-line read also holds its credit
until it is compared. Free entries are counted from the entry valid flops,
and free waiters by a counter that falls with each insert job and rises with
each replay. All ``MISS_ENTRIES`` entries and all 64 waiters can be in use.

The install window runs from the cycle after the last install beat is taken
up to and including the cycle of ``install_done``. In the window
``req_ready`` ignores the credit and follows only the space in the request
buffer, because the spine then passes only reads of the page being
installed. These hit the slot and need neither an entry nor a waiter, so the
install always ends. The window is opened from the ``install_ready`` pin in
the cycle of the last beat and closed from the ``install_done`` pin, each a
gate or two from the ``req_ready`` register. An install starts once a page
is staged and the previous install has ended.

Note that any other request passed in the window may find no entry or
waiter. It then waits at the buffer head and keeps the slot matching
(section 5.4), which holds back the next install. The interface excludes
such a request.

6. Latency
==========

The two paths below are counted in rising edges from the first transfer,
with nothing else in flight and ``rsp_ready`` high.

.. table:: Staged-line read

   ====  ==============================================================
   Edge  Event
   ====  ==============================================================
   0     request accepted into the request buffer
   1     compare registered, job in the staged queue
   2     job loaded into the line sequencer
   3     bank samples the read of beat 0
   4     beat 0 in the lane buffer, ``rsp_valid`` high
   5     beat 0 transferred
   ====  ==============================================================

.. table:: Last fill beat to first waiter

   ====  ==============================================================
   Edge  Event
   ====  ==============================================================
   0     fourth beat of the line accepted into the fill buffer
   1     beat written, valid bit set, held head in the replay register
   2     replay loaded into the line sequencer
   3     bank samples the read of beat 0
   4     beat 0 in the lane buffer, ``rsp_valid`` high
   5     beat 0 transferred
   ====  ==============================================================

Both paths take five cycles against a target of six. The walker must hold
the head before the line completes, which it does from three cycles after the
page's first beat unless an insert of that page holds the macro port.
