==============================
Cauca-MSHR implementation
==============================

The slice ``cauca_slice`` is a tall block with its nine SRAM macros in three
columns on the side away from its pins, and all 583 of its pins on the edge
that faces the spine. It is hardened once and placed four times, R0 east of
the spine and MY west of it. The spine is the top level ``cauca_mshr``. The
flow is the project's own Yosys and OpenROAD Tcl in ``flow/``, driven by the
Makefile, with the constraints of both levels in ``constraints/``.

Figures that rest on the SRAM macros' typical-only timing views are
estimates.

1. Slice floorplan
==================

1.1 Outline
-----------

The outline is set from the synthesized cell area at 56% utilization, which
is standard-cell area over core area less macro area, with fill and decap
excluded. Synthesis buffers are removed before the count, because placement
repairs the nets that need them, and each flop is counted at the size of the
scan flop that replaces it. The core is 1.6 times as tall as it is wide, and
a margin of four rows surrounds it. The derivation is listed below.

.. table:: Outline derivation

   ===================================  ================  ==============================================
   Item                                 Value             Derivation
   ===================================  ================  ==============================================
   Standard-cell area                   3,323.2 um2       synthesized netlist, 4,349 flops as SDFHx1
   Macro area                           5,705.7 um2       8 x 16.72 x 42.0 um plus 14.63 x 6.0 um
   Core area                            11,640 um2        3,323.2 / 0.56 + 5,705.7
   Core                                 85.29 x 136.47    width sqrt(11,640 / 1.6), height 1.6 x width
   Core margin                          1.08 um           four rows, on every side
   Die                                  87.480 x 138.780  rounded up to sites (0.054 um) and rows (0.270 um)
   Utilization at this die              55.8%             3,323.2 / (85.32 x 136.62 - 5,705.7)
   Aspect                               1.586             138.780 / 87.480
   ===================================  ================  ==============================================

The floorplan stage computes the outline while ``die_size`` in
``flow/cauca_slice.tcl`` is empty. The die above was derived from the
netlist of the frozen RTL and is written there, so it stays
fixed from then on.

The measured slice comes close to the planned 26,000 cells, so the planned
macro arrangement holds. A column of three staging macros needs
3 x 42.0 + 2 x 1.2 = 128.4 um, which fits the 136.6 um core. Below about
2,600 um2 of cells, a 56% core at 1.6:1 would be under 128.4 um tall, and the
macros would have to be arranged again.

1.2 Macros
----------

The eight staging macros stand in three columns against the core's right
edge, in R0, so that their pins (all on their left edge, on M4) face the spine
edge. Each column has an 8 um channel on its pin side, which carries the
address, write data and read data of its macros, and the three 128-bit bank
streams cross the columns on M5 and M6, which the macros leave free. The
columns are filled from the bottom with a gap of 1.2 um. The placement is
listed below, from the pins outward.

.. table:: Macro columns (bottom to top)

   ========  ============  ===========================================================
   Column    Left edge     Macros
   ========  ============  ===========================================================
   Inner     20.520 um     bank 0 low, bank 0 high, waiter macro
   Middle    45.252 um     bank 1 low, bank 1 high, bank 2 low
   Outer     69.984 um     bank 3 low, bank 3 high, bank 2 high
   ========  ============  ===========================================================

The two-high column is the one nearest the pins, so that the room above it
joins the logic strip on the pin side. The waiter macro sits on top of that
column with its pins on the same line as the staging macros' pins. The placer
puts the miss table in that corner, next to the request pins at the top of
the edge, and the waiter store's flops in the strip below it, which keeps the
chain walker's loop from the waiter macro's read data back to its address
short.

The three columns and their channels take 3 x (16.72 + 8.0) = 74.2 um of the
85.6 um core width, which leaves a strip of about 11 um on the pin side for
the boundary registers. Rows stop 0.5 um to the left and right of each macro
and one row above and below it.

1.3 Spare room for the late change
----------------------------------

The late change adds 256 poison flops (93 um2 as SDFHx1) and about as much
logic for their write and read selects. At the placement density of 0.75
they need about 250 um2. A soft placement blockage of 8 x 30 um in the channel
in front of the middle column, halfway up the core, keeps global placement
out of that room, beside the banks. Buffers and the ECO's
legalization can still use it.

1.4 Pins
--------

Every pin lies on the left edge, in one bottom-to-top order, so that the
MY copies west of the spine see the same order. The pins are spread evenly
over the edge between 1 um above the core's bottom and 1 um below its top,
about 0.23 um apart, and they alternate between M4 and M6, so that each layer
has a pin every 0.46 um (9.6 M4 tracks, 7.2 M6 tracks). An M6 pin that would
land on an M6 supply strap moves to M4. The groups are listed below, bottom
first.

.. table:: Pin order on the spine edge

   =========================================================  =====  ==================================
   Ports                                                      Pins   Placed beside
   =========================================================  =====  ==================================
   ``scan_en``, ``scan_in``, ``scan_out``                      17    the top's scan pins (south)
   ``fill_*``                                                  131   the fill engine and bank writes
   ``install_*``, ``install_done``                             168   the install streamer
   ``clk``, ``rst_n``                                          2     the middle of the edge (54% up)
   ``rsp_*``                                                   148   the response path
   ``evt_*``, ``cfg_window``                                   15    the miss table
   ``fetch_*``                                                 36    the miss table and fetch queue
   ``req_*``                                                   66    the request buffer (north)
   =========================================================  =====  ==================================

1.5 Rows and taps
-----------------

Tracks follow the kit's ``make_tracks.tcl``. Tap cells
(``TAPCELL_ASAP7_75t_L``) are placed 25 um apart in every row and at both ends
of every row segment, which covers the short segments in the channels and
beside the waiter macro. The placed slice meets the kit's rule of a tap
within 30 um along both wells of every cell.

2. Power grid
=============

The slice grid has M1 and M2 rails on the cell rows, M5 vertical and M6
horizontal straps, and its supply pins are the M6 straps. The straps run over
the macros, and each SRAM's M4 supply bars are joined to the M5 straps that
cross them. The grid is listed below.

.. table:: Slice grid

   =======  ==========  =========  ========  =======  =========================
   Layer    Direction   Width      Spacing   Pitch    Offset from the core edge
   =======  ==========  =========  ========  =======  =========================
   M1, M2   rails       0.018 um             0.54 um  0
   M5       vertical    0.120 um   0.072 um  5.4 um   0.300 um
   M6       horizontal  0.288 um   0.096 um  5.4 um   0.513 um
   =======  ==========  =========  ========  =======  =========================

The 3% static drop is shared as 1.5% in the slice and 1.5% in the top grid. The
top adds M7 straps joined to the slices' M6 pins, with a cut pitch of
0.34 x 0.08 um between M6 and M7 to keep the V6 spacing, and an M8 and M9
mesh over the die.

3. Clocking and scan
====================

``clk`` enters at the middle of the pin edge. Every register behind an enable
is clocked through the ASAP7 clock gate in the RTL's wrapper (110 in the
slice), whose test enable is ``scan_en``.

The tree is planned in three parts, each with its own latency target at SS,
and built by ``flow/cts.tcl``. The figures in the table below are from the
clock tree stage on placement parasitics (flow commit ``c71ea09``, one corner
a session). On the routed slice of flow commit ``4f444bc``, with its SPEF
(``make layout-metrics LEVEL=cauca_slice``), all 4,349 flops arrive within
211.6 to 274.3 ps at SS (mean 231.7 ps) and 120.0 to 167.7 ps at FF, and the
nine SRAM clock pins within 179.3 to 208.8 ps at SS (mean 197.1 ps). The
slice's sign-off run of that flow reads 59.3 ps of clock slew at TT and
38.6 ps of port skew at SS.

.. table:: Slice clock tree plan

   ===============  ==========================================  ===============================
   Branch           Structure                                   Target and figure at SS
   ===============  ==========================================  ===============================
   Free registers   573 flops on the builder's leaves (BUFx4,   mean of all flops; 222 to
                    BUFx8, BUFx12f), root BUFx12f               267 ps, mean 235 ps
   Gated registers  each gate copied until a copy drives at     gate delay ahead of the mean;
                    most 16 flops; the copy (ICGx4) sits at     flops 218 to 279 ps, mean 244 ps
                    the centre of its flops and drives them
                    with no tree of its own (320 gates)
   SRAM clock pins  one BUFx4f beside each macro, fed from the  30 ps ahead of the flops' mean;
                    tap of the register tree whose arrival      194 to 223 ps, mean 208 ps
                    meets the target
   ===============  ==========================================  ===============================

The RTL's 110 gates drive up to 165 flops each, spread over up to 87 um.
With a tree under each gate the gate's own clock came 60 to 150 ps ahead of
its flops, which the enable paths lost, and the builder's two trees (one for
gates and SRAMs, one for free flops) left the flops spread from 257 to
369 ps, with SRAMs hung on register leaves at up to 449 ps. The SRAMs then
needed delay on their 600 input pins to meet the 50 ps hold of their view,
and hold repair placed 1,089 delay cells. Copying the gates by place, with
the builder given only the root net (``-clk_nets clk``, no dummy loads),
leaves the gates' own branches short, so their flops arrive close to the
free flops. A gate whose flops still come more than 8 ps early is delayed by
a ``BUFx2`` at its clock pin for every 16 ps of lead (42 buffers). Hold
repair then placed 359 delay cells, and setup after repair was +20.1 ps.

The SRAMs are clocked early on purpose. Their read data has over 200 ps of
slack to the response registers, their inputs need 50 ps of hold, and the
walker's next-to-address loop starts and ends at the same macro, so it does
not see the early clock. The bank address paths lose the same 30 ps of
setup, which repair meets.

The tree's wire is estimated on M5 (19 ohm/um) instead of the kit's clock
estimate of 51 ohm/um, and it is routed on M4 to M6. Hold is repaired with
a margin of 6 ps, which covers the 4 to 6 ps by which hold inside a block
reads worse in flat timing.

Synthesis maps every flop to ``DFFHQNx1``, ``x2`` or ``x3`` and never to
``DFFHQx4``, which has no scan twin. The scan stage rebuilds each one as the
``SDFHx1``, ``x2`` or ``x3`` of the same drive, under the same name and on the
same nets, with ``SE`` on ``scan_en``. After global placement the flops are
stitched into eight chains by location. The core is cut into eight horizontal
bands of equal flop count. Within a band the flops behind one clock net follow
each other, and the groups are visited by their mean x, every other one on the
way out and the rest on the way back, so that a chain starts and ends near the
pin edge. A shift path then crosses between branches of the clock tree only
where the chain leaves a group. ``SDFH`` has only an inverting output, so a
bit is inverted once at every flop it passes. No chain ends on a
synchronizer's first stage.

The chain map is written to ``build/<level>/scan_chains.txt``, one line for
each flop with its chain, its position from ``scan_in`` (position 0) and its
instance name. The top's chains 0 to 7 hold the spine's flops, and chains 8
to 39 pass through to the slices in the RTL.

4. Constraints
==============

4.1 Modes
---------

Both levels have one SDC each, ``constraints/cauca_slice.sdc`` and
``constraints/cauca_mshr.sdc``, in ps and fF. The mode is taken from the Tcl
or environment variable ``MODE`` and is ``flow`` when neither is set. Sign-off
reads ``func`` and ``shift``, and the flow reads ``flow``. The modes are
listed below.

.. table:: Modes

   =======  ========  =================================================
   Mode     Period    Case analysis
   =======  ========  =================================================
   func     1000 ps   ``scan_en`` held at 0
   shift    10000 ps  none
   flow     1000 ps   none, ``scan_en`` timed with a multicycle of 10
   =======  ========  =================================================

Every mode has a setup uncertainty of 30 ps and a hold uncertainty of 8 ps,
derates of 5% early and late on cells and nets, and 10% on the SRAM macros,
whose views exist at the typical point only. Every input is driven by
``BUFx2_ASAP7_75t_L``, the clock too, and every output drives 10 fF. Port
delays count from the mean clock arrival at the registers
(``at_mean_arrival`` from the sign-off tool's ``sdc.tcl``), which is the clock
source before the tree is built.

The flow reads the SDC in mode ``flow``, the functional timing with
``scan_en`` left free, so the shift paths get hold repair with the functional
ones. Shift mode is timed by sign-off and flat timing only.

``scan_en`` is low in functional use and changes only around a shift, which
runs at 100 MHz. In mode ``flow`` its paths therefore take a multicycle of
10 for setup and 9 for hold, the shift period, at both levels. Without it the
slice's tree of 4,451 ``SE`` loads was the worst path after global routing,
about 30 ps short of one cycle. Sign-off claims no such exception, because
mode ``shift`` times the same paths over the shift period.

4.2 Top-level budgets
---------------------

The top's ports take the specification's budgets, as external delays with a
``-min`` of 0. They are listed below.

.. table:: Top-level port budgets

   ==================  ======  ========================================================
   Link                Edge    External delay
   ==================  ======  ========================================================
   ``req_*``           North   400 ps
   ``rsp_*``           North   450 ps
   ``reg_*``           North   500 ps
   ``fill_*``          South   550 ps
   ``fetch_*``         South   550 ps
   ``install_*``       East    500 ps
   ``scan_*``          South   20% of the period, for the tester
   ``rst_n``           North   asynchronous, bounded at 1000 ps to the synchronizer
   ==================  ======  ========================================================

4.3 Slice port budgets
----------------------

Every slice port is registered inside the slice, and the top floorplan
places the spine flop of each slice link in the half of the spine column next
to that slice, so every path between them runs from one flop to one flop. The
external delay of a slice port is the spine's part of that cycle, and the
slice keeps the rest less the setup uncertainty. The spine's part is derived
from the top floorplan below.

.. table:: Spine side of a slice link

   ======================================  =========  ============================================================
   Item                                    Value      Derivation
   ======================================  =========  ============================================================
   Spine flop clock to output               80 ps     ``SDFHx1`` at SS with the 5% derate, as placed in the slice
   Route from the spine flop to the pin    200 um     45 um across the spine column, up to 150 um along it
   Buffered route delay                     90 ps     0.45 ps/um on M4 to M6 at SS, from the kit's layer RC and a
                                                      ``BUFx4`` every 100 um
   Clock skew, spine flop to slice flop     30 ps     the top tree balanced to the slice view's insertion delay
   Sum                                     200 ps
   Budget                                  300 ps     the sum plus 100 ps for the spine's own select logic
   ======================================  =========  ============================================================

The top die for that floorplan is about 2 x 87.75 + 45 = 221 um wide and
2 x 139.05 + 10 = 288 um tall, with a 10 um channel between the north and
south slices. The budgets of every slice port are listed below. An output's
budget holds the spine's route, setup and skew in the same way.

.. table:: Slice port budgets

   ============================================================================  =====  ==========  ==========================================================
   Ports                                                                         Dir    External    Reason
   ============================================================================  =====  ==========  ==========================================================
   ``req_valid``, ``req_data``                                                   in     300 ps      from the spine's request queue for this slice
   ``req_ready``                                                                 out    300 ps      to the same queue
   ``rsp_valid``, ``rsp_data``, ``rsp_err``, ``rsp_tag``, ``rsp_last``           out    300 ps      to the spine's response register of this lane
   ``rsp_ready``                                                                 in     300 ps      from the response register
   ``fetch_valid``, ``fetch_data``                                               out    300 ps      to the fetch merge
   ``fetch_ready``                                                               in     300 ps      from the fetch merge
   ``fill_valid``, ``fill_data``, ``fill_err``                                   in     300 ps      from the fill route register
   ``fill_ready``                                                                out    300 ps      to the fill route
   ``install_valid``, ``install_data``, ``install_poison``, ``install_addr``     out    300 ps      to the install merge
   ``install_ready``, ``install_done``                                           in     300 ps      from the install merge
   ``cfg_window``                                                                in     300 ps      from the ``WINDOW`` register
   ``evt_*``                                                                     out    300 ps      to the event counters
   ``rst_n``                                                                     in     250 ps      from the reset pipeline flop beside the slice, leaving
                                                                                                    720 ps for the reset fan-out to about 4,300 flops
   ``scan_en``                                                                   in     500 ps      the top's 200 ps plus the spine's fan-out to four slices
   ``scan_in``                                                                   in     40% of T    the tester's 20% at the top plus the route through the
                                                                                                    spine, with T the mode's period
   ``scan_out``                                                                  out    40% of T    as for ``scan_in``
   ============================================================================  =====  ==========  ==========================================================

A flat timing run across both levels with extracted parasitics confirms the
budgets once both are routed.

5. Flow
=======

5.1 Stages
----------

``make`` runs the flow for ``LEVEL`` (``cauca_slice`` by default) and writes
every output under ``build/<level>/``. Each stage is one script that reads
the previous stage's database and writes its own. The stages are listed
below.

.. table:: Stages

   =====================  ==========================  =====================================================  ========================
   Target                 Script                      Work                                                   Writes
   =====================  ==========================  =====================================================  ========================
   ``synth``              ``synth.tcl`` (Yosys)       elaboration with ``read_slang``, LVT mapping           ``1_synth.v``
   ``floorplan``          ``floorplan.tcl``           outline, tracks, macros, spare room, pins, taps        ``2_1_floorplan.odb``
   ``scan``               ``scan_insert.tcl``         plain flops rebuilt as scan flops                      ``2_2_scan.odb``
   ``pdn``                ``pdn.tcl``                 power grid, SRAM supply joins                          ``2_3_pdn.odb``
   ``global_place``       ``global_place.tcl``        timing-driven global placement, chain stitching        ``3_1_global_place.odb``,
                                                                                                             ``scan_chains.txt``
   ``place``              ``place.tcl``               design and setup repair, detailed placement, reports   ``3_place.odb``,
                                                                                                             ``3_place.def``
   ``cts``                ``cts.tcl``                 clock tree, setup and hold repair                      ``4_cts.odb``
   ``global_route``       ``global_route.tcl``        global routing, repair with routed parasitics          ``5_1_global_route.odb``
   ``route``              ``route.tcl``               detailed routing, antenna check                        ``5_2_route.odb``
   ``final``              ``final.tcl``               fill, extraction, timing reports                       ``6_final.odb``, ``.def``,
                                                                                                             ``.v``, ``.spef``
   ``gds``                KLayout ``def2stream.py``   DEF and the kit's cell layouts to GDS                  ``6_final.gds``
   =====================  ==========================  =====================================================  ========================

``flow/platform.tcl`` names the kit's files where they lie in
``$FLOW_HOME/platforms/asap7``, and ``flow/<level>.tcl`` holds the settings of
a level, arranged by stage. Every OpenROAD stage runs on 8 threads and loads
the SS and FF views. A stage reruns when the SHA-256 of its inputs changes
(its script, the settings, the SDC, the previous stage's output, the RTL for
synthesis and the tool's version), never because of a file date. ``make
ci-place`` runs the slice through global placement in about five minutes on
8 threads, and synthesis to global routing takes about 16 minutes. ``make
image`` draws the placed slice into ``doc/images/cauca_slice_place.png``.
The GDS step uses OpenROAD-flow-scripts' ``generate_klayout_tech.py`` and
``def2stream.py`` where they lie, with a run-time technology file in the build
folder, because the kit's file names its LEFs relative to the DEF. The SRAMs
have no layout and stay empty cells in the GDS.

5.2 Checks
----------

The flow stops with an error on each of the faults below, and each check was
seen to fail on a planted fault.

.. table:: Checks of the flow

   ==========================================  ==========================  ============================================
   Fault                                       Stages                      Check
   ==========================================  ==========================  ============================================
   SDC name that matches nothing               floorplan, placement        any OpenSTA warning while the SDC is read
   Unconstrained endpoint or port              floorplan, placement        ``check_setup -verbose``, unconstrained paths
   Macro unplaced or off the grid              floorplan                   a check of every block instance
   Macro outside the core or overlapping       floorplan                   ``place_macro`` and the same check
   Supply pin off its supply net               pdn                         every supply pin, then ``check_power_grid``
   Flop without a scan twin                    scan                        every ``DFF*`` left after the swap
   SLVT above 32% of cells                     placement                   cell count by threshold voltage
   ==========================================  ==========================  ============================================

The project's own measurements run outside the flow, on the final
databases, and each fails on the planted faults of its ``-faults`` target.

.. table:: Own measurements

   ==========================  ===============================  ==================================================
   Target                      Script                           What it measures
   ==========================  ===============================  ==================================================
   ``make flat-timing``        ``scripts/flat_timing.tcl``      setup and hold of the top with the four slice
                                                                netlists, SS and FF, both modes, and every slice
                                                                port against its budget
   ``make layout-metrics``     ``scripts/layout_metrics.tcl``   utilization, outline, channels, SLVT share, clock
                                                                latency and skew at flops, SRAMs and partitions
   ``make scan-shift``         ``scripts/scan_shift.sh``        every chain traced and flushed (verification
                                                                chapter, section 5)
   ==========================  ===============================  ==================================================

For flat timing the top netlist is linked with the slice netlist under each
of the four slice instances, so every slice path is timed through its own
cells, and each copy reads the slice SPEF under its instance path. Each mode
and corner is timed in a session of its own with propagated clocks, the
top-level SDC and the 10% derate on the typical-only SRAM views. For every
slice port, the delay outside the slice is counted from the mean clock
arrival at that slice's flops and compared with the port budget of the slice
configuration, the maximum at SS and the minimum at FF. The run fails on any
unlinked cell, unmatched SPEF name, loaded net without parasitics, SDC
warning, unclocked register or unreadable report line, and on any setup or
hold violation or port over budget. In the top SDC the mean clock arrival counts every
register of the flat design, slices included, where the top's own sign-off
run counts only the spine's registers.

The layout measurements give, for each level, the utilization over the row
area and over the core less macros, the die outline, the macro channels, the
SLVT share of logic cells by count and by area, and the clock latency at
flops, SRAMs and partitions at SS and FF. The slice is held to an aspect of
1.5 to 1.7, its frozen outline, a utilization of 50 to 62%, nine macros and
channels of at least 8 um. The top is held to four partitions with channels
of at most 10 um. Both levels are held to at most 32% SLVT cells. Clock
figures are given for information.

5.3 Synthesis
-------------

Yosys elaborates the RTL with ``read_slang``, flattens the slice, and keeps
the slices of the top as black boxes without parameters. Flops are named after
the register bit they hold (``splitnets`` and ``rename -wire`` before
``dfflibmap``), so equivalence and the chain map find each register under its
RTL name. FSM extraction is off, so state registers keep their RTL encoding.
Eight flops of the slice still come out with generated names, because the
wire they drive has none after optimization. Technology mapping uses LVT only, with the stock delay script
``abc_speed.script`` of OpenROAD-flow-scripts, which gave 250 ps more slack at
synthesis than ABC's default mapping for 7% more cell area. SLVT cells come
only from setup repair. ABC fails on several Liberty files of one corner, so
the LVT logic views are merged into one file in the build folder.

The placed slice holds a fanout limit of 24 during repair, which the SDC does
not carry. Without it the repair strings the 4,451 loads of ``scan_en`` into
one chain of 40 buffers.

6. Results
==========

The slice at each stage gives the figures below, at SS for setup and FF for
hold, from flow commit ``35ae504`` (placement to routing) and ``d545541``
(final). Clocks are ideal at placement and propagated after the tree. Slack
figures are estimates, because the SRAM paths rest on their typical views,
and up to global routing the parasitics are estimated. The final figures
come from extraction of the routed database.

.. table:: Slice by stage

   ===================================  ==============  ==============  ==============  ==============
   Figure                               Placement       Clock tree      Global route    Final
   ===================================  ==============  ==============  ==============  ==============
   Standard cells                       24,081          26,228          26,366          26,366
   Standard-cell area                   3,490 um2       3,817 um2       3,835 um2       3,835 um2
   Utilization                          58.6%           64.1%           64.5%           64.5%
   Worst setup slack (SS)               +15.33 ps       -1.20 ps        -14.80 ps       -17.37 ps
   Total negative slack (SS)            0               -1.20 ps        -21.41 ps       -30.79 ps
   Worst hold slack (FF)                -9.96 ps        -0.92 ps        +6.02 ps        +4.00 ps
   ===================================  ==============  ==============  ==============  ==============

The die is 87.480 x 138.780 um, with 4,349 scan flops in eight chains of 543
to 544 and 110 clock gates. Hold repair places about 1,000 delay cells
(``HB4xp67``), which take utilization from 58.6% to 64.5%. Global routing has
no overflow with adjustments of 0.6 on M2, 0.45 on M3, 0.2 on M4 and M6 and
0.15 on M5, and the router converges to no violation in eight passes and
2 h 01 min on 8 threads, with 231.7 mm of wire and 311,150 vias. The first
three passes take most of that time, because they route every net again.

At the final database the two setup misses run from the waiter store's
``pred_match`` register to a waiter's clock-gate enable and from a bank
address register to an SRAM address pin, where a hold delay cell drives a
long wire. The ECO stage repaired both before routing, but routing the 136
changed nets again ran the router's first pass over every tile, about an
hour, so the repair is held back for now (run record "Slice routing, second
pass").

The flops' clock latency at SS spans 244 to 361 ps, a skew of 117 ps, and
the SRAMs' 318 to 420 ps (``make layout-metrics``, extracted parasitics). The
lower SRAM of the outer column is furthest from any leaf of the register
tree, so it is clocked latest.

.. figure:: images/cauca_slice_route.png

   Routed slice, pin edge on the left, signal wires coloured by layer: M2
   blue, M3 green, M4 orange, M5 red and M6 purple. Macros are dark grey.

.. figure:: images/cauca_slice_place.png

   Placed slice, pin edge on the left. Macros are dark grey, logic light grey
   and the spare room amber. Flops are coloured by unit: waiter store orange,
   response green, install red, miss table yellow, fill buffer teal, fetch
   queue purple, request buffer pink, and the slice's own registers blue.

7. Top level
============

7.1 Slice views
---------------

The top sees each slice through an abstract LEF and one Liberty timing model
for each of the SS, TT and FF corners, all in ``build/cauca_slice/views/``.
``make views`` writes them from the latest slice database, from
``3_place.odb`` up to ``6_final.odb``, and writes them again when that
database, the slice SDC or the script changes. The abstract keeps the pins on
the spine edge and the M6 straps of the slice grid as the ``VDD`` and ``VSS``
pins. Each model is written in an OpenROAD session of its own with only its
corner loaded, because with several corners loaded the fast model took the
slow clock-to-output. The model's SDC is the slice SDC with the clock port
left without a driving cell, which would otherwise add 25 ps to every arc.
Parasitics are estimated from placement up to global routing and extracted
once the slice is routed. The extraction reaches the timer through a SPEF
that the session writes and reads back, and the session stops without a
model if any driver of the slice is left without extracted parasitics
(``report_parasitic_annotation``). From the clock tree stage on, the clock
is propagated, so the model's arcs include the slice's insertion delay.

7.2 Outline
-----------

The die is built from the slice outline, the spine column and the channel
between the north and south slices. The derivation is listed below.

.. table:: Top outline derivation

   ===============================  ===================  ==================================================
   Item                             Value                Derivation
   ===============================  ===================  ==================================================
   Slice                            87.480 x 138.780 um  the slice abstract
   North pins                       735                  request, four response lanes, register port,
                                                         ``clk``, ``rst_n``
   Pin field at two tracks          40.3 um              735 / (1 / 0.096 + 1 / 0.128) on M5 and M7
   Spine column                     48.762 um            the field less the slots beside the M7 straps,
                                                         plus 2.5 um at each end, in whole sites
   Channel                          8.100 um             the most below 10 um that puts the north slices
                                                         on a multiple of 8.64 um
   Die                              223.722 x 285.660    2 x 87.480 + 48.762 and 2 x 138.780 + 8.100
   ===============================  ===================  ==================================================

The spine width is found by the floorplan script, which widens the field one
site at a time until its free slots hold every north pin. 8.64 um is the
least common multiple of the row height (0.27 um) and the M4 and M6 track
pitches (0.048 and 0.064 um), so a slice origin on that grid keeps every
slice pin on a top-level track. The core equals the die, and the slices sit
against the die edges.

7.3 Slices
----------

``u_slice0`` and ``u_slice1`` are placed R0 east of the spine, ``u_slice2``
and ``u_slice3`` MY west of it, so that every slice has its pin edge against
the spine column. The placement is listed below.

.. table:: Slice placement

   ============  ===========  ===========  ===================
   Instance      Position     Orientation  Lower left corner
   ============  ===========  ===========  ===================
   ``u_slice0``  north-east   R0           136.242, 146.880
   ``u_slice1``  south-east   R0           136.242, 0
   ``u_slice2``  north-west   MY           0, 146.880
   ``u_slice3``  south-west   MY           0, 0
   ============  ===========  ===========  ===================

The slices are placed with ``place_macro``, which puts the mirrored copies on
track. The floorplan stage then checks that no slice has moved from its
planned corner and that every signal pin of every slice lies on a top-level
track of its layer, and stops otherwise.

7.4 Pins
--------

Each edge has its own pin field, with pins spread evenly over free track
slots. The fields are listed below.

.. table:: Top pin fields

   ======  =====  ======  ==================================  =================================================
   Edge    Pins   Layers  Span                                Order (west to east, or bottom to top)
   ======  =====  ======  ==================================  =================================================
   North   735    M5, M7  the spine column less 2.5 um ends   lane 3, lane 2, ``req_*``, ``clk``, ``rst_n``,
                                                              ``reg_*``, lane 0, lane 1
   South   248    M5, M7  the spine column less 2.5 um ends   chains of ``u_slice3`` and ``u_slice2``,
                                                              ``fetch_*``, ``scan_en``, spine chains,
                                                              ``fill_*``, chains of ``u_slice0`` and ``u_slice1``
   East    167    M4, M6  the east channel                    ``install_*``
   ======  =====  ======  ==================================  =================================================

North and south pins take every other track, and no slot lies within 0.15 um
of an M7 strap, where the strap and the via stacks under it would short the
pin. The 7.56 um channel has too few slots at two tracks for the install
link, so its pins take every track.

7.5 Rows and taps
-----------------

Rows cover the spine column and both channels. ``tapcell`` cuts them around
the slices with a halo of 0.54 um across and one row along, and places taps
25 um apart. Rows within 0.7 um of the north and south edges are removed
first, because pdngen drops the vias of a rail at the end of the grid
(PDN-0195) and leaves that rail and its row's cells unconnected.

7.6 Power grid
--------------

The spine's rails rise through stacked vias to M7 straps at 21.6 um per net,
which leave the spine's other M7 tracks to its signals. Over the slices,
which route no signal above M6, a grid of their own replaces those straps by
denser ones that land on every M6 supply pin. M8 and M9 carry a mesh over
the whole die, and every M9 strap is a supply pin of its net. The grid is
listed below.

.. table:: Top grid

   ==============  ==========  ========  ===============================  ======================
   Layer           Direction   Width     Pitch of one net                 Joined to
   ==============  ==========  ========  ===============================  ======================
   M1, M2          rails       0.018 um  0.54 um                          M7
   M7, spine       vertical    0.544 um  21.6 um, nets 10.8 apart         M2 rails, M8
   M7, slices      vertical    0.544 um  10.8 um, nets 0.112 apart, one   slice M6 pins, M8
                                         pair on the slice's centre line
   M8              horizontal  1.600 um  10.8 um, nets 5.4 apart          M7, M9
   M9              vertical    1.600 um  21.6 um, nets 10.8 apart         M8, supply pins
   ==============  ==========  ========  ===============================  ======================

Every V6 array, in the joins to the slice pins and in the stacks from the
M2 rails to M7, has its cuts on a pitch of 0.08 um in both directions, so
they stand 48 nm apart against the rule's 45 nm. pdngen's default put the
stacks' eight cuts 34 nm apart. A join to a slice pin has 21 cuts on its
0.544 x 0.288 um crossing. The M8 to M9 arrays have a cut pitch of 0.114 um.
The stage stops unless each of the 26 ``VDD`` and 26 ``VSS`` pin shapes of
every slice carries an M6 to M7 via, and unless ``check_power_grid`` finds
both nets connected.

7.6.1 Drop budget
~~~~~~~~~~~~~~~~~

The 3% static drop is shared as 1.5% inside the slice and 1.5% in the top
grid, 10.5 mV at the typical supply of 0.7 V. Each slice drew 41.8 mW at TT in
its own sign-off run, which is 59.7 mA on each rail. The spine's own cells
drew about 5 mW in the top's run, 3% of the total, and are left out. The grid is sized for about 1.2%, so that
a routed slice that draws more still meets the share.

The drop analysis joins a hardened block's current to the middle of each of
its supply pin shapes. For a slice these are its 26 M6 straps of each net,
whose middles all lie on the slice's vertical centre line, so the current
first runs along the M6 straps to the M7 straps that cross them. The
technology LEF gives widths and cut rules but no resistance, so the kit's
values are used: 0.38 ohm a square on M6 (1.32 ohm/um at 0.288 um), 0.40 ohm
a square on M7 (0.74 ohm/um at 0.544 um), 8.2 ohm a cut on V6 and V7 and
6.3 ohm on V8. M8 and M9 take the extraction rules' 8.4e-3 and
8.9e-3 ohm/um at their minimum width, 0.34 and 0.36 ohm a square. Each M9
pin feeds its net over its whole length.

With M7 straps at 21.6 um per net over the slices, the nearest ``VDD``
straps of ``u_slice1`` stood 8.6 and 13.0 um to either side of its centre
line. The M6 run to them was 6.8 ohm for one pin and 0.26 ohm for all 26, or
15.7 mV of the 22.7 mV that the first complete run measured. The terms of
both grids are compared below.

.. table:: Drop terms of the top grid at one slice, VDD

   ===================================  ======================  ======================
   Term                                 First grid              This grid
   ===================================  ======================  ======================
   M6 from the pin middle to a strap    8.6 and 13.0 um         0.06 um
   M6 run, one pin and all 26           6.8 ohm, 0.26 ohm       0.08 ohm, 0.003 ohm
   Drop in the M6 run at 59.7 mA        15.7 mV                 0.2 mV
   V6 cuts at one crossing              6, 1.37 ohm             21, 0.39 ohm
   M7 run to the nearest M8 strap       up to 10.8 um           up to 5.4 um
   Static drop at the slices            3.24% VDD, 2.77% VSS    0.92% VDD, 1.02% VSS
   ===================================  ======================  ======================

The last row of the first grid is the sign-off figure of the first complete
run, which the stage's own analysis (``analyze_power_grid`` in
``flow/top_pdn.tcl``, report ``pdn_drop.txt``) also read when it was run on
that grid. The figure of this grid is the stage's own, on flow commit
``4a7af01``. The pair on the centre line removes the M6 run, and the denser M8
halves the M7 run and puts twice as many V7 and V8 joins under each slice.
Wider M8 and M9 straps or more supply pins would change little, because every
M9 pin already feeds its strap along its length and the drop lay below M7.

7.7 Synthesis and scan
----------------------

The top is synthesized with ``cauca_slice`` as a black box, and only
``cauca_mshr`` is written. Yosys folds the four bits of the reset pipeline
register ``slice_rst_n`` into one flop, because they share one input. The
top's settings list that register, and synthesis maps it to single-bit flops
and keeps them before the first optimization, so that each slice gets its
own reset flop beside its ``rst_n`` pin. Memory read registers are kept as
flops (``synth -nordff``), because Yosys otherwise merges the fill route's
``record_head`` into the read port of its record FIFO, where the register
loses its RTL name and the rtl check finds no partner for it. The scan stage
swaps the spine's 5,941 flops to ``SDFH`` (flow commit ``3584ac3``), and
chains 0 to 7 are stitched over the spine column after global placement,
742 to 743 flops each. Chains 8 to 39 pass through to the slices in the RTL.

7.8 Results at placement
------------------------

The top through placement gives the figures below, at SS with ideal clocks
and the slice's SS model from its global-route database. They are estimates,
because the slice model rests on the SRAMs' typical views and on estimated
parasitics.

.. table:: Top at placement

   ===================================  ==============================================
   Figure                               Value
   ===================================  ==============================================
   Die                                  224.478 x 286.200 um
   Standard cells                       17,134, of which 3,987 scan flops
   Threshold voltage                    LVT 99.9%, SLVT 0.1%
   Standard-cell area                   2,745 um2
   Utilization of spine and channels    18.0% of 15,284 um2
   Worst setup slack (SS)               +24.8 ps
   Total negative slack (SS)            0
   Worst hold slack (FF, ideal clocks)  -9.8 ps
   ===================================  ==============================================

The worst path runs from ``u_slice0/fetch_valid`` through the fetch merge's
round-robin select back to ``u_slice0/fetch_ready``, within one cycle. The
stages took about 40 s for synthesis, 20 s each for floorplan and scan, 2 min
each for the grid and global placement and 50 s for placement. Clock tree,
routing, the grid's static drop and flat timing across both levels are not
run at the top at that point.

7.9 Clock tree and routing
--------------------------

The spine register of every slice link is placed before global placement,
level with the pins that it serves and spread across a strip 12 um wide
along that slice's pin edge. The registers are found by query: every flop
that meets the pins of one slice alone, directly or through at most two
buffers or inverters, and the rest of that slice's fill boundary stage,
install landing register and install page. The window register meets all
four slices and stays where the placer puts it. The install port's output
registers go to a strip 24 um wide at the east end of the channel between
the east slices, beside their pins. These registers stay fixed while the
placer puts the rest of the spine around them at its own density, and
detailed placement legalizes them afterwards. Every clock gate is copied
into clusters of at most 16 registers, each copy at the centre of its
registers, as in the slice.

The builder's tree reaches the gate copies and the free registers, and each
copy drives its registers directly. A gate whose registers come early is
delayed at its clock pin by one buffer for each 16 ps of its lead over the
spine's mean arrival. A trunk of its own with delay stages takes the clock
to the four slice clock pins, so that each slice's earliest clock sinks (the
view's ``min_clock_tree_path``) meet the spine's mean arrival. The slices'
flops then come about 140 ps after the spine's, which the slice outputs into
the strip registers need for hold. Clock wires are split at 60 um, and
signal wires get repeaters at most 100 um apart with slew and capacitance
margins of 20% before timing repair, because the routed wires run longer
than the placement estimate. Hold is repaired after global routing on
placement parasitics to a margin of 9 ps, with the clock wires estimated on
M5 as in the tree stage, and the design is routed globally again afterwards.
Detailed routing on M2 to M7 stops after 24 passes.

Flat timing of both levels' netlists with their SPEFs reads hold at the
slice pins worse than the top's run on the slice's timing models: on the
top of ``17a8476``, at its ECO stage's input, -11.80 ps behind the slice
inputs against -0.96 ps on the models, and after the stage -0.02 ps at
``g_lane[1].u_response_lane.skid_beat[25]_reg``, a load of a slice output,
where the models read +6.01 ps. The ECO stage of the top
(``flow/top_eco.tcl``) therefore runs the flat timing script on the
extracted routed top in all four sessions. Each slice input whose worst
flat hold slack is below 8 ps gets one HB4xp67 at its pin for each 35 ps of
shortfall, and so does each top-level load of a slice output while its flat
setup slack is at least 100 ps. The same stage gives each port register more
than 40 ps ahead of the spine's mean clock arrival at SS one BUFx2 at its
clock pin for each 12 ps of lead, since free registers hang on the
builder's tree level with the gates' clock pins and come a gate's delay
ahead of the gated registers.

The stage then routes the whole top again from fresh guides, with the
other wires as the router's start. Where the router stops at a pin without
access point (DRT-1231), the stage leaves that pin in
``5_3_eco_retry.txt``, and make runs ``flow/top_eco_route.tcl`` at most
twice: a fresh session that reads the stage's placed database, destroys
the wires of the nets on that pin's cell, clears the stored access points
and routes again. On the slice views of ``ebf90e3`` the router stopped at
``slice_fill_data[20]_reg/D``. A second route in the stopped session stayed
at 22 markers for 60 passes; in a fresh session the top of ``fdd499e``
routed clean in four passes.

The results of the first complete run (flow commit ``9cc5b67``), of the
first closure pass (``02a7c54``, which moved the boundary registers after
placement and built a tree under every gate copy) and of the present flow
(``5243874``), each on 8 threads, are listed below.

.. table:: Top from the clock tree to global routing

   ==================================  =====================  =====================  =====================
   Figure                              First complete run     First closure pass     Present flow
   ==================================  =====================  =====================  =====================
   Gate copies                         none                   294 for 78 gates       288 for 78 gates
   BUFx12f in the clock tree           not counted            1,139                  31
   Gate delay buffers                  none                   none                   165
   Repeaters before the tree           none                   1,276 in 684 nets      721 in 681 nets
   Hold delay cells, tree and routing  620 and 1,264          568 and 491            1,085 and 402
   Setup and hold at global routing    -2.06 and -10.49 ps    -1.54 and +2.05 ps     +18.43 and -0.23 ps
   Global-route overflow               0                      0                      0
   Standard cells                      23,065 (3,587.8 um2)   26,349 (4,507.6 um2)   25,640 (4,211.6 um2)
   Detailed routing                    clean, 10 passes,      7,777 violations       clean, 15 passes,
                                       1 h 03 min             after the first pass   47 min
                                                              of 38.0 min, stopped
   ==================================  =====================  =====================  =====================

The first complete run reached +7.3 ps of setup and +4.3 ps of hold at
sign-off, with 362,800 um of wire. Its sign-off run was open on rtl, static
IR drop, DRC, clock slew and slew, for the causes given in the run record
"Top, first complete run". The present flow routed 388,750 um of wire.
Its causes and results are in the run record "Top placement and clock tree
redesign".

8. Late change
==============

8.1 Patched slice
-----------------

The late change poisons an errored fill beat's line in 4 x 64 new flops of
the fill engine instead of aborting the page. It is made as an ECO on the
frozen slice's routed database, so the frozen RTL and scripts stay as they
are and ``make`` still rebuilds the frozen database. ``make eco-sources``
applies ``eco/rtl.patch`` to a copy of ``rtl/`` and ``tb/`` in
``build/eco/src``, and ``make eco-slice`` runs the flow's own
``synth.tcl`` on the patched RTL into ``build/cauca_slice_eco/1_synth.v``.
That netlist is the reference of the ECO's equivalence check. The ECO stage
``flow/eco_change.tcl`` then patches a copy of the frozen
``6_final.odb`` and writes ``6_final.odb``, ``.def``, ``.v`` and ``.spef``,
the chain map and the change report ``reports/eco_change.txt`` in
``build/cauca_slice_eco``. Outline, pins, pin order and macros do not move.

8.2 Functional patch
--------------------

No tool computes the patch, so the stage compares the two synthesized
netlists and copies only the changed logic into the routed database. Both
netlists are linked into databases of their own beside the routed one.
Registers are paired by name. Flops are named after the wire they drive, so
three groups of registers change their names with the RTL and are paired as
listed below.

.. table:: Registers paired across a change of name

   ===================================  ===================================  ==============================================
   Frozen netlist                       Patched netlist                      Reason
   ===================================  ===================================  ==============================================
   ``u_miss_table.entry_fill_done[*]``  ``entry_drain[*]``                   the flops drive the slice's ``entry_drain``
                                                                             wire once the abort term is gone
   ``u_response.lane_first``            ``u_response.lane_counted``          the lane head bit carries the count flag, and
                                                                             ``lane_first`` is a new free register
   ``_42065_`` to ``_42072_``           ``_46364_`` to ``_46371_``           flops that drive no named wire are numbered in
                                                                             the same order in both netlists
   ===================================  ===================================  ==============================================

Synthesis maps the unchanged RTL differently once the netlist around it
changes, so cones cannot be compared by structure. Both netlists are
simulated instead, on 6,144-bit words that every port, register output and
macro output shares in both. A third of each word is uniform and the rest
holds bits that are 1 in one case of 8 or 64, or 0 in one case of 8 or 64,
which reaches conditions such as a full table. A register input, clock-gate
enable, macro input or output port of the patched netlist is changed when
its word differs from its frozen twin's, when the registers, ports and macro
outputs behind it differ, or when a new or removed register lies behind it.

The patched RTL is the frozen RTL in which no page aborts. The registers
listed below are therefore held at their reset value, so that the frozen
abort logic computes what the patched netlist computes and keeps its cells.
The list is ``eco/ties.tcl``. In the frozen netlist's simulation each tied
register's output takes its constant word, and it counts neither as a
removed register nor as a leaf behind an endpoint. A leaf that remains in a
frozen support only through logic that a tie constant masks is tested by
flipping its word, and it counts only where the endpoint's word follows.

.. table:: Registers held at a constant

   ====================================  =====  ===============================================
   Frozen register                       Q      Reason
   ====================================  =====  ===============================================
   ``u_fill_engine.beat_err_reg``        0      an errored beat is written as any other, and
                                                the patched netlist keeps the register
   ``u_fill_engine.aborted_reg``         0      no page aborts
   ``entry_aborted[*]_reg``              0      no miss table entry aborts
   ``u_response.replay_held[24]_reg``    0      the replayed job's abort bit is 0
   ====================================  =====  ===============================================

In the routed database, the loads of each tied register are recorded
before the patch, through the layout's buffers and with the scan input of
the next flop left on the register. Once the changed cones are connected,
every recorded load that a cone has not taken over moves onto its own
``TIEHIx1`` or ``TIELOx1`` (``TIEHI`` for the QN pin of a flop whose Q is
0). The patched cones read the register itself, so the errored-beat flop
still drives the new poison logic and its scan successor. Logic that
becomes constant stays in place.

An endpoint whose patched support holds leaves beyond the frozen one,
with equal words, is tested the other way round: each surplus leaf's word
is flipped in the patched cone, and the endpoint counts as changed only
where its word follows (``ECO_REDUNDANT_LEAVES=0`` counts every such
endpoint as changed). The chain walker's ``loading`` reads
``commit_entry`` and more in the patched netlist only through bypass terms
that ``held`` and ``loading`` exclude whenever ``read`` can set it; its
417 surplus leaves, with those of ``u_install.state[1]``, changed neither
word, and both keep their frozen cones.

Where the change alters a frozen cone through a single leaf, every net
behind that leaf gets another word than its frozen twin, and the whole cone
would be built again and placed where the slice has room. The read counts
(``u_miss_table.slot_count``) are such a cone: their next state differs
only through ``read_done``, which counts a line whose lane entry carries
the count flag (the frozen ``lane_first`` bit, ``lane_counted`` in the
patched netlist) where it counted a line without ``rsp_err``. Built again,
their cone (with its replay and push terms) lay 40 to 80 um from its
registers beside the bank columns and missed setup by 233.67 ps after the
fix stage, where the frozen cone meets it by 39 ps (run record "Read
counts kept in the late change"). ``eco/rewires.tcl`` therefore lists such
leaves:

.. table:: Leaves read elsewhere

   ==================  =================================  ==========  ======================================
   Frozen leaf         Read in its place                  Complement  Endpoints
   ==================  =================================  ==========  ======================================
   ``rsp_err_reg/QN``  ``u_response.lane_first_reg/QN``   yes         ``u_miss_table.slot_count[*]_reg/D``
   ==================  =================================  ==========  ======================================

The loads of the leaf whose endpoints all lie among the listed ones are
found in the frozen netlist, through buffers and inverters with their
polarity, and move to the other register's pin or to a new inverter of it
(here ``_38035_/A`` to the inverter ``eco_rewire_inv_0``, ``_38065_/A``
behind the inverter ``_32612_`` to the pin itself). The frozen netlist is
simulated so rewired, and the routed database is rewired the same way
before the changed cones are built, where each routed load must still be
driven, through the layout's buffers, by its frozen driver. A load that
also reaches other endpoints stops the stage (seen with the endpoints
narrowed to ``slot_count[1*]``: ``_38035_`` reaches six others). A wrong
polarity is not caught by the rewiring itself: with the complement left
out, the comparison found all 28 read-count endpoints changed, and built
their cone as before.

Each changed endpoint is connected to its cone from the patched netlist. A
net of that cone is taken from the routed database where a frozen net has
the same word and the same support, found at its driver's output pin, which
keeps its name through placement and repair. Its complement is taken
through a new inverter. Every other cell is copied from the patched netlist
under its name with the prefix ``eco_``. Logic of the routed database that is
left without loads is then removed, and so are the registers that the
change drops; the sweep takes its next cells in the order of their names,
so that the cells made after it are numbered alike in every run. The next flop of a removed register's chain takes that
register's scan input. The comparison is no proof: sign-off's equivalence
check of the result against the patched netlist decides.

8.3 Placement, clock and scan
-----------------------------

The new flops start in rows inside the room that the floorplan keeps free
(section 1.3), found as the database's one soft blockage. Each new clock
gate gets one ``ICGx4`` copy for every 16 of its flops, at their centre,
clocked from the leaf of the nearest existing gate, as in the clock tree
stage. A new register on the free clock takes the leaf of the nearest free
register. Every other new cell starts at the centre of the placed cells on
its nets. Once legalized, the new logic and the new flops are spread by the
global placer with every start cell and gate copy locked (target density
0.8, overflow 0.1, 64 bins, each new cell padded by one site on either
side), because flops kept in the room left their look-up wires to cross
its column. On the slice of ``ebf90e3`` the spread without padding, at an
overflow of 0.2, brought the north-west block to 93% of cell area and left
1,116 units of global-route overflow, and the padded one left 6. Where the
placer diverges, the new cells stay on their legal places. The spread
flops of one gate copy then lie
far apart, so each new gate's flops are grouped again by place, halving
along the longer side until no group has more than 16 flops or spans more
than 24 um of half perimeter, and each group gets a copy at its centre,
clocked from the leaf of the nearest existing gate. Without the regrouping
one routed copy drove 60 fF with 472 ps of slew at its flops, and hold read
-317 ps. Groups limited by count alone left 78 clock pins over the 60 ps
slew limit at TT. Legalization moves only cells that are new or
resized. Where it finds no free site within its default reach (500
sites and 100 rows), it runs again within 2,000 sites and 400 rows: with the
read counts' cone kept, four poison flops spread into the north-west block
stopped it with DPL-0036, and the wider reach moved 39 new cells by over
10 um, the furthest by 56.5 um. It moves flops of the crowded blocks by up to tens of microns, so
the flops are grouped again on their legal places (63.9 um of largest half
perimeter before, 30.3 um after) and once more after repair, and only the
copies are legalized after each regrouping, every other cell held: with
the other new cells free, the copies pushed the new logic about and the
first round's setup read -461.3 ps in a trial. Each copy takes the clock
pin's net of the nearest existing gate, and with it that gate's balancing
delay (copies of one gate ranged from 141.8 to 275.5 ps of latency at FF).
One clock buffer (``BUFx8``) per new gate at its copies' centre is a trial
setting (``ECO_GATE_CLOCK_BUFFER=1``, off by default): its nets reach 13
to 15 copies across the block, and its run read hold -41.38 ps against
-12.83 ps without it (section 8.7).

The flops of each new gate form one scan run in nearest-neighbour order,
which enters the chain ahead of the chain flop nearest to its last flop,
so that a scan input crosses from one clock branch to another only at the
run's entry. The few other new flops join the chain of the nearest chain
flop, ahead of it. Joined one by one, every poison flop took its scan
input from a flop on another branch, and every hold miss of the first
round was at such a scan input (87 of them in the run of ``fddea14``).
Hold at the runs' entries is repaired with 40 ps more than the clock's
hold uncertainty, set on the entry flops' clock pins until the route. The
chains are 542 to 660 flops long (543 to 621 before). The chain map is
written again with the removed registers left out and the new flops in
place, and ``make eco-scan-shift-cauca_slice`` traces and flushes every
chain of the changed slice.

8.4 Repair and routing
----------------------

Every net is estimated from placement for repair. Earlier versions read
the start's SPEF for the unchanged nets after the estimate, and that
dropped the estimates of every net that the SPEF does not hold, so that
the new and changed nets had no wire during repair (``beat_err_reg/QN``,
whose new loads lie 65 um away: 13.6 fF estimated, 0 after the SPEF, and
47.8 fF at 411.9 ps of slew once routed); read before the estimate, the
SPEF is replaced by it. A repair of the changed endpoints with more setup
uncertainty at their clock pins (``ECO_CHANGED_SETUP_MARGIN``, in ps, 0 by
default) was tried at 80 ps, since the route's detours add far more to
their paths than the estimates hold; its effect stayed within the routes'
spread (section 8.7).
The routing of the patch stays
inside the frozen abstract's obstructions, read from the frozen views,
because the top routes close to them: M2 to M6 are blocked in the strips of
the die outside that box, on every edge but the west one with the pins.
An earlier version took the box from the start's wire shapes and blocked
only M2 to M4, since M5 blocked from that box overlapped the enclosures of
the start's V5 vias (22 violations), and its M6 wires then ran up to
0.126 um past the abstract. ``repair_design`` buffers the frozen nets that
the patch loads further (the reset and the fill engine's selects) with
margins of 20% on slew and capacitance, and ``repair_timing`` repairs setup
with a 20 ps margin and without removing buffers, and hold with the flow's
6 ps. Delay cells are barred outside hold repair. The margins are there
because the nets that repair changes are judged on placement estimates and
route longer. The wires of the changed nets are then removed, a net being changed
when a cell on it is new, resized or moved or when its pins changed, and the
router takes the whole slice again from fresh guides with every other wire
as its start, as the flow's own repair stage does. Global routing runs on
the flow's layer adjustments less 0.1 (0.05 on M5) with 100 congestion
iterations, and may end with at most 128 units of overflow
(``ECO_OVERFLOW_LIMIT``), because on this patch it leaves single units
(4 in 4 gcells at one spot of frozen logic whatever the adjustments, and
31 to 65 units with the regrouped leaves), which the detailed router
clears. Its timing on parasitics estimated from the guides
is noted before detailed routing. A repair on those guide parasitics,
as the flow repairs after its global route (``ECO_GUIDE_REPAIR=1``, off
by default), stopped at the start of ``repair_design`` in its one trial
(RSZ-0074: the global route of an unchanged net in the top row of cells
reached 2 of its 7 pins). The stage stops with an error unless the
first round's detailed route ends with no violation. The first round
writes its start before routing (``eco_change_unrouted.odb``). Where the
router stops with DRT-1231 at a pin without access point, as it did at a
frozen flop's ``SE`` pin among the padded new cells, the stage leaves the
pins in ``eco_change_retry.txt`` and make runs ``flow/eco_change_route.tcl``
at most twice: a fresh session that reads that start, removes the wires of
the nets on those pins' cells and the stored access points, routes the
whole slice again as the round does and ends the round. It serves the
stage's default settings only. Timing-driven global routing
(``-critical_nets_percentage`` 5 and 15) read worse on the guides than the
stage's route (-887.0 and -1,066.2 ps against -889.3 ps) and is not used. ``ECO_ROUTE_SCOPE=changed``
routes the changed nets alone with every other net held as fixed metal,
which suits a few dozen nets but left 49,034 violations on this patch
(section 8.7). The routed result is extracted. Where it misses setup, the
stage swaps threshold voltages on the routed wires: every LVT or RVT cell
on a path that misses by less than 5 ps (``ECO_SWAP_MARGIN``) takes its
SLVT twin, pass by pass, until no path misses or no cell is left. The
twins differ only in their implant layers, so every pin and wire stays and
the extracted parasitics stay exact. The drivers of nets over their slew
or capacitance limit then take their SLVT twins too, in up to three
passes. Clock gates and cells that drive a
clock net are left out, because a swap there moves the slice's clock
latency against the views that the top balances. The resizer's own
footprint matching was not used, since it also changes drive strengths
whose pins lie elsewhere (AO21x1 to AO21x2). A further round of repair and
routing is possible (``ECO_ROUNDS``, 1 by default): every second round
tried made the misses worse once extracted (-329.6 to -467.9 ps), since it
routes the patch's nets again through the crowded block. A later round
repairs in place (``ECO_LATER_REPAIR=in_place``): ``repair_design`` and
``repair_timing`` keep every cell's footprint, and only slew and hold
repair add cells. Its global route may end with up to 400 units of
overflow (``ECO_LATER_OVERFLOW_LIMIT``) and its detailed route has 24
passes (``ECO_LATER_PASSES``). A later round whose routing does not end
clean, or that still leaves a net without wires after one more route of
the whole slice, is not kept, and the stage's result is the last clean
round, written as ``eco_change_roundN.odb`` (after its swaps). A leaf
round (``ECO_LEAF_ROUND=1``, off by default) routes the new gates' clock
leaves again with every other net held and is kept only if it ends
clean. The change list, fill and outputs are made from the result in a
session of its own (``flow/eco_finish.tcl``). Each round routes again
every net that differs from the start, not only those of its own repair,
since the global router keeps the other nets' wires fixed: around the
first round's wires the second round's nets left 290 units of overflow in
274 gcells. The routing strips outside the frozen box are each a fence of
the layer's minimum width at the box edge and a wide remainder beyond a
gap of that width, since the router asks wide-metal spacing (0.072 um on
M5) of any obstruction wider than the minimum. The stage's report lists
the cells added, removed, resized (threshold-voltage swaps apart) and
moved and the nets changed, the figures that sign-off's ``frozen`` check gives.

A fix stage (``flow/eco_fix.tcl``) then repairs the ECO stage's routed
result on its extracted wires, in five sessions (``ECO_FIX_PASS`` 1 to
``ECO_FIX_PASSES``, 5), each a make target of its own reading the routed
database of the one before and the stage's report as that pass left it:
a second repair
in the session that read a round's extraction stops at EST-0104
(inconsistent parasitics state). Each pass runs one round
(``ECO_FIX_ROUNDS``):

- clock sources: each start clock net whose driver is a start buffer with
  a single start load (a balancing delay of the clock tree, which the ECO
  stage's nearest-gate rule gave new gate copies) gets that load back, and
  the new copies move to a BUFx4 of their own on the balancing buffer's
  place, fed from its input net (run record "Slice line poison ECO, clock
  sources and fix passes");
- clock leaves: every leaf of a new clock gate whose clock slew at SS
  reaches 60 ps (``ECO_FIX_CLOCK_SLEW``; sign-off's limit holds at TT,
  where slews are smaller) is split by a further copy of the gate on the
  same clock, enable and scan-enable nets, which drives the half of the
  flops further from the gate; clock gates of the frozen start are left
  alone, since the top balances the latency that they set;
- slew and capacitance repair from the second pass on (``ECO_FIX_SLEW``)
  with 40% margins (``ECO_FIX_SLEW_MARGIN``), since the nets that the
  resizer changes are estimated from placement and its buffers land where
  the north-west block has room, so they route longer than estimated;
- repair on the routed wires, in the fifth pass (``ECO_FIX_WIRES``): the
  resizer's slew repair builds its buffer tree from a Steiner tree of the
  placed pins, on which a net that the router took far round meets its
  limit, so it counts such a net as repaired and adds nothing. This step
  reads the slews of the extracted wires instead: the loads of each
  signal net with a sink over its limit are halved by place along the
  longer side until a group spans at most 20 um of half perimeter and
  holds at most 8 loads, and each group with a sink over the limit gets a
  BUFx4f of its own at its centre (``wire_groupN``), fed from the net. A
  new gate copy whose leaf reaches the clock slew bound and clocks one
  flop, which the leaf split cannot halve, moves onto that flop's place,
  and legalization gives it the nearest free site (16 um away for the
  flop in a one-row gap between banks, run record "Late change, repair
  on the routed wires"), and all its nets are routed again;
- hold repair at the flow's 6 ps margin;
- legalization of the new and resized cells alone, a route of the whole
  slice from fresh guides with every wire as the router's start
  (``ECO_FIX_SCOPE=all``), extraction and threshold-voltage swaps as in the
  ECO stage.

A round is kept when its route ends clean, it gains on setup, hold or the
slew and capacitance findings, and it loses at most ``ECO_FIX_TOLERANCE``
(1 ps) of a missed setup or hold; otherwise the pass hands on its start
unchanged. Setup repair (``repair_timing -setup`` with a 2 ps margin,
after the slew repair) runs from the third pass on (``ECO_FIX_SETUP``): its
cells route longer than their estimates, and in the first round of an
earlier slice it gave -5.0 ps estimated and -57.4 ps once routed and
swapped, against -37.2 ps at the start, while in the third pass of the
slice of ``ebf90e3`` it took setup from -301.8 ps to -266.1 ps. A round's
global route may end with 256 units of overflow, as the stage's may. Each
pass writes its start before its first route (``eco_fixN_unrouted.odb``)
and the figures that its round is judged against. Where the router stops
with DRT-1231 at a pin without access point, as the third pass of
``9b8be38`` did at ``u_waiter_store.g_waiter[58].entry[0]_reg/SE``, the pass
leaves the pins in ``eco_change_retry.txt`` and make runs it again in a
fresh session (``ECO_FIX_TRY`` 2, then 3) that reads that start, removes
the wires of the nets on those pins' cells and the stored access points,
routes the whole slice from fresh guides and judges the round; the last
try ends the pass at a further stop. Routing the changed nets alone with every other
net held (``ECO_FIX_SCOPE=changed``) did not converge among the poison
flops (121 violations after 8 passes for 58 nets, then DRT-0218 in its
second round). The procedures that both stages share (extraction, routing
set-up, held nets, the routing of changed nets and the swaps) are in
``flow/eco_route.tcl``. Run records "Slice line poison ECO, fix stage" and
"Slice line poison ECO, clock sources and fix passes".

8.5 Top
-------

``make eco-top`` reassembles the top in ``build/cauca_mshr_eco`` from the
frozen top's database with the changed slice's abstract, timing models and
GDS, written by ``flow/slice_views.tcl`` into
``build/cauca_slice_eco/views``. The stage ``flow/eco_top.tcl`` first holds
the changed abstract to the frozen one, outline and every pin shape, and
stops when they differ, since the top's wires end on those pins. It then
puts the four slice instances on the changed abstract, read as a library
of its own, so that the top's database is made with it. The top's
own cells and wires are the frozen ones, so its SPEF is too, and its timing
is reported again with the changed slice's models. The frozen top's SDC
holds each slice's ``install_poison`` at 0 by case analysis, which the
change makes wrong, so the changed top reads ``constraints/cauca_mshr_eco.sdc``,
which reads the frozen SDC and removes that case analysis. The ECO
configuration, the top ECO stage and flat timing use it. The GDS merges the
changed slice into all four instances. ``make eco-flat-timing`` times both
levels flat with the changed slice's netlist and SPEF in
``build/flat_timing_eco``.

8.6 Targets
-----------

The targets of the late change are listed below. ``make signoff`` runs the
build and check targets and both ECO configurations, and ``make handoff``
adds the changed slice's views, netlist, SPEF, GDS and database and the
reassembled top's GDS.

.. table:: Targets of the late change

   ===============================  ===============================================================
   Target                           Work
   ===============================  ===============================================================
   ``eco-sources``                  patched copy of ``rtl/`` and ``tb/`` in ``build/eco/src``
   ``eco-function``                 lock, design, bench and mutants of both ECO configurations
   ``eco-slice``                    frozen slice brought up to date, patched synthesis, ECO stage,
                                    GDS and views in ``build/cauca_slice_eco``
   ``eco-top``                      frozen top brought up to date, top reassembled with the
                                    changed slice in ``build/cauca_mshr_eco``
   ``eco-scan-shift-cauca_slice``   scan shift of the changed slice
   ``eco-scan-shift-cauca_mshr``    scan shift of the reassembled top
   ``eco-flat-timing``              flat timing with the changed slice
   ===============================  ===============================================================

``eco-slice`` and ``eco-top`` bring the frozen levels up to date with the
release run's builds first. The ECO's own rules read the frozen files
through a stamp of their content (``frozen.sha256`` in each ECO build
folder), so they never rebuild a frozen stage and run again only when its
output changed. Each ECO stage reads its scripts, settings and constraints
through a second stamp of their content (``stage.sha256``), so that a new
date alone, as a fresh clone gives, reruns neither stage. The slice's fix
stage and finishing session have a stamp of their own (``fix.sha256``),
so that a change to them alone does not rerun the ECO stage, and each fix
pass is a target on the result of the one before, so that a pass added
later runs alone. At its thread counts (6 for the stage, 8 for the fix
passes) the stage repeats its result. In the release
run the ECO stage runs beside the top flow, since it needs the frozen slice
alone.

8.7 Results
-----------

The stage was run on the signed-off slice (flow ``4f444bc``) on 8 threads,
with the abort registers tied, in the version of commit ``7cf78a0`` without
its repair margins and leaf span (run record "Slice line poison ECO,
routing"). Its figures are listed below. Timing is at SS for setup and FF
for hold.

.. table:: ECO stage on the signed-off slice

   ====================================  ==========================================
   Figure                                Value
   ====================================  ==========================================
   Patched synthesis                     27,018 cells, frozen 24,744
   Endpoints changed                     313 of 5,809 (256 poison flops)
   Registers tied                        19
   Cells built, nets reused              2,197 built, 456 reused, 87 inverters
   Tie cells                             79
   Registers added, removed              264 (256 poison flops), 21
   Gate copies of the new gates          32 for 4 gates
   Setup and hold at the start           +5.8 ps, +6.1 ps
   After repair, placement estimates     +10.5 ps, +6.0 ps
   Global routing overflow               0
   Detailed routing                      clean in both rounds, about 40 min each
   Extracted after round 1               -211.6 ps, -64.1 ps
   Extracted after round 2 (final)       -467.9 ps (TNS -30.4 ns), +2.8 ps
   Cells added, removed                  3,121, 378
   Cells resized, moved                  193, 95
   Nets routed again                     4,349
   ====================================  ==========================================

Sign-off of that database (``signoff run signoff/cauca_slice_eco.toml
-j 4 --record``) ends SIGNOFF OPEN and passes 26 checks, among them frozen (with the 473 removed or moved
start cells excepted), equiv, rtl, lvs, drc, routing, ir, bench, gatesim and
mutants. It fails slack (setup -467.9 ps at func SS on 757 endpoints),
clocks (111.1 ps of clock slew at TT on 78 poison flops) and electrical (202
pins over 320 ps of slew at SS), each a row of ``signoff/pending``. The
worst paths end at the enables of one poison gate's copies, whose enable
net reaches seven copies across the slice from one ``NAND2x1`` at 500 ps of
slew. The repair margins and the leaf span of sections 8.4 and 8.3 answer
these and have not yet given a routed result.

The top was reassembled with that slice (``make eco-top-files``): the
changed abstract matches the frozen one in outline and pins (87.48 x 138.78
um, 585 pins), and
the top's own timing on the changed slice's views reads setup +32.3 ps and
hold +1.5 ps. Flat timing of the reassembled top (``make eco-flat-timing``)
meets hold in every session (+0.76 ps at func FF, +6.66 ps at func SS), so
the top's delay cells at the slice inputs also serve the changed slice, and
misses setup by the slice's own -463.6 ps at func SS. The top's LVS finds
one short between four spine nets, because the changed slice's wires run
up to 0.9 um past the frozen abstract's occupied box, where the top routes
along the slice's north and east edges. The ECO stage now keeps its routing
inside that box (section 8.4).

The stage's later version, with the repair margins, the leaf span, the
strips and every changed net routed again in each round, was run five
times on the same frozen slice (run records "Slice line poison ECO, later
rounds" and "Slice line poison ECO, causes of the misses", the fifth in
the release run of ``5099de6``, which stopped at 169 units in the second
round) and gave no final database. Its first round routed clean each
time, at setup -192.7 to -204.7 ps and hold -137.5 to -143.2 ps on the
extracted wires, and its repair read +20.1 ps on placement estimates; the
global routing of the next round then left 290, 45 and 161 units of
overflow among the poison flops, and in the run that went on, after a
second round at setup -369.3 ps and hold -75.6 ps, 354 units in the third.
A fourth run with the limit raised to 400 routed its second round over 101
units with no violation (setup -329.6 ps, hold -67.3 ps) and then stopped
at nets left without wires.
The worst paths stay at the enables of the poison gates' copies and at the
poison flops' late clocks. Both come from the placement of the patch:
the spreading placer leaves 3 of the 2,657 new cells in the room beside
the banks, so each gate's copies and their enable logic lie across the
slice. The figures of a round differed by a few ps between runs; the
cause, the dead-logic sweep's order of cells by their handles, was found
later (section 8.7). The changed slice's sign-off, the reassembled top and its flat timing
were not run on the later version.

The stage now reports two estimates after its global routing: every net
on its guides, and only the nets that differ from the start on their
guides, every other net keeping the start's extracted parasitics. On the
placement of every run they read setup -172.4 ps and hold -201.6 ps, and
+24.6 ps and -8.5 ps. The patch's own nets thus meet timing, and the
first round's -200 ps come from frozen nets whose guides and wires detour
round the patch: the spreading placer puts 179 of the patch's 328 um2 into
the block north-west of the banks, which goes from 65% to about 84% of
its area, and 76 of the 25,163 nets with unchanged pins came out more than
20% longer (``net4208`` from 74.6 um to 211.5 um). A lower target density
made the placer fail (0.75, DPL-0036) or diverge (0.7, GPL-0305, leaving
the new cells at their starting places and 24,068 units of overflow), so
did a placement blockage over that block at 0.8 (GPL-0305, then DPL-0033), and
a repair on the guides' parasitics before the detailed route stopped at
RSZ-0074 ("found route to 1 pins, expected 4" and the like) on about 50
frozen nets, with and without the strips, so neither is in the stage.
Moving new cells by script out of every bin above 75% (or 70%) of its
free area put them into the channels between the bank columns and the
room, which carry the banks' pin wiring, and global routing then left
7,561 (18,816) units of overflow. The frozen slice, at 62% of its core
less macros in frozen cells and 68% with the patch, has no region with
both cell room and routing room for the patch beside the logic that it
reads.

Two trial settings of the stage keep what the frozen slice already has
(run record "Slice line poison ECO, frozen guides and places"). With
``ECO_GRT_INCREMENTAL=1`` the stage routes the start globally before it
patches anything and then incrementally, so that only the nets that the
patch and the repair change get new guides. With ``ECO_KEEP_RESIZED=1`` a
start cell that repair resized keeps its place where its new box overlaps
no start or fixed cell, since each of the 15 unchanged-pin nets that grew
most had a resized start cell on it, which legalization had moved. With
both, the first round routed clean at setup -196.6 to -203.9 ps and hold
-48.4 to -64.3 ps (-135.1 to -144.8 ps with fresh guides), 36 instead of
76 nets with unchanged pins came out more than 20% longer, and the
second round's incremental global route left no congested gcell, but its
detailed route was still at 5,488 violations after 9 passes, nearly all
in the north-west block where the first round's repair had added its
buffers, and was stopped. A run beside it on the same inputs read
-477.9 ps after its first round, so the incremental route does not repeat
its result between runs. Holding the start cells at their size during
repair (``setDoNotTouch``) stopped the resizer (RSZ-3006, ODB-0372), and
with its moves restricted it left a large miss in a session of its own,
whose set-up did not match the stage's.
Both settings are off by default.

Since then the stage keeps its last clean round and repairs later rounds
in place (section 8.4, run record "Slice line poison ECO, in-place rounds
and result"). On the first round of the release run of ``5099de6`` the
in-place repair gave 152 cells another master of their footprint and
added 154, and read setup +20.6 ps and hold +6.0 ps on placement
estimates, against -161.3 ps with slew and hold repair alone. ``make
eco-slice`` at ``f2f9de5`` routed its second round clean in 9 passes over
61 units of global overflow, but nets were left without wires, so the
stage's result is its first round: setup -210.0 ps and hold -136.3 ps,
3,088 cells added, 377 removed, 161 resized, 85 moved and 4,287 nets
routed again. Its sign-off ends SIGNOFF OPEN with 26 checks passed and
slack (setup -209.97 ps at func SS, hold -136.3 ps), clocks (430.0 ps of
clock slew at TT at ``line_poison[2]_reg/CLK``) and electrical (111 slews
over 320 ps at SS) open. The hold misses and the clock slew sit at poison
flops behind a gate-copy leaf that the router took round the north-west
block (221.4 um of wire for 19.4 um of half perimeter). The top
reassembled with it passes 27 checks, LVS and DRC among them, and keeps
routing (13 markers) and levels open: the changed slice's M6 wires reach
0.126 um past the frozen abstract at its north edge, where the top's wires
run, because the stage then held only M2 to M4 inside the frozen box. Flat
timing misses by the changed slice's own figures, both scan flushes pass,
and ``make handoff`` runs to its end. The stage of ``87b5af6`` keeps M2 to
M6 inside the frozen abstract's obstructions, read from the frozen views.
Its ``make eco-slice`` run also kept its first round, at setup -166.4 ps
and hold -82.6 ps, because its second round ended at six M5 spacing
markers between new nets on the top track and the north strip, which the
router takes as wide metal. The changed abstract then lies inside the
frozen one (87.221 x 137.795 um against 87.299 x 137.837 um), and the
reassembled top's routing and LVS pass. The changed slice's sign-off
misses setup by 166.39 ps, hold by 82.6 ps, clock slew (285.5 ps at TT)
and 178 slews.

The second round of ``87b5af6``, extracted from its unclean database,
read setup -389.5 ps and hold -107.9 ps, so the stage now keeps one round
and repairs setup by threshold-voltage swaps on that round's wires (run
record "Slice line poison ECO, threshold-voltage swaps"). In ``make
eco-slice`` at ``f3d8986`` the first round routed clean with the fenced
strips at setup -172.5 ps and hold -77.9 ps. Its swaps then also took 14
clock buffers, the root among them, and the top reassembled on it missed
hold by 0.79 ps at FF at the landing register of ``u_slice3/install_poison``;
with clock-tree cells left out (the stage of this chapter, run on that
round's wires in a session of its own) 1,886 cells took their SLVT twin
and setup came to -66.0 ps. Sign-off of that database ends SIGNOFF OPEN
with 26 checks passed: setup -66.02 ps at func SS on 71 endpoints, whose
paths are SLVT throughout, hold -77.3 ps at SS and -77.9 ps at FF at the
poison flops, clock slew 271.2 ps at TT on 64 poison flops, 183 slews over
320 ps at SS and one output over its capacitance limit. The change list:
3,088 cells added, 377 removed, 1,343 resized (1,285 of them threshold
voltage only, in place), 85 moved. The reassembled top reads setup
+32.3 ps and hold +0.7 ps on the changed slice's views in its own stage.
Flat timing misses by the slice's own figures (setup -61.71 ps at func
SS, hold -77.30 ps and -77.91 ps) and leaves 2,336 port findings, and both
scan flushes pass. The hold misses and the clock slew come from the new
gates' leaves, which the first round's router takes round the north-west
block; routed again alone with every other net held, they gave hold
-37.9 ps in a trial session, but the stage's leaf round ended at 11
violations and is off.

The leaves came out long because legalization moved the spread flops after
their grouping, and the repair had judged the new nets without wire: the
start's SPEF, read after the placement estimate, dropped the estimates of
every net that it does not hold (run record "Slice line poison ECO, repair
parasitics and leaves"). With every net estimated, the leaves grouped
again on legal places and one scan run per new gate, ``make eco-slice`` at
``c77a58a`` read setup -171.6 ps and hold -6.7 ps once extracted and
-50.7 ps and -12.8 ps after 1,952 swaps. Its sign-off ends SIGNOFF OPEN
with 26 checks passed: setup -50.73 ps at func SS on 69 endpoints (the
patched count logic into ``u_miss_table.slot_count``), hold -12.83 ps at
FF on 6 poison flops' scan inputs between copies of one gate, clock slew
79.4 ps at TT on 19 pins, 83 slews at SS and 2 capacitances. The change
list: 3,266 cells added, 377 removed, 1,270 resized (1,210 of them
threshold voltage only), 69 moved. The reassembled top passes every check
but levels (setup +41.49 ps, hold +0.75 ps), flat timing reads -46.29 ps
and -12.83 ps with 1,996 port findings, and both scan flushes pass. A
clock buffer per new gate (``a8043cd``, now a trial setting) gave hold
-41.38 ps, clock slew 61.5 ps on 5 pins and setup -55.20 ps; that
database, with its buffers renamed in a session, was the one in the build
and the hand-off until the fix stage's result below.

The fix stage (section 8.4, run record "Slice line poison ECO, fix
stage") was added after a release run of ``ab8fd9a`` on a replaced machine,
whose ECO stage read setup -51.7 ps and hold -13.2 ps. ``make eco-slice``
at ``0c1b2e4`` ran the ECO stage again on the same inputs; its global
route differed (-118.1 ps on the guides against -174.1 ps), and its result
read setup -37.2 ps and hold -42.9 ps. The fix stage split three clock
leaves, added delay cells for hold, routed the slice again clean with 65
nets changed and kept the round at setup -36.8 ps and hold -7.8 ps. The
change list: 3,295 cells added, 377 removed, 1,437 resized (1,377 of them
threshold voltage only), 69 moved, 4,419 nets changed (threshold-voltage
swaps aside). Its sign-off (``signoff run signoff/cauca_slice_eco.toml -j
12 --record``) ends SIGNOFF OPEN with 27 checks passed, clocks and frozen
among them: setup -36.75 ps at func SS on 55 endpoints, hold -7.83 ps at
FF on 2 poison flops' scan inputs, 99 slews at SS and 2 capacitances.
``make eco-flat-timing`` reads setup -32.34 ps and hold -7.83 ps with 1,972
port findings, and both ECO scan flushes pass. That database replaced the
one of ``a8043cd`` in the build.

The fix stage's clock sources and later passes (section 8.4, run record
"Slice line poison ECO, clock sources and fix passes") start from the
same ECO stage result of ``0c1b2e4``. The sign-off run of ``0c1b2e4``
had 54 of its 55 setup misses start at ``replay_entry[1]_reg``, whose
balancing buffer ``gate_delay_85308`` drove three new gate copies besides
its one start gate and launched 42.5 ps later than in the frozen slice.
``make eco-slice`` at ``cabfc88`` gave the three balancing buffers that
had taken new copies their single start load back and ran three fix
passes: setup -37.2 to -14.3, -11.8 and -11.1 ps, hold -42.9 to -10.4,
+6.2 and +6.0 ps, slew and capacitance findings 102 to 101, 8 and 7. The
change list: 3,766 cells added, 377 removed, 1,508 resized, 107 moved,
5,150 nets changed (threshold-voltage swaps aside). Its sign-off
(``signoff run signoff/cauca_slice_eco.toml -j 10 --record``) ends
SIGNOFF OPEN with 27 checks passed, hold, clocks and frozen among them:
setup -11.14 ps at func SS on 13 endpoints, all from
``replay_entry[1]_reg``, and 7 slews at SS on one net (337 ps), which
meets its limit on the resizer's placement estimates.

On the rescheduled frozen slice (flow ``ebf90e3``, 26,089 synthesized
cells against 24,753) the stage first ran into global overflow and
unconverged detailed routes in the north-west block (run record "Top and
late change on the rescheduled slice"), and then, with the padded spread
and the fresh-session route of section 8.4, routed clean (run record "Late
change on the rescheduled slice, routed result"). Its first routed result
put ``install_poison_reg`` on a new gate's clock, because the gate copy
list kept the handle of a start copy that the sweep had removed, and
sign-off's equivalence check failed on that register; the list is now
made after the sweeps. ``make eco-slice`` at ``f5d17d9`` then routed
clean in ten passes at setup -484.4 ps and hold -83.2 ps after its swaps,
and the fix stage kept its second pass: setup -301.8 ps, hold -3.2 ps and
64 slew and capacitance findings. The change list: 4,289 cells added, 540
removed, 2,138 resized (2,040 of them threshold voltage only), 121 moved.
The worst paths run from ``entry_slot[24]_reg`` into
``u_miss_table.slot_count``, whose patched count logic the spread placed
in two groups 40 um apart in the channel between the middle and east bank
columns; their crossing nets detour round the bank column in global
routing (one reached 64 fF on the guides), and slew repair on the routed
wires buffers only part of them. The stage and fix passes of ``9b8be38``
gave setup -233.67 ps on 273 endpoints, still into the read counts (run
record "Slice views with their extraction, top built again").

With the read counts' frozen cone kept (section 8.2) and the legalizer's
wider reach (section 8.3), ``make eco-slice`` ran the stage at ``8486bbe``
and the fix passes at ``dc6f151`` (run record "Read counts kept in the late
change"). The stage placed 2,429 new cells instead of 3,032, routed clean
from 195 units of global overflow after a fresh-session route, and read
setup -365.9 ps (TNS -14.1 ns) and hold -31.2 ps after its swaps, against
-481.9 ps (TNS -43.4 ns) and -85.9 ps. The first fix pass stopped at those
195 units until its overflow limit was raised to the stage's 256; then all
three passes were kept, at setup -316.7, -301.5 and -259.5 ps, hold +1.9,
+6.2 and +6.2 ps, and 88, 54 and 34 slew and capacitance findings. Sign-off
failed slack and electrical only: setup -259.53 ps at
``u_chain_walker.loading_reg``, whose patched cone only adds redundant
leaves and was built again, up to -13.0 ps at eleven more endpoints, 33
slews and one capacitance; hold and clock slew passed.

Such an endpoint now keeps its frozen cone too (section 8.2, ``ef1ed22``).
The stage and fix passes of that flow, run outside make on make's inputs
and sessions and then finished in the build folder, placed 1,854 new
cells, routed clean in one session from no global overflow and read setup
-678.8 ps after the stage's swaps, since frozen nets in the channel
between the bank columns were routed round the new logic (``net4291``:
99 fF); the third fix pass's setup repair took it from -643.3 ps to
-102.8 ps, hold +6.2 ps. The change list: 2,927 cells added, 160 removed,
1,539 resized (1,454 of them threshold voltage only), 70 moved. Sign-off
fails setup (-102.75 ps on 11 enables of the copies of the poison gate
``u_fill_engine.g_poison[3]``, whose enable net reaches copies across the
slice), clock slew at one poison flop (256.68 ps at TT) and 15 slews;
hold, equivalence and frozen pass. That result was computed outside the
build folder, and a release run of ``3fca8fc`` laid out another one from
the same inputs (setup -42.79 ps, four start cells moved that the
committed list does not name, 18 slews).

The cause was the dead-logic sweep of the stage, which took its next
cells in the order of their Tcl handles, that is of their addresses: the
build folder's name and the environment's size changed the order in which
cells were destroyed and the cells made after them numbered, and so the
layout (run record "Repeatable late change"). Since ``66f7160`` the sweep
takes them in the order of their names; two stage runs in two folders
then wrote the same routed database. With a fourth fix pass (``91a2bfc``)
``make eco-slice`` on the slice of ``ebf90e3`` placed 1,854 new cells,
routed the stage clean from no global overflow (setup -425.9 ps, hold
-67.0 ps after its swaps), and the four passes took setup to -425.1,
-168.7, -122.5 and +8.5 ps and the slew and capacitance findings from 157
to 153, 42, 31 and 19, hold +6.2 ps. The change list: 2,955 cells added,
160 removed, 2,343 resized (2,264 of them threshold voltage only), 65
moved. Sign-off passes slack (setup +8.48 ps at func SS, hold +6.23 ps at
FF), equivalence, frozen, LVS, DRC, routing and IR, and fails 19 slews
(worst 481.0 ps, on four new nets routed 2.4 to 5.1 times their half
perimeter, 264.4 um for a span of 52 um) and one clock slew
(175.04 ps at TT at ``line_poison[128]_reg``, the only flop of a new gate
copy's leaf, which the leaf split does not serve).

The resizer's slew repair had left those nets because it buffers on a
Steiner tree of the placed pins, on which they met the limit (about
57 ps at SS against up to 482 ps on the extracted wires), and the leaf
split has nothing to halve in a leaf of one flop (run record "Late
change, repair on the routed wires"). The fifth fix pass (``4c026a6``,
section 8.4) gave the loads of the three nets that still failed six
buffers by place and moved the one-flop leaf's gate onto its flop; its
route of 13 nets ended clean, and the extracted wires read setup
+7.5 ps, hold +4.9 ps and no slew or capacitance finding. The stage and
the first four passes, run again by ``make eco-slice``, wrote the same
databases as before. The change list: 2,961 cells added, 160 removed,
2,343 resized (2,264 of them threshold voltage only), 65 moved, with the
same 225 removed or moved start cells excepted. Sign-off of that slice
passes every check (setup +7.52 ps at func SS, hold +4.88 ps at FF,
44.66 mW). The release run of ``383e94c`` laid the change out again from a
clean clone, to the same databases from the stage through the fifth pass,
and passed both its sign-off configurations (run record "Release run of
the late change").
