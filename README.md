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

![Placed slice](doc/images/cauca_slice_place.png)

**Status: not signed off.** Both levels are placed at full size, and the
slice is taken through its clock tree and global routing. At the current
flow commit (`18696d8`, per-layer routing adjustments) global routing misses
setup by 9.7 ps on three endpoints at SS, and detailed routing stopped after
three passes with 1,864 violations (run record "Slice routing"). Detailed routing,
GDS, the whole sign-off runs, flat timing, RTL freeze and the late change are
open. Every open item is listed in `signoff/pending` with its reason.

## Targets and results

The targets of the specification against the measured figures are listed
below. Slack figures rest on the SRAMs' typical-only timing views and are
estimates. "Open" means that the stage that measures the target has not been
run yet.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | slice after clock tree and global route: WNS +17.3 ps, hold +5.8 ps, TNS 0; top at placement: WNS +24.8 ps | slice global route `efea64b`, top placement `2d95488` |
| Uncertainty | 30 ps setup, 8 ps hold | in both SDCs, checked by `signoff --early` | CI |
| SLVT share | at most 32% of cells | slice 0.9%, spine 0.1% | same placements |
| Slice size | about 26,000 cells | 25,490 synthesized, 24,226 placed, with `MISS_ENTRIES` = 16 | run record "Slice size", `43a3ce5` |
| Spine size | about 14,000 cells | 17,134 placed | top placement `2d95488` |
| Partition utilization | 56% | 55.9% sized at the floorplan, 58.5% after placement | slice placement `1b111ee` |
| Slice outline | about 1.6:1 | 87.750 x 139.050 um die, 1.58:1 | slice floorplan |
| Channels between partitions | at most 10 um | 7.56 um north to south | top floorplan `2d95488` |
| Static IR drop | 3% per rail, 1.5% per level | open | |
| Staged-line read to first beat | at most 6 cycles | 5 | slice bench `latency` |
| Last fill beat to first waiter beat | at most 6 cycles | 5 | slice bench `latency` |
| Line rate | 64 GB/s over four lanes | 64 GB/s (16 GB/s per slice) | top and slice bench `workload` |
| Port budgets | as the specification's | met at placement at both levels | `signoff --early` in CI |
| Flat timing across both levels | with extracted parasitics | open | |
| Late change (poison per line) | ECO on the routed slice | open | |

## Running

The test command that CI runs is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
slice flow through placement with `signoff run --early` on the placed
database, the floorplan and scan check of the placed slice with its planted
faults, the top-level synthesis with `signoff run --early` on its netlist,
and the four-state reset check. Other targets:

| Target | What it does |
|---|---|
| `make place LEVEL=cauca_slice` | synthesis, floorplan, scan, power grid and placement of the slice |
| `make views` | the slice's abstract LEF and one Liberty view per corner, for the top |
| `make place LEVEL=cauca_mshr` | the same stages for the top, with the slice's views |
| `make global_route LEVEL=cauca_slice` | the slice through clock tree and global routing |
| `make model` | the two Murphi protocol models (rumur), outside CI |
| `make check-floorplan` | the placed slice against its floorplan and scan targets |
| `make xcheck` | four-state simulation of the top after reset (Icarus Verilog) |

Build results go to `build/`, which is never committed.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
the only sign-off: a level is signed off when `signoff run signoff/NAME.toml`
prints SIGNOFF PASS. It also needs Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3, and rumur for
`make model`.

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
| `doc/` | specification, interface, slice, spine, implementation, verification, models, design review |
| `runs/` | run table and records |
