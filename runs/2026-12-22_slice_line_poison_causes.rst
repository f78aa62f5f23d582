==============================================
Slice line poison ECO, causes of the misses
==============================================

The ECO stage's later version stopped again in the release run of
``5099de6`` (seventh run, ``make signoff`` from a clean checkout, 8
threads), at the second round's global routing::

   ECO: Global route    setup -172.4 ps (TNS -26608.2), hold -201.6 ps (every net estimated from its guides)
   ECO: Routed          round 1, 4287 nets, 0 violations
   ECO: Extracted       round 1, setup -209.8 ps (TNS -43956.4), hold -144.8 ps
   ECO: Repaired        round 1, setup 20.3 ps (TNS 0.0), hold 6.0 ps
   ECO: Global overflow 169 units in 154 gcells (limit 64)
   Error: eco_change.tcl, 1837 global routing left 169 units of overflow, over the limit of 64

This record reads the databases of the earlier runs to find where the
first round's -200 ps come from, since every later round repairs on them.
Each analysis below ran in an OpenROAD session of its own on the saved
databases, with the stage's layer adjustments and strips.

Where the new cells stand
=========================

The repaired database of the trial with the overflow limit at 400 (record
"Slice line poison ECO, later rounds"), placed as in every run of this
version, was divided into the slice's regions: the strip west of the
banks, the block north-west of them (x = 20.2 to 44.9 um, y = 93.5 to
129.5 um), the band above the top bank row, and the two channels between
the bank columns.

.. table:: Cell area by region, um2

   ==========================  ========  ======  ===================
   Region                      Frozen    New     Density, about
   ==========================  ========  ======  ===================
   west strip                  1,993.5   15.4    72%
   north-west block            620.6     179.2   84%
   top band                    274.4     71.2    55%
   channel x = 36.9 to 44.9    322.6     14.1    33%
   channel x = 61.6 to 69.7    500.4     41.9    53%
   ==========================  ========  ======  ===================

The spreading placer (target density 0.8) puts more than half of the
patch's 328 um2 into the north-west block, next to the fill engine and
the response logic that the patch reads, and raises it from 65% to about
84%. The room beside the banks (the channel x = 36.9 to 44.9 um between
the bank columns) takes 3 cells.

What the fresh guides cost
==========================

Global routing of that database read setup -176.4 ps and hold -93.8 ps
with every net estimated from its guides (overflow 6 units). The worst
setup paths end at poison flops behind the frozen net ``net6023``, which
the patch loads with three more pins: 5 pins within 37 um of half
perimeter, whose guides run west round bank 0 down to x = 2.9 um and back
(56.2 fF of wire)::

      4   58.7  147.4   55.0  766.0 ^ wire6033/Y (BUFx4f_ASAP7_75t_L)
      3    5.3  198.8  354.3 1120.4 v eco_inv__16935_/Y (INVx1_ASAP7_75t_L)
                            -176.4   slack (VIOLATED)

The worst hold paths end at scan inputs of poison flops, whose clock
arrives 183.1 ps after the edge at FF against 70.8 ps at the launching
flop. The copy ``g_poison[0].u_gate.u_icg_copy1`` drives 5 pins within
20.3 um of half perimeter over 310 um of guides (41.3 fF, 273.9 ps of
slew at the flop); the 34 clock nets of the new gates and their copies
span 15 to 64 um of half perimeter on 44 to 310 um of guides.

The same run's second-round routed database was compared with the start,
net by net, for the 25,163 nets whose pins did not change: 23,184 kept
their wire length, 1,979 changed, and 76 grew by more than 20%, such as
``net4208``, which went from 74.6 um to 211.5 um. That net drives the
``waiter_valid`` paths that led the fourth run's first round at
-204.7 ps. The 61 changed clock nets grew by a few percent at most (9,306
to 9,340 um in all).

The stage's sessions now report both estimates after global routing: every
net on its guides, and only the nets that differ from the start on their
guides with every other net on the start's extracted parasitics. On the
same placement::

   ECO: Global route    setup -172.4 ps (TNS -26624.9), hold -201.7 ps (every net estimated from its guides)
   ECO: Global route    setup 24.6 ps (TNS 0.0), hold -8.5 ps (changed nets estimated from their guides)

So the patch's own nets meet timing on their guides, and the first
round's -200 ps come from frozen nets whose fresh guides, and then wires,
detour round the cells that the patch added to the north-west block. The
first round's extraction (-192.7 to -215.1 ps over four runs) follows the
estimate with every net on its guides (-171.8 to -172.4 ps). The repair
on the extracted wires then adds more cells in the same block, and the
next global route overflows there.

Trials
======

Each trial ran the stage on the same inputs up to its global routing
(``ECO_STOP=global_route``), in build folders of their own.

.. table:: Placement and repair trials

   ==========================================  ===========================================================
   Trial                                       Result
   ==========================================  ===========================================================
   spread at target density 0.75               legalization stopped (DPL-0036 on ``line_poison[37]_reg``)
   spread at target density 0.7                the placer diverged on both settings (GPL-0305), the new
                                               cells stayed at their starting places (979 in the room,
                                               flops in rows), and global routing left 24,068 units of
                                               overflow in 9,081 gcells
   spread at 0.8 with a placement blockage     the placer diverged on both settings (GPL-0305), and
   over the north-west block (x = 20.2 to      legalization of the starting places then failed with the
   44.9 um, y = 93.5 to 129.5 um)              blockage in place (DPL-0033)
   spread with ``-routability_driven``         the same placement as without it, to the digit of the
                                               repaired timing (+20.6 ps, +6.1 ps); stopped in its first
                                               detailed route
   repair on the guides, changed nets on       repair_design stopped: "RSZ-0074 Failed to build tree from
   their guides, others on the start's SPEF    global routes for pin 'place3112/Y' and net 'net3112' at
                                               grid (5415, 137085): found route to 2 pins, expected 7"
   repair on the guides, every net on its      the same stop on the same net
   guides
   both again, guided without the strips       the same stop on the same net (every net on its guides
                                               read -243.4 ps and -66.4 ps without the strips)
   every net on its guides, without the        50 frozen nets stopped it one after another ("found route
   strips, each net that stops the resizer     to 1 pins, expected 4" and the like, ``_08322_`` to
   kept as it is and the repair run again      ``net3270``), and the trial gave up at the limit of 50
   spread at 0.8, then new cells moved by      1,685 (0.75) and 2,014 (0.70) of the new cells moved, 504
   the stage out of every 5.4 um bin whose     and 881 of them into the room beside the banks; repair on
   cells exceed 75% (or 70%) of its free       placement estimates ended at -64.0 ps (-254.6 ps), and
   area, to the nearest bin with room          global routing left 7,561 units of overflow in 4,630
                                               gcells (18,816 in 8,230)
   ==========================================  ===========================================================

The repair on the guides and the density cap were tried from a working copy of the stage and is
not kept in it. The stage keeps the report of both estimates, the trial
settings ``ECO_SPREAD_DENSITY`` and ``ECO_SPREAD_ARGS``, and a fix found by
the trial at 0.7: when the spread fails, the stage puts the new cells back
at their legal places, and it stopped there (ODB-0359) on a cover cell,
which it now leaves where it is.

Conclusion
==========

The stage meets timing on its own nets and misses on the frozen nets that
its placement crowds. The spreading placer diverges as soon as it has less
room than at a target density of 0.8 over the whole slice, and the
resizer cannot read the guides of about 50 frozen nets, so a repair of the
crowded frozen nets before the detailed route was not reached with the
tools as they are. Where the stage moves the patch out of the crowded
bins itself, the cells land in the channels between the bank columns and
in the room, which carry the banks' pin wiring, and global routing
overflows there by thousands of units. The slice as frozen (62% of the
core less macros in frozen cells, 68% with the patch) has no region with
both cell room and routing room for the patch's 328 um2 beside the logic
that it reads; the spread of the committed stage is the best placement
that these trials found. No
run of this record gave a final database, so the changed slice's latest
sign-off figures stay those of the third run (record "Slice line poison
ECO, routing").
