=====================================
Slice line poison ECO, fix stage
=====================================

The ECO stage's result (run record "Slice line poison ECO, repair
parasitics and leaves") misses on few pins: hold at poison flops' scan
inputs, clock slew on two or three leaves of the new gates, about 90 slews
and setup on the patched count logic. This record adds a stage that
repairs them on the routed, extracted wires and routes the slice again
(``flow/eco_fix.tcl``, between the ECO stage and ``flow/eco_finish.tcl``).
The routing procedures that both stages use moved to
``flow/eco_route.tcl`` (``6121673``); the fix and finishing sessions have a
content stamp of their own (``fix.sha256``), so that a change to them does
not rerun the ECO stage.

Starts
======

Two routed results of the ECO stage served as starts, both on the frozen
slice of the release run of ``ab8fd9a`` (run record "Release runs", fourth
run), 8 threads each:

.. table:: Starts, extracted, after threshold-voltage swaps

   =============================================  ===========  ==========  =====================
   Start                                          Setup (ps)   Hold (ps)   Slew and cap findings
   =============================================  ===========  ==========  =====================
   release run of ``ab8fd9a`` (start R)            -51.7        -13.2       88
   ``make eco-slice`` at ``6121673`` (start W)     -37.2        -42.9       102
   =============================================  ===========  ==========  =====================

Both runs are the same stage on the same inputs (``6121673`` only moves
procedures to another file) and agree to the digit up to the repair
(``Gate copies 53 after repair ... setup -2.9 ps``). Their global routes
differ: -174.1 ps and -118.1 ps on the guides, after which every figure
differs. The stage's detailed router was already known not to repeat its
result; the global route does not either.

Stage
=====

Each round of the fix stage:

- splits each leaf of a new clock gate whose clock slew at SS reaches
  60 ps (sign-off limits it at TT, where slews are smaller): a further
  copy of the gate on the same clock, enable and scan-enable nets drives
  the half of the flops further from the gate, from their centre;
- repairs on the extracted wires, new and changed nets estimated from
  placement: slew and capacitance (``repair_design``, from round
  ``ECO_FIX_SLEW``), setup (``ECO_FIX_SETUP``) and hold at the flow's
  6 ps margin;
- legalizes the new and resized cells alone;
- routes, extracts and swaps threshold voltages as the ECO stage does;
- is kept only if its route ends clean and it misses neither setup nor
  hold by more than the last kept round.

Trials
======

Trials ran the script from a copy of the flow in a build folder of their
own (``fixtrial.sh``-style runs, 3 to 6 threads); the ``make eco-slice``
runs in the worktree's build are named by commit.

.. table:: Fix stage trials and runs

   =======  =======  ================================  =========  ==============================  ===============================
   Run      Start    Repairs, route scope              Threads    Route                           Result, extracted and swapped
   =======  =======  ================================  =========  ==============================  ===============================
   A        R        leaves, slew, setup, hold;        4          414 violations after 8 passes,  not routed
                     changed nets, others held                    DRT-0218 in the second round
   B        R        leaves, slew, hold; held          3          245 after 8, DRT-0218           not routed
   C        R        leaves, hold; held                4          121 after 8, 58 nets; DRT-0218  not routed
   D2       R        leaves, hold; whole slice         6          clean (58 nets changed)         -51.2 ps, hold -5.3 ps, 88
   b1844c9  W        leaves, hold; whole slice         8          clean (65 nets changed)         -36.8 ps, hold -7.8 ps, 103
   05e9f57  W        leaves, slew, setup, hold; whole  8          clean (205 nets changed)        -57.4 ps, hold -13.9 ps, 34;
                                                                                                  not kept
   154bc37  W        round 1 leaves, hold; round 2     8          round 1 clean (65 nets)         round 1 as b1844c9; round 2
                     slew, hold; whole slice                                                      stopped at EST-0104
   =======  =======  ================================  =========  ==============================  ===============================

The route of the changed nets alone, every other net held as fixed
metal, does not converge among the poison flops, where the held wires
leave the router no room: even 58 changed nets left 1,233 violations
after the first pass and 121 after eight, and the second routing round,
with the held nets named in violations released, stopped at ``[ERROR
DRT-0218] Guide is not connected to design`` on released nets. Routed
again as a whole from fresh guides with every wire as the router's start,
the slice routed clean in about ten passes, and its unchanged paths kept
their timing: setup moved by less than 0.5 ps where only leaves and hold
were repaired.

Repairs made on the estimates do not survive the route where they touch
the north-west block. In run 05e9f57, slew and setup repair read setup
-5.0 ps and 14 findings before the route; once routed, extracted and
swapped, setup read -57.4 ps (-37.2 ps at the start) while the findings
fell from 102 to 34. The round was not kept. The stage therefore keeps
setup repair off (``ECO_FIX_SETUP=0``) and was given slew repair from its
second round on (``ECO_FIX_SLEW=2``), after a first round of leaves and
hold. In ``make eco-slice`` at ``154bc37`` the first round repeated
``b1844c9`` to the digit (65 nets, setup -36.8 ps, hold -7.8 ps, 101
findings after the swaps, kept), and the second round stopped in its first
repair::

   ECO: Clock leaves    round 2, 0 split, setup -36.8 ps (TNS -724.1), hold -7.8 ps, 101 slew and capacitance findings
   [ERROR EST-0104] inconsistent parasitics state

The first round's route had estimated every net from its global route
before its extraction was read, which the estimator does not accept for a
further repair in the same session. ``0c1b2e4`` makes one round the
default, so slew repair does not run by default; the rounds stay a trial
setting.

Result in the build
===================

``make eco-slice`` at ``0c1b2e4`` (8 threads) ran the ECO stage (40 min)
and the fix stage with its finishing session, GDS and views (18 min)::

   ECO: Swapped         round 1, 2169 cells to SLVT for setup, 11 more for slew, setup -37.2 ps (TNS -754.1), hold -42.9 ps (same wires)
   ECO: Clock leaves    round 1, 3 split, setup -37.0 ps (TNS -751.1), hold -6.6 ps, 102 slew and capacitance findings
   ECO: Routed          round 1, 65 changed nets, 0 violations
   ECO: Extracted       round 1, setup -36.8 ps (TNS -724.1), hold -7.8 ps, 103 slew and capacitance findings
   ECO: Kept            round 1, setup -37.2 to -36.8 ps, hold -42.9 to -7.8 ps, 101 slew and capacitance findings

``make eco-frozen-except`` rewrote the configuration's list of removed and
moved start cells (446). ``signoff run signoff/cauca_slice_eco.toml -j 12
--record``::

   SIGNOFF OPEN cauca_slice_eco (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

.. table:: Changed slice, sign-off before and after the fix stage

   ===========================  ==================================  ==================================
   Figure                       Release run of ``ab8fd9a``           ``0c1b2e4`` (ECO and fix stage)
                                (ECO stage alone)
   ===========================  ==================================  ==================================
   setup, func SS               -51.66 ps, 77 endpoints              -36.75 ps, 55 endpoints
   hold, func FF                -13.24 ps, 9 endpoints               -7.83 ps, 2 endpoints
   clock slew, TT               76.7 ps on 19 pins (fails)           passes
   slews over 320 ps, SS        87                                   99
   capacitance, SS              1                                    2
   frozen                       fails (list of an earlier run)       passes (list rewritten)
   ===========================  ==================================  ==================================

The remaining hold misses lie at ``line_poison[150]_reg/SI`` and
``line_poison[133]_reg/SI``, whose delay cells were sized on placement
estimates; the setup miss is the patched count logic into
``u_miss_table.slot_count`` as before. ``make eco-top-files`` reassembled the top with this slice, and ``signoff
run signoff/cauca_mshr_eco.toml -j 12 --record`` (after the slice's run)::

   SIGNOFF OPEN cauca_mshr_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

with setup +41.49 ps, hold +0.75 ps at FF and 174.67 mW; levels stays open
on the slice's verdict. ``make eco-flat-timing``: setup
-32.34 ps at func SS on 192 endpoints, hold -7.83 ps at FF on 8, 1,972
port findings; ``make eco-scan-shift-cauca_slice`` and
``eco-scan-shift-cauca_mshr`` pass.

.. figure:: ../doc/images/cauca_slice_eco_fix_stage.png

   The changed slice of ``0c1b2e4`` (no longer the one in the build, run
   record "Slice line poison ECO, clock sources and fix passes"): routed signal
   wires by layer (M2 to M6) over the macros, drawn from
   ``build/cauca_slice_eco/6_final.odb`` by ``BUILD_DIR=build/cauca_slice_eco
   IMAGE_WIDTH=300 IMAGE_FILE=doc/images/cauca_slice_eco_fix_stage.png
   openroad -no_init -exit flow/top_image.tcl`` (a generated file; its
   generator is that script).

Open
====

- Hold at two scan inputs and the slews need a second repair on the
  routed wires, which stops at EST-0104 in the same session; a second
  session on the kept round (a later stage that reads it) was not tried.
- Setup: a repair that survives the route needs room in the north-west
  block, which the frozen slice does not have (run record "Slice line
  poison ECO, causes of the misses").
- The ECO stage does not repeat its result from its global route on, so
  the committed frozen exceptions match only the run that wrote them.
