=====================================
Top placement and clock tree redesign
=====================================

The top was taken again from global placement to the final database on flow
``5243874``. Global placement ran on 8 threads and wrote the same database
as on 4, placement and the clock tree stage ran on 4 threads, and the later
stages on 8. The run used the views of the signed-off slice of ``4f444bc``.
The run of ``02a7c54`` (run record "Top closure, first pass") had left the
router with thousands of violations after a first pass of about 40 minutes,
beside cells packed to 90% at the mouth of the channel between the east
slices.

Causes
======

Three causes were read from that run's databases.

The clock tree stage moved 2,816 slice-link registers into 8 um strips
along the slice pin edges after placement, 34.6 um each on average, and
detailed placement legalized them on top of the logic that the placer had
already put there. Cell density in 4 x 6 um bins then reached 90% in the
east strip around the channel's mouth, while the middle of the spine column
(x = 96 to 124 um, y = 96 to 150 um) stayed below 20%. The install merge's
skid stage and the 166 install port registers shared that mouth with the
east slices' fill and install registers.

The builder built a tree under every one of the 372 gate copies, about
three BUFx12f each, so the spine held 1,139 BUFx12f (299 um2) for 5,941
flops, and the spine registers' arrivals spread from 271 to 345 ps at SS.

Hold was repaired after global routing on placement parasitics, but with
the kit's clock wire estimate of 51 ohm/um where the tree stage uses M5
(19 ohm/um). On the tree stage's database the two read:

::

   kit clock rc: hold -31.9 ps, TNS -5860.80 ps
   M5 clock rc:  hold   6.0 ps, TNS     0.00 ps

so most delay cells of the global-route stage repaired skew that the tree
stage's estimate did not have. With the tree of this pass the stage found
1,888 endpoints and placed 1,829 delay cells.

Fixes
=====

- The boundary registers are placed before global placement, level with
  their pins and spread across a 12 um strip by the golden ratio, and stay
  fixed while the placer puts the rest of the spine around them at its own
  density (``flow/top_boundary.tcl``, ``flow/top_global_place.tcl``).
- The install port's output registers are placed the same way in a 24 um
  strip at the east end of the channel, beside their pins.
- The builder's tree reaches only the gates and the free registers
  (``-clk_nets clk``, as in the slice), and a gate whose registers come
  early is delayed by one BUFx2 for each 16 ps of lead.
- Hold after global routing is repaired with the clock wires on M5
  (``flow/top_global_route.tcl``).

Results
=======

.. table:: Top before and after this pass

   ====================================  =================================  =================================
   Figure                                Flow 02a7c54                       Flow 5243874
   ====================================  =================================  =================================
   Densest 4 x 6 um bin at global route  90.4% at the channel's mouth       80% in the spine column, 73% at
                                                                            the mouth
   BUFx12f in the clock tree             1,139                              31
   Hold delay cells, tree and routing    568 and 491                        1,085 and 402
   Standard cells at global routing      26,349, 4,507.6 um2                25,640, 4,211.6 um2
   Setup and hold at global routing      -1.54 ps and +2.05 ps              +18.43 ps and -0.23 ps
   Global-route overflow                 0                                  0
   First routing pass                    38.0 min, 7,777 violations         13.8 min, 6,215 violations
   Detailed routing                      stopped in the second pass         clean after 15 passes, 47.0 min
   ====================================  =================================  =================================

The first routing pass of flow ``02a7c54`` was run again on 8 threads for
this comparison and stopped in its second pass:

::

   [INFO DRT-0199]   Number of violations = 7777.
   [INFO DRT-0267] cpu time = 04:56:16, elapsed time = 00:38:03, memory = 12707.05 (MB), peak = 14213.44 (MB)

The router's passes left 6,215, 683, 440, 23, 13, 13, 4, 2, 2, 1, 1, 1, 1,
1 and 0 violations:

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:32:53, elapsed time = 00:47:03, memory = 14309.61 (MB), peak = 18081.16 (MB)
   Total wire length = 388750 um.

On the extracted routed database the ECO stage read setup +20.12 ps and
hold -5.31 ps on one endpoint, repaired it with 54 new or changed cells on
108 nets, and routed the top again.
The second routing passed 105, 13, 12 and 0 violations. The final stage
read setup +18.84 ps and hold +4.38 ps on extracted parasitics, with
25,694 cells and 4,217.1 um2 of cell area, and the top GDS was merged with
the slice's GDS.

Hold into the slices and port skew
==================================

Flat timing of that final top (``make flat-timing``) read hold -44.57 ps at
func FF and -43.57 ps at func SS, on about 580 endpoints, all of them
behind slice inputs (``u_fill_buffer.entry``, ``beat_head``,
``u_request_buffer.entry`` and the waiter store's scan inputs), where the
top's own run met hold with +4.38 ps:

::

   Flat timing func ss: setup WNS 5.87 ps, hold WNS -43.57 ps, 864 port findings over budget, 265 s
   Flat timing func ff: setup WNS 184.72 ps, hold WNS -44.57 ps, 836 port findings over budget, 240 s

The worst path runs from ``slice_fill_data[41]_reg`` into
``u_slice0/beat_head[41]_reg``. The slice's FF view asks 18.67 ps of hold at
``fill_data[41]``, while the slice netlist needs 141.1 ps of clock from the
slice pin to the flop, less 69.5 ps of data from the pin, plus 6.8 ps of
hold time, about 78 ps. Sign-off's clocks check on the same top read port
skew 52.99 ps against 50 ps, at 16 of 1,279 port registers, free registers
that hang on the builder's tree level with the gates' clock pins:

::

   fail port_skew/func/SS/clk: 0.052987 ns (at most 0.05), u_fetch_merge.held_valid[1]_reg/CLK at 0.2824, mean 0.3354; 16 of 1279 port registers over

The top's ECO stage (``flow/top_eco.tcl``, commits ``a0452c3`` to
``6fa7204``) now runs the flat timing script on the extracted routed top in
all four sessions and puts delay cells at every slice input that is short
of 8 ps, and clock buffers at every port register more than 40 ps ahead of
the spine's mean at SS:

::

   ECO: flat hold into the slices -44.37 ps at worst, 690 delay cells on 605 of 864 inputs
   ECO: spine mean 335.4 ps at SS, 37 clock buffers on 27 of 1272 port registers
   ECO: 782 cells new or changed, 1455 nets changed
   ECO: routed with 0 violations

The top was routed again in 28.5 min (646, 33, 22, 1, 1 and 0 violations).
The final stage read setup +32.33 ps and hold +4.30 ps with 26,422 cells and
4,290.3 um2 of cell area.

Sign-off
========

``signoff run signoff/cauca_mshr.toml -j 12 --record`` at ``596cadb``, on
the final top of this pass and the signed-off slice's views and GDS, took
about 48 minutes, most of it in the deck (134 of the die's 667 windows):

::

   PASS  drc          3 of 3 items passed, 2703 s
           note: 86907 markers lie in 17 rules that stock blocks break too, and are not judged
   SIGNOFF PASS cauca_mshr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing (``make flat-timing``) and the own checks on the same data gave:

.. table:: Top after the ECO stage

   ==========================================  =========================================
   Figure                                      Value
   ==========================================  =========================================
   Setup, sign-off (func SS)                   +41.5 ps
   Hold, sign-off (func FF)                    +2.8 ps
   Clock slew (TT), port skew (SS)             53.2 ps, 43.0 ps
   Static drop                                 1.13% (7.9 mV)
   Power (TT, workload)                        173.8 mW, the four slices included
   Flat setup (func SS) and hold (func FF)     +5.87 ps and +2.76 ps
   Slice port findings in flat timing          2,060 over four sessions, 446 at func SS
   make layout-metrics LEVEL=cauca_mshr        PASS, 28.5% of the core less macros
   make scan-shift LEVEL=cauca_mshr            40 chains, 23,337 flops, 0 errors
   ==========================================  =========================================

The slice port findings stay open (``signoff/pending``, row
``flat_timing``): nearly all are inputs that reach a slice up to 51.8 ps
before its mean flop clock, because the spine's registers launch about
140 ps ahead of the slice's flops. The global placement, placement and
clock tree stages of this top ran on 4 threads, so a release run on 8
threads may not repeat them exactly.
