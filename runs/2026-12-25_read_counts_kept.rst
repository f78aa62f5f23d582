=====================================
Read counts kept in the late change
=====================================

The changed slice of the ECO stage and fix passes run at ``9b8be38`` missed
setup by 233.67 ps at func SS (run record "Slice views with their
extraction, top built again"). This record gives the cause found on its
worst path, the change of the ECO stage that keeps the frozen cone there,
the fix stage's route in a fresh session, and the late change laid out
again with both.

Cause of the worst path
=======================

The worst path ran from ``replay_entry[3]_reg`` to
``u_miss_table.slot_count[13]_reg``, through 20 cells of the patched
netlist (prefix ``eco_``). Two of its nets carried 350 ps:

.. table:: Worst path of the sign-off run on ``9b8be38``, two nets

   ==========================  ==============  ========  ========  ===========  ================================
   Driver                      Routed length   Wire      Slew      Next stage   Driver and loads (um)
   ==========================  ==============  ========  ========  ===========  ================================
   ``eco__28825_`` (OR3x2)     243.7 um        47.6 fF   204 ps    231 ps       (62.3, 89.6) to (62.3, 50.0)
   ``eco__29086_`` (BUFx2)     171.4 um        33.7 fF   143 ps    116 ps       (64.3, 50.2) to 8 loads at
                                                                                y 50.8 to 99.4
   ==========================  ==============  ========  ========  ===========  ================================

The first is a two-pin net whose pins lie 39.7 um apart, routed down to
the die's south edge and back (M3 73.0 um, M5 58.2 um, M6 65.4 um). The
cone lay in the channel at x 62 to 69 um between two bank columns, 40 to
80 um from the read-count registers.

The frozen slice meets setup at the read counts by 39 ps. Their next state
changes in the patched RTL through ``read_done`` alone: a slot's count falls
with a line whose lane entry carries the count flag (the frozen
``lane_first`` bit, renamed ``lane_counted``) where it fell with a line
without ``rsp_err``. The abort terms that also changed are held at 0 by the
tied registers. But every net behind ``rsp_err`` then has another
simulation word than its frozen twin, so the stage built the whole cone
again, with its replay and push terms, from the patched netlist: 28
endpoints of the 314 changed ones, and most of the 523 frozen cells that
the stage removed as dead logic.

Frozen cone kept
================

``f5b5165`` lists such a leaf in ``eco/rewires.tcl``: in the cones of
``u_miss_table.slot_count[*]_reg/D``, ``rsp_err_reg/QN`` is replaced by
the complement of ``u_response.lane_first_reg/QN``. The loads found in the
frozen netlist, through the inverter ``_32612_`` with its polarity, are
``_38035_/A`` (to a new inverter ``eco_rewire_inv_0``) and ``_38065_/A``
(to the pin itself); the routed database had the same loads behind the
same drivers. With ``ECO_STOP=cones`` on the slice of ``ebf90e3``:

.. table:: The stage's patch with and without the rewired leaf

   ============================  ===========  ===========
   Figure                        ``9b8be38``  ``f5b5165``
   ============================  ===========  ===========
   Changed endpoints             314          286
   Cells built                   2,417        1,959
   Nets reused                   748          317
   Nets through a new inverter   193          56
   Dead cells removed            523          141
   ============================  ===========  ===========

Two planted faults were run with ``ECO_STOP=compare``. With the endpoints
narrowed to ``slot_count[1*]``, the stage stopped: ``rewire: _38035_
reaches listed endpoints and 6 others``. With the complement left out, the
comparison found all 28 read-count endpoints changed (314 in all), and the
stage would have built their cone as before. Sign-off's equivalence check
of the result decides in the end.

Legalization after the spread
=============================

The first stage run with the rewired leaf (``f5b5165``, 6 threads) stopped
in its first legalization with DPL-0036: four poison flops
(``line_poison[222]``, ``[31]``, ``[95]`` and ``[30]``) spread into the
north-west block found no free site within the legalizer's default reach
of 500 sites and 100 rows, since that block keeps the 382 frozen cells
that the stage swept before. A trial from the same spread with
``-max_displacement {2000 400}`` legalized it, moving 39 new cells by over
10 um (the furthest, ``line_poison[91]_reg``, by 56.5 um) and the
placement's wire length by 0.2%. ``8486bbe`` runs a legalization that
stops so once more with that reach.

Fix passes routed again in a fresh session
==========================================

The third fix pass of ``9b8be38`` stopped in detailed route with DRT-1231
at ``u_waiter_store.g_waiter[58].entry[0]_reg/SE`` and lost its round, and
its handler could not read the session's log (``::eco_log``). ``8486bbe``
gives the fix passes the ECO stage's fresh-session route. As a trial, the
third pass of ``8486bbe`` was run alone, outside the build folder, on a copy
of the second pass's result of ``9b8be38``: it stopped at the same pin, the
fresh session (``ECO_FIX_TRY=2``) destroyed the wires of the 5 nets on that
flop and routed clean, and the round was kept:

.. table:: Third fix pass on the result of ``9b8be38``, with the fresh-session route

   ==================================  =============  ===========  ==========
   State                               Setup (ps)     Hold (ps)    Findings
   ==================================  =============  ===========  ==========
   Start (second pass's result)        -233.7         -27.8        125
   After slew and setup repair         +2.1 (est.)    -28.8        26
   Guides, first session               -211.5         -174.9       -
   Guides, fresh session               -133.8         -47.2        -
   Extracted                           -228.1         -24.9        57
   After threshold-voltage swaps       -211.5         -24.9        58
   ==================================  =============  ===========  ==========

"Findings" counts the slew and capacitance findings of the resizer's check
at SS and FF.

Late change laid out again
==========================

``make eco-slice`` at ``8486bbe`` (stage on 6 threads) stopped the first
round's detailed route with DRT-1231 at the same pin, and the fresh
session routed clean, from 195 units of global overflow in 182 gcells
(21,407 markers after the first pass, 10 after the sixth):

.. table:: ECO stage, first round

   ===============================  =====================  =====================
   State                            ``9b8be38``            ``8486bbe``
   ===============================  =====================  =====================
   Placed new cells                 3,032                  2,429
   Global overflow                  5 units                195 units
   Guides (setup, TNS)              -666.6 ps, -71,428.6   -788.5 ps, -36,314.7
   Extracted (setup, TNS, hold)     -567.2, -103,967.2,    -466.5, -66,570.8,
                                    -77.0 ps               -28.0 ps
   After swaps                      -481.9, -43,360.7,     -365.9, -14,080.5,
                                    -85.9 ps               -31.2 ps
   ===============================  =====================  =====================

On the guides the worst path ended at ``u_chain_walker.loading_reg``,
whose patched cone has an ``AOI22x1`` driving 104 fF at 1,067 ps of slew;
then came the new poison gates' enables (-247 to -516 ps), the poison
flops (-146 ps), the waiter valid bits (-139 ps), the read counts (-113 ps,
the frozen cone with every net estimated from its guides) and the entry
heads (-105 ps).

The first fix pass, with its global route's overflow limit of 128, stopped
at the same 195 units and kept nothing; ``dc6f151`` gives it the stage's
limit of 256, and the fix stage was run again:

.. table:: Fix passes of ``dc6f151`` on the stage of ``8486bbe`` (8 threads)

   ======  ===========================  =================  ================  ============  ==========
   Pass    Repair                       Estimated setup    Extracted setup   After swaps   Hold (ps)
                                        (ps)               (ps)              (ps)
   ======  ===========================  =================  ================  ============  ==========
   start   -                            -                  -                 -365.9        -31.2
   1       3 clock sources, hold        -307.9             -316.7            -316.7        +1.9
   2       slew, hold                   -132.0             -354.5            -301.5        +6.2
   3       slew, setup, hold            +2.1               -272.8            -259.5        +6.2
   ======  ===========================  =================  ================  ============  ==========

Every pass was kept; none stopped with DRT-1231, and the global routes of
passes 2 and 3 left 2 units of overflow. TNS went from -14,080.5 ps to
-335.6 ps and the resizer's slew and capacitance findings from 88 to 34.
The change list: 3,618 cells added, 166 removed, 2,453 resized (2,341 of
them threshold voltage only), 156 moved, 5,142 nets changed (threshold-
voltage swaps aside); ``make eco-frozen-except`` lists 322 removed or
moved start cells, against 664 before.

Sign-off of that result
=======================

``signoff run signoff/cauca_slice_eco.toml -j 6 --record`` on that
result::

   SIGNOFF FAIL cauca_slice_eco (not signed off): 27 passed; failed: slack, electrical

.. table:: Changed slice, sign-off runs on ``9b8be38`` and ``dc6f151``

   ====================  ==============================  ==============================
   Check                 ``9b8be38``                     ``dc6f151``
   ====================  ==============================  ==============================
   setup, func SS        -233.67 ps, 273 endpoints       -259.53 ps, 12 endpoints
                                                         (-335.6 ps in all)
   setup, func TT        -                               -6.56 ps, 1 endpoint
   hold, FF              -27.78 ps                       +6.21 ps
   clocks                161.84 ps of clock slew at TT   pass
   slews at SS           124                             33
   capacitance           1 (36.4 fF)                     1 (32.7 fF)
   equiv, frozen, LVS,   pass                            pass
   DRC, routing, IR
   power                 -                               44.69 mW
   ====================  ==============================  ==============================

The worst endpoint is ``u_chain_walker.loading_reg/D`` from
``replay_entry[3]_reg``, 259.53 ps; the other eleven miss by 13.0 ps at
most (``line_poison[157]``, ``[220]`` and ``[91]`` from the fill
engine's beat register, four ``u_waiter_store.waiter_valid`` bits from
``replay_entry[0]_reg``, three enables of poison gate copies and one of a
miss table entry's gate). The equivalence check proves the changed slice
against the patched netlist with the read counts' rewired cone. The worst
slews are at the enables of the frozen gate ``u_fill_engine.g_valid[1]``
and its copy (679 ps at SS). ``make eco-scan-shift-cauca_slice`` flushed
8 of 8 chains in 2,772 cycles. ``make eco-top`` reassembled the top with
that slice (setup +31.5 ps, hold +6.0 ps on its views), and ``signoff run
signoff/cauca_mshr_eco.toml -j 8 --record`` ended ``SIGNOFF FAIL
cauca_mshr_eco (not signed off): 29 passed; failed: levels`` (setup
+31.49 ps, hold +2.94 ps, 185.93 mW). ``make eco-flat-timing`` missed setup
only at the slices' own endpoints (-255.10 ps at func SS on 44 endpoints,
eleven in each slice), met hold (+2.94 ps at FF, +3.35 ps at SS) and left
909 port findings, and ``make eco-scan-shift-cauca_mshr`` flushed 40 of 40
chains in 3,012 cycles.

Surplus leaves
==============

``loading_reg`` is changed only by its support: its patched cone reads
leaves (``beat_valid``, ``commit_entry`` and more) that the frozen one
does not, with equal words. In the RTL its next state reads
``commit_entry`` only through the bypass terms, which ``held`` and
``loading`` exclude whenever ``read`` can set it, and the frozen netlist
dropped them. The stage counted such an endpoint as changed and built the
cone that missed by 259.53 ps again. ``ef1ed22`` flips each surplus leaf's
word in the patched cone, as the frozen cone's masked leaves are flipped,
and counts the endpoint as changed only where its word follows
(``ECO_REDUNDANT_LEAVES=0`` restores the old rule). With ``ECO_STOP=cones``
it checked 417 surplus leaves on two endpoints (``loading_reg`` and
``u_install.state[1]_reg``), changed neither, and left 284 changed
endpoints with 1,408 cells built.

The stage and the three fix passes of this flow were run on 6 and 8
threads in a folder of their own outside the build folder, with the
inputs, sessions and fresh-session retries of make's recipes, while the
result above was signed off. The databases were then put into
``build/cauca_slice_eco``, with the stage stamp written by make's stamp
rule and dated to the stage's start, the finishing session
(``flow/eco_finish.tcl``) was run with make's settings, and ``make
eco-slice`` wrote the GDS and views from its result. A later ``make
eco-slice`` runs the stage again, whose routes may differ from run to run
from the first detailed-route pass on (``mk/eco.mk``).

.. table:: ECO stage and fix passes of ``ef1ed22``

   ==============================  ========================  ==========  ==========
   State                           Setup (ps, TNS)           Hold (ps)   Findings
   ==============================  ========================  ==========  ==========
   Stage, placed new cells         1,854                     -           -
   Stage, guides (0 overflow)      -908.2, -231,473.7        -94.7       -
   Stage, extracted                -794.0, -226,784.2        -90.2       -
   Stage, after swaps              -678.8, -163,673.1        -108.7      158
   Fix pass 1 (3 clock sources,    -645.2, -155,649.6        -11.4       152
   1 leaf split, hold)
   Fix pass 2 (slew, hold)         -643.3, -146,701.3        +6.1        34
   Fix pass 3 (slew, setup, hold)  -102.8, -748.7            +6.2        15
   ==============================  ========================  ==========  ==========

The stage routed clean in one session (no DRT-1231) in 35 minutes, and
the fix passes took 60 minutes. Its worst paths after the stage ran
through frozen nets in the channel at x 62 to 69 um that the new logic's
routes had pushed round: ``net4291`` (``place4291``, nine loads at x 64 to
65 um, y 60 to 107 um, the same loads as in the frozen slice) carried
99 fF and 748 ps of wire delay into ``u_waiter_store.waiter_valid``. The
third pass's setup repair, whose result was not examined net by net, read
+11.3 ps on its estimates and -106.7 ps once routed and extracted, where
that of ``dc6f151`` read +2.1 ps and -272.8 ps. The change list: 2,927 cells added, 160 removed, 1,539
resized (1,454 of them threshold voltage only), 70 moved, 3,943 nets
changed (threshold-voltage swaps aside); ``make eco-frozen-except`` lists
230 removed or moved start cells.

Sign-off of the result of ``ef1ed22``
=====================================

``signoff run signoff/cauca_slice_eco.toml -j 6 --record``::

   SIGNOFF FAIL cauca_slice_eco (not signed off): 26 passed; failed: slack, clocks, electrical

.. table:: Changed slice, sign-off runs on ``dc6f151`` and ``ef1ed22``

   ====================  ==============================  ==============================
   Check                 ``dc6f151``                     ``ef1ed22``
   ====================  ==============================  ==============================
   setup, func SS        -259.53 ps, 12 endpoints        -102.75 ps, 11 endpoints
                         (-335.6 ps in all)              (-748.7 ps in all)
   setup, func TT        -6.56 ps, 1 endpoint            pass
   hold, FF              +6.21 ps                        +6.25 ps
   clocks                pass                            256.68 ps of clock slew at TT
                                                         at ``line_poison[128]_reg``
   slews at SS           33                              15 (worst 589 ps at
                                                         ``eco__28129_/B2``)
   capacitance           1 (32.7 fF)                     pass
   equiv, frozen, LVS,   pass                            pass
   DRC, routing, IR
   power                 44.69 mW                        44.62 mW
   ====================  ==============================  ==============================

All 11 setup misses are enables of the copies of the new poison gate
``u_fill_engine.g_poison[3]``, from ``fill_active_reg``: the enable runs
through ``wire7409`` (a ``BUFx10`` driving 53.6 fF) into ``eco__44594_``
(``NAND2x2``, 252 ps) and a tree of five buffers that reaches copies
across the slice, against a gate clock that arrives 59 ps before that of
``fill_active_reg`` (clock-gating check). The clock slew is at one poison
flop: the fix passes split one leaf (of ``g_poison[0]``, in the first
pass) and found no other new gate's leaf at 60 ps of slew at SS before
their routes. Equivalence against
the patched netlist passes with both frozen cones kept.
``make eco-scan-shift-cauca_slice`` flushed 8 of 8 chains in 3,036
cycles.

``make eco-top`` reassembled the top with that slice (setup +31.5 ps, hold
+6.0 ps on its views). ``signoff run signoff/cauca_mshr_eco.toml -j 8
--record``::

   SIGNOFF FAIL cauca_mshr_eco (not signed off): 29 passed; failed: levels

with setup +31.49 ps, hold +2.94 ps and 185.64 mW; ``levels`` fails
because the changed slice's own run fails. ``make eco-flat-timing`` misses
setup only at the slices' own endpoints, the same 11 poison gate enables in
each (-98.45 ps at func SS on 44 endpoints), meets hold in every session
(+1.93 ps at FF, +3.35 ps at SS) and leaves 881 slice port findings over
budget, and ``make eco-scan-shift-cauca_mshr`` flushes 40 of 40 chains in
3,068 cycles.

.. figure:: ../doc/images/cauca_slice_eco_cones_kept.png

   The changed slice of ``ef1ed22``: routed signal wires by layer (M2 to
   M6) over the macros, drawn from ``build/cauca_slice_eco/6_final.odb``
   by ``BUILD_DIR=build/cauca_slice_eco IMAGE_WIDTH=300
   IMAGE_FILE=doc/images/cauca_slice_eco_cones_kept.png openroad -no_init
   -exit flow/top_image.tcl`` (a generated file; its generator is that
   script).

Open
====

- The changed slice misses setup at one poison gate's enables
  (-102.75 ps), clock slew at one poison flop and 15 slew limits. The
  enable of each new poison gate reaches its copies across the slice from
  one net; a copy of the enable logic near each group of copies, or a fix
  pass on the enables alone, is the next step, not yet tried.
- The stage's result depends on where the spread puts the new logic in the
  channel between the bank columns: kept frozen cones took 551 built cells
  off the patch but pushed frozen nets there round the new logic
  (``net4291``, 99 fF), which only the third fix pass's setup repair
  mended.
- The result of ``ef1ed22`` was computed outside make and installed in the
  build folder; a ``make eco-slice`` from a clean build runs the same
  sessions, and the stage's detailed route may differ from run to run.
