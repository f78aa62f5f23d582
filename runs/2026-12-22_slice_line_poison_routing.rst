=====================================
Slice line poison ECO, routing
=====================================

The ECO stage (``flow/eco_change.tcl``) was run on the signed-off slice
(flow ``4f444bc``) with ``make eco-slice-files`` on 8 threads, the thread
count that ``ECO_THREADS`` now pins. The patch itself is the tied patch of
the run record "Slice line poison ECO": 313 changed endpoints, 2,197 cells
built, 347 removed and 79 tie cells. Three runs reached routing, each
stopped or changed for the cause that its timing showed.

Global routing overflow
=======================

With 100 congestion iterations global routing had left 4 units of
overflow in 4 gcells around (38.2, 120.3) um, where one gcell has no
horizontal capacity. The stage now lets global routing end with up to 16
units (``ECO_OVERFLOW_LIMIT``) and leaves them to the detailed router,
which must end clean. The first run ended so::

   ECO: Global overflow 4 units in 4 gcells (limit 16)
   [INFO DRT-0199]   Number of violations = 13697.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: Routed          round 1, 3978 nets, 0 violations

The later runs, with the changes below, had no overflow at all.

Clock of the spread poison flops
================================

Extracted, the first routed run read setup -390.5 ps and hold -317.3 ps.
The new clock gates' copies had been made while the poison flops stood in
rows in the room, and the spreading placer then scattered the 16 flops of
each copy across the slice. The copy went back to their centre but drove
60 fF::

    16   59.7   52.2  202.3  308.6 ^ u_fill_engine.g_poison[0].u_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)
                471.8  157.3  465.9 ^ line_poison[1]_reg/CLK (SDFHx1_ASAP7_75t_L)

The stage now groups each new gate's flops again after spreading, halving
along the longer side until no group holds more than 16, with one copy at
each group's centre clocked from the nearest existing gate's leaf (32
copies for the 4 new gates). The run was stopped.

Stale parasitics of loaded frozen nets
======================================

The setup paths of the same run passed a frozen ``AND3x1`` with 23 loads at
863 ps of slew, which repair had not seen::

    23   68.4  863.1  360.0 1235.2 ^ _36556_/Y (AND3x1_ASAP7_75t_L)

Repair reads the start's SPEF over the placement estimate, and for a frozen
net that the patch loads further that SPEF holds the old network, on which
the new pins hang without wire. The stage now leaves the 914 nets whose
pins changed out of the SPEF that repair reads, so that they are estimated
from placement.

Delay cells as fanout buffers
=============================

The second run's repaired database, routed globally in a separate session,
read setup -129.6 ps on ``u_install.read_poison_reg``, behind fanout
buffers that ``repair_design`` had built from delay cells::

    13   31.4  608.7  267.8  499.1 ^ fanout6084/Y (HB3xp67_ASAP7_75t_L)

The stage had freed the delay cells for the whole repair. They are now
barred for ``repair_design`` and setup repair and freed for hold repair
alone, as in the flow's own stages. On the same separate global routing
the third run's repaired database read -47.4 ps, at the enable of a poison
gate copy, whose eight copies per gate now spread over the slice::

     7   61.5  803.4  270.8  855.6 ^ eco__44841_/Y (NAND2x1_ASAP7_75t_L)

That miss was left to the second round of repair on extracted parasitics,
which the stage runs where the first round misses setup or hold.

Two rounds of repair and routing
================================

The third run routed clean in both rounds, but its timing on the extracted
wires got worse from the first round to the second::

   ECO: Routed          round 1, 4141 nets, 0 violations
   ECO: Extracted       round 1, setup -211.6 ps (TNS -63654.1), hold -64.1 ps
   ECO: Repaired        round 1, setup 10.0 ps (TNS 0.0), hold 6.2 ps
   ECO: Routed          round 2, 2311 nets, 0 violations
   ECO: Extracted       round 2, setup -467.9 ps (TNS -30411.2), hold 2.8 ps

After the first round the worst paths ran from ``replay_job`` to
``entry_head`` through frozen nets that the patch loads (an ``SDFHx1``
output at 391 ps of slew), and hold missed at poison flops clocked about
58 ps after their scan predecessors. Both were repaired on the extracted
wires. After the second round the worst paths end at the enables of the
copies of one poison clock gate. The gate's enable net reaches its seven
copies across the slice from one ``NAND2x1``::

     7   33.3  500.3  606.6 1495.0 ^ eco__44835_/Y (NAND2x1_ASAP7_75t_SL)
               510.8   40.4 1535.4 ^ u_fill_engine.g_poison[2].u_gate.u_icg_copy6/ENA (ICGx4_ASAP7_75t_L)

The second round's setup repair had removed a buffer (``RSZ-0059``) and
judged the nets it changed on placement estimates, which the routed wires
exceed. The stage's repair now keeps margins of 20% on slew and capacitance
and 20 ps on setup, and removes no buffer. That version was started as a
trial with up to three rounds, and its result is not part of this record.

Figures
=======

The runs are listed below. Timing is at SS for setup and at FF for hold.

.. table:: ECO stage runs on the signed-off slice

   ================================  =================  =================  =================
   Figure                            First run          Second run         Third run
   ================================  =================  =================  =================
   Gate copies regrouped             no                 32 for 4 gates     32 for 4 gates
   Changed nets out of the SPEF      no                 914                914
   Delay cells in repair_design      free               free               barred
   Repaired, placement estimates     -18.0, +6.0 ps     +10.2, +6.0 ps     +10.5, +6.0 ps
   Global routing overflow           4 in 4 gcells      0                  0
   Global route estimate             -337.4, -303.6 ps  -230.1, -33.0 ps   -179.6, -42.6 ps
   Detailed routing, round 1         clean, 6 passes    stopped            clean, 4,141 nets
   Extracted, round 1                -390.5, -317.3 ps  not run            -211.6, -64.1 ps
   Repaired, round 1                 not run            not run            +10.0, +6.2 ps
   Detailed routing, round 2         not run            not run            clean, 2,311 nets
   Extracted, round 2 (final)        not run            not run            -467.9, +2.8 ps
   ================================  =================  =================  =================

The third run's final database changes the start as listed below, from the
stage's report. It took 115 min on 8 threads with its GDS and views, two
detailed routes of about 40 min each among them.

.. table:: Changes of the third run against the signed-off slice

   ======================  ========
   Change                  Count
   ======================  ========
   Cells added             3,121
   Cells removed           378
   Cells resized           193
   Cells moved             95
   Nets rerouted           4,349
   ======================  ========

Sign-off of the third run
=========================

``signoff run signoff/cauca_slice_eco.toml -j 6`` on the third run's final
database took 23 min. Frozen (with the 473 removed or moved start cells of
``signoff/cauca_slice_eco_removed.toml`` excepted), equiv, rtl, lvs, drc,
routing, ir, bench, gatesim and mutants are among the 26 checks that pass.
The checks that fail are the ones that the run's timing foretold::

   FAIL  slack        34 of 36 items passed, 221 s
           fail setup/func/SS: -0.46793 ns (at least 0), u_miss_table.slot_busy[1]_reg/QN to u_fill_engine.g_poison[2].u_gate.u_icg_copy6/ENA; 757 of 10152 endpoints miss, by 30.41 ns in all
   FAIL  clocks       8 of 10 items passed, 703 s
           fail slew/func/TT: 111.05 ps (at most 60), line_poison[37]_reg/CLK; 78 of 4588 pins over
   FAIL  electrical   1 of 13 items passed, 217 s
           fail slew/func/SS: 202 pins over; worst eco__28179_/B2 0.7869 ns (at most 0.32), eco__44835_/B 0.7868 ns (at most 0.32)

The clock slew comes from the regrouping, whose groups of up to 16 flops
could still span much of the slice. The stage now also splits a group whose
half perimeter exceeds 24 um. The three misses are rows of
``signoff/pending``.

Reassembled top
===============

``make eco-top-files`` reassembled the top from the frozen top's database
with the changed slice's views and GDS in 2 min::

   ECO: abstract of the changed slice matches the frozen one, 87.48 138.78 um, 585 pins
   ECO: top with the changed slice, setup 32.3 ps, hold 1.5 ps

``make eco-flat-timing`` then timed both levels flat. Hold passes in every
session, so the delay cells that the top's ECO stage placed at the slice
inputs also serve the changed slice. Setup misses by the slice's own paths::

   Flat timing func ss: setup WNS -463.61 ps, hold WNS 6.66 ps, 524 port findings over budget, 269 s
   Flat timing func ff: setup WNS 28.29 ps, hold WNS 0.76 ps, 650 port findings over budget, 225 s

The slice port budgets fail as on the frozen slice (``signoff/pending``,
row ``flat_timing``).

A second whole run with ``--record``, with the three misses in
``signoff/pending``, ended::

   SIGNOFF OPEN cauca_slice_eco (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

Sign-off of the reassembled top
===============================

The top's layout checks (``signoff run signoff/cauca_mshr_eco.toml --only``
with every layout and timing check but drc and levels) passed size,
structure, equiv, slack, electrical, corners, placement, clocks, ir, power,
routing and 7 others on the reassembled top, and failed three::

   error run: frozen.start is the final layout itself
   fail lef/cauca_slice: 10 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on SLVTN, the obstructions on SLVTP, the obstructions on M1 and 5 more
   fail shorts: 1 shorts: _17014_ to _17015_ to _17027_ to _17029_

The top stage had written the frozen top's database again unchanged, with
the frozen slice's abstract inside it. It now reads the changed abstract as
a library of its own and puts the four slice instances on it, so the
database is the changed layout and is made with the abstract that the
configuration names. The short comes from the slice: its abstract covers
87.299 x 137.837 um of the die in the frozen slice and 87.443 x 138.755 um
in the changed one, because the rerouted patch ran wires past the frozen
box on M3 (up to y = 138.645 um) and M4 (up to x = 87.393 um), where the
top routes along the slice's north and east edges. The ECO stage now blocks
M2 to M5 and empties M6 for global routing in the strips of the die outside
the start's occupied box, except on the west edge that holds the pins.

Run again with the slice instances on the changed abstract (``--only
frozen,macros,lvs,routing,placement``), frozen, macros and placement pass,
and the grown obstruction now shows in routing as well as in LVS::

   fail shorts: 1 shorts: _17014_ to _17015_ to _17027_ to _17029_
   fail rules/Short/M2: 11 in .../routing/violations.txt: _00173_ and inst:u_slice1 at 136.820 137.925 um, ...

Trial with the margins, the leaf span and the strips
====================================================

The stage with its repair margins, the 24 um leaf span and the strips
blocked on M2 to M5 was run as a trial on 8 threads (stage of ``f03f5b7``,
three rounds allowed). Repair read +20.6 ps and +6.1 ps on placement
estimates and global routing had no overflow, but detailed routing stayed
at 22 violations from its ninth pass, every one on M5 along the north edge
at y = 137.84 to 137.96 um, where the M5 blockage overlapped the enclosures
of the start's V5 vias::

   violation type: Short		bbox = (39.3120, 137.8370) - (39.3360, 137.8990) on Layer M5
   violation type: Metal Spacing		bbox = (23.4240, 137.7710) - (23.4480, 137.8370) on Layer M5

The trial was stopped. The strips are now blocked on M2 to M4 only, where
the patch's wires had run past the box, and M5 and M6 are emptied for
global routing there. That version has not been run.

Not run
=======

No version of the stage with the repair margins, the leaf span and the
strips has reached a routed database, so they have no timing figures. The reassembled top had no whole sign-off run, since its
levels check waits for a slice that passes.
