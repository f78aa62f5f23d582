========================
Repeatable late change
========================

The release run (``make signoff``) on a clean checkout of ``3fca8fc``
failed the changed slice's sign-off run on items that ``signoff/pending``
did not cover. Its summary is not kept in this folder; the items it
printed were:

- ``frozen:placement``: four start cells moved that
  ``signoff/cauca_slice_eco_removed.toml`` does not list (``_26831_``,
  ``_27997_``, ``_32721_`` and ``fanout1361``), and ``frozen:listed``:
  three listed cells that did not change (``_25398_``, ``fanout1346``,
  ``fanout1364``);
- ``record:setup_slack_ns``: -42.786 ps, where ``runs/signoff.csv`` held
  -102.75 ps (a tolerance of 20 ps);
- ``electrical``: 18 slew findings at SS and TT and 17 at FF (worst
  544.8 ps at SS at ``eco__27932_/A``);
- ``clocks``: 258.95 ps of clock slew at TT at ``line_poison[128]_reg/CLK``.

The list of moved start cells and the record had been written from the
result of ``ef1ed22``, whose stage ran outside the build folder, so the
release run's stage had built another layout from the same inputs. The
pending rows of the late change (``eco_slice`` and ``eco_top``) were keys
of the project's own, which no sign-off item matches. This record gives
the cause, the mended stage run twice, the late change laid out again
with a fourth fix pass, its sign-off and the pending rows now keyed by
sign-off's items.

Cause
=====

The stage's sweep of dead logic (``flow/eco_change.tcl``) took its next
cells in the order of ``lsort -unique`` over their Tcl handles. A handle
holds the address of the cell's object, so the order followed the
process's memory layout: the cells were destroyed, and the cells that the
stage makes after them numbered, in another order, and the placer and
router, which visit cells and nets by number, then laid out another
result. ``66f7160`` takes the next cells in the order of their names.

The stage was run to its first stop (``ECO_STOP=cones``, after the
sweeps, 1 thread) on the slice of ``ebf90e3``, in a scratch folder beside
the build folder, with the old script (``3fca8fc``) and the mended one:

.. table:: Databases written at ``ECO_STOP=cones``

   ===========  ====================================================  =================
   Script       Session                                               SHA-256 (first 8)
   ===========  ====================================================  =================
   ``3fca8fc``  folder ``cones_old1``                                 ``7bd8a3f6``
   ``3fca8fc``  folder ``cones_old2``                                 ``7bd8a3f6``
   ``3fca8fc``  folder with a 57-character name                       ``c1e3c789``
   ``3fca8fc``  folder ``cones_old4``, 20,000 bytes more environment  ``e0b6ff66``
   ``66f7160``  folder ``cones_new1``                                 ``2c2d8b9d``
   ``66f7160``  folder ``cones_new2``                                 ``2c2d8b9d``
   ``66f7160``  folder with a 57-character name                       ``2c2d8b9d``
   ``66f7160``  folder ``cones_new4``, 20,000 bytes more environment  ``2c2d8b9d``
   ===========  ====================================================  =================

With the old script the database changed with the build folder's name and
the environment's size, and two sessions with the same of both agreed;
with the mended one all four agreed.

The whole stage of ``66f7160`` was then run twice on 6 threads, once by
``make eco-slice`` in the build folder and once by make in a clone of the
same commit in another folder (copies of the frozen slice's files, the
patched netlist synthesized again). Both wrote the same routed database
(``eco_change_routed.odb``, SHA-256 ``cb509b88...``) and the same report,
line for line. The clone then ran the first fix pass on 8 threads on that
database, by make, and wrote the same result (``eco_fix_routed.odb``,
SHA-256 ``16e53c59...``) as the build folder's; the later passes were run
once.

Fourth fix pass
===============

``91a2bfc`` makes each fix pass a make target of its own, on the kept
result of the pass before, and adds a fourth pass that repeats the third
(clock leaves, slew, setup and hold). The late change was laid out again
by ``make eco-slice`` on the frozen slice of ``ebf90e3`` (rebuilt from an
empty build folder on this machine): the stage on 6 threads in 36 min,
the fix passes on 8 threads in 80 min (beside the top flow from the
second pass on), the finishing session, GDS and views in 3 min.

.. table:: ECO stage of ``66f7160`` and fix passes of ``91a2bfc``

   ===================================  ========================  ==========  ==========
   State                                Setup (ps, TNS)           Hold (ps)   Findings
   ===================================  ========================  ==========  ==========
   Stage, placed new cells              1,854                     -           -
   Stage, guides (0 overflow)           -657.0, -28,114.3         -54.7       -
   Stage, extracted                     -665.9, -76,497.9         -48.3       -
   Stage, after swaps                   -425.9, -10,747.6         -67.0       157
   Fix pass 1 (3 clock sources,         -425.1, -10,283.0         -7.5        153
   1 leaf split, hold)
   Fix pass 2 (slew, hold; DRT-1231     -168.7, -1,395.3          +6.2        42
   at ``u_waiter_store.g_waiter[58]``
   ``.entry[0]_reg/SE``, routed in a
   fresh session)
   Fix pass 3 (slew, setup, hold)       -122.5, -968.6            +6.2        31
   Fix pass 4 (slew, setup, hold)       +8.5, 0                   +6.2        19
   ===================================  ========================  ==========  ==========

"Findings" counts the resizer's slew and capacitance findings at SS and
FF. Every pass was kept. The slew repair of the fourth pass changed none
of the 31 findings that it started from; its setup repair took the
estimated slack from -122.5 ps to +8.2 ps and 15 nets were routed again.
The change list: 2,955 cells added, 160 removed, 2,343 resized (2,264 of
them threshold voltage only), 65 moved, 3,980 nets changed (threshold-
voltage swaps aside). ``make eco-frozen-except`` lists 225 removed or
moved start cells.

Sign-off
========

``signoff run signoff/cauca_slice_eco.toml -j 6 --record``::

   SIGNOFF FAIL cauca_slice_eco (not signed off): 27 passed; failed: clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

.. table:: Changed slice, sign-off runs

   ====================  ==============================  ==============================  ==============================
   Check                 ``ef1ed22`` (recorded)          release run of ``3fca8fc``      ``66f7160``, ``91a2bfc``
   ====================  ==============================  ==============================  ==============================
   setup, func SS        -102.75 ps, 11 endpoints        -42.79 ps                       +8.48 ps
   hold, FF              +6.25 ps                        -                               +6.23 ps
   clocks                256.68 ps at TT at              258.95 ps at TT at              175.04 ps at TT at
                         ``line_poison[128]_reg/CLK``    ``line_poison[128]_reg/CLK``    ``line_poison[128]_reg/CLK``
   slews at SS           15                              18 (worst 544.8 ps)             19 (worst 481.0 ps)
   frozen                pass                            fail (4 moved, 3 unchanged)     pass (225 listed)
   equiv, LVS, DRC,      pass                            -                               pass
   routing, IR
   power                 44.62 mW                        -                               44.66 mW
   ====================  ==============================  ==============================  ==============================

"-" marks a figure that the release run's printed items do not give.
The slack check passes all 36 items. ``runs/signoff.csv`` holds this
run's figures.

The slew findings lie on four nets of the new logic, routed 2.4 to 5.1
times their half perimeter:

.. table:: Nets of the slew findings (routed lengths from ``6_final.odb``)

   ===========  ==========================  ======  ===========  ===================================
   Net          Driver                      Loads   Routed       Worst slew at SS
   ===========  ==========================  ======  ===========  ===================================
   ``net7783``  ``wire7789`` (BUFx16f),     8       273.9 um     481.0 ps, ``u_fill_engine``
                scan enable of new                               ``.g_poison[0].u_gate.u_icg_copy12``
                gate copies                                      ``/SE``
   ``net6810``  ``wire6816`` (BUFx12),      12      264.4 um     419.6 ps, ``eco__45632_/C``
                15 to 31 um from its loads
   ``net6795``  ``load_slew6801`` (BUFx12)  12      224.3 um     336.1 ps, ``eco__45585_/C``
   ``net6899``  ``wire6905`` (BUFx12),      21      340.3 um     343.2 ps, ``u_fill_engine``
                scan enable of new                               ``.g_poison[0].u_gate.u_icg_copy9``
                gate copies                                      ``/SE``
   ===========  ==========================  ======  ===========  ===================================

Their half perimeters are 97.0 um (``net7783``), 52.0 um (``net6810``),
47.5 um (``net6795``) and 143.3 um (``net6899``), from the cells'
origins; four of the 19 pins are on ``net7783``, five on ``net6810``,
seven on ``net6795`` and three on ``net6899``. The slews
are those of the finishing session's report at SS. The fourth pass's
slew repair changed none of the 31 findings that it started from; why
the resizer left these nets alone, with their extracted wires read, was
not examined. The clock slew is at
``line_poison[128]_reg``, the only flop of the leaf of the new gate copy
``u_fill_engine.g_poison[2].u_gate.u_icg_copy1``, which stands 3.1 um
across and 17.6 um up from it; the fix passes split leaves of two flops
or more and have no step for a leaf of one flop. The same pin broke the
limit in all three runs above.

Top and own checks
==================

``signoff run signoff/cauca_slice_eco.toml -j 6`` with the pending rows
below, into a folder of its own, ended ``SIGNOFF OPEN cauca_slice_eco
(not signed off): 28 passed; open: clocks, electrical`` and passed
``record`` (19 of 19 items, against the figures just recorded). ``make
eco-scan-shift-cauca_slice`` flushed 8 of 8 chains in 3,036 cycles.

The frozen top was built again (``make gds LEVEL=cauca_mshr`` on the
rebuilt slice's views, 8 threads; its ECO stage's route stopped with
DRT-1231 and was run again in a fresh session), and ``make eco-top``
reassembled it with the changed slice (setup 31.5 ps, hold 6.0 ps on its
views). ``signoff run signoff/cauca_mshr_eco.toml -j 8 --record``::

   SIGNOFF OPEN cauca_mshr_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

with setup +31.49 ps, hold +2.94 ps and 185.78 mW; ``levels`` reads the
changed slice's recorded run, which failed. ``make eco-flat-timing`` meets
setup and hold in every session (func SS +8.69 ps and +3.35 ps, func FF
+192.07 ps and +2.45 ps, shift SS +573.16 ps and +3.35 ps, shift FF
+735.19 ps and +2.45 ps) and leaves 865 slice port findings over budget,
against 849 in the frozen design; it ends ``FLAT TIMING FAIL (1
misses)``. ``make eco-scan-shift-cauca_mshr`` flushed 40 of 40 chains in
3,068 cycles.

Pending rows
============

``signoff/pending`` now keys the late change's misses by sign-off's
items, so that a run that fails only on them ends SIGNOFF OPEN:
``cauca_slice_eco:electrical:slew/*`` (the 19 slews),
``cauca_slice_eco:clocks:slew/*/TT`` (the clock slew) and
``cauca_mshr_eco:levels`` (the reassembled top, whose levels check takes
the changed slice's verdict), and the own check's row
``eco_flat_timing.port_budgets`` (865 findings). They replace the rows ``eco_slice`` and
``eco_top``; the slice now meets setup.

.. figure:: ../doc/images/cauca_slice_eco_repeatable.png

   The changed slice of ``66f7160`` and ``91a2bfc``: routed signal wires
   by layer (M2 to M6) over the macros, drawn from
   ``build/cauca_slice_eco/6_final.odb`` by
   ``BUILD_DIR=build/cauca_slice_eco IMAGE_WIDTH=300
   IMAGE_FILE=doc/images/cauca_slice_eco_repeatable.png openroad -no_init
   -exit flow/top_image.tcl`` (a generated file; its generator is that
   script).

Open
====

- 19 slew findings and one clock slew finding on the changed slice, as
  listed. A step that moves a one-flop leaf's gate copy to its flop, and
  a slew repair that reads the routed nets, are the next steps, not yet
  tried.
- No release run was made on these commits: the repeatability rests on
  the two stage runs, the two first fix passes and the runs to
  ``ECO_STOP=cones`` above.
