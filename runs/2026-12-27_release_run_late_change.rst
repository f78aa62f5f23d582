==================================
Release run of the late change
==================================

``make signoff`` on a clean clone of ``383e94c`` (``build/`` empty, not a
link), on this machine (15 cores), rebuilt both frozen levels to GDS, laid
out the late change from its stage through the five fix passes, reassembled
the top with it and ran every part. It ended after 257 min 55 s. The
summary (``build/signoff/summary.txt`` of that clone, each line cut at
140 characters)::

   Release run of commit 383e94c
   Started 2026-12-27 10:44:35, ended 2026-12-27 15:02:30

   Part                         Result  Start                End                  Minutes  Detail
   eco-slice                    PASS    2026-12-27 11:35:14  2026-12-27 14:14:30      159  Timing model: FF from build/cauca_slice_eco/6_final.
   eco-top                      PASS    2026-12-27 14:14:30  2026-12-27 14:15:44        1      -r /opt/orfs/flow/util/def2stream.py 2>&1 | tee
   eco-scan-shift-cauca_slice   PASS    2026-12-27 14:14:30  2026-12-27 14:16:27        2  SCAN SHIFT PASS: cauca_slice
   eco-scan-shift-cauca_mshr    PASS    2026-12-27 14:16:27  2026-12-27 14:22:50        6  SCAN SHIFT PASS: cauca_mshr
   eco-flat-timing              FAIL    2026-12-27 14:22:50  2026-12-27 14:31:32        9  FLAT TIMING FAIL (1 misses)
   formal                       PASS    2026-12-27 10:44:40  2026-12-27 10:44:54        0  FORMAL PASS: 3 proofs
   formal-faults                PASS    2026-12-27 10:44:54  2026-12-27 10:45:07        0  formal proofs caught every planted fault (4)
   formal-eco                   PASS    2026-12-27 10:45:07  2026-12-27 10:46:06        1  FORMAL PASS: 5 proofs
   formal-eco-faults            PASS    2026-12-27 10:46:06  2026-12-27 10:46:30        0  formal proofs caught every planted fault (7)
   flow-cauca_slice             PASS    2026-12-27 10:44:35  2026-12-27 11:33:35       49      -r /opt/orfs/flow/util/def2stream.py 2>&1 | tee
   views                        PASS    2026-12-27 11:33:35  2026-12-27 11:35:14        2  Timing model: FF from build/cauca_slice/6_final.odb
   flow-cauca_mshr              PASS    2026-12-27 11:35:14  2026-12-27 12:55:13       80      -r /opt/orfs/flow/util/def2stream.py 2>&1 | tee
   signoff-cauca_slice          PASS    2026-12-27 12:55:13  2026-12-27 13:08:47       14  SIGNOFF PASS cauca_slice: 28 passed; not applicable:
   signoff-cauca_mshr           PASS    2026-12-27 13:08:47  2026-12-27 13:46:24       38  SIGNOFF PASS cauca_mshr: 29 passed; not applicable:
   signoff-cauca_mshr_eco       PASS    2026-12-27 14:30:42  2026-12-27 15:02:30       32  SIGNOFF PASS cauca_mshr_eco: 30 passed; not applicab
   signoff-cauca_slice_eco      PASS    2026-12-27 14:14:30  2026-12-27 14:30:42       16  SIGNOFF PASS cauca_slice_eco: 29 passed; not applica
   xcheck                       PASS    2026-12-27 10:44:35  2026-12-27 10:44:40        0  ./tb/cauca_xcheck_tb.sv:225: $finish called at 18655
   check-floorplan              PASS    2026-12-27 13:08:47  2026-12-27 13:08:50        0  FLOORPLAN CHECK OPEN (1 listed misses: utilization)
   check-floorplan-faults       PASS    2026-12-27 13:08:50  2026-12-27 13:08:53        0  floorplan check caught every planted fault
   scan-shift-cauca_slice       PASS    2026-12-27 13:08:53  2026-12-27 13:11:03        2  SCAN SHIFT PASS: cauca_slice
   layout-metrics-cauca_slice   FAIL    2026-12-27 13:11:03  2026-12-27 13:12:05        1  LAYOUT METRICS FAIL (1 items)
   flat-timing                  FAIL    2026-12-27 12:55:13  2026-12-27 13:04:58       10  FLAT TIMING FAIL (1 misses)
   flat-timing-faults           PASS    2026-12-27 13:04:58  2026-12-27 13:10:43        6  flat timing check caught every planted fault
   scan-shift-cauca_mshr        PASS    2026-12-27 13:10:43  2026-12-27 13:17:15        7  SCAN SHIFT PASS: cauca_mshr
   scan-shift-faults            PASS    2026-12-27 13:17:15  2026-12-27 13:21:58        5  scan shift check caught every planted fault
   layout-metrics-cauca_mshr    PASS    2026-12-27 13:21:58  2026-12-27 13:23:08        1  LAYOUT METRICS PASS
   layout-metrics-faults        PASS    2026-12-27 13:23:08  2026-12-27 13:25:02        2  layout measurements caught every planted fault

   RELEASE FAIL: 3 of 27 parts did not pass

Parts
=====

All four sign-off configurations pass with the release bars:

.. table:: Sign-off parts of the release run of ``383e94c``

   ===========================  ======================================================================  ========  ========  =========
   Part                         Verdict                                                                 Setup     Hold      Power, TT
   ===========================  ======================================================================  ========  ========  =========
   ``signoff-cauca_slice``      ``SIGNOFF PASS cauca_slice: 28 passed``                                 +9.95 ps  +2.23 ps  44.30 mW
   ``signoff-cauca_mshr``       ``SIGNOFF PASS cauca_mshr: 29 passed``                                  +31.49    +2.94     184.53
   ``signoff-cauca_slice_eco``  ``SIGNOFF PASS cauca_slice_eco: 29 passed``                             +7.52     +4.88     44.66
   ``signoff-cauca_mshr_eco``   ``SIGNOFF PASS cauca_mshr_eco: 30 passed``                              +31.49    +2.94     185.78
   ===========================  ======================================================================  ========  ========  =========

Setup is at func SS and hold at FF. In the changed slice's run the
``electrical`` (13 of 13 items), ``clocks`` (10 of 10), ``frozen`` (6 of
6) and ``record`` (19 of 19) checks pass; in the reassembled top's run,
``levels`` passes on the changed slice's verdict.

The three parts that did not pass are the listed misses of
``signoff/pending``:

- ``layout-metrics-cauca_slice``: ``LAYOUT METRICS FAIL (1 items)``,
  utilization 67.6% of the core less macros against the window of 50 to
  62% (row ``layout_metrics.utilization``);
- ``flat-timing``: ``FLAT TIMING FAIL (1 misses)``, 849 slice port
  findings over budget, with setup +14.34 ps at func SS (row
  ``flat_timing.port_budgets``);
- ``eco-flat-timing``: ``FLAT TIMING FAIL (1 misses)``, 863 slice port
  findings over budget, with setup +8.64 ps at func SS and hold +2.45 ps
  at func FF (row ``eco_flat_timing.port_budgets``).

``check-floorplan`` passes with its listed miss (``FLOORPLAN CHECK OPEN (1
listed misses: utilization)``). The formal proofs and their planted faults,
the X check, the scan flushes of both frozen levels (8 of 8 chains in
2,260 cycles, 40 of 40 in 3,012) and of both changed levels (8 of 8 in
3,036, 40 of 40 in 3,068), the top's layout metrics and each own check's
planted faults pass.

Same layout as the build folder's runs
======================================

The databases that the release run wrote have the same SHA-256 as those of
the build folder's runs behind ``runs/signoff.csv`` (flow ``ebf90e3`` and
``5c5e88f``, ECO stage of ``66f7160`` and fix passes of ``4c026a6``):

.. table:: Databases of the release run against the build folder's

   ==========================================  ====================
   Database                                    SHA-256 (first 16)
   ==========================================  ====================
   ``cauca_slice/6_final.odb``                 ``eff87be61ad55d3e``
   ``cauca_mshr/6_final.odb``                  ``58bc0dc29a2e088e``
   ``cauca_slice_eco/eco_change_routed.odb``   ``cb509b8872477d85``
   ``cauca_slice_eco/eco_fix_routed.odb``      ``16e53c592e3dd1c4``
   ``cauca_slice_eco/eco_fix2_routed.odb``     ``24dded2f8f54f50c``
   ``cauca_slice_eco/eco_fix3_routed.odb``     ``25ff7ac48cd91c2e``
   ``cauca_slice_eco/eco_fix4_routed.odb``     ``6e9e16882ff39498``
   ``cauca_slice_eco/eco_fix5_routed.odb``     ``c1655f23fb7ba903``
   ``cauca_slice_eco/6_final.odb``             ``38fd3de73c2ac3bf``
   ``cauca_mshr_eco/6_final.odb``              ``f0ae63da427cb2a3``
   ==========================================  ====================

The four GDS files (both frozen levels and both changed levels) have the
same sizes as the build folder's and differ from them only in their BGNLIB
and BGNSTR records, which hold the time of writing; they were compared
record by record by a short script run outside the repository.
The second fix pass's route stopped on DRT-1231 and ran again in a fresh
session, as in the build folder's run.

``make eco-frozen-except`` in the clone, run after the release run on its
stage report, wrote ``signoff/cauca_slice_eco_removed.toml`` with 225
removed or moved start cells, and ``git status`` showed no change to the
committed list. The figures that the two ECO sign-off runs printed equal
the rows of ``runs/signoff.csv`` for ``cauca_slice_eco`` and
``cauca_mshr_eco`` up to the printed digits (for example cell area
4316.5 against 4316.51 um2, wire length 2.8526e+05 against 285265 um);
``record`` passed on both. ``runs/signoff.csv`` was not written by this
run, since ``signoff`` refuses ``--record`` beside ``--release``.

Time
====

.. table:: Part times of the release run of ``383e94c``

   ===================================  =======  ==========================================
   Part                                 Minutes  Beside it
   ===================================  =======  ==========================================
   slice flow (8 threads)               49       the X check and the formal proofs
   slice views                          2
   top flow (8 threads)                 80       ECO stage (6 threads) and first fix passes
   ECO stage, five fix passes, views    159      top flow, then the frozen sign-off runs
                                                 and checks
   slice sign-off (6 cores)             14       flat timing
   top sign-off (6 cores)               38       the slice's checks
   changed slice sign-off (6 cores)     16       ECO scan flushes, ECO flat timing
   reassembled top sign-off (6 cores)   32
   ECO scan flushes                     2, 6
   ECO flat timing                      9
   flat timing                          10
   ===================================  =======  ==========================================

The ECO chain (stage, passes, changed slice sign-off, reassembled top
sign-off) is the longest: 207 min from the end of the slice views. The
load average reached about 18 on 15 cores while the top flow, the fix passes
and the frozen sign-off runs overlapped.

Open
====

- The release run ends ``RELEASE FAIL`` on the three listed misses above,
  so the frozen design and the late change are not signed off as a
  release.
- ``runs/signoff.csv`` rests on the build folder's ``--record`` runs; this
  run shows the same databases and figures, but did not write it.
