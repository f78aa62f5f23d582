=============================================
Flat timing with the spine's port reference
=============================================

The top was timed flat with its four slice netlists by ``make flat-timing``
on commit ``6d9f38a``, in one sta session per mode and corner at 3 threads
(154 to 195 s each). The inputs were the final netlists and extracted SPEF of
the slice (``build/cauca_slice/6_final.*`` of 02:33) and of the top (flow
commit ``9cc5b67``, ``build/cauca_mshr/6_final.*`` of 08:23), copied unchanged
to a scratch folder first so that a concurrent top run could not replace them
during the sessions. The RTL in these netlists is that of commit ``67b759e``.

Cause
=====

The top SDC counts every outside budget from ``at_mean_arrival clk``. In the
top's own runs each slice is a block, so the mean is taken over the spine's
registers. The earlier flat run took it over every flop of the flat netlist,
and the slices' flops are clocked 103 to 105 ps after the spine's at SS (mean
arrival 439.7 to 442.2 ps in the slices, 337.0 ps in the spine). The
reference of every top port therefore moved 82 ps later at SS and 52 ps
later at FF, and the misses of that run (setup -82.2 ps on 19 endpoints, hold
-21.5 ps on 263) all lay at the top's own ports.

Fix
===

The session now cuts the clock at the cells behind each slice's ``clk`` pin
(``set_disable_timing``) while the SDC is read, and joins it again before
any path is reported. It then refuses a reference that is not exactly one
clock pin of a spine register, and a read during which any slice register
saw the clock. The chosen pins are those of the top's sign-off run (its
``effective.sdc`` in ``build/signoff/cauca_mshr_record``).

.. table:: Port delay reference, ps of clock arrival

   =======  ================================================  =======  ==========  =========
   Corner   Reference pin                                     Arrival  Spine mean  All flops
   =======  ================================================  =======  ==========  =========
   SS       ``u_fill_route.beat_count[1]_reg/CLK``            336.99   336.98      419.08
   FF       ``g_lane[0].u_response_lane.rsp_valid_reg/CLK``   214.06   214.06      266.09
   =======  ================================================  =======  ==========  =========

Two traps were met on the way. After ``unset_disable_timing`` OpenSTA kept
the eight cut pins among its endpoints and counted their slack, which the
session's own count check caught::

   Error: build/ft_try/func_ss/setup_endpoints.txt lists 8 failing endpoints, the timer counts 12

Building the graph again with ``sta::network_changed_non_sdc`` cleared that,
but it also dropped the parasitics (setup +98.9 ps and hold -60.3 ps at func
SS, where the slice's own paths miss by 17.4 ps), so it was not kept. A path
exception through the cut pins, set and removed at once, makes OpenSTA
collect its endpoints again, and the session now checks that no cut pin is
left among them. A planted SDC that names a slice register as reference
(``tests/cases/flat_timing_slice_reference.sdc``) is refused, and
``make flat-timing-faults`` caught all eight of its cases.

Results
=======

The table compares the run on the flat mean with this run, on the same data.

.. table:: Flat timing on the final data, before and after the fix

   ========  =======================  =======================  =======================  =======================
   Session   Setup WNS before (ps)    Setup WNS after (ps)     Hold WNS before (ps)     Hold WNS after (ps)
   ========  =======================  =======================  =======================  =======================
   func SS   -82.23 on 19 endpoints   -17.36 on 8 endpoints    -11.35 on 79 endpoints   -5.11 on 2 endpoints
   func FF   +123.81                  +180.18                  -21.51 on 263 endpoints  -17.72 on 4 endpoints
   shift SS  +504.28                  +593.81                  -11.35 on 79 endpoints   -5.11 on 2 endpoints
   shift FF  +690.37                  +746.74                  -21.51 on 263 endpoints  -17.72 on 4 endpoints
   ========  =======================  =======================  =======================  =======================

The setup misses are the slice's own two paths, in each of the four copies,
which the slice's sign-off reports at -17.4 ps::

   func_ss   setup     -17.36  u_slice0/u_waiter_store.pred_match[46]_reg -> u_slice0/u_waiter_store.g_waiter[17].u_gate.u_icg
   func_ss   setup     -13.37  u_slice0/u_waiter_store.queue_entry[0]_reg -> u_slice0/u_waiter_store.old_head_rank[2]_reg

Four hold misses remain at FF, and the first two of them at SS as well::

   func_ff   hold      -17.72  scan_in[32] -> u_slice3/u_fill_buffer.entry[3]_reg
   func_ff   hold      -17.40  scan_in[16] -> u_slice1/u_fill_buffer.entry[3]_reg
   func_ff   hold       -4.85  scan_in[18] -> u_slice1/u_waiter_store.g_waiter[32].entry[3]_reg
   func_ff   hold       -2.23  slice_fill_err_reg -> u_slice1/u_fill_engine.beat_err_reg

The top's sign-off times the same paths against the slice's timing view and
found hold +4.3 ps, so on the worst of them the view is at least 22 ps more
lenient than the slice netlist. The sign-off command's description of
hardened blocks notes that ``write_timing_model`` counts the clock port's
driving cell into every arc (about 25 ps in ASAP7), which may explain it.
That was not checked. The scan inputs pass from the top's ports straight to
the slices' pins, and ``fill_err`` comes from the spine's fill output
register beside the south slices.

Slice port budgets
==================

Each slice's port figures count from the mean clock arrival at that slice's
own flops, so they did not move with the fix, except the ``scan_*`` ports,
which the top's ports drive directly. The findings over budget are listed
below by session.

.. table:: Slice port findings over budget

   ========  ======  =====
   Session   Before  After
   ========  ======  =====
   func SS   1,136   1,168
   func FF   377     412
   shift SS  1,128   1,152
   shift FF  377     401
   ========  ======  =====

The run record "Top, first complete run" gives the fill inputs as arriving
471 to 514 ps late. Those figures are the ``Inside`` column, which is the
slices' own time from the pin to their registers. The fill findings are
these:

- ``fill_data`` and ``fill_err`` of ``u_slice1`` and ``u_slice3`` arrive up to
  46.1 ps before the slice's mean clock at SS and 43.8 ps at FF, against a
  minimum of 0 (254 findings at func SS and 256 at func FF).
- ``fill_valid`` of ``u_slice0`` and ``u_slice2`` arrives 348.4 ps and
  302.6 ps after it at SS, against 300 ps.
- ``fill_ready`` of every slice reaches the spine's fill clock gates 408 to
  603 ps after it at SS.

The spine's fill output register (data, ``fill_err`` and the four valid
flops) was placed at y = 7.6 to 28.4 um, at the south end of the spine
column. The south slices' fill pins lie at y = 6.0 to 36.1 um, and the north
slices' at 152.9 to 183.0 um. The ``install_*`` outputs (565 findings at func
SS, up to 459.1 ps at ``u_slice1``) run to the install merge's landing
register at y = 130.7 to 164.7 um, between the two pairs.

Not checked
===========

The budgets can only be measured again after a new top run, since every
figure above rests on the routed top of flow commit ``9cc5b67``. The scan
input findings (24 at each corner, down to -39.0 ps at SS) and the view's
hold at the slice pins were not followed further.
