==============================
Top, first complete run
==============================

The top was implemented on the frozen RTL from synthesis to GDS with 8
threads, on the slice views of the routed slice (``VIEW_STAGE`` =
``6_final``), and run through the whole of ``signoff run
signoff/cauca_mshr.toml -j 8`` in both modes. The stages up to the clock
tree ran at flow commit ``fd08edc``, and global routing onwards at
``9cc5b67``.

Global route
============

Soft blockages now keep global placement out of the channels between the
north and south slices. Without them, the install merge gathered in the east
channel, and its wires back into the spine overflowed the channel's mouth
(27 overflows). With them, global routing had no overflow.

Hold repair with global-route parasitics rerouted the nets of every delay
cell it placed. A stack sample showed the time in
``GlobalRouter::updateDirtyRoutes`` under ``RepairHold::makeHoldDelay``, and
250 cells took 55 minutes. Trials from the same clock tree, with the repair
reading placement parasitics and global routing judging the result, gave:

.. table:: Hold repair on placement parasitics, judged at global route

   ============  ===========  ==========  =================  ===========
   Margin (ps)   Delay cells  Repair (s)  Hold (ps)          Setup (ps)
   ============  ===========  ==========  =================  ===========
   6             1,072        37          -6.65, 16 ends     +24.41
   9             1,264        41          -2.35, 1 end       +1.63
   12            1,742        57          -2.35, 1 end       -6.24
   20            3,987        91          +0.04              -4.71
   ============  ===========  ==========  =================  ===========

The stage now repairs hold on placement parasitics to a margin of 9 ps. An
incremental route around the new cells then crashed in detailed placement
(signal 11 in ``GlobalRouter::addDirtyNet``), so the design is routed again
after the repair. The stage ended with setup -2.06 ps on one clock-gate
enable and hold -10.49 ps on four endpoints, with no overflow.

Detailed route and final
========================

Detailed routing converged to no violation in ten passes and 1 h 03 min:

::

   5543, 547, 287, 9, 7, 6, 6, 1, 1, 0 violations
   [INFO DRT-0267] cpu time = 07:41:35, elapsed time = 01:02:49, memory = 12101.29 (MB)
   [INFO ANT-0002] Found 0 net violations.

The single M3 spacing to a VSS via stack that had stayed for 16 passes in
the earlier top run did not return. The final database has 23,065 cells
(3,587.8 um2, 23.4% of the core less the slices), 362,800 um of wire and
244,592 vias. With extracted parasitics the flow reads setup +14.98 ps and
hold +3.75 ps. The routed top is shown in ``doc/images/cauca_mshr_route.png``.

Sign-off
========

The whole run ended as below. Every FAIL is the check's own item that a
row of ``signoff/pending`` stood over a check that now passes, and those
rows were removed.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 53 s
   FAIL  antenna      0 of 1 items passed, 55 s
   OPEN  structure    5 of 6 items passed, 72 s
   PASS  design       14 of 14 items passed, 77 s
   OPEN  crossings    2 of 3 items passed, 133 s
   FAIL  equiv        6 of 7 items passed, 176 s
   OPEN  electrical   11 of 13 items passed, 180 s
   FAIL  parasitics   3 of 4 items passed, 181 s
   FAIL  corners      11 of 12 items passed, 189 s
   FAIL  placement    4 of 5 items passed, 189 s
   FAIL  slack        30 of 31 items passed, 190 s
   FAIL  grid         7 of 8 items passed, 306 s
   PASS  bench        15 of 15 items passed, 468 s
   OPEN  clocks       8 of 10 items passed, 485 s
   PASS  coverage     3 of 3 items passed, 486 s
   FAIL  macros       7 of 8 items passed, 533 s
   FAIL  power        3 of 4 items passed, 621 s
   FAIL  gatesim      24 of 25 items passed, 696 s
   FAIL  routing      6 of 7 items passed, 729 s
   OPEN  rtl          4 of 6 items passed, 754 s
   FAIL  lvs          7 of 8 items passed, 874 s
   OPEN  ir           0 of 2 items passed, 1003 s
   PASS  mutants      2 of 2 items passed, 1676 s
   OPEN  drc          3 of 4 items passed, 2437 s
   OPEN  levels       0 of 1 items passed, 0 s
   figures: bench_response_gbps=64 bench_reset_ready_cycles=5 synth_cells=18305 cell_area_um2=3587.8 wire_length_um=3.628e+05 power_mw=172.3 period_ns=1 setup_slack_ns=0.007305 hold_slack_ns=0.00428 timed_endpoints=22286

Setup and hold are met at sign-off (+7.3 ps and +4.3 ps). Structure and
crossings failed only on the 24 unread bits ``reg_wdata[31:8]`` and on each
slice's constant ``install_poison``; both are now listed in the top's
configuration, and a run of those two checks alone passed them. The open
items are these:

::

   fail registers: 262 of 4664 registers' next states differ from the RTL: slice_fill_valid, slice_fill_data[0], ...
   fail drop/VDD: 3.2394 % (at most 1.5), 22.7 mV at u_slice1 (179.982, 69.477)
   fail rule/V6.S.1-2-3: 11949 of 'Min. spacing between V6 : 45nm' at (134.67, 143.64) in cauca_mshr, ...
   fail slew/func/TT: 132.62 ps (at most 60), rsp_data[145]_reg/CLK; 18 of 4673 pins over
   fail slew/func/SS: 80 pins over; worst _16147_/Y 0.3913 ns (at most 0.32), _19108_/A 0.3868 ns (at most 0.32)

The rtl check finds no partner for the RTL's ``record_head`` and three
``slice_fill_valid`` flops, nor for ten unnamed flops of the netlist,
because synthesis merged the ``record_head`` register into the read port of
the fill route's record FIFO. Every register whose next state reads the head
is then reported. The gate-level bench and equivalence with the synthesized
netlist pass. The V6 markers lie in the spine's M2 to M7 via stacks, whose
V6 arrays were left at pdngen's default of eight cuts 34 nm apart. The drop
comes from the M7 straps, one per rail every 21.6 um, which carry each
slice's current to its M6 pins. The clock slew is on one leaf of response
lane 1's gated branch, which spans 134 um. The slews at SS are on long
spine wires driven by small cells, because the repair after global routing
left no margin for the longer routed wires.

A second whole run with the open items brought up to date and ``--record``
(``signoff run signoff/cauca_mshr.toml -j 6 --record``) ended:

::

   SIGNOFF FAIL cauca_mshr (not signed off): 23 passed; failed: record; open: rtl, ir, drc, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The record check failed only on its own open-item row, which was then
removed, since that run wrote the top's rows of ``runs/signoff.csv``. With
it, the top's verdict is OPEN on rtl, ir, drc, clocks, electrical and levels.
The levels item follows the slice, whose own run with ``--record`` ended
OPEN on slack, clocks and electrical with 25 checks passed.

Own checks
==========

``make scan-shift LEVEL=cauca_mshr`` traced and flushed all 40 chains on the
final netlist (2,380 cycles, 46 s trace, 156 s build). ``make layout-metrics
LEVEL=cauca_mshr SPEF=build/cauca_mshr/6_final.spef`` passed: SLVT 0.6% of
23,065 cells, channels 8.10 um, spine 48.76 um, and flop latency 330 to 421 ps
at SS (skew 91 ps) and 207 to 275 ps at FF.

``make flat-timing`` linked the top with four routed slices, with extracted
parasitics of both:

.. table:: Flat timing on final data

   =========  ==========  ==================  ==================
   Session    Period      Setup WNS (ps)      Hold WNS (ps)
   =========  ==========  ==================  ==================
   func SS    1,000 ps    -82.23, 19 ends     -11.35, 79 ends
   func FF    1,000 ps    +123.81             -21.51, 263 ends
   shift SS   10,000 ps   +504.28             -11.35, 79 ends
   shift FF   10,000 ps   +690.37             -21.51, 263 ends
   =========  ==========  ==================  ==================

Every miss is at a top port. The top SDC places the outside budgets at the
mean clock arrival of the design's flops (``at_mean_arrival``), and in the
flat netlist that mean includes the slices' flops, which sit about 80 ps
later than the spine's. Against the top's own run the port reference moves
by that much, which turns +7.3 ps of setup into -82.2 ps and +4.3 ps of
hold into -11.4 ps. The slices' port budgets are missed by the spine's
broadcast wires: the fill inputs arrive 471 to 514 ps after the slices' mean
clock and some install outputs leave 334 to 459 ps late, against 300 ps.

Next run
========

A second top run on branch flow commits ``4e9a3f5``, ``49393b7``,
``18d5694`` and ``74311a3`` splits clock wires at 60 um after the tree,
keeps a 20% slew margin in the repair after global routing, halves the M7
strap pitch, gives the M2 to M7 via stacks the M6 to M7 cut pitch, repairs
hold on placement parasitics to 15 ps, and keeps memory read registers at
synthesis (``synth -nordff``). That last change was tried on a floorplan
netlist with ``signoff run --only rtl``, which passed 6 of 6 items in 40 s.
The half-pitch M7 widened the spine from 48.762 to 52.866 um, because the
north pins keep clear of the straps. At global route that run read setup
-40.0 ps on three endpoints, where delay cells of the 15 ps hold repair sit
on a path from ``u_request_split.g_skid[0].slice[0]_reg`` to
``slice_req_data[250]_reg``, and hold +3.3 ps.
