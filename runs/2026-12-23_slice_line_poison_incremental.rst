==================================================
Slice line poison ECO, frozen guides and places
==================================================

The record "Slice line poison ECO, causes of the misses" found that the
first round's patch nets meet timing on their guides (+24.6 ps with the
other nets on the start's extracted wires) and that the first round misses
by about 200 ps on frozen nets that the fresh global route of every net
takes round the crowded north-west block. This record follows those frozen
nets further and changes how the stage routes them. Every trial ran the
stage on the signed-off slice (flow ``4f444bc`` as rebuilt on this machine)
in a build folder of its own, on 8 threads unless noted.

Frozen guides: incremental global routing
=========================================

The stage now runs one global route on the start before it patches
anything and then routes incrementally
(``global_route -start_incremental`` and ``-end_incremental``), so that
only the nets that the patch and the repair change get new guides. Stopped
after that global route (``ECO_STOP=global_route``)::

   ECO: Global route    setup -158.1 ps (TNS -20915.0), hold -42.8 ps (every net estimated from its guides)
   ECO: Global route    setup 24.6 ps (TNS 0.0), hold -8.5 ps (changed nets estimated from their guides)

The incremental route writes no congestion report. It marks each congested
gcell in the database's "Global route" markers (698 and 675 in two runs),
which the stage now counts. The estimate with every net on its guides is
not repeatable: the same inputs on the same thread count gave -158.1 ps,
-289.8 ps and -175.1 ps in three runs, while a global route of the
unpatched start gave +18.5 ps twice.

One round, routed and extracted, against the fresh-guide stage of
``cbd095d`` (runs of the records named above):

.. table:: First round, extracted, ps at SS and FF

   ==================================  ============  ============  =========  ===============================
   Stage                               Setup WNS     Setup TNS     Hold WNS   Unchanged-pin nets over 20%
                                                                              longer after routing
   ==================================  ============  ============  =========  ===============================
   fresh guides for every net          -204.7 to     -43,107 to    -135.1 to  76 of 25,163
                                       -215.1        -45,256       -144.8
   frozen guides (incremental route)   -198.5        -46,275       -64.3      36 of 25,193
   ==================================  ============  ============  =========  ===============================

Resized start cells
===================

Each of the 15 unchanged-pin nets that grew most in the incremental trial
had a start cell on it that the repair had resized (161 start cells; the
first repair resized 440 cells, start and new, most of them to another
threshold voltage), for example ``net4208`` from 74.6
to 205.5 um with ``_26232_`` resized. Resizing makes the cell's nets dirty
for the incremental route, and a cell that grew was then moved by
legalization, which took the nets' wires off its pins.

Two ways to keep those cells were tried:

- Holding every start cell and net off the changed nets at its size
  (``setDoNotTouch`` during repair): ``repair_design`` stopped at
  ``RSZ-3006 Failed to insert buffer before loads for net _17008_`` (a load
  pin that may not be touched), and with the unchanged nets held too,
  ``repair_timing`` stopped at ``ODB-0372 Attempt to disconnect iterm
  _25915_/A of dont_touch net _08717_`` (pin swapping). Without pin swaps,
  cloning and load splitting, ``repair_timing`` on the database saved
  before it, in a session of its own, went from -146.8 ps to -67.8 ps. That
  session's set-up did not match the stage's (the stage's own repair table
  starts at -467.8 ps on the same placement, and the session read hold
  -187.6 ps where the stage reads -30.6 ps), so the figure only shows that
  the paths through frozen logic need their cells sized; the stage itself
  was not run with the restricted moves. Not kept.
- A resized start cell stays in place when its new box overlaps no start
  cell, fixed cell or macro, and the new cells around it move instead. In
  the first round 129 of 161 stayed (228 of 246 after the first round's
  repair). Kept in the stage.

.. table:: First round with resized start cells kept in place

   ==================================  ============  ============  =========  ================
   Stage                               Setup WNS     Setup TNS     Hold WNS   Congested gcells
   ==================================  ============  ============  =========  ================
   frozen guides                       -198.5        -46,275       -64.3      677
   frozen guides, resized kept         -196.6        -25,247       -61.5      506
   ==================================  ============  ============  =========  ================

The worst path of that round starts at ``replay_job[16]_reg`` (clock
234.0 ps against 188.8 ps at the capturing ``slot_count[1]_reg``), runs
through two frozen nets that the patch loads (``_08749_``, an INVx1 with 15
loads at 307 ps of slew, and ``_08751_``, an AND2x2 with 16 loads) and then
through 12 cells of the patched count logic. The first round's repair
judges these on placement estimates, and the second round repairs them on
extracted wires.

Second round
============

The second round of the first version crashed in the incremental global
route when the router updated the pin access points that the stage had
removed (``free(): invalid pointer`` in ``dbITerm::setAccessPoint``); the
stage now removes them only before its first detailed route.

The stage of ``4e91873`` (both settings on) was then run by ``make
eco-slice`` on 8 threads, and the same stage with three rounds beside it
on 7 threads (trial folder). Both first rounds routed clean, and the
second round's incremental global route left no congested gcell::

   ECO: Global overflow 512 congested gcells (limit 1000, incremental route)
   ECO: Routed          round 1, 4287 nets, 0 violations
   ECO: Extracted       round 1, setup -203.9 ps (TNS -33596.6), hold -48.4 ps
   ECO: Legalization    205 of 225 resized start cells kept in place
   ECO: Repaired        round 1, setup 20.1 ps (TNS 0.0), hold 6.2 ps
   ECO: Global overflow 0 congested gcells (limit 1000, incremental route)
   ECO: Global route    setup -97.4 ps (TNS -1008.8), hold -25.7 ps (every net estimated from its guides)

The trial beside it read -477.9 ps (TNS -51,509) and -43.0 ps after its
first round on the same inputs, so the spread between runs is larger than
the gain of either setting. The second round's detailed route did not
converge in either run:

.. table:: Detailed route violations by pass

   ==========  ==================================================  =======================================
   Run         Round 1                                             Round 2 (stopped)
   ==========  ==================================================  =======================================
   make        15,078 2,676 2,226 380 75 10 9 9 1 1 1 0            35,069 11,899 8,704 7,578 7,067 6,642
                                                                   6,070 5,648 5,488
   trial       15,444 2,908 2,257 397 106 10 3 3 0                 35,984 12,541 9,094 7,731 7,185 6,676
                                                                   6,139 5,861
   ==========  ==================================================  =======================================

Of the 5,648 markers after the eighth pass of the make run, 5,454 lie at
x = 20 to 50 um and y = 110 to 140 um, the north-west block, where the
first round's repair added its buffers beside the patch. After the fourth
pass (7,578) they were 3,262 end-of-line keep-out, 2,161 short, 876 metal
spacing, 801 end-of-line spacing and 382 cut spacing markers, the first
ones read on M2. The global router's capacity model saw no congestion there, so the
crowding is one of pin access among the cells rather than of tracks. At
about 4 minutes a pass the route would have run up to its 64 passes for
hours, and both runs were stopped after 9 and 8 passes.

Conclusion
==========

Keeping the frozen nets' guides and the resized start cells' places
removes most of the frozen nets' detours of the first round (36 instead
of 76 nets over 20% longer, hold -48 to -64 ps instead of -135 to
-145 ps), but the first round's setup stays near -200 ps, set by frozen
nets that the patch loads and the patched count logic behind them, and the
repair that these need puts cells into the block that the patch already
fills, where the second round cannot be routed. This is the same cause as
in the record "Slice line poison ECO, causes of the misses": the frozen
slice has no room beside the logic that the patch reads. Both settings
stay in the stage as trial settings (``ECO_GRT_INCREMENTAL=1``,
``ECO_KEEP_RESIZED=1``), off by default, so that the stage's default is
the version of the release run of ``5099de6``; no run of this record gave
a final database, and the changed slice's sign-off figures stay those of
the third run (record "Slice line poison ECO, routing").

The stage with both settings off (``765f53b``), stopped after its global
route (``ECO_STOP=global_route``, trial folder, 8 threads), read the same
figures as the stage before the change::

   ECO: Global overflow 0 units in 0 gcells (limit 64)
   ECO: Global route    setup -172.4 ps (TNS -26626.4), hold -201.6 ps (every net estimated from its guides)
   ECO: Global route    setup 24.6 ps (TNS 0.0), hold -8.5 ps (changed nets estimated from their guides)
