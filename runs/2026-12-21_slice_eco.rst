==================================
Slice ECO on the routed database
==================================

The ECO stage repairs the routed slice between detailed routing and the
final database. It was run on a copy of the routed slice of flow commit
``fd08edc`` with ``make gds LEVEL=cauca_slice FLOW_THREADS=4``, on flow
commit ``b1f378f``, and the result was judged by ``signoff run
signoff/cauca_slice.toml -j 4`` in both modes.

Routing only the changed nets
=============================

The detailed router has no incremental mode. On a routed database its first
pass rips up and routes every net again, which the earlier attempt measured
at about an hour for 136 changed nets. The stage now holds every net that
the repair leaves alone as a special net whose shapes are copies of its
routed wire (segments, vias and the router's patches). The router treats
these shapes as fixed metal and routes only the changed nets. The held wires
are detached meanwhile and attached again afterwards.

Marking the held nets special without copying their shapes was tried first
on a single resized buffer. The router then saw no metal of its neighbours,
and a fresh ``drt::check_drc`` of the result found 22 shorts on the rerouted
net. With the copied shapes, the same check found exactly the 411 markers
that it reports on the unchanged routed database, and none more. That
check is used only as a difference, because it reports those 411 markers
on a database whose router finished with none.

Two further traps were met. Extraction rewrites the wires in memory and
drops the patches, so every wire is copied before extraction and put back
once the parasitics are read. The router crashes while writing its access
points when the database still holds the old ones
(``odb::dbITerm::setAccessPoint`` in ``updateDbAccessPoints``), so those are
removed before routing.

Repair
======

The stage made these changes before routing:

- The three lower SRAMs and two upper SRAMs hung on two register leaves
  whose clock pins reached 187 ps and 111 ps of slew at SS. Their clock pins
  were moved to a BUFx12f beside each leaf driver, fed from the leaf
  driver's own input.
- Seven ports that met logic got a port buffer at the pin: ``fetch_ready``,
  ``fill_err``, ``fill_valid``, ``install_ready``, ``rsp_ready``,
  ``scan_out[0]`` and ``scan_out[1]``.
- ``repair_design`` buffered the long output wires, and ``repair_timing``
  repaired setup with a 20 ps margin and hold with the flow's 6 ps margin.

::

   [INFO RSZ-0094] Found 62 endpoints with setup violations.
   [INFO RSZ-0059] Removed 5 buffers.
   [INFO RSZ-0040] Inserted 13 buffers.
   [INFO RSZ-0051] Resized 12 instances: 2 up, 0 up match, 0 down, 10 VT
   [INFO RSZ-0032] Inserted 4 hold buffers.
   ECO: 29 cells new or changed, 61 nets routed again
   ECO: 26757 nets held

Unchanged cells were locked during legalization. Threshold-voltage swaps
keep the footprint and pin shapes, so their nets kept their wires.

The 61 nets routed clean in seven passes:

::

   [INFO DRT-0199]   Number of violations = 334.
   [INFO DRT-0199]   Number of violations = 52.
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:59:50, elapsed time = 00:18:14, memory = 8824.62 (MB), peak = 9415.32 (MB)

The whole stage took 23 min 12 s at 4 threads, of which pin access took
1 min 37 s and the first two passes 12 min. The first two passes visit
every tile, and each tile carries the held metal of the whole slice.

The flow's own timing on extracted parasitics is compared below.

.. table:: ECO stage, flow timing with extracted parasitics

   ======================  ==============  ==============
   Figure                  Routed input    After the ECO
   ======================  ==============  ==============
   Setup WNS at SS (ps)    -17.37          -0.13
   Setup TNS at SS (ps)    -30.79          -0.13
   Hold WNS at FF (ps)     +4.00           -14.36
   Hold TNS at FF (ps)     0               -69.39
   Pins over slew limit    2               1
   Nets routed again       -               61
   Router violations       0               0
   Stage time (min)        1               23
   ======================  ==============  ==============

What failed
===========

Hold broke at the address and write-enable pins of the lower SRAMs of
banks 1 and 3, nine pins in all, by up to 14.36 ps at FF. These SRAMs moved
to the new clock buffer, which clocks them later than the loaded leaf did
once its net was routed. Before routing, the placement estimate of the new
clock net gave hold +6.05 ps, so the hold repair saw nothing to do. The
same estimate gave setup +21.05 ps where the routed result was -0.13 ps.

The slew at ``_29048_/A`` stayed at 338.5 ps against 320 ps. The repair
buffered that net on its estimate, and the routed wire is slower.

Because hold and routing are worse than on the routed input, the repair is
switched off again, and the stage passes the routed database on unchanged.
The routing of the changed nets alone is kept for the next round.

Sign-off
========

The final database and GDS of that run (``make gds``, which reran only the
final and GDS steps) were judged by ``signoff run signoff/cauca_slice.toml
-j 4``. The items that failed on the design are these:

::

   fail setup/func/SS: -0.000126 ns (at least 0), u_waiter_store.queue_entry[0]_reg/QN to u_waiter_store.old_head_rank[2]_reg/D; 1 of 9436 endpoints miss
   fail hold/func/FF: -0.014361 ns (at least 0), entry_first_line[89]_reg/QN to u_staging_banks.g_bank[1].u_low.u_macro/addr_in[5]; 9 of 9436 endpoints miss, by 0.06939 ns in all
   fail slew/func/SS: 1 pins over; worst _29048_/A 0.3385 ns (at most 0.32)
   fail rules/Corner_Spacing/M2: 3 in routing/violations.txt
   fail rules/Corner_Spacing/M3: 15 in routing/violations.txt
   fail port_skew/func/SS/clk: 0.051006 ns (at most 0.05), u_waiter_store.waiter_valid[21]_reg/CLK at 0.3145, mean 0.2635; 5 of 1439 port registers over

The table compares the checks that were open on the routed input with this
run.

.. table:: Sign-off checks, routed input and ECO run

   ==========  ===============================  ===================================
   Check       Routed input (``7480bf4``)       ECO run (``b1f378f``)
   ==========  ===============================  ===================================
   slack       setup -17.4 ps on 2 endpoints    setup -0.1 ps on 1 endpoint, hold
                                                -14.4 ps at FF on 9 SRAM inputs
   electrical  2 slew pins, 7 ports unbuffered  1 slew pin (338.5 ps), ports pass
   clocks      slew 107 ps at TT on 9 pins,     slew passes, port skew 51.0 ps at
               port skew 73.7 ps at SS          SS on 5 registers
               on 7 registers
   routing     pass                             18 corner-spacing markers on M2
                                                and M3
   ==========  ===============================  ===================================

The corner-spacing markers lie beside rerouted nets (``net6002``,
``net6004``, ``port_install_ready5993``, ``_02985_``). The router reported
none, so its corner-spacing rule is not applied between a routed wire and
the held special wiring. Placement, size, structure, design, grid, equiv,
lvs, power, crossings, macros, coverage, ir, parasitics, corners, bench,
exceptions, constrained and sdc passed. The drc, gatesim, rtl, mutants and
record checks had not finished when this record was written. The five
registers over the port-skew limit sit on another waiter-store leaf. The lock check had nothing to compare in the scratch copy, because
no lock folder lies beside it.

A first GDS of this run lost its cells and wires (lvs: 666,205 wires
missing), because the technology file copied with the routed slice names its
LEFs relative to the DEF's folder, one level shallower than the copy's. The
file was written again for the copy (``make build/cauca_slice/klayout.lyt``)
before the run above.

Not checked
===========

The repaired database was not timed at the top level, and its abstract and
timing views were not written again.
