=====================================================
Slice line poison ECO, threshold-voltage swaps
=====================================================

The result of ``87b5af6`` (record "Slice line poison ECO, in-place rounds
and result") was the stage's first round, at setup -166.4 ps and hold
-82.6 ps, because its in-place second round ended at six M5 spacing
markers. This record asks whether a routed second round would have been
better, and repairs setup without routing again. Every run started from
the signed-off slice (flow ``4f444bc`` as rebuilt on this machine), and
every session below had the stage's set-up (SS and FF, the stage's
extracted SPEF read per corner).

The second round, extracted
===========================

The second round's database of ``87b5af6`` (``eco_change_unclean.odb``,
six markers left) was extracted and timed in a session of its own::

   PROBE setup -389.5 tns -229872.7 hold -107.9

against -166.4 ps and -82.6 ps after the first round. Its worst path runs
through nets that the round routed again round the north-west block
(``_25352_/Y``, an AND2x2 with one load at 42.8 fF and 196.1 ps). Every
earlier second round read -329.6 to -467.9 ps as well. A later round routes
the patch's nets again through the same crowded block, and the in-place
repair's +20.1 ps on placement estimates does not survive that. The stage
now keeps one round (``ECO_ROUNDS=1``).

Swaps on the routed wires
=========================

A change of threshold voltage changes no pin and no wire: the ASAP7 LVT
and SLVT views of a cell differ only in their implant layers (compared for
AO21x1 in the kit's LEFs), so the first round's extracted parasitics stay
exact after the swaps.

.. table:: Setup repair on the first round's wires, SS, same session set-up

   ======================================================  ==============  ==========  ===========================
   Repair                                                  Setup before    Setup       Cells changed
                                                           (ps)            after (ps)
   ======================================================  ==============  ==========  ===========================
   ``repair_timing -match_cell_footprint``, no             -166.4          +0.03       352 moves on 253 cells,
   buffering, cloning, pin swaps or removal                                            some to another drive
                                                                                       strength
   the same with ``-sequence vt_swap``                     -168.8          -32.6       975, 41 of them to another
                                                                                       drive strength
   own loop: each LVT or RVT cell on a missing path to     -168.8          -33.3       1,944 in 9 passes
   its SLVT twin, clock gates aside
   ======================================================  ==============  ==========  ===========================

The resizer's footprint matching also takes other drive strengths
(AO21x1 to AO21x2, AND2x2 to AND2x4, INVx1 to INVx2). Their pins lie
elsewhere: in the first ``make eco-slice`` run with the resizer's repair,
``_22318_`` went from AO21x1 to AO21x2 and the global router warned
``Fail to restore routing segments from guides for net net4616. The
following pins are not covered: _22318_/A1``. The stage's own check
stopped that run. The stage now uses its own loop (``swap_setup``): every
LVT or RVT cell on a path that misses by less than 5 ps
(``ECO_SWAP_MARGIN``) takes its SLVT twin, pass by pass, until no path
misses or no cell is left to swap. SLVT was 5.4% of the cells before the
swaps, against the 32% limit.

Clock-tree cells
----------------

The first version of the loop also swapped cells that drive the clock
tree, since a path's pins include its clock network: 14 clock buffers,
among them the root ``clkbuf_0_clk`` and ``clkbuf_regs_0_``. That moved
the slice's clock latency against the views that the top balances, and
the reassembled top then missed hold at FF by 0.79 ps at the landing
register of ``u_slice3/install_poison`` (sign-off of the top below). Since ``fddea14`` a
cell whose output drives a clock net is left out, as are the clock
gates.

Runs
====

.. table:: make eco-slice, 8 threads, and what followed

   ===================  ==============  =============  ===================================================
   Run                  Round 1,        After the      Outcome
                        extracted       swaps
   ===================  ==============  =============  ===================================================
   A (``f3d8986``       -168.8 ps,      -              stopped by the stage's check on a drive-strength
   less its loop)       -80.4 ps                       change of the resizer
   B (``f3d8986``)      -172.8 ps,      -50.3 ps       leaf round not clean (below); signed off, OPEN;
                        -77.8 ps                       the database was then lost (below)
   C (``f3d8986``)      -172.5 ps,      -57.9 ps       stopped in its leaf round; round 1 finished by
                        -77.9 ps                       ``eco_finish.tcl``; signed off, OPEN; the top
                                                       reassembled on it failed hold by 0.79 ps
   C, swaps again       -172.5 ps       -66.0 ps       the swaps undone in a session (1,898 cells back to
   without the clock    (undone)                       round 1's masters, which gave round 1's -172.5 ps
   tree                                                again), then the loop with clock-tree cells left
                                                       out: 1,886 cells; the result signed off below
   ===================  ==============  =============  ===================================================

Run C was started by ``make eco-top-files``: the change report of
``eco_finish.tcl`` had been edited after run B, so the stage's content
stamp differed and make ran the stage again, which removed run B's
database while its sign-off was reading it (that sign-off ended with its
figures complete, setup -50.30 ps and hold -77.87 ps; its rows in
``runs/signoff.csv`` were replaced by the later runs).
The last row's session sits outside make: it read run C's first round
(``eco_change_round1.odb`` with its extracted SPEF), undid every swap
against the repaired database from before the route, and ran the fixed
loop (``swap_setup`` with ``drives_clock``, the same text as the stage of
``fddea14``, which runs it in the same place). It then ran
``flow/eco_finish.tcl`` as the stage does. Round 1's wiring is the
router's own and differs between runs (-168.8 to -172.8 ps here).

Run C's change list: 3,088 cells added, 377 removed, 1,343 resized (1,285
of them threshold voltage only, in place), 85 moved; 4,169 nets changed
with Vt-only swaps aside, 5,908 with them.

Leaf round
==========

The hold misses and the clock slew sit at poison flops behind the new
gates' leaves. A session routed the 34 leaves of round 1 of ``87b5af6``
again, alone, with every other net held as fixed metal: 1,608 um of leaf
wire in all, hold from -82.6 ps to -37.9 ps (worst FF endpoints -23.3 ps),
but 37 violations after 16 passes (24 shorts with held nets) and no
release of held nets. The stage's leaf round (``ECO_LEAF_ROUND=1``, scope
``changed`` with the strips and the release of held nets named in
violations) in run B::

   ECO: Routing round 1 left 10 violations, 6 held nets released
   ECO: Routing round 2 left 11 violations, 0 held nets released
   ECO: Not routed      leaf round, the detailed route left 11 violations

The 11 are shorts and end-of-line markers between leaves and nets already
released. The round is off by default since ``fddea14``; the result stays round 1
with its swaps.

Strips
======

Each routing strip outside the frozen abstract is now a fence of the
layer's minimum width along the box edge and a wide remainder beyond a gap
of that width, so that the router asks the layer's minimum spacing of a
line end inside the box and not the wide-metal 0.072 um on M5 of the
markers of ``87b5af6``. Round 1 routed with no violation in runs A, B and C.

Sign-off
========

Each run below had its own ``--out`` folder, the top's only after the
slice's had completed.

.. table:: Sign-off of the changed slice and the reassembled top

   =================================  ==============================  ==============================
   Figure                             Run C, clock tree swapped       Run C, clock tree kept
                                      (before ``fddea14``)            (result)
   =================================  ==============================  ==============================
   slice verdict                      SIGNOFF OPEN, 26 passed         SIGNOFF OPEN, 26 passed
   slice setup, func SS               -57.90 ps, 55 endpoints         -66.02 ps, 71 endpoints
   slice hold, FF                     -77.91 ps, 78 endpoints         -77.91 ps, 86 endpoints
   slice clock slew, TT               271.2 ps, 64 pins               271.2 ps, 64 pins
   slice slews over 320 ps, SS        192                             183
   top's own stage (setup, hold)      +32.3 ps, -0.8 ps               +32.3 ps, +0.7 ps
   top verdict                        SIGNOFF FAIL, 28 passed:        SIGNOFF OPEN, 29 passed:
                                      slack (hold -0.79 ps), levels   levels
   top setup, hold, power             +41.49 ps, -0.79 ps, 174.51 mW  +41.49 ps, +0.75 ps, 174.38 mW
   =================================  ==============================  ==============================

The result's runs were ``signoff run signoff/cauca_slice_eco.toml -j 12
--record`` and then ``signoff run signoff/cauca_mshr_eco.toml -j 10
--record``::

   SIGNOFF OPEN cauca_slice_eco (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cauca_mshr_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

``make eco-flat-timing`` on the result::

   MISS  func_ss setup WNS -61.71 ps on 256 endpoints
   MISS  func_ss hold WNS -77.30 ps on 204 endpoints
   MISS  func_ff hold WNS -77.91 ps on 336 endpoints
   MISS  shift_ss hold WNS -77.30 ps on 204 endpoints
   MISS  shift_ff hold WNS -77.91 ps on 336 endpoints
   MISS  2336 slice port findings over budget (see build/flat_timing_eco/*/ports_over.txt)
   FLAT TIMING FAIL (6 misses)

Both ECO scan flushes pass (8 chains of the slice, 40 of the top), and
``make handoff`` ran to its end on the result.

Conclusion
==========

Swaps on the routed wires took the changed slice's setup from -172.5 ps
to -66.0 ps without a new route, and the reassembled top keeps every
check but levels. The remaining setup paths are SLVT throughout. The hold
misses, the clock slew and the slews stay, because each needs new cells
or new wires in the north-west block, and every route after the first
round there so far made timing worse or did not end clean.

A session on the result swapped the LVT and RVT drivers of the nets over their
slew or capacitance limit at SS to SLVT as well (14 drivers, clock-tree
cells aside): the findings at SS went from 184 to 96 on the same wires,
with setup and hold unchanged, and a second pass found no further driver
to swap. The other 96 need buffers, so this is not in the stage and the
result does not carry it.

.. figure:: ../doc/images/cauca_slice_eco_route.png

   The changed slice of this record, routed signal wires by layer (M2 to
   M6) over the macros, drawn from ``build/cauca_slice_eco/6_final.odb`` by
   ``BUILD_DIR=build/cauca_slice_eco IMAGE_WIDTH=300
   IMAGE_FILE=doc/images/cauca_slice_eco_route.png openroad -no_init -exit
   flow/top_image.tcl`` (a generated file; its generator is that script).
