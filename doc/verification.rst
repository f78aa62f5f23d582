==============================
Cauca-MSHR verification
==============================

The slice ``cauca_slice`` and the top level ``cauca_mshr`` are each verified
by a self-checking testbench written from the Cauca-MSHR interface
specification. Both benches feed every transfer seen at the design's ports
into one transaction-level reference model, which judges every response line,
fetch and install beat. A short four-state simulation of the top checks
that no control output is unknown after reset.

1. Reference model
==================

1.1 Structure
-------------

The model (package ``cauca_ref_pkg``) holds one object per slice. It does not
copy the microarchitecture. It tracks each fetch of a page as an epoch, from
the miss to the release of section 6 of the interface specification, and
decides for every request which epochs may answer it. The bench calls the
model in each cycle, in a fixed order: end of install, install beat, fill
beat, fetch, request, response beat, events. A request accepted in a cycle
therefore sees the line completions and aborts of that same cycle. A page
released by an install in that cycle still matches it.

1.2 Data
--------

Fill data is a function of page, line, beat and fetch number. The fetch
number counts every fetch of the run and is never reset. Each beat carries
the low 16 bits of its fetch number in bits ``[127:112]``, followed by the
page, line and beat and 76 bits of a hash of all four. The top bench starts the
count at ``0x7F80``, so that bits 7 and 15 of the number take both values in
a short run. A response beat
therefore names the fetch that it was read from, and every response and
install beat is compared bit for bit.

1.3 Outcome of a request
------------------------

A good request accepted while its page is held is answered by that epoch.
One accepted while the page is not held joins a pending epoch, which becomes
the next fetch of that page. An installed page is held up to and including
the cycle of ``install_done`` at the slice, and the cycle in which the east
link accepts its last beat at the top. An aborted page is held until its
256th beat is accepted. The model allows more than one outcome only where the
specification does, as listed below.

.. table:: Outcomes left open by the specification

   ==================================================  ===========================================
   Case                                                Accepted outcomes
   ==================================================  ===========================================
   request to an aborted page accepted before its      error line, or a new miss, unless the
   256th beat and not yet counted by a class event     slice counted it as a miss or merge
   read of a line valid before the abort, answered     data or error line
   after the abort
   request accepted two or more cycles after the       error line only
   errored beat
   ==================================================  ===========================================

A data answer must come from an allowed epoch, its line must have been valid
before its first beat, and a line that was not valid before the abort never
returns data. An error answer must come after the abort, and never for a read
that the slice counted as staged before the abort.

At the top level the model also treats a request accepted in the cycle of an
aborted page's 256th beat as accepted before it. The spine's fill buffer can
hold the last beats of the page while the request reaches the slice.

1.4 Install window
------------------

A slice holds at most ``MISS_ENTRIES`` pages waiting for or receiving their
fill and at most ``WAITERS`` waiters. In the install window of a slice, from
the cycle after its last install beat is taken up to and including the cycle
of ``install_done``, the spine passes only reads of the installing page.
The slice bench marks every request accepted in that window, and the model
requires each marked request to be counted as a staged-line read. The top
bench cannot see the window. It checks instead that reads of the installing
page accepted at ``req`` up to the east link's last beat are served from the
staged page, even when misses of the same slice wait ahead of them in the
spine.

At the top the window opens in a cycle that the ports do not show. The spine
takes the slice's last install beat before the east link accepts it, and it
can hold that beat for as long as ``install_ready`` stays low. The slice sends
its 256 install beats only after the page's last fill beat, at most one a
cycle, so the window cannot open earlier than 256 cycles after that beat is
accepted at the top's ``fill`` port. A staged-line read therefore counts as a
possible window pass when it is answered from its page 256 or more cycles
after the page's last fill beat and was accepted at ``req`` no later than the
east link's last beat of the page. A read answered before that beat has come
meets the second condition.

A possible window pass may overtake older requests of its slice, so it does
not advance the acceptance order against which later staged-line reads are
checked. Two rules still apply to it. No staged-line read accepted after it
that is not a possible pass may be answered before it, and the staged-line
reads of one page are answered in acceptance order, because the spine passes
a page's reads in their order. Where installs are held, every read of a
staged page is a possible pass, so only these two rules check its order
there.

The former rule took a read as a possible pass only when it was answered
after the east link's last beat. At commit ``6179f99``, where the spine
lands each install beat in a register of its own, ``+test=random +seed=24``
failed under it. Read 547 of an installing page of slice 1 was answered at
cycle 60174, ahead of the older read 545, and the east link took the page's
last beat at cycle 60175.
With the rule above the ``random`` run passes for seeds 1 to 31 at commit
``4ca6395``, built with the bench check's Verilator command.

1.5 Checks on every run
-----------------------

The following rules are checked on every transfer of every run.

.. table:: Checks made by the model and the benches

   =====================================  =================================================================
   Item                                   Rule
   =====================================  =================================================================
   Response line                          four beats in order, tag on each, ``rsp_last`` on beat 3 only,
                                          ``rsp_err`` equal on all beats, zero data with it
   Response data                          every beat equal to the fill beat of the answering fetch
   Answers                                exactly one line per accepted request, none for unknown tags
   Bad request                            error line, no fetch, no class event
   Fetch                                  only for a page with a pending epoch, never while it is held,
                                          ``first_line`` equal to the line of the miss
   Miss table                             at a fetch, at most ``MISS_ENTRIES`` pages waiting for or
                                          receiving their fill
   Waiter pool                            at a miss or merge event, at most ``WAITERS`` misses and merges
                                          on lines not yet valid (slice bench only)
   Install window                         every request accepted in the window counted as a staged-line
                                          read (slice bench only, section 1.4)
   Request ready                          in every cycle, the rules of section 1.6 (slice bench only)
   Late read                              a read of a held page accepted ten or more cycles after its
                                          line turned valid counted as a staged-line read (slice bench
                                          only)
   Page slots                             no third beat of a page accepted while ``PAGE_SLOTS`` other
                                          pages are staged (slice bench only)
   Install                                a page held and filled without error, 256 beats in line and
                                          beat order, ``install_addr`` and data exact, ``install_poison`` 0,
                                          one page at a time, never an aborted page, never twice
   Staged-line reads                      answered in acceptance order, except that at the top a
                                          possible window pass (section 1.4) may overtake older
                                          requests. Reads of one page always keep their order.
   Waiter order                           one page in fill order of its lines, one line in acceptance
                                          order (slice bench, and the top's ``chain_order`` run)
   Link protocol                          valid and data held until the transfer on every output link
   Reset                                  every valid and ready low while reset is applied
   Events                                 counts equal to the model at every quiet point
   Watchdog                               no transfer on any link for 5,000 cycles, or a run past
                                          400,000 cycles, fails the run
   =====================================  =================================================================

The slice bench pairs the slice's ``evt_miss``, ``evt_merge`` and
``evt_staged`` pulses with its good requests in acceptance order, which
gives the class that the ordering checks use. The pairing stops at a page
abort, because the specification does not say whether a request to an
aborted page counts in a class, and starts again at the next quiet point. At
the top level a read is taken as staged when its line was valid ten cycles
before the request was accepted. Waiter order is checked at the top only in
the ``chain_order`` run, in which the flash is held until every request has
been compared, so that each of them is known to wait in its chain.

1.6 Request ready
-----------------

The slice compares its requests in acceptance order, and each compare of a
good request is followed one cycle later by exactly one class event. The
slice bench keeps the accepted requests in a queue and removes one for each
class event, so it knows the content of the slice's two-entry request buffer
exactly while no bad request waits in it and no page has aborted since the
last quiet point. A bad request leaves the queue once it or a later request
is answered. The checks below are made on ``req_ready`` in every cycle.

.. table:: Checks on the slice's ``req_ready``

   ==========================  ==============================================================
   Cycles                      Rule
   ==========================  ==============================================================
   install window, buffer      ``req_ready`` high exactly when fewer than two requests are
   known                       in the buffer
   outside the window          ``req_ready`` low while ``MISS_ENTRIES`` fetched pages wait
                               for or receive their fill
   outside the window          ``req_ready`` low while ``WAITERS`` misses and merges wait
                               for lines that are not yet valid
   ==========================  ==============================================================

The credit rule of section 3.2 of the interface specification is stricter
than the last two rows. The bench does not see an entry that a miss holds
before its fetch is taken, an entry or waiter held after its line turned
valid until it is released, or the request that ``req_ready`` would let in
next. A ``req_ready`` that rises one entry or one waiter too early is
therefore caught only when it lets a request be compared with nothing free,
which the fetch, waiter and class checks then see.

2. Slice testbench
==================

2.1 Environment
---------------

``cauca_slice_tb`` places the slice once, as ``dut``, and plays every
neighbour. As the spine it drives ``cfg_window`` and passes the host's
requests in order. Each request records the first cycle in which the top
could have accepted it. From the cycle after the slice's last install beat,
the bench passes only reads of the installing page recorded no later than
that beat, taken from anywhere in its queue, and withdraws a request of
another page that it was offering. ``install_done`` is pulsed one cycle
after the last of those reads is accepted, or later by a chosen delay, or in
the same cycle as that read. A run can hold ``install_done`` back to keep
the slice in its window. Note that the withdrawal lowers ``req_valid``
without a transfer, which section 1.1 of the Cauca-MSHR interface
specification does not allow elsewhere. A spine must do the same, because
the slice takes every request offered in its window. As the flash controller
it accepts fetches, returns each page's 256 beats in fetch order after a
chosen latency, with optional gaps and ``fill_err`` on a chosen beat, and
drops its state with the reset. As the DRAM cache controller it sinks
installs with back-pressure. As the host it sends requests with unique tags
and accepts responses with back-pressure. Each run is selected by
``+test=NAME``, or by a comma-separated list of names that run in turn, each
after the slice has gone quiet and been reset. ``+seed=N`` reseeds the
random choices.

2.2 Runs
--------

The runs of the slice bench are listed below.

.. table:: Slice runs

   =================  ============================================================  ==================
   Run                Stimulus and checks                                           Covers
   =================  ============================================================  ==================
   ``workload``       two pages staged with installs held, then eight misses with   throughput (4.4)
                      merges on lines 16, 32 and 48 fetched with the flash held;
                      from cycle 0 the fills run at the link's full rate, every
                      staged page installs, and a staged-line read is offered
                      every fourth cycle; prints ``response_gbps``
   ``latency``        staged-line reads with nothing else in flight; three          latency (4.4)
                      waiters of one page; prints ``staged_read_cycles`` and
                      ``fill_to_waiter_cycles``, fails above 6; the first waiter
                      of a page filling in entry 4 while a newer page in entry 0
                      waits for its fill
   ``stress``         2,800 random requests over a changing pool of pages, 3% bad,  every link held
                      random back-pressure on ``rsp_ready``, ``fetch_ready`` and     back
                      ``install_ready``, random gaps on requests and fills
   ``stress``         as above with ``+errors``: 15% of pages carry a fill error    page abort among
   ``+errors``                                                                      traffic
   ``table_full``     a staged page held back, then 17 misses with the flash held:  3.2, 6.2, M3
                      exactly 16 fetches and ``req_ready`` low; six reads of the
                      staged page queued behind the 17th miss are taken in the
                      page's install window and served from it; no miss is
                      taken after ``install_done``; a read queued after the last
                      install beat fetches the page again. Repeated with request
                      gaps and 48 merges, so that the table is full and every
                      waiter is in use
   ``waiters_full``   70 reads of one page, 65 reads of one page whose 64th         3.2, 6.2
                      waiter joins the middle of the chain, then 80 over two
                      pages, with the flash held: exactly 64 accepted; 64 reads
                      of one page, then eight reads of a staged page taken in
                      its install window with the pool empty
   ``slots_busy``     four pages staged with ``install_ready`` low, a fifth page    5.2, all slots
                      waits at ``fill_ready`` for 250 cycles while staged reads     busy
                      go on, then recovery
   ``fill_error``     abort at beats 0 and 1 in slots that held a whole page, and   5.3, 6.4, R5, R7,
                      at beats 0, 3, 10, 130 and 255; reads of valid and            case c
                      unstaged lines after the abort; an aborted page holds its
                      entry until its 256th beat; the last waiter's error answer
                      met by a new read at nine offsets, before and after the
                      256th beat; random traffic with 25% errored pages
   ``bad_request``    every window bit and low address bit, alone and together,     3.1
                      no fetch; a window change; bad reads back to back
   ``reset``          reset at fill beat 100, during an install, with responses     8, R6
                      and a fetch held back, and at four random points; a request
                      offered through reset is taken in the first cycle
                      ``req_ready`` is high, at most 12 cycles after reset
   ``review``         reads waiting on the lane across the install of their page;   R1, R2, R3, R4,
                      chains 40, 2, 41 and 0, 40 to 44, 1, and a descending chain   cases a and b,
                      of 56 waiters, each first waiter within 6 cycles; a read      model
                      raced against a line's last beat at eight offsets             counterexamples
                      (same line, line 9 behind line 5, a line without waiter);
                      reads around the end of an install at six offsets; the
                      model counterexamples of section 2.4
   ``merge_rate``     32 waiters of page P on even lines, then 31 odd lines         4.4, case d
                      merged into that chain, each followed by three staged reads
                      of a staged page Q
   ``lane_rate``      page H staged with installs held and the miss of page F       4.4, 5.2
                      fetched; from cycle 0 F fills one beat a cycle and a
                      staged-line read of H to a random line is offered every
                      fourth cycle; every read accepted as offered, F's 256
                      beats taken in 256 cycles, and 256 lane beats in the 256
                      cycles from the first read's first beat; then again with
                      page G installing through the same cycles
   ``page_boundary``  pages P and Q filled back to back, Q from two lines after     5.2, 6.1, bank
                      P's first line, under staged-line reads of a staged page H    offsets
                      that step three lines, started 0 to 15 cycles later against
                      P's last beat, with P from lines 8, 21, 34 and 63; the fill
                      and the lane must both run through the boundary
   =================  ============================================================  ==================

The ``page_boundary`` run was also run on copies of the RTL whose fill engine
gives a new page a wrong bank offset, built with Verilator by hand at commit
``8bbabc3``. With the offset tied to 0, or kept from the previous page, the
install data of P's last beat was wrong in eight of the 64 rounds, two for
each first line, while every other slice run passed. With the offset's line
term or its first-line term left out, the run failed only in the rounds with
P from line 34 or from line 8. With the reads started after P's last beat,
the run's own check of the boundary failed. At the same commit the bench
check passed 15 of 15 items on the committed RTL and on the patched sources
of section 10.1 (``signoff run CONFIG --only lock,design,bench``), and the
run ``merge_rate,lane_rate,page_boundary`` took 0.6 s.

2.3 Figures and bounds
----------------------

Throughput is the bytes that the lanes deliver over one window of 2,000
cycles, summed over the four lanes at the top, at the period given by
``+period_ns``. Cycle 0 of ``workload`` is the first cycle in which a read
is offered. The window starts at cycle 256 at the slice and at cycle 1,024
at the top, once the first page of every slice has filled, and it ends
before the last read is offered. The reads alone give each lane exactly one
line every four cycles. The waiters' lines come on top of them, so a lane
has lines in hand and a request held up for a few cycles, for instance by
the spine while a slice's install window is open, costs it no beat. A lane
carries at most one beat a cycle, so the figure reaches 16 GB/s a lane only
if every cycle of the window carries a beat. The goals are 16 GB/s at the
slice and 64 GB/s at the top. A latency is the number of rising edges from
the first transfer to the second, as in section 4.4 of the interface
specification.

The ``lane_rate`` run offers 64 reads and the line of F's miss, 260 beats,
in about 256 cycles, so the lane must carry a beat in every one of the 256
cycles that it counts. The results before and after the bank scheduler
change (interface specification, section 4.4) are listed below, from
``signoff run --only lock,design,bench`` at each level. The first column is
the bench of commit ``8ecf121`` on the RTL of commit ``c888ffa``, and the
second the merge commit ``410e9d9``.

.. table:: Lane rate and throughput runs

   ============================================  =================  ===========
   Run                                           ``8ecf121``        ``410e9d9``
   ============================================  =================  ===========
   slice ``lane_rate``, alone and with install   210 and 184 beats  256 and 256
   top ``lane_rate`` on lane 2                   206 and 202 beats  256 and 256
   slice ``workload`` (``response_gbps``)        13.70              16.00
   top ``workload`` (``response_gbps``)          52.28              64.00
   top ``register_decode``                       0x30 reads 6       passes
   ============================================  =================  ===========

In the window of the passing ``workload`` runs the fill link carried 1,539
beats at the slice, where pages wait for a slot while installs lag the
fills, and 2,000 at the top, and the east link carried 1,384 and 1,770
install beats. On the RTL of ``c888ffa`` the ``register_decode`` run read
the counters of slices 0 and 1 at 0x30 to 0x3E. The patched benches pass
the same runs at ``410e9d9`` (section 10.3), with 16.00 and 64.00 GB/s.

The ``merge_rate`` run offers one merge and three staged reads in turn,
back to back. The slice must accept at least one request every four cycles
over the window from the first to the last acceptance. At that rate three
staged lines, twelve beats, leave in every sixteen cycles, so the lane must
carry at least 0.75 beats a cycle. Up to about twelve cycles at the ends of
the window are not filled by the pattern, so the lane bound is set at 0.70
beats a cycle. The chain holds 63 waiters, within the 64 of a slice.

2.4 Model counterexamples
-------------------------

Each counterexample of the Cauca-MSHR protocol models (section 6 of that
document) is repeated at full size, as listed below. The slice cases run at
the end of ``review`` and alone with ``+test=models``.

.. table:: Counterexamples and their directed tests

   ========================  ========================================================  ==================
   Switch                    Directed test                                             Run
   ========================  ========================================================  ==================
   ``DONE_AFTER_QUEUE``      a read of a staged page queued in the spine, while its    top ``install_end``
                             slice has no waiter free, through the page's install;
                             it must be served from the staged page, and a read
                             accepted after the last install beat fetches the page
                             again
   ``RELEASE_ON_COUNT``      the other three slots staged, a miss replayed while the   slice ``review``
                             lane is held, the page aborted at beat 255 and at beat
                             100, and the next page waiting for the only slot
   ``DONE_AFTER_INGRESS``    a read of the window accepted from two cycles before      slice ``review``
                             ``install_done`` up to its cycle, a read queued after
                             the last install beat accepted one and two cycles
                             after it, and reads waiting in the slice behind a
                             held lane when it comes
   ``SELECT_IN_INSERT``      three reads of one line accepted back to back, lines 0    slice ``review``
                             and 37
   ``WALKER_WAITS``          a miss on line 9, and a read of line 8 (rank 63) raced    slice ``review``
                             against line 9's last beat at nine offsets
   ``WALKER_BYPASS``         a miss on line 0, and a read of line 1 raced against      slice ``review``
                             line 0's last beat at nine offsets
   ``RELEASE_SEES_MATCH``    a miss aborted at beat 0, a read of the same line raced   slice ``review``
                             against the 256th beat at eight offsets, then a miss of
                             another page
   ``RELEASE_SEES_INSERT``   a miss replayed, then a read of line 63 raced against an  slice ``review``
                             errored 256th beat at eight offsets, then a miss of
                             another page
   ========================  ========================================================  ==================

3. Top testbench
================

3.1 Environment
---------------

``cauca_mshr_tb`` places the top once and holds one model per slice. Requests
go to the slice of address bits ``[13:12]``, lane ``k`` is checked against
slice ``k``, each fill beat is credited to the slice whose page heads the
flash queue, and a page stops matching with its last install beat. The
register port is driven as in section 7.1 of the interface specification.
``reg_ack`` must come at most four cycles after ``reg_req`` rose, for one
cycle, with zero read data on a write. At every quiet point the event
counters and ``STATUS`` are read back and compared with the model. Runs are
selected as in section 2.1, with the unit reset between the tests of a list.

The random runs keep each slice below its limits on the host side: at most
40 outstanding requests and ten held pages a slice. This keeps them clear of
the case that ``table_full`` covers. The top bench has no class events, so
the waiter pool and the install window are checked at the slice only.

3.2 Runs
--------

The runs of the top bench are listed below.

.. table:: Top runs

   ====================  ============================================================  ==================
   Run                   Stimulus and checks                                           Covers
   ====================  ============================================================  ==================
   ``workload``          two pages staged in each slice with installs held, then       throughput (4.4)
                         three misses a slice with merges on lines 16, 32 and 48
                         fetched with the flash held; from cycle 0 the fills run at
                         the link's full rate, every staged page installs, and one
                         staged-line read a cycle goes out in slice order; prints
                         ``response_gbps`` for the four lanes over one window
   ``registers``         reset values, ``ID``, ``WINDOW`` with ones written to bits     7
                         31:8, writes to read-only and unlisted addresses, event
                         counters, ``STATUS`` set by aborts and cleared by writing
                         ones, accesses under traffic
   ``register_decode``   after reads, misses and a bad request on slices 0 and 1 and   7.2
                         an abort in slice 1, every unlisted address from 0x03 to
                         0xFF must read zero, before and after a write of ones to
                         each, and ``ID``, ``WINDOW``, ``STATUS`` and the counters
                         must keep their values
   ``slots_wait``        on each slice, four pages staged, a fifth waits for a slot    5.2
                         and a page of the slice two places on behind it must not
                         fill, staged reads go on; then random traffic with
                         installs trickling out
   ``table_full``        slice 1's waiters used up with the flash held: exactly 68     3.2, 6.2, M3
                         reads taken, 64 in the slice and four in the spine; with
                         one request for it in the input buffer, twelve reads of
                         other slices pass; with two, the port stops; then, for
                         each slice, four pages and 24 misses with the flash
                         held: exactly 16 fetches, and the spine holds misses at
                         each install's end; then 80 reads that empty each
                         slice's waiter pool
   ``reset``             reset at fill beat 100, during an install with ``reg_req``    8, R6, R8
                         held through its end, and at three random points; a request
                         taken in the first cycle ``req_ready`` is high, at most 12
                         cycles after ``rst_n`` is sampled high, printed as
                         ``reset_ready_cycles``, and a register access right after
   ``install_end``       a read queued in the spine across a whole fill and install;   6.2, case b, M3
                         on each slice, with a full table or an empty waiter pool
                         and the flash held, two reads of a staged page queued
                         behind two misses must overtake them in the install window
                         and be served from the staged page, while the misses wait
                         and no fetch is issued; a read accepted after the last
                         install beat fetches the page again; on each slice,
                         12 reads of the installing page with the lane and the
                         last install beat held, so that both input buffer
                         entries hold reads of the page with the older in either
                         entry, all answered within 300 cycles with the last beat
                         still held; a read raced against the last install beat at
                         five offsets; requests to a page queued in the spine
                         while its last install beat is taken, at eight offsets
                         over all slices; random installs racing reads of the same
                         pages
   ``slot_reads``        on each slice with installs held, four pages filled in turn   3.3, 4.2, 5.2
                         so that page n takes slot n, each stopped after 100 beats;
                         a read of line 5 and a read of the page staged before it
                         must both be answered, in that order, within 100 cycles
                         while the fill waits; then on each slice a new miss takes
                         the entry of the page filled last while page B waits for
                         its fill, and B's miss and a merge on its next line must
                         be replayed within 100 cycles once B's fill stops after
                         100 beats
   ``lane_rate``         the slice bench's ``lane_rate`` on slice 2, at the top's      4.4, 5.2
                         ports
   ``chain_order``       on each slice with the flash held, lines 0 to 30 of one       4.2
                         page in ascending order, then lines 0 to 30 again; once
                         with the pool empty and once with 32 waiters of another
                         page holding the lower half of the pool in the first
                         round; then a miss on line 0 and a merge on line 12 with
                         only line 0 filled, after whose replay a merge on line 5
                         becomes the head and a merge on line 6 is linked behind
                         it; waiters answered in fill order of their lines and,
                         for one line, in acceptance order
   ``fill_end``          on each slice, page Y filled to its 255th beat; a merge into  3.3, 6.3
                         a later page, two merges on Y's last line and two misses,
                         with the last beat let go at six offsets; the merges must
                         be answered with Y's data
   ``merge_order``       misses of new pages wait behind a closed fetch port in four   5.1, 6.1
                         rounds (all slices, slices 1 and 3, slices 0, 2 and 3, all
                         slices with uneven counts), and the port then takes one
                         fetch every one to three cycles; between two fetches of a
                         slice, every other slice with fetches left sends exactly
                         one and no slice sends two; the pages then stage with
                         installs held, and the installed pages must follow the
                         same rule once the east link is ready
   ``backpressure``      1,200 random requests with every link held back at random     every link
   ``random``            random requests with bad ones and 10% errored pages, window   mixed, 6.2
                         changes and ``STATUS`` clears between phases; then rounds
                         of 300 requests in bursts to one slice at a time over two
                         pages a slice, with ``install_ready`` at 25%, so that reads
                         of the installing page wait in the spine behind misses and
                         merges; once an installing page has only its last beat
                         left at the east link, a read of it is placed right
                         behind the request on the port; fails unless some read is
                         answered from its page after the page's last install beat
                         within four rounds
   ====================  ============================================================  ==================

4. Four-state check
===================

``scripts/xcheck.sh`` simulates the top with Icarus Verilog in four states.
Where Icarus cannot read the RTL, the script has Yosys write it as plain
Verilog first (``XCHECK_CONVERT=1`` selects that path). The testbench
``cauca_xcheck_tb`` resets the unit, writes ``WINDOW``, sends misses to every
slice and a bad request, answers each fetch with a page, and reads staged
lines. From the first cycle ``req_ready`` is high, every ``*_valid``,
``*_ready``, ``rsp_last``, ``rsp_err``, ``reg_ack`` and ``install_poison``
output must be 0 or 1. The script exits non-zero otherwise. With
``+force_x`` the testbench forces ``rsp_valid[2]`` to X for two cycles, and
the script must then fail. CI runs the check on the frozen sources
(``make xcheck``) and on the patched copy of section 10.1
(``make xcheck-eco``).

5. Scan shift
=============

The scan chains are flushed on each level's gate-level netlist with
``scan_en`` high (``make scan-shift LEVEL=cauca_slice`` or
``LEVEL=cauca_mshr``). Each chain is first traced in OpenROAD from its
``scan_out`` port back to its ``scan_in`` port, through buffers and inverters
only. The flops found must match the chain file in order, every SE pin must
follow ``scan_en``, and every scan flop must belong to a chain. The chain's
parity is the number of inversions on this path, one for each SDFH (whose only
output is QN) plus one for each inverter. Verilator then shifts a single 1 in
zeros and a pseudo-random sequence of twice the longest chain through all
chains at once. The bit applied before clock edge n must appear at
``scan_out`` before edge n + L, where L is the chain's length, and is inverted
when the parity is odd.

The simulation starts in functional mode. ``scan_en`` rises after ten clock
cycles, stays high for ten more before the first pattern bit, and falls
after the last compare, ten cycles before the end of the run. The assertion
``a_scan_en_window`` requires at least ten rising edges of ``clk`` between
two changes of ``scan_en``, with the start of the run counted as a change,
and ``a_scan_en_end`` requires as many after the last change. This is the
condition on which the flow mode of both SDC files gives the paths from
``scan_en`` a multicycle of ten cycles for setup and nine for hold. The run
prints the number of changes and the fewest edges between two, and a fault
of either assertion fails it even when every chain passes.

The slice has 8 chains of 542 and 543 flops. The top has 40 chains: the
spine's 8 chains on ``scan_in[7:0]``, then the 8 chains of each slice in
instance order, from ``u_slice0`` on ``scan_in[15:8]`` to ``u_slice3`` on
``scan_in[39:32]``. The planted faults of ``make scan-shift-faults`` (two
flops swapped, a flop bypassed, an added inverter, a clock tied low, an SE
tied low, two scan inputs swapped, a missing netlist, a dropped chain, an
unreadable line, and ``scan_en`` dropped for one cycle four cycles after it
rises) must each be reported. The last case (``+scan_en_drop=4``) must fail
on the window assertion alone, with every chain passing.

The check does not cover capture or the D paths. Shift timing is left to
static timing in the shift mode. Unknown values are not covered, because
Verilator has two states and starts the flops from random values instead.
Because all flops shift alike, the simulation cannot detect a change in flop
order, so the order is checked by the trace alone. The results on the final
netlists are given in the implementation chapter.

The window assertion was first run at commit ``0aa26b3``, on a slice netlist
written from the clock tree database of the flow at commit ``c46b26d``, and
at commit ``456f41a`` on a top netlist written from the top's placement
database on views of that slice database. The results are listed below.
These netlists are not the final ones, so the runs check the testbench and
the chains as stitched at placement.

.. table:: Scan shift runs with the window assertion

   ======================================  ==================================================
   Run                                     Result
   ======================================  ==================================================
   ``make scan-shift LEVEL=cauca_slice``   8 of 8 chains, two changes of ``scan_en`` ten
                                           edges apart, no window fault
   ``make scan-shift LEVEL=cauca_mshr``    40 of 40 chains, 2,380 cycles, two changes ten
                                           edges apart, no window fault
   ``make scan-shift-faults``              every planted fault reported, and
                                           ``+scan_en_drop=4`` failed with two window faults
                                           and all 8 chains passing
   ======================================  ==================================================

6. Running
==========

``signoff run`` builds each bench with Verilator and runs one entry per line
of the table below. The models of the macros come from ``rtl/models`` and the
clock-gate cell from the kit's Liberty. For a run by hand, the cell is
modelled by ``tb/cauca_icg_model.sv``.

.. table:: Bench runs

   ==========  ===================================================================
   Bench       Plusargs
   ==========  ===================================================================
   slice       ``+test=workload``, ``+test=latency``, ``+test=stress +seed=1``,
               ``+test=stress +seed=2 +errors``, ``+test=table_full``,
               ``+test=waiters_full``, ``+test=slots_busy``, ``+test=fill_error``,
               ``+test=bad_request``, ``+test=reset``, ``+test=review``,
               ``+test=merge_rate,lane_rate,page_boundary`` (``+test=models`` by
               hand)
   top         ``+test=workload``, ``+test=registers,register_decode``,
               ``+test=slots_wait``, ``+test=table_full``, ``+test=reset``,
               ``+test=install_end``, ``+test=slot_reads,lane_rate``,
               ``+test=chain_order``, ``+test=fill_end``,
               ``+test=merge_order``, ``+test=backpressure +seed=1``,
               ``+test=random +seed=1``
   ==========  ===================================================================

7. Mutants
==========

7.1 Results
-----------

The ``mutants`` check of ``signoff run`` draws 30 mutants over all modules
and 20 more in control logic at each level, and reruns every run of the
bench on each of them. The results are listed below.

.. table:: Mutant runs

   =====  ========  ========  ========  =================
   Level  All       Control   Commit    Survivors
   =====  ========  ========  ========  =================
   slice  29 of 30  18 of 20  4ca6395   1, 93, 103
   top    30 of 30  19 of 20  4ca6395   93
   slice  29 of 30  18 of 20  c46b26d   1, 93, 103
   top    30 of 30  19 of 20  c46b26d   93
   top    30 of 30  19 of 20  80eb806   92
   top    30 of 30  19 of 20  2940518   92
   slice  29 of 30  18 of 20  0baef37   1, 93, 105
   top    29 of 30  19 of 20  0baef37   15, 92
   top    30 of 30  19 of 20  c5331ce   92
   slice  29 of 30  18 of 20  8bbabc3   1, 93, 105
   top    30 of 30  19 of 20  fdd499e   92
   top    30 of 30  19 of 20  5c5e88f   92
   =====  ========  ========  ========  =================

The figures of commit ``4ca6395`` come from
``signoff run signoff/cauca_slice.toml --only lock,design,bench,mutants -j 3``
and the same command for ``signoff/cauca_mshr.toml``. Those of commit
``c46b26d`` come from ``signoff run signoff/cauca_slice.toml --only mutants
-j 2`` (358 s) and ``signoff run signoff/cauca_mshr.toml --only mutants -j 2``
(779 s). The survivors are the same mutants at both commits. The same two
runs at commit ``7f01d96``, which adds the proofs of section 7.4 and changes
no bench, give the same figures and survivors (287 s and 986 s). The top's
draw at commit ``80eb806``, which gave each slice its own fill stage and
install landing register, keeps the same single survivor under a new number,
and so does ``signoff run signoff/cauca_mshr.toml --only mutants -j 2`` at the
merge commit ``2940518`` (832 s). The bank scheduler change, merged at
commit ``410e9d9``, changed the draw. At commit ``0baef37``
``signoff run CONFIG --only mutants -j 3`` left the slice's three survivors
(the chain walker's slot compare is now mutant 105, 154 s) and a new top
survivor, mutant 15 (449 s), which ``slots_wait`` catches since commit
``c5331ce`` (section 7.2, 409 s with ``lock,design,bench``).
At commit ``8bbabc3``, which adds ``page_boundary``,
``signoff run signoff/cauca_slice.toml --only lock,design,bench,mutants -j 4``
left the same three slice survivors (147 s). No mutant of that draw falls in
the bank offset logic, and those of the bank scheduler are caught by
``latency``.
The top's whole sign-off run on the top of flow ``fdd499e`` (run record
"Top and late change on the rescheduled slice") drew mutant 92 as its one
survivor again (1,109 s), and so did its run on the top of flow ``5c5e88f``,
built on the mended slice views (run record "Slice views with their
extraction, top built again", 1,775 s with ``-j 6``).
The bars are 26 of 30 and 14 of 20 at each level. At commit ``6179f99``,
before the runs of section 7.2 were extended, the top's draw left 28 of 30
and 18 of 20.

7.2 Mutants caught by directed runs
-----------------------------------

The draw depends on the RTL, so a mutant's number belongs to the commit at
which it was drawn. Four mutants of the top-level draw at commit ``4fa5ad6``
survived the benches until the runs named below were added. Each of them
breaks a rule of the interface specification, which the run checks.

.. table:: Former survivors and the runs that catch them

   ======  ===============================================  ===============  ================================================
   Mutant  Change                                           Run              Fault seen at the ports
   ======  ===============================================  ===============  ================================================
   8       ``cauca_request_split``, slice 2 queue:          ``install_end``  With both input buffer entries holding reads of
           ``~skid_older`` stuck at 1 in the pick of                         slice 2's installing page and entry 1 the older,
           entry 1                                                           neither is picked. The window never closes and
                                                                             the reads are never answered.
   26      slice 2 ``cauca_miss_table``: bit 1 of           ``fill_end``     The count of pending inserts of entry 1 reads two
           ``entry_pending`` of entry 1 inverted at every                    too many in every other cycle, so the entry is
           load                                                              freed at the end of its fill while two merges on
                                                                             its last line wait to be written. A miss takes
                                                                             the entry, and the merges are answered with the
                                                                             new page's data.
   100     slice 0 ``cauca_fill_engine``: the valid bits    ``slot_reads``   A read of a line that slot 3 already holds is
           of slot 3 set by the lines of the other slots                     merged and waits for the end of the fill instead
           instead of its own                                                of being served as a staged-line read, and a
                                                                             later staged-line read overtakes it.
   108     slice 1 ``cauca_waiter_store``: the rank of      ``chain_order``  The waiter takes the rank of its successor, so a
           waiter 44 also rewritten when it becomes a                        second waiter of its line finds no predecessor
           predecessor                                                       and is replayed first, ahead of the lower lines.
   ======  ===============================================  ===============  ================================================

Note that mutant 100 does change the ports. Besides the class event, it
delays a staged-line read to the end of the page's fill and breaks the order
of staged-line reads (section 4.2 of the interface specification).

The registered slice boundary of commit ``954feb8`` changed the draw. Three
of its mutants survived at commit ``6179f99``, and each is caught by the run
named below since commit ``4ca6395``.

.. table:: Former survivors of the draw at commit 6179f99

   ======  ===============================================  ===============  ================================================
   Mutant  Change                                           Run              Fault seen at the ports
   ======  ===============================================  ===============  ================================================
   4       ``cauca_fetch_merge``: the enable of the output  ``merge_order``  The round-robin pointer never advances, so the
           register's clock gate stuck at 0 as the                           grant always starts after slice 0. With every
           condition of ``last_grant <= grant_slice``                        slice holding fetches, slices 1 and 2 take turns
                                                                             while slices 0 and 3 wait (fetch order 0, 1, 2,
                                                                             1, 2, 1, 2, 1, 2, 3, 0, 3). The merge is not
                                                                             round robin (section 5.1).
   23      slice 2 ``cauca_waiter_store``: bit 3 of         ``chain_order``  A waiter inserted as a new chain head records
           ``old_head_rank`` stuck at 0                                      the old head's rank 12 as 4. A later merge on
                                                                             line 6 then finds no predecessor and also
                                                                             becomes the head, so line 6 is replayed before
                                                                             line 5 (section 4.2).
   103     slice 2 ``cauca_chain_walker``: ``fill_active``  ``slot_reads``   With no fill active, the walker loads the head of
           stuck at 1 in the choice of the entry to walk                     the entry filled last, which a new miss has
                                                                             taken, and keeps it while the next page fills.
                                                                             That page's waiters are replayed only at the end
                                                                             of its fill, so with the fill stopped after 100
                                                                             beats they are never answered (section 3.3).
   ======  ===============================================  ===============  ================================================

Top mutant 15 of the draw at commit ``0baef37`` holds ``free_found`` of
``u_slice0``'s fill engine at 1 in its free-slot search. With every slot of
slice 0 staged, the next page of slice 0 starts in slot 0 instead of
waiting, so ``fill_ready`` never falls, the page of slice 2 behind it fills
first, and the staged page in slot 0 is overwritten (section 5.2 of the
interface specification). Only slice 1 had been filled with every slot
staged, so ``slots_wait`` now runs its case on every slice.

7.3 Survivors
-------------

The survivors of the runs of section 7.1 are listed below. None of them
changes a port in a way that the interface specification forbids, so no
test can catch them. Each reason rests on an invariant of the design that is
proved in section 7.4.

.. table:: Survivors

   =====  ======  ==================================================  ==================================================
   Level  Mutant  Change                                              Reason
   =====  ======  ==================================================  ==================================================
   slice  1       ``cauca_fifo`` in ``u_install.u_port``: entry 0     Only ``install_data`` and ``install_addr``
                  shifts at every pop                                 change, in the cycle after the last entry leaves,
                                                                      while ``install_valid`` is low. The specification
                                                                      does not define the data of a link while its
                                                                      valid is low.
   slice  93      ``cauca_install``: ``close_start`` without the      ``install_done`` is one pulse for each install and
                  state compare                                       never comes before the cycle after the last
                                                                      install beat is taken (section 6.2). The state is
                                                                      then always ``INSTALL_WAIT_DONE``.
   slice  103     ``cauca_chain_walker``: ``line_complete_slot ==     One page fills at a time. The walker holds either
                  walk_slot`` stuck at 1                              a head of the page being filled, whose slot is the
                                                                      slot of every completing line, or a head of a
                                                                      draining page, which is replayed without the line
                                                                      compare.
   top    92      ``cauca_fetch_merge``: ``route_push`` not reset     The register then takes ``fetch_valid`` and
                  (``spine_rst_n`` stuck at 1 in its reset branch)    ``fetch_ready`` in every cycle. The first reset
                                                                      edge clears ``fetch_valid``, so a stale 1 lasts
                                                                      only the first cycle of a spine reset. The route
                                                                      FIFO's pointers and count are in reset then, and
                                                                      the entry and head flop that the push may load
                                                                      are written again by the first push after reset,
                                                                      into an empty FIFO. A spine reset of two cycles
                                                                      hides the push, and ``rst_n`` must be low for at
                                                                      least eight (section 8). Only a spine reset of a
                                                                      single cycle would show it.
   =====  ======  ==================================================  ==================================================

7.4 Proofs behind the survivors
-------------------------------

``make formal`` proves the invariants below with SymbiYosys (``abc pdr``,
unbounded) on the RTL, from ``tb/formal/cauca_properties.sby``. Each task
keeps the units that its properties read and reads every other unit of the
level as a black box, whose outputs then take any value in every cycle. The
first cycle is a reset cycle and ``scan_en`` is held at 0 in every task.

.. table:: Proof tasks

   =================  ========================================================  =================  ==========
   Task               Proved                                                    Environment        Survivor
   =================  ========================================================  =================  ==========
   ``slice_fill``     an entry that holds a slot and neither drains nor has     none               slice 103
                      aborted is the fill engine's current entry, in the
                      engine's slot, and every completing line is in that
                      slot
   ``slice_install``  ``install_done_pulse`` comes only while the install       ``install_done``   slice 93,
                      engine waits for it, and the head of the install port     once after each    slice 1
                      FIFO turns valid only by a push that writes it            last install beat
   ``spine_reset``    a fetch accepted at a spine reset edge is recorded        ``rst_n`` low      top 92
                      only while the spine is still in reset, and from each     for at least
                      reset edge to the first push after it the route FIFO      eight cycles
                      is empty with both pointers at entry 0
   =================  ========================================================  =================  ==========

Slice mutant 103 therefore changes no output from reset under any input,
because a held head of a page that is not draining is in the slot of every
completing line. Slice mutant 93 and top mutant 92 change no output while the
environment keeps the rules of sections 6.2 and 8 of the interface
specification, as listed in the table. Slice mutant 1 changes only the data
of the install link while ``install_valid`` is low.

``make formal-faults`` plants one RTL fault for each property module in a
copy of ``rtl/`` and ``tb/`` and requires a counterexample in that module.
The cases are a completing line reported in the other slot, an install end
reported at every beat, a push ahead of the tail that takes the shifted
entry, and a route FIFO write pointer that keeps its value through reset. A
task that times out (1,800 s), errors or leaves no status fails. The results
at commit ``7f01d96`` and at the merge commit of ``80eb806`` into it are
listed below. The step at which a counterexample is found varies between
runs.

.. table:: Proof runs

   =================  ======  =======  =======  ==================  =================
   Task               Result  7f01d96  Merge    Planted fault       Result
   =================  ======  =======  =======  ==================  =================
   ``slice_fill``     PASS    23 s     11 s     ``fill_slot``       caught, both runs
   ``slice_install``  PASS    14 s     12 s     ``install_done``    caught, both runs
                                                ``fifo_head``       caught, both runs
   ``spine_reset``    PASS    3 s      2 s      ``route_reset``     caught, both runs
   =================  ======  =======  =======  ==================  =================

8. Coverage
===========

The ``coverage`` check of ``signoff run`` counts the RTL lines and branches
reached by all runs of a bench together. A module counts once however many
instances it has, so the top's figures include the slice's modules as the
top bench drives them. The figures are listed below with the run that
measured them. Nothing is excluded, and the check's list of missed lines and
branches is empty at both levels.

.. table:: Coverage

   =====  ===================  ===================  ========
   Level  Lines                Branches             Commit
   =====  ===================  ===================  ========
   slice  100% (436 of 436)    100% (186 of 186)    4ea3743
   top    100% (799 of 799)    100% (337 of 337)    80eb806
   =====  ===================  ===================  ========

The slice figures come from
``signoff run signoff/cauca_slice.toml --only lock,design,bench,coverage -j 3``
and the top figures from
``signoff run signoff/cauca_mshr.toml --only lock,design,bench,coverage -j 3``.

The coverage build of the bench draws a different random sequence from the
plain build, so the random runs take other paths there. The ``random`` run
therefore repeats its install-window round, up to four times, until some
read is in flight at its page's last install beat. The runs of each bench
take about 7 s together at the slice and 26 s at the top, as measured by the
bench check of the coverage runs above (figure ``rtl_simulation_s``). The
plain build of the top's mutant run above takes 21 s.

9. Not covered
==============

The benches do not cover scan shift (section 5) or the wrap of the 32-bit
event counters. The frozen benches never see a poisoned line or
``install_poison`` set, which only the line poison runs of section 10 cover.
At the top, waiter order is checked only in ``chain_order``, and the round
robin of the fetch and install merges only in ``merge_order``, where every
slice with work left is waiting at each grant. Latency at the top level is
not measured, since the targets are stated at the slice boundary.

10. Line poison change
======================

10.1 Patched benches
--------------------

The line poison change is verified by the two benches of sections 2 and 3
on the patched sources that ``make eco-sources`` writes to
``build/eco/src``. The patch ``eco/tb.patch`` changes the copy of ``tb/``
only, and the frozen benches stay as they are. In the copy it defines
``CAUCA_LINE_POISON``, so that the reference model judges every answer by
section 11 of the interface specification, and it lets the flash driver
raise ``fill_err`` on beats planned by page and beat number, or on a chosen
share of all beats. It also poisons one line in four of every page of the
``workload`` run, and includes the tests of ``eco/tb/`` with the run
``poison`` of each bench and the run ``random_poison`` of the top, which is
``random`` followed by ``poison``.

With the switch set, the model records the cycle in which each line was
first poisoned. An error line may answer a read only when the read's line is
poisoned and turned valid before the answer's first beat, and data may
answer only a read of a line that is not poisoned. Every install beat of a
poisoned line must carry ``install_poison`` and every other beat must not.
Every errored beat counts as event 6. The tests name the expected answer of
each read they send as well, so that a read that the model could allow
either way is still judged.

10.2 Cases
----------

Each case of section 11 of the interface specification and of design review
finding R7 is covered by the tests listed below. A test that the list
names with a task runs in ``poison`` of the slice bench unless the top is
named.

.. table:: Cases of the line poison change and their tests

   =================================================  ===========================================================
   Case                                               Test
   =================================================  ===========================================================
   error on the first, a middle or the last beat      ``poison_one_beat`` with the error on each beat of line 6
   of a line                                          of a page filled from line 50, and on the last beat of
                                                      line 63
   error on beat 0 of the page                        ``poison_one_beat``, the miss's own line 5 errored on beat 0
   waiters merged on the poisoned line and on         ``poison_one_beat``, five waiters on the line, its
   other lines                                        neighbours and the page's last line, then staged-line reads
                                                      of the same lines
   read of the errored line before, in and after      ``poison_race`` on beats 24, 26 and 27 (line 6) at eight
   the cycle of the errored beat, and staged-line     offsets, with reads of line 6, of line 1 and of line 2 in
   reads of other lines in that cycle                 the bank being written. Each case must be reached in the
                                                      sweep (12 reads before, 3 in, 9 after, 6 of other lines in
                                                      the cycle). At the top, ``poison_race`` on slices 0 and 3
   merge and staged-line read after the poisoned      ``poison_merge_after_valid``: line 3 poisoned and valid,
   line turned valid                                  the fill stopped in line 10, reads of line 3 must be
                                                      staged-line reads, of lines 11 and 20 merges
   R7, staged-line reads of poisoned lines            ``poison_staged_reads``: twelve reads back to back over
                                                      every bank, then four alone, at most 6 cycles
                                                      (``poison_staged_read_cycles``)
   poisoned waiters in fill order and latency         ``poison_waiter_latency``: lines 10, 20 and 37 poisoned,
                                                      first waiter at most 6 cycles after the last beat
                                                      (``poison_fill_to_waiter_cycles``)
   install with poisoned lines, ``install_poison``    every page of every run, by the model; pages with one,
   on exactly their beats                             three and 64 poisoned lines in ``poison_many``
   two or more errored lines in one page              ``poison_many``: lines 3, 10 (two errored beats) and 40,
                                                      event 6 counting four beats; then every line poisoned
   slot reused by the next page                       ``poison_slot_reuse``: every slot held by a page with
                                                      poisoned lines, then new pages and a refetch of the first
                                                      in the same slots, and at the top on slice 1
   errored beats while another slot holds a staged    ``poison_beside_staged``: one staged page keeps its slot
   page                                               while three install, three new pages fill beside it with
                                                      errored beats, and reads of the new pages' poisoned lines
                                                      in the kept page must be data, over four rounds. At the
                                                      top, on slices 0 and 2
   error lines held on the lane over the release      ``poison_held_reads``: the lane held while the pages
                                                      install and four new pages wait for their slots
   install window of a page with a poisoned line      ``poison_install_end`` at six offsets of the last beat
   reset in mid-traffic, an access in the first       ``poison_reset``: reset during a fill after the errored
   cycle after it                                     beat, before it, and with a staged page and a held lane;
                                                      the request offered through reset is taken in the first
                                                      cycle ``req_ready`` is high; then resets at random points
                                                      of traffic with errored beats. At the top, the same for
                                                      ``rst_n`` of the unit, with ``WINDOW`` 0 after reset
   random traffic with errored beats                  ``poison_random``: 20% of pages with an errored beat and
                                                      0.6% of all beats errored, at both levels
   R7 at the top, each slice's ``install_poison``     top ``poison_all_slices``: one page a slice with three
   and ``rsp_err`` through the spine                  poisoned lines, waiters and staged-line reads on all four
                                                      lanes, installs on the east link, event counters and
                                                      ``STATUS``
   64 GB/s with poisoned lines among the reads        ``workload`` of both benches, one line in four poisoned,
                                                      fails below 16 GB/s a slice or 64 GB/s at the top
   review and model cases of the frozen bench that    ``poison_review``: the cases of ``review`` and
   do not rest on the page abort                      ``models`` but ``model_release_on_count``
   =================================================  ===========================================================

10.3 Runs
---------

The runs of the patched benches are listed below. Each list keeps every
frozen run whose cases hold for the change.

.. table:: Runs of the patched benches

   ==========  ===================================================================
   Bench       Plusargs
   ==========  ===================================================================
   slice       ``+test=workload``, ``+test=latency``, ``+test=stress +seed=1``,
               ``+test=stress +seed=2 +errors``, ``+test=table_full``,
               ``+test=waiters_full``, ``+test=slots_busy``, ``+test=poison``,
               ``+test=bad_request``, ``+test=reset``, ``+test=poison +seed=2``,
               ``+test=merge_rate,lane_rate,page_boundary``
   top         ``+test=workload``, ``+test=registers,register_decode``,
               ``+test=slots_wait``, ``+test=table_full``, ``+test=reset``,
               ``+test=install_end``, ``+test=slot_reads,lane_rate``,
               ``+test=chain_order``, ``+test=fill_end``,
               ``+test=merge_order``, ``+test=backpressure +seed=1``,
               ``+test=random_poison +seed=1``
   ==========  ===================================================================

The slice runs ``fill_error``, ``review`` and ``models`` are not among them.
Their tests of sections 5.3 and 6.4 of the interface specification wait for
the page abort to answer reads or to free a slot while installs are held,
and section 11.5 removes the abort. On the patched sources each of them stops
at the watchdog (``fill_error`` at cycle 7,529 with four reads of a page
waiting for a held fill, ``review`` and ``models`` each with one read
waiting for a slot). Their cases that hold for the change run in
``poison_review``, ``poison_random`` and ``stress +errors``. The patched
``table_full`` run ends with ``fill_end_high_entry`` (section 10.4.1).

10.4 Results
------------

The patched benches were run by ``signoff run --only bench,mutants -j 2`` on
copies of ``signoff/cauca_slice.toml`` and ``signoff/cauca_mshr.toml`` whose
designs name the patched sources and the runs of section 10.3, at commit
``ee447b0``. These copies are not part of the project, and the ECO's own
configurations will take their place. The ``design`` check passed 14 of 14
items on both copies at commits ``30549bf`` (slice) and ``6981d13`` (top),
with the same runs. The frozen benches, which the change leaves as they are,
were run by ``signoff run --only bench -j 2`` on the frozen configurations.
The results are listed below.

.. table:: Results of the line poison runs and of the frozen benches

   ======  ========  ===============  ====================================  ==========  ===========
   Bench   Sources   Result           Figures                               Simulation  Commit
   ======  ========  ===============  ====================================  ==========  ===========
   slice   patched   bench 15 of 15   ``response_gbps`` 16,                 10.2 s      ``ee447b0``
                                      ``staged_read_cycles`` 5,
                                      ``fill_to_waiter_cycles`` 5,
                                      ``poison_staged_read_cycles`` 5,
                                      ``poison_fill_to_waiter_cycles`` 5
   top     patched   bench 15 of 15   ``response_gbps`` 64,                 23.1 s      ``ee447b0``
                                      ``reset_ready_cycles`` 5
   slice   frozen    bench 15 of 15   ``response_gbps`` 16,                 8.0 s       ``30549bf``
                                      ``staged_read_cycles`` 5,
                                      ``fill_to_waiter_cycles`` 5
   top     frozen    bench 15 of 15   ``response_gbps`` 64,                 27.2 s      ``6981d13``
                                      ``reset_ready_cycles`` 5
   ======  ========  ===============  ====================================  ==========  ===========

In the patched ``workload`` runs 190 of the slice's 800 lines and 597 of the
top's 2,400 lines were error lines. The slice's ``poison`` run named the
answer of 172 error lines and 237 data lines, and the top's
``random_poison`` run 138 and 173. The sweep of the errored beat's cycle
reached 12 reads of the errored line before that cycle, 3 in it and 9 after
it, and 6 reads of other lines in it. Gate-level simulation and coverage of
the patched benches were not run.

10.4.1 Mutants
^^^^^^^^^^^^^^

The mutants of the patched sources are drawn as in section 7.1 by the runs
of section 10.3. ``make eco-function`` draws them with the default seed, as
CI does on every landing, and a second draw uses ``--seed 2``. The results
are listed below.

.. table:: Mutants of the patched sources

   =====  ======  ========  ========  ===========  ==================================
   Level  Draw    All       Control   Commit       Survivors
   =====  ======  ========  ========  ===========  ==================================
   slice  first   29 of 30  18 of 20  ``b084c22``  1, 93, 103
   top    first   30 of 30  19 of 20  ``b084c22``  93
   slice  second  29 of 30  19 of 20  ``b084c22``  27, 105
   top    second  28 of 30  17 of 20  ``2244bd7``  13, 28, 92, 99, 105
   slice  first   29 of 30  18 of 20  ``c5331ce``  1, 93, 105
   top    first   30 of 30  19 of 20  ``c5331ce``  93
   =====  ======  ========  ========  ===========  ==================================

The first draw comes from
``signoff run signoff/cauca_slice_eco.toml --only lock,design,bench,mutants -j 3``
(296 s for the mutants) and the same command for
``signoff/cauca_mshr_eco.toml`` (645 s), each with its own ``--out``. The
second draw comes from ``signoff run CONFIG --only mutants --seed 2`` with
``-j 3`` at the slice (246 s) and ``-j 2`` at the top (1,188 s). The top's
bench is the same at commits ``2244bd7`` and ``b084c22``. At commit
``2244bd7`` the slice's first draw was the same, and its second draw left 28
of 30 and 19 of 20, with survivor 19 besides 27 and 105. At commit
``c5331ce``, on the bank scheduler change, the first draw left the same
surviving changes as at ``b084c22``, with the chain walker's slot compare
now mutant 105 (``lock,design,bench,mutants`` with ``-j 3``, 219 s of
mutants at the slice and 428 s at the top).

No mutant of the first draw falls in the poison logic. In the top's draw at
commit ``1f639b7`` mutant 90 survived every run: in ``u_slice0``'s fill
engine the slot compare of ``g_poison[3].set`` stuck at 1, so that every
errored beat of the slice also poisons its line in slot 3. A page staged in
slot 3 then answers a read of that line with an error line, and its install
carries ``install_poison`` there. No run read or installed a staged page
after another page of its slice had taken an errored beat on the same line,
so ``poison_beside_staged`` was added, and ``random_poison`` catches the
mutant since commit ``ee447b0``. The one mutant of the second draw in the
poison logic, the inverted slot compare of ``g_poison[2].set`` in
``u_slice3`` (top, mutant 90), is caught by ``random_poison``.

Every survivor is answered by a test, a proof or a written argument, as
listed below. The proof tasks are those of section 10.4.2.

.. table:: Survivors of the patched sources

   =====  ======  ======  ==============================================  ================================
   Level  Draw    Mutant  Change                                          Answer
   =====  ======  ======  ==============================================  ================================
   slice  first   1       ``cauca_fifo`` in ``u_install.u_port``: entry   proof, ``eco_install``
                          0 shifts at every pop
   slice  first   93      ``cauca_install``: ``close_start`` without the  proof, ``eco_install``
                          state compare
   slice  first   103     ``cauca_chain_walker``: ``line_complete_slot    proof, ``eco_fill``
                          == walk_slot`` stuck at 1
   top    first   93      ``cauca_fetch_merge``: ``route_push`` not       proof, ``eco_reset``
                          reset
   slice  second  19      ``cauca_miss_table``: the pending-insert        caught by ``table_full``
                          count of entry 14 steps up in every cycle       since ``b084c22``
   slice  second  27      ``cauca_miss_table``: bit 4 of the sum of       proof, ``eco_count``, and
                          ``slot_count`` inverted                         written argument
   slice  second  105     ``cauca_install``: the ``index`` load of the    proof, ``eco_install``
                          idle state on ``!start``
   top    second  13      ``cauca_fill_route``: bit 2 of                  proof, ``eco_route``, and
                          ``record_count`` read inverted                  written argument
   top    second  28      ``u_slice2`` ``cauca_miss_table``: bit 4 of     proof, ``eco_count``
                          ``slot_count`` read as 0 in its sum
   top    second  92      ``u_slice0`` ``cauca_chain_walker``: a held     written argument
                          head left while it is ready
   top    second  99      ``u_slice3`` ``cauca_response``: replays        written argument
                          always taken ahead of staged-line reads
   top    second  105     ``u_slice1`` ``cauca_staging_banks``: an        written argument
                          install read refused at every fill write
   =====  ======  ======  ==============================================  ================================

The survivors of the first draw are those of section 7.3, and their
arguments hold for the patched sources. Only the install port's low bit
changes meaning, from the last beat to the poison, and the last beat is then
found from ``install_addr``. Slice mutant 1 changes ``install_poison``,
``install_data`` and ``install_addr`` only while ``install_valid`` is low.

Slice mutant 19 makes entry 14's count of pending inserts step up in every
cycle, so that the count reads zero once in four cycles whatever it holds.
``fill_end_high_entry``, at the end of the patched ``table_full`` run, keeps
entries 0 to 13 waiting for their fill while page Y fills in entry 14 up to
its last beat. A merge into an unfilled page, whose insert takes three macro
cycles, two merges on Y's last line and two misses follow, and the last beat
is let go at offsets 3 and 4, each after a delay of 0 to 3 cycles. With the
mutant, entry 14 is freed while a merge on line 63 is still being written,
the next miss takes it, and the merge is answered from the new page, which
the run reports as below.

::

   BENCH ERROR at cycle 20550: slice: tag 1080 (page 160ec7b line 63, accepted at 16705) answered with data of fetch 67
   BENCH ERROR at cycle 20554: fill end in entry 14, offset 3, delay 0: merge 0 on the last line not served from its page

The catch depends on the cycle in which the count reads zero, which the
four delays move through all four phases. On a build of the second draw's
mutated netlist, only three of the 36 races at offsets 0 to 8 and delays 0
to 3 failed, at offset 3 with delays 0 and 3 and at offset 4 with delay 3.
The test adds 0.8 s to ``table_full``.

Slice mutant 105 reloads the install index only in an idle cycle without a
start. ``eco_install`` proves that the index is 0 in every state but the
stream, because it wraps to 0 with the 256th read, so the mutant changes no
output. Slice mutant 27 and top mutant 28 rest on ``eco_count``, which proves
that a slot's count equals the counted reads of that slot in the response
path, at most eight, so bit 4 of the count is always 0. Top mutant 28 then
changes nothing. Slice mutant 27 flips bit 4 in every cycle, so a count of
zero is read as 16 in every other cycle and a slot is freed one cycle later
at most. Section 5.2 of the interface specification leaves open the cycle in
which a page waiting for a slot takes it.

The four other survivors of the top's second draw change only the cycles in
which transfers happen, in ways that the interface specification leaves
open. These are written arguments, and only the first rests in part on a
proof:

* Top mutant 13. ``record_count`` of the fill route feeds only
  ``record_valid``. With bit 2 read inverted, the count can read non-zero
  while the FIFO is empty, and zero for one cycle at a time while records
  wait, which holds a fill beat back for that cycle. ``eco_route`` proves
  that a beat in the fill skid always has its record in the FIFO, while the
  flash controller answers only fetches that the port took, so the first
  case routes nothing. The second was found by enumerating the states of the
  mutated count over counts of 0 to 64, not by the formal flow. A test that
  answered each of 16 single fetches over the four slices in the next cycle
  passed with the mutant on a build of the second draw's mutated netlist,
  so it was not kept.
* Top mutant 92. The walker also drops a held head that is ready when some
  page drains, and reads it again from the macro. A page's chain keeps its
  order, and only replays of that slice come later. Section 4.4 sets the
  latency of a first waiter with no other traffic, where no page drains.
* Top mutant 99. The response stage always takes a waiting replay ahead of a
  waiting staged-line read, instead of alternating. Section 4.2 fixes the
  order of staged-line reads among themselves and of waiters of one page,
  never between the two. A staged-line read still waits only for the
  replays already due, because once the staged queue is full the compare
  stops and no merge joins a chain behind it.
* Top mutant 105. The bank scheduler refuses an install read in every cycle
  with a fill write, not only one to the same bank. Installs are slower
  while a page fills, and section 6.1 gives no install rate. A fill stops
  while no slot is free, so installs always complete.

10.4.2 Proofs on the patched sources
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make formal-eco`` proves the survivors' properties on the patched copy of
``make eco-sources``, from ``tb/formal/cauca_eco_properties.sby``, whose
``tb/formal`` reads the patched RTL. Its tasks are listed below.

.. table:: Proof tasks of the patched sources

   ===============  ============================================================  ========  ======
   Task             Proved                                                        Engine    Time
   ===============  ============================================================  ========  ======
   ``eco_fill``     as ``slice_fill`` (section 7.4)                               abc pdr   8 s
   ``eco_install``  as ``slice_install``, with the last beat found from its       abc pdr   13 s
                    address, and the install index 0 outside a stream
   ``eco_count``    every slot's count equal to the counted reads of that slot    smtbmc    25 s
                    in the staged queue, the held replay, the current line, the
                    read stage and the lane, and below 16
   ``eco_reset``    as ``spine_reset``, on the spine RTL that the change keeps    abc pdr   2 s
   ``eco_route``    a beat in the fill skid has its page's record in the route    abc pdr   28 s
                    FIFO, with the skid's beats and the FIFO's records counted
                    against the fetches and beats taken at the ports
   ===============  ============================================================  ========  ======

``eco_count`` cuts the chain walker. Its replay outputs are then tied as its
RTL drives them: ``replay_count`` equals ``replay``, a replay needs
``replay_space``, and its job names ``replay_slot`` without an error. The
occupancy of both buffers and the lane credits are asserted with the count,
so that k-induction proves it. On the count alone abc pdr did not finish in
15 min. ``eco_route`` takes the flash controller as the interface
specification states it: it answers only fetches that the port took, 256
beats each, drops its state with the unit's reset, and owes at most 64
pages, ``MISS_ENTRIES`` for each of the four slices. ``make formal-eco-faults`` plants
seven faults, those of section 7.4 on the patched files and three more (the
install index out of reset at 1, error lines counted in their slot, and a
route record counted twice), and each was caught by its own property module
(20 s). A first route fault, the record popped one beat early, was caught by
abc pdr, but the trace of its counterexample, some 700 steps deep, was not
written within the 1,800 s limit, so it was replaced. The times are from
the runs at commit ``46f8aa3``.

10.5 Model counterexamples
--------------------------

Each counterexample of the line poison change (Cauca-MSHR protocol models,
section 10.6) is repeated at full size, as listed below.

.. table:: Counterexamples of the line poison change and their tests

   ==================  ==================================================  ==================
   Switch              Directed test                                       Run
   ==================  ==================================================  ==================
   ``POISON_BYPASS``   reads of line 6 and of lines 1 and 2 raced against  slice ``poison``,
                       an errored last beat of line 6 (beat 27), the read  top ``poison``
                       of line 6 accepted from four cycles before to
                       three cycles after that beat
   ``POISON_CLEAR``    every slot held by a page with poisoned lines,      slice ``poison``,
                       then new pages and a refetch in the same slots      top ``poison``
                       with reads of the formerly poisoned lines
   ==================  ==================================================  ==================

10.6 Planted faults
-------------------

``make eco-poison-faults`` runs ``scripts/poison_faults.sh``, which builds
the patched bench on the faults listed in ``tests/cases/poison_faults.expected``
and runs ``poison`` on each. Every run must end in ``BENCH FAIL`` with the
listed error, and faults named on the script's command line run alone. The
faults and the first error of each, from a run of the script of commit
``054cbec`` (26.6 min on two build jobs), are listed below. The spine fault
was written again for the install landing registers of commit ``6981d13``
and seen there with the same first error. At commit ``b084c22`` the script
saw all five faults again with the same first errors (16.8 min on three
build jobs, ``POISON_FAULT_JOBS=3``).

.. table:: Planted faults of the line poison runs

   ===========================  ======  ================================================  ================================================
   Fault                        Bench   Change                                            First error
   ===========================  ======  ================================================  ================================================
   ``frozen``                   slice   the frozen RTL under the patched bench            a read of line 6 answered with an error,
                                                                                          its line not poisoned (the page aborted)
   ``poison_fault_response``    slice   the response read stage without its poison        a read of poisoned line 5 answered with data
                                        lookup
   ``poison_fault_install``     slice   ``install_poison`` of every install beat at 0     ``install_poison`` 0 on beat 0 of poisoned
                                                                                          line 5
   ``poison_fault_clear``       slice   poison bits kept when a page takes the slot       a read of line 5 of the next page in the
                                                                                          slot answered with an error
   ``poison_fault_spine``       top     the install merge drops the slices'               ``install_poison`` 0 on beat 0 of poisoned
                                        ``install_poison`` (R7)                           line 9 of slice 0's page
   ===========================  ======  ================================================  ================================================

Each run stopped after 20 errors.
