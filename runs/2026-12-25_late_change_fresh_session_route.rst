=====================================================
Late change on the rescheduled slice, routed result
=====================================================

The run record "Top and late change on the rescheduled slice" left the
late change's ECO stage on the slice of ``ebf90e3`` stopped in its
detailed route with DRT-1231 at a frozen flop's ``SE`` pin. This record
gives the stage with a route in a fresh session after such a stop
(``e590f2f``), its fix passes and what was measured on the result.

Route in a fresh session
========================

``e590f2f`` gives the slice ECO stage the retry that the top's stage has:
round 1 writes its start before routing (``eco_change_unrouted.odb``), a
stop with DRT-1231 writes the pins that the log names to
``eco_change_retry.txt``, and make runs ``flow/eco_change_route.tcl``, a
fresh session that destroys the wires of the nets on those pins' cells and
the stored access points and routes the whole slice again as round 1 does.
``make eco-slice`` (stage on 6 threads, fix passes on 8) on the frozen
slice of ``ebf90e3``::

   ECO: Cones           314 endpoints connected, 2417 cells built, 748 nets reused, 193 through a new inverter
   ECO: Placed          3033 new cells, 6 of them in the room
   ECO: Repaired timing setup 21.4 ps (TNS 0.0), hold 6.0 ps (every net estimated from placement)
   ECO: Global overflow 6 units in 6 gcells (limit 256)
   ECO: Global route    setup -752.2 ps (TNS -58501.2), hold -242.5 ps (every net estimated from its guides)
   [INFO DRT-0199]   Number of violations = 22000.
   [INFO DRT-0199]   Number of violations = 3128.
   [ERROR DRT-1231] Pin u_waiter_store.g_waiter\[58\].entry\[0\]_reg/SE does not have access point
   ECO: Route stopped   round 1, DRT-1231 at u_waiter_store.g_waiter\[58\].entry\[0\]_reg/SE without access point, routed again in a fresh session
   ECO: Route try 2  fresh session, wires of 5 nets on the cells of u_waiter_store.g_waiter\[58\].entry\[0\]_reg/SE destroyed
   ECO: Global overflow 1 units in 1 gcells (limit 256)
   ECO: Global route    setup -889.3 ps (TNS -79770.3), hold -164.3 ps (every net estimated from its guides)
   Number of violations by pass: 22,051, 3,169, 2,422, 359, 90, 3, 2, 1, 1, 0
   ECO: Routed          round 1, 5 nets, 0 violations
   ECO: Extracted       round 1, setup -772.4 ps (TNS -125421.9), hold -156.8 ps
   ECO: Swapped         round 1, 2574 cells to SLVT for setup, 16 more for slew, setup -679.5 ps (TNS -39952.8), hold -156.8 ps (same wires)

The stage thus gives a routed slice on this slice for the first time. The
same route in a session of its own, started by hand from the stage's
start with the same pin list on 6 threads, gave the same figures to the
digit.

Where the stage's setup goes
============================

On placement estimates the repaired patch meets setup (+21.4 ps before the
gate copies' last regrouping, -4.5 ps after). On the guides of the global
route it reads -752.2 ps, and the routed wires read about the same. A
global route of the trial's placement (4 threads, in a folder of its own)
gave the paths behind that figure. The worst one, from
``replay_entry[3]_reg`` to ``u_miss_table.slot_count[18]_reg``, loses
about 500 ps on one net: ``rebuffer6980/Y`` (BUFx2) drives 64.2 fF, and
the slew at ``eco__29331_/B3`` is 1,021.9 ps. That net's five pins lie
within x 62 to 65 um, from y 46 to 98 um, in the channel between the
middle and east bank columns, and its guides leave the channel east to
the die edge, run south to y 5 um and come back round the bank column,
287 guide boxes for 54 um of half perimeter. The patched count logic of
the miss table lies in two groups in that channel, at y 53 to 56 um and at
y 93 to 105 um, and its paths cross between them twice (``eco__29255_``
and ``eco__29356_`` at y 53 to 56 um, ``eco__29174_`` and ``eco__39448_``
at y 95 to 96 um), so each crossing is a 40 um vertical net in a channel
whose vertical tracks the banks' pin wiring and the new cells already
use. Routed, the same nets read 86.4 fF (``eco__29174_/Y``) and 41.3 fF
(``eco__29356_/Y``), and 200 pins are over the 320 ps slew limit, the
worst at 1,290.9 ps.

Timing-driven global routing (``global_route -critical_nets_percentage``,
which lets the nets of the worst slack keep their routes during the
congestion iterations) was tried on the stage's start on 4 threads, with
every other setting of the stage's first round: at 5% it read setup
-887.0 ps on the guides (4 units of overflow) and at 15% -1,066.2 ps (10
units), against -889.3 ps of the route try above, so it is not in the
stage.

Fix passes
==========

.. table:: Fix passes on the stage's result (make eco-slice, 8 threads)

   ====  =====================================  =============  ==========  =========  ========  ==========
   Pass  Changes                                Guides (ps)    Setup (ps)  Hold (ps)  Findings  Kept
   ====  =====================================  =============  ==========  =========  ========  ==========
   1     3 clock sources, 6 leaves split, hold  -1,352.8       -986.1      -7.2       264       no
   2     the same and slew repair (200 to 30    -613.7         -461.2      -10.5      94        yes
         findings estimated)
   3     slew repair (94 to 36 findings         +185.9         -459.4      +6.0       40        yes
         estimated) and hold
   ====  =====================================  =============  ==========  =========  ========  ==========

The start of the passes is the stage's result: setup -679.5 ps, hold
-156.8 ps and 200 findings. Setup and hold are those of the routed and
extracted round after its threshold-voltage swaps; "Findings" counts the
slew and capacitance findings as the fix stage reports them. Each pass
routes the whole slice again from fresh guides. The first pass's route put
new detours into the count logic (-1,352.8 ps on its guides), so it was not
kept. The second pass's slew repair buffered the long nets and was kept;
its detailed route fell from 15,878 markers to none. The third pass's
route stayed at one marker for about 25 passes before it ended clean. Its
guides read +185.9 ps with no negative slack, against -459.4 ps once
routed and extracted; the cause of that gap was not looked into. The
result (``build/cauca_slice_eco/6_final.odb``)::

   ECO: cells added                  4381
   ECO: cells removed                 540
   ECO: cells resized                2304
   ECO:   of them Vt only            2196
   ECO: cells moved                   130
   ECO: Final timing    setup -459.4 ps (TNS -24510.0), hold 6.0 ps

The worst endpoints are still the miss table's ``slot_count`` registers
(-459.4 to -430.9 ps on the ten worst), and 39 pins stay over the 320 ps
slew limit at SS, the worst ``line_valid[164]_reg/SI`` at 631.2 ps, most
of them loads of the patched count logic in the channel above.

Sign-off of the first result
============================

``signoff run signoff/cauca_slice_eco.toml -j 6 --record`` on that
result, after ``make eco-frozen-except`` (670 removed or moved start
cells)::

   SIGNOFF FAIL cauca_slice_eco (not signed off): 22 passed; failed: gatesim, equiv, rtl, power, ir, slack, electrical; not applicable: antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.45944 ns (at least 0), entry_slot[24]_reg/QN to u_miss_table.slot_count[1]_reg/D; 295 of 10575 endpoints miss, by 24.51 ns in all
   fail setup/func/TT: -0.15491 ns (at least 0), entry_slot[24]_reg/QN to u_miss_table.slot_count[1]_reg/D; 29 of 10575 endpoints miss, by 3.403 ns in all
   fail slew/func/SS: 39 pins over; worst line_valid[164]_reg/SI 0.6312 ns (at most 0.32), _33217_/B 0.6033 ns (at most 0.32)
   fail registers: 1 of 4743 registers' next states differ from the synthesised netlist: install_poison_reg
   fail registers: 1 of 4744 registers' next states differ from the RTL: install_poison
   error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: BENCH ERROR at cycle 666: slice: install_poison is 0 on beat 0 of poisoned line 1 of page 1247ad9

Hold, clocks, frozen, lvs, drc, routing, bench and coverage passed. The
equivalence, RTL and gate-level failures have one cause, a fault of the
ECO stage: in its database ``install_poison_reg``, a new flop of the start
gate ``u_install.u_port.g_entry[0]``, sat on the clock of
``u_fill_engine.g_poison[0].u_gate.u_icg_copy1``, a copy of a new gate.
The stage lists the clock gates' copies before it sweeps the dead logic.
The sweep removed the start copy ``u_install.u_port.g_entry[0].u_gate.
u_icg_copy16``, whose flops the change drops, and odb gave its handle to a
new gate copy made later; copy 16 was the copy nearest to
``install_poison_reg``, which therefore took the new copy's clock. The
changed slices of ``a285d05`` passed equivalence; whether a start copy was
swept there was not looked into.
``f5d17d9`` lists the copies again after the sweeps, and the stage was run
again.

Stage and fix passes with the gate list made after the sweeps
=============================================================

``make eco-slice`` at ``f5d17d9`` (stage on 6 threads, fix passes on 8).
The install flop now joins the scan chain on its own (8 places joined
against 7), and the stage's detailed route ended clean in ten passes
without a DRT-1231 stop::

   ECO: Scan            260 flops joined 8 places (4 runs of new gates), 21 left, chains of 562 to 628
   ECO: Repaired timing setup 20.2 ps (TNS 0.0), hold 6.0 ps (every net estimated from placement)
   ECO: Global overflow 9 units in 9 gcells (limit 256)
   ECO: Global route    setup -675.8 ps (TNS -76911.7), hold -103.5 ps (every net estimated from its guides)
   Number of violations by pass: 21,881, 3,396, 2,576, 335, 118, 83, 34, 10, 10, 0
   ECO: Routed          round 1, 5674 nets, 0 violations
   ECO: Extracted       round 1, setup -572.6 ps (TNS -97568.5), hold -83.3 ps
   ECO: Swapped         round 1, 2364 cells to SLVT for setup, 16 more for slew, setup -484.4 ps (TNS -50123.1), hold -83.2 ps (same wires)

A probe session outside the tree compared the clock gate of every scan
flop of the stage's routed database with its gate in the patched netlist
(through gate copies and clock buffers): no flop of 4,743 differs, where
the same probe on the first result named ``install_poison_reg``.

.. table:: Fix passes on the second result (make eco-slice, 8 threads)

   ====  =====================================  =============  ==========  =========  ========  ==========
   Pass  Changes                                Guides (ps)    Setup (ps)  Hold (ps)  Findings  Kept
   ====  =====================================  =============  ==========  =========  ========  ==========
   1     3 clock sources, 2 leaves split, hold  -118.3         -493.3      -4.1       171       no
   2     the same and slew repair (160 to 14    -65.0          -301.8      -3.2       64        yes
         findings estimated)
   3     slew repair (64 to 34 findings         +11.7          -302.8      +6.1       42        no
         estimated) and hold
   ====  =====================================  =============  ==========  =========  ========  ==========

The first pass gained 79 ps of hold but lost 8.9 ps of setup, more than
the tolerance of 1 ps, so it was not kept. The third pass met hold and
removed 22 findings but lost 1.0 ps of setup (-301.8 to -302.8 ps as
rounded), which the rule did not accept either, so the result is the
second pass's round. The finishing session's change list::

   ECO: cells added                  4289
   ECO: cells removed                 540
   ECO: cells resized                2138
   ECO:   of them Vt only            2040
   ECO: cells moved                   121
   ECO: nets changed, Vt aside       6449
   ECO: Final timing    setup -301.8 ps (TNS -9358.6), hold -3.2 ps

``make eco-frozen-except`` then listed 661 removed or moved start cells.

Sign-off of the second result
=============================

``signoff run signoff/cauca_slice_eco.toml -j 6 --record`` after ``make
eco-frozen-except``::

   SIGNOFF FAIL cauca_slice_eco (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.30181 ns (at least 0), entry_slot[24]_reg/QN to u_miss_table.slot_count[13]_reg/D; 162 of 10571 endpoints miss, by 9.359 ns in all
   fail setup/func/TT: -0.018238 ns (at least 0), entry_slot[24]_reg/QN to u_miss_table.slot_count[13]_reg/D; 15 of 10571 endpoints miss, by 0.1587 ns in all
   fail hold/func/FF: -0.00325 ns (at least 0), line_poison[113]_reg/QN to line_poison[109]_reg/SI; 1 of 10571 endpoints miss, by 0.00325 ns in all
   fail slew/func/SS: 63 pins over; worst wire7672/A 0.5303 ns (at most 0.32), u_response.u_lane.entry[127]_reg/SE 0.5244 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst hold7878/Y 24.95 fF (at most 23.04)

Equivalence with the patched netlist and the RTL, frozen (661 start cells
excepted), LVS, DRC, routing, IR, power (44.74 mW), bench, gate-level
simulation and coverage pass. The hold miss is one scan input between two
poison flops at TT and FF, in both modes. ``make
eco-scan-shift-cauca_slice`` flushed all 8 chains (2,520 cycles).

Top with the changed slice
==========================

``make eco-top`` reassembled the frozen top of ``fdd499e`` with the
changed slice's views and GDS::

   ECO: abstract of the changed slice matches the frozen one, 87.48 138.78 um, 585 pins
   ECO: 4 slice instances on the changed abstract
   ECO: top with the changed slice, setup 44.0 ps, hold -5.0 ps

``signoff run signoff/cauca_mshr_eco.toml -j 8 --record``, started while
the slice's sign-off run was still under way::

   SIGNOFF FAIL cauca_mshr_eco (not signed off): 28 passed; failed: slack, levels; not applicable: antenna, rebuilt, faults, record
   fail cauca_slice: no run of its own has judged this GDS; see 'signoff help levels'
   fail hold/func/FF: -0.004984 ns (at least 0), u_slice1/install_poison to u_install_merge.g_land[1].slice_install_poison_q_reg/D; 1 of 13111 endpoints miss, by 0.004984 ns in all

The frozen top holds every slice's ``install_poison`` at 0 by case
analysis, so its flow never repaired hold on the landing registers, and the
top's ECO stage keeps the frozen top's cells and wires. ``make
eco-flat-timing`` on that top and four copies of the changed slice::

   Flat timing func ss: setup WNS -301.81 ps, hold WNS 4.93 ps, 533 port findings over budget, 103 s
   Flat timing func ff: setup WNS 144.03 ps, hold WNS -3.25 ps, 681 port findings over budget, 103 s
   Flat timing shift ss: setup WNS 593.34 ps, hold WNS 4.93 ps, 522 port findings over budget, 108 s
   Flat timing shift ff: setup WNS 743.79 ps, hold WNS -3.25 ps, 685 port findings over budget, 104 s
   MISS  func_ss setup WNS -301.81 ps on 628 endpoints
   MISS  func_ff hold WNS -3.25 ps on 4 endpoints
   MISS  shift_ff hold WNS -3.25 ps on 4 endpoints
   MISS  2421 slice port findings over budget (see build/flat_timing_eco/*/ports_over.txt)
   FLAT TIMING FAIL (4 misses)

Flat, setup and hold miss by the slice's own figures, in all four copies;
the landing register of ``u_slice1/install_poison`` is not among the hold
misses, since the slice netlist gives that path more delay than its timing
model. ``make eco-scan-shift-cauca_mshr`` flushed all 40 chains (3,012
cycles).

The top's levels check ran at the start of its run, before the slice's run
had ended, and found no run of the changed slice; that run then ended
SIGNOFF FAIL, so levels could not have passed either way. For the same
reason the top's power figure (7.18 mW, written to ``signoff.csv``) counts
no slice power, against 184.6 mW for the frozen top with four slices. A run
of the top after the slice's was not made.

Open
====

- Setup -301.8 ps at func SS in the changed slice, on the patched count
  logic into ``u_miss_table.slot_count``; its placement in two groups 40 um
  apart in a channel between bank columns is the cause found. Timing-driven
  global routing did not help; a setup repair of the fix stage
  (``ECO_FIX_SETUP=1``) was started as a trial on the first result and
  stopped once that result was found faulty, so it has not been judged on
  this slice.
- Hold -3.25 ps at one poison flop's scan input, and 63 slews; the third
  fix pass met hold and cut the findings to 42 but lost 1.0 ps of setup.
- Hold -4.98 ps at the top's landing register of ``u_slice1/install_poison``
  on the slice's views.
- No release run with the late change's parts was made on this slice.

.. figure:: ../doc/images/cauca_slice_eco_rescheduled.png

   The changed slice of ``f5d17d9``: routed signal wires by layer (M2 to
   M6) over the macros, drawn from ``build/cauca_slice_eco/6_final.odb``
   by ``BUILD_DIR=build/cauca_slice_eco IMAGE_WIDTH=300
   IMAGE_FILE=doc/images/cauca_slice_eco_rescheduled.png openroad -no_init
   -exit flow/top_image.tcl`` (a generated file; its generator is that
   script).
