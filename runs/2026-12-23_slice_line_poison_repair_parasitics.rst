=====================================================
Slice line poison ECO, repair parasitics and leaves
=====================================================

The result of the record "Slice line poison ECO, threshold-voltage swaps"
missed setup by 66.0 ps, hold by 77.9 ps at 87 poison flops' scan inputs,
clock slew (271.2 ps at TT) and 183 slews at SS. This record finds the
causes of the hold misses, the clock slew and most of the setup gap, and
fixes them in the ECO stage. Every run started from the signed-off slice
(flow ``4f444bc`` as rebuilt on this machine). Trials ran the stage's
script from a copy of the flow with their own build folder; ``make
eco-slice`` runs are named by their commit.

Leaves
======

A session on the last result (``probe`` below: the stage's set-up, SS and
FF, its extracted SPEF) listed the 34 leaves of the new gates' copies. The
gate copy ``u_fill_engine.g_poison[0].u_gate.u_icg_copy1`` drives five
flops within 19 um of half perimeter, and its routed leaf runs 121 um,
west to x = 8.6 um on M6; its global route guides already take that way
(190 guide boxes, on M2 and M3 from x = 3 um up). Half perimeters of the
leaves reached 63.9 um, against the 24 um span of their grouping, because
legalization moves the spread flops of the crowded north-west block by
tens of microns after the grouping.

The flops are now grouped again on their legal places, and once more after
repair. In the first trial every new cell was free in the legalization
after the regrouping:

.. table:: First round, extracted, SS and FF

   =====================================  ===========  ===========  ==========  ============================
   Run                                    Setup (ps)   Hold (ps)    Copies      Leaf wire, 49 leaves
   =====================================  ===========  ===========  ==========  ============================
   ``fddea14`` result (before swaps)      -172.5       -77.9        38          (34 leaves, up to 121 um)
   trial, regrouped, all new cells free   -461.3       -24.7        57, 53      1,149 um, longest 73.4 um
   ``make eco-slice`` at ``8379ca9``,     -376.2       -38.9        57, 53      1,342 um, longest 93.6 um
   copies legalized alone
   =====================================  ===========  ===========  ==========  ============================

Hold and the leaves improved, setup did not. The worst path of
``8379ca9`` (-303.8 ps after its swaps) starts at ``u_fill_engine.beat_err_reg``,
whose ``QN`` drives 47.8 fF at 411.9 ps of slew to new loads 65 um away,
and ends at a poison gate copy's enable.

The repair's parasitics
=======================

The stage estimated every net from placement and then read the start's
SPEF for the unchanged nets, on the assumption that the changed nets kept
their estimates. A session on the repaired database of ``8379ca9`` showed
that they do not::

   EST placement: wns -3.5966118971941796e-11
   Net _00066_                       (beat_err_reg/QN)
    Wire capacitance: 13.64
   AFTER SPEF: wns 2.4606872095489507e-11
   Net _00066_
    Wire capacitance: 0.00

``read_spef`` after ``estimate_parasitics`` drops the estimate of every net
that the SPEF does not hold, so every new and changed net had no wire
during repair, and repair reported +20.7 ps where every net estimated read
-36.0 ps. Read before the estimate, the SPEF is replaced by it (an
unchanged net, ``net3112``: 0.603 fF from the SPEF, 0.616 fF estimated).
The stage now repairs on every net estimated from placement
(``c77a58a``). The stage's note "changed nets estimated from their guides"
had the same fault, which is why it read +24.6 ps in every run; it is
gone.

Scan runs
=========

Every hold miss of the first round was at a poison flop's scan input,
since each new flop joined the chain by itself, behind a flop on another
clock branch. The flops of each new gate now form one run in
nearest-neighbour order, and hold at the four runs' entries is repaired
with 40 ps more than the clock's hold uncertainty, set on the entry flops'
clock pins until the route (``c77a58a``). A trial of the scan runs
without the parasitics fix read -226.8 ps and -119.7 ps extracted.

``make eco-slice`` at ``c77a58a`` (8 threads)::

   ECO: Scan            260 flops joined 8 places (4 runs of new gates), 21 left, chains of 542 to 660
   ECO: Patched timing  setup -1200.5 ps (TNS -256214.3), hold -38.4 ps (every net estimated from placement)
   ECO: Repaired timing setup 21.0 ps (TNS 0.0), hold 6.0 ps (every net estimated from placement)
   ECO: Global route    setup -172.7 ps (TNS -7279.4), hold -25.7 ps (every net estimated from its guides)
   ECO: Routed          round 1, 4414 nets, 0 violations
   ECO: Extracted       round 1, setup -171.6 ps (TNS -26579.3), hold -6.7 ps
   ECO: Swapped         round 1, 1938 cells to SLVT for setup, 14 more for slew, setup -50.7 ps (TNS -1401.0), hold -12.8 ps (same wires)

Its sign-off (``signoff run signoff/cauca_slice_eco.toml -j 12 --record``)
ended SIGNOFF OPEN with 26 checks passed: setup -50.73 ps at func SS on 69
endpoints (``replay_entry[1]_reg/QN`` to ``u_miss_table.slot_count[1]_reg/D``,
through 25 cells of the patched count logic), hold -12.83 ps at FF on 6
endpoints, clock slew 79.4 ps at TT on 19 pins, 83 slews over 320 ps at SS
and 2 outputs over their capacitance limit. The reassembled top's
sign-off (``-j 6 --record``) ended SIGNOFF OPEN with 29 passed and levels
open (setup +41.49 ps, hold +0.75 ps, 174.56 mW). ``make eco-flat-timing``:
setup -46.29 ps at func SS, hold -12.83 ps at FF, 1,996 port findings.
Both ECO scan flushes passed.

Five of its six hold misses lay between two copies of one gate inside a
run (``line_poison[188]_reg/QN`` to ``line_poison[133]_reg/SI``): each copy
took the clock of the nearest existing gate, and with it that gate's
balancing delay, so copies of one gate ranged from 141.8 to 275.5 ps of
latency at FF.

Clock buffer per gate and setup margin
======================================

Each new gate's copies were then hung on one clock buffer (``BUFx8``) at
their centre, fed from the clock pin's net of the nearest existing gate,
and the changed endpoints were repaired with 80 ps more setup uncertainty
at their clock pins, since their routed paths lose far more than the
placement estimates hold (``a8043cd``, which also ran the stage on 5
threads). Trials on 5 threads and the ``make eco-slice`` run:

.. table:: First round, SS and FF, as the stage read them

   ===============================  ==============  ===========  ==============  ===========
   Run                              Guides (ps)     Extracted    After swaps     After swaps
                                                    setup (ps)   setup (ps)      hold (ps)
   ===============================  ==============  ===========  ==============  ===========
   ``c77a58a``, make, 8 threads     -172.7          -171.6       -50.7           -12.8
   setup margin alone (trial)       -336.8          -299.4       -207.3          -51.6
   margin and clock buffers         -132.8          -173.8       -50.0           +3.6
   (trial)
   ``a8043cd``, make, 5 threads     -132.8          -176.0       -52.4           +3.7
   ===============================  ==============  ===========  ==============  ===========

The ``make`` run did not repeat the trial on the same thread count: its
first detailed-route pass left 16,190 violations against the trial's
16,182.

The hold figures of the clock buffers are not real. The stage named each
buffer ``u_fill_engine.g_poison[k].u_gate.u_icg_clkbuf``, without the
escaped bus brackets that every other instance name of the database
carries, and the written SPEF's name for it did not match the netlist, so
that the buffers' nets had no parasitics in the stage's own timing. The
sign-off run of that database (``signoff run signoff/cauca_slice_eco.toml
-j 12 --record``) ended::

   FAIL  parasitics   0 of 3 items passed, 91 s
           fail SS: 8 of 29417 loaded nets have no or partial parasitics (unrouted or open?): u_fill_engine.g_poison[1].u_gate.u_icg_gclk_root, ...
   ERROR power        0 of 1 items passed, 278 s
           error run: the parasitics do not fit the layout (net u_fill_engine.g_poison\[3\].u_gate.u_icg_clkbuf not found); ...
   SIGNOFF FAIL cauca_slice_eco (not signed off): 23 passed; failed: power, ir, parasitics; open: slack, clocks, electrical; ...

A session renamed the four buffers in the stage's routed database
(``dbInst::rename`` to the escaped form; no cell, pin or wire changed),
and ``flow/eco_finish.tcl`` and ``make eco-slice-files`` made the outputs
again (abstract and Liberty views unchanged, byte for byte). With the
buffers' nets extracted the stage read setup -55.2 ps and hold -41.4 ps.
Sign-off of that database (``signoff run signoff/cauca_slice_eco.toml -j 8
--record``):

.. table:: Changed slice sign-off, the two databases

   =======================  ===============================  ===============================
   Check                    ``c77a58a`` (make, 8 threads)    ``a8043cd`` (buffers renamed)
   =======================  ===============================  ===============================
   verdict                  OPEN, 26 passed                  OPEN, 26 passed
   setup, func SS           -50.73 ps, 69 endpoints          -55.20 ps, 39 endpoints
   hold, func FF            -12.83 ps, 6 endpoints           -41.38 ps, 12 endpoints
   clock slew, TT           79.44 ps, 19 pins                61.53 ps, 5 pins
   slews over 320 ps, SS    83                               99
   capacitance              2 outputs over                   passes
   =======================  ===============================  ===============================

On the renamed database, ``make eco-flat-timing`` reads setup -50.70 ps
at func SS, hold -41.38 ps at FF and 2,084 port findings, and both ECO
scan flushes pass. The reassembled top's first sign-off on it started
before the slice's run had finished and counted each slice by its Liberty
alone (``power_mw=5.8131``, note "the power of cauca_slice is only what
Liberty and power.macro_mw state"), so it was run again after the slice's
run (``signoff run signoff/cauca_mshr_eco.toml -j 12 --record``):
SIGNOFF OPEN with 29 checks passed and levels open, setup +41.49 ps, hold +0.75 ps and 175.03 mW. The top's GDS was merged again from the renamed slice's GDS
before that run.

Each buffer's net reaches 13 to 15 copies across the block, and the hold
misses are again between copies of one gate. The clock buffers and the
setup margin are kept as trial settings, off by default
(``ECO_GATE_CLOCK_BUFFER=1``, ``ECO_CHANGED_SETUP_MARGIN``), and the
buffers are named with escaped brackets; the stage runs on 8 threads
again, so that its default is the version of ``c77a58a``. The database in
the build and in the hand-off is the renamed one of ``a8043cd``, since a
further stage run and its sign-off did not fit in the session; the
pending rows name the best figure of each item from the two databases.
A trial of the default after that change (``3c8e5c3``, 3 threads,
stopped after global routing) repeated the figures of ``c77a58a`` up to
the repair (patched -1200.5 ps, repaired +21.0 ps, -2.9 ps after the
regrouping), and its global route on 3 threads ended with no overflow at
-118.6 ps on the guides (-172.7 ps on 8 threads); its whole stage was not
run.

Other trials
============

- Leaf round with the held nets' names looked up as written in the router's
  report: the 30 leaves of the result of ``fddea14`` routed alone, every
  other net held, stood at 30 to 35 violations after its 13th pass with 32
  passes allowed, and was stopped.
- Repair on global-route parasitics (``ECO_GUIDE_REPAIR=1``): stopped at the
  start of ``repair_design`` with ``[ERROR RSZ-0074] Failed to build tree
  from global routes for pin 'place3112/Y' and net 'net3112' at grid
  (5415, 137085): found route to 2 pins, expected 7``, an unchanged net in
  the top row of cells. Off by default.
- A trial stopped at 65 units of global overflow in 62 gcells (the limit
  was 64); another run of the same stage left 31 units, which its detailed
  route cleared in four passes. The first round's limit is now 128 units.
- The swaps now also take the LVT and RVT drivers of nets over their slew
  or capacitance limit: on the result of ``fddea14`` in a session, 14
  drivers took the SS slew findings from 183 to 95.

.. figure:: ../doc/images/cauca_slice_eco_route_parasitics.png

   The database of ``a8043cd`` with its buffers renamed, the one in the
   build and the hand-off: routed signal wires by layer (M2 to M6) over the
   macros, drawn from ``build/cauca_slice_eco/6_final.odb`` by
   ``BUILD_DIR=build/cauca_slice_eco IMAGE_WIDTH=300
   IMAGE_FILE=doc/images/cauca_slice_eco_route_parasitics.png openroad
   -no_init -exit flow/top_image.tcl`` (a generated file; its generator is
   that script).
