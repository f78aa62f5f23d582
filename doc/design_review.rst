===============================
Cauca-MSHR design review
===============================

The plan was reviewed before design work by reading concrete cases through
it: area and pin counts against the floorplan, timing budgets, clock and
power plans, and the design's own hazards. A second reading of the plan added
four cases, and the two protocol models and the benches added more. Each
finding below names the failing case, its severity, the fix taken, and the
bench run or model that covers it. Bench runs are named as
``slice:RUN`` or ``top:RUN`` after the verification document, and model
switches as ``model:SWITCH`` after the protocol model document.

1. Plan review
==============

The findings on the first plan are listed below.

.. table:: Findings on the first plan

   ====  ==============================================  ========  ==============================================  ==============================
   Id    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================
   R1    A staged or replayed read of page P waits on    Serious   Per-entry count of accepted, unfinished reads.  ``slice:review``,
         the lane while P's install ends. The slot is              Entry and slot are freed only when the chain    ``slice:stress``,
         freed and refilled by page Q, and the read                is empty and the count is zero.                 ``model:RELEASE_ON_COUNT``
         returns Q's data with P's tag.
   R2    A merge is compared in the cycle of its line's  Serious   The line counts as valid from the cycle its     ``slice:review``
         fourth beat and misses the only walk for that             last beat is accepted, the bank scheduler
         line. It is never answered, the slot is never             orders the read after the write, and the
         freed and the fill link stops.                            insert checks the valid bit again.
   R3    Chain 40, 2, 41: replaying the middle waiter    Serious   Chains in fill order, replayed only from the    ``slice:review``
         needs a relink that the single macro port                 head, which lives in flops. No waiter is
         cannot make during a walk.                                unlinked from the middle.
   R4    Reads of lines 0, 40 to 44 and 1: line 1's      Serious   Insert in rank order (line minus first line,    ``slice:review``,
         waiter is answered about 11 cycles after its              modulo 64) and replay from the head.            ``slice:latency``
         line, beyond the 6-cycle target.
   R5    A fill error at beat 10 frees entry and slot,   Serious   The page is marked aborted, its remaining       ``slice:fill_error``,
         and beats 11 to 255 are taken as the next                 beats are accepted and dropped, and entry and   ``slice:stress +errors``
         page's data.                                              slot are freed after the 256th beat and the
                                                                   last error answer.
   R6    A reset during beat 100 of page A leaves the    Serious   The flash controller's fetch and fill state is  ``slice:reset``, ``top:reset``
         flash controller sending A's last 156 beats as            reset with the unit, and the neighbours drop
         the next page.                                            transfers in flight (interface, section 8).
   R7    After the late change a poisoned line escapes   Serious   Every read of a poisoned line returns           ``slice:fill_error`` for the
         through a staged read, and a spine that ties              ``rsp_err``. The spine carries each slice's     frozen error path, and
         ``install_poison`` to 0 hides poisoned                    ``install_poison`` and ``rsp_err`` through its  ``slice:poison``,
         installs.                                                 merges.                                         ``top:poison`` and
                                                                                                                   ``eco-poison-faults`` with
                                                                                                                   the change
   R8    A request in the first cycle after reset        Minor     Every top-level ready and every spine ready     ``top:reset``
         enters a spine queue whose slice is still in              toward a slice stays low until the last slice
         reset.                                                    has left reset.
   R9    A 90 x 144 um slice cannot reach 56%            Serious   Outline derived from the measured cell area at  ``make check-floorplan``
         utilization.                                              56% (implementation chapter).
   R10   The 26,000-cell estimate is not tied to the     Serious   Cells counted at the first synthesis and        record of the first synthesis
         storage.                                                  ``MISS_ENTRIES`` set from that count. The       in runs/
                                                                   slice is never padded.
   R11   The north pin field does not need a 60 um       Minor     Spine of about 45 um, from 735 pins on M5 and   top floorplan
         spine.                                                    M7.
   R12   167 install pins overfill a 10 um channel on    Minor     East pins on M4 and M6.                         top floorplan
         M4 alone.
   ====  ==============================================  ========  ==============================================  ==============================

2. Second reading of the plan
=============================

Four further cases were found by reading the plan. Each held for the plan as
written and is closed as listed below.

.. table:: Cases from the second reading

   ====  ==============================================  ========  ==============================================  ==============================
   Id    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================
   S1    The walker has read waiter A (line 5) before    Serious   Every write to the waiter whose word the        ``slice:review``,
         line 5 lands. B (line 9) merges and writes                walker holds also updates the held copy, and    ``model:WALKER_BYPASS``,
         A.next = B in the macro. A is replayed, the               an entry is not replayed while an insert into   ``model:WALKER_WAITS``
         head moves to A's stale ``next`` and B is                 it is in flight.
         lost.
   S2    Page P's last install beat waits in the spine   Serious   ``install_done`` from the spine once the east   ``slice:review``,
         while a read of P misses in the slice and                 port took the last beat and every earlier       ``top:install_end``,
         fetches P again. The second install overwrites            request for the slice has reached it. The page  ``model:DONE_AFTER_QUEUE``,
         a newer host write in the DRAM cache.                     matches until then (interface, section 6.2).    ``model:DONE_AFTER_INGRESS``
   S3    An aborted page has one waiter left. A read     Serious   An aborted page stops matching after its 256th  ``slice:fill_error``,
         matches it, the last error answer ends, the               beat and is freed only with no matched          ``model:RELEASE_SEES_MATCH``,
         entry is freed, and the read is linked to a               request, pending insert or slot read left       ``model:RELEASE_SEES_INSERT``
         freed entry.                                              (interface, section 6.4).
   S4    32 waiters on even lines, then merges of the    Serious   Each waiter's entry, line and last-of-line bit  ``slice:merge_rate``
         odd lines. A walk through the macro for each              are kept in flops, the predecessor is found by
         insert needs about 1,000 reads against 124                a parallel compare, and an insert takes at
         cycles, and the lane runs empty.                          most three macro cycles.
   ====  ==============================================  ========  ==============================================  ==============================

3. Findings of the models and benches
=====================================

The protocol models and the benches found the faults below in the settled
plan or the first RTL.

.. table:: Findings of the models and benches

   ====  ==============================================  ========  ==============================================  ==============================
   Id    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================
   M1    A merge and the miss of the cycle before pick   Serious   The predecessor is chosen from the waiter       ``model:SELECT_IN_INSERT``,
         their order at compare time, before the miss's            flops in the first cycle of the insert.         ``slice:review``
         flops are set, so the second request is
         replayed first.
   M2    Slice k has a page waiting for                  Serious   First fix: a reserve of four entries and four   ``top:table_full``
         ``install_done`` and a full table. An older               waiters for the requests queued ahead of an
         request for slice k waits in the spine, so                install's end. It still deadlocked (M3).
         ``install_done`` never comes and the fill link
         stops.
   M3    With the reserve, each install window can add   Serious   No reserve. In the install window the spine     ``top:table_full``,
         four misses while each install frees one slot,            passes the slice only reads of the page being   ``top:install_end``,
         so the slice fills its table, every slot holds            installed, which need no entry or waiter, and   ``slice:table_full``
         a staged page and no install may start.                   the slice accepts them whatever its state
                                                                   (interface, sections 3.2 and 6.2). Outside the
                                                                   window a slice accepts a request only when an
                                                                   entry and a waiter remain for it.
   M4    After ``install_done`` and an eviction, a new   Minor     None needed. The interface states that the two  protocol model (passes)
         miss allocates a second entry for the page                entries never match at once.
         while the first still drains its reads.
   ====  ==============================================  ========  ==============================================  ==============================

4. Findings of the flat timing run
==================================

The plan registers every slice port at the boundary and gives each port
300 ps outside the slice (250 ps for ``rst_n``). The first flat timing run
across both levels (``scripts/flat_timing.tcl``, global-route parasitics, SS)
found that the spine broke this rule on three links, and a check of the other
links found the same fault in a milder form. All four were fixed in the
spine. The slice is unchanged.

.. table:: Findings of the flat timing run

   ====  ==============================================  ========  ==============================================  ==============================
   Id    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================
   F1    ``u_slice0`` ``fetch_valid`` passes the         Serious   A holding register per slice with a             flat timing run,
         round-robin grant and returns as the same                 registered ready. The grant chooses among the   ``top:backpressure``,
         slice's ``fetch_ready`` to its fetch data                 holding registers, and the fill-route FIFO      ``top:table_full``,
         register in one cycle. Setup misses by                    still records each slice as its fetch leaves    ``top:random``
         138.7 ps, and ``fetch_valid`` takes 818.6 ps              the south port.
         outside the slice against 300 ps.
   F2    The slice's ``req_valid`` and ``req_data``      Serious   An output register per slice drives the pins    flat timing run,
         pass an inverter and an ``AO221`` after the               with a copy of the offered request, which       ``top:install_end``,
         spine's queue registers and arrive 542.7 ps               stays in its entry until taken. The slice's     ``top:table_full``,
         after the clock against 300 ps.                           ``req_ready`` reaches the output valid and a    ``top:random``
                                                                   transfer flop only, the entry is freed a cycle
                                                                   later, and each slice link carries at most one
                                                                   request every two cycles.
   F3    The slice's ``install_*`` outputs take          Serious   A landing register takes every beat, the        flat timing run,
         622.5 ps outside the slice against 300 ps.                readies are flops, the beat count runs a cycle  ``top:install_end``,
         ``install_valid`` feeds the page arbiter, the             late from a transfer flop, and the port is      ``top:slots_wait``,
         beat counter and the output stage's controls              given to the next slice in the cycle after a    ``top:random``
         in the cycle it is sent.                                  page's last beat.
   F4    Every ready toward a slice and each             Minor     Every spine output toward a slice is a flop.    flat timing run
         ``fill_valid`` is a gate of flops, and                    The fill route has one valid flop per slice,
         ``fill_ready`` reaches the fill skid and the              a spare register and a registered FIFO head,
         fill-route FIFO in the same cycle. None of                so ``fill_ready`` reaches only three clock
         these was reported failing.                               gates and the spare register's flag.
   F5    One fill output register drives all four        Serious   Each slice has a fill boundary stage of its     flat timing run on the final
         slices from the south end of the spine. On                own, an output register and a spare register    data, ``top:slots_wait``,
         the final data ``fill_valid`` of ``u_slice0``             beside its pin field. Its ``fill_ready``        ``top:fill_end``,
         arrives 348.4 ps after the slice's clock                  reaches only that stage, and the skid sees      ``top:backpressure``,
         against 300 ps, and every ``fill_ready``                  only the spare flags. The route from the skid   ``top:random``
         reaches the spine's fill clock gates 408 to               to the stages is a register-to-register path,
         603 ps after it.                                          so the link keeps its two cycles.
   F6    The four slices' ``install_*`` outputs meet     Serious   Each slice has a landing register and valid     flat timing run on the final
         one landing register between the two pairs.               flop of its own beside its pin field. The       data, ``top:install_end``,
         On the final data they take up to 459.1 ps                output stage selects the owner's landing        ``top:merge_order``,
         outside ``u_slice1`` against 300 ps (565                  register, and the beat count and page end       ``top:random``
         findings at func SS).                                     come from the four valid flops.
   ====  ==============================================  ========  ==============================================  ==============================

The flat timing run has not been repeated on the new spine, because it needs
routed databases of both levels. The top benches, coverage, mutants and the
four-state check were run on commit ``954feb8``. In its netlist from
``make synth LEVEL=cauca_mshr``, every bit of every slice input is driven by
a flop through the flop's output inverter, with at most one buffer more,
where 261 bits passed a gate before.

F5 and F6 come from the flat timing run on the final data of both levels
(run record "Flat timing with the spine's port reference"). That run has not
been repeated on the new stages, because it needs a new top run. The same
run found ``fill_data`` and ``fill_err`` arriving at the south slices up to
46.1 ps before the slice's mean clock, against a minimum of 0. That finding
follows from the spine's registers being clocked about 100 ps before the
slices', and the stages do not mend it. Placed beside every pin field, they
can bring it to all four slices, so it needs hold margin or clock balance in
the top flow.
