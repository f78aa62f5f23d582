=====================================
Slice timing at placement
=====================================

The first placements of the full-size slice at 1.0 GHz missed setup by up to
349 ps at SS. Three runs took it to a positive slack without an RTL change.

Run 1: stock mapping
====================

The first run used Yosys's default ABC mapping and no setup repair at
placement. The report of the placed database showed the miss table's
bookkeeping behind the insert pipeline:

::

   worst slack max -349.07
   tns max -150249.42
   u_miss_table.slot_count[12]_reg/D (SDFHx1_ASAP7_75t_L)  941.77 1290.84 -349.07 (VIOLATED)
   Startpoint: insert_job[18]_reg (rising edge-triggered flip-flop clocked by clk)

ABC's default script maps for area, and the miss table's compare and count
logic came out as long chains of ``AO21`` cells.

Run 2: delay mapping, scan enable unbuffered
============================================

With ABC mapping for delay, the miss-table paths moved off the top of the
report, and the scan enable became the worst path:

::

   worst slack max -257.77
   tns max -141135.11
   u_miss_table.entry_valid[5]_reg/SE (SDFHx1_ASAP7_75t_L)  911.98 1169.75 -257.77 (VIOLATED)
   Startpoint: scan_en (input port clocked by clk)

The placer's repair had strung a buffer chain about 40 deep on the 4,347
``SE`` loads instead of a tree.

Run 3: fanout limit and setup repair
====================================

A fanout limit of 24 makes the repair build a tree on ``scan_en``, and setup
repair at placement fixes the remaining paths (flow commit ``7ea1c7c``).

.. table:: Slice at placement, SS, ideal clocks

   =====  =======================  ==========  ============  ===========  =======
   Run    Change                   WNS (ps)    TNS (ps)      Cells        SLVT
   =====  =======================  ==========  ============  ===========  =======
   1      stock mapping            -349.07     -150,249      23,158       none
   2      delay mapping            -257.77     -141,135      not kept     not kept
   3      fanout 24, repair        +1.86       0             24,655       1.0%
   =====  =======================  ==========  ============  ===========  =======

Run 1 was made on an early version of the slice RTL, so its cell count is not
comparable with the later runs. The implementation chapter gives the figures
of the latest placement (+12.8 ps). Hold was not judged, since the clocks are
ideal before the clock tree.
