==============================================
Top and late change on the rescheduled slice
==============================================

The slice with the new bank scheduler (flow ``ebf90e3``) was signed off in
the run record "Bank scheduler, register decode and scan enable". This
record gives the top built on it, its sign-off and flat timing, a release
run of the frozen design from a clean clone, and the late change's ECO
stage on the new slice.

Top ECO stage in a fresh session
================================

The top's ECO stage on the new slice's views stopped in its detailed route
with DRT-1231 at ``slice_fill_data[20]_reg/D``, a pin of a net that the
stage had not changed, and a second route in the same session stayed at 22
markers for 60 passes. ``fdd499e`` writes the stage's database before
routing and, after such a stop, routes it again in a fresh session
(``flow/top_eco_route.tcl``), with the wires of that cell's nets destroyed
and the stored access points cleared::

   ECO: flat hold into the slices -31.38 ps at worst, 220 delay cells on 218 of 868 inputs
   ECO: spine mean 335.1 ps at SS, 19 clock buffers on 17 of 1271 port registers
   ECO: 353 cells new or changed, 690 nets changed
   ECO: route try 1 stopped at slice_fill_data\[20\]_reg/D without access point, routed again in a fresh session
   ECO: route try 2 in a fresh session, wires of 5 nets on the cells of slice_fill_data\[20\]_reg/D destroyed
   [INFO DRT-0199]   Number of violations = 371.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: routed with 0 violations

The stage read setup +44.00 ps and hold +4.69 ps on the slice views and its
own extraction. The run was ``make gds LEVEL=cauca_mshr`` on 8 threads.

Top sign-off
============

``signoff run signoff/cauca_mshr.toml -j 8 --record`` on that top::

   SIGNOFF PASS cauca_mshr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_response_gbps=64 bench_reset_ready_cycles=5 synth_cells=20553 die_area_um2=63908 core_area_um2=63908 cell_area_um2=4259.1 wire_length_um=3.9264e+05 power_mw=184.57 period_ns=1 setup_slack_ns=0.048023 hold_slack_ns=0.00469 timed_endpoints=34255 exceptions=4 excepted_endpoints=4 max_delays_ns=1

The top's mode ``shift`` has every spine SE pin and clock-gate test enable
as an endpoint from ``scan_en``, and the four slices' ``scan_en`` pins. The
figures below are read from the run's per-endpoint slack lists
(``timing/shift/SS/sta.tsv`` and ``timing/shift/FF/sta.tsv`` in its output
folder). "Gates" counts the endpoints on cells named ``u_icg*``.

.. table:: Paths from scan_en in the top, mode shift

   ======  =====  =========  =====  ==========  ====================================
   Corner  Check  Endpoints  Gates  Worst (ns)  Worst endpoint
   ======  =====  =========  =====  ==========  ====================================
   SS      setup  6,307      366    +6.666      ``install_valid_reg/SE``
   SS      hold   6,307      366    +0.082      ``fetch_data[33]_reg/SE``
   FF      setup  6,307      366    +7.237      ``install_valid_reg/SE``
   FF      hold   6,307      366    +0.031      ``fetch_data[33]_reg/SE``
   ======  =====  =========  =====  ==========  ====================================

The slices' ``scan_en`` pins read setup +7.05 ns or more and hold +0.151 ns
at SS and +0.094 ns at FF.

Flat timing and scan flush
==========================

``make flat-timing`` on the top of ``fdd499e`` and four copies of the slice
of ``ebf90e3``, with ``scan_en`` free in the shift sessions::

   func_ss    1000.00      14.36          0.00       0      12.74          0.00       0      113
   func_ff    1000.00     188.16          0.00       0       5.21          0.00       0       98
   shift_ss  10000.00     593.34          0.00       0      12.74          0.00       0      112
   shift_ff  10000.00     743.79          0.00       0       5.21          0.00       0      106
   MISS  2519 slice port findings over budget (see build/flat_timing/*/ports_over.txt)
   FLAT TIMING FAIL (1 misses)

Setup and hold are met in every session; the port findings stay a listed
miss (``signoff/pending``, row ``flat_timing.port_budgets``). The worst
shift paths from ``scan_en`` into the slices read +6,603 ps of setup.
``make scan-shift LEVEL=cauca_mshr`` flushed 40 of 40 chains in 3,012
cycles, and ``make layout-metrics LEVEL=cauca_mshr`` passed (SLVT 0.1% of
26,123 logic cells, widest channel 8.10 um).

Release run of the frozen design
================================

``make signoff`` ran on a clean clone of ``8c0586c`` with an empty build
folder, with ``RELEASE_PARTS`` given on the command line to leave out the
five parts of the late change and its two sign-off configurations, since
its ECO stage did not route on this slice (next section). It ended after
145 minutes, beside the ECO stage's runs on 6 threads::

   Release run of commit 8c0586c
   Started 2026-12-24 23:48:16, ended 2026-12-25 02:13:09
   flow-cauca_slice             PASS    41 min
   flow-cauca_mshr              PASS    60 min
   signoff-cauca_slice          PASS    SIGNOFF PASS cauca_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff-cauca_mshr           PASS    SIGNOFF PASS cauca_mshr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   layout-metrics-cauca_slice   FAIL    LAYOUT METRICS FAIL (1 items)
   flat-timing                  FAIL    FLAT TIMING FAIL (1 misses)
   RELEASE FAIL: 2 of 20 parts did not pass

The two failed parts are the listed misses of slice utilization (67.6%)
and slice port budgets (2,519 findings); every other part passed,
including the formal proofs, the four-state check, both scan flushes and
every planted-fault check. The slice's DEF, netlist, abstract and timing
views and the top's DEF and netlist came out the same to the byte as those
of the build above, and the top's ECO stage again stopped at
``slice_fill_data[20]_reg/D`` and routed clean in a fresh session. So the
figures above are reproduced by make from the committed files.

Late change on the new slice
============================

The ECO stage (``make eco-slice``, 6 threads) was run four times on the
frozen slice of ``ebf90e3``, and a fifth time as a trial to global route.
Each run patched the same cones::

   ECO: Registers       4867 patched, 4624 frozen, 264 new, 21 removed
   ECO: Cones           314 endpoints connected, 2417 cells built, 748 nets reused, 193 through a new inverter
   ECO: Placed          3013 new cells, 9 of them in the room

.. table:: ECO stage runs on the slice of ebf90e3

   ===========  ==========================  ==================  ===========  ==========================================
   Flow         Change                      Global route        Setup on     Detailed route, markers after each pass
                                                                guides (ps)
   ===========  ==========================  ==================  ===========  ==========================================
   ``2cd24e0``  spread to overflow 0.2,     1,116 units in 966  -            not run, over the limit of 256
                first-round limit 256       gcells
   ``de16c13``  first-round limit 1,200     1,116 units in 966  -259.0       31,597, 9,643, 7,645, 5,184, 4,482, 4,209;
                                            gcells                           stopped
   ``7fed596``  spread to overflow 0.1      213 units in 208    -439.6       28,414, 7,352, 5,584, 2,737, 2,108, 1,779,
                                            gcells                           1,644; stopped
   ``927107c``  new cells padded by one     6 units in 6        -752.2       21,719, 3,068; stopped in the third pass
                site on each side while     gcells                           with DRT-1231
                spreading
   ===========  ==========================  ==================  ===========  ==========================================

Both detailed routes were stopped because they fell by under 10% a pass
with over a thousand markers left and about five minutes a pass, against
a limit of 64 passes. In the second run, 4,193 of the 4,209 markers lay in
x 10 to 50 um, y 110 to 140 um, the north-west logic block, whose 10 um
bins at x 20 to 40 um held 89 to 93% of cell area after spread and repair.
The spread's target density is 0.8, and it stopped at an overflow of 0.2,
so ``7fed596`` makes it stop at 0.1. That took global routing from 1,116
units to 213, but the bins' density stayed about the same, and 951 of the
third run's 1,644 markers lay at x 20 to 30 um, y 120 to 130 um. There the
frozen cells are address compares, XNOR2 cells into AND4 and AND5 cells.
The patched cones reuse the XNOR outputs, and the stage placed 85 new
inverters and 65 new AND4 and AND5 cells beside them, which took the strip
at x 20 to 25 um, y 115 to 130 um from 65% to 93% of cell area. The first-round
limit went back to 256 (``fc39dbc``), which lets the third run's global
route through and stops a route like the second's.

A trial of the stage to global route (``ECO_STOP=global_route``, 6
threads, in a build folder of its own) then padded each new cell by one
site on either side while spreading (``global_placement -pad_left 1
-pad_right 1``; the locked start cells are not padded). Global routing
left 6 units in 6 gcells, though the 10 um bins of the north-west block
still held 88 to 90% of cell area. ``927107c`` makes that padding the
stage's own, and its run through make gave the same global route. Its
detailed route fell from 21,719 markers to 3,068 in its first two passes,
against 28,414 and 7,352 without the padding, and then stopped 90% into its
third pass with the same router error as the top's::

   [ERROR DRT-1231] Pin u_waiter_store.g_waiter\[58\].entry\[0\]_reg/SE does not have access point
       Completing 90% with 2586 violations.
   Error: eco_change.tcl, 2065 DRT-1231

The pin is a frozen flop's. The top's ECO stage routes again in a fresh
session after such a stop; the slice's ECO stage has no such retry yet,
and one was not written in this session.

The frozen slice is at 67.6% routed utilization (listed miss), where the
slice of ``a285d05`` on which the stage reached global route with 227
units had 24,753 synthesized cells against 26,089. The late change
therefore has no routed slice, fix passes, line poison sign-off, scan
flush or flat timing on this slice (``signoff/pending``, row
``eco_slice``). The cause found is the new cells' share of the already
full north-west block, most of all beside the compare cells whose outputs
the patched cones reuse; the padded spread eases it enough for global
routing. The next steps are a fresh-session retry of the slice ECO stage's
route after DRT-1231, as the top's stage has, and then the fix passes and
both line poison sign-off runs.
