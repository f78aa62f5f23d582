=============================
Slice sign-off, first run
=============================

The routed slice (flow commit ``7480bf4``, whose ECO stage passes the routed
database on before extraction) was run
through the whole of ``signoff run signoff/cauca_slice.toml -j 5`` in both
modes. The run's verdict was FAIL only because sixteen rows of
``signoff/pending`` stood over checks that now pass; those rows were then
removed. The check lines were:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   FAIL  antenna      0 of 1 items passed, 14 s
   FAIL  placement    4 of 5 items passed, 26 s
   PASS  size         2 of 2 items passed, 51 s
   FAIL  structure    7 of 8 items passed, 54 s
   PASS  design       14 of 14 items passed, 64 s
   FAIL  grid         7 of 8 items passed, 110 s
   FAIL  crossings    2 of 3 items passed, 165 s
   FAIL  lvs          7 of 8 items passed, 188 s
   FAIL  equiv        6 of 7 items passed, 339 s
   FAIL  routing      6 of 7 items passed, 416 s
   FAIL  parasitics   3 of 4 items passed, 433 s
   OPEN  electrical   10 of 13 items passed, 433 s
   FAIL  corners      11 of 12 items passed, 434 s
   OPEN  slack        35 of 36 items passed, 434 s
   FAIL  macros       11 of 12 items passed, 629 s
   PASS  coverage     3 of 3 items passed, 651 s
   PASS  exceptions   3 of 3 items passed, 728 s
   OPEN  clocks       6 of 10 items passed, 728 s
   PASS  constrained  19 of 19 items passed, 729 s
   PASS  sdc          20 of 20 items passed, 730 s
   FAIL  power        3 of 4 items passed, 777 s
   FAIL  ir           2 of 3 items passed, 948 s
   PASS  bench        15 of 15 items passed, 1111 s
   FAIL  gatesim      24 of 25 items passed, 1185 s
   FAIL  rtl          6 of 7 items passed, 1202 s
   FAIL  drc          3 of 4 items passed, 1204 s
   PASS  mutants      2 of 2 items passed, 1287 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s

The items that fail on the design itself are these:

::

   fail slew/func/SS: 2 pins over; worst _29048_/A 0.3372 ns (at most 0.32), _29052_/A 0.3301 ns (at most 0.32)
   fail slew/shift/SS: 2 pins over; worst _29048_/A 0.3372 ns (at most 0.32), _29052_/A 0.3301 ns (at most 0.32)
   fail port_buffers: 7 ports meet logic with no buffer or pad between: fetch_ready, fill_err, fill_valid, install_ready, rsp_ready and 2 more
   fail setup/func/SS: -0.017369 ns (at least 0), u_waiter_store.pred_match[46]_reg/QN to u_waiter_store.g_waiter[17].u_gate.u_icg/ENA; 2 of 9436 endpoints miss, by 0.03079 ns in all
   fail port_skew/func/SS/clk: 0.073687 ns (at most 0.05), u_waiter_store.waiter_valid[3]_reg/CLK at 0.3371, mean 0.2634; 7 of 1439 port registers over
   fail slew/func/TT: 107.28 ps (at most 60), u_waiter_store.waiter_valid[3]_reg/CLK; 9 of 4349 pins over
   fail port_skew/func/TT/clk: 0.055592 ns (at most 0.05), u_waiter_store.waiter_valid[3]_reg/CLK at 0.2495, mean 0.1939; 3 of 1439 port registers over
   fail slew/shift/TT: 107.28 ps (at most 60), u_waiter_store.waiter_valid[3]_reg/CLK; 9 of 4349 pins over

The run's figures:

::

   figures: bench_response_gbps=16 bench_staged_read_cycles=5 bench_fill_to_waiter_cycles=5 synth_cells=24744 die_area_um2=12140 core_area_um2=11656 cell_area_um2=3835.4 wire_length_um=2.3171e+05 power_mw=41.809 period_ns=1 setup_slack_ns=-0.017369 hold_slack_ns=0.005023 timed_endpoints=19600 exceptions=2 excepted_endpoints=0

An earlier run of the same database, made before the ECO stage was changed,
had written the final database after extraction, which drops the router's
patches. That run found 5,845 M2 minimum-area markers, 11,134 V1 enclosure
markers and one M2 shape missing from the GDS. With the routed database
passed on unextracted, routing, DRC and LVS pass.

The three open checks follow from the clock tree and the final repair. The
waiter store's gated branch is driven weakly, which gives 107 ps of clock
slew at TT on nine pins and 74 ps of port skew at SS on seven port
registers. The setup miss of 17.4 ps on two endpoints waits for the ECO
repair. Seven inputs lost their port buffers to later repair.

A second whole run with the open items brought up to date and ``--record``
(``signoff run signoff/cauca_slice.toml -j 5 --record``) ended:

::

   SIGNOFF FAIL cauca_slice (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The record check failed only on its own open-item row, which was then
removed, since that run wrote ``runs/signoff.csv``. With it, the slice's
verdict is OPEN on slack, clocks and electrical.
