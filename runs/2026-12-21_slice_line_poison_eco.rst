=====================================
Slice line poison ECO
=====================================

The late change was patched into copies of the current main run's slice
databases with ``flow/eco_change.tcl``, first into the placed database
(``3_place.odb``) to develop the functional patch and the placement, then
into the routed one. The patched RTL is ``eco/rtl.patch`` of commit
``b0bac44``, synthesized by the flow's ``synth.tcl`` into 27,027 cells, where
the frozen RTL gives 24,753.

Comparing cones by structure
============================

The first comparison hashed each register's fan-in cone by cell types and
the named registers, ports and macro pins at its ends. It found 3,428 of
5,809 endpoints changed, among them the request buffer and the waiter
store's ranks, which the change does not touch. ABC maps the unchanged RTL
differently once the netlist around it changes (the cone of
``beat_head[0]`` has 33 nets in the frozen netlist and 36 in the patched
one, on the same ends), so the patch would have rebuilt most of the slice.
The stage compares values instead: both netlists are simulated on random
words that each register, port and macro output shares in both.

False matches of random words
=============================

With 2,048 uniform bits a net, the first patch judged every endpoint by its
word alone. Slot counts kept their frozen cones, although those read the
``entry_aborted`` flops that the change drops, because the condition under
which they matter never came up in the random words. The removal of the
dropped flops found it::

   Error: eco_change.tcl, 677 removed register entry_aborted\[0\]_reg still drives _36039_/A

Every endpoint that a new or removed register reaches now counts as
changed. Sign-off's equivalence check of the placed patch still found 991 of
4,588 registers wrong::

   FAIL  equiv        4 of 6 items passed, 77 s
           fail registers: 991 of 4588 registers' next states differ from the synthesised netlist: close_busy_reg, entry_drain[0]_reg, ...
           fail macros: 2 of 637 macro inputs differ from the synthesised netlist: u_waiter_store.u_macro.u_macro/addr_in[0], u_waiter_store.u_macro.u_macro/addr_in[5]

The patch had taken frozen nets whose word matched but whose function did
not. The patched net ``_22602_``, behind about 150 registers, was taken as
the frozen ``install_start``, which has seven. A match now also needs the
same registers, ports and macro outputs behind both nets, which left 13
registers and the two macro inputs. Ten of them were ``waiter_valid`` flops,
and the check's counterexample was a start of almost all zeros, so each word
now holds, beside 2,048 uniform bits, 4,096 bits that are 1 or 0 in only one
case of 8 or 64. The check then found only the three registers fed by new
flops, and the 260 new flops' clocks, which a check of the cones alone
leaves unconnected::

   FAIL  equiv        4 of 6 items passed, 72 s
           fail registers: 3 of 4588 registers' next states differ from the synthesised netlist: install_poison_reg, u_install.read_poison_reg, u_response.read_counted_reg
           fail clocks: 260 of 4588 registers' clocks and edges differ from the synthesised netlist: install_poison_reg, line_poison[0]_reg, ...

Placement
=========

Each new cell first went to the centre of the placed cells on its nets. The
patched netlist's buffer trees collapse onto the frozen driver when nets are
matched by value, so the reset inverter and the new inverter behind it drove
111 and 157 loads, and before repair setup missed by 2,288 ps::

   157  124.0 1716.9 1428.7 2665.2 v eco_inv__16162_/Y (INVx1_ASAP7_75t_L)

``repair_design`` and ``repair_timing`` took the placed patch to +10.0 ps of
setup and +6.0 ps of hold on placement parasitics, so the stage keeps the
value match and leaves the buffering to repair. The new logic is now spread
by the global placer around the locked start cells. At a target density of
0.8 and the default bins the placer diverged (GPL-0305), and at 0.95 with 64
bins it converged. The stage's tie cell was kept at first, because its LEF
class is ``CORE TIELOW``, and the router then stopped on its single-pin
net::

   [ERROR DRT-0222] Pin cauca_slice/L is not visited by any guide

Dead logic of every core class is removed since.

Routed start
============

No final database of the frozen slice existed when the run started, because
the main run's repair stage had stopped on 16 routing violations and was
run again (its final database appeared an hour later). The stage was
therefore run on a copy of that run's routed database (``5_2_route.odb``,
before its repair stage) with ``FLOW_THREADS=4``, ECO stage commit
``6e36a6d``. Repair on the start's extracted parasitics, with the new nets
estimated, gave::

   [INFO RSZ-0038] Inserted 146 buffers in 46 nets.
   [INFO RSZ-0051] Resized 751 instances: 249 up, 0 up match, 0 down, 502 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 66 hold buffers.

The router was then given the 9,149 changed nets, with 20,366 nets held as
fixed metal. Its first pass took 33 minutes on 4 threads, laid 133,069 um of
wire and left 49,034 violations, nearly all shorts and end-of-line keep-outs
on M2 to M5 against the held wires::

   [INFO DRT-0199]   Number of violations = 49034.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short                0   3933    437   7517    118   2213    157   3821     78    477
   eolKeepOut           0   5640      0   4445      0   4901      0   2605      0    393

The run was stopped in the second pass at the deadline, so no database,
GDS, views or sign-off run of the changed slice exists yet. Holding every
other net as fixed metal suits a repair of a few dozen nets, and the flow's
own repair stage now routes the whole slice again from fresh guides with
the other wires as the router's start for that reason. A patch of about
5,800 cells needs that mode, which costs about a full detailed route (2 h on
8 threads in the main run). The stage now takes it by default
(``ECO_ROUTE_SCOPE=changed`` keeps the held mode), and has not run so yet.
An earlier run had also routed every ECO net again in a second round, and
the stage now routes again in a second round only what its repair changed,
where ``ECO_ROUNDS=2`` asks for one.

Figures
=======

The placed trial and the routed start gave the figures below. Timing is at
SS for setup and FF for hold, with the new nets estimated from placement
and, at the routed start, every other net extracted.

.. table:: Patch figures

   ================================  ================  ==================
   Figure                            Placed start      Routed start
   ================================  ================  ==================
   Endpoints changed                 976 of 5,809      976 of 5,809
   Cells built from the patch        5,202             5,202
   Frozen nets reused                1,461             1,461
   Inverters on reused nets          352               352
   Registers added, removed          264, 21           264, 21
   Dead cells removed                3,047             3,056
   New cells placed                  not placed        5,830 (272 in the
                                                       room)
   Scan chains                       not stitched      531 to 744 flops
   Setup, start                      +15.3 ps          -3.8 ps
   Setup, patched, before repair     not run           -1,354.7 ps
   Setup and hold, repaired          not run           -17.5 ps, +6.1 ps
   Nets routed again                 not run           9,149, first pass
                                                       49,034 violations
   ================================  ================  ==================

Run on the signed-off slice
===========================

``make eco-slice ECO_THREADS=4`` was run once more on the final database of
the signed-off slice (flow ``4f444bc``, setup +5.8 ps and hold +6.1 ps at
the stage's start), with the stage routing the whole slice again. The
netlist comparison and the placement gave the same counts as above. Repair
reached setup -42.3 ps (TNS -4,757 ps) and hold -35.0 ps with the new nets
estimated, and global routing of the whole slice then stopped on
congestion:

::

   ECO: Placed          5830 new cells, 272 of them in the room
   ECO: Repaired timing setup -42.3 ps (TNS -4757.0), hold -35.0 ps (new nets estimated)
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The patch rebuilds 5,202 cells of 976 changed cones and removes 3,057, so
the slice gains about 2,800 cells in an outline already at 63.7%
utilization, and the 272 cells that fit the spare room are only a small part
of them. Because ABC maps the changed cones anew, far more cells change
than the 256 poison flops and their lookup, so the next attempt should
build only the poison logic and keep the frozen cones where their function
is unchanged. The congestion map of this run was not read.

Not run
=======

The changed slice has no routed database yet, so its sign-off
configuration, the GDS and views, ``make eco-scan-shift-cauca_slice``, the
top's reassembly (no frozen top database exists on this machine either),
``make eco-flat-timing`` and the hand-off of the change were not run. The
equivalence check covered only the patch before placement, whose new flops
had no clock. The start cells that the stage removes are not yet excepted
in the configuration's ``[frozen]`` table, because ``make eco-frozen-except``
reads them from the report of a completed run.
