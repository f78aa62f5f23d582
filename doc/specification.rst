==============================
Cauca-MSHR specification
==============================

Cauca-MSHR is the miss-handling and fill-staging unit of the DRAM cache in a
flash-backed CXL memory expander. It accepts DRAM-cache read misses from the
CXL transaction layer, fetches each missing 4 KB page from the flash
controller once, stages the page in SRAM, answers every read of the page from
the staged copy as soon as its line has arrived, and finally installs the page
in the DRAM cache. It is built in ASAP7 for 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C).

The unit consists of four identical slices, one hardened partition
``cauca_slice`` placed four times, and the spine between them, which is the
top level ``cauca_mshr``. What is seen at the ports is specified in the
Cauca-MSHR interface document. The slice and spine chapters describe the
pipelines, and the implementation chapter gives the floorplan and flow.

1. Function
===========

1.1 Data flow
-------------

A request names a 64-byte line by its host address. Address bits ``[13:12]``
choose the slice, so every page lives in exactly one slice. The slice compares
the page with all ``MISS_ENTRIES`` entries of its miss table in one cycle. A
page that is held and whose line has arrived is read from the staging banks.
A page that is held but whose line has not arrived takes a waiter from the
waiter pool and joins the page's chain. A page that is not held allocates an
entry and issues one fetch.

The flash controller returns whole pages in fetch order, requested line
first. Each beat is written into one of four page slots of the staging banks,
and a line becomes valid with its fourth beat. The chain walker replays the
page's waiters in the order in which their lines arrive. Once all 256 beats
are in, the page is streamed to the DRAM cache controller. The entry is
freed once the last fill beat is in and no waiter is left, and the slot once
the page has stopped matching after its install and no accepted read still
needs it.

1.2 Sizes
---------

The main sizes follow from the host link and the page format. They are listed
below.

.. table:: Main sizes

   ===============================  =================  ===============================================
   Item                             Value              Derivation
   ===============================  =================  ===============================================
   Line rate per slice              16 GB/s            64 bytes every four cycles at 1 GHz
   Line rate of the unit            64 GB/s            four lanes, equal to the host link
   Response beats per slice         1 per cycle        16 bytes a beat, 128-bit lane
   Bank accesses per slice          3 per cycle        fill write, response read, install read
   Bank capacity per slice          4 per cycle        four single-port banks, beats rotated over them
   Staging capacity per slice       16 KB              4 slots of 4 KB, eight 256x64 macros
   Waiters per slice                64                 one 64x28 macro, word ``{next, line, tag}``
   Outstanding pages per slice      ``MISS_ENTRIES``   16, accepted range 12 to 24
   ===============================  =================  ===============================================

The three bank streams need three of the four bank cycles. Beat ``b`` of line
``l`` is stored in bank ``(l + b + offset) mod 4``, with an offset for each
page slot. A stream moves on by one bank with each beat of a line and by two
at a line boundary, so it never uses one bank in two consecutive beats, and a
line's four beats use each bank once. A line read always takes its bank, so the lane
carries one beat a cycle while fills and installs run. A fill beat whose bank
is being read is held for up to three cycles in one register, so the fill
link is never held back by reads. Install reads take the banks that are
left.

2. Structure
============

2.1 Slice
---------

The slice contains the ingress registers, the miss table, the fetch queue,
the fill engine, the staging banks with their scheduler, the waiter store
with the chain walker, the response path and the install streamer. Each is
described in the slice chapter. The known critical paths are the miss-table
compare with the allocate select, and the chain walk, in which the waiter
macro's read data (218 ps after the clock at the typical corner, 240 ps with
the 10% derate) drives the macro's own address in the next cycle.

2.2 Spine
---------

The spine splits requests across the slices, registers the four response
lanes to the north edge, merges fetches round-robin and records their slice in
the fill-route FIFO, routes each filled page to its slice, merges installs one
page at a time, reports the end of each install to its slice, and holds the
register file and the reset pipeline. It is described in the spine chapter.

3. Clocking, reset and test
===========================

3.1 Clock
---------

There is one clock, ``clk``, at 1.0 GHz. It enters at the north edge in the
spine column. The spine's clock tree is balanced against the insertion delay
of each slice's own tree, which is part of the slice's timing view. Every
slice port is registered inside the slice, so each path between the spine and
a slice runs from one flop to one flop and is budgeted on both sides
(implementation chapter).

The timing targets are listed below.

.. table:: Timing targets

   ===============================  ======================================
   Item                             Target
   ===============================  ======================================
   Functional mode ``func``         1.000 ns
   Scan shift mode ``shift``        10.000 ns, ``scan_en`` free
   Setup uncertainty                30 ps
   Hold uncertainty                 8 ps
   On-chip variation                5% early and late, cells and nets
   Macros (typical view only)       10% derate
   Corners                          SS, TT and FF, extracted parasitics
   SLVT share                       at most 32% of cells
   ===============================  ======================================

3.2 Reset
---------

``rst_n`` is asynchronous at the pin. Both of its edges pass a two-stage
synchronizer in the spine, and every register behind it sees a synchronous
reset. Each slice receives its reset from a register of the spine's reset
pipeline. Every ready of the top and of the spine toward a slice stays low
until the last slice has left reset. A reset discards every outstanding miss.
The neighbours' part in a reset of this unit alone is given in the interface
document, section 8.

3.3 Scan and clock gating
-------------------------

Every register is on a scan chain. Clock gates are the ASAP7 integrated clock
gate behind a wrapper, with the test enable driven by ``scan_en``, so every
gate is open during shift. Each slice has eight chains that start and end on
its spine-edge pins, and the spine has eight of its own. Shift mode runs at
100 MHz with ``scan_en`` free, so the paths from ``scan_en`` to every SE pin
and clock-gate test enable are timed.

4. Floorplan
============

4.1 Partitions
--------------

The top die holds a spine column in the middle and two slices on each side.
``u_slice0`` (north-east) and ``u_slice1`` (south-east) are placed R0 east of
the spine, ``u_slice2`` (north-west) and ``u_slice3`` (south-west) are placed
MY west of it, so all four have their pin edge against the spine. The channel
between a north and a south slice is at most 10 um. Slices route on M2 to M6,
the top on M2 to M7, and M8 and M9 carry only power.

4.2 Pin fields
--------------

The pin counts below set the edges. The spine column is as wide as the north
pin field needs.

.. table:: Pin counts

   ==================  ======  ==================================================
   Edge                Pins    Links
   ==================  ======  ==================================================
   Top, north          735     request 66, response 592, register 75, clock and reset 2
   Top, east           167     install
   Top, south          248     fill 131, fetch 36, scan 81
   Slice, spine edge   583     every slice port
   ==================  ======  ==================================================

The 735 north pins placed two tracks apart on M5 and M7 need about 40 um of
edge, so the spine column is about 45 um wide. The 167 install pins leave
east through the channel between the east slices on M4 and M6.

4.3 Slice outline
-----------------

The slice outline is set at 56% utilization, which is standard-cell area over
core area less macro area, fill and decap excluded, with an aspect of about
1.6:1 (tall). It is derived from the synthesized netlist of the frozen RTL, in
which each flop is counted at the size of the scan flop that replaces it. The
derivation is given below.

.. table:: Slice outline

   =========================  ====================  ==================================================
   Item                       Value                 Derivation
   =========================  ====================  ==================================================
   Standard-cell area         3,323.2 um2           4,349 flops as SDFHx1, synthesis buffers removed
   Macro area                 5,705.7 um2           8 x 16.72 x 42.0 um plus 14.63 x 6.0 um
   Core area                  11,640 um2            3,323.2 / 0.56 + 5,705.7
   Core                       85.29 x 136.47 um     width sqrt(11,640 / 1.6), height 1.6 x width
   Core margin                1.08 um               four rows on every side
   Die                        87.480 x 138.780 um   rounded up to sites (0.054 um) and rows (0.270 um)
   Utilization                55.8%                 at the rounded die
   Aspect                     1.59:1                138.780 / 87.480
   =========================  ====================  ==================================================

A column of three staging macros needs 128.4 um of the 136.6 um core height.
The macro arrangement and the free room kept near the banks for a later
poison bit per staged line are given in the implementation chapter.

5. Power
========

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add: 1.5% inside the slice and 1.5% in the top grid. The slice
grid has M1 and M2 rails with M5 vertical and M6 horizontal straps, and its
supply pins are the M6 straps. The top adds M7 straps joined to the slices'
M6 pins and an M8 and M9 mesh over the whole die, fed at bump-like points.
Macro power is taken as 1.5 mW per 256x64 macro and 0.4 mW per 64x28 macro,
12.4 mW per slice.

6. Late change
==============

The frozen design aborts a whole page when any fill beat carries the error
flag. The late change replaces the abort by a poison bit per staged line,
4 x 64 flops beside the banks: every read of a poisoned line returns
``rsp_err``, its install beats carry ``install_poison``, and the rest of the
page is served and installed normally. It is made as an ECO on the routed
slice, with outline, pins and macros unchanged, in all four instances. The
spine already carries each slice's ``install_poison`` and ``rsp_err`` through
its merges, so the top needs no change.

With the line poison change, a beat with ``fill_err`` poisons only the line
that it carries, and the fill, the slot and ``fill_ready`` behave as for a
good page. A line turns valid with its fourth beat whether or not it is
poisoned, so no read can see the line valid without its poison. Every read
of a poisoned line, replayed waiter or staged-line read, is answered with
``rsp_err`` on all four beats and zero data, in the place and within the
latency of a good line. The page is installed with ``install_poison`` on the
four beats of each poisoned line, and its entry and slot are released as for
any installed page. The poison bits of a slot apply to one fill only, so a
page that takes the slot next, and every page after a reset, starts with no
poisoned line. The outcome of every case in which a request meets an errored
beat is given in the interface document, section 11.
