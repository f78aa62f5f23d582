==================
Release runs
==================

``make signoff`` was run twice on this machine (15 cores), each part with
its result, start, end and last line in ``build/signoff/summary.txt``.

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

Parts
=====

Minutes are rounded; a dash marks a part that did not run because a part
that it needs failed, and a 0 in the second run a build that was up to
date.

.. table:: Parts of both release runs

   ==========================  ==========  ======  ==========  ======
   Part                        9a42935     min     d63e8cf     min
   ==========================  ==========  ======  ==========  ======
   eco-slice                   FAIL            70  FAIL            36
   eco-top                     FAIL             -  FAIL             -
   eco-scan-shift-cauca_slice  FAIL             -  FAIL             -
   eco-scan-shift-cauca_mshr   FAIL             -  FAIL             -
   eco-flat-timing             FAIL             -  FAIL             -
   formal                      PASS             0  PASS             0
   formal-faults               PASS             0  PASS             0
   formal-eco                  PASS             1  PASS             1
   formal-eco-faults           PASS             0  PASS             0
   flow-cauca_slice            PASS            31  PASS             0
   views                       PASS             1  PASS             0
   flow-cauca_mshr             PASS            42  PASS             0
   signoff-cauca_slice         ERROR            0  PASS            11
   signoff-cauca_mshr          ERROR            0  PASS            31
   signoff-cauca_mshr_eco      FAIL             -  FAIL             -
   signoff-cauca_slice_eco     FAIL             -  FAIL             -
   xcheck                      PASS             0  PASS             0
   check-floorplan             PASS             0  PASS             0
   check-floorplan-faults      PASS             0  PASS             0
   scan-shift-cauca_slice      PASS             1  PASS             2
   layout-metrics-cauca_slice  FAIL             1  FAIL             1
   flat-timing                 FAIL             6  FAIL             8
   flat-timing-faults          PASS             4  PASS             5
   scan-shift-cauca_mshr       PASS             4  PASS             5
   scan-shift-faults           PASS             3  PASS             4
   layout-metrics-cauca_mshr   PASS             1  PASS             1
   layout-metrics-faults       PASS             1  PASS             1
   ==========================  ==========  ======  ==========  ======

``layout-metrics-cauca_slice`` fails on utilization (63.7%) and
``flat-timing`` on the slice port budgets (446, 592, 430 and 592 findings
in the four sessions), both rows of ``signoff/pending``.

Time
====

Neither run is a complete release run. The longest chain of a complete one
is the slice flow (31 min), the ECO stage beside the top flow (70 min in
the first run until its stop at the third round, about 60 min for two
rounds with GDS and views), the reassembled top (a few minutes), the
changed slice's sign-off (about 23 min on 6 cores in an earlier run) and
the reassembled top's (about 31 min, as the frozen top's). That comes to
about 2 h 30 min, inside the six hours that the release run may take, but
it has not been measured, and release 1.0 has not been declared.
