============================
Cauca-MSHR protocol models
============================

The ordering and replay rules of the slice are checked by two Murphi models
before the slice RTL is relied on. ``model/cauca_protocol.m`` describes one
slice and its links as atomic messages. ``model/cauca_pipeline.m`` describes
the slice cycle by cycle, with the miss table, the waiter flops, the waiter
macro, the chain walker, the insert unit, the valid bits and the read counts.
Both are checked by rumur at the smallest size at which requests collide.
Each model holds the frozen design and, behind the constant ``LINE_POISON``,
the line poison change of section 11 of the Cauca-MSHR interface
specification (section 10).

1. Message model
================

1.1 Contents
------------

The message model holds the host, the spine request queue, one slice, the
flash controller and the DRAM cache. Every rule is one atomic step of one
agent. The steps are listed below.

.. table:: Steps of the message model

   =================================  ==========================================================
   Step                               Effect
   =================================  ==========================================================
   host sends a DRAM-cache miss       request enters the spine queue, only for a page the DRAM cache does not hold
   slice accepts a request            compare, then a staged-line read, a merge in rank order or a miss with one fetch
   flash sends a fill beat            next beat of the oldest fetch, in wrap order from the first line, with or without error
   slice accepts a fill beat          takes a slot at the first beat, marks the line valid or aborts the page
   slice replays a chain head         head waiter joins the response queue once its line is valid, or with an error once aborted
   slice sends a line                 response queue head is read from the slot and sent, the read count falls
   slice starts an install            one staged page at a time
   slice sends an install beat        one beat a line, read from the slot
   DRAM cache takes an install beat   the last beat marks the page cached
   spine reports install done         once every request queued before the last beat has reached the slice
   slice releases an entry            installed or aborted entry with an empty chain and no read outstanding
   DRAM cache evicts a page           the page may be requested and fetched again
   =================================  ==========================================================

A message that its receiver does not expect stops the check with an error.
These are a fill beat with no fetch outstanding or matched to the wrong
fetch, an install done for a page that is not being installed, and a response
for a request that is not outstanding.

1.2 Size
--------

The model has 2 miss-table entries, 2 page slots, 2 pages of 2 lines, 2
request identities and a spine queue of 2. A line is one fill beat and one
response transfer. Waiter chains hold request identities in order, so the
waiter macro is not modelled here. Request identities and pages are
scalarsets, so symmetric states are counted once.

2. Pipeline model
=================

2.1 Contents
------------

Every rule firing of ``clock`` is one rising edge of ``clk``. The rule
parameters are the inputs of that cycle: the request offered at the slice
pins, a fill beat (none, good or errored), ``rsp_ready``, ``install_ready``
and ``install_done``. The next state is computed from the state at the start
of the cycle, apart from the same-cycle paths listed in section 2.3. The
tables and registers of the slice are listed below.

.. table:: Slice state in the pipeline model

   ===================  =============================================================
   Item                 Contents
   ===================  =============================================================
   Ingress buffer       two requests, ``req_ready`` high while one place is free
   Miss table           per entry: state, page, first line, slot, beats, head, tail, read count, install-done count
   Waiter flops         per waiter: valid, entry, line, last waiter of its line
   Waiter macro         per waiter: ``{next, line, tag}``, one access a cycle, read data one cycle later
   Chain walker         held head word and its waiter index
   Insert unit          phase, entry, new waiter, line, tag, predecessor and its word
   Valid bits           per slot and line, with the staged data of each line
   Fetch order          entries in fetch order, matched to fills
   Response queue       two reads (staged-line reads, replays and error lines) in lane order
   Install              entry and beat of the page being installed
   ===================  =============================================================

2.2 Cycle behaviour
-------------------

A request in the ingress buffer is compared against every entry in one cycle.
A miss allocates an entry and a waiter, queues a fetch and starts a one-cycle
insert that writes the waiter's word and makes it head and tail. The request
of the next cycle sees the new entry and can merge with it.

A merge allocates a waiter and starts an insert. In its first cycle the insert
selects the predecessor from the waiter flops: the last waiter of the same
entry whose rank is not above the new waiter's rank. Without a predecessor the
new waiter is written as the new head in that cycle. With one, the insert reads
the predecessor's word, writes the new word with the predecessor's ``next``, and
then rewrites the predecessor with ``next`` set to the new waiter. The 28-bit
word has no write mask and the predecessor's tag is held only in the macro, so
the rewrite needs the read. The valid bit of the new waiter's line is checked
again in the cycle that links it. If the line has turned valid, or the page has
aborted, the waiter is not linked and is answered as a staged-line read or an
error line.

The chain walker keeps one head word read ahead of time. When the held word is
still its chain's head and its line is valid, or the page has aborted, the
walker queues the replay, frees the waiter, moves the head to the held ``next``
and reads the new head in the same cycle. Otherwise it reads the head of a chain
that can replay, or else the head of the page being filled.

An installed entry stops matching once every request accepted at the slice pins
up to the ``install_done`` cycle has been compared. An aborted entry stops
matching after its last beat. Entry and slot are released as stated in the
interface specification, section 6.

2.3 Stalls and same-cycle paths
-------------------------------

The model has only the stalls and bypasses listed below.

.. table:: Stalls and bypasses in the pipeline model

   =====================================  ============================================================
   Condition                              Effect
   =====================================  ============================================================
   insert in flight                       compare held, except in the insert's last cycle
   no free entry (miss) or waiter         compare held
   response queue full                    staged-line read compare, replay and insert conversion held
   insert in flight on an entry           walker does not replay that entry
   insert and walker in one cycle         insert uses the macro, walker waits
   no free slot at a first beat           ``fill_ready`` low
   last beat of a line accepted           line counts as valid in the compare and the insert check of that cycle
   macro write to the held waiter         held word updated with the written word
   read matched in the cycle of release   release waits a cycle
   =====================================  ============================================================

2.4 Size
--------

The model has 2 entries, 2 slots, 2 pages of 2 lines, 2 waiters, 2 request
identities, an ingress buffer of 2 and a response queue of 2. A line is one fill
beat and one response transfer. Idle fields are undefined, freed waiters'
macro words included, and a held word that is no longer a head is dropped.

3. Properties
=============

Both models check the properties listed below.

.. table:: Properties

   ==========================  ====================================================================
   Property                    Check
   ==========================  ====================================================================
   Data                        a response carries the staged data of its own page and line, an install beat that of its page
   Errors                      an error line answers only a request to a page whose fill carried an error
   Order                       staged-line reads in acceptance order, one page's waiters in fill order, one line's waiters in acceptance order
   No loss, no duplicate       every response answers an outstanding request once, and every request can still be answered (liveness)
   No refetch                  a miss never fetches a page that the DRAM cache holds, and one page has at most one matching entry
   Slots                       no slot is held by two entries, no read uses a released entry or slot
   Chains                      a replay takes the word of a waiting request, a chain does not end before its tail, an insert never links behind a freed waiter
   ==========================  ====================================================================

Deadlock freedom is checked as the liveness property. From every reachable
state, a state with every request answered must be reachable. The message
model also fails on a state with no enabled rule. Fairness is not assumed.

4. Results
==========

``model/run.sh`` generates each verifier, compiles it with ``gcc -O2 -mcx16``
and runs it with 3 threads. The results on the build machine are listed
below.

.. table:: Model results

   ==================  =======  ==========  ===========  ==========
   Model               Result   States      Rules fired  Check time
   ==================  =======  ==========  ===========  ==========
   ``cauca_protocol``  pass     2,133,734   8,283,218    51 s
   ``cauca_pipeline``  pass     442,228     2,680,064    105 s
   ==================  =======  ==========  ===========  ==========

5. Design rules taken by the models
===================================

The models needed the rules below, which the specification leaves open. Each
is a rule for the RTL, and rules 1, 2 and 14 are seen at the ports.

1. The spine reports ``install_done`` only after every request accepted at
   ``req`` for that slice before the last install beat was accepted has been
   passed to the slice.
2. A slice entry keeps matching after ``install_done`` until every request
   that the slice accepted at its pins up to that cycle has been compared,
   because those requests may still sit in the ingress buffer.
3. The read count also holds an aborted page. A replay queued before the
   errored beat keeps entry and slot until its last beat has been sent.
4. A merge selects its predecessor in the first cycle of its insert, from the
   waiter flops, and not in the compare cycle. A miss in the previous cycle
   has not yet set its flops when the next compare runs.
5. The waiter flops hold a last-of-line bit beside entry and line. Entry and
   line alone cannot tell which of two waiters of one line comes last.
6. An insert after a predecessor takes three macro cycles (read, write the
   new word, rewrite the predecessor), an insert at the head takes one. The
   compare is held meanwhile and may run in the insert's last cycle.
7. The walker does not replay an entry while an insert on it is in flight,
   so the predecessor cannot leave the chain before it is rewritten.
8. Any macro write to the waiter that the walker holds also updates the held
   word.
9. The walker holds at most one word, tagged with its waiter index, and drops
   it when it is no longer the head. It prefers a chain whose head can replay
   over the one it holds, so a held chain of a page still in fill cannot keep
   another page's slot from release.
10. The insert unit has priority over the walker at the macro port.
11. A full response queue holds the compare of a staged-line read. This stall
    is not stated in the plan.
12. An aborted entry may be released in the cycle of its last beat, but not in
    a cycle in which the compare matched it, nor while an insert on it is in
    flight. An installed entry is released from its registered state only.
13. An insert whose page aborts while it is in flight is answered with an
    error line at its link cycle and is not linked.
14. After ``install_done`` and an eviction from the DRAM cache, a new miss can
    allocate a second entry for a page whose earlier entry is still releasing.
    The model reaches this state. The two entries never both match, and each
    has its own slot and chain.

6. Counterexamples
==================

Each rule above that guards a property has a switch in its model. Setting
the switch to 0 removes the rule, and the model then fails with the trace
summarized below. Every variant runs with ``model/run.sh SWITCH=0`` on one
thread, so its search is breadth-first and gives the same shortest trace on
every run.

.. table:: Variant switches

   ========================  ===========  ======  ============================================
   Switch                    Model        Rule    Failure
   ========================  ===========  ======  ============================================
   ``DONE_AFTER_QUEUE``      protocol     1       page fetched while the DRAM cache holds it
   ``RELEASE_ON_COUNT``      protocol     3       read of a released slot
   ``DONE_AFTER_INGRESS``    pipeline     2       page fetched while the DRAM cache holds it
   ``SELECT_IN_INSERT``      pipeline     4       waiters out of fill or acceptance order
   ``WALKER_WAITS``          pipeline     7       insert links behind a waiter that has left the chain
   ``WALKER_BYPASS``         pipeline     8       chain ends before its tail
   ``RELEASE_SEES_MATCH``    pipeline     12      read of a released entry
   ``RELEASE_SEES_INSERT``   pipeline     12      read of a released entry
   ========================  ===========  ======  ============================================

In the traces below A and B are two requests to one page. A pipeline trace
counts cycles from the first request at the slice pins.

6.1 Install done ahead of the spine queue
-----------------------------------------

A (line 0) and B (line 0) enter the spine queue. A reaches the slice, misses
and fetches the page. Both beats fill and the page is installed. The DRAM cache
accepts the last install beat and ``install_done`` is reported at once, while B
is still in the spine queue. The entry stops matching, and B misses and fetches
the page again while the DRAM cache holds it.

6.2 Aborted page released under a replay
----------------------------------------

A (line 0) misses and line 0 is filled. The flash controller sends the second
and last beat of the page with the error flag, and A is replayed before the
slice accepts that beat. The page then aborts with an empty chain. A release
that ignores the read count frees entry and slot, and A's queued read then
reads a released slot.

6.3 Install done ahead of the ingress buffer
--------------------------------------------

.. table:: Trace of ``DONE_AFTER_INGRESS=0``

   =====  ====================================================================
   Cycle  Event
   =====  ====================================================================
   0      A (line 0) accepted at the pins
   1      A misses, entry 0 allocated, fetch queued
   2, 3   beats of lines 0 and 1 accepted, page staged
   4      install starts, A replayed
   5, 6   install beats accepted, page cached
   7      ``install_done``, and B (line 0) accepted at the pins in the same cycle
   8      B misses and fetches page 0 while the DRAM cache holds it
   =====  ====================================================================

6.4 Predecessor selected in the compare cycle
---------------------------------------------

.. table:: Trace of ``SELECT_IN_INSERT=0``

   =====  ====================================================================
   Cycle  Event
   =====  ====================================================================
   0      A (line 0) accepted
   1      A misses, B (line 0) accepted
   2      A's word and flops written, B compared and merged, predecessor search finds no flops for A
   3      B written as the head, in front of A
   4      line 0 turns valid, walker reads B
   5      B is replayed before A, out of acceptance order
   =====  ====================================================================

6.5 Walker replays the predecessor during an insert
---------------------------------------------------

.. table:: Trace of ``WALKER_WAITS=0``

   =====  ====================================================================
   Cycle  Event
   =====  ====================================================================
   0      A (line 0) accepted
   1      A misses
   2      A written, B (line 1) accepted
   3      B merges, walker reads A
   4      insert selects and reads A, line 0 turns valid
   5      walker replays A and empties the chain, insert writes B's word
   6      insert would rewrite A, which has left the chain, and B is lost
   =====  ====================================================================

6.6 Walker without the bypass
-----------------------------

.. table:: Trace of ``WALKER_BYPASS=0``

   =====  ====================================================================
   Cycle  Event
   =====  ====================================================================
   0      A (line 0) accepted
   1      A misses
   2      A written as the only waiter, B (line 0) accepted
   3      B merges, walker reads A and holds ``next`` empty
   4      insert selects and reads A
   5      insert writes B's word
   6      insert writes A.next = B, the held word keeps the old ``next``, an errored beat aborts the page
   7      walker replays A and moves the head to the stale ``next``, leaving B unreachable behind the tail
   =====  ====================================================================

The same failure follows without the error. With B on line 1 and a good beat
of line 0 accepted in cycle 6, A replays in cycle 7 and B is lost in the same
way. Both traces are 8 cycles long, and a run on 3 threads can report either.

6.7 Aborted entry released under a matching read
------------------------------------------------

.. table:: Trace of ``RELEASE_SEES_MATCH=0``

   =====  ====================================================================
   Cycle  Event
   =====  ====================================================================
   0, 1   A (line 0) accepted, misses
   2      A written
   3      first beat carries an error, page aborted, walker reads A
   4      A replayed as an error line
   5      A's error line sent, B (line 0) accepted
   6      B matches the aborted page in the cycle of its last beat, entry and slot released in the same cycle
   7      B's error line refers to a released entry
   =====  ====================================================================

6.8 Aborted entry released under an insert
------------------------------------------

.. table:: Trace of ``RELEASE_SEES_INSERT=0``

   =====  ====================================================================
   Cycle  Event
   =====  ====================================================================
   0, 1   A (line 0) accepted, misses
   2      A written
   3      line 0 turns valid, walker reads A
   4      A replayed, chain empty, B (line 1) accepted
   5      B merges, and the last beat of the page carries an error
   6      entry and slot released while B's insert is in flight, B turned into an error line
   7      B's error line refers to a released entry
   =====  ====================================================================

7. Cases examined
=================

The cases below were worked through the pipeline model. The model passes each
with the rules of section 5.

.. table:: Cases and the model's answer

   ===============================================  ==================================================================
   Case                                             Answer
   ===============================================  ==================================================================
   merge behind the waiter the walker has read      handled by rules 7 and 8, failures in sections 6.5 and 6.6
   read near the end of an install                  served from the staged page, never refetched, by rules 1 and 2
   aborted entry freed under a read that matched    prevented by rule 12, failure in section 6.7
   line completes while its merge is in flight      the link-cycle check answers it as a staged-line read (reached)
   ===============================================  ==================================================================

The rate of ordered insertion is not a model property. An insert after a
predecessor holds the compare for two cycles and takes the macro port for
three, so merges that land behind a waiter are accepted at one every three
cycles, and staged-line reads behind them wait as well. An insert at the head
costs one cycle. The walker needs one macro read per replayed line, and the
response lane takes four cycles per line, so the port has room for both at the
rate of one merge per four cycles.

8. What the models leave out
============================

* Lines are one beat and pages two lines, so the 4-beat line, the 256-beat
  page and the bank scheduler's per-bank conflicts are not modelled here.
  Section 11 checks the bank scheduler on its own.
* Slots equal entries, so ``fill_ready`` is never held low for want of a slot,
  and waiters equal requests, so the free list is never empty.
* At 2 lines a merge in front of a non-empty chain cannot occur, because the
  miss always holds rank 0. The pipeline model with 3 lines reaches that case.
  Without its liveness property it passes in 3,327,076 states and 301 s, and
  with it the check runs past five minutes, so it is not part of
  ``make model``.
* One slice only. The spine's request split, fetch merge, fill routing and
  install merge across four slices are abstracted as one queue and one link.
* Latency targets, throughput, bad requests, the register port, reset and scan
  are not modelled.
* The line poison change is modelled behind ``LINE_POISON``, with the cuts
  listed in section 10.4.

9. Running
==========

``make model`` runs ``model/run.sh``, which needs the Debian package
``rumur`` and ``gcc``. It writes verifiers and logs to ``build/model/`` and
prints one line per model with its result, state count and check time. It
exits non-zero when a model fails or cannot be built or run. Arguments of the
form ``SWITCH=0`` set a variant switch in every model that declares it and run
only those models. ``LINE_POISON=1`` selects the line poison change in both
models, alone or with a switch. ``MODEL_THREADS`` sets the thread count of a
check without switches (3 if unset). ``make model`` checks the frozen design
and then the line poison change, and runs the bank schedule search of
section 11 with and without page offsets.

10. Line poison change
======================

10.1 Contents
-------------

With ``LINE_POISON`` set to 1, an errored fill beat no longer aborts its
page. The beat is staged like a good one, its line turns valid as usual and
the slot's poison bit of that line is set in the same step. The flash
controller's record of each staged line tells the checks whether its beat was
errored, and no rule of the slice reads it. The changed steps are listed
below.

.. table:: Steps changed by the line poison change

   ================================  ==============================================================
   Step                              Effect with ``LINE_POISON`` = 1
   ================================  ==============================================================
   slice accepts a fill beat         stages every beat, sets the line's poison bit on an errored one
   slice accepts a request           a staged-line read of a poisoned line joins the queue as an error line
   slice replays a chain head        a waiter of a poisoned line is replayed as an error line
   slice sends an install beat       ``install_poison`` is the poison bit of the beat's line
   first beat of a page              clears the poison bits of the slot it takes
   ================================  ==============================================================

No page aborts in this variant, so every page is installed and released as
in sections 6.2 and 6.3 of the interface specification. The switches of the
page abort (``RELEASE_SEES_MATCH``, ``RELEASE_SEES_INSERT``) then guard
nothing.

10.2 Properties
---------------

The properties of section 3 hold with the errors property replaced by the
rules below.

.. table:: Properties of the line poison change

   ==========================  ====================================================================
   Property                    Check
   ==========================  ====================================================================
   Poison                      an error line answers only a read of a line whose own fill beat was errored
   No escape                   a response with data never carries a line whose fill beat was errored
   Install poison              ``install_poison`` of every install beat equals the errored record of its line
   ==========================  ====================================================================

10.3 Design rules
-----------------

The line poison change needed the rules below. Each is a rule for the RTL,
and rules 15 and 16 are seen at the ports.

15. A read compared in the cycle in which an errored last beat of its line
    is accepted counts the line as valid, so it becomes a staged-line read,
    and it must be answered as an error line. The same holds for an insert
    whose link-cycle check finds its line just turned valid. Every read that
    sees a line valid must see its poison, wherever the bit is looked up.
16. The poison bits of a slot are cleared when the first beat of a page takes
    the slot, and the poison of an errored first beat is set in that same
    cycle.
17. An error line of a poisoned line counts in its entry like any other read,
    as rule 3 requires for an aborted page, so entry and slot stay held until
    its last beat is sent.

10.4 Size and cuts
------------------

The sizes are those of sections 1.2 and 2.4. In the pipeline model only the
fill of page 0 may carry errored beats, which keeps the check under five
minutes. Page 1 then always fills without error, so a slot that page 1 takes
after page 0 shows a stale poison bit at once. The message model lets every
beat be errored.

10.5 Results
------------

The results of both designs on the build machine are listed below, each model
run on 2 threads (``MODEL_THREADS=2``).

.. table:: Model results on 2 threads

   ==================  ===========  ======  ==========  ===========  ==========
   Model               Design       Result  States      Rules fired  Check time
   ==================  ===========  ======  ==========  ===========  ==========
   ``cauca_protocol``  frozen       pass    2,133,734   8,283,218    61 s
   ``cauca_pipeline``  frozen       pass    442,228     2,680,064    124 s
   ``cauca_protocol``  line poison  pass    7,218,754   27,471,829   206 s
   ``cauca_pipeline``  line poison  pass    653,460     3,545,744    186 s
   ==================  ===========  ======  ==========  ===========  ==========

The frozen design reaches the states of section 4, whose check times were
taken on 3 threads. The run was ``MODEL_THREADS=2 make model`` at commit
``a13f506``.

10.6 Counterexamples
--------------------

Each rule of section 10.3 that guards a property has a switch. Each runs with
``model/run.sh LINE_POISON=1 SWITCH=0`` on one thread and fails with the trace
summarized below.

.. table:: Variant switches of the line poison change

   ==================  ==================  ======  ====================================================
   Switch              Model               Rule    Failure
   ==================  ==================  ======  ====================================================
   ``POISON_BYPASS``   pipeline            15      poisoned line answered with data
   ``POISON_CLEAR``    protocol, pipeline  16      error response for a line without an errored beat
   ==================  ==================  ======  ====================================================

10.6.1 Poison without the same-cycle path
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. table:: Trace of ``POISON_BYPASS=0``

   =====  ====================================================================
   Cycle  Event
   =====  ====================================================================
   0      A (line 0) accepted
   1      A misses, B (line 0) accepted
   2      line 0's only beat accepted with an error, B compared in that cycle sees the line valid but not poisoned and is queued as a staged-line read with data
   3      B's line sent with the data of a poisoned line
   =====  ====================================================================

10.6.2 Poison kept by the next page
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In the message model, A (page P, line 0) and B (page Q, line 0) miss. P's
line 0 is filled with an error and line 1 without, A is answered with an
error line, and P is installed and released. Q's first beat, without error,
takes P's slot, B is replayed from it and is answered with an error line,
although no beat of Q was errored. The pipeline model finds the same failure
as listed below.

.. table:: Trace of ``POISON_CLEAR=0`` in the pipeline model

   =====  ====================================================================
   Cycle  Event
   =====  ====================================================================
   0, 1   A (page 0, line 0) accepted, misses
   2      line 0 filled into slot 0
   3      line 1 filled with an error, page staged with line 1 poisoned
   4      install starts, A replayed
   5, 6   install beats accepted, page cached, B (page 1, line 1) accepted
   7      ``install_done``, A's line sent, B misses
   8      entry 0 and slot 0 released
   9      page 1's first beat, line 1 without error, takes slot 0, whose bit of line 1 is still set
   10     B replayed as an error line
   11     error line sent for a line without an errored beat
   =====  ====================================================================

Each counterexample is repeated at full size by the line poison runs of the
benches (Cauca-MSHR verification, section 10).

11. Bank schedule search
========================

``model/bank_schedule.py`` searches every sequence of line reads and fill
beats at the staging banks of one slice (Cauca-MSHR slice, section 2.3). A
line read takes the bank ``(line + beat + offset) mod 4`` of each beat, may
stall in any cycle and may start any line after its fourth beat. The fill may
leave a gap in any cycle, and a page may end after any sixteenth beat and be
followed by a page with any first line. Install reads come last at every bank
and cannot change the outcome, so they are left out. The search fails when a
new beat finds both its own bank and the held beat's bank read, or when a beat
stays held for more than three cycles.

Its results are listed below (``make model``, 2026-12-24).

.. table:: Bank schedule search

   ==================================  ==========================================  ======
   Scheduler                           Result                                      States
   ==================================  ==========================================  ======
   page offsets, as built              passes, a beat held at most three cycles    13,568
   every page at offset 0              fails: two beats for one read bank          3,502
   ==================================  ==========================================  ======

Without page offsets, the last beat of a page (line ``f - 1``, beat 3) and
the first beat of the next page can fall in one bank, and a line read that
ends and starts there holds that bank for both cycles.

