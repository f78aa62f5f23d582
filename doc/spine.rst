==============================
Cauca-MSHR spine
==============================

The spine is the top level's own logic in ``cauca_mshr``. It lies in the
column between the two pairs of slices and connects the north, south and east
ports to the four slices ``u_slice0`` to ``u_slice3``. Lane ``k`` and slice
``k`` serve the requests whose bits ``[13:12]`` equal ``k``. Every top-level
output leaves a flop. Each slice registers its own ports, and the spine does
the same on its side of every slice link. Each spine output toward a slice is
driven by a flop, and each slice output passes at most a few gates before it
reaches a spine flop or clock gate. The slices' outputs never meet an
arbiter, a counter or a queue pointer in the cycle they are sent, so no path
runs from a slice through the spine and back into a slice.

1. Units
========

The spine consists of the units listed below, one module each in
``rtl/spine``.

.. table:: Spine units

   ==============  =======================  ================================================  ====================================
   Unit            Module                   Function                                          Storage
   ==============  =======================  ================================================  ====================================
   Request split   ``cauca_request_split``  input skid, one two-entry queue per slice,        2 + 8 request registers with flags,
                                            output register per slice                         4 output registers
   Response lanes  ``cauca_response_lane``  one per lane, skid buffer to the north edge       2 beat registers per lane
   Fetch merge     ``cauca_fetch_merge``    holding register per slice, round-robin merge     4 + 1 fetch registers
                                            to the fetch port
   Fill route      ``cauca_fill_route``     fill skid, page routing from the fill-route FIFO  2 + 4 x 2 beat registers,
                                            to a boundary stage per slice                     64 x 2 bits
   Install merge   ``cauca_install_merge``  landing register per slice, one whole page at a   4 + 2 beat registers
                                            time to the east port
   End of install  ``cauca_install_done``   install windows and ``install_done`` pulses       4 install pages of 28 bits
   Register file   ``cauca_register_file``  register port, window, status, event counters     28 counters of 32 bits
   Reset           ``cauca_reset_control``  synchronizer, slice reset registers, run flag     5 flops
   ==============  =======================  ================================================  ====================================

2. Pipeline and latency
=======================

The latencies below count rising edges from a transfer at the first port to
the earliest transfer at the second, with no back-pressure. Every link
carries one transfer a cycle when the far side keeps its ready high, so each
response lane sustains one beat a cycle and the four lanes 64 bytes a cycle.
The one exception is the request link of each slice, which carries at most
one request every two cycles (section 3). That is twice the rate at which a
lane returns lines, and the top still accepts one request a cycle when
requests alternate between slices.

.. table:: Spine latency

   ======================================================  ======
   From, to                                                Cycles
   ======================================================  ======
   ``req`` accepted, slice ``req`` accepted                2
   slice ``req`` accepted, next slice ``req`` accepted     2
   slice ``rsp`` beat accepted, top ``rsp`` beat accepted  1
   slice ``fetch`` accepted, top ``fetch`` accepted        2
   top ``fill`` beat accepted, slice ``fill`` accepted     2
   slice ``install`` beat accepted, top ``install``        2
   top ``install`` last beat, slice samples install_done   2
   ``reg_req`` first sampled high, ``reg_ack`` sampled     2
   ======================================================  ======

The install figure holds when no request for the installed page that was
accepted before the last beat is still in the spine. Otherwise the slice
samples ``install_done`` two cycles after it takes the last of those
requests. Between two pages at the east port the slice side leaves one idle
cycle, because the port is given to the next slice in the cycle after a
page's last beat.

3. Request split
================

A request accepted at ``req`` is written straight from the port into a free
entry of the two-entry input skid. ``req_ready`` is a flop, set while at least
one skid entry will be free in the next cycle, so it is low whenever the skid
holds two requests.

Each skid entry moves to the queue of its own slice once that queue has a free
entry. An entry waits only for an older entry for the same slice, so the order
of the requests for one slice is kept while requests for different slices may
pass each other. A request for a slice that holds its ``req_ready`` low must
not keep a request for another slice in the skid, because that slice may need
the request before it can end an install (section 6). When both entries wait
for full queues, ``req_ready`` falls and one slice held back stops the request
port.

Each slice queue holds two requests and offers the older one to its slice.
The offer is a copy. An output register per slice holds the request's valid
and its 64 bits and drives the slice's pins, while the request itself stays
in its queue or skid entry, and a one-hot select records which of the four
entries it came from. The output register loads only a new pick, from the
state that follows the cycle's transfers into the queue, and it holds while
the slice keeps ``req_ready`` low. Outside the install window of section 6.2
the pick is always the queue head.

The slice's ``req_ready`` reaches only the output valid flop, which falls
when the slice takes the request, and a flop that records the transfer. The queue and skid entries see the transfer one cycle later
through that flop, and the entry is freed then. The output valid stays low in
that cycle, so a slice link carries at most one request every two cycles.
Because a request stays in its entry until the slice has taken the copy, an
offer can be withdrawn without losing the request, which the install window
needs (section 6.2).

4. Response lanes
=================

Each lane has an output register that drives the north pins and a skid
register behind it. The ready toward the slice is a flop of its own, set
when the skid register will be empty after the edge. The output register
loads in every cycle in which it is empty or its beat is taken, first from
the skid register and otherwise from the slice. A beat is taken into the skid
register only when the output register is full and not drained, so a lane
that is always ready passes one beat a cycle with the skid register unused.
``rsp_err`` and ``rsp_last`` are reset with ``rsp_valid``, so no lane output
that qualifies a beat is unknown after reset.

5. Fetch merge and fill route
=============================

5.1 Fetch merge
---------------

Each slice writes its fetch into a holding register of its own. The ready
toward the slice is a flop, high while that register will be empty after the
edge, so a slice sends at most one fetch every two cycles. The merge grants
one full holding register in each cycle, starting after the slice last
granted, and moves its fetch into the output register that drives the south
pins, together with the number of its slice. A fetch waits in its holding
register while the fetch port holds ``fetch_ready`` low. When the fetch port
accepts a fetch, its slice number is written into the fill-route FIFO one
cycle later, so the FIFO holds the slices in the order in which their
fetches left the south port.

5.2 Fill route
--------------

The fill-route FIFO holds ``4 x MISS_ENTRIES`` slice numbers (64 at 16
entries) in flops. A slice has at most ``MISS_ENTRIES`` pages fetched and not
yet filled, so the FIFO cannot overflow and has no full flag.

Fill beats are written from the port into a two-entry skid with a registered
``fill_ready``. The head of the FIFO is kept in a flop of its own. Each slice
has a boundary stage of its own, which must be placed beside that slice's
pin field. It holds an output register, whose valid, data and ``fill_err`` drive
the slice's pins, and a spare register behind it. A beat leaves the skid for
the slice at the FIFO head only while that slice's spare register is empty.
It enters the output register when that register is empty or its beat is
taken in the same cycle, and the spare register otherwise. The output
register loads from the spare register first. A slice's ``fill_ready``
therefore reaches only its own stage (the two clock gates of its beat
registers and its two valid flags), and the skid, the FIFO and the beat count
see only the spare flags. After the 256th beat of a page leaves the skid the
FIFO is popped.

The beats of a page are never reordered. A stage holds at most two beats, so
a slice that holds ``fill_ready`` low stops the fill link for every slice.
The exception is a page whose last beats have already reached the stage,
since beats of the next page, for another slice, can then pass. The stages
add no cycle. The route from the skid to each pin field, up to about 140 um,
lies between two spine registers and is timed over the whole period, and the
slice's pins see only the wire from their own stage.

6. Install merge and end of install
===================================

6.1 Install merge
-----------------

The merge gives the east port to one slice for a whole page. The slices'
``install_valid`` pins are registered first, and a slice whose valid was high
and not taken in the last cycle takes part in a round-robin choice. Only the
owner's ready is ever high. The ready is a flop, high while the owner may
send and the skid register of the output stage will be empty after the edge.

Every beat from the owner lands in that slice's own landing register, which
must be placed beside its pin field. It loads while the slice's ready is
high, and a valid flop beside it records each transfer. The output stage behind the four
landing registers is an output register that drives the east pins and a skid
register, as in a response lane, and it selects the owner's landing register
by the slice number taken with the beat. The owner's landing register moves
on whenever the skid register is empty, which the ready guarantees for every
cycle in which a beat can arrive, so the link keeps one beat a cycle. The
spine counts the beats of the page one cycle late, from the four valid
flops. In the cycle after the 256th beat the port is offered to the other
slices, and the owner's ready is already low. Each slice's ``install_poison``
is carried with its beats and reset with ``install_valid``. The output stage
also carries the slice number and a last-beat flag, which mark the
acceptance of a page's last beat at the east port.

6.2 Install window
------------------

The install window of slice ``k`` opens in the cycle after the landing
register takes the slice's last install beat and closes after the cycle of
its ``install_done`` pulse. The page of each install is registered from the
slice's pins at its first beat, so it is stable long before the window
opens. Each request entry of the skid and of the queues carries the flags
listed below.

.. table:: Request entry flags

   ===========  ===================================================================
   Flag         Meaning
   ===========  ===================================================================
   ``checked``  cleared when the entry is written, set in the next cycle
   ``match``    bits ``[39:12]`` equal the install page of the entry's slice, compared in every cycle
   ``early``    accepted at ``req`` no later than the east port's acceptance of its slice's last install beat
   ===========  ===================================================================

An entry is eligible in the window when the east port has not yet accepted
the last beat, or when its ``early`` flag is set. ``early`` is cleared when a
request is written into the skid and travels with it into the queue. In the
window the skid moves nothing into queue ``k``, and the spine offers slice
``k`` the oldest eligible entry whose page matches, taken from either queue
entry or either skid entry. Age runs from the queue head through the other
queue entry and the older skid entry to the younger one. An eligible entry
that is not yet checked stops the pick for that cycle, so a request for the
page never passes an older one. Every other request for the slice waits until
the window has closed and then goes on as usual.

``install_done`` is pulsed once the east port has accepted the last beat and
no eligible entry that matches, or is not yet checked, remains. An entry
that the slice has taken counts until the cycle after the transfer. A request
accepted at ``req`` after the last beat reaches
the slice only after its ``install_done`` and is a new miss there.

The request offered in the cycle in which the window opens was picked by the
rule outside the window and is withdrawn for that cycle. This is the only
case in which the spine takes back a request that it has offered to a slice.
A request offered in the window stays offered until the slice takes it,
because the output register holds every offer that is not taken, and the
pick never chooses a request while an older one of the page is still
unchecked.

The page compare of every entry is registered, and each skid entry reaches
the install page of its slice through a four-way multiplexer ahead of the
compare. The pick therefore depends only on flops. The withdrawal is taken
from the slice's last install beat at the landing register, which is a gate
of the slice's ``install_valid`` and two flops.

7. Register file
================

``reg_req``, ``reg_write``, ``reg_addr`` and bits ``[7:0]`` of ``reg_wdata``
are sampled by port flops, the data flops only while ``reg_req`` is high. An
access starts in the cycle after the first high sample of ``reg_req`` that
follows a low one. The previous sample is held high until every slice has left
reset, so a ``reg_req`` held high through reset starts no access. The access
completes in one cycle, and ``reg_ack`` and ``reg_rdata`` are loaded together.
A write returns zero read data. Write data above bit 7 has no register behind
it. The registers and their implementation are listed below, and the address
map is that of the interface document, section 7.

.. table:: Register storage

   ===========  =======  ===================================================================
   Register     Flops    Implementation
   ===========  =======  ===================================================================
   ID           none     constant ``{0xCA, 0x01, MISS_ENTRIES, SLICES}``
   WINDOW       8        drives ``cfg_window`` of every slice
   STATUS       4        set by ``evt_abort`` of slice ``k``, cleared by a written one, set wins
   EVENT        28 x 32  one counter per slice and event, each behind its own clock gate
   ===========  =======  ===================================================================

The slices' ``evt_*`` pulses pass one register before the counters, so a
counter changes two cycles after its event.

8. Reset
========

``rst_n`` passes the two-stage synchronizer ``cauca_reset_sync`` and one more
register, whose output is the synchronous reset of every spine control
register. A second register for each slice drives that slice's ``rst_n``.
Data registers have no reset. The release is listed below, with edge 0 the
first rising edge of ``clk`` at which ``rst_n`` is sampled high.

.. table:: Reset release

   ====  ==========================================================================
   Edge  Event
   ====  ==========================================================================
   0     first synchronizer stage samples ``rst_n`` high
   1     synchronized reset released
   2     spine control registers leave reset
   3     ``rst_n`` of every slice driven high
   4     slices sample ``rst_n`` high, run flag set
   5     ``req_ready`` and ``fill_ready`` set, spine readies toward the slices may rise,
         ``reg_req`` sampled high here starts an access
   6     first transfer at ``req`` and ``fill``
   ====  ==========================================================================

The unit therefore takes a transfer six cycles after ``rst_n`` is sampled
high. Assertion takes three cycles to reach the spine registers and four to
reach the slices, well within the eight-cycle minimum of ``rst_n``. The four
slice reset registers are equal, so synthesis must be kept from merging them.

9. Clock gating and scan
========================

Every clock gate is the wrapper ``cauca_clock_gate`` with its test enable on
``scan_en``. The gated groups are listed below.

.. table:: Clock gates

   ========================  =====  =========================================================
   Group                     Gates  Enable
   ========================  =====  =========================================================
   Request skid entries      2      write of that entry
   Request queue entries     8      write of that entry
   Request output registers  4      new pick while no request is offered
   Response lane registers   8      output load, skid load
   Fetch registers           5      write of a holding register, output load
   Fill skid entries         2      write of that entry
   Fill boundary stages      8      output load and spare load of that slice
   Install landing           5      ready of that slice, any slice ready
   Install output stage      2      output load, skid load
   Install pages             4      first beat of a page from that slice
   Register port capture     1      ``reg_req``
   Read data                 1      start of an access
   Event counters            28     event of that counter, or reset
   ========================  =====  =========================================================

The output-load enables include the port's ready, so the clock gates of the
output stages time against the port budgets. Chains 0 to 7 of ``scan_in`` and
``scan_out`` belong to the spine and are stitched by the flow, so their
outputs are tied low in RTL. Chains ``8 + 8s`` to ``15 + 8s`` connect straight
to slice ``s``.

10. Slice boundary
==================

Each slice port meets the spine register listed below. The slice's own
registers sit on the other side of every link.

.. table:: Spine side of each slice port

   =============================================================================  ====  ===========================================================
   Slice port                                                                     Dir   Spine side
   =============================================================================  ====  ===========================================================
   ``rst_n``                                                                      in    slice reset register of the reset pipeline
   ``req_valid``, ``req_data``                                                    in    output register of the slice's request queue
   ``req_ready``                                                                  out   output valid flop and transfer flop of that queue
   ``rsp_valid``, ``rsp_data``, ``rsp_err``, ``rsp_tag``, ``rsp_last``            out   output and skid registers of the lane
   ``rsp_ready``                                                                  in    ready flop of the lane
   ``fetch_valid``, ``fetch_data``                                                out   the slice's fetch holding register
   ``fetch_ready``                                                                in    ready flop of that holding register
   ``fill_valid``, ``fill_data``, ``fill_err``                                    in    output register of the slice's fill boundary stage
   ``fill_ready``                                                                 out   the same stage: clock gates of its output and spare
                                                                                        registers, output valid and spare flags
   ``install_valid``, ``install_data``, ``install_poison``, ``install_addr``      out   the slice's landing register and its valid flop;
                                                                                        ``install_valid`` also reaches the slice's ready flop,
                                                                                        install window, request output valid and install page
                                                                                        register's clock gate, through a gate or two with flops
   ``install_ready``                                                              in    the slice's ready flop in the install merge
   ``install_done``                                                               in    pulse flop of the end-of-install unit
   ``cfg_window``                                                                 in    ``WINDOW`` register
   ``evt_*``                                                                      out   event register ahead of the counters
   =============================================================================  ====  ===========================================================

The top flow must place the fill boundary stage and the install landing
register of slice ``s`` beside that slice's pin field. It finds them by the
names below, which ``make synth LEVEL=cauca_mshr`` gives them. Synthesis
names a flop after the net it drives, so the fill output data takes the name
of the spine's net toward the slices, with bit ``b`` of slice ``s`` at index
``128s + b``.

.. table:: Boundary registers of slice s in the synthesized netlist

   ==========================  ==================================================================
   Register                    Netlist name
   ==========================  ==================================================================
   Fill output data            ``slice_fill_data[N]_reg``, ``N`` from ``128s`` to ``128s + 127``
   Fill output ``fill_err``    ``u_fill_route.g_slice[s].slice_fill_err_q_reg``
   Fill output valid           ``u_fill_route.g_slice[s].slice_fill_valid_q_reg``
   Fill spare register         ``u_fill_route.g_slice[s].slice_spare_beat_q[*]_reg``,
                               ``u_fill_route.g_slice[s].slice_spare_valid_q_reg``
   Fill stage clock gates      ``u_fill_route.g_slice[s].u_out_gate.u_icg``,
                               ``u_fill_route.g_slice[s].u_spare_gate.u_icg``
   Install landing register    ``u_install_merge.g_land[s].slice_install_data_q[*]_reg``,
                               ``u_install_merge.g_land[s].slice_install_addr_q[*]_reg``,
                               ``u_install_merge.g_land[s].slice_install_poison_q_reg``
   Install landing valid       ``u_install_merge.g_land[s].slice_install_valid_q_reg``
   Install landing clock gate  ``u_install_merge.g_land[s].u_gate.u_icg``
   Install ready               ``u_install_merge.g_land[s].u_gate.enable_reg``
   Install page                ``install_page[N]_reg``, ``N`` from ``28s`` to ``28s + 27``
   Install waiting flag        ``u_install_merge.waiting[s]_reg``
   Install window              ``u_install_done.g_slice[s].window_reg``,
                               ``u_install_done.g_slice[s].u_page_gate.u_icg``
   Request output valid        ``u_request_split.g_queue[s].out_valid_reg``
   ==========================  ==================================================================

Note that the install ready flop takes the name of its landing clock gate's
enable, because it drives that enable directly. In that netlist every
``fill_data``, ``fill_err`` and ``fill_valid`` pin of slice ``s`` is driven by
the slice's own output register through the flop's output inverter, its
``fill_ready`` reaches only the four endpoints of its own stage, and its
``install_*`` outputs reach only the registers and clock gates of slice
``s`` in the table (commit ``80eb806``).

11. Size
========

A generic Yosys synthesis to the ASAP7 LVT cells at the SS corner, with ABC's
default mapping for a 1,000 ps target, the slices and the clock gates as
black boxes and before scan insertion and buffering, gives the estimate
below for the RTL of commit ``954feb8``. Each unit is synthesized alone and
the whole spine in one piece, so the units add up to slightly more than the
whole. Cells are standard cells, clock gates not included.

.. table:: Spine size estimate

   ====================  =====  =====
   Unit                  Cells  Flops
   ====================  =====  =====
   Request split         3026   966
   Response lanes (4)    2992   1180
   Fetch merge           474    186
   Fill route            2047   690
   Install merge         1664   531
   End of install        161    124
   Register file         4848   988
   Reset                 6      5
   Whole spine           15411  4670
   ====================  =====  =====

The register file's 28 counters are the largest part. The reset unit shows a
single slice reset register because synthesis merged the four equal ones.
The same synthesis of the spine before its slice ports were registered gave
13,924 cells and 3,984 flops, so the boundary registers of sections 3 to 6
cost about 1,500 cells and 686 flops. The flow's own synthesis
(``make synth LEVEL=cauca_mshr``, ABC's delay script, port buffers, and the
four slice reset registers kept apart) gives 18,305 cells, of which 4,673
flops and 69 clock gates. With the fill boundary stages and install landing
registers of every slice (commit ``80eb806``) it gives 20,200 cells, of which
5,945 flops and 78 clock gates.
