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

Frozen cones kept through tied abort registers
==============================================

The run on the signed-off slice rebuilt 976 cones, although the patched RTL
adds little beyond the 256 poison flops and their look-ups. The stage
counted every net that a removed register reaches as changed, and the
dropped ``entry_aborted`` flops and the fill engine's ``aborted`` flag reach
the miss table's compare (``entry_hit``, ``serve_*``, ``do_merge``) and from
there most of the request path. Functionally the patched RTL is the frozen
RTL in which no page aborts, so these cones need no rebuild once the abort
logic sees the values that the patched RTL implies.

The stage now reads ``eco/ties.tcl``, which holds ``beat_err`` (QN of
``u_fill_engine.beat_err_reg``), ``u_fill_engine.aborted``, the 16
``entry_aborted`` flops and ``u_response.replay_held[24]`` at a Q of 0. The
frozen netlist is simulated with their outputs constant, and in the routed
database their old loads move onto ``TIEHIx1`` cells once the changed cones
are built. The errored-beat flop stays, since the patched netlist keeps it,
and drives its scan successor and the new poison logic.

The ties alone left 831 changed endpoints. The frozen cones still read the
registers that only the abort terms had used (``entry_closing`` reads
``fill_entry`` and ``fill_done``), so their supports held leaves that the
patched supports lack, on equal words. An input that a tie constant masks
at its cell now leaves the support, which gave 524. The rest were masked
only after reconvergence, such as the chain walker's ``walk_aborted``
multiplexer on the numbered ``walk_entry`` flops, and each such leaf is now
flipped at its register and counts only where the endpoint's word follows::

   ECO: Masked leaves   100 frozen leaves behind ties checked on 211 endpoints, 0 endpoints changed
   ECO: Endpoints       5809 patched, 313 changed, 19 registers tied
   ECO: Cones           313 endpoints connected, 2197 cells built, 456 nets reused, 87 through a new inverter
   ECO: Removed         21 registers and 347 cells of dead logic
   ECO: Ties            79 loads of 19 registers moved onto ties, 79 ties left after the sweep

Beyond the 256 poison flops and the four poison gates, 57 endpoints
changed, each for a reason in the patch: the event flops ``evt_abort``,
``evt_error`` and ``evt_install``, the read and install look-ups, the slot
read counts (``read_done`` now follows ``lane_counted``), ``slot_finished``,
the install state, which read ``port_last``, and the lane and port buffer
bits that carry the new flags. The report lists each changed endpoint with
its cause. Most of the 2,197 built cells are the poison logic itself. A
trial that also reused frozen nets whose extra leaves were masked built
2,182, so it was not kept.

Sign-off's ``rtl`` check on the database after repair (placed, clocked and
scanned, before routing) passed all six items in 85 s, and ``equiv`` against
the patched synthesis passed all six in 40 s, both through a copy of the
ECO configuration whose ``odb`` named that database. On the patch before
placement, ``rtl`` failed only the three new registers fed by new flops and
the 260 new flops' clocks, as that check does when the clocks are not yet
connected.

.. table:: Patch before and after the ties

   ================================  ====================  ====================
   Figure                            Run without ties      Run with ties
   ================================  ====================  ====================
   Endpoints changed                 976 of 5,809          313 of 5,809
   Cells built from the patch        5,202                 2,197
   Frozen nets reused                1,461                 456
   Inverters on reused nets          352                   87
   Dead cells removed                3,057                 347
   Tie cells                         0                     79
   New cells placed                  5,830 (272 in room)   2,639 (251 in room)
   ================================  ====================  ====================

Global routing of the tied patch
================================

The first run of the tied patch (ECO stage commit ``4f0bb9b``) placed 2,639
new cells, 251 of them in the room, and its repair reported setup -121.2 ps
(TNS -4,968.4 ps) and hold +6.1 ps. That figure was read before
legalization had moved the repaired cells. The repaired database, read
again with the placement estimated afresh and the start's SPEF on every
unchanged net, gives -12.2 ps (TNS -181 ps) on frozen paths from
``replay_entry`` to ``entry_head``, which the patch loads further. The
stage now keeps that database (``eco_change_repaired.odb``).

The spreading placer had diverged (GPL-0305) at an overflow of 0.47, so the
new logic stayed at the centres of its nets, and bins of 25 um2 beside the
install and response logic reached 96% after legalization. Global routing
of the whole slice then worked for 25 minutes on its overflow and was
stopped. Trials on the repaired database, each ending in
``global_route -allow_congestion``, measured the overflow below. Every
trial locked all cells but the new logic.

.. table:: Global routing overflow on the repaired database

   ===============================================  ========  ==========
   New logic placement, layer adjustments           Gcells    Overflow
   ===============================================  ========  ==========
   centres, legalized with 2 sites of padding       8,304     14,111
   as above, adjustments M2 0.5 to M6 0.15          6,377     10,283
   spread at density 0.8, 2 sites of padding        4,659     6,249
   spread at density 0.8, no padding                3,827     5,297
   as above, adjustments M2 0.5 to M6 0.15          2,836     3,766
   as above, adjustments M2 0.4 to M6 0.1           2,383     3,106
   spread with the new flops free, 128 bins         147       162
   as above, adjustments M2 0.5 to M6 0.15          82        88
   ===============================================  ========  ==========

The overflow lies mostly in the column of the room (x 30 to 50 um, y 40 to
100 um) and two thirds of it is vertical. Of the nets that the congested
gcells name, 2,183 are new and 145 frozen, among them the poison flops'
outputs and the nets of the two 256-to-1 look-ups, which run between the
flops in the room (8 by 30 um) and the install and response logic above
and below it. Spreading and lower adjustments alone did not bring the
overflow near zero. With the placer free to move the new flops as well
(with the default bins it diverged, with 128 it converged) the overflow fell
to 162 over 147 gcells, and on adjustments 0.1 lower to 88 over 82, most of
it vertical just above the room (x 30 to 45 um, y 85 to 95 um). The stage
now spreads the new flops with the new logic, puts each new gate copy back
at the centre of its flops, and routes on the flow's adjustments less 0.1
(0.05 on M5).

The spreading placer also diverged from the centres at a density of 0.8
inside the stage, where it had converged from legal places in the trials,
so the stage now legalizes the new logic first.

The stage with these changes (commit ``81e273d``) spread the new logic and
flops in one pass and left 3 of the 2,639 new cells in the room, which the
placer keeps as a soft blockage. Global routing then stopped on 9 units of
overflow in 7 gcells, 5 of them vertical, at x 30 to 40 um and y 85 to 125
um::

   ECO: Spread          global placement with -density 0.8 -overflow 0.2 -bin_grid_count 128
   ECO: Scan            260 flops joined 188 places, 21 left, chains of 543 to 621
   ECO: Repaired timing setup -18.0 ps (TNS -760.8), hold 6.0 ps (new nets estimated)
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Read again with the placement estimated afresh, its repaired database gives
setup -9.8 ps (TNS -223 ps) on ``waiter_valid`` and ``waiters_free`` paths
of the waiter store. Sign-off's ``rtl`` (105 s) and ``equiv`` (60 s) checks
pass all six items each on that database too, so the flops' new clock
leaves and gate copy places keep the function.

With 100 congestion iterations instead of the default 50 (run with
``ECO_STOP=global_route``), global routing stopped on 4 units of overflow in
4 gcells, all within about 1 um of (38.2, 120.3) um, where one gcell has no
horizontal capacity left and new nets (``eco__23000_``, ``eco__22977_``,
``eco__09366_``) pass. Two trials on that run's repaired database with M3
at 0.3 (and M2 at 0.5 or 0.45) ended on 14 and 15 units in 13 gcells, so
lower adjustments do not clear the spot. The session ended there, so no
detailed routing of the patch ran. The stage's global routing must end clean, so the next step
is that spot, by a keep-out for new cells around it or by letting the
detailed router take the 4 units, and the stage's timing on guide
parasitics has not been read yet.

.. table:: Stage runs on the signed-off slice

   ==========================  =================  =================  =================
   Figure                      ``4f0bb9b``        ``81e273d``        ``b9fa1bf``
   ==========================  =================  =================  =================
   Spreading                   diverged, centres  density 0.8,       as ``81e273d``
                                                  flops free
   New cells in the room       251 of 2,639       3 of 2,639         3 of 2,639
   Setup after repair, read    -12.2 ps           -9.8 ps            as ``81e273d``
   again on the database       (TNS -181 ps)      (TNS -223 ps)
   Hold after repair           +6.1 ps            +6.0 ps            +6.0 ps
   Global routing overflow     stopped after      9 in 7 gcells      4 in 4 gcells
                               25 min
   ==========================  =================  =================  =================

Not run
=======

The changed slice has no routed database yet, so its sign-off
configuration, the GDS and views, ``make eco-scan-shift-cauca_slice``, the
top's reassembly (no frozen top database exists on this machine either),
``make eco-flat-timing`` and the hand-off of the change were not run. Of
sign-off, only ``rtl`` and ``equiv`` ran, on the tied patch's database after
repair and before routing, and neither judged wires, parasitics or the
layout. The start cells that the stage removes are not yet excepted in the
configuration's ``[frozen]`` table, because ``make eco-frozen-except`` reads
them from the report of a completed run.
