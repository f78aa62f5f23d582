# Cauca-MSHR

Cauca-MSHR is the miss-handling and fill-staging unit of the DRAM cache in a
flash-backed CXL memory expander, built in ASAP7 for 1.0 GHz at the slow
corner. Four identical slices, each a hardened partition `cauca_slice` with
a 16-entry miss table, four staged 4 KB pages in eight 256x64 SRAM macros and
a 64-entry waiter chain store in one 64x28 macro, sit two on each side of the
spine `cauca_mshr`, which splits requests, merges responses, fetches and
installs, routes fills and holds the register port. Every read of a page
that is missing in the DRAM cache is answered from the staged copy as soon as
its line arrives from flash, at 64 GB/s over four response lanes.

![Top of flow 5c5e88f with its ECO stage, from the merged GDS: the four slices' SRAM macros (grey) and the wiring on M2 to M7](doc/images/cauca_mshr_gds.png)

**Status: both levels of the frozen design pass their sign-off runs
(SIGNOFF PASS), but slice utilization and the slice port budgets are listed
misses, so the design is not signed off. The late change passes its
sign-off runs at both levels (SIGNOFF PASS), in the release run of
`383e94c` too, where only the listed misses fail; its slice port budgets
in flat timing are one of them, so the late change is not signed off
either.** Three faults of release 1.0 (`5099de6`) were mended after it,
each with a bench run that fails on the old RTL (run record "Bank
scheduler, register decode and scan enable"):

- register reads of 0x30 to 0x3F returned event counters (`802ad9b`);
- a slice's lane carried about 0.8 beats a cycle while a fill ran in that
  slice, because a line's four fill beats held its one bank (`0f77366`,
  `bf10ae1`, `a285d05`: beats rotated over the banks, line reads never
  refused, one held fill beat);
- no sign-off or flat timing run timed `scan_en`, which both SDCs held by
  case analysis (`38a262c`: mode `shift` leaves it free).

Both levels were laid out again. `signoff run signoff/cauca_slice.toml -j 6
--record` on the slice of flow `ebf90e3` prints `SIGNOFF PASS cauca_slice:
28 passed` (setup +9.95 ps at SS, hold +2.23 ps at FF, 44.30 mW). The
slice's timing views are written from its extracted wires since `17a8476`
(before, they carried none; run record "Slice views with their extraction,
top built again"), and the top was built again on them:
`signoff run signoff/cauca_mshr.toml -j 6 --record` on the top of flow
`5c5e88f` prints `SIGNOFF PASS cauca_mshr: 29 passed` (setup +31.49 ps,
hold +2.94 ps, 184.53 mW). Flat timing of both levels meets setup
(+14.34 ps) and hold (+2.94 ps) in all four sessions, with `scan_en` free
in shift, and keeps 849 slice port findings (listed). Both levels' scan
chains flush. These figures were measured again on a replaced machine at
`9b8be38`, with both levels rebuilt from an empty build folder. The
latest release run, `make signoff` on a clean clone of `383e94c`, rebuilt
both levels and the late change to the same databases as the build
folder's runs in 258 min and ended `RELEASE FAIL: 3 of 27 parts did not
pass`: the listed misses of slice utilization, slice port budgets and the
late change's slice port budgets. All four sign-off configurations pass in
it (run record "Release run of the late change").

The late change (`eco/rtl.patch`, `make eco-slice`) is laid out on the
frozen slice with its outline, pins and macros. Its ECO stage keeps the
frozen cones of the read counts, whose one changed leaf it rewires
(`eco/rewires.tcl`), and of the chain walker's `loading`, whose patched
cone only adds leaves that change no simulation word, and it writes the
same database in any build folder at its thread counts (run record
"Repeatable late change"). Five fix passes repair the stage's result on
its extracted wires; the fifth buffers by place the loads of every net
whose routed wire breaks the slew limit, which the resizer's own repair,
working on a Steiner tree of the placed pins, counts as repaired without
a change, and moves a
new gate copy that clocks one flop onto that flop (run record "Late
change, repair on the routed wires"). On the stage of `66f7160` and the
fix passes of `4c026a6`, `signoff run signoff/cauca_slice_eco.toml -j 6
--record` prints `SIGNOFF PASS cauca_slice_eco: 29 passed` (setup
+7.52 ps at func SS, hold +4.88 ps at FF, 44.66 mW), and on the top
reassembled with that slice (`make eco-top`) `signoff run
signoff/cauca_mshr_eco.toml -j 8 --record` prints `SIGNOFF PASS cauca_mshr_eco: 30 passed`
(setup +31.49 ps, hold +2.94 ps, 185.78 mW). Flat timing
of the late change (`make eco-flat-timing`) meets setup (+8.64 ps at func
SS) and hold (+2.45 ps at FF) and keeps 863 slice port findings (listed),
and the scan chains of both changed levels flush (8 of 8 and 40 of 40).
The release run of `383e94c` laid the change out again to the same
databases and passed both its sign-off configurations (run record
"Release run of the late change").
Every open item is listed in `signoff/pending` with its figure and cause.

**RTL freeze.** The RTL was frozen at `67b759e`. The changes since are the
three mends above, each with its failing case in its commit message. The
slice outline is fixed (the plan, section 4.3, Slice outline), and the
mended slice is at 67.6% routed utilization in it.

## Targets and results

The targets of the specification against the measured figures are listed
below. Slack figures rest on the SRAMs' typical-only timing views and are
estimates. "Open" means that the stage that measures the target has not been
run yet.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | slice, extracted: WNS +9.95 ps at SS, hold +2.23 ps at FF; top with slice views, extracted: WNS +31.49 ps at SS, hold +2.94 ps at FF; flat across both levels: setup +14.34 ps (func SS) and hold +2.94 ps (FF) | slice sign-off run on flow `ebf90e3`; top sign-off run on flow `5c5e88f` with that slice's views; `make flat-timing` on both |
| Uncertainty | 30 ps setup, 8 ps hold | in both SDCs, checked by sign-off | slice sign-off run, `ebf90e3`; top sign-off run, `5c5e88f` |
| Scan enable timed | setup and hold in every mode | mode `shift` times `scan_en` free: in the slice 4,892 SE endpoints (388 of them clock-gate test enables), worst setup +8.34 ns at SS, worst hold +61 ps at FF; in the top 6,307 spine SE endpoints (366 clock-gate test enables), worst setup +6.52 ns at SS, worst hold +36 ps at FF; flat, hold +2.94 ps at FF over all paths | slice sign-off run on `ebf90e3` and top sign-off run on `5c5e88f` (their per-endpoint slack lists); `make flat-timing`; run records "Bank scheduler, register decode and scan enable" and "Slice views with their extraction, top built again" |
| SLVT share | at most 32% of cells | slice 2.2%, top 0.2% of logic cells | `make layout-metrics`, slice `ebf90e3`, top `5c5e88f` |
| Slice size | about 26,000 cells | 26,089 synthesized, 27,438 routed logic cells, with `MISS_ENTRIES` = 16 | slice sign-off run, `ebf90e3` |
| Spine size | about 14,000 cells | 20,553 synthesized, 25,879 routed logic cells with the flow's hold delay cells | top sign-off run and `make layout-metrics LEVEL=cauca_mshr`, `5c5e88f` |
| Partition utilization | 56% | 67.6% routed and 62.4% placed at the frozen outline, over the checks' 62% (listed misses) | `make layout-metrics LEVEL=cauca_slice` and `make check-floorplan`, `ebf90e3` |
| Slice outline | about 1.6:1 | 87.480 x 138.780 um die, 1.59:1, frozen | plan, section 4.3 |
| Channels between partitions | at most 10 um | 8.10 um | `make layout-metrics LEVEL=cauca_mshr`, `5c5e88f` |
| Static IR drop | 3% per rail, 1.5% per level | slice 1.05% (VDD) and 1.01% (VSS) at its M6 pins; top 1.33% (VDD) and 1.19% (VSS) from its M9 pins | slice sign-off run, `ebf90e3`; top sign-off run, `5c5e88f` |
| Power | as estimated | slice 44.3 mW, top 184.5 mW with four slices of 44.3 mW, at TT on the `workload` run with fills and installs in its window | slice sign-off run, `ebf90e3`; top sign-off run, `5c5e88f` |
| Staged-line read to first beat | at most 6 cycles | 5 | slice bench `latency` |
| Last fill beat to first waiter beat | at most 6 cycles | 5 | slice bench `latency` |
| Line rate | 64 GB/s over four lanes | 64 GB/s over one 2,000-cycle window for all four lanes, 16 GB/s per slice, with fills at the link's rate and installs running; one beat a cycle on a lane while a fill of another page of its slice runs (`lane_rate`) | top and slice bench `workload` and `lane_rate` |
| Coverage | 90% of lines and branches | slice 100% and 100%; top 100% and 100% | slice sign-off run, `ebf90e3`; top sign-off run, `5c5e88f` |
| Mutants caught | sign-off bars, 26 of 30 and 14 of 20 in control logic | slice 29 of 30 and 18 of 20 (survivors 1, 93 and 105, argued with the proofs of `make formal`); top 30 of 30 and 19 of 20 (survivor 92, argued with a proof of `make formal`) | slice sign-off run, `ebf90e3`; top sign-off run, `5c5e88f` |
| Scan chains flushed | every chain | slice 8 of 8 and top 40 of 40 on the final netlists, with `scan_en` steady for ten cycles around each change | `make scan-shift`, slice `ebf90e3`, top `5c5e88f` |
| Port budgets | as the specification's | top ports met at sign-off; slice ports in flat timing: 849 findings over the four sessions, 816 of them ports that change before the slice's mean flop clock (listed miss) | top sign-off run and `make flat-timing`, `5c5e88f` |
| Flat timing across both levels | with extracted parasitics | setup +14.34 ps (func SS) and hold +2.94 ps (FF) in all four sessions, `scan_en` free in shift, on the top of `5c5e88f` and the slice of `ebf90e3` | `make flat-timing` |
| Late change (poison per line) | ECO on the routed slice | laid out on the slice of `ebf90e3` (ECO stage of `66f7160`, five fix passes of `4c026a6`), outline, pins and macros kept; slice sign-off PASS: setup +7.52 ps at func SS, hold +4.88 ps at FF, every slew and clock slew within its limit, 44.66 mW; 8 of 8 slice chains flush; top reassembled (`make eco-top`): sign-off PASS, setup +31.49 ps, hold +2.94 ps, 185.78 mW; flat timing meets setup (+8.64 ps) and hold (+2.45 ps), with 863 port findings (listed); 40 of 40 top chains flush; the same in the release run of `383e94c` | `make eco-slice`, `signoff run signoff/cauca_slice_eco.toml`, `make eco-scan-shift-cauca_slice`, `signoff run signoff/cauca_mshr_eco.toml`, `make eco-flat-timing`, `make eco-scan-shift-cauca_mshr`; run records "Late change, repair on the routed wires" and "Release run of the late change" |

The release run of `5099de6` (run record "Release runs") measured the
figures of the design before the three mends; they are kept in that record
and in the run table, and no longer describe this design.

## Running

The test command that CI runs is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, for
the frozen design and for the line poison change on the patched copy of the
sources (`make eco-sources`, which fails when a patch does not apply), the
slice flow through placement with `signoff run --early` on the placed
database, the floorplan and scan check of the placed slice with its planted
faults, the top-level synthesis with `signoff run --early` on its netlist,
and the four-state reset check on the frozen and the patched RTL. Other
targets:

| Target | What it does |
|---|---|
| `make place LEVEL=cauca_slice` | synthesis, floorplan, scan, power grid and placement of the slice |
| `make views` | the slice's abstract LEF and one Liberty view per corner, for the top |
| `make place LEVEL=cauca_mshr` | the same stages for the top, with the slice's views |
| `make gds LEVEL=cauca_slice` | the slice through clock tree, global and detailed routing, the ECO stage, fill and GDS (49 min on 8 threads in the release run of `383e94c`, 41 min in that of `8c0586c`, 32 min in that of `5099de6`; about 2 h on the earlier machine of the run of `4f444bc`) |
| `make gds LEVEL=cauca_mshr` | the same for the top, on the slice views of `VIEW_STAGE` (default `6_final`, the routed slice) and with the slice GDS merged (80 min on 8 threads in the release run of `383e94c`, beside the late change's ECO stage and fix passes; 60 min in that of `8c0586c`, beside an ECO stage run on 6 threads, with its ECO stage's route run again in a fresh session after DRT-1231; 44 min in the release run of `5099de6`; about 1 h 45 min on the earlier machine of the run of `5243874` and `6fa7204`); its detailed route stops after 24 passes |
| `make flat-timing` | setup, hold and slice port budgets of the top with the four slice netlists and both SPEFs, SS and FF, both modes |
| `make layout-metrics LEVEL=...` | utilization, outline, channels, SLVT share, clock latency and skew of a final database |
| `make scan-shift LEVEL=...` | every scan chain traced in the netlist and flushed in Verilator, with `scan_en` steady for ten cycles around each change |
| `make formal` | the proofs on which the mutant survivors' arguments rest (SymbiYosys) |
| `make formal-eco` | the same for the survivors of the late change's mutant draws, on the patched sources |
| `make flat-timing-faults`, `make layout-metrics-faults`, `make scan-shift-faults`, `make formal-faults`, `make formal-eco-faults`, `make eco-poison-faults` | the planted faults that each own check, and the line poison runs of the benches, must report |
| `make model` | the two Murphi protocol models (rumur), outside CI, for the frozen design and the line poison change, and the bank schedule search (`model/bank_schedule.py`) with its planted fault |
| `make check-floorplan` | the placed slice against its floorplan and scan targets |
| `make xcheck` | four-state simulation of the top after reset (Icarus Verilog); `make xcheck-eco` runs it on the patched sources |
| `make signoff` | the release run, with both levels built to GDS where their inputs changed, every sign-off configuration run with the release bars and every own check with its planted faults, and each part's result, start and end in `build/signoff/summary.txt` (it fails unless every part passes); from a clean clone of `383e94c` it took 257 min 55 s and failed on 3 of 27 parts, the three listed misses: slice flow 49 min, top flow 80 min on 8 threads beside the ECO stage and its five fix passes (159 min), and the four sign-off runs 14, 38, 16 and 32 min on 6 cores (run record "Release run of the late change"); the times of earlier release runs are in run records "Release runs" and "Top and late change on the rescheduled slice" |
| `make handoff` | the routed slice's abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC for `func` and `shift`, GDS and port budgets, and the top's GDS, in `build/handoff/` with a manifest; the same for the late change's slice, with its database, and the reassembled top's GDS |
| `make eco-slice` | the late change: `eco/rtl.patch` applied to a copy of the sources, the patched RTL synthesized and patched into the frozen slice's routed database by the ECO stage, its fix stage (five sessions, each a make target of its own: clock sources, clock leaves, slew, capacitance and hold repaired on the routed wires, setup too from the third on, and in the fifth the slews that the extracted wires give and one-flop clock leaves; the slice routed again in each, in a fresh session after a stop with DRT-1231), GDS and views, in `build/cauca_slice_eco/` (from the patched synthesis 2 h 38 min: the stage of `66f7160` 41 min on 6 threads and the five fix passes of `4c026a6` 111 min on 8, the second routed again after DRT-1231; run record "Late change, repair on the routed wires") |
| `make eco-top` | the frozen top reassembled with the changed slice's views and GDS, in `build/cauca_mshr_eco/` |

Build results go to `build/`, which is never committed.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
the only sign-off: a level is signed off when `signoff run signoff/NAME.toml`
prints SIGNOFF PASS. It also needs Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3, rumur for `make model`, and
SymbiYosys with Yosys's ABC for `make formal` (`make formal-eco` also uses Yices).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: package, wrappers (`lib/`), slice, spine, macro models |
| `tb/` | reference model, slice and top testbenches, four-state check |
| `model/` | Murphi models of the protocol and of the slice pipeline |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings per level |
| `signoff/` | sign-off configurations, limits of the specification, open items |
| `designs/` | design descriptions read by `signoff` |
| `scripts/`, `tests/cases/` | own checks and their planted faults |
| `doc/` | specification, interface, slice, spine, implementation, integration notes, verification, models, design review |
| `runs/` | run table and records |
