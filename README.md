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

![Routed slice, signal wires by layer](doc/images/cauca_slice_route.png)

**Status: not signed off.** The first full pass has taken the slice from its
frozen RTL to a routed database with no violation left by the router, a GDS
and a whole sign-off run in both modes, whose verdict is open on slack (17.4
ps on two endpoints), clocks (clock slew and port skew at a few registers)
and electrical (two slews and seven port buffers); every other check passes
(run records "Slice routing, second pass" and "Slice sign-off, first run").
The top was routed on the spine from before its last change, and its detailed
routing had one violation left when the pass ended, so the top has no routed
database, GDS or sign-off run yet (run record "Top routing"). Every open item
is listed in `signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen at commit `67b759e`. The slice RTL has not
changed since `d66101d`, and the slice outline is derived from its netlist
(the plan, section 4.3, Slice outline). The last change registers every
slice-facing port in the spine, which flat timing across both levels called
for: the fetch merge had answered each slice's `fetch_valid` with
`fetch_ready` in the same cycle (setup missed by 138.7 ps at SS in flat timing
on global-route parasitics, and by 169.3 ps at the top's global route), and
logic stood between the spine's registers and the slices' `req_*` inputs and
`install_*` outputs (design review, findings F1 to F4). The top is
implemented again on the frozen RTL.

## Targets and results

The targets of the specification against the measured figures are listed
below. Slack figures rest on the SRAMs' typical-only timing views and are
estimates. "Open" means that the stage that measures the target has not been
run yet.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | routed slice, extracted: WNS -17.4 ps on 2 endpoints, TNS -30.8 ps, hold +5.0 ps; top at placement: WNS +24.8 ps | slice sign-off run, `7480bf4`; top placement `2d95488` |
| Uncertainty | 30 ps setup, 8 ps hold | in both SDCs, checked by sign-off | slice sign-off run |
| SLVT share | at most 32% of cells | slice 1.4% of logic cells | `make layout-metrics`, routed slice |
| Slice size | about 26,000 cells | 24,744 synthesized, 26,366 routed, with `MISS_ENTRIES` = 16 | slice sign-off run |
| Spine size | about 14,000 cells | 18,305 synthesized after the registered slice boundary (16,582 before), 17,134 placed before | `make synth LEVEL=cauca_mshr` at `954feb8`; top placement `2d95488` |
| Partition utilization | 56% | 55.8% at the frozen outline as sized; 64.5% routed, after about 1,000 hold delay cells | slice floorplan and final |
| Slice outline | about 1.6:1 | 87.480 x 138.780 um die, 1.59:1, frozen | plan, section 4.3 |
| Channels between partitions | at most 10 um | 7.56 um north to south | top floorplan `2d95488` |
| Static IR drop | 3% per rail, 1.5% per level | slice 1.05% (VDD) and 1.01% (VSS), 7.3 mV, fed at its M6 pins | slice sign-off run |
| Slice power | as estimated | 41.8 mW at TT on the `workload` run, 37.9 mW of it in the SRAMs | slice sign-off run |
| Staged-line read to first beat | at most 6 cycles | 5 | slice bench `latency` |
| Last fill beat to first waiter beat | at most 6 cycles | 5 | slice bench `latency` |
| Line rate | 64 GB/s over four lanes | 64 GB/s (16 GB/s per slice) | top and slice bench `workload` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff --only coverage`, both levels |
| Scan chains flushed | every chain | slice 8 of 8 on the final netlist | `make scan-shift LEVEL=cauca_slice` |
| Port budgets | as the specification's | slice ports over budget in flat timing of the earlier spine (see RTL freeze) | `make flat-timing` on global-route data |
| Flat timing across both levels | with extracted parasitics | on global-route parasitics and the earlier spine only: setup -138.7 ps at SS (fetch link) | `make flat-timing`, `441daf9` |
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
| `make gds LEVEL=cauca_slice` | the slice through clock tree, global and detailed routing, the ECO stage, fill and GDS (about 2.5 h on 8 threads, two of them in detailed routing) |
| `make gds LEVEL=cauca_mshr` | the same for the top, on the slice views of `VIEW_STAGE` (default `6_final`, the routed slice) and with the slice GDS merged; its detailed route stops after 24 passes |
| `make flat-timing` | setup, hold and slice port budgets of the top with the four slice netlists and both SPEFs, SS and FF, both modes |
| `make layout-metrics LEVEL=...` | utilization, outline, channels, SLVT share, clock latency and skew of a final database |
| `make scan-shift LEVEL=...` | every scan chain traced in the netlist and flushed in Verilator |
| `make flat-timing-faults`, `make layout-metrics-faults`, `make scan-shift-faults` | the planted faults that each own check must report |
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
