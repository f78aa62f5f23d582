=================================================
Slice line poison ECO, in-place rounds and result
=================================================

Up to this record the ECO stage stopped with an error when a later round
could not be routed, so no run since the third gave a final database, and
``make handoff`` and the changed top stopped with it. This record changes
what a later round repairs and what the stage keeps when a round fails.
Every run started from the signed-off slice (flow ``4f444bc`` as rebuilt
on this machine, the same ``6_final.odb`` to the byte as the release run
of ``5099de6``) on 8 threads unless noted.

Result of a failed round
========================

A later round whose routing does not end clean no longer stops the stage.
Each clean round is written as ``eco_change_roundN.odb`` before its
extraction, and the last clean one becomes the stage's result. The change
list, fill and outputs moved into a session of their own,
``flow/eco_finish.tcl``, which reads that database and the start, so that a
failed round's cells never reach the outputs. On the first round of the
release run of ``5099de6`` the finishing session gave that round's own
figures (setup -209.8 ps, TNS -44,151.7 ps, hold -144.8 ps).

In-place repair of later rounds
===============================

The first round's misses, read in a session with the stage's set-up on
that database, lie in two places. Setup misses by 209.8 ps on frozen
paths that the patch loads (``replay_job[19]_reg/QN`` through
``place4208``, a BUFx2 at 47.4 fF and 229 ps of slew, then a NAND2x1 of
201.8 ps, into ``waiter_valid[45]_reg``). Hold misses by 144.8 ps at the
poison flops, whose clocks come late from gate-copy leaves that the router
took round the north-west block (``g_poison[0]`` copy 1: six pins, 19.4 um
of half perimeter, 221.4 um of wire, 471 ps of slew at
``line_poison[2]_reg/CLK``).

Every full second round tried before put enough cells into that block to
stop its routing. Three repairs were tried on the database in such a
session, placement estimates for the nets that repair changes:

.. table:: Repairs of the first round's database (release run of 5099de6)

   =====================================================  ==========  =========  =========  ==============
   Repair                                                 Setup (ps)  Hold (ps)  Cells      Cells given
                                                                                 added      another master
   =====================================================  ==========  =========  =========  ==============
   none (extracted)                                       -209.8      -144.8     -          -
   slew and capacitance, then hold                        -161.3      +6.0       153        -
   same footprint: slew, setup by swaps, then hold        +20.6       +6.0       154        152
   =====================================================  ==========  =========  =========  ==============

The third keeps every cell's footprint: ``repair_design
-match_cell_footprint``, then ``repair_timing -setup -skip_buffering
-skip_gate_cloning -skip_size_down -skip_buffer_removal
-match_cell_footprint``, which leaves threshold-voltage and pin swaps, then
hold repair with the delay cells. No start cell moves, and only 154 cells
are new. This is now the repair of every later round
(``ECO_LATER_REPAIR=in_place``; ``full`` keeps the old one), with up to
three rounds.

Runs
====

The stage of ``a32bece`` (in-place later rounds, overflow limit 64) was
run by ``make eco-slice``::

   ECO: Extracted       round 1, setup -213.0 ps (TNS -44816.2), hold -139.9 ps
   ECO: Repaired        round 1, setup 20.1 ps (TNS 0.0), hold 6.1 ps (in_place repair)
   ECO: Global overflow 89 units in 87 gcells (limit 64)
   ECO: Not routed      round 2, global routing left 89 units of overflow, over the limit of 64
   ECO: Result          round 1, finished by eco_finish.tcl

The overflow lies in single units at x = 22 to 41 um, y = 119 to 137 um,
among the poison flops. A second round of an earlier version had routed
101 such units with no violation, so ``f2f9de5`` lets a later round start
its detailed route on up to 400 units (``ECO_LATER_OVERFLOW_LIMIT``), and
no longer keeps a round that leaves nets without wires, which that earlier
route had done. Its ``make eco-slice`` run::

   ECO: Extracted       round 1, setup -210.0 ps (TNS -45152.7), hold -136.3 ps
   ECO: Repaired        round 1, setup 20.1 ps (TNS 0.0), hold 6.0 ps (in_place repair)
   ECO: Global overflow 61 units in 61 gcells (limit 400)
   ECO: Global route    setup -161.1 ps (TNS -21696.9), hold -61.1 ps (every net estimated from its guides)
   ECO: Not routed      round 2, nets without wires after the detailed route
   ECO: Result          round 1, finished by eco_finish.tcl

The second round's detailed route ended clean in 9 passes (18,506, 3,161,
2,205, 489, 125, 59, 56, 56, 0 violations, 24 minutes), but nets were left
without wires, and the stage finished round 1. The router printed no
warning about them. The two runs' first rounds differ by a few ps, as the
router's results do at a fixed thread count.

.. table:: Final database of the ECO stage, make eco-slice of f2f9de5

   ====================================  ==========================================
   Figure                                Value
   ====================================  ==========================================
   Result                                round 1
   Setup at SS, extracted                -210.0 ps (TNS -45.35 ns)
   Hold, extracted                       -136.3 ps
   Cells added, removed                  3,088, 377
   Cells resized, moved                  161, 85
   Nets routed again                     4,287
   ====================================  ==========================================

Sign-off and the changed top
============================

``make eco-frozen-except`` wrote the 462 removed or moved start cells into
the slice ECO configuration, and ``signoff run
signoff/cauca_slice_eco.toml -j 6 --record`` ended::

   SIGNOFF OPEN cauca_slice_eco (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

Setup misses by 209.97 ps at func SS on 505 of 10,158 endpoints
(``replay_job[19]_reg/QN`` to ``waiter_valid[36]_reg/D``), hold by
136.3 ps at SS and 132.4 ps at FF (77 endpoints at FF,
``line_poison[2]_reg/SI``), clock slew
reaches 430.0 ps at TT on ``line_poison[2]_reg/CLK`` (63 of 4,588 clock
pins over 60 ps), and 111 pins are over 320 ps of slew at SS (worst
``g_poison[0].u_gate.u_icg_copy1/SE`` at 532.8 ps), with one output over
its capacitance limit (``_25276_/Y``, 25.6 fF against 23.0 fF). Frozen,
equiv, lvs, drc, routing, ir, bench, gatesim and mutants pass.

``make eco-top-files`` reassembled the top: the changed abstract matches
the frozen one (87.48 x 138.78 um, 585 pins), and the top's timing on the
changed slice's views reads setup +32.3 ps and hold +0.7 ps.
``signoff run signoff/cauca_mshr_eco.toml -j 6 --record`` on it ended::

   SIGNOFF FAIL cauca_mshr_eco (not signed off): 27 passed; failed: lvs; open: routing, levels; not applicable: antenna, rebuilt, faults, record

LVS itself passes: the check failed on its pending row, written for the
short of the third run's top, because nothing failed under it any more
(``fail pending/*: nothing fails under the pending row
cauca_mshr_eco:lvs: remove the row``), and the row was removed. Routing
has 13 markers between spine nets and ``u_slice1``'s obstruction at its
north edge, where the changed abstract reaches past the frozen one (see
below), and levels is open on the changed slice's verdict. Setup reads
+41.49 ps and hold +0.75 ps, DRC passes on 134 of 667 windows.

``make eco-flat-timing`` misses setup by 205.5 ps at func SS (1,845
endpoints) and hold by 136.3 ps at SS and 132.4 ps at FF, all inside the
changed slice, with 2,320 slice port findings. ``make handoff`` now runs to
its end (3 minutes once the views exist) and writes both slices' views,
the changed slice's database and both tops' GDS.

Routing inside the frozen abstract
==================================

The changed slice's abstract reached 0.126 um past the frozen one on M6
(``net6004`` at y = 137.952 um against 137.837 um, ``_08708_`` at x =
87.340 um against 87.299 um), because the stage held only M2 to M4 inside
a box taken from the start's wire shapes, and M5 and M6 were only emptied
for global routing. Blocked on M5 from that box, the strips had overlapped
the enclosures of the start's V5 vias. The stage of ``87b5af6`` reads the
box from the frozen abstract's obstructions, which cover those
enclosures, and blocks M2 to M6 outside it. A trial of that stage (its
own build folder, 7 threads) routed its first round clean at the
router's iteration 18 (15,256, 2,982, 2,382, 425, 46, 8, 7, 7, 2, 2, 2, 2,
then 5, 2, 2 at iterations 15 to 17, and 0; the last markers were M5
spacing between a new net and the north strip), with every wire inside
the box (y up to 137.790 um, x up to 87.213 um)::

   ECO: Routed          round 1, 4287 nets, 0 violations
   ECO: Extracted       round 1, setup -161.9 ps (TNS -34680.9), hold -81.0 ps
   ECO: Repaired        round 1, setup 20.1 ps (TNS 0.0), hold 6.0 ps (in_place repair)
   ECO: Global overflow 41 units in 40 gcells (limit 400)

Its second round started the detailed route on 41 units of overflow and
ended at 4 violations after 24 passes (19,342, 3,572, 2,392, 726, 382,
222, 171, 84, 53, 51, 10, 10, then 7 to 4), so it was not kept and the
trial's result is its first round. All four are M5 spacing markers between
new nets on the top M5 track, whose edge lies at y = 137.771 um, and the
north strip, which starts at 137.837 um: the router takes the strip as wide
metal, whose spacing is more than the 0.066 um between them. A strip that
counts as a wire of the layer's width for spacing
(``dbObstruction::setEffectiveWidth``) was tried next: its first round
stayed at two such markers from iteration 25 to 38 and ended clean at 39,
so the router does not read that width, and the trial was stopped there.

``make eco-slice`` of ``87b5af6`` on 8 threads gave the same picture::

   ECO: Routed          round 1, 4287 nets, 0 violations
   ECO: Extracted       round 1, setup -166.4 ps (TNS -36690.2), hold -82.6 ps
   ECO: Repaired        round 1, setup 20.1 ps (TNS 0.0), hold 6.1 ps (in_place repair)
   ECO: Global overflow 54 units in 53 gcells (limit 400)
   ECO: Not routed      round 2, the detailed route left 6 violations after 24 passes
   ECO: Result          round 1, finished by eco_finish.tcl

Its first round routed clean at iteration 8 (14,993, 3,212, 2,458, 337,
77, 21, 11, 11, 0), and its second round stopped at six M5 spacing markers
at the north strip (19,509 to 57 in nine passes, then 6 for fifteen). The
final database reads setup -166.4 ps (TNS -36.87 ns) and hold -82.6 ps,
with 3,088 cells added, 377 removed, 161 resized, 85 moved and 4,287 nets
routed again, and every shape of its abstract lies inside the frozen one
(87.221 x 137.795 um against 87.299 x 137.837 um).

Its sign-off (``signoff run signoff/cauca_slice_eco.toml -j 6 --record``)
ended SIGNOFF OPEN with 26 checks passed, as before, on better figures
except electrical:

.. table:: Sign-off of the two results, changed slice

   ==============================  =====================  =====================
   Figure                          f2f9de5                87b5af6
   ==============================  =====================  =====================
   Setup at func SS                -209.97 ps, 505 ends   -166.39 ps, 489 ends
   Hold at FF                      -132.4 ps, 77 ends     -82.6 ps, 69 ends
   Hold at SS                      -136.3 ps              -81.9 ps
   Clock slew at TT (60 ps)        430.0 ps, 63 pins      285.5 ps, 62 pins
   Slews over 320 ps at SS         111 (worst 532.8 ps)   178 (worst 653.7 ps)
   Capacitance misses              1                      1
   Abstract box (um)               87.347 x 137.963       87.221 x 137.795
   ==============================  =====================  =====================

``make eco-flat-timing`` on it misses setup by 161.98 ps at func SS and
hold by 81.9 ps (SS) and 82.6 ps (FF), inside the changed slice, with
2,338 port findings. The top reassembled with it (``make eco-top-files``, abstract matching
in outline and 585 pins, setup +32.3 ps and hold +0.7 ps in the stage)
was signed off with ``--record``::

   SIGNOFF FAIL cauca_mshr_eco (not signed off): 28 passed; failed: routing; open: levels; not applicable: antenna, rebuilt, faults, record

Routing itself passes: its pending row, written for the 13 markers of the
result of ``f2f9de5``, no longer matched a failure, and was removed, and
``signoff run signoff/cauca_mshr_eco.toml --only routing`` then passed.
That top run had started while the slice's own run was still writing its
folder, so it counted the slices' power as zero (5.8 mW); its record was
not kept, and both runs were repeated with ``--record``, the top's after
the slice's folder was complete. The repeated top run ended::

   SIGNOFF OPEN cauca_mshr_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
LVS, DRC (134 of 667 windows), bench, gatesim and mutants pass, and levels
is open on the changed slice's verdict, so the reassembled top is open on
that item alone. Both scan flushes pass again (8 and 40 chains), and
``make handoff`` was run again on this result.

A second trial, of the stage of ``53c0bb7`` with the unrouted nets
listed, ended its second round's detailed route at 1 violation after 24
passes (an M3 spacing marker between ``VSS`` and ``eco__22328_``), so that
round was not kept either, and the nets without wires of the make run
were not listed.

Open
====

The second round, which repairs setup and hold in place, has not been kept
in any run: once it left nets without wires, and three times it ended at
one to six spacing markers, the last two at the north strip on M5, where
the router takes the strip as wide metal. A strip that leaves the top M5
track its spacing, or a second route of those nets alone, is the next
step. The first round's hold misses sit at poison flops behind gate-copy
leaves that the router takes round the north-west block.
