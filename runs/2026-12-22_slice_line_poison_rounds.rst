=========================================
Slice line poison ECO, later rounds
=========================================

The frozen slice and top were built again from the committed files on a new
machine (``make gds`` of each level on 8 threads), since the earlier build
folder was gone. Whole sign-off runs of both (``signoff run
signoff/cauca_slice.toml -j 4`` and ``signoff run signoff/cauca_mshr.toml
-j 6``) gave the recorded figures again, to the last digit::

   figures: ... cell_area_um2=3711.1 ... power_mw=41.967 period_ns=1 setup_slack_ns=0.005832 hold_slack_ns=0.006238 ...
   SIGNOFF PASS cauca_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=4290.3 ... power_mw=173.84 period_ns=1 setup_slack_ns=0.041493 hold_slack_ns=0.002759 ...
   SIGNOFF PASS cauca_mshr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

On this machine the slice flow took 29 min and the top flow 40 min from
its floorplan, the latter beside the ECO stage.

Fourth run of the ECO stage
===========================

The ECO stage of ``82f5d3b`` (repair margins, 24 um leaf span, the strips
outside the start's box blocked on M2 to M4, up to three rounds) was run on
that slice with ``make eco-slice-files`` on 8 threads. Its first round
routed clean::

   ECO: Gate copies     38 for 4 new gates after spreading
   ECO: Repaired timing setup 20.6 ps (TNS 0.0), hold 6.1 ps (new nets estimated)
   ECO: Global overflow 0 units in 0 gcells (limit 16)
   ECO: Global route    setup -172.4 ps (TNS -26626.4), hold -201.6 ps (every net estimated from its guides)
   ECO: Routed          round 1, 4287 nets, 0 violations
   ECO: Extracted       round 1, setup -204.7 ps (TNS -43107.4), hold -137.5 ps
   ECO: Repaired        round 1, setup 20.1 ps (TNS 0.0), hold 6.0 ps

The second round's global routing then stopped the stage::

   ECO: Global overflow 290 units in 274 gcells (limit 16)
   Error: eco_change.tcl, 1847 global routing left 290 units of overflow, over the limit of 16

Cause
=====

The second round routed only the nets that the first round's repair had
changed, 2,717 of them, and the global router takes the wires of every
other net as fixed, the first round's new wires among the poison flops
included. The overflow lay at x = 20 to 45 um and y = 110 to 135 um, around
the poison flops. The database that the stage wrote at the stop was routed
globally again in sessions of its own, with the stage's layer adjustments
and strips:

.. table:: Global routing of the second round's database

   ===================================================  ==================
   Trial                                                Overflow (units)
   ===================================================  ==================
   as in the stage, fresh session                       243
   the same again in the same session                   243
   without the M5 and M6 region adjustments             243
   every net that differs from the start released       40
   (4,636 nets, 1,921 of them with wires)
   and the 482 routed nets that cross the 39            40
   overflowing gcells released too
   ===================================================  ==================

With the first round's nets routed again together with the second's, the
overflow falls to 40 single units, one in each gcell among the poison
flops, where the repair's cells stand. Releasing the nets that cross those
gcells does not lower it, so it comes from pin access of the added cells
and not from the fixed wires around them.

Fix
===

Every round now routes every net that differs from the start, as the first
round does, and global routing may end with up to 64 units of overflow
(``ECO_OVERFLOW_LIMIT``), which the detailed router must then clear
(commit ``395540d``). That version runs in the release run, which builds
everything again from a clean checkout.

Fifth run, in the release run of ``9a42935``
============================================

The release run (``make signoff`` from a clean checkout of ``9a42935``) ran
the stage of ``395540d`` with up to three rounds. Its second round routed
clean::

   ECO: Routed          round 1, 4287 nets, 0 violations
   ECO: Extracted       round 1, setup -201.9 ps (TNS -42793.7), hold -141.7 ps
   ECO: Repaired        round 1, setup 20.1 ps (TNS 0.0), hold 6.0 ps
   ECO: Global overflow 45 units in 44 gcells (limit 64)
   ECO: Global route    setup -486.0 ps (TNS -35568.0), hold -93.9 ps (every net estimated from its guides)
   ECO: Routed          round 2, 4586 nets, 0 violations
   ECO: Extracted       round 2, setup -369.3 ps (TNS -68329.4), hold -75.6 ps
   ECO: Repaired        round 2, setup 20.3 ps (TNS 0.0), hold 6.2 ps
   ECO: Global overflow 354 units in 328 gcells (limit 64)

and the third round's global routing stopped the stage. The first round's
figures differ from the fourth run's (-204.7 ps and -137.5 ps) by a few ps
on the same inputs and thread count, so the stage does not repeat exactly
from the global route on.

The second round's routed database, timed on its extracted parasitics in a
session of its own, shows the same worst path as the third run's: the
enable of a copy of the poison clock gate ``g_poison[2]``, behind a
``NAND2x1`` whose input comes from a ``BUFx2`` driving 10 loads, and a
gating check at a copy that is clocked about 63 ps before the launching
flop::

     10   53.0  240.5  133.8  894.7 v eco__28174_/Y (BUFx2_ASAP7_75t_L)
      5    9.7  314.0  485.6 1380.3 ^ eco__44835_/Y (NAND2x1_ASAP7_75t_L)
      4   12.0   50.7   62.9 1443.1 ^ wire6435/Y (BUFx4f_ASAP7_75t_L)
                 56.1    9.1 1452.3 ^ u_fill_engine.g_poison[2].u_gate.u_icg_copy7/ENA (ICGx4_ASAP7_75t_L)
                      167.2 1167.2   clock network delay (propagated)
                            -369.3   slack (VIOLATED)

Hold misses on scan paths into the poison flops, whose clock passes the
gate copies and arrives 111 ps after the launching flop's at FF::

                 27.0    0.4  174.0 v line_poison[101]_reg/SI (SDFHx1_ASAP7_75t_L)
                      245.2  245.2   clock network delay (propagated)

Each repair fixes these on the wires of its round, and the next round,
which routes every changed net again, gives other wires. The cause lies in
the placement of the patch: 2,657 new cells, of which the spreading placer
leaves 3 in the room beside the banks, so that each gate's copies and their
enable logic spread over the slice. The stage keeps two rounds
(``d63e8cf``).

Sixth run, in the release run of ``d63e8cf``
============================================

The second release run ran the stage of ``d63e8cf`` on the same frozen
slice. Its global route before detailed routing read the fifth run's
figures to the digit, but the first round's detailed route came out
different, and the second round's global routing stopped the stage::

   ECO: Routed          round 1, 4287 nets, 0 violations
   ECO: Extracted       round 1, setup -192.7 ps (TNS -41386.7), hold -143.2 ps
   ECO: Repaired        round 1, setup 20.1 ps (TNS 0.0), hold 6.1 ps
   ECO: Global overflow 161 units in 152 gcells (limit 64)

Over the three runs of this stage version the second round's global
routing left 290, 45 and 161 units of overflow after a repair that read
+20.1 ps on every run, so the limit decides whether the stage completes,
and the detailed router does not repeat its result exactly at a fixed
thread count.

.. table:: ECO stage runs of this record

   ================================  ==================  ==================  ==================
   Figure                            Fourth run          Fifth run           Sixth run
   ================================  ==================  ==================  ==================
   Stage commit                      ``82f5d3b``         ``395540d``         ``d63e8cf``
   Rounds allowed                    3                   3                   2
   Second round routes               its own repair      every changed net   every changed net
   Global route estimate             -172.4, -201.6 ps   -172.4, -201.7 ps   -172.4, -201.7 ps
   Extracted, round 1                -204.7, -137.5 ps   -201.9, -141.7 ps   -192.7, -143.2 ps
   Repaired, round 1                 +20.1, +6.0 ps      +20.1, +6.0 ps      +20.1, +6.1 ps
   Global overflow, round 2          290 in 274 gcells   45 in 44 gcells     161 in 152 gcells
   Extracted, round 2                not run             -369.3, -75.6 ps    not run
   Global overflow, round 3          not run             354 in 328 gcells   not run
   Result                            stopped             stopped             stopped
   ================================  ==================  ==================  ==================

Timing is setup at SS and hold at FF.

Trial with a higher overflow limit
==================================

The stage of ``d63e8cf`` was run once more on the same frozen slice with
``ECO_OVERFLOW_LIMIT=400`` in the environment, to see whether the detailed
router clears the second round's overflow::

   ECO: Global route    setup -171.8 ps (TNS -26508.0), hold -201.5 ps (every net estimated from its guides)
   ECO: Routed          round 1, 4287 nets, 0 violations
   ECO: Extracted       round 1, setup -215.1 ps (TNS -45255.8), hold -135.1 ps
   ECO: Repaired        round 1, setup 20.2 ps (TNS 0.0), hold 6.0 ps
   ECO: Global overflow 101 units in 101 gcells (limit 400)
   ECO: Global route    setup -228.1 ps (TNS -10891.7), hold -69.0 ps (every net estimated from its guides)
   ECO: Routed          round 2, 4590 nets, 0 violations
   ECO: Extracted       round 2, setup -329.6 ps (TNS -47297.7), hold -67.3 ps

The detailed router ended the second round with no violation after 14
passes (18,875 violations in the first), but the stage then stopped::

   Error: eco_change.tcl, 1837 unrouted nets after the ECO

so some nets were left without wires, which was not looked into further.
The global route estimate differs again from the other runs' on the same
inputs. The limit stays at 64. Whether the fifth run's second round, at
45 units, had left nets without wires was not checked, since that run went
on to a third round.

No run of this record gave a final database, so the changed slice's sign-off, the reassembled top and flat
timing with the changed slice were not run again: the figures of the third
run (record "Slice line poison ECO, routing") remain the latest ones.
