==================
Release runs
==================

``make signoff`` was run three times on this machine (15 cores) and a
fourth time on a replaced machine of the same kind, each part with its
result, start, end and last line in ``build/signoff/summary.txt``.

First run, commit ``9a42935``, from a clean checkout
====================================================

A clean clone of ``9a42935`` with an empty ``build/`` rebuilt both levels
to GDS and ran every part. It ended after 100 min::

   Release run of commit 9a42935
   Started 2026-12-22 14:23:18, ended 2026-12-22 16:03:43
   RELEASE FAIL: 11 of 27 parts did not pass

The commit had added ``--record`` to the sign-off runs' flags, which
``signoff`` refuses beside ``--release``, so neither frozen configuration
was judged::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The ECO stage stopped at its third round's global routing (run record
"Slice line poison ECO, later rounds", fifth run), so the ECO parts did not
run. ``91340e6`` drops the flag again and ``d63e8cf`` limits the stage to
two rounds.

Second run, commit ``d63e8cf``, on the first run's build folder
===============================================================

The same clone, brought to ``d63e8cf``, ran ``make signoff`` again on the
build folder of the first run. The frozen levels' builds were up to date,
since no input of theirs had changed, and the ECO stage ran again because
its script had. It ended after 42 min::

   Release run of commit d63e8cf
   Started 2026-12-22 16:16:39, ended 2026-12-22 16:58:41
   RELEASE FAIL: 9 of 27 parts did not pass

Both frozen configurations pass with the release bars::

   SIGNOFF PASS cauca_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cauca_mshr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

with the figures of the recorded runs (slice setup +5.832 ps and hold
+6.238 ps, top +41.493 ps and +2.759 ps). The ECO stage stopped at its
second round's global routing (sixth run of the same record), so the
changed slice, the reassembled top and their checks were not run.

Third run, commit ``5099de6``, from a clean checkout
====================================================

A clean clone of ``5099de6`` with an empty ``build/`` (``git clone`` into
a new folder, then ``make signoff``) rebuilt both levels to GDS and ran
every part. It ended after 110 min 38 s of wall time::

   Release run of commit 5099de6
   Started 2026-12-22 18:39:41, ended 2026-12-22 20:30:18
   RELEASE FAIL: 9 of 27 parts did not pass

Both frozen configurations pass with the release bars, with the recorded
figures to the digit::

   figures: ... cell_area_um2=3711.1 ... power_mw=41.967 period_ns=1 setup_slack_ns=0.005832 hold_slack_ns=0.006238 ...
   SIGNOFF PASS cauca_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=4290.3 ... power_mw=173.84 period_ns=1 setup_slack_ns=0.041493 hold_slack_ns=0.002759 ...
   SIGNOFF PASS cauca_mshr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The ECO stage stopped at its second round's global routing after 34 min
(169 units of overflow, record "Slice line poison ECO, causes of the
misses"), so the changed slice, the reassembled top, their sign-off runs
and their checks did not run. ``layout-metrics-cauca_slice`` and
``flat-timing`` fail on the two items of ``signoff/pending`` as before.
This is the only complete release run so far: every part ran or was
stopped by the failed ECO stage that it needs, and release 1.0 is declared
on it, for the frozen design at both levels, with the late change open.

Parts
=====

Minutes are rounded; a dash marks a part that did not run because a part
that it needs failed, and a 0 in the second run a build that was up to
date.

.. table:: Parts of the three release runs

   ==========================  ==========  ======  ==========  ======  ==========  ======
   Part                        9a42935     min     d63e8cf     min     5099de6     min
   ==========================  ==========  ======  ==========  ======  ==========  ======
   eco-slice                   FAIL            70  FAIL            36  FAIL            34
   eco-top                     FAIL             -  FAIL             -  FAIL             -
   eco-scan-shift-cauca_slice  FAIL             -  FAIL             -  FAIL             -
   eco-scan-shift-cauca_mshr   FAIL             -  FAIL             -  FAIL             -
   eco-flat-timing             FAIL             -  FAIL             -  FAIL             -
   formal                      PASS             0  PASS             0  PASS             0
   formal-faults               PASS             0  PASS             0  PASS             0
   formal-eco                  PASS             1  PASS             1  PASS             1
   formal-eco-faults           PASS             0  PASS             0  PASS             0
   flow-cauca_slice            PASS            31  PASS             0  PASS            32
   views                       PASS             1  PASS             0  PASS             1
   flow-cauca_mshr             PASS            42  PASS             0  PASS            44
   signoff-cauca_slice         ERROR            0  PASS            11  PASS             8
   signoff-cauca_mshr          ERROR            0  PASS            31  PASS            25
   signoff-cauca_mshr_eco      FAIL             -  FAIL             -  FAIL             -
   signoff-cauca_slice_eco     FAIL             -  FAIL             -  FAIL             -
   xcheck                      PASS             0  PASS             0  PASS             0
   check-floorplan             PASS             0  PASS             0  PASS             0
   check-floorplan-faults      PASS             0  PASS             0  PASS             0
   scan-shift-cauca_slice      PASS             1  PASS             2  PASS             1
   layout-metrics-cauca_slice  FAIL             1  FAIL             1  FAIL             1
   flat-timing                 FAIL             6  FAIL             8  FAIL             6
   flat-timing-faults          PASS             4  PASS             5  PASS             3
   scan-shift-cauca_mshr       PASS             4  PASS             5  PASS             4
   scan-shift-faults           PASS             3  PASS             4  PASS             3
   layout-metrics-cauca_mshr   PASS             1  PASS             1  PASS             1
   layout-metrics-faults       PASS             1  PASS             1  PASS             1
   ==========================  ==========  ======  ==========  ======  ==========  ======

``layout-metrics-cauca_slice`` fails on utilization (63.7%) and
``flat-timing`` on the slice port budgets (446, 592, 430 and 592 findings
in the four sessions), both rows of ``signoff/pending``.

Time
====

The third run is the measured time of a complete release run on this
machine: 110 min 38 s from a clean checkout, with the slice flow 32 min,
the top flow 44 min beside the ECO stage (34 min until its stop), the
slice's sign-off 8 min and the top's 25 min on 6 cores. With an ECO stage
that completes, its two rounds, GDS and views take about 60 min beside the
top flow, and the changed slice's and the reassembled top's sign-off runs
(about 23 and 31 min on 6 cores in earlier runs) follow; that estimate of
about 2 h 30 min in all has not been measured.

Fourth run, commit ``ab8fd9a``, on a new machine's empty build folder
=====================================================================

The session of 2026-12-23 (evening) started on a replaced machine of the
same kind with no build folder. ``make signoff`` in the checkout of
``ab8fd9a`` (clean, ``build/`` a new empty folder under ``/var/cache``)
rebuilt both levels and the late change to GDS and ran every part. It
ended after 138 min 35 s::

   Release run of commit ab8fd9a
   Started 2026-12-23 20:40:23, ended 2026-12-23 22:58:58
   RELEASE FAIL: 5 of 27 parts did not pass

Part times (minutes): slice flow 34, views 1, ECO stage and its files 32
beside the top flow 44, slice sign-off 10, top sign-off 37, changed slice
sign-off 13, reassembled top sign-off 37, ECO scan flushes 1 and 7, ECO
flat timing 12, flat timing 7. Both frozen configurations pass with the
release bars and repeat the recorded figures to the digit::

   SIGNOFF PASS cauca_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cauca_mshr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(slice setup +5.832 ps at func SS, hold +6.238 ps at FF, 41.97 mW; top
+41.493 ps, +2.759 ps, 173.84 mW). The five parts that did not pass:

- ``signoff-cauca_slice_eco``: ``SIGNOFF FAIL cauca_slice_eco (not signed
  off): 25 passed; failed: frozen, slack, clocks, electrical, record``. The
  stage's run gave setup -51.66 ps at func SS on 77 endpoints, hold
  -13.24 ps at FF on 9, clock slew 76.7 ps at TT on 19 pins and 87 slews at
  SS. ``frozen`` fails because the committed list of removed and moved
  start cells (``signoff/cauca_slice_eco_removed.toml``, written by ``make
  eco-frozen-except`` from an earlier run of the stage) does not match this
  run's changes: 8 moved start cells are not in it and 81 of its names
  match no change. ``record`` fails because the run's hold differs from the
  recorded -41.376 ps by more than 20 ps.
- ``signoff-cauca_mshr_eco``: 30 passed, levels open on the changed
  slice's verdict (setup +41.49 ps, hold +0.75 ps, 174.56 mW).
- ``eco-flat-timing``: setup -47.23 ps at func SS, hold -13.24 ps at FF,
  all inside the changed slice, and 1,990 port findings.
- ``flat-timing``: 2,060 slice port findings (pending row ``flat_timing``).
- ``layout-metrics-cauca_slice``: utilization 63.7% against the window of
  50 to 62% (pending row ``layout_metrics``).

The ECO stage's global route gave setup -174.1 ps on its guides in this
run and -118.1 ps in a later run on the same inputs with the stage's
procedures moved to ``flow/eco_route.tcl`` (``6121673``), 8 threads
each, after identical figures up to the repair; the two runs differ from
the global route on (run record "Slice line poison ECO, fix stage").
