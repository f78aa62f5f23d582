=========================
Slice closure to sign-off
=========================

The slice was built again from synthesis to GDS with the clock tree of flow
commit ``c71ea09``, the ECO stage of ``060097d`` and the final stage of
``4f444bc``, at 8 threads (``make gds LEVEL=cauca_slice FLOW_THREADS=8``),
and judged by ``signoff run signoff/cauca_slice.toml -j 5``. The second whole
run, with ``--record``, printed SIGNOFF PASS.

Flow figures
============

The stages up to global routing repeat the figures of the clock tree trial
exactly, since the inputs and the thread count are the same. Global routing
had no overflow, and detailed routing ended clean in 44 min.

.. table:: Stage figures at SS, the flow's own session

   ===================  ============  ===========  ============  =============
   Stage                Setup (ps)    Hold (ps)    Hold cells    Cell area
                                                   added         (um2)
   ===================  ============  ===========  ============  =============
   Placement            +15.3         -10.0        0             3,530.7
   Clock tree           +19.4         +6.0         359           3,679.6
   Global route         +3.8          +5.1         152           3,706.2
   Detailed route       -3.8          +0.8         0             3,706.2
   ECO                  +7.1          +6.2         35            3,711.1
   Final                +5.8          +6.1         0             3,711.1
   ===================  ============  ===========  ============  =============

ECO stage
=========

The stage repairs on the routed slice's extracted parasitics, setup first
with a 20 ps margin and hold after it with the flow's 6 ps margin, every
corner loaded. On this slice it changed 48 cells (11 buffers, 9 resized,
35 hold buffers) and 94 nets.

The first attempt routed the changed nets alone, with every other net held
as fixed metal. Two rounds left eight spacing violations between the power
rails and pins of clock nets (``clknet_0_clk``, ``clk_regs``,
``delaynet_0_``), which the router could not clear even after those nets
were released and routed again:

::

   ECO: round 1 left 8 violations, 5 held nets released
   ECO: round 2 left 16 violations, 0 held nets released
   Error: eco.tcl, 405 the ECO routing left 16 violations and 0 new markers

The stage now routes the whole slice again from fresh guides, with the
other wires as the router's start (``eco_route_scope all``), and fails
unless the router ends clean. That took six passes and 25 min:

::

   ECO: 48 cells new or changed, 94 nets changed
   [INFO DRT-0199]   Number of violations = 364.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: routed with 0 violations

Names in the SPEF
=================

The first whole sign-off run failed parasitics on 16 nets and could not run
power and ir:

::

   fail SS: 16 of 26514 loaded nets have no or partial parasitics (unrouted or open?): clknet_2_2_0_clk, ...
   error run: the parasitics do not fit the layout (net u_staging_banks.g_bank\[0\].u_high.u_macro_clock not found)

The clock tree stage creates each SRAM's clock buffer and net by odb under
the SRAM's flattened name, without the escapes of the synthesized names, so
the SPEF writer wrote ``g_bank[0]`` as a bus bit. The final stage now
escapes such names before anything is written (16 names), and the second
run passed parasitics, power and ir. Every other check of the first run
passed, slack, clocks and electrical failing only on their own pending rows.

Before and after
================

.. table:: Slice sign-off, first run against this one

   ==============================  ==========================  ==========================
   Figure                          First run (``7480bf4``)     This run (``4f444bc``)
   ==============================  ==========================  ==========================
   Verdict                         OPEN on slack, clocks,      SIGNOFF PASS
                                   electrical
   Setup at SS                     -17.4 ps, TNS -30.8 ps      +5.8 ps
   Hold at FF                      +4.0 ps                     +6.2 ps
   Clock slew at TT                107.0 ps on 9 pins          59.3 ps, none over 60
   Port skew at SS                 73.7 ps on 7 registers      38.6 ps
   Ports without a buffer          7                           0
   Slews over 320 ps at SS         2                           0
   Hold delay cells                about 1,000                 546
   Cell area                       3,835.4 um2                 3,711.1 um2
   Utilization (layout metrics)    65.8%                       63.7%
   Static drop VDD and VSS         1.05% and 1.01%             1.05% and 1.01%
   Power at TT                     41.8 mW                     42.0 mW
   ==============================  ==========================  ==========================

The setup path that binds is ``u_waiter_store.pred_match[46]_reg/QN`` to
``u_waiter_store.g_waiter[24].tail_reg/D``, and the clock slew and port skew
limits both bind at ``u_response.u_lane.entry[274]_reg/CLK``.

Utilization
===========

``make layout-metrics LEVEL=cauca_slice`` fails only on utilization:

::

   FAIL  utilization              63.7% of the core less macros (3791.7 um2 of 5950.7), window 50 to 62% around the 56% sizing

The netlist as sized reads 55.8%. The flow adds about 470 um2: port buffers
(580 cells, 42 um2), the placer's slew and fanout repair (1,345 buffers,
164 um2), the gate copies and the clock tree, 546 hold delay cells and the
2,764 tap cells (80.6 um2). Three attempts were made. The clock tree by
design cut the hold delay cells from about 1,000 to 546 and the routed
utilization from 65.8% to 63.7%. Keeping the placer's repair only below an
overflow of 0.3, so that it buffers a spread placement, added 54 um2 at
placement, and a fanout limit of 40 or 64 in place of 24 changed the placed
area by -17 and +27 um2. The outline is frozen, so the item stays open in
``signoff/pending``.

Not checked here
================

Slack and clock figures rest on the SRAMs' typical-only views and are
estimates. The top has not yet been built and signed off on this slice, and
flat timing has not been run on it.
