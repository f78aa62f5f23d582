==============================
Cauca-MSHR spine
==============================

The spine is the top level's own logic in ``cauca_mshr``. It lies in the
column between the two pairs of slices and connects the north, south and east
ports to the four slices ``u_slice0`` to ``u_slice3``. Lane ``k`` and slice
``k`` serve the requests whose bits ``[13:12]`` equal ``k``. Every top-level
input enters a flop without logic in front of it, and every top-level output
leaves a flop. Each slice registers its own ports, so a path between the
spine and a slice runs from one flop to one flop.

1. Units
========

The spine consists of the units listed below, one module each in
``rtl/spine``.

.. table:: Spine units

   ==============  =======================  ================================================  =================================
   Unit            Module                   Function                                          Storage
   ==============  =======================  ================================================  =================================
   Request split   ``cauca_request_split``  input skid, one two-entry queue per slice         2 + 8 request registers with flags
   Response lanes  ``cauca_response_lane``  one per lane, skid buffer to the north edge       2 beat registers per lane
   Fetch merge     ``cauca_fetch_merge``    round-robin merge to the fetch port               2 fetch registers
   Fill route      ``cauca_fill_route``     fill skid, page routing from the fill-route FIFO  2 + 1 beat registers, 64 x 2 bits
   Install merge   ``cauca_install_merge``  one whole page at a time to the east port         2 beat registers
   End of install  ``cauca_install_done``   install windows and ``install_done`` pulses       4 install pages of 28 bits
   Register file   ``cauca_register_file``  register port, window, status, event counters     28 counters of 32 bits
   Reset           ``cauca_reset_control``  synchronizer, slice reset registers, run flag     5 flops
   ==============  =======================  ================================================  =================================

2. Pipeline and latency
=======================

The latencies below count rising edges from a transfer at the first port to
the earliest transfer at the second, with no back-pressure. Every link
carries one transfer a cycle when the far side keeps its ready high, so each
response lane sustains one beat a cycle and the four lanes 64 bytes a cycle.

.. table:: Spine latency

   ======================================================  ======
   From, to                                                Cycles
   ======================================================  ======
   ``req`` accepted, slice ``req`` accepted                2
   slice ``rsp`` beat accepted, top ``rsp`` beat accepted  1
   slice ``fetch`` accepted, top ``fetch`` accepted        1
   top ``fill`` beat accepted, slice ``fill`` accepted     2
   slice ``install`` beat accepted, top ``install``        1
   top ``install`` last beat, slice samples install_done   2
   ``reg_req`` first sampled high, ``reg_ack`` sampled     2
   ======================================================  ======

The install figure holds when no request for the installed page that was
accepted before the last beat is still in the spine. Otherwise the slice
samples ``install_done`` one cycle after it takes the last of those requests.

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

Each slice queue holds two requests and presents the older one to its slice.
The request valid and a one-hot select over the two queue entries and the two
skid entries are registered, so the slice sees a flop and a four-input
multiplexer. They are computed one cycle ahead from the state that follows
the cycle's transfers. A queue that gives one request to its slice and takes
one from the skid in the same cycle keeps the full rate of one request a
cycle. Outside the install window of section 6.2 the select only ever points
at the queue head.

4. Response lanes
=================

Each lane has an output register that drives the north pins and a skid
register behind it. The ready toward the slice is high while the skid register
is empty, so the slice sees a registered ready. The output register loads in
every cycle in which it is empty or its beat is taken, first from the skid
register and otherwise from the slice. A beat is taken into the skid register
only when the output register is full and not drained, so a lane that is
always ready passes one beat a cycle with the skid register unused.
``rsp_err`` and ``rsp_last`` are reset with ``rsp_valid``, so no lane output
that qualifies a beat is unknown after reset. The fetch and install output
stages are built the same way.

5. Fetch merge and fill route
=============================

5.1 Fetch merge
---------------

The merge grants one slice with a valid fetch in each cycle, starting after
the slice last granted. The fetch goes to a two-register output stage that
drives the south pins, together with the number of its slice. When the fetch
port accepts a fetch, that slice number is written into the fill-route FIFO
one cycle later.

5.2 Fill route
--------------

The fill-route FIFO holds ``4 x MISS_ENTRIES`` slice numbers (64 at 16
entries) in flops. A slice has at most ``MISS_ENTRIES`` pages fetched and not
yet filled, so the FIFO cannot overflow and has no full flag.

Fill beats are written from the port into a two-entry skid with a registered
``fill_ready``. A route register between the skid and the slices is placed in
the middle of the spine column. It takes a beat when the FIFO is not empty and
the register is empty or its beat was accepted by its slice, and it records
the slice at the FIFO head with the beat. Data and ``fill_err`` are shared by
the four slices and ``fill_valid`` goes to the recorded slice only. After the
256th beat of a page the FIFO is popped. Beats are never reordered, and a
slice that holds ``fill_ready`` low stops the fill link for every slice.

6. Install merge and end of install
===================================

6.1 Install merge
-----------------

The merge gives the east port to one slice for a whole page. A slice with
``install_valid`` high is chosen round-robin, and the spine then counts its
beats. After the 256th beat the other slices are offered the port first, in
the same cycle, so a page from another slice follows without a gap. Each
slice's ``install_poison`` is carried with its beats and reset with
``install_valid``. The output stage also carries the slice number and a
last-beat flag, which mark the acceptance of a page's last beat at the east
port.

6.2 Install window
------------------

The install window of slice ``k`` opens in the cycle after the merge takes
the slice's last install beat and closes after the cycle of its
``install_done`` pulse. The page of each install is registered from its first
beat, so it is stable long before the window opens. Each request entry of the
skid and of the queues carries the flags listed below.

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
no eligible entry that matches, or is not yet checked, remains after the
cycle's transfer. A request accepted at ``req`` after the last beat reaches
the slice only after its ``install_done`` and is a new miss there.

The request offered in the cycle in which the window opens was picked by the
rule outside the window and is withdrawn for that cycle. This is the only
case in which the spine takes back a request that it has offered to a slice.
A request offered in the window stays offered until the slice takes it,
because the pick waits for every older entry that is not yet checked.

The page compare of every entry is registered, and each skid entry reaches
the install page of its slice through a four-way multiplexer ahead of the
compare. The pick therefore depends only on flops and on the slices'
registered ``req_ready``.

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

   ====  =====================================================================
   Edge  Event
   ====  =====================================================================
   0     first synchronizer stage samples ``rst_n`` high
   1     synchronized reset released
   2     spine control registers leave reset
   3     ``rst_n`` of every slice driven high
   4     slices sample ``rst_n`` high, run flag set, spine readies toward the slices may rise
   5     ``req_ready`` and ``fill_ready`` set, ``reg_req`` sampled high here starts an access
   6     first transfer at ``req`` and ``fill``
   ====  =====================================================================

The unit therefore takes a transfer six cycles after ``rst_n`` is sampled
high. Assertion takes three cycles to reach the spine registers and four to
reach the slices, well within the eight-cycle minimum of ``rst_n``. The four
slice reset registers are equal, so synthesis must be kept from merging them.

9. Clock gating and scan
========================

Every clock gate is the wrapper ``cauca_clock_gate`` with its test enable on
``scan_en``. The gated groups are listed below.

.. table:: Clock gates

   ========================  =====  ==========================================
   Group                     Gates  Enable
   ========================  =====  ==========================================
   Request skid entries      2      write of that entry
   Request queue entries     8      write of that entry
   Response lane registers   8      output load, skid load
   Fetch stage registers     2      output load, skid load
   Fill skid and route       3      write of that entry, route load
   Install stage registers   2      output load, skid load
   Install pages             4      first beat of a page from that slice
   Register port capture     1      ``reg_req``
   Read data                 1      start of an access
   Event counters            28     event of that counter, or reset
   ========================  =====  ==========================================

The output-load enables include the port's ready, so the clock gates of the
output stages time against the port budgets. Chains 0 to 7 of ``scan_in`` and
``scan_out`` belong to the spine and are stitched by the flow, so their
outputs are tied low in RTL. Chains ``8 + 8s`` to ``15 + 8s`` connect straight
to slice ``s``.

10. Size
========

A generic Yosys synthesis to the ASAP7 LVT cells at the SS corner, with ABC's
default mapping for a 1,000 ps target, the slices and the clock gates as
black boxes and before scan insertion and buffering, gives the estimate
below. Each unit is synthesized alone and the whole spine in one piece, so
the units add up to slightly more than the whole.

.. table:: Spine size estimate

   ====================  =====  =====
   Unit                  Cells  Flops
   ====================  =====  =====
   Request split         2947   710
   Response lanes (4)    2988   1176
   Fetch merge           325    79
   Fill route            1595   550
   Install merge         1277   352
   End of install        165    124
   Register file         4874   988
   Reset                 6      5
   Whole spine           14064  3984
   ====================  =====  =====

The register file's 28 counters are the largest part. The reset unit shows a
single slice reset register because synthesis merged the four equal ones.
