=====================
Slice routing
=====================

The slice was taken from placement through the clock tree and global routing
at flow commit ``efea64b``, with hold repair by the kit's delay cells after
the tree and timing repair with global-route parasitics.

Clock tree and global route
===========================

The clock tree report and the global router gave:

::

   worst slack max 17.32
   tns max 0.00
   worst slack min 5.75
   tns min 0.00

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              153045         68613           44.83%             0 /  0 /  0
   M3              221310        145735           65.85%             0 /  0 /  0
   M4              170385         49628           29.13%             0 /  0 /  0
   M5              225758         83294           36.90%             0 /  0 /  0
   M6              198026         49359           24.93%             0 /  0 /  0
   Total           968524        396629           40.95%             0 /  0 /  0

The tree's insertion delay is about 358 ps at SS. Setup and hold are met at
SS and FF with propagated clocks and estimated parasitics, with no overflow
on any layer. Hold repair with delay cells placed about 730 cells, where
buffers had needed 1,625, and utilization after the tree rose from 58.6% to
64.1% (26,534 cells, 3,871 um2).

.. table:: Slice from placement to global route

   ==============  ==========  ==========  ==========  ===========  ============
   Stage           WNS (ps)    Hold (ps)   Overflow    Cells        Utilization
   ==============  ==========  ==========  ==========  ===========  ============
   Placement       +12.8       -9.8        -           24,226       58.5%
   Global route    +17.32      +5.75       0           26,534       64.1%
   ==============  ==========  ==========  ==========  ===========  ============

Detailed route
==============

Detailed routing was started on the global-route database. Its first passes
reported:

::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 10131 violations.
   [INFO DRT-0199]   Number of violations = 13248.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 2234.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 50% with 2070 violations.

The violations fell from 13,248 after the first pass to 2,234 after the
first optimization iteration, and to 2,070 halfway through the second, so
the router was converging, but slowly: each iteration took about half an
hour on 8 threads. It was stopped after three passes with 1,864 violations
left, so no routed database exists.

Per-layer global-route adjustments (0.6 on M2, 0.45 on M3, 0.2 above, flow
commit ``18696d8``) cut the router's first two passes from 13,248 and 2,234
violations to 10,945 and 1,522, but cost setup slack at global routing:
-9.7 ps worst and -37 ps total over three endpoints at SS, with hold at
+6.0 ps and no overflow. Those three endpoints must be repaired before the
next detailed route. The M3 usage of 66% at global
routing, the highest of any layer, is the first place to look if the later
iterations stall.

No GDS, final netlist or sign-off run of the routed slice exists yet, so the
sign-off checks that need them stay open.
