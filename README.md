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

![Top of flow 5243874 with its ECO stage, from the merged GDS: the four slices' SRAM macros (grey) and the wiring on M2 to M7](doc/images/cauca_mshr_gds.png)

**Release 1.0: commit `5099de6`, for the frozen design at both levels; the
late change is open.** `make signoff` from a clean checkout of `5099de6`
rebuilt both levels to GDS and ran every part in 110 min 38 s on this
machine (15 cores, flows on 8 threads), and ended `RELEASE FAIL: 9 of 27
parts did not pass` (run record "Release runs", third run). In that run
the slice prints `SIGNOFF PASS cauca_slice: 28 passed` and the top
`SIGNOFF PASS cauca_mshr: 29 passed` with the release bars, with the
figures of their recorded runs to the digit: slice setup +5.832 ps at SS,
hold +6.238 ps at FF, 41.967 mW; top setup +41.493 ps, hold +2.759 ps,
173.84 mW. The slice's recorded run is `signoff run
signoff/cauca_slice.toml -j 5 --record` on flow commit `4f444bc` (run
record "Slice closure to sign-off"), the top's `signoff run
signoff/cauca_mshr.toml -j 12 --record` at `596cadb` on flow `5243874`
with the ECO stage of `6fa7204` (run record "Top placement and clock tree
redesign"). The nine parts that did not pass are:

- the late change's ECO stage, which stopped at its second round's global
  routing (169 units of overflow), and the seven parts that need it: the
  changed slice and reassembled top, their sign-off runs, scan flushes and
  flat timing. Neither level of the late change is signed off. The stage
  has given one routed database (sign-off SIGNOFF OPEN on setup -467.9 ps
  at SS, clock slew and 202 slews, run record "Slice line poison ECO,
  routing"); its later version gave none in five runs. Its first round
  meets timing on the patch's own nets (+24.6 ps on their guides) and
  misses by about 200 ps on frozen nets that detour round the cells that
  the spreading placer adds to the slice's north-west block (84% dense),
  and each repair adds cells there (run record "Slice line poison ECO,
  causes of the misses");
- `make flat-timing`, which meets setup (+5.87 ps) and hold (+2.76 ps at
  FF) in every mode and corner but leaves 2,060 slice port findings over
  their budgets, nearly all inputs that reach the slices before their mean
  flop clock;
- `make layout-metrics LEVEL=cauca_slice`, whose routed utilization of
  63.7% stays above the floorplan check's window of 50 to 62% after three
  attempts; the top's passes.

Every open item is listed in `signoff/pending` with its figure and cause.

`make signoff` was run again on `ab8fd9a` on a replaced machine of the
same kind, from an empty build folder: 138 min 35 s, `RELEASE FAIL: 5 of
27 parts did not pass` (run record "Release runs", fourth run). Both frozen
levels passed with the release bars and the same figures to the digit. The
parts that failed were:

- the changed slice's sign-off (frozen, slack, clocks, electrical and
  record);
- the reassembled top's sign-off (levels);
- both flat timing runs;
- the slice's layout metrics.

Its `frozen` check failed because the committed list of removed and moved
start cells comes from an earlier run of the ECO stage. The stage does not
repeat its result from its global route on, so a rebuild changes other
cells, and `make eco-frozen-except` has to be run again on each new result.

**Late change since the release run.** The ECO stage routes one round
inside the frozen abstract and swaps threshold voltages on its extracted
wires (run record "Slice line poison ECO, repair parasitics and leaves").
A fix stage follows it (`flow/eco_fix.tcl`, run records "Slice line
poison ECO, fix stage" and "Slice line poison ECO, clock sources and fix
passes"). It runs in three sessions on the routed wires. The first gives
the clock tree's balancing buffers their single start load back, since
the ECO stage had hung new gate copies on them and made `replay_entry`
launch 42.5 ps late, then splits long new clock leaves and repairs hold.
The second and third repair slew and capacitance (40% margins) and hold.
Each pass routes the whole slice again, with every wire as the router's
start, and keeps its result only if that route is clean and the pass
gains.

`make eco-slice` at `cabfc88` took the ECO stage's result of `0c1b2e4`
from setup -37.2 ps, hold -42.9 ps and 102 slew and capacitance findings
to -11.1 ps, +6.0 ps and 7. `signoff run signoff/cauca_slice_eco.toml -j
10 --record` then ends `SIGNOFF OPEN cauca_slice_eco: 27 passed; open:
slack, electrical`:

- hold, clocks and frozen pass;
- slack: setup -11.14 ps at func SS on 13 endpoints, all from
  `replay_entry[1]_reg`, which still launches 15 ps later than in the
  frozen slice;
- electrical: 7 pins of one net at 337 ps at SS, a net that meets its
  limit on the resizer's placement estimates; none at TT or FF, and no
  capacitance.

The reassembled top's `signoff run signoff/cauca_mshr_eco.toml -j 8
--record` ends SIGNOFF OPEN with 29 checks passed and levels open on the
slice's verdict (setup +41.49 ps, hold +0.75 ps, 174.74 mW). `make
eco-flat-timing` fails on the slice's own setup misses (-6.65 ps), on
hold -4.18 ps at FF from two scan inputs into two slices'
`u_request_buffer.entry[18]_reg` (a scan input net that the slew repair
made faster), and on 1,988 port findings. Both ECO
scan flushes pass.

Setup repair in the fix stage is off. Its cells in the north-west block
routed longer than estimated: -5.0 ps on the estimates, -57.4 ps once
routed. A trial of a fourth pass that gives each net over its limit on
the routed wires a buffer at its driver cleared the last slew net (setup
-11.8 ps, hold +5.8 ps, run record "Slice line poison ECO, clock sources
and fix passes"); it is not in the flow yet. Neither level of the late
change is signed off.

**RTL freeze.** The RTL is frozen at commit `67b759e`. The slice RTL has not
changed since `d66101d`, and the slice outline is derived from its netlist
(the plan, section 4.3, Slice outline). The last change registers every
slice-facing port in the spine, which flat timing across both levels called
for: the fetch merge had answered each slice's `fetch_valid` with
`fetch_ready` in the same cycle (setup missed by 138.7 ps at SS in flat timing
on global-route parasitics, and by 169.3 ps at the top's global route), and
logic stood between the spine's registers and the slices' `req_*` inputs and
`install_*` outputs (design review, findings F1 to F4). The top was
implemented on the frozen RTL. Since then the spine has given each slice a
fill boundary stage and an install landing register of its own, because the
shared fill register and the single landing register left 1,168 slice port
findings over the 300 ps budget at func SS in flat timing on the final data
(run record "Flat timing with the spine's port reference").

## Targets and results

The targets of the specification against the measured figures are listed
below. Slack figures rest on the SRAMs' typical-only timing views and are
estimates. "Open" means that the stage that measures the target has not been
run yet.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | slice, extracted: WNS +5.8 ps at SS, hold +6.2 ps at FF; top with slice views, extracted: WNS +41.5 ps at SS, hold +2.8 ps at FF; flat across both levels: setup +5.87 ps at func SS, hold +2.76 ps at func FF | slice sign-off run, `4f444bc`; top sign-off run on the top of `5243874` with the ECO stage of `6fa7204`; `make flat-timing` on the same data |
| Uncertainty | 30 ps setup, 8 ps hold | in both SDCs, checked by sign-off | slice sign-off run, `4f444bc`; top sign-off run, `596cadb` |
| SLVT share | at most 32% of cells | slice 1.5%, top 0.2% of logic cells | `make layout-metrics`, slice `4f444bc`, top `5243874` with `6fa7204` |
| Slice size | about 26,000 cells | 24,744 synthesized, 25,756 routed, with `MISS_ENTRIES` = 16 | slice sign-off run, `4f444bc` |
| Spine size | about 14,000 cells | 20,321 synthesized, 26,422 routed, with 1,510 hold delay cells of the flow (1,085, 402 and 23 in the tree, routing and ECO stages) and 690 of the flat repair into the slices | top sign-off run, `596cadb` |
| Partition utilization | 56% | 55.8% at the frozen outline as sized; 63.7% routed (tap cells counted), above the check's 62% after three attempts | `make layout-metrics LEVEL=cauca_slice`, `4f444bc` |
| Slice outline | about 1.6:1 | 87.480 x 138.780 um die, 1.59:1, frozen | plan, section 4.3 |
| Channels between partitions | at most 10 um | 8.10 um | `make layout-metrics LEVEL=cauca_mshr`, `5243874` with `6fa7204` |
| Static IR drop | 3% per rail, 1.5% per level | slice 1.05% (VDD) and 1.01% (VSS) at its M6 pins; top grid 1.13% (7.9 mV), within its 1.5% share | slice sign-off run, `4f444bc`; top sign-off run, `596cadb` |
| Power | as estimated | slice 42.0 mW, top 173.8 mW, the four slices included, at TT on the `workload` run | slice sign-off run, `4f444bc`; top sign-off run, `596cadb` |
| Staged-line read to first beat | at most 6 cycles | 5 | slice bench `latency` |
| Last fill beat to first waiter beat | at most 6 cycles | 5 | slice bench `latency` |
| Line rate | 64 GB/s over four lanes | 64 GB/s (16 GB/s per slice) | top and slice bench `workload` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff --only coverage`, both levels |
| Mutants caught | sign-off bars, 26 of 30 and 14 of 20 in control logic | slice 29 of 30 and 18 of 20, top 30 of 30 and 19 of 20, each survivor's argument proved by `make formal`; on the late change's patched sources the same counts, each survivor with a test, a proof (`make formal-eco`) or, for top 92, 99 and 105 and part of 13, a written argument | slice `signoff --only mutants` at `c46b26d`; top sign-off run, `596cadb`; `make eco-function` at `a574844` |
| Scan chains flushed | every chain | slice 8 of 8, top 40 of 40 on the final netlists, with `scan_en` steady for ten cycles around each change | `make scan-shift`, slice `4f444bc`, top `5243874` with `6fa7204` |
| Port budgets | as the specification's | top ports met at sign-off; slice ports in flat timing: 2,060 findings over the four sessions (446 at func SS), nearly all inputs that reach the slice up to 51.8 ps before its mean flop clock | top sign-off run, `596cadb`; `make flat-timing` on the same data |
| Flat timing across both levels | with extracted parasitics | setup +5.87 ps (func SS) and hold +2.76 ps (func FF), after the top ECO stage's flat repair of hold into the slices (-44.57 ps before) | `make flat-timing` on the top of `5243874` with `6fa7204` |
| Late change (poison per line) | ECO on the routed slice | 313 of 5,809 endpoints changed with the frozen abort logic tied; the ECO stage routes one round (every shape inside the frozen abstract) and swaps threshold voltages on its wires, and the fix stage gives the clock tree's balancing buffers their start load back and repairs clock leaves, slew, capacitance and hold on the routed wires in three passes (3,766 cells added, 377 removed, 107 moved at `cabfc88`); sign-off of the changed slice passes 27 checks (hold, frozen, clocks, equiv, rtl, lvs, drc, routing, ir, bench, gatesim and mutants among them) and leaves slack (setup -11.14 ps at func SS on 13 endpoints) and electrical (7 slews of one net at 337 ps at SS) open; reassembled top: 29 checks passed, setup +41.49 ps and hold +0.75 ps on the changed slice's views, 174.74 mW, levels open on the slice's verdict; flat timing: setup -6.65 ps inside the slices and hold -4.18 ps at two scan inputs; earlier results: `0c1b2e4` -36.75 ps and -7.83 ps, `c77a58a` -50.73 ps and -12.83 ps, `fddea14` -66.02 ps and -77.9 ps | `make eco-slice` at `cabfc88`, `signoff run signoff/cauca_slice_eco.toml -j 10 --record`; `make eco-top-files`, `signoff run signoff/cauca_mshr_eco.toml -j 8 --record`; `make eco-flat-timing`; run record "Slice line poison ECO, clock sources and fix passes" |

The release run of `5099de6` (`make signoff` from a clean checkout, run
record "Release runs") measured every frozen-design figure of this table
again with the same values: both sign-off runs (slice +5.832 ps and
+6.238 ps, 41.967 mW; top +41.493 ps and +2.759 ps, 173.84 mW), flat timing
(+5.87 ps at func SS, +2.76 ps at func FF, 2,060 port findings), the scan
flushes (8 and 40 chains) and the layout metrics (slice 63.7%, channels
8.10 um). The late change's figures are those of the runs named in its
row, since that run's ECO stage stopped.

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
| `make gds LEVEL=cauca_slice` | the slice through clock tree, global and detailed routing, the ECO stage, fill and GDS (32 min on 8 threads in the release run of `5099de6`, 31 min in that of `9a42935`; about 2 h on the earlier machine of the run of `4f444bc`) |
| `make gds LEVEL=cauca_mshr` | the same for the top, on the slice views of `VIEW_STAGE` (default `6_final`, the routed slice) and with the slice GDS merged (44 min on 8 threads in the release run of `5099de6` and 42 min in that of `9a42935`, beside the late change's ECO stage; about 1 h 45 min on the earlier machine of the run of `5243874` and `6fa7204`); its detailed route stops after 24 passes |
| `make flat-timing` | setup, hold and slice port budgets of the top with the four slice netlists and both SPEFs, SS and FF, both modes |
| `make layout-metrics LEVEL=...` | utilization, outline, channels, SLVT share, clock latency and skew of a final database |
| `make scan-shift LEVEL=...` | every scan chain traced in the netlist and flushed in Verilator, with `scan_en` steady for ten cycles around each change |
| `make formal` | the proofs on which the mutant survivors' arguments rest (SymbiYosys) |
| `make formal-eco` | the same for the survivors of the late change's mutant draws, on the patched sources |
| `make flat-timing-faults`, `make layout-metrics-faults`, `make scan-shift-faults`, `make formal-faults`, `make formal-eco-faults`, `make eco-poison-faults` | the planted faults that each own check, and the line poison runs of the benches, must report |
| `make model` | the two Murphi protocol models (rumur), outside CI, for the frozen design and the line poison change |
| `make check-floorplan` | the placed slice against its floorplan and scan targets |
| `make xcheck` | four-state simulation of the top after reset (Icarus Verilog); `make xcheck-eco` runs it on the patched sources |
| `make signoff` | the release run, with both levels built to GDS where their inputs changed, every sign-off configuration run with the release bars and every own check with its planted faults, and each part's result, start and end in `build/signoff/summary.txt` (it fails unless every part passes); from a clean checkout of `5099de6` it took 110 min 38 s and failed on 9 of 27 parts: slice flow 32 min and top flow 44 min on 8 threads, the ECO stage beside the top flow stopped after 34 min, slice sign-off 8 min and top sign-off 25 min on 6 cores; from an empty build folder at `ab8fd9a` on a replaced machine it took 138 min 35 s and failed on 5 of 27 parts, with the ECO stage 32 min beside the top flow 44 min and the four sign-off runs 10, 37, 13 and 37 min (run record "Release runs") |
| `make handoff` | the routed slice's abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC for `func` and `shift`, GDS and port budgets, and the top's GDS, in `build/handoff/` with a manifest; the same for the late change's slice, with its database, and the reassembled top's GDS |
| `make eco-slice` | the late change: `eco/rtl.patch` applied to a copy of the sources, the patched RTL synthesized and patched into the frozen slice's routed database by the ECO stage, its fix stage (three sessions: clock sources, clock leaves, slew, capacitance and hold repaired on the routed wires, the slice routed again in each), GDS and views, in `build/cauca_slice_eco/` (in the release run of `ab8fd9a`, before the fix stage, 32 min on 8 threads; the three fix passes with the finishing session, GDS and views 57 min at `cabfc88`) |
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
