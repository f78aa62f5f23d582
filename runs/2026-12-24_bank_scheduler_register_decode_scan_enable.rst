=================================================
Bank scheduler, register decode and scan enable
=================================================

Three faults of the released design were mended together, and the frozen
design was laid out again at both levels. Register reads of 0x30 to 0x3F
returned event counters, a slice's lane fell below one beat a cycle while a
fill ran in that slice, and no sign-off or flat timing run timed
``scan_en``. This record gives the causes, the changes, the flow runs that
followed and their sign-off figures.

Faults and causes
=================

Each fault was shown by a bench run at the ports that fails on the RTL of
``c888ffa`` and passes on the mended RTL (verification document, section
4). Their figures are listed below.

.. table:: Bench runs before and after the mend

   ==============================================  ===================  ==============
   Run                                             ``c888ffa``          mended
   ==============================================  ===================  ==============
   slice ``lane_rate``, alone and with install     210 and 184 beats    256 and 256
   top ``lane_rate`` on lane 2                     206 and 202 beats    256 and 256
   slice ``workload`` (``response_gbps``)          13.70                16.00
   top ``workload`` (``response_gbps``)            52.28                64.00
   top ``register_decode``                         0x30 reads 6         passes
   ==============================================  ===================  ==============

The register file's event range accepted address bits [5:4] of 11, and the
slice index wrapped 6 and 7 to slices 0 and 1. The lane fell because a
line lived in one bank, so a line's four fill beats held that bank for four
cycles and a response read of it waited behind them. Reads arrive only as
fast as the lane drains, so every refused cycle was a lost beat. Both SDCs
held ``scan_en`` by case analysis in ``func`` and in ``shift``, so the paths
from ``scan_en`` to the SE pins and clock-gate test enables were timed only
in the flow's own mode.

Changes
=======

The changes are listed below in the order in which they were made.

* ``802ad9b``: the event range takes address bits [5:4] of 01 and 10 only.
* ``0f77366``: beat ``b`` of line ``l`` lies in bank ``(l + b + offset) mod
  4`` at row ``{slot, line}``. A line read always takes its bank. A fill
  beat whose bank is read waits in one held-beat register, with at most one
  fill write a cycle, and install reads come last. Each slot's offset is set
  when a page takes it, so the fill's bank sequence runs on across pages.
  ``model/bank_schedule.py`` searches every line read and fill sequence and
  passes (13,568 states). With every page at offset 0 it fails at a page
  start, and the slice run ``page_boundary`` then fails in 8 of its 64
  rounds.
* ``38a262c``: mode ``shift`` leaves ``scan_en`` free at both levels, and
  flat timing no longer holds the clock gates' SE pins at 0 in that mode.
  ``5e09ad3`` lists the reset crossing for ``shift`` at the top as well.
* ``bf10ae1`` and ``a285d05``: the response and install take their slot's
  offset with the job or page, and one shared write-data mux stays.
* ``e9d6227``: clock gate copies bounded at 16 registers (section 5).
* ``ebf90e3``: the slice's final stage mends its last setup misses by
  threshold-voltage swaps (section 5).

Slice layouts
=============

The slice was taken to global route on each version of the scheduler, on 8
threads unless noted. Slack is at func SS on the flow's own estimates and
extraction.

.. table:: Slice runs

   ===========  ==============  ========  ========  ========  ================================================
   Flow         Stage           Setup     Hold      Overflow  Note
                                (ps)      (ps)
   ===========  ==============  ========  ========  ========  ================================================
   ``38a262c``  global route    -52.1     +6.07     0         fill buffer gate enables, SRAM write data
   ``bf10ae1``  global route    -         -         13        6 threads, per-bank write-data muxes
   ``a285d05``  global route    -136.4    -0.48     0         one net with 491 ps of slew
   ``a285d05``  final           +18.29    +5.66     0         release run
   ``e9d6227``  global route    +5.24     +4.66     0         gate copies bounded
   ``e9d6227``  final           -7.26     +5.69     0         3 endpoints
   ``ebf90e3``  final           +9.95     +5.69     0         25 cells swapped to SLVT
   ===========  ==============  ========  ========  ========  ================================================

The first layout's worst paths ran from ``fill_valid`` to the fill buffer's
head gate copies (-52.1 ps) and into the SRAMs' ``wd_in`` pins (-21.5 ps).
The held beat's data select waited on the response's bank, which was a
slot-offset look-up and two adds behind the response's registers. Four
per-bank data muxes in its place overflowed beside bank 0, so ``a285d05``
keeps one mux and registers the bank base instead. Synthesis gives 26,089
cells against 24,753 at ``c888ffa``.

Release run of a285d05
======================

``make signoff`` on a clean clone of ``a285d05``, with an empty build
folder, ended after 136 min::

   Release run of commit a285d05
   Started 2026-12-24 17:33:09, ended 2026-12-24 19:49:10
   RELEASE FAIL: 12 of 27 parts did not pass

The frozen slice's flow (43 min) and the top's flow (50 min) passed, as did
the scan flushes of both levels, the formal proofs, the four-state check
and every planted-fault check. The parts that failed were:

* the ECO stage, whose spread diverged (GPL-0305) and whose fallback then
  stopped at a FIRM cell (ODB-0359), and the seven parts that need it;
* the slice's sign-off (clocks, section 5);
* the top's sign-off (crossings in shift mode, levels on the slice's
  verdict, and record);
* flat timing, on 2,522 slice port findings, with setup +21.01 ps and hold
  +5.66 ps in every session;
* the floorplan check and the slice's layout metrics, on utilization.

Clock tree and last setup misses
================================

The slice's sign-off in that run failed on clocks::

   fail port_skew/func/SS/clk: 0.050609 ns (at most 0.05), install_data[67]_reg/CLK at 0.2662, mean 0.2156; 10 of 1437 port registers over
   fail slew/func/TT: 67.714 ps (at most 60), install_data[67]_reg/CLK; 74 of 4504 pins over

One copy of the install port's head gate drove 44 registers, and 39 copies
drove more than 16. ``flow/cts.tcl`` groups a gate's registers by nearest
centre, with no bound on a group, so where registers bunch one copy takes
many. The split is now made again with one more copy until no group is
over ``clock_gate_sinks`` (277 copies in all).

With that tree the slice missed setup by 7.26 ps on 3 endpoints of the
merge's ``pred_match`` to ``next_rank`` paths. The routed ECO stage of the
frozen flow had read +20.8 ps on estimates and -5.7 ps once routed. A
second session of the final stage (``flow/final_vt.tcl``) gives each data
cell on a path under 3 ps the SLVT twin of its master, which keeps
footprint and pins, so no wire changes. It swapped 25 cells, and the slice's
abstract and its three timing views came out the same to the byte, so the
top built on them stands.

Sign-off
========

``signoff run signoff/cauca_slice.toml -j 6 --record`` on the slice of
``ebf90e3``::

   SIGNOFF PASS cauca_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=26089 ... cell_area_um2=3939.8 ... power_mw=44.302 period_ns=1 setup_slack_ns=0.009949 hold_slack_ns=0.00223 timed_endpoints=25668

The top was built again on this slice's views, which are the same as those
of ``e9d6227``. Its ECO stage stopped 70% into its detailed route with
DRT-1231 at ``slice_fill_data[20]_reg/D``, a net that the stage had not
changed. The stage now destroys the wires of the nets on such a cell and
routes again. On the second try the route ended with 22 violations (17
metal spacing, 5 shorts, nearly all against VSS rails, on M2 and M3), and
the stage stopped::

   ECO: route try 1 stopped at a pin without access point, wires of 5 nets destroyed
   ECO: routed with 22 violations
   Error: top_eco.tcl, 645 the ECO routing left 22 violations

The top therefore has no database on the new slice, and its sign-off was
not run on it. Whether the second try's markers come from routing again in
the session that the router's error left is not known.

Scan enable in shift mode
=========================

Sign-off's timing of mode ``shift`` now has every SE pin and clock-gate test
enable as an endpoint from ``scan_en``. The figures below are read from the
per-endpoint slack lists of the slice's sign-off run above
(``timing/shift/SS/sta.tsv`` and ``timing/shift/FF/sta.tsv`` in its output
folder).

.. table:: Paths from scan_en in the slice, mode shift

   ======  =====  ==========  ===========  ===========  ==========================================
   Corner  Check  Endpoints   Clock gates  Worst (ns)   Worst endpoint
   ======  =====  ==========  ===========  ===========  ==========================================
   SS      setup  4,892       388          +8.341       ``u_miss_table.g_entry[11].u_gate.u_icg_copy1/SE``
   SS      hold   4,892       388          +0.123       ``u_waiter_store.pred_match[2]_reg/SE``
   FF      setup  4,892       388          +8.872       ``u_miss_table.g_entry[11].u_gate.u_icg_copy1/SE``
   FF      hold   4,892       388          +0.061       ``install_data[26]_reg/SE``
   ======  =====  ==========  ===========  ===========  ==========================================

The top's own paths from ``scan_en`` through the spine to the slices' pins
are judged in its sign-off and in flat timing. Flat timing in the release
run of ``a285d05`` met setup and hold in both shift sessions (hold +5.66
ps at FF, setup +587.32 ps at SS).

ECO stage on the new slice
==========================

The ECO stage was run on the slice of ``a285d05`` after the release run.
On 128 bins its spread diverged at densities 0.8, 0.9 and 0.95, from an
overflow of 0.70 at the legal places, and a second try in the same session
crashed (signal 11). On 64 and 32 bins it converged. With 64 bins the
first round's global route left 203 units in 200 gcells (227 in the run
through ``make eco-slice``), over the former limit of 128, and setup read
-758.7 ps on guide estimates. The run was stopped when that slice was
replaced by the one with bounded gate copies, and the stage has not been
run on the final slice.

Not run or open
===============

* The top on the final slice: its ECO stage's route, final stage, GDS,
  sign-off, scan flush and flat timing.
* The late change on the final slice: ECO stage, fix passes, both line
  poison sign-off runs, their scan flushes and flat timing.
* ``make signoff`` on the final commit. The flows of both levels and the
  sign-off runs above were made by make targets and ``signoff run`` on one
  build folder, from the release run's build of ``a285d05`` on.
* The slice's utilization, 67.6% routed and 62.4% placed, over the checks'
  window of 62% (``signoff/pending``).
