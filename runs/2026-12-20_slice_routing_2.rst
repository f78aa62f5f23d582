=============================
Slice routing, second pass
=============================

The slice was taken again from synthesis to detailed routing after three
changes: the SRAM clock pins were moved onto the register tree, the outline
was derived again from the frozen RTL's netlist, and the router's M5
adjustment was lowered. A placement with a lower density target was tried
first and dropped.

Placement density
=================

With ``place_density`` 0.65 and routability-driven global placement (worktree
run on flow commit ``544fb6c``), placement met timing (WNS +18.9 ps) but
global routing did not converge. It ran more than 60 extra iterations, and
kept taking the non-default rule off gated clock roots one at a time:

::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_waiter_store.g_waiter\[28\].gated_clk
   [INFO GRT-0102] Start extra iteration 29/30

A map of cell area in 5 um bins showed why. The lower target spread cells
into the strip above the two outer macro columns and into the channel at the
foot of the outer column, where every net must leave along a strip a few
microns wide. The run was stopped, and the density stays at 0.75.

SRAM clocks
===========

The tree builder had put the nine SRAMs on a tree of their own. Their clock
pins are now taken off the net before the tree is built and joined to the
nearest ungated leaf of the register tree afterwards. Seven SRAMs found a
leaf within 35 um. The lower SRAM of the outer column is 59.5 um from the
nearest leaf driver, because no flops sit beside it, and it is clocked at
433 ps against 215 to 330 ps at the flops. That is the source of the
"setup skew" the tree report gives; the flops alone span about 70 ps.

Outline and global route
========================

The outline was derived again from the frozen RTL's netlist (3,323.2 um2 of
cells), which gives a die of 87.480 x 138.780 um in place of 87.804 x
139.320 um. On that die, global routing with the adjustments of the first
pass (0.6 on M2, 0.45 on M3, 0.2 above) ended with overflow at the north end
of the pin edge, where M5 is the only vertical layer above M3:

::

   M3              149030        107772           72.32%             0 /  1 /  7
   M5              227701        116621           51.22%             0 /  1 / 26
   [ERROR GRT-0116] Global routing finished with congestion.

Global routing of the same clock-tree database with M5 at 0.15 ended with
no overflow, and the flow was changed so (commit ``35ae504``).

.. table:: Slice from placement to global route, second pass

   ==============  ==========  ==========  ==========  ===========  ============  ===========
   Stage           WNS (ps)    TNS (ps)    Hold (ps)   Overflow     Cells         Utilization
   ==============  ==========  ==========  ==========  ===========  ============  ===========
   Placement       +15.33      0           -9.96       -            24,081        58.6%
   Clock tree      -1.20       -1.20       -0.92       -            26,228        64.1%
   Global route    -14.80      -21.41      +6.02       0            26,366        64.5%
   ==============  ==========  ==========  ==========  ===========  ============  ===========

Hold repair placed 1,018 delay cells. The two setup misses at global route
are SRAM address pins of the middle column's lower bank. On the worst, a
delay cell placed for hold drives a 12.5 fF wire to the macro with a
240 ps slew and takes 169 ps. The ECO stage on the routed database repairs
such paths with routed parasitics.

Detailed route
==============

Detailed routing of the new global route (flow commit ``35ae504``, 8
threads) converged to no violations in eight passes and 2 h 01 min:

::

   [INFO DRT-0199]   Number of violations = 10398.
   [INFO DRT-0199]   Number of violations = 1353.
   [INFO DRT-0199]   Number of violations = 926.
   [INFO DRT-0199]   Number of violations = 40.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:13:14, elapsed time = 02:01:16
   [INFO ANT-0002] Found 0 net violations.

The violations after the second pass were spread over the whole logic area
(``scripts/drc_map.py`` on the report of that pass), mostly end-of-line
keep-out on M2 and spacing on M3, with no cluster at the macros, the pin edge
or the straps. The first three passes take most of the time, about half an
hour each, because they route every net again. The later passes only work
where violations remain.

.. table:: Detailed route passes

   ======  ===========  ==========
   Pass    Violations   Time (min)
   ======  ===========  ==========
   0       10,398       24.9
   1       1,353        36.6
   2       926          32.9
   3       40           17.0
   4 to 7  0            about 9
   ======  ===========  ==========

The routed slice has 231,714 um of wire and 311,150 vias.

ECO on the routed database
==========================

Extraction of the routed slice gave WNS -17.37 ps and TNS -30.79 ps at SS,
with hold at +4.00 ps at FF. The ECO stage's repair, with a 10 ps margin
and estimated parasitics on the nets it changed, resized 11 cells, cloned 2
and added 6 hold cells, for a WNS of +10.3 ps before routing:

::

   [INFO RSZ-0094] Found 15 endpoints with setup violations.
   [INFO RSZ-0051] Resized 11 instances: 2 up, 0 up match, 0 down, 9 VT
   [INFO RSZ-0049] Cloned 2 instances.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   ECO: 136 nets routed again

The router then ran its first pass over every tile again, and had finished
10% of them after 5 min 39 s, which put the whole ECO at about an hour. The
run was stopped, and the ECO stage now passes the routed database through
without repair (flow commit after ``ed45ab2``), so the routed misses stand
in the open items. Routing only the touched nets within their own region, or
repairing before detailed routing with a wider margin, is the next step.
