=======================
Top closure, first pass
=======================

The top was taken again from synthesis to global routing on branch
``topfix``, with 4 threads, on the spine RTL with the per-slice fill stages
and install landing registers (``80eb806``) and on the slice views of the
slice's clock tree database (``VIEW_STAGE`` falling back to ``4_cts``, the
slice tree of ``c71ea09``). The open items of the first complete run were
each taken at its cause. The stage figures below are estimates, because
the slice views rest on placement parasitics and the SRAMs' typical views.

Register correspondence
=======================

Synthesis had merged the fill route's ``record_head`` register into the
read port of the record FIFO, and the rtl check then found no partner for
it and reported every register whose next state reads it:

::

   fail registers: 262 of 4664 registers' next states differ from the RTL: slice_fill_valid, slice_fill_data[0], ...

The top's synthesis now runs ``synth -nordff`` (setting
``synth_keep_read_registers``), which keeps memory read registers as flops
of their own. ``signoff run signoff/cauca_mshr.toml --only rtl`` on the new
netlist, in a stand-in database of the floorplan stage, passed all six of
its items in 45 s on the merged RTL (51 s before the merge). The check's
only failure was the pending row itself, which stays until a whole run
passes the check.

Power grid
==========

The drop analysis joins a slice's current to the middle of each of its M6
supply pin shapes, on the slice's vertical centre line. Run on the first
grid, the grid stage's own ``analyze_power_grid`` read the sign-off figures
exactly (3.24% VDD, 2.77% VSS), and its network showed the current running
along the M6 pins from the centre line to the nearest M7 straps, 8.6 and
13.0 um away. Trials on this branch's grid database gave the following,
with each slice at 41.8 mW:

.. table:: Grid trials at the grid stage

   =====================================================  ==========  ==========
   Grid                                                   VDD         VSS
   =====================================================  ==========  ==========
   First grid                                             3.24%       2.77%
   M8 at 10.8 um per net                                  2.75%       2.16%
   V6 cuts at 0.10 x 0.08 um                              3.13%       2.64%
   One M7 pair on each slice's centre line, no other      3.16%       3.13%
   Slice M7 at 21.6 um, a pair 0.4 um off the centre      2.32%       1.88%
   The same with M8 at 10.8 um and V6 cuts at 0.08 um     1.35%       0.96%
   Slice M7 at 21.6 um, a pair on the centre line, M8     1.26%       1.36%
   at 10.8 um, V6 cuts at 0.08 um
   Slice M7 at 10.8 um, the rest as in the row above      1.07%       1.18%
   =====================================================  ==========  ==========

The trials fed M8 and M9 at 10 ohm/um at minimum width. The grid stage
takes the extraction rules' 8.4 and 8.9 ohm/um and reads 0.92% (VDD) and
1.02% (VSS) on the chosen grid, which is derived in the implementation
chapter, section 7.6.1. Supply pins placed as short M9 shapes every 21.6 um
along each strap read worse (4.09%), because each M9 pin already feeds its strap
along its whole length. The slice grid replaces the core's M7 over each
slice, which is why the single pair alone read no better.

V6 spacing
==========

The first complete run's 11,949 markers of V6.S.1-2-3 lay in the stacks from
the M2 rails to M7, whose V6 arrays held eight cuts 34 nm apart
(``via6_7_544_54_1_8_66_66``). Every V6 array now has a cut pitch of
0.08 x 0.08 um, 48 nm apart (``via6_7_544_36_1_7_80_80`` in the stacks and
``via6_7_544_288_3_7_80_80`` at the slice pins).

The sign-off drc check could not run on this branch, because it needs the
routed slice's GDS, which this build does not have:

::

   error run: macro cauca_slice: there is no file build/cauca_slice/6_final.gds

The flow's KLayout deck (``asap7.lydrc``) was run instead on three windows
of 20 x 20, 20 x 20 and 20 x 10 um cut from a GDS of the supply wires alone,
two in the spine column over the M2 to M7 stacks and one over ``u_slice1``'s
pin joins, once for the first grid and once for this one. The whole die did
not finish in 40 minutes. The first grid gave 518, 0 and 259 markers of
V6.S.1-2-3 in the three windows, and this grid none. Every other rule that
the windows report is reported for both grids alike, apart from seven V7.W.1
markers on the edge of a window, where the cut sliced a V7 array.

Install poison endpoints
========================

The install landing registers give each slice's ``install_poison`` a flop of
its own, and the slice view has no arc to that pin, since the frozen slice
drives it at 0. The floorplan stage stopped:

::

   Error: floorplan.tcl, 8 timing set-up: Warning: There are 4 unconstrained endpoints.
     u_install_merge.g_land[0].slice_install_poison_q_reg/D

``signoff run --early`` on the floorplan failed constrained on the same four
endpoints in func and shift. An input delay on the slice pin failed sdc
("set_input_delay on an inner pin replaces the paths that reach it"). The
top SDC now states the slice's constant by case analysis on
``u_slice*/install_poison``, and the early run passes sdc, constrained and
exceptions.

Clock tree
==========

The response lanes' gates drive up to 150 registers, and one builder leaf
under such a gate spanned 134 um. Each of the 78 gates is now copied into
clusters of at most 16 registers, as in the slice, which added 294 copies.
The worst clock pin slew at TT at the clock tree stage is 34.2 ps, at
``u_fill_route.g_slice[2].slice_fill_valid_q_reg/CLK``, with no pin of 5,945
over 60 ps (placement parasitics).

The slices were balanced twice against the spine's mean arrival. With the
view's ``min_clock_tree_path`` (82 ps at SS) as the slice latency, the
slices' flops come about 140 ps after the spine's. With the slice flops'
mean latency of 225.6 ps from the slice's clock tree stage, the tree added
five delay stages ahead of the spine and hold repair placed 2,001 delay
cells, most on slice outputs into the strip registers
(``u_install_merge.g_land[*].slice_install_data_q``, ``rsp_data``) and on
scan shift paths. The minimum stays.

.. table:: Balance of the slice clock at the clock tree stage

   ======================  ==========  ===========  ===========  ===========
   Slice latency           Stages      Setup (ps)   Hold (ps)    Hold cells
   ======================  ==========  ===========  ===========  ===========
   82 ps, view minimum     3, slices   +26.90       +6.05        537
   225.6 ps, flop mean     5, spine    -5.56        +6.02        2,001
   ======================  ==========  ===========  ===========  ===========

Boundary registers and long wires
=================================

Fences for the boundary registers, set at the grid stage as exclusive
regions of 8 x 138.8 um along each slice, made global placement diverge:

::

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

The clock tree stage now moves them instead, right after placement: 2,816
registers by query, 34.6 um on average, and 8 that meet several slices
(the window register's bits) stay where they are. Before the tree, signal
wires get repeaters at most 100 um apart, with 20% slew and capacitance
margins:

::

   [INFO RSZ-0034] Found 339 slew violations.
   [INFO RSZ-0037] Found 643 long wires.
   [INFO RSZ-0038] Inserted 1358 buffers in 739 nets.

Figures
=======

Global routing had no overflow. Repair on global-route parasitics found 12
slew violations left after the margins of the clock tree stage, and hold
repair placed 355 delay cells. Setup is +10.31 ps, and one hold endpoint is
left at -3.06 ps (``g_lane[2].u_response_lane.rsp_valid_reg/D``):

::

   M3              381943        204888           53.64%             0 /  0 /  0
   M5              422658        218244           51.64%             0 /  0 /  0
   M7              319656        115019           35.98%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 355 hold buffers.

The figures of the first complete run (flow ``9cc5b67``) and of this pass
(flow ``3584ac3`` with the SDC of ``351f787``) are compared below.

.. table:: Top before and after this pass

   ==============================  ===============================  ===============================
   Figure                          First complete run               This pass
   ==============================  ===============================  ===============================
   rtl check                       4 of 6 items, 262 registers      6 of 6 items (floorplan
                                                                    netlist)
   Static drop, VDD and VSS        3.24% and 2.77% (sign-off)       0.92% and 1.02% (grid stage)
   V6 cut spacing in the stacks    34 nm, 11,949 markers            48 nm, no V6.S marker in three
                                                                    deck windows (518 and 259 on
                                                                    the first grid)
   Worst clock pin slew at TT      132.6 ps (sign-off)              34.2 ps (clock tree stage)
   Slew findings for repair at     not counted, 80 pins over at     12 nets
   global routing                  sign-off
   Hold delay cells                620 and 1,264, 1,884 in all      537 and 355, 892 in all
   Setup and hold at global        -2.06 ps and -10.49 ps           +10.31 ps and -3.06 ps
   routing
   Standard cells                  23,065, 3,587.8 um2              26,264, 4,501.8 um2
   Global-route overflow           0                                0
   ==============================  ===============================  ===============================

The cell area grew by 25%, mostly in the repeaters of long wires and in the
gate copies. The strip registers sit 34.6 um closer to their pins on
average, but flat timing on the slice ports has not been run on this pass.

Detailed route
==============

Detailed routing on 4 threads (``ROUTE_END_ITERATION`` = 24) spent 16 minutes
on pin access and then 55 minutes on 80% of its first pass, with 4,755
violations at that point, where the first complete run had 5,543 after its
whole first pass on 8 threads. The last fifth of that pass had not ended
25 minutes later, and the run was stopped to end the session in time, so
this pass has no routed database.

Detailed route on the routed slice's views
==========================================

The merged flow (main at ``b61ea23``, views of the signed-off slice of
``4f444bc``) was run again to detailed routing on 8 threads. Up to global
routing it gave setup +13.65 ps and hold -3.16 ps (TNS -7.69 ps), 704 hold
cells at global routing and no overflow. Detailed routing took 41.7 min for
its first pass, and its second pass had reached 30% after 17.5 min:

::

   [INFO DRT-0199]   Number of violations = 8033.
   [INFO DRT-0267] cpu time = 05:16:14, elapsed time = 00:41:42, memory = 12711.37 (MB), peak = 14242.86 (MB)
       Completing 30% with 6447 violations.
       elapsed time = 00:17:28, memory = 13377.77 (MB).

Cell density of the global-route database in bins of 4 x 20 um reads up to
90.2% at x = 128 to 136 um, y = 140 to 180 um, where the spine elsewhere
stays under about 75%. That is the mouth of the 8.1 um channel between
``u_slice0`` and ``u_slice1``, through which every install output reaches
the east edge, beside the pin edges of both east slices. Spreading each
link's registers without a pin of their own over the height of the link's
pins, instead of putting them at one point (flow ``02a7c54``), left the same
bins at 90.4% at the clock tree stage. The cells there at that stage were:

.. table:: Cells in the densest bins at the clock tree stage (flow 02a7c54)

   ==========================================  =======
   Cells                                       Count
   ==========================================  =======
   ``slice_fill_data[*]_reg`` (east slices)    114
   placer repair buffers                       113
   ``u_install_merge.skid_beat[*]_reg``        92
   ``install_data[*]_reg`` (install outputs)   86
   hold delay cells                            66
   repeaters of long wires                     108
   gate copies and their BUFx12f trees         about 100
   ==========================================  =======

Detailed routing of flow ``02a7c54`` (global route setup -1.54 ps on one endpoint,
hold +2.05 ps) reached 80% of its first pass after 22.8 min with 4,521
violations, against 24.2 min and 4,632 violations before the change, and
was stopped there when the session ended, so the spreading did not change
the router's first pass either.

The next pass should keep the install merge and the install outputs out of
the east slices' strips, for example in the channel itself or behind a
partial placement blockage at its mouth, and be judged by the router's first
pass.

Not run
=======

The final stage, the GDS and every sign-off check on a routed database are
outstanding, so the drop, DRC, clock slew and slew figures above are the
flow's own estimates and the open items in ``signoff/pending`` stay. Flat
timing, scan shift and layout metrics have not been run on this pass
either. Where detailed routing spends its last tiles has not been read.
