==============================
Cauca-MSHR integration notes
==============================

Cauca-MSHR goes to chip assembly as one hard block, the top level
``cauca_mshr``, with the four copies of the hardened slice ``cauca_slice``
placed and routed inside it. The spine column in the middle of the die
carries the north and south pin fields, the install link leaves east through
the channel between the two east slices, and the supplies enter on the M9
straps. The slice is also handed over on its own, because the late change
replaces it in all four places and the top is then assembled again from the
new slice's views.

Both levels of the frozen design pass their sign-off runs, with slice
utilization and the slice port budgets listed as misses, and the late
change passes its sign-off runs at both levels, also in the release run of
``383e94c`` (run record "Release run of the late change"). The items that
chip assembly sees are listed in section 6, and every open item stands in
``signoff/pending``. Each figure
below names the run that gave it. Figures that rest on the SRAM macros'
typical-only timing views or on their assumed power are estimates.

1. Hand-off
===========

1.1 Files
---------

``make handoff`` brings both levels up to date through the release run's
builds and writes the files below to ``build/handoff/``, one folder for the
slice and one for the top. ``CORNER`` is ``SS``, ``TT`` or ``FF`` and
``MODE`` is ``func`` or ``shift``. ``MANIFEST.txt`` names the commit and
holds the SHA-256 of every file.

.. table:: Hand-off files

   ==============================================  =============================================================
   File                                            Content
   ==============================================  =============================================================
   ``cauca_slice/cauca_slice.lef``                 abstract of the routed slice
   ``cauca_slice/cauca_slice_CORNER.lib``          timing model of the routed slice at one corner
   ``cauca_slice/cauca_slice.v``                   netlist of the final database
   ``cauca_slice/cauca_slice_CORNER.spef``         extracted parasitics, one extraction under three names
   ``cauca_slice/cauca_slice_MODE.sdc``            constraints of one mode as OpenSTA reads them on the routed
                                                   slice
   ``cauca_slice/cauca_slice.gds``                 layout of the slice
   ``cauca_slice/cauca_slice_port_budgets.csv``    external delay window, driver and load of every signal pin in
                                                   each mode
   ``cauca_mshr/cauca_mshr.gds``                   layout of the top, with the slice GDS merged in
   ==============================================  =============================================================

The top is handed over as its GDS alone, as the specification's hand-off
lists. Its constraints are ``constraints/cauca_mshr.sdc``, which takes its
port reference from the sign-off tool's ``at_mean_arrival`` procedure. No
copy of the top SDC with that reference resolved is written.

``make handoff`` was tried at commit ``861c67f`` on a copy of the build of
that time (2.5 min, 583 pins in the budgets). It has not been run on the
routed slice of the current flow, whose clock tree is that of flow commit
``c71ea09``, nor on the top's next run.

1.2 What the views rest on
--------------------------

The SRAM macros (``fakeram_256x64`` and ``fakeram7_64x28``) have a timing
view at the typical point only, which every corner uses with a derate of
10%. Every slack, arc and clock figure that passes an SRAM is therefore an
estimate, in the timing models and in this document, and so is the macro
power of 1.5 mW per 256x64 and 0.4 mW per 64x28 macro. The kit has no layout
for these macros, so they are empty cells in both GDS files.

Each timing model is written in an OpenROAD session with only its own corner
loaded, because with several corners loaded the fast model took the slow
clock-to-output. The session extracts the routed slice, writes the result to
a SPEF and reads it back, and it stops without a model when any driver of the
slice is left without extracted parasitics, so every arc holds the slice's
wires. The model reads the slice SDC in mode ``flow`` (section 4),
so ``scan_en`` is not held. The clock port has no driving cell in that SDC,
since ``write_timing_model`` would add the cell's delay (about 25 ps) to
every arc. The clock is propagated, so every arc includes the slice's own
insertion delay, and the clock pin carries that delay as
``min_clock_tree_path`` and ``max_clock_tree_path``.

Flat timing with the slice netlist and SPEF still reads hold at the slice
pins worse than a top run on the models does: on the top of
``17a8476`` up to 11.8 ps at the slice inputs, and 6 ps at a top register
that a slice output loads (run record "Slice views with their extraction,
top built again"). The top's ECO stage therefore repairs hold at the slice
inputs and at the loads of the slice outputs from flat timing, and a top
that is built on the models alone needs that margin too.

The SPEF is one extraction, copied under the name of each corner, because
the kit's extraction rules hold one RC corner. Sign-off uses the same single
extraction at all three corners.

The SDC of each mode is written after the committed slice SDC has been read
on the routed slice with its SPEF at all three corners. Every port delay
then names the register clock pin nearest the mean clock arrival at every
corner (``-reference_pin``), as sign-off chooses it, and the file needs no
procedure of the sign-off tool.

The budgets file has one row for each signal pin and mode, with the columns
``pin``, ``direction``, ``mode``, ``min_ns``, ``max_ns``, ``driver``,
``load_ff`` and ``entry``. The values come from the ``[[timing.port]]``
entries of ``signoff/cauca_slice.toml``, and the first entry whose name and
modes match a pin binds it. ``entry`` gives that entry's name pattern.

2. Top level
============

2.1 Outline and slices
----------------------

The die is built from the slice outline, the spine column that the north pin
field needs, and the widest channel under 10 um that keeps every slice pin
on a top-level track (implementation chapter, section 7.2). The core equals
the die, and the slices stand against the die edges. The figures below and
the pin positions of section 2.2 are from the floorplan stage at commit
``ddf96f6`` (``make floorplan LEVEL=cauca_mshr``), run on views of the
slice's global placement, whose outline and pins are those of the routed
slice. The top of flow commit ``9cc5b67`` measured the same spine and
channel (``make layout-metrics``).

.. table:: Top outline

   ========================  ========================
   Item                      Value
   ========================  ========================
   Die                       223.722 x 285.660 um
   Spine column              48.762 um
   Channel                   8.100 um
   Slice                     87.480 x 138.780 um
   ========================  ========================

Every slice has its pin edge against the spine column. The two east slices
are placed R0 and the two west slices MY, as listed below.

.. table:: Slice placement

   ============  ===========  ===========  ====================
   Instance      Position     Orientation  Lower left corner
   ============  ===========  ===========  ====================
   ``u_slice0``  north-east   R0           136.242, 146.880 um
   ``u_slice1``  south-east   R0           136.242, 0 um
   ``u_slice2``  north-west   MY           0, 146.880 um
   ``u_slice3``  south-west   MY           0, 0 um
   ============  ===========  ===========  ====================

The top routes signals on M2 to M7. The slice abstract blocks M1 to M6 over
the slice core, so only M7 signals and the M8 and M9 supply mesh cross a
slice.

2.2 Pins
--------

Each edge has one pin field, with its pins spread evenly over the free track
slots. North and south pins take every other track on M5 and M7 and keep
0.15 um clear of the M7 straps, and the install link takes every track of
the east channel on M4 and M6. Every pin is 0.2 um long. The groups are
listed below, west to east on the north and south edges and south to north
on the east edge, with the x or y of the first and last pin centre.

.. table:: Top pin groups

   ======  ================================  =====  ====================
   Edge    Group                             Pins   Position (um)
   ======  ================================  =====  ====================
   North   lane 3 (``u_slice3``)             148    90.000 to 98.940
   North   lane 2 (``u_slice2``)             148    98.960 to 107.868
   North   ``req_*``                         66     107.920 to 111.504
   North   ``clk``                           1      111.516
   North   ``rst_n``                         1      111.612
   North   ``reg_*``                         75     111.632 to 116.604
   North   lane 0 (``u_slice0``)             148    116.624 to 125.584
   North   lane 1 (``u_slice1``)             148    125.628 to 133.692
   South   chains 32 to 39 (``u_slice3``)    16     90.000 to 93.328
   South   chains 24 to 31 (``u_slice2``)    16     93.468 to 95.888
   South   ``fetch_*``                       36     96.060 to 101.776
   South   ``scan_en``                       1      101.916
   South   chains 0 to 7 (spine)             16     102.928 to 105.372
   South   ``fill_*``                        131    105.564 to 128.508
   South   chains 8 to 15 (``u_slice0``)     16     128.656 to 131.088
   South   chains 16 to 23 (``u_slice1``)    16     131.216 to 133.692
   East    ``install_*``                     167    139.068 to 146.604
   ======  ================================  =====  ====================

The ports and their functions are given in the Cauca-MSHR interface
specification, section 2. Each lane ``k`` holds ``rsp_valid[k]``,
``rsp_ready[k]``, ``rsp_err[k]``, ``rsp_last[k]``, its 16 tag bits and its
128 data bits, in that order. Each chain is a pair of ``scan_in`` and
``scan_out`` bits.

2.3 Supplies
------------

``VDD`` and ``VSS`` enter on the top grid's M9 straps, which are 1.6 um wide
and run the full height of the die, one strap of each net every 21.6 um and
the two nets 10.8 um apart. The grid stage at commit ``ddf96f6`` makes ten
``VDD`` straps, the first at x = 15.0 um, and eleven ``VSS`` straps, the
first at x = 4.2 um. The grid itself is given in the implementation chapter,
section 7.6. Sign-off feeds each net over its pins on their highest layer,
the M9 straps, so the figures below cover the unit from those straps to its
cells, and the drop ahead of them belongs to the chip's grid. The grid stage
also makes pins of the M8 strap ends on the east and west die edges and of
the M1 and M2 rail ends in the channel rows, where those shapes reach the
die edge. Only the M9 straps are meant to carry the chip's supply.

The specification's 3% static drop per rail is shared between the two
levels, since their drops add. The shares and the measured drops are listed
below.

.. table:: Static IR drop by level

   =====  =====  ====================================  ==================================
   Level  Share  Measured                              Run
   =====  =====  ====================================  ==================================
   Slice  1.5%   1.05% (VDD), 1.01% (VSS), at its M6   slice sign-off, flow ``7480bf4``
                 supply pins
   Top    1.5%   3.24% (VDD), 2.77% (VSS), at the      top sign-off, flow ``9cc5b67``
                 slices, open (finding I18)
   =====  =====  ====================================  ==================================

The grid of the top's closure pass (flow ``4a7af01``, run record "Top
closure, first pass") reads 0.92% (VDD) and 1.02% (VSS) at its grid stage,
with each slice drawing its sign-off power and the spine's own cells left
out. No sign-off run has judged it yet.

The workload runs give 41.8 mW for one slice and 172.3 mW for the whole unit
at TT (slice sign-off of flow ``7480bf4``, top sign-off of flow
``9cc5b67``). Both figures are estimates, because the SRAM power is the
assumed value above.

2.4 Clock, reset and scan
-------------------------

``clk`` enters on the north edge between ``req_*`` and ``rst_n``. The top's
port delays count from the mean clock arrival at the spine's registers, not
from the pin, so a neighbour's register must be clocked at that arrival to
see the budgets of the interface specification, section 2. In top flow
``9cc5b67`` the mean was 337.0 ps at SS and 214.1 ps at FF after the pin,
and the spine's flops spanned 330 to 421 ps at SS and 207 to 275 ps at FF
(run records "Flat timing with the spine's port reference" and "Top, first
complete run"). The top's next run gives the new values in
``build/cauca_mshr/reports/cts_clock.txt``.

``rst_n`` is asynchronous and reaches only the first stage of the spine's
reset synchronizer, so it is constrained by a maximum delay of 1,000 ps to
that stage and has no hold check. It must be low for at least eight cycles.
``req_ready`` and ``fill_ready`` are set five cycles after ``rst_n`` is
sampled high (top bench ``reset``, figure ``bench_reset_ready_cycles``), and
the unit takes its first transfer six cycles after. Because
fills carry no tag, the flash controller's fetch and fill state for this
unit must be reset with it, and the host and the DRAM cache controller must
drop their transfers in flight (interface specification, section 8).

``scan_en`` and the 40 chains are on the south edge. Chains 0 to 7 hold the
spine's flops, and chains ``8 + 8s`` to ``15 + 8s`` are the eight chains of
slice ``s``. All 40 chains were traced and flushed on the final netlist of
top flow ``9cc5b67`` in 2,380 cycles (``make scan-shift LEVEL=cauca_mshr``).
The scan ports take 20% of the period for the tester in both modes.

3. Slice
========

3.1 Outline and orientation
---------------------------

The slice die is 87.480 x 138.780 um, frozen at RTL freeze, with a core
margin of 1.08 um and nine SRAM macros in three columns against the side
away from the pins. All 583 signal pins lie on the west edge of the R0 slice
(x = 0), which the MY copies turn to the east. Mirroring about the vertical
axis keeps every pin's height, so one bottom-to-top order serves both
orientations. In the top the pin edges lie at x = 87.480 um for the west
slices and x = 136.242 um for the east slices, on either side of the spine
column. The slice routes on M2 to M6.

3.2 Pin order
-------------

The pins are spread evenly up the edge from 1 um above the core's bottom to
1 um below its top, about 0.231 um apart, and alternate between M4 and M6. A
pin whose M6 slot falls on an M6 supply strap moves to M4, so the edge holds
334 pins on M4 and 249 on M6. Each pin is 0.2 um long. The groups are listed
below from the bottom, with heights from the floorplan stage at commit
``ddf96f6`` (``make floorplan LEVEL=cauca_slice``), which the frozen outline
and ``pin_order`` in ``flow/cauca_slice.tcl`` fix.

.. table:: Slice pin order, bottom to top

   =========  ========================================================  =====  ==================  ======
   Group      Ports, in order                                           Pins   Height (um)         Layers
   =========  ========================================================  =====  ==================  ======
   Scan       ``scan_en``, ``scan_in``, ``scan_out``                    17     2.076 to 5.772      M4, M6
   Fill       ``fill_valid``, ``fill_err``, ``fill_data``,              131    6.032 to 36.048     M4, M6
              ``fill_ready``
   Install    ``install_valid``, ``install_poison``, ``install_addr``,  168    36.252 to 74.832    M4, M6
              ``install_data``, ``install_ready``, ``install_done``
   Clock      ``clk``                                                   1      75.036              M4
   Reset      ``rst_n``                                                 1      75.280              M6
   Response   ``rsp_valid``, ``rsp_err``, ``rsp_last``, ``rsp_tag``,    148    75.516 to 109.456   M4, M6
              ``rsp_data``, ``rsp_ready``
   Events     ``evt_*``, ``cfg_window``                                 15     109.692 to 112.908  M4, M6
   Fetch      ``fetch_valid``, ``fetch_data``, ``fetch_ready``          36     113.168 to 121.212  M4, M6
   Request    ``req_valid``, ``req_data``, ``req_ready``                66     121.488 to 136.476  M4, M6
   =========  ========================================================  =====  ==================  ======

Buses are in ascending bit order. In the top, the north slices' heights are
raised by 146.880 um.

3.3 Supply pins
---------------

The slice's supply pins are the M6 straps of its grid, 26 for ``VDD`` and 26
for ``VSS``, each 0.288 um wide and running across the core from x = 1.08 to
86.40 um. A strap of each net lies every 5.4 um (``VDD`` from y = 1.833 um,
``VSS`` from 1.449 um). The top's M7 straps over each slice, a ``VDD`` and
``VSS`` pair every 10.8 um with one pair on the slice's centre line, cross
every one of them, joined by V6 arrays of cut pitch 0.08 um, and the top's
grid stage stops unless each of the 52 shapes of every slice carries an M6
to M7 via. The slice takes 1.5% of the static drop (section 2.3).

3.4 Clock latency
-----------------

``clk`` enters at 54% of the edge's height. The slice's latency from that
pin to its registers and SRAM clock pins is listed below.

.. table:: Slice clock latency

   ================================  ==============  ==============  ======================
   Slice database                    Flops at SS     Flops at FF     SRAM clock pins at SS
   ================================  ==============  ==============  ======================
   Routed, flow ``d545541``          244 to 361 ps   not recorded    318 to 420 ps
   Clock tree, flow ``c71ea09``      218 to 279 ps   130 to 186 ps   194 to 223 ps
   Routed, flow ``ebf90e3``          208 to 266 ps   117 to 168 ps   187 to 207 ps
   ================================  ==============  ==============  ======================

The first and third rows are from ``make layout-metrics`` on extracted
parasitics (implementation chapter, section 6; the third on the routed
slice of the current flow), and the second from the clock tree stage on
placement parasitics (implementation chapter, section 3, and run record
"Slice clock tree"). For the top, the clock pin of the routed slice's
models carries ``min_clock_tree_path`` and ``max_clock_tree_path`` of
135.4 and 215.3 ps at SS and 79.6 and 144.2 ps at FF.

The top's tree brings ``clk`` to each slice pin early enough that the
slice's earliest register, the SS model's ``min_clock_tree_path``, meets the
spine's mean arrival (``slice_clock_balance`` in ``flow/cauca_mshr.tcl``).
The arrival that the top must deliver at a slice pin is therefore the
spine's mean less that figure. In the flat timing of top flow ``9cc5b67``
the slices' flops were clocked 103 to 105 ps after the spine's on average at
SS (run record "Flat timing with the spine's port reference"). On the routed
slice's views, the top of flow ``5c5e88f`` brings ``clk`` to the slice
pins at 200.8 to 230.8 ps at SS, so that the slices' earliest registers
(pin plus ``min_clock_tree_path``) lie 13.8 ps before to 16.1 ps after the
spine's mean of 350.6 ps. The top's clock tree stage reports, for each slice
pin, its arrival, the model's two tree-path values and the resulting offset
from the spine's mean in ``build/cauca_mshr/reports/cts_clock.txt``.

3.5 Port budgets
----------------

Every slice port is registered inside the slice and meets one spine register
across the channel. The budget is the spine's share of that cycle, and the
slice keeps the rest less the setup uncertainty. The derivation is given in
the implementation chapter, section 4.3. The budgets are external delays
against ``clk``, counted from the mean clock arrival at the slice's
registers. The maximum of each is listed below as
``signoff/cauca_slice.toml`` gives it, and the minimum is 0. Every input is
driven by ``BUFx2_ASAP7_75t_L`` and every output drives 10 fF. The
``install_*`` row includes ``install_done``.

.. table:: Slice port budgets

   ==============  =====  ==========  ==========
   Ports           Dir    ``func``    ``shift``
   ==============  =====  ==========  ==========
   ``req_*``       both   300 ps      300 ps
   ``rsp_*``       both   300 ps      300 ps
   ``fetch_*``     both   300 ps      300 ps
   ``fill_*``      both   300 ps      300 ps
   ``install_*``   both   300 ps      300 ps
   ``cfg_window``  in     300 ps      300 ps
   ``evt_*``       out    300 ps      300 ps
   ``rst_n``       in     250 ps      250 ps
   ``scan_en``     in     500 ps      500 ps
   ``scan_in``     in     400 ps      4,000 ps
   ``scan_out``    out    400 ps      4,000 ps
   ``clk``         in     none        none
   ==============  =====  ==========  ==========

Flat timing across both levels holds every slice pin to its budget. On the
data of top flow ``9cc5b67`` it reported 1,168 findings over budget at func
SS, on the fill and install links above all. The spine has a fill stage and
an install landing register of its own for each slice from commit
``80eb806`` (design review, findings F5 and F6), and fill data that reaches
the south slices early is still open (finding I25). On the top of flow
``5c5e88f`` flat timing reports 849 findings over the four sessions, 816 of
them ports that change before the slice's mean flop clock (section 6).

4. Modes
========

Both levels have one SDC each, in ps and fF, and the mode is taken from the
Tcl or environment variable ``MODE`` when the SDC is read, so that each mode
is timed in a session of its own. The modes are listed below.

.. table:: Modes

   =======  ========  ==========================================  ==================================
   Mode     Period    Held                                        Read by
   =======  ========  ==========================================  ==================================
   func     1000 ps   ``scan_en`` at 0 by case analysis           sign-off, flat timing, hand-off SDC
   shift    10000 ps  nothing                                     sign-off, flat timing, hand-off SDC
   flow     1000 ps   nothing, ``scan_en`` paths take a           the flow and the timing models
                      multicycle of 10 for setup and 9 for hold
   =======  ========  ==========================================  ==================================

In the top SDC every mode also holds each slice's ``install_poison`` pin at
0 by case analysis, because the frozen slice drives it at 0 and its timing
model has no arc to it. Every mode has 30 ps of setup and 8 ps of hold
uncertainty, derates of 5% early and late on cells and nets, and 10% on the
SRAMs. The multicycle of mode ``flow`` is the shift period, because
``scan_en`` changes only around a shift. It holds only while at least ten
rising edges of ``clk`` pass between two changes of ``scan_en``, which the
scan shift simulation asserts (verification document, section 5) and the
tester must keep. No sign-off run claims the multicycle.

5. Late change
==============

The late change replaces the page abort by a poison bit per staged line. It
is made as an ECO on the routed slice and applied to all four instances. The
top's RTL and floorplan do not change, because the spine already carries
each slice's ``install_poison`` and ``rsp_err``, and the top is assembled
again on the new slice's views and timed flat again. What is seen at the
ports is given in the interface specification, section 11.

The ECO slice must keep the frozen slice's outline (87.480 x 138.780 um),
its 583 pins at the same heights and layers in the same order, and its nine
macros at the same places, so that its abstract fits the same four places
with the same orientations. The 256 poison flops go into the room kept free
in front of the middle macro column (implementation chapter, section 1.3).
The sources of the change are ``eco/rtl.patch``, which ``make eco-sources``
applies to a copy of ``rtl/`` and ``tb/``.

The ECO slice is to be handed over with the same files as the frozen slice
(section 1.1) and with its database. ``install_poison`` then toggles, so the
DRAM cache controller must store the poison of every beat that carries it.
The port budgets do not change. The constant ``install_poison`` that the
slice configuration allows, the static crossing that the top configuration
lists for it and the case analysis at 0 on every slice's ``install_poison``
pin in the top SDC belong to the frozen design only, and the late change
must drop them.

The patched benches pass on the change's sources at both levels
(verification document, section 10). The ECO stage has routed a changed
slice on the current frozen slice (flow ``ebf90e3``, stage of ``66f7160``
and fix passes of ``4c026a6``) with the frozen outline, pins and macros,
from which ``make eco-slice-files`` writes its GDS and views and ``make
eco-top-files`` the reassembled top. The stage repeats its result at its
thread counts. That slice passes its sign-off run (setup +7.52 ps at func
SS, hold +4.88 ps at FF, every slew and clock slew within its limit), and
so does the top reassembled with it (setup +31.49 ps, hold +2.94 ps); flat timing with it meets
setup (+8.64 ps) and hold (+2.45 ps) and keeps 863 slice port findings
(``signoff/pending``, row ``eco_flat_timing.port_budgets``). The release
run of ``383e94c`` rebuilt the late change from a clean checkout to the
same databases and passed both its sign-off configurations (run record
"Release run of the late change").

6. Open items
=============

Both levels of the frozen design pass their own sign-off runs: the slice of
flow ``ebf90e3`` and the top of flow ``5c5e88f``, built on the slice views
written from the slice's extracted wires (run record "Slice views with
their extraction, top built again"). The items below are still open and change
what chip assembly receives. Each is described with its figure in
``signoff/pending``.

.. table:: Open items seen by chip assembly

   ==============  ==============================================================
   Item            State
   ==============  ==============================================================
   Port budgets    849 slice port findings over budget in flat timing, 816 of
                   them ports that change before a slice's mean flop clock;
                   setup (+14.34 ps) and hold (+2.94 ps) themselves are met
                   flat
   Utilization     the slice is at 67.6% routed and 62.4% placed against the
                   checks' 62%
   Late change     both ECO levels pass their sign-off runs, in the release
                   run of ``383e94c`` too; the changed slice keeps 863 port
                   findings in flat timing (listed)
   ==============  ==============================================================

A top that is built on the slice's timing models alone reads hold at the
slice pins up to 11.8 ps better than flat timing does (section 1.2), so it
must repair hold at the slice inputs and at the loads of the slice outputs
from flat timing, as the top's ECO stage does.
