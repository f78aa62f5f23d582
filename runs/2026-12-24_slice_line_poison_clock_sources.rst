====================================================
Slice line poison ECO, clock sources and fix passes
====================================================

The sign-off run of the changed slice of ``0c1b2e4`` (run record "Slice
line poison ECO, fix stage") left setup -36.75 ps at func SS on 55
endpoints, hold -7.83 ps at FF on 2 and 99 slews at SS. This record finds
the cause of the setup misses in the clock tree, adds a step to the fix
stage that removes it, and runs the fix stage in two sessions so that
slew and the last hold misses are repaired on routed wires.

Cause of the setup misses
=========================

54 of the 55 endpoints start at ``replay_entry[1]_reg`` (47 at
``u_waiter_store.waiter_valid``, 7 at ``u_miss_table.slot_count``); the
55th is a poison gate copy's enable. The same paths in the frozen slice,
read with the same constraints and its own extraction (an analysis
session on ``build/cauca_slice/6_final.odb``), launch 42.5 ps earlier:

.. table:: Launch clock of replay_entry[1]_reg, func SS

   =====================================  ===================  ===================
   Pin                                    Frozen slice         ECO result of
                                                               ``0c1b2e4``
   =====================================  ===================  ===================
   ``clkbuf_leaf_54_clk/Y``               173.2 ps             177.9 ps
   ``gate_delay_85308/Y`` (BUFx2)         199.3 ps (1 load,    231.3 ps (4 loads,
                                          2.1 fF, 25.6 ps)     12.2 fF, 53.4 ps)
   ``replay_entry[1]_reg/CLK``            223.5 ps             266.0 ps
   ``waiter_valid[17]`` setup slack       +51.6 ps             -28.7 ps
   =====================================  ===================  ===================

``gate_delay_85308`` is a balancing delay of the clock tree (``flow/cts.tcl``)
in front of one word gate copy. The ECO stage hangs each new gate copy on
the clock net of the nearest start gate, and three copies of the new
poison gates landed on this one. A listing of every clock net that feeds
new cells, against the frozen start (an analysis session that reads both
databases):

- three balancing buffers, each with one start load, took 3, 1 and 3 new
  gate copies (``gate_delay_net_85298``, ``_245314``, ``_235313``; all
  three are fed by ``clknet_leaf_54_clk``);
- 13 gate-level leaves (``clkbuf_leaf_*_clk``, four start gates each) took
  1 to 9 new gate copies;
- register leaves took new flops in place of removed ones, at most one
  more than in the start.

Clock sources
=============

The fix stage (``flow/eco_fix.tcl``) gains a first step, "Clock sources":
each start clock net whose driver is a start buffer with a single start
load gets that load back, and the new gate copies on it move to a buffer
of their own. Trials on the ECO stage's result of ``0c1b2e4`` (the start
of the build, setup -37.2 ps and hold -42.9 ps), one round each, then
leaves and hold as before, routed and extracted:

.. table:: Clock source trials (one round, 8 threads unless noted)

   ========================================  ======================================  ==========================
   Variant                                   Estimates after the step                Routed, extracted, swapped
   ========================================  ======================================  ==========================
   every start clock net given back its      -37.1 ps (TNS -762 to -410 ps)          -71.5 ps, hold -116.2 ps;
   start loads, leaves too; driver copies                                            not kept (4 threads)
   at the moved copies' centre
   balancing buffers only; BUFx2 copies at   -21.3 ps                                -20.8 ps, hold -47.5 ps;
   the moved copies' centre                                                          not kept
   balancing buffers only; one BUFx4 on      -20.8 ps                                -14.3 ps, hold -10.4 ps;
   each balancing buffer's place                                                     kept
   a copy of the leaf buffer on its place,   -61.0 ps                                stopped before the route
   fed from the branch above
   ========================================  ======================================  ==========================

- With every start net restored, the 13 leaf-buffer copies at their
  moved copies' centre were routed on the branch nets above them:
  ``clknet_3_6__f_clk`` went from 33.7 to 59 fF, and one leaf took 192 ps
  instead of 41 ps.
- BUFx2 copies at the moved copies' centre loaded ``clknet_leaf_54_clk``
  with 27.5 fF, and each drove its long wire in 49 ps at FF, so that hold
  between poison flops of two leaves missed by 36.0 ps once routed.
- BUFx4 buffers on the balancing buffers' places keep the new copies'
  latency close to what the balancing delay gave them. The leaf above
  still took 11.6 fF and 46.0 ps instead of 4.9 fF and 36.0 ps, so
  ``replay_entry`` launches 14.5 ps later than in the frozen slice.
- A copy of the leaf buffer, fed from the branch above, restores that
  leaf, but the moved copies lose their balancing delay, and their
  enables missed setup by 61.0 ps on the estimates. This was the first
  attempt of ``make eco-slice`` at ``ac8cae1``, stopped after that line;
  ``5a853f4`` goes back to the BUFx4 buffers.

Later passes
============

A second repair in the session that read the first round's extraction
stops at EST-0104. The fix stage now runs in three sessions
(``ECO_FIX_PASS`` 1 to 3), each reading the routed database of the one
before; the files of passes 2 and 3 carry ``eco_fix2`` and ``eco_fix3``
in their names, and those passes repair slew and capacitance from their
first round. A round is now kept when it gains on setup, hold or the slew
and capacitance findings and loses at most ``ECO_FIX_TOLERANCE`` (1 ps)
of a missed setup or hold. The first trial of a second pass ran on the
fix result of ``0c1b2e4``; under the old rule (no loss at all) its round
was not kept.

.. table:: Second pass trials (slew, capacitance and hold repair)

   ====================================  =======  =======  ==========================================
   Start                                 Margins  Threads  Routed, extracted, swapped
   ====================================  =======  =======  ==========================================
   fix result of ``0c1b2e4``             10%      8        setup -36.8 to -37.7 ps, hold -7.8 to
   (-36.8 ps, -7.8 ps, 101 findings)                       +6.1 ps, 30 findings (42 nets changed)
   first pass of ``5a853f4``             10%      8        setup -14.3 to -14.8 ps, hold -10.4 to
   (-14.3 ps, -10.4 ps, 101 findings)                      +6.0 ps, 30 findings
   the same                              40%      4        setup -11.8 ps, hold +6.2 ps, 8 findings
   ====================================  =======  =======  ==========================================

The resizer judges the nets that it visits on placement estimates, and
the legalizer puts its new buffers where the north-west block has room,
so their routed wires come out longer than estimated. With 10% margins
the second pass read 18 findings on the estimates and 30 once routed; one
of its buffers (``load_slew6628``, BUFx16f) stood 45 um from the twelve
scan-enable pins that it drove, on 52.5 fF of wire, at about 700 ps of
slew there. With 40% margins (``ECO_FIX_SLEW_MARGIN``) the same pass read
7 findings on the estimates and 8 once routed, and setup -11.8 ps. Nets
that meet their limits on the estimates but not on their routed wires
are out of the resizer's sight: ``_16931_`` (NOR2x2, 27 fF of wire to
seven NAND2 pins 18 um away) stays at 336 ps.

A variant with one BUFx4 per leaf for all moved copies of that leaf
(trial, 4 threads) read setup -14.6 ps and hold -26.7 ps after the first
pass and -7.6 ps, +4.5 ps and 12 findings after the second; its third
pass was stopped for the sign-off runs. It is not in the flow.

Result in the build
===================

``make eco-slice`` at ``5a853f4`` (two passes, 10% margins) repeated the
trials to the digit (setup -14.8 ps, hold +6.0 ps, 30 findings); it was
superseded before its sign-off. ``make eco-slice`` at ``cabfc88`` (8
threads) ran the three passes, the ECO stage's result of ``0c1b2e4``
being its start (the stage's inputs did not change, so it did not run
again)::

   ECO: Fix: Clock source    round 1, gate_delay_net_85298, 3 new gate copies moved from gate_delay_85308 to gate_delay_85308_src
   ECO: Fix: Clock sources   round 1, 3 nets given back their start loads, setup -21.3 ps (TNS -162.7), hold -42.9 ps, 102 slew and capacitance findings
   ECO: Fix: Kept            round 1, setup -37.2 to -14.3 ps, hold -42.9 to -10.4 ps, 102 to 101 slew and capacitance findings
   ECO: Fix 2: Kept            round 1, setup -14.3 to -11.8 ps, hold -10.4 to 6.2 ps, 101 to 8 slew and capacitance findings
   ECO: Fix 3: Kept            round 1, setup -11.8 to -11.1 ps, hold 6.2 to 6.0 ps, 8 to 7 slew and capacitance findings

The change list against the frozen slice: 3,766 cells added, 377
removed, 1,508 resized, 107 moved, 5,150 nets changed (threshold-voltage
swaps aside). ``make eco-frozen-except`` rewrote the list of removed and
moved start cells (484; the later passes' slew repair resized 38 start
cells that legalization moved).

``signoff run signoff/cauca_slice_eco.toml -j 10 --record``::

   OPEN  electrical   11 of 13 items passed, 96 s
           fail slew/func/SS: 7 pins over; worst _36586_/B 0.3373 ns (at most 0.32), _36597_/A 0.3373 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 98 s
           fail setup/func/SS: -0.011143 ns (at least 0), replay_entry[1]_reg/QN to u_waiter_store.waiter_valid[17]_reg/D; 13 of 10176 endpoints miss, by 0.06122 ns in all
   PASS  frozen       6 of 6 items passed, 114 s
   PASS  clocks       10 of 10 items passed, 242 s
   SIGNOFF OPEN cauca_slice_eco (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

.. table:: Changed slice, sign-off before and after this record

   ===========================  ==================================  ==================================
   Figure                       ``0c1b2e4`` (ECO stage, one fix     ``cabfc88`` (clock sources, three
                                round)                              fix passes)
   ===========================  ==================================  ==================================
   setup, func SS               -36.75 ps, 55 endpoints             -11.14 ps, 13 endpoints
                                                                    (-61.2 ps in all)
   hold, func FF                -7.83 ps, 2 endpoints               +6.04 ps (passes)
   slews over 320 ps            99 at SS, 30 at TT, 11 at FF        7 at SS (one net, 337 ps), none
                                                                    at TT and FF
   capacitance                  2 outputs over                      none
   clocks, frozen               pass                                pass (frozen list rewritten)
   power                        42.21 mW                            42.23 mW
   cell area                    4,078.2 um2                         4,138.8 um2
   ===========================  ==================================  ==================================

All 13 setup misses start at ``replay_entry[1]_reg``, which launches at
238.5 ps against 223.5 ps in the frozen slice (the leaf above the three
balancing buffers, ``clknet_leaf_54_clk``, at 11.5 fF and 46.0 ps), and end
at ``u_waiter_store.waiter_valid`` and ``u_miss_table.slot_count``. The
seven slews are the pins of ``_16931_``.

``make eco-top-files`` reassembled the top with this slice, and ``signoff
run signoff/cauca_mshr_eco.toml -j 8 --record`` (after the slice's run)::

   SIGNOFF OPEN cauca_mshr_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

with setup +41.49 ps, hold +0.75 ps at FF and 174.74 mW; levels stays open
on the slice's verdict. ``make eco-scan-shift-cauca_slice`` and
``eco-scan-shift-cauca_mshr`` pass. ``make eco-flat-timing``::

   MISS  func_ss setup WNS -6.65 ps on 24 endpoints
   MISS  func_ff hold WNS -4.18 ps on 2 endpoints
   MISS  shift_ff hold WNS -4.18 ps on 2 endpoints
   MISS  1988 slice port findings over budget (see build/flat_timing_eco/*/ports_over.txt)

The setup misses are the slice's own ``replay_entry[1]`` paths in each
copy. The hold misses are new: ``scan_in[23]`` and ``scan_in[39]`` to
``u_request_buffer.entry[18]_reg`` in ``u_slice1`` and ``u_slice3`` (at
``0c1b2e4`` flat hold missed by 7.83 ps inside the slice only). The
flat path report shows the cause: the later passes' slew repair buffered
the slice's scan input net to that flop (128 ps of slew on 25 fF before
that repair, in an analysis of a first-pass trial) with two BUFx6f (``wire7036``, ``wire7035``), which made it
faster than the spine's side expects; in the slice's own run that path
meets hold on its port budget.

A trial of a fourth pass (6 threads, on the
build's third-pass result) gave each net whose extracted slew or
capacitance misses its limit a BUFx4f at its driver that drives all its
loads, before the usual repairs: ``_16931_`` took one buffer, and the round
routed clean at setup -11.8 ps, hold +5.8 ps and no slew or capacitance
finding (kept under the 1 ps tolerance). It is not in the flow: adding
it reruns the three passes (57 min) and both sign-off runs.

.. figure:: ../doc/images/cauca_slice_eco_fix_passes.png

   The changed slice of ``cabfc88``: routed signal wires by layer (M2 to
   M6) over the macros, drawn from ``build/cauca_slice_eco/6_final.odb``
   by ``BUILD_DIR=build/cauca_slice_eco IMAGE_WIDTH=300
   IMAGE_FILE=doc/images/cauca_slice_eco_fix_passes.png openroad -no_init
   -exit flow/top_image.tcl`` (a generated file; its generator is that
   script).

Open
====

- Setup -11.14 ps on 13 paths from ``replay_entry[1]_reg``: the 15 ps of
  late launch that the moved copies' buffers still cost on
  ``clknet_leaf_54_clk`` and the fix passes' buffer trees on those paths.
  A variant with one buffer per leaf (second pass -7.6 ps, hold +4.5 ps,
  12 findings) and a setup repair that survives the route are untried in
  the flow.
- Electrical: ``_16931_`` meets its limit on the placement estimates and
  misses it on its routed wire (337 ps), so the resizer does not see it;
  a repair of routed violators by name (a buffer at the driver) cleared
  it in a trial of a fourth pass and is not yet in the flow.
- Flat timing: hold -4.18 ps at FF from ``scan_in[23]`` and ``scan_in[39]``
  into two slices' ``u_request_buffer.entry[18]_reg``, whose scan input
  net the slew repair made faster; a hold repair against the port budget's
  minimum side, or a spine-side delay, is not written.
- The ECO stage does not repeat its result from its global route on; this
  record's passes start from the ECO stage's result of ``0c1b2e4``, which
  is still the one in the build. A release run that runs the stage again
  gets another start, and the frozen list then has to be written again.
