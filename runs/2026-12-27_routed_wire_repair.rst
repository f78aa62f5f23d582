==========================================
Late change, repair on the routed wires
==========================================

The changed slice of the ECO stage of ``66f7160`` and the four fix passes
of ``91a2bfc`` failed sign-off's electrical check (19 slews over 320 ps,
worst 481.0 ps at SS) and its clocks check (175.04 ps at TT at
``line_poison[128]_reg/CLK``), so neither level of the late change was
signed off (run record "Repeatable late change"). This record gives the
causes of both, the fifth fix pass that answers them, and the late
change laid out, reassembled and signed off again.

Causes
======

All figures in this section come from sessions on the fourth pass's kept
result (``build/cauca_slice_eco/eco_fix4_routed.odb`` with its extraction
``eco_fix4_round1.spef``, SS and FF loaded as in the fix passes), run in
a scratch folder outside the repository.

Slew repair
-----------

``repair_design -slew_margin 40 -cap_margin 40 -verbose`` in that session,
with the fix passes' settings, reported ``Found 19 slew violations``,
counted 19 nets repaired, and resized no cell and added no buffer; the
four nets' worst slews were the same afterwards. The resizer builds each
net's buffer tree from a Steiner tree of its placed pins, and on that
tree these nets meet the limit: with every net estimated from placement,
the first load of ``net7783`` read 56.7 ps at SS and of ``net6810``
56.6 ps, against 481.5 ps and 419.6 ps on the extracted wires. The routed
wires are the difference:

.. table:: The four nets on the fourth pass's routed wires

   ===========  =====  ==========  ==========  ====  ==================================
   Net          Loads  Half        Routed      Vias  Routed by layer (um)
                       perimeter
   ===========  =====  ==========  ==========  ====  ==================================
   ``net7783``  9      97.0 um     273.9 um    240   M2 35.2, M3 64.4, M4 54.5,
                                                     M5 61.5, M6 58.2
   ``net6899``  21     143.3 um    340.3 um    360   M2 42.8, M3 107.0, M4 59.5,
                                                     M5 60.6, M6 70.5
   ``net6810``  12     51.9 um     264.4 um    205   M2 17.5, M3 59.5, M4 55.2,
                                                     M5 56.3, M6 75.9
   ``net6795``  12     47.6 um     224.3 um    188   M2 11.8, M3 58.1, M4 51.5,
                                                     M5 33.7, M6 69.2
   ===========  =====  ==========  ==========  ====  ==================================

``net6810`` and ``net6795`` each drive twelve loads of the patched logic
within about 13 by 17 um west of the bank column (x 31 to 47 um, y 85 to
102 um), from repair buffers in the channel east of it (``wire6816`` at
62.3, 106.7 um and ``load_slew6801`` at 63.9, 87.2 um), so each crosses
the bank column; ``net7783`` and ``net6899`` are scan enables of new
gate copies spread over the north half of the slice. The placement
density by 5 um bins of that result is 80 to 98% north of the west bank
column (x 0 to 45 um, y 95 to 130 um), where the patched logic lies, and
52 to 68% in the east channel; the west channel is a soft placement
blockage.

One-flop clock leaf
-------------------

The leaf of ``u_fill_engine.g_poison[2].u_gate.u_icg_copy1`` (ICGx4 at
62.26, 69.12 um, in the channel between the banks ``g_bank[1].u_high``
and ``g_bank[3].u_high``) has one flop, ``line_poison[128]_reg`` at
59.18, 86.67 um, in the one-row gap above ``g_bank[1].u_high``: a half
perimeter of 20.6 um. Its routed wire is 166.2 um long (M2 1.2, M3 32.7,
M4 49.9, M5 39.3, M6 43.0 um, 64 vias): from the gate east over
``g_bank[3].u_high`` on M6 to the slice's east edge, down on M5 to the
gap between the bank rows at y 43.9 um, west on M4 to the west channel,
up on M3 to y 80.6 um and east over ``g_bank[1].u_high`` on M6 to the
flop. The flop read 197.5 ps at SS on it. The leaf split of the fix
passes halves leaves of two flops or more and has nothing to halve here.

The global routes of these passes report no overflow. Why the global
router took both ways round was not examined further; the clock leaf may
use M4 to M6 only (the clock layers), and its direct way runs up the
channel beside the east bank's pins.

Fifth fix pass
==============

The fifth pass (``ECO_FIX_WIRES``, on from pass 5) keeps the passes'
round and adds two steps that read the extracted wires (implementation
chapter, section 8.4):

- each signal net with a sink over its slew limit has its loads halved by
  place along the longer side, until a group spans at most 20 um of half
  perimeter and holds at most 8 loads, and each group with a sink over
  the limit gets a BUFx4f at its centre (``wire_groupN``, output net
  ``wire_groupN_y``), fed from the net;
- a new gate copy whose leaf reaches 60 ps at SS and clocks one flop
  moves onto that flop's place, and legalization then gives it the
  nearest free site.

A first version named each buffer's output net as the buffer itself;
sign-off's netlist reader (Yosys) refused the written netlist ("Cannot
add cell ``\wire_group1`` because a signal with the same name was
already created"), so the net now takes the suffix ``_y``.

Trial on the fourth pass's result
---------------------------------

The pass was run once by hand on the fourth pass's kept result in a
scratch folder (8 threads, the first naming):

.. table:: Fifth pass on the fourth pass's result, by hand

   ====================================  ==========================================
   Step                                  Result (SS for setup and slews, FF for hold)
   ====================================  ==========================================
   Start                                 setup +8.5 ps, hold +6.2 ps, 19 findings
   One-flop leaf                         ``g_poison[2].u_gate.u_icg_copy1`` (197.5 ps)
                                         moved onto ``line_poison[128]_reg``; its
                                         nets lose their wires, ``net6899`` among
                                         them: 16 findings on the estimates
   Groups                                six buffers: ``net6795`` two groups (3 and
                                         6 loads), ``net6810`` one (6 of 12),
                                         ``net7783`` three (2, 1 and 1 of 9)
   Route                                 0 overflow, 13 changed nets, 0 violations
   Extracted, kept                       setup +7.5 ps, hold +4.9 ps, 0 findings
   ====================================  ==========================================

"Findings" counts the resizer's slew and capacitance findings at SS and
FF. The result was finished (``flow/eco_finish.tcl``, GDS) in the scratch
folder and run through ``signoff run signoff/cauca_slice_eco.toml -j 4``
from a clone of the repository there, stopped once ``clocks`` had ended:
``electrical`` and ``clocks`` then failed only their pending rows, under
which nothing failed any more, and ``slack`` passed its 36 items;
``parasitics``, ``equiv``, ``structure`` and the checks that read the
netlist stopped on the name clash above. The change list of that result
named the same 225 removed or moved start cells as the committed one.

Laid out again by make
======================

``make eco-slice`` at ``4c026a6`` (``ECO_FIX_PASSES`` 5) ran from the
patched synthesis on the frozen slice of ``ebf90e3``: the stage on 6
threads in 41 min (beside the trial's sign-off run), the five fix passes
on 8 threads in 111 min (22, 37 with the second pass's fresh-session route
after DRT-1231 at ``u_waiter_store.g_waiter[58].entry[0]_reg/SE``, 18, 16
and 18 min), the finishing session, GDS and views in 4 min; 2 h 38 min in
all. The stage wrote the same routed database as the two runs of the
run record "Repeatable late change" (SHA-256 ``cb509b88...``), the first
pass the same as there (``16e53c59...``), and passes 2 to 4 the same
figures as there.

.. table:: Fix passes of ``4c026a6`` on the stage of ``66f7160``

   ===================================  ========================  ==========  ==========
   State                                Setup (ps, TNS)           Hold (ps)   Findings
   ===================================  ========================  ==========  ==========
   Stage, after swaps                   -425.9, -10,747.6         -67.0       157
   Fix pass 1                           -425.1, -10,283.0         -7.5        153
   Fix pass 2 (fresh-session route)     -168.7, -1,395.3          +6.2        42
   Fix pass 3                           -122.5, -968.6            +6.2        31
   Fix pass 4                           +8.5, 0                   +6.2        19
   Fix pass 5 (one gate moved, six      +7.5, 0                   +4.9        0
   buffers, 13 nets routed again)
   ===================================  ========================  ==========  ==========

The fifth pass did what the trial did, with the buffers' output nets
named ``wire_group1_y`` to ``wire_group6_y``. The legalizer placed the
buffers 2 to 7 um from their groups' centres (``wire_group5`` 6.9 um
north, ``wire_group6`` 6.9 um east). It found no free site near
``line_poison[128]_reg``, which lies in the one-row gap between two bank
rows, and placed the moved gate copy at 43.15, 83.70 um, in the west
channel, 16.0 um west of and 3.0 um below the flop: a half perimeter of
19.0 um against 20.6 um before. The move did not bring the gate near its
flop; its nets were routed again from new guides, and the leaf now runs
19.3 um (13.9 um of it on M6). On the fifth pass's extraction at SS:

.. table:: The nets after the fifth pass (worst sink slew at SS)

   ======================================  =========  ========  ============================
   Net                                     Half       Routed    Worst sink slew
                                           perimeter
   ======================================  =========  ========  ============================
   ``net7783`` (three groups buffered)     97.3 um    190.5 um  252.8 ps (``wire_group4/A``)
   ``net6899`` (no group buffered)         143.3 um   271.3 um  196.5 ps
   ``net6810`` (one group)                 46.8 um    69.2 um   47.6 ps
   ``net6795`` (two groups)                47.8 um    54.5 um   52.4 ps
   ``wire_group1_y`` to ``wire_group6_y``  7.5 to     8.8 to    19.4 to 31.8 ps
                                           17.7 um    28.3 um
   leaf of ``g_poison[2]``                 19.0 um    19.3 um   24.1 ps
   ``.u_gate.u_icg_copy1``
   ======================================  =========  ========  ============================

``net6899`` lost its findings when its wire was destroyed with the moved
gate's, before the group step read the slews, and its new route (271.3 um,
80 um of M6) meets the limit. ``make
eco-frozen-except`` wrote the same 225 removed or moved start cells as
before. The change list: 2,961 cells added, 160 removed, 2,343 resized
(2,264 of them threshold voltage only), 65 moved, 3,986 nets changed
(threshold-voltage swaps aside).

.. figure:: ../doc/images/cauca_slice_eco_slew_nets_pass4.png

   The four nets with slew findings and the one-flop clock leaf on the
   fourth pass's result, routed wires by layer (M2 blue, M3 green, M4
   orange, M5 red, M6 purple) over the cells (light grey) and macros
   (dark grey). Drawn by ``BUILD_DIR=build/cauca_slice_eco
   IMAGE_DB=build/cauca_slice_eco/eco_fix4_routed.odb IMAGE_NETS='net7783
   net6899 net6810 net6795 u_fill_engine.g_poison?2?.u_gate.u_icg_gclk1
   wire_group*_y' IMAGE_WIDTH=300
   IMAGE_FILE=doc/images/cauca_slice_eco_slew_nets_pass4.png openroad
   -no_init -exit flow/top_image.tcl`` (a generated file; its generator is
   that script).

.. figure:: ../doc/images/cauca_slice_eco_slew_nets_pass5.png

   The same nets and the six buffers' output nets on the fifth pass's
   result (``build/cauca_slice_eco/6_final.odb``), drawn by the same
   command without ``IMAGE_DB`` and with
   ``IMAGE_FILE=doc/images/cauca_slice_eco_slew_nets_pass5.png``.

Sign-off
========

The late change's pending rows (``cauca_slice_eco:electrical:slew/*``,
``cauca_slice_eco:clocks:slew/*/TT`` and ``cauca_mshr_eco:levels``) were
taken out of ``signoff/pending`` first, since sign-off fails a row under
which nothing fails. ``signoff run signoff/cauca_slice_eco.toml -j 6
--record`` (19 min)::

   SIGNOFF PASS cauca_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make eco-scan-shift-cauca_slice`` flushed 8 of 8 chains in 3,036
cycles. ``make eco-top`` reassembled the frozen top of ``5c5e88f`` with
the changed slice in 73 s (setup 31.5 ps, hold 6.0 ps on its views), and
``signoff run signoff/cauca_mshr_eco.toml -j 8 --record`` (about 35 min,
beside the two checks below)::

   SIGNOFF PASS cauca_mshr_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. table:: Sign-off runs of the late change

   ====================  ==============================  ==============================
   Figure                ``91a2bfc`` (run record          ``4c026a6``
                         "Repeatable late change")
   ====================  ==============================  ==============================
   slice verdict         FAIL: clocks, electrical        PASS, 29 checks
   slice setup, func SS  +8.48 ps                        +7.52 ps
   slice hold, FF        +6.23 ps                        +4.88 ps
   slice slews over      19 (worst 481.0 ps)             0
   320 ps
   slice clock slew      175.04 ps at TT at              within 60 ps
                         ``line_poison[128]_reg/CLK``
   slice power, TT       44.66 mW                        44.66 mW
   slice cell area       4,315.8 um2                     4,316.5 um2
   top verdict           OPEN: levels                    PASS, 30 checks
   top setup, hold       +31.49 ps, +2.94 ps             +31.49 ps, +2.94 ps
   top power             185.78 mW                       185.78 mW
   ====================  ==============================  ==============================

``runs/signoff.csv`` holds both runs' figures. ``make eco-flat-timing``
meets setup and hold in every session (func SS +8.64 ps and +3.35 ps,
func FF +192.07 ps and +2.45 ps, shift SS +573.16 ps and +3.35 ps, shift
FF +735.19 ps and +2.45 ps) and leaves 863 slice port findings over
budget (193, 236, 194 and 240), against 849 in the frozen design; it ends
``FLAT TIMING FAIL (1 misses)``, the listed row
``eco_flat_timing.port_budgets``. ``make eco-scan-shift-cauca_mshr``
flushed 40 of 40 chains in 3,068 cycles.

Open
====

- No release run (``make signoff`` from a clean checkout) was made on
  these commits, so the new moved-cell list and record rest on the build
  folder's runs above; with the fifth pass a release run is expected to
  take about 4 h, which did not fit in the session after these runs. It
  was made on ``383e94c`` afterwards (run record "Release run of the late
  change").
- The fix passes judge a round by the resizer's slew and capacitance
  findings at SS and FF, not by sign-off's 60 ps clock slew at TT; the
  clock slew rests on sign-off's ``clocks`` check.
- The moved gate copy went where the legalizer found room, 16.0 um west
  of its flop; its leaf met the limit because its new route did not
  detour, which the step itself does not ensure.
- ``net7783``'s trunk still reads 252.8 ps at SS at ``wire_group4/A``,
  routed 190.5 um for a half perimeter of 97.3 um: within the 320 ps
  limit, by less margin than the other nets.
- Passes 2 to 4 were compared with the earlier run by their figures, not
  by their databases, whose earlier copies were overwritten.
