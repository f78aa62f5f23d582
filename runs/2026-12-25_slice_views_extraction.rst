=====================================================
Slice views with their extraction, top built again
=====================================================

The top's sign-off run with the changed slice of ``f5d17d9`` missed hold by
4.98 ps at FF at the landing register of ``u_slice1/install_poison`` (run
record "Late change on the rescheduled slice, routed result"). This record
gives the cause found behind that miss, the mend of the slice's timing
views, the top built again on the mended views, a flat hold repair at the
loads of the slice outputs, and the late change's fix passes with setup
repair.

Slice views without the slice's wires
=====================================

The top read 108 ps from ``u_slice1/clk`` to ``install_poison`` at FF from
the changed slice's FF model. The slice's netlist with its SPEF, in an
OpenROAD session with both corners loaded, read 217.4 ps from the ideal
clock at the slice's ``clk`` port: 120.2 ps of clock insertion to
``install_poison_reg``, the flop, an inverter and 50.7 ps of wire to the
pin. The view session (``flow/slice_views.tcl`` with ``VIEW=FF``) read
112.2 ps on the same path, with no wire delay anywhere, and
``report_parasitic_annotation`` in that session printed ``Found 31945
unannotated drivers``: every driver of the slice. The session ran
``extract_parasitics``, which wrote its result into the database but not
into the timer, and wrote the model without reading it back. Every slice
timing model so far, frozen and changed, was therefore written without the
slice's wires; the other sessions of the flow write the extraction to a SPEF
and read it back.

``17a8476`` writes the SPEF, reads it back and stops the view session when
any driver is left unannotated. With the read left out, the check stops the
session (``28196 of the slice's drivers have no extracted parasitics``, the
frozen slice of ``ebf90e3``); with it, ``Found 0 unannotated drivers``. The
frozen slice's models then change as below (model with the read less model
without, the largest value of each arc's table; positive is later for a
clock-to-output and a greater demand for a hold or setup constraint):

.. table:: Frozen slice models of ``ebf90e3``, with the extraction less without

   =====================  =================  =================  ==================
   Pin                    Arc                FF (ps)            SS (ps)
   =====================  =================  =================  ==================
   ``clk``                max clock tree     +71.9              +76.0
   ``clk``                min clock tree     +23.6              +35.6
   ``fill_data[*]``       hold               +32.0 to +58.8     +24.5 to +69.6
   ``fill_data[*]``       setup              -54.0 to -25.6     -65.5 to -22.7
   ``req_data[*]``        hold               +18.5 to +42.3     +2.8 to +52.5
   ``rsp_data[*]``        clock to output    +35.8 to +106.5    +56.8 to +179.3
   ``install_data[*]``    clock to output    +68.4 to +185.0    +94.6 to +345.2
   ``install_valid``      clock to output    +98.5              +158.2
   ``scan_en``            setup              +207.2             +402.7
   =====================  =================  =================  ==================

The FF model now asks 45.2 to 82.1 ps of hold at ``fill_data``, where the
old one asked 16 to 19 ps and the slice netlist about 78 ps. That gap is
the one that the top's ECO stage has repaired from flat timing since
``6fa7204``, whose cause had not been found.

Top on the mended views
=======================

The new views rebuild the top from its floorplan. ``make gds
LEVEL=cauca_mshr FLOW_THREADS=8`` at ``17a8476``, beside fix passes of the
late change on 8 threads:

.. table:: Top flow on the old and the mended views

   ==============================================  ==================  ==================
   Figure                                          old views           mended views
                                                   (``fdd499e``)       (``17a8476``)
   ==============================================  ==================  ==================
   ECO stage input, setup / hold on the models     +45.27 / -9.57 ps   +31.50 / -0.96 ps
   flat hold into the slices at the ECO input      -31.38 ps           -11.80 ps
   delay cells at slice inputs                     220 on 218          30 on 30
   port registers given clock buffers              17                  0
   final, setup / hold on the models (mode flow)   +44.00 / +4.69 ps   +31.48 / +6.01 ps
   ==============================================  ==================  ==================

``signoff run signoff/cauca_mshr.toml -j 6 --record`` on that top prints
``SIGNOFF PASS cauca_mshr: 29 passed`` (setup +31.48 ps, hold +3.34 ps,
184.53 mW). ``make flat-timing`` on it meets setup (+14.34 ps at func SS)
and misses hold by 0.02 ps at func FF and shift FF on one endpoint, from
``u_slice1/rsp_data[25]_reg`` to ``g_lane[1].u_response_lane.skid_beat[25]_reg``,
a load of a slice output, which the ECO stage's flat repair did not cover.
The slice port findings fall from 2,519 to 881 over the four sessions,
since the top's tree now allows for the slices' true insertion delay.

Flat hold at the loads of the slice outputs
===========================================

``5c5e88f`` extends the top ECO stage's flat repair from the slice inputs
to the top-level loads of the slice outputs: ``flow/flat_timing.tcl``
writes each slice output's loads with their worst flat hold and setup
slack (``slice_outputs.txt``), and each load whose flat hold slack is below
8 ps while its flat setup slack is at least 100 ps gets one HB4xp67 at its
pin for each 35 ps of shortfall. The ECO stage of the top was run again on
the routed top of ``17a8476`` (``make gds LEVEL=cauca_mshr
FLOW_THREADS=8``, which reran only that stage and the ones after it):

.. table:: Top ECO stage without and with the repair at output loads

   ==============================================  ==================  ==================
   Figure                                          ``17a8476``         ``5c5e88f``
   ==============================================  ==================  ==================
   delay cells at loads of slice outputs           0                   18 on 18 of 2,175
   worst flat hold at those loads after repair     -0.02 ps            +0.09 ps
   final, setup / hold on the models (mode flow)   +31.48 / +6.01 ps   +31.49 / +6.01 ps
   ``make flat-timing``, setup (func SS)           +14.34 ps           +14.34 ps
   ``make flat-timing``, hold (FF, worst session)  -0.02 ps            +2.94 ps
   slice port findings, four sessions              881                 849
   ==============================================  ==================  ==================

``make flat-timing-faults`` catches all eight planted faults, ``make
scan-shift LEVEL=cauca_mshr`` flushes 40 of 40 chains, and ``make
layout-metrics LEVEL=cauca_mshr`` passes (SLVT 0.2% of 25,879 logic cells,
channels 8.10 um, utilization 28.1%). ``make flat-timing`` still ends
``FLAT TIMING FAIL``, on the slice port budgets alone (listed miss).

Late change trials on the earlier machine
=========================================

On the earlier machine, with the stage's routed result of ``f5d17d9``
(setup -484.4 ps after swaps), the fix passes were tried with setup repair
(``repair_timing -setup`` ahead of hold repair):

* setup repair in passes 2 and 3 (``17a8476``): pass 2 read -437.0 ps of
  setup but -105.2 ps of hold once routed and was not kept;
* setup repair in pass 3 only (``5c5e88f``): pass 2 kept -301.8 ps and
  -3.2 ps, pass 3 kept -266.1 ps of setup and +6.0 ps of hold with 55 slew
  and capacitance findings (the fix stage's own figures). Its views stopped
  on the driver without a load below, and the build folder was lost with
  the machine before it was signed off.

Two changes to the stage's spread were judged and dropped. With
``-timing_driven`` in its spread arguments the placer returned the same
places (the same wire length at every iteration), and a probe that moved
each cell of the 200 worst paths towards its path's straight line moved
only four cells. The setup misses stay in the patched count logic, which
the stage places in the channel between two bank columns, x 62 to 69 um and
y 45 to 135 um; the global router's guides detour round vertical
congestion there (one net of cells 25 um apart was routed over 207 um, its
guides spanning x 32 to 86 um and y 5 to 75 um).

Both levels built again on a replaced machine
=============================================

The build folder was lost with the machine, so both levels were built again
from the committed files at ``9b8be38``, whose flow differs from
``5c5e88f`` only in the view session's list of unannotated drivers when it
stops. ``make gds LEVEL=cauca_slice FLOW_THREADS=8`` took 36 min (its ECO
stage again reads setup -5.67 ps and hold +6.23 ps before the final stage),
``make views`` 1 min, and ``make gds LEVEL=cauca_mshr FLOW_THREADS=8`` 70
min beside the late change's ECO stage on 6 threads. The top's ECO stage
again placed 30 delay cells at slice inputs (flat hold -11.80 ps) and 18 at
loads of slice outputs, its route stopped once with DRT-1231 at
``slice_fill_data[20]_reg/D`` and routed clean in a fresh session, and it
ended at +31.49 ps and +6.01 ps on the models, as on the earlier machine.
``make flat-timing`` gave the same figures as above (+14.34 ps, +2.94 ps,
849 port findings: 550 at inputs, 534 of them before the slice's mean flop
clock, and 299 at outputs, 282 of them before it), and ``make scan-shift
LEVEL=cauca_mshr``, ``make layout-metrics LEVEL=cauca_mshr`` and ``make
flat-timing-faults`` passed again.

``signoff run signoff/cauca_slice.toml -j 6 --record`` on the rebuilt slice
prints ``SIGNOFF PASS cauca_slice: 28 passed`` with the figures of its run
on the earlier machine (setup +9.95 ps, hold +2.23 ps, 44.30 mW). The top's
first run on this machine, started before the slice's, ended ``SIGNOFF FAIL
cauca_mshr: 28 passed; failed: levels`` (``no run of its own has judged this
GDS`` for ``cauca_slice``) and counted no slice power (7.32 mW).

``signoff run signoff/cauca_mshr.toml -j 6 --record``, run again once the
slice's run had passed::

   SIGNOFF PASS cauca_mshr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_response_gbps=64 bench_reset_ready_cycles=5 synth_cells=20553 die_area_um2=63908 core_area_um2=63908 cell_area_um2=4237.5 wire_length_um=3.9233e+05 power_mw=184.53 period_ns=1 setup_slack_ns=0.031492 hold_slack_ns=0.002944 timed_endpoints=34255 exceptions=4 excepted_endpoints=4 max_delays_ns=1

Its IR drop is 1.33% on VDD and 1.19% on VSS, and its mutant draw leaves
survivor 92 again. The paths from ``scan_en`` in mode ``shift``, read from
the run's per-endpoint slack lists (``timing/shift/SS/sta.tsv`` and
``timing/shift/FF/sta.tsv``; "Gates" counts endpoints on cells named
``u_icg*``):

.. table:: Paths from scan_en in the top of 5c5e88f, mode shift

   ======  =====  =========  =====  ==========  ====================================================
   Corner  Check  Endpoints  Gates  Worst (ns)  Worst endpoint
   ======  =====  =========  =====  ==========  ====================================================
   SS      setup  6,307      366    +6.523      ``u_register_file.g_slice[1].g_event[2].u_gate.u_icg/SE``
   SS      hold   6,307      366    +0.081      ``u_fill_route.record_count[3]_reg/SE``
   FF      setup  6,307      366    +7.160      ``u_register_file.g_slice[1].g_event[2].u_gate.u_icg/SE``
   FF      hold   6,307      366    +0.036      ``fetch_data[11]_reg/SE``
   ======  =====  =========  =====  ==========  ====================================================

The slices' ``scan_en`` pins read setup +6.53 ns or more at SS and hold
+0.270 ns at SS and +0.137 ns at FF.

Late change on this machine
===========================

``make eco-slice`` at ``9b8be38`` ran the ECO stage (6 threads) beside the
top flow and the fix passes (8 threads) on the rebuilt frozen slice. From
the same inputs as at ``f5d17d9``, the stage did not repeat the earlier
machine's result: 5 units of overflow in 5 gcells at its global route
against 9, and after its swaps setup -481.9 ps and hold -85.9 ps against
-484.4 ps and -83.2 ps. The cause was not looked into. The fix passes:

.. table:: Fix passes on this machine (make eco-slice, 8 threads)

   ====  ===========================================  =============  ==========  =========  ========  ==========
   Pass  Changes                                      Guides (ps)    Setup (ps)  Hold (ps)  Findings  Kept
   ====  ===========================================  =============  ==========  =========  ========  ==========
   1     3 clock sources, 4 leaves split, hold        -120.4         -455.8      -99.5      203       no
   2     the same and slew repair (166 to 27          -80.4          -233.7      -27.8      125       yes
         findings estimated)
   3     2 leaves split, slew and setup repair        -211.5         -           -          -         no
         (+2.1 ps estimated) and hold
   ====  ===========================================  =============  ==========  =========  ========  ==========

Pass 3 first stopped before its route with ``clock gate copy
u_fill_engine.g_poison[1].u_gate.u_icg_fix could not be made``: pass 2 had
split that gate's leaf under the name ``u_icg_fix`` and pass 3 split it
again under the same name. ``92d4386`` gives a second split the next free
name; passes 1 and 2 split no leaf twice, so pass 3 and the finishing
session were run again alone, by the rule's own commands, on pass 2's
result. Pass 3's detailed route then stopped with DRT-1231 at
``u_waiter_store.g_waiter[58].entry[0]_reg/SE``, a frozen flop, and the
stopped route's handler in ``flow/eco_route.tcl`` failed on a variable
that only the ECO stage's sessions set (``can't read "::eco_log"``). The
fix stage has no fresh-session route for a DRT-1231 stop, as the ECO stage
has, so the round was not kept and the result is pass 2's. Both are left
as they are in this run (see the open items below).

The views of the changed slice then stopped at the SS model on one driver
without extracted parasitics, ``wire6751/Y``: a repair buffer that the ECO
stage placed in front of a new gate copy's enable and whose load the
stage's merge of gate copies after repair took away, so that its output
net has no load and no wire. It is in every database from the stage's
routed result on. ``73e800f`` lets a driver without a load stay without
extraction, lists it in the view log, and still stops on any driver with a
load (seen on the frozen slice with the SPEF read left out: ``28196 of the
slice's drivers with a load have no extracted parasitics``). The frozen
slice's views written again under that change are byte for byte the same.

``signoff run signoff/cauca_slice_eco.toml -j 6 --record``::

   SIGNOFF FAIL cauca_slice_eco (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=27123 ... cell_area_um2=4405.1 wire_length_um=3.1287e+05 power_mw=44.766 period_ns=1 setup_slack_ns=-0.23367 hold_slack_ns=-0.027783 timed_endpoints=27078 ...

.. table:: Sign-off misses of the changed slice

   ===========  =====================================================================
   Check        Miss
   ===========  =====================================================================
   slack        setup -233.67 ps at func SS on 273 endpoints, from
                ``replay_entry[3]_reg`` into ``u_miss_table.slot_count[13]_reg``;
                hold -27.78 ps at FF on 3 endpoints, ``line_poison[184]_reg`` to
                ``line_poison[185]_reg/SI``
   clocks       clock slew 161.84 ps at TT at ``line_poison[185]_reg/CLK`` (3 pins,
                at most 60 ps)
   electrical   124 slews at SS, worst 648.7 ps at ``u_response.u_lane.entry[238]_reg/SE``
                (at most 320 ps); one capacitance, ``hold7855/Y`` at 36.4 fF (at most
                23.0 fF)
   ===========  =====================================================================

Equivalence, frozen (with ``make eco-frozen-except`` listing 664 removed or
moved start cells), LVS, DRC, routing, IR, the benches, gate-level
simulation and the mutant draw pass. ``make eco-scan-shift-cauca_slice``
flushes 8 of 8 chains.

``make eco-top-files`` reassembled the frozen top with the changed slice
(the top read setup +31.5 ps and hold +6.0 ps on the changed slice's
models, in mode ``flow``). ``make eco-flat-timing`` misses by the changed
slice's own paths alone: setup -229.27 ps (func SS, 1,060 endpoints,
``replay_entry[3]_reg`` to ``u_miss_table.slot_count[13]_reg`` in every
slice) and hold -27.78 ps (FF, 12 endpoints, ``line_poison[184]_reg`` to
``line_poison[185]_reg`` in every slice), with 1,032 slice port findings.
No path between the spine and a slice misses, so the install poison
landing register that missed hold on the models without wires holds in
flat timing. ``make eco-scan-shift-cauca_mshr`` flushes 40 of 40 chains.

``signoff run signoff/cauca_mshr_eco.toml -j 8 --record``, after the
changed slice's run had ended::

   SIGNOFF FAIL cauca_mshr_eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
   figures: ... power_mw=186.22 period_ns=1 setup_slack_ns=0.031492 hold_slack_ns=0.002944 timed_endpoints=34263 ...

``levels`` fails with ``build/signoff/cauca_slice_eco/report.json says
FAIL``; every other check passes. The hold miss of 4.98 ps at the install
poison landing register that the top's run on the changed slice of
``f5d17d9`` reported came from the models without wires, and is gone.

Open after these runs
=====================

* The late change misses setup inside the changed slice by 233.67 ps; the
  attempts above (setup repair in the fix passes, a timing-driven spread,
  straightened paths) did not reach it, and the misses of hold, clock slew
  and slew are those that the third fix pass would have repaired.
* The fix stage has no fresh-session route after a DRT-1231 stop, and its
  stopped route's handler reads a variable that only the ECO stage sets.
* The ECO stage leaves a repair buffer without a load (``wire6751``) when
  it merges gate copies after repair.
* The ECO stage did not repeat the earlier machine's result from the same
  inputs.
* No release run (``make signoff``) has been made since ``17a8476``.

