===============================
Cauca-MSHR design review
===============================

The plan was reviewed before design work by reading concrete cases through
it: area and pin counts against the floorplan, timing budgets, clock and
power plans, and the design's own hazards. A second reading of the plan
added four cases, and the two protocol models and the benches added more.
Flat timing across both levels, the implementation runs of both levels,
their sign-off runs and the mutant runs found the faults of sections 4 to 6,
and the late change's models and runs those of section 7. Each finding below
names the failing case, its severity, the fix taken or the reason for none,
and the bench run, model, run record or check that covers it. Bench runs are
named as ``slice:RUN`` or ``top:RUN`` after the verification document, model
switches as ``model:SWITCH`` after the protocol model document, and run
records by their titles. A finding that no passing run covers yet says so,
and section 9 collects them.

1. Plan review
==============

The findings on the first plan are listed below.

.. table:: Findings on the first plan

   ====  ==============================================  ========  ==============================================  ==============================
   Id    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================
   R1    A staged or replayed read of page P waits on    Serious   Per-slot count of accepted staged and replayed  ``slice:review``,
         the lane while P's install ends. The slot is              reads not yet returned. The entry is freed      ``slice:stress``,
         freed and refilled by page Q, and the read                when its fill is done, its chain is empty and   ``model:RELEASE_ON_COUNT``
         returns Q's data with P's tag.                            no insert is in flight; its slot only when the
                                                                   page's install has closed or its fill aborted,
                                                                   no entry owns the slot and the count is zero.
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
         installs.                                                 merges.                                         ``top:random_poison`` and
                                                                                                                   ``make eco-poison-faults``
                                                                                                                   with the change (section 7)
   R8    A request in the first cycle after reset        Minor     Every top-level ready and every spine ready     ``top:reset``
         enters a spine queue whose slice is still in              toward a slice stays low until the last slice
         reset.                                                    has left reset.
   R9    A 90 x 144 um slice cannot reach 56%            Serious   Outline derived from the measured cell area at  ``make check-floorplan``,
         utilization.                                              56%, 87.480 x 138.780 um at 55.8%               ``make layout-metrics``
                                                                   (implementation chapter, section 1.1).          (routed utilization open, I12)
   R10   The 26,000-cell estimate is not tied to the     Serious   Cells counted at the first synthesis and        run record "Slice size and the
         storage.                                                  ``MISS_ENTRIES`` set from that count. The       miss-table entries"
                                                                   slice is never padded.
   R11   The north pin field does not need a 60 um       Minor     Spine derived from 735 pins on M5 and M7 by     ``make layout-metrics
         spine.                                                    the top floorplan stage, 48.762 um.             LEVEL=cauca_mshr``, flow
                                                                                                                   ``9cc5b67``
   R12   167 install pins overfill a 10 um channel on    Minor     East pins on M4 and M6, on every track of the   top floorplan stage, routed
         M4 alone.                                                 channel.                                        with no violation at flow
                                                                                                                   ``9cc5b67``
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
across both levels (``scripts/flat_timing.tcl``, global-route parasitics,
SS) found that the spine broke this rule on three links, and a check of the
other links found the same fault in a milder form. All four were fixed in
the spine. The slice is unchanged. Flat timing on the final data of both
levels later found F5 and F6, which were fixed in the spine as well.

.. table:: Findings of the flat timing run

   ====  ==============================================  ========  ==============================================  ==============================
   Id    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================
   F1    ``u_slice0`` ``fetch_valid`` passes the         Serious   A holding register per slice with a             flat timing run,
         round-robin grant and returns as the same                 registered ready. The grant chooses among the   ``top:backpressure``,
         slice's ``fetch_ready`` to its fetch data                 holding registers, and the fill-route FIFO      ``top:table_full``,
         register in one cycle. Setup misses by                    still records each slice as its fetch leaves    ``top:random``, top sign-off
         138.7 ps, and ``fetch_valid`` takes 818.6 ps              the south port.                                 of flow ``9cc5b67``
         outside the slice against 300 ps.
   F2    The slice's ``req_valid`` and ``req_data``      Serious   An output register per slice drives the pins    flat timing run,
         pass an inverter and an ``AO221`` after the               with a copy of the offered request, which       ``top:install_end``,
         spine's queue registers and arrive 542.7 ps               stays in its entry until taken. The slice's     ``top:table_full``,
         after the clock against 300 ps.                           ``req_ready`` reaches the output valid and a    ``top:random``, top sign-off
                                                                   transfer flop only, the entry is freed a cycle  of flow ``9cc5b67``
                                                                   later, and each slice link carries at most one
                                                                   request every two cycles.
   F3    The slice's ``install_*`` outputs take          Serious   A landing register takes every beat, the        flat timing run,
         622.5 ps outside the slice against 300 ps.                readies are flops, the beat count runs a cycle  ``top:install_end``,
         ``install_valid`` feeds the page arbiter, the             late from a transfer flop, and the port is      ``top:slots_wait``,
         beat counter and the output stage's controls              given to the next slice in the cycle after a    ``top:random``. Still over
         in the cycle it is sent.                                  page's last beat.                               budget (F6)
   F4    Every ready toward a slice and each             Minor     Every spine output toward a slice is a flop.    flat timing run.
         ``fill_valid`` is a gate of flops, and                    The fill route has one valid flop per slice,    ``fill_ready`` still over
         ``fill_ready`` reaches the fill skid and the              a spare register and a registered FIFO head,    budget (F5)
         fill-route FIFO in the same cycle. None of                so ``fill_ready`` reaches only three clock
         these was reported failing.                               gates and the spare register's flag.
   F5    One fill output register drives all four        Serious   Each slice has a fill boundary stage of its     ``top:slots_wait``,
         slices from the south end of the spine. On                own, an output register and a spare register    ``top:fill_end``,
         the final data ``fill_valid`` of ``u_slice0``             beside its pin field. Its ``fill_ready``        ``top:backpressure``,
         arrives 348.4 ps after the slice's clock                  reaches only that stage, and the skid sees      ``top:random``. Flat timing
         against 300 ps, and every ``fill_ready``                  only the spare flags. The route from the skid   waits for a new top run
         reaches the spine's fill clock gates 408 to               to the stages is a register-to-register path,
         603 ps after it.                                          so the link keeps its two cycles.
   F6    The four slices' ``install_*`` outputs meet     Serious   Each slice has a landing register and valid     ``top:install_end``,
         one landing register between the two pairs.               flop of its own beside its pin field. The       ``top:merge_order``,
         On the final data they take up to 459.1 ps                output stage selects the owner's landing        ``top:random``. Flat timing
         outside ``u_slice1`` against 300 ps (565                  register, and the beat count and page end       waits for a new top run
         findings at func SS).                                     come from the four valid flops.
   ====  ==============================================  ========  ==============================================  ==============================

The top was implemented on the frozen RTL of commit ``67b759e``, which holds
the registered boundary of F1 to F4. Its sign-off run on the final database
of top flow ``9cc5b67`` meets setup and hold at SS and FF (+7.3 ps and
+4.3 ps), and flat timing on the same data finds no setup miss on a spine
path at func SS. The top benches, coverage, mutants and the four-state check
were run on commit ``954feb8``. In its netlist from ``make synth
LEVEL=cauca_mshr``, every bit of every slice input is driven by a flop
through the flop's output inverter, with at most one buffer more, where 261
bits passed a gate before.

F5 and F6 come from the flat timing run on the final data of both levels
(run record "Flat timing with the spine's port reference"). Their stages are
in the spine from commit ``80eb806``, whose top bench passes 15 of 15 runs
with coverage of 100%. Flat timing has not been repeated on the new stages,
because it needs a new top run. The early fill data that the same run found
at the south slices is finding I25.

5. Findings of the implementation runs
======================================

The implementation runs of both levels, their sign-off runs and flat timing
on final data found the faults below in the flow and the layout. None of
them changed the RTL. Setup is at SS and hold at FF, and slack figures rest
on the SRAMs' typical-only views, so they are estimates. "Open" means that
the fault stands in ``signoff/pending`` and that no run has shown a fix yet.

5.1 Slice
---------

The findings of the slice runs are listed below.

.. table:: Findings of the slice runs

   ====  ==============================================  ========  ==============================================  ==============================
   Id    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================
   I1    The first placements with ABC's default         Serious   Technology mapping for delay with the stock     run record "Slice timing at
         mapping miss setup by 349.07 ps in the miss               script ``abc_speed.script``.                    placement", runs 1 and 2
         table's count logic, which maps to long chains
         of ``AO21`` cells.
   I2    Placement repair strings the 4,347 ``SE``       Serious   A fanout limit of 24 during repair, and setup   run record "Slice timing at
         loads of ``scan_en`` into a buffer chain about            repair at placement, which gave +1.86 ps at     placement", run 3
         40 deep, and setup misses by 257.77 ps.                   flow ``7ea1c7c``.
   I3    The first detailed route of the slice takes     Serious   Global-route adjustments per layer, 0.6 on M2,  run records "Slice routing"
         about half an hour a pass and is stopped after            0.45 on M3 and 0.2 above.                       and "Slice routing, second
         three passes with 1,864 violations.                                                                       pass", no violation in eight
                                                                                                                   passes at flow ``35ae504``
   I4    On the outline of the frozen netlist, global    Serious   M5 adjustment lowered to 0.15.                  run record "Slice routing,
         routing overflows by 26 on M5 and 7 on M3 at                                                              second pass", no overflow at
         the north end of the pin edge, where M5 is the                                                            flow ``35ae504``
         only vertical layer above M3.
   I5    A placement density of 0.65 spreads cells into  Minor     None needed. The density stays at 0.75.         run record "Slice routing,
         the strip above the outer macro columns, and                                                              second pass"
         global routing does not converge.
   I6    The final database, written after extraction,   Serious   The ECO stage passes the routed database on     run record "Slice sign-off,
         lacks the router's patches. DRC finds 5,845 M2            before extraction (flow ``7480bf4``).           first run", routing, DRC and
         minimum-area and 11,134 V1 enclosure markers,                                                             LVS pass
         and one M2 shape is missing from the GDS.
   I7    Setup at SS misses by 17.4 ps on two endpoints  Serious   Clock gates copied by place, each copy driving  run record "Slice closure to
         of the routed slice, ``pred_match`` to a                  its flops without a tree (flow ``c71ea09``).    sign-off": +5.8 ps at SS in
         waiter's clock-gate enable and ``queue_entry``            Setup is +20.1 ps after repair at the clock     the slice sign-off run of
         to ``old_head_rank[2]``. Each gate's own                  tree stage.                                     ``4f444bc``
         subtree brought its clock pin 60 to 150 ps
         ahead of its flops.
   I8    Clock slew at TT reaches 107 ps against 60 ps   Serious   The same tree, with each SRAM clocked through   run record "Slice closure to
         on 9 pins, and port skew at SS 73.7 ps against            its own buffer 30 ps ahead of the flops' mean.  sign-off": clock slew 59.3 ps,
         50 ps on 7 of 1,439 port registers. Two                   At the clock tree stage the clock slew is 55.8  port skew 38.6 ps, 546 delay
         register leaves also drive five SRAM clock                ps and repair places 359 delay cells.           cells, sign-off run of
         pins, which arrive at up to 449 ps, and hold                                                              ``4f444bc``
         repair places 1,089 delay cells.
   I9    Two pins exceed the 320 ps slew limit at SS     Serious   Every port is buffered in the placement stage   run record "Slice closure to
         (``_29048_/A`` 337 ps, ``_29052_/A`` 330 ps),             (flow ``c71ea09``). The two slews do not recur  sign-off": no port without a
         and seven ports meet logic without a buffer.              in the rebuilt slice (``4f444bc``).             buffer, no slew over 320 ps
   I10   On a routed database the detailed router        Minor     Nets that the repair leaves alone are held as   run record "Slice ECO on the
         routes every net again, about an hour for the             special nets with copies of their wires, so     routed database", 61 nets in
         136 nets that the repair changed.                         only the changed nets are routed (flow          23 min
                                                                   ``b1f378f``).
   I11   The ECO stage's repair, judged on estimated     Serious   The stage repairs on the routed slice's         run record "Slice closure to
         parasitics of the nets it changes, reaches                extracted parasitics, then routes the whole     sign-off": sign-off run of
         setup -0.13 ps but breaks hold at nine SRAM               slice again from fresh guides and fails unless  ``4f444bc``
         inputs by up to 14.36 ps at FF and leaves 18              the router ends clean (commit ``060097d``). On
         corner-spacing markers on M2 and M3 beside                the routed slice of the current flow it reads
         rerouted nets.                                            setup +7.11 ps and hold +6.23 ps.
   I12   The routed slice's utilization is 65.8% of the  Minor     The tree of flow ``c71ea09`` places 359 delay   run record "Slice closure to
         core less macros, against the layout check's              cells where the first tree placed 1,089 at the  sign-off". Open at 63.7%
         window of 50 to 62%, after about 1,000 hold               clock tree stage.
         delay cells.
   ====  ==============================================  ========  ==============================================  ==============================

5.2 Top level
-------------

The findings of the top runs are listed below. The closure pass of the top
(run record "Top closure, first pass", flow ``3584ac3``) took the fixes of
I17 to I22 to global routing, and the top of flow ``5243874`` carried them
to the sign-off run described after the table.

.. table:: Findings of the top runs

   ====  ==============================================  ========  ==============================================  ==============================
   Id    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================
   I13   Global placement gathers the install merge in   Serious   Soft placement blockages over the channels      run record "Top, first
         the east channel, and its wires back into the             between the north and south slices.             complete run", no overflow at
         spine overflow the channel's mouth (27                                                                    flow ``9cc5b67``
         overflows).
   I14   Hold repair with global-route parasitics        Minor     Hold is repaired on placement parasitics to a   run record "Top, first
         reroutes the nets of every delay cell, 250                margin of 9 ps, and the design is then routed   complete run"
         cells in 55 minutes, and an incremental route             globally again.
         after it crashes in detailed placement.
   I15   One M3 spacing between a signal and a ``VSS``   Minor     The top's detailed route stops after 24 passes  run records "Top routing" and
         via stack stays from the router's 11th pass to            and leaves what remains to the DRC check.       "Top, first complete run", no
         its 27th, about three minutes a pass.                                                                     violation after ten passes
   I16   Structure and crossings fail on the 24 unread   Minor     Both are listed in the top's configuration      run record "Top, first
         bits ``reg_wdata[31:8]`` and on each slice's              with their reasons.                             complete run", both checks
         constant ``install_poison``.                                                                              pass alone
   I17   The rtl check finds no partner for              Serious   Synthesis keeps memory read registers (``synth  run record "Top closure, first
         ``record_head`` and three ``slice_fill_valid``            -nordff``), and ``signoff run --only rtl``      pass". Open, no routed top yet
         flops, because synthesis moved ``record_head``            passes 6 of 6 items on a stand-in floorplan
         into the record FIFO's read port, and reports             netlist.
         262 of 4,664 registers as differing.
         Gate-level bench and equivalence pass.
   I18   The top grid's static drop at the slices is     Serious   M8 at 10.8 um, a pair of M7 straps on each      run record "Top closure, first
         3.24% on ``VDD`` and 2.77% on ``VSS`` against             slice's centre line every 10.8 um and V6 cuts   pass", grid stage only. Open
         its 1.5%, mostly in the slices' M6 pins, which            at 0.08 um. The grid stage reads 0.92%
         carry each slice's current from their middle.             (``VDD``) and 1.02% (``VSS``) at flow
                                                                   ``4a7af01``.
   I19   DRC finds 11,949 V6 spacing markers             Serious   Every V6 array has a cut pitch of 0.08 um,      run record "Top closure, first
         (``V6.S.1-2-3``) in the spine's M2 to M7 via              which leaves the cuts 48 nm apart.              pass". Open, DRC not run yet
         stacks, whose V6 arrays keep pdngen's default
         of eight cuts 34 nm apart. 134 of 667 windows
         were run.
   I20   Clock slew at TT is 132.6 ps against 60 ps at   Serious   Clock gates copied to clusters of at most 16    run record "Top closure, first
         18 of 4,673 pins, on one leaf of a response               registers, as in the slice, and clock wires     pass", clock tree stage only.
         lane's gated branch that spans 134 um.                    split at 60 um. The worst TT clock slew is      Open
                                                                   34.2 ps at the clock tree stage.
   I21   80 pins exceed the 320 ps slew limit at SS,     Serious   Repeaters at most 100 um apart and margins of   run record "Top closure, first
         the worst 391 ps on long spine wires driven by            20% on slew and capacitance before repair. 12   pass", global route only. Open
         small cells.                                              slew findings are left at global routing.
   I22   In the second top run, on its branch, hold      Serious   The closure pass keeps the hold margin of 9 ps  run record "Top closure, first
         repair on placement parasitics to 15 ps puts              on placement parasitics and moves the spine's   pass", global route only
         delay cells on a path from                                boundary registers beside their slice pins.
         ``u_request_split.g_skid[0].slice[0]_reg`` to             Setup reads +10.31 ps at global route (flow
         ``slice_req_data[250]_reg``, and setup at                 ``3584ac3``).
         global route reads -40.0 ps on three
         endpoints.
   ====  ==============================================  ========  ==============================================  ==============================

The whole sign-off run of the top of flow ``5243874`` with the ECO stage of
``6fa7204`` (run record "Top placement and clock tree redesign") passes the
rtl, ir, drc, clocks and electrical checks, which closes I17 to I21: the
rtl check pairs every register, the static drop is 1.13%, the deck finds
no violation in 134 windows, clock slew at TT is 53.2 ps with port skew of
43.0 ps, and no slew is over its limit. I22 does not arise in that flow,
whose setup at global routing is +18.43 ps.

5.3 Flat timing on final data
-----------------------------

Flat timing of the top with the four slice netlists and both levels' SPEF
(``make flat-timing``) on the final data of top flow ``9cc5b67`` found the
faults below.

.. table:: Findings of flat timing on final data

   ====  ==============================================  ========  ==============================================  ==============================
   Id    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================
   I23   Flat timing counted the top's port delays from  Serious   The session takes the reference from the        run record "Flat timing with
         the mean clock arrival over every flop, slices            spine's registers, as the top's runs do, and    the spine's port reference",
         included, 82 ps later than the spine's mean at            refuses any other (commit ``6d9f38a``).         ``make flat-timing-faults`` (8
         SS. It reported setup -82.2 ps on 19 endpoints                                                            of 8 cases caught)
         and hold -21.5 ps on 263, all at top ports.
   I24   Hold misses by up to 17.7 ps at FF from         Serious   The top ECO stage repairs hold into the         ``make flat-timing`` on the
         ``scan_in[32]``, ``scan_in[16]`` and                      slices from flat timing, one delay cell         top of ``5243874`` with
         ``scan_in[18]`` into slice scan flops, and                for each 35 ps short of 8 ps (``6fa7204``).     ``6fa7204``: hold +2.76 ps
         from the fill route's ``slice_fill_err`` into             The model's cause is finding A7.                at func FF
         ``u_slice1``, where the top's run on the slice
         models finds +4.3 ps.
   I25   ``fill_data`` and ``fill_err`` reach the south  Serious   None yet. The stages of F5 do not mend it, and  Open, ``signoff/pending`` row
         slices up to 46.1 ps before the slices' mean              placed beside every pin field they can bring    ``flat_timing``: 51.8 ps
         clock, against a minimum of 0 (254 findings at            it to all four slices, so it needs hold margin  early at func FF
         func SS), because the spine's registers are               or clock balance in the top flow.
         clocked about 100 ps before the slices'. The
         late fill and install pins among the 1,168
         findings at func SS are F5 and F6.
   ====  ==============================================  ========  ==============================================  ==============================

Flat timing of the top of flow ``5243874`` with the ECO stage of ``6fa7204``
meets setup (+5.87 ps at func SS) and hold (+2.76 ps at func FF) in every
session. The slice's timing model then asked 18.7 ps of hold at
``fill_data`` at FF, where the slice netlist needs about 78 ps (finding A7
gives the cause), so the top's ECO stage repairs hold into the slices from
flat timing (690 delay cells on 605
inputs). The slice port budgets stay open, with 2,060 findings, nearly all
inputs that reach a slice before its mean flop clock (``signoff/pending``,
row ``flat_timing``).

6. Findings of the bench and mutant runs
========================================

The benches and the mutant runs found the faults and gaps below in the
benches themselves. The RTL did not change for any of them.

.. table:: Findings of the bench and mutant runs

   ====  ==============================================  ========  ==============================================  ==============================
   Id    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================
   V1    At commit ``6179f99``, ``top:random`` with      Minor     The bench rule was corrected, and the RTL did   ``top:random``, seeds 1 to 31
         seed 24 failed. Read 547 of an installing page            not change (verification document, section      at commit ``4ca6395``
         was answered one cycle before the east link               1.4).
         took the page's last beat, ahead of the older
         read 545, and the bench allowed such a pass
         only after that beat.
   V2    Mutants 8, 26, 100 and 108 of the top's draw    Serious   Directed cases in ``top:install_end``,          mutants check at commit
         at commit ``4fa5ad6`` survived every run. Each            ``top:fill_end``, ``top:slot_reads`` and        ``4ca6395``
         breaks a rule of the interface at the ports               ``top:chain_order``.
         (verification document, section 7.2).
   V3    Mutants 4, 23 and 103 of the top's draw at      Serious   Directed cases in ``top:merge_order``,          mutants check at commit
         commit ``6179f99`` survived every run                     ``top:chain_order`` and ``top:slot_reads``.     ``4ca6395``
         (verification document, section 7.2).
   V4    Mutants 1, 93 and 103 of the slice's draw and   Minor     None. None of them changes a port in a way      ``make formal`` and ``make
         92 of the top's draw at commit ``80eb806``                that the interface forbids, and the invariant   formal-faults``, mutants check
         survive.                                                  behind each reason is proved (verification      at commit ``2940518`` (top)
                                                                   document, sections 7.3 and 7.4).
   ====  ==============================================  ========  ==============================================  ==============================

7. Late change
==============

The late change replaces the page abort by a poison bit per staged line. It
is covered by finding R7. Its ports are specified in the interface
specification, section 11, its RTL is ``eco/rtl.patch`` (commit
``b0bac44``), and its bench changes are ``eco/tb.patch`` with the tests of
``eco/tb/``, which run as ``slice:poison`` and ``top:random_poison`` on the
patched sources (verification document, section 10). The line poison
variants of both protocol models and the mutant runs on the patched sources
found the faults below.

.. table:: Findings on the late change

   ====  ==============================================  ========  ==============================================  ==============================
   Id    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================
   L1    A read compared in the cycle of its line's      Serious   A read that sees a line valid also sees its     ``model:POISON_BYPASS``,
         errored last beat sees the line valid but not             poison, in the cycle of an errored last beat    ``slice:poison``
         poisoned, and is answered with the data of a              and at an insert's link cycle (protocol model   (``poison_race``),
         poisoned line.                                            document, section 10).                          ``top:random_poison``
   L2    A page that takes a slot keeps the poison bits  Serious   A page taking a slot clears its poison bits.    ``model:POISON_CLEAR``,
         of the page before it, so a line without an                                                               ``slice:poison``
         errored beat is answered with an error line.                                                              (``poison_slot_reuse``),
                                                                                                                   ``top:random_poison``
   L3    Mutant 90 of the top's draw on the patched      Serious   ``poison_beside_staged`` added, with errored    ``top:random_poison`` since
         sources at commit ``1f639b7`` survived every              beats beside a staged page in another slot.     commit ``ee447b0``
         run. Its stuck slot compare makes every
         errored beat of ``u_slice0`` also poison that
         line of slot 3.
   L4    A second draw of mutants on the patched         Minor     ``fill_end_high_entry`` added to                ``slice:table_full`` since
         sources (``--seed 2``) left slice mutants 19,             ``slice:table_full`` for slice mutant 19.       ``b084c22``, ``make
         27 and 105 and top mutants 13, 28, 92, 99 and             Slice mutants 27 and 105 and top mutant 28      formal-eco``
         105, all in logic that the change leaves                  rest on proved invariants, top mutant 13 in
         alone.                                                    part, and top mutants 92, 99 and 105 on
                                                                   written arguments (verification document,
                                                                   section 10.4.1).
   L5    The survivors of the first draw on the patched  Minor     The proofs run on the patched copy, with the    ``make formal-eco`` and ``make
         sources (slice 1, 93 and 103, top 93) rested              last beat found from its address (verification  formal-eco-faults`` at
         on proofs of the frozen RTL. The install proof            document, section 10.4.2).                      ``5f91c6b``
         does not read the patched port buffer, whose
         last-beat bit carries the poison.
   ====  ==============================================  ========  ==============================================  ==============================

The parts of R7 and the tests that cover them are listed below. A test named
without a level runs in ``slice:poison`` and, where the verification
document says so, also at the top.

.. table:: Parts of finding R7

   ================  ========================================================  ==================================================
   Part              Rule                                                      Test
   ================  ========================================================  ==================================================
   Reads             Every read of a poisoned line, whether miss, waiter,      ``poison_one_beat``, ``poison_race``,
                     staged-line read or read passed in an install window, is  ``poison_merge_after_valid``,
                     answered with ``rsp_err``.                                ``poison_staged_reads``,
                                                                               ``poison_waiter_latency``, ``poison_install_end``
   Install           The install beats of a poisoned line carry                the model on every page of every run,
                     ``install_poison``, and the rest of the page installs     ``poison_many``, ``make eco-poison-faults``
                     normally.                                                 (``poison_fault_install``)
   Spine             The spine carries ``install_poison`` and ``rsp_err`` at   top ``poison_all_slices``, ``make
                     1 from each slice to the east link and the lanes.         eco-poison-faults`` (``poison_fault_spine``)
   Reuse and reset   Slot reuse and reset clear the poison.                    ``poison_slot_reuse``, ``poison_beside_staged``,
                                                                               ``poison_reset``, ``make eco-poison-faults``
                                                                               (``poison_fault_clear``)
   Frozen slice      The frozen slice drives ``install_poison`` at 0.          every install beat of both frozen benches
                                                                               (verification document, section 1.5), structure
                                                                               checks of both levels (I16)
   ================  ========================================================  ==================================================

Both patched benches passed 15 of 15 runs at commit ``ee447b0``, on copies
of the two sign-off configurations that name the patched sources. Those
copies are not part of the project. The function checks of the ECO's own
sign-off configurations (lock, design, bench and mutants) passed at commit
``b084c22``, with both benches at 15 of 15. The whole sign-off runs of the
changed slice, the ECO stage of ``66f7160`` with the fix passes of
``4c026a6``, and of the top reassembled with it pass every check, bench,
gatesim, coverage, mutants, equiv, rtl, frozen, clocks, electrical and
slack among them (run record "Late change, repair on the routed wires").
Flat timing of that top meets setup and hold in every session.

8. Findings after the release
=============================

Three faults of the released design were found by directed runs at the
ports and by reading the sign-off constraints: an alias in the register
decode, a lane that fell below one beat a cycle while a fill ran in its
slice, and ``scan_en`` held by case analysis in both sign-off modes. A
fourth, in the flow that writes the slice's timing models (A7), was found
by reading a hold miss of the top with the changed slice against the slice
netlist. The
mended bank scheduler changes the plan's staging banks (plan, section 3),
so it was reviewed again by reading concrete cases through it, with a
search of its bank sequences and scratch simulations. The findings are
listed below.

.. table:: Findings after the release

   ====  ==============================================  ========  ==============================================  ==============================
   Id    Failing case                                    Severity  Fix                                             Covered by
   ====  ==============================================  ========  ==============================================  ==============================
   A1    After requests to slices 0 and 1, a read of     Serious   The event range takes address bits [5:4] of 01  ``top:registers``
         0x30 returns slice 0's request count, and                 and 10 only.                                    (``register_decode``)
         0x30 to 0x3F alias the event counters of
         slices 0 and 1.
   A2    Page H staged, a fill of page F of the same     Serious   Beat b of line l in bank (l + b + offset) mod   ``slice:merge_rate``
         slice at one beat a cycle and staged-line                 4, a line read always takes its bank, and a     (``lane_rate``),
         reads of H every fourth cycle: the lane                   fill beat whose bank is read waits in one       ``top:slot_reads``
         carries 210 beats in 256 cycles, because a                held-beat register.                             (``lane_rate``),
         read waits behind the four fill beats of a                                                                ``workload`` of both
         line in its bank.                                                                                         benches
   A3    The sign-off modes hold ``scan_en`` at 0 and    Serious   Mode ``shift`` leaves ``scan_en`` free, so its  sign-off runs of both levels,
         1, so the paths from ``scan_en`` to every                 paths are timed over the shift period with no   ``make flat-timing``
         SE pin and clock-gate test enable are timed               exception.
         in no sign-off or flat timing run.
   A4    Without slot offsets, the last beat of a page   Serious   Each slot's offset is set when a page takes     ``make model`` (bank schedule
         and the first beat of the next fall in one                it, so the fill's bank sequence runs on across  search), ``slice:merge_rate``
         bank while a line read holds it for two                   pages as across lines.                          (``page_boundary``)
         cycles, and a held beat is overwritten.
   A5    The held beat's data select waited on the       Serious   The response and install take their slot's      run record "Bank scheduler,
         response's bank, a slot-offset look-up and                offset with the job or page; one shared write   register decode and scan
         two adds: setup -52.1 ps at the slice's                   data mux.                                       enable"
         global route.
   A6    The held beat, its mux and the slot offsets     Minor     None in RTL. The routed utilization stays a     ``make layout-metrics``
         add 1,011 cells at synthesis, in the frozen               listed miss.
         outline.
   A7    The slice's timing models carry no wire: the    Serious   The view session writes the extraction to a     the view session's own check
         view session extracted the routed slice but               SPEF, reads it back and stops when a driver     (seen to stop with the read
         never read the result into the timer, so                  is left unannotated (``17a8476``); the top is   left out), top sign-off run
         every driver was unannotated. The FF model                built again on the mended views, and its ECO    and ``make flat-timing``, run
         asked 16 to 19 ps of hold at ``fill_data``                stage repairs hold from flat timing at the      record "Slice views with
         against about 78 ps in the netlist, and gave              slice inputs and at the loads of the slice      their extraction, top built
         72 ps too little clock insertion; the top                 outputs.                                        again"
         with the changed slice missed hold by 4.98 ps
         at ``install_poison``'s landing register on
         the model alone.
   ====  ==============================================  ========  ==============================================  ==============================

The review also read, without finding a fault, the held beat's overflow and
read-after-write order for line reads, replays and installs, the line
poison variant, aborted pages, a reset in mid-traffic, install progress and
both latencies.

9. Findings without a test
==========================

The findings below have no passing test or run yet.

.. table:: Findings without a test

   ===========  ================================================================================
   Id           What is missing
   ===========  ================================================================================
   F5, F6       in flat timing of the top of ``5c5e88f`` each slice's install outputs
                still take up to 390.6 ps outside the slice at func SS and ``fill_ready``
                up to 366.5 ps, against 300 ps, while the fill data inputs take at most
                161.4 ps
   I12          the routed slice's utilization is 67.6%, above the window of 62%, after
                three attempts
   I25          no fix yet: in the same flat timing, fill inputs reach the slice pins up
                to 28.7 ps and request inputs up to 10.8 ps before the slices' mean flop
                clock at func FF
   L4           top mutants 13, 92, 99 and 105 change only timing that the interface leaves
                open, so written arguments stand in, with ``make formal-eco`` behind 13
   V4           no test at the ports can catch these mutants, so the proofs of ``make formal``
                stand in
   ===========  ================================================================================
