=================
Slice clock tree
=================

The first slice sign-off (slice flow commit ``7480bf4``) ended open on
clocks, slack and hold. Its tree had been built by the clock tree builder
alone, with a tree under each of the RTL's 110 clock gates and the nine SRAM
clock pins hanging on register leaves. The trials below were run at the clock
tree stage on copies of the placed slice, and each was judged on the clock
arrival at every register's clock pin (one corner a session, placement
parasitics), the hold delay cells that repair placed, utilization and the
clock slew at TT. The chosen tree is in flow commit ``c71ea09``.

Cause
=====

The builder balanced each gate's own subtree, but not the gates against the
free registers. A gate drives up to 165 flops over up to 87 um, so its
subtree took 60 to 150 ps, and the gate's clock pin came that far ahead of
its flops. The enable paths into the gates lost the same amount, which is the
slice's -17.4 ps setup miss (``pred_match`` to a waiter's gate enable). The
flops spread from 257 to 369 ps at SS, and the SRAM clock pins reached
449 ps on two register leaves whose long wires gave 107 ps of slew at TT.
Because the SRAMs came late, their 600 input pins needed delay to meet the
50 ps hold of their view, and hold repair placed 1,089 delay cells.

::

   clock slew 107.0 ps at u_waiter_store.waiter_valid[3]_reg/CLK (TT), limit 60 ps
   port skew 73.7 ps at SS on 7 of 1,439 port registers, limit 50 ps
   [INFO RSZ-0032] Inserted 1089 hold buffers.

Trials
======

Each trial changed the tree's structure, not the builder's settings alone.

.. table:: Clock tree trials at the clock tree stage (SS, placement parasitics)

   ======================  ================================  ==============  ============  ===========  ============  ==========
   Trial                   Structure                         Flops (ps)      SRAMs (ps)    Hold cells   Utilization   TT slew
   ======================  ================================  ==============  ============  ===========  ============  ==========
   first tree              builder alone, subtree per gate   257 to 369      326 to 449    1,089        64.1%         107 ps
   a3                      gates copied to 24 flops, ICGx2,  246 to 295      not kept      403          63.7%         not kept
                           builder subtree under each copy
   f2                      gates copied to 24 flops, ICGx4,  195 to 273      not kept      325          61.0%         65 ps
                           each copy drives its flops
   h                       f2 with gate delay buffers        210 to 273      not kept      306          not kept      not kept
   i (chosen)              gates copied to 16 flops, ICGx4,  210 to 273      188 to 214    359          61.8%         55.8 ps
                           gate delay, SRAM branch
   ======================  ================================  ==============  ============  ===========  ============  ==========

The utilization column leaves out the 2,764 tap cells (80.6 um2, 1.35% of
the free core area), which the layout metrics check counts. With them the
chosen tree stands at 63.2% at the clock tree stage.
The builder's ``-balance_levels`` option had no effect on the arrival spread,
and clustering the gates as macro sinks in groups of 8 or 20 instead of the
builder's 4 spread the flops further. Copies on 24 flops kept fewer gates
(fewer cells) but their leaves reached 65 ps of clock slew at TT, so the
copies were held to 16 flops.

Chosen tree
===========

Every clock gate is copied until no copy drives more than 16 flops, the
flops being split by place, and each copy sits at the centre of its flops
and drives them with no tree of its own. The builder gets only the root net
(``-clk_nets clk``, no dummy loads), so its tree reaches the 320 gates, the
573 free flops and the SRAM branch. A gate whose flops still arrive more than
8 ps early gets one ``BUFx2`` at its clock pin for each 16 ps of lead, and
each SRAM is clocked through its own ``BUFx4f`` from the tap of the register
tree that brings it about 30 ps ahead of the flops' mean. The stage's own
lines from the main slice run of this flow:

::

   Clock gates: 110, copies added 210
   SRAM clock: u_staging_banks.g_bank\[0\].u_high.u_macro at 213.6 ps, target 195.6 ps
   SRAM clock: u_staging_banks.g_bank\[2\].u_high.u_macro at 188.5 ps, target 195.6 ps
   SRAM clock: u_waiter_store.u_macro.u_macro at 214.1 ps, target 195.6 ps
   Gated branches: 42 buffers added
   [INFO RSZ-0046] Found 515 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 359 hold buffers.

.. table:: Before and after, clock tree stage at SS

   ==============================  ============  ============
   Figure                          First tree    Chosen tree
   ==============================  ============  ============
   Flop clock arrival              257 to 369    210 to 273
   SRAM clock arrival              326 to 449    188 to 214
   Hold delay cells                1,089         359
   Setup after repair (ps)         not kept      +19.4
   Worst clock slew at TT (ps)     107.0         55.8
   ==============================  ============  ============

The SRAM arrivals of the chosen tree miss their 195.6 ps target by up to
18.5 ps, because the stage estimates each buffer's arrival from a fixed
branch delay and wire delay and corrects it once. They stay ahead of the
flops' mean (225.6 ps), which is what the SRAM inputs' hold needs.

Not checked here
================

All figures above rest on placement parasitics and the SRAMs' typical-only
timing views, so they are estimates. The routed tree is judged by the slice's
sign-off run and recorded with it.
