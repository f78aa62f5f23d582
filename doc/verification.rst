==============================
Cauca-MSHR verification
==============================

The slice ``cauca_slice`` and the top level ``cauca_mshr`` are each verified
by a self-checking testbench written from the Cauca-MSHR interface
specification. Both benches feed every transfer seen at the design's ports
into one transaction-level reference model, which judges every response line,
fetch and install beat. A short four-state simulation of the top checks
that no control output is unknown after reset.

1. Reference model
==================

1.1 Structure
-------------

The model (package ``cauca_ref_pkg``) holds one object per slice. It does not
copy the microarchitecture. It tracks each fetch of a page as an epoch, from
the miss to the release of section 6 of the interface specification, and
decides for every request which epochs may answer it. The bench calls the
model in each cycle, in a fixed order: end of install, install beat, fill
beat, fetch, request, response beat, events. A request accepted in a cycle
therefore sees the releases and line completions of that same cycle.

1.2 Data
--------

Fill data is a function of page, line, beat and fetch number. The fetch
number counts every fetch of the run and is never reset. Each beat carries
the low 16 bits of its fetch number in bits ``[127:112]``, followed by the
page, line and beat and 76 bits of a hash of all four. A response beat
therefore names the fetch that it was read from, and every response and
install beat is compared bit for bit.

1.3 Outcome of a request
------------------------

A good request accepted while its page is held is answered by that epoch.
One accepted while the page is not held joins a pending epoch, which becomes
the next fetch of that page. The model allows both outcomes only where the
specification does, as listed below.

.. table:: Outcomes left open by the specification

   ==================================================  ===========================================
   Case                                                Accepted outcomes
   ==================================================  ===========================================
   request accepted in the cycle of ``install_done``   the held page, or a new miss
   (slice), or of the last install beat (top)
   request to an aborted page accepted before its      error line, or a new miss, unless the
   256th beat and not yet counted by a class event     slice counted it as a miss or merge
   read of a line valid before the abort, answered     data or error line
   after the abort
   request accepted two or more cycles after the       error line only
   errored beat
   ==================================================  ===========================================

A data answer must come from an allowed epoch, its line must have been valid
before its first beat, and a line that was not valid before the abort never
returns data. An error answer must come after the abort, and never for a read
that the slice counted as staged before the abort.

1.4 Checks on every run
-----------------------

The following rules are checked on every transfer of every run.

.. table:: Checks made by the model and the benches

   =====================================  =================================================================
   Item                                   Rule
   =====================================  =================================================================
   Response line                          four beats in order, tag on each, ``rsp_last`` on beat 3 only,
                                          ``rsp_err`` equal on all beats, zero data with it
   Response data                          every beat equal to the fill beat of the answering fetch
   Answers                                exactly one line per accepted request, none for unknown tags
   Bad request                            error line, no fetch, no class event
   Fetch                                  only for a page with a pending epoch, never while it is held,
                                          ``first_line`` equal to the line of the miss
   Miss table                             at most ``MISS_ENTRIES`` pages held at a fetch
   Page slots                             at most ``PAGE_SLOTS`` pages staged at a page's first fill beat
                                          (slice bench only)
   Install                                a page held and filled without error, 256 beats in line and
                                          beat order, ``install_addr`` and data exact, ``install_poison`` 0,
                                          one page at a time, never an aborted page
   Staged-line reads                      answered in acceptance order
   Waiters                                one page in fill order of its lines, one line in acceptance
                                          order (slice bench only)
   Link protocol                          valid and data held until the transfer on every output link
   Reset                                  every valid and ready low while reset is applied
   Events                                 counts equal to the model at every quiet point
   Watchdog                               no transfer on any link for 5,000 cycles, or a run past
                                          400,000 cycles, fails the run
   =====================================  =================================================================

The slice bench pairs the slice's ``evt_miss``, ``evt_merge`` and
``evt_staged`` pulses with its good requests in acceptance order, which
gives the class that the ordering checks use. The pairing stops at a page
abort, because the specification does not say whether a request to an
aborted page counts in a class, and starts again at the next quiet point. At
the top level a read is taken as staged when its line was valid ten cycles
before the request was accepted, and waiter order is not checked.

2. Slice testbench
==================

2.1 Environment
---------------

``cauca_slice_tb`` places the slice once, as ``dut``, and plays every
neighbour. As the spine it drives ``cfg_window`` and pulses ``install_done``
one cycle after it accepts the last beat of a page. As the flash controller
it accepts fetches, returns each page's 256 beats in fetch order after a
chosen latency, with optional gaps and ``fill_err`` on a chosen beat, and
drops its state with the reset. As the DRAM cache controller it sinks
installs with back-pressure. As the host it sends requests with unique tags
and accepts responses with back-pressure. Each run is selected by
``+test=NAME``, and ``+seed=N`` reseeds the random choices.

2.2 Runs
--------

The runs of the slice bench are listed below.

.. table:: Slice runs

   ================  ============================================================  ==================
   Run               Stimulus and checks                                           Covers
   ================  ============================================================  ==================
   ``workload``      four pages staged, then 800 staged-line reads back to back;   throughput (4.4)
                     prints ``response_gbps``
   ``latency``       staged-line reads with nothing else in flight; three          latency (4.4)
                     waiters of one page; prints ``staged_read_cycles`` and
                     ``fill_to_waiter_cycles``, fails above 6
   ``stress``        2,800 random requests over a changing pool of pages, 3% bad,  every link held
                     random back-pressure on ``rsp_ready``, ``fetch_ready`` and     back
                     ``install_ready``, random gaps on requests and fills
   ``stress``        as above with ``+errors``: 15% of pages carry a fill error    page abort among
   ``+errors``                                                                     traffic
   ``table_full``    22 misses with the flash held: exactly ``MISS_ENTRIES``       3.2, table full
                     fetches, ``req_ready`` low, then recovery
   ``waiters_full``  71 reads of one page, then 80 over two pages, with the        3.2, pool empty
                     flash held: ``req_ready`` low, at most 68 accepted
   ``slots_busy``    four pages staged with ``install_ready`` low, a fifth page    5.2, all slots
                     waits at ``fill_ready`` for 250 cycles while staged reads     busy
                     go on, then recovery
   ``fill_error``    abort at beats 0, 3, 10, 130 and 255; reads of valid and      5.3, 6.4, R5, R7,
                     unstaged lines after the abort; an aborted page holds its     case c
                     entry until its 256th beat; the last waiter's error answer
                     met by a new read at nine offsets, before and after the
                     256th beat; random traffic with 25% errored pages
   ``bad_request``   every window bit and low address bit, alone and together,     3.1
                     no fetch; a window change; bad reads back to back
   ``reset``         reset at fill beat 100, during an install, with responses     8, R6
                     and a fetch held back, and at four random points; a request
                     offered through reset is taken in the first cycle
                     ``req_ready`` is high, at most 12 cycles after reset
   ``review``        reads waiting on the lane across the install of their page;   R1, R2, R3, R4,
                     chains 40, 2, 41 and 0, 40 to 44, 1, and a descending chain   cases a and b
                     of 56 waiters, each first waiter within 6 cycles; a read
                     raced against a line's last beat at eight offsets
                     (same line, line 9 behind line 5, a line without waiter);
                     reads around the end of an install at six offsets
   ``merge_rate``    32 waiters of page P on even lines, then the odd lines        4.4, case d
                     merged into that chain, each followed by three staged reads
                     of a staged page Q
   ================  ============================================================  ==================

2.3 Figures and bounds
----------------------

Throughput is computed per lane as the bytes delivered over the window from
its first to its last response beat, at the period given by ``+period_ns``.
The slice goal is 16 GB/s. A latency is the number of rising edges from the
first transfer to the second, as in section 4.4 of the interface
specification.

The ``merge_rate`` run offers one merge and three staged reads in turn,
back to back. The slice must accept at least one request every four cycles
over the window from the first to the last acceptance. At that rate three
staged lines, twelve beats, leave in every sixteen cycles, so the lane must
carry at least 0.75 beats a cycle. Up to about twelve cycles at the ends of
the window are not filled by the pattern, so the lane bound is set at 0.70
beats a cycle.

3. Top testbench
================

3.1 Environment
---------------

``cauca_mshr_tb`` places the top once and holds one model per slice. Requests
go to the slice of address bits ``[13:12]``, lane ``k`` is checked against
slice ``k``, each fill beat is credited to the slice whose page heads the
flash queue, and a page stops matching with its last install beat. The
register port is driven as in section 7.1 of the interface specification.
``reg_ack`` must come at most four cycles after ``reg_req`` rose, for one
cycle, with zero read data on a write. At every quiet point the event
counters and ``STATUS`` are read back and compared with the model.

The random runs keep each slice below its limits on the host side: at most
40 outstanding requests and ten held pages a slice. This keeps them clear of
the case that ``table_full`` covers.

3.2 Runs
--------

The runs of the top bench are listed below.

.. table:: Top runs

   ================  ============================================================  ==================
   Run               Stimulus and checks                                           Covers
   ================  ============================================================  ==================
   ``workload``      two pages staged in each slice, then 2,400 staged-line        throughput (4.4)
                     reads in slice order, one a cycle; prints ``response_gbps``
                     as the sum of the four lanes
   ``registers``     reset values, ``ID``, ``WINDOW``, writes to read-only and     7
                     unlisted addresses, event counters, ``STATUS`` set by aborts
                     and cleared by writing ones, accesses under traffic
   ``slots_wait``    four pages of slice 1 staged, a fifth waits for a slot and    5.2
                     a page of slice 3 behind it must not fill, staged reads go
                     on; then random traffic with installs trickling out
   ``table_full``    24 misses to one slice with installs flowing, for each        3.2, 6.2
                     slice; then 80 reads that empty one slice's waiter pool
   ``reset``         reset at fill beat 100, during an install with ``reg_req``    8, R6, R8
                     held through its end, and at three random points; a request
                     taken in the first cycle ``req_ready`` is high, within 12
                     cycles, and a register access right after
   ``install_end``   requests to a page queued in the spine while its last         6.2, case b
                     install beat is taken, at eight offsets over all slices;
                     random installs racing reads of the same pages
   ``backpressure``  1,200 random requests with every link held back at random     every link
   ``random``        random requests with bad ones and 10% errored pages, window   mixed
                     changes and ``STATUS`` clears between phases
   ================  ============================================================  ==================

4. Four-state check
===================

``scripts/xcheck.sh`` simulates the top with Icarus Verilog in four states.
Where Icarus cannot read the RTL, the script has Yosys write it as plain
Verilog first (``XCHECK_CONVERT=1`` selects that path). The testbench
``cauca_xcheck_tb`` resets the unit, writes ``WINDOW``, sends misses to every
slice and a bad request, answers each fetch with a page, and reads staged
lines. From the first cycle ``req_ready`` is high, every ``*_valid``,
``*_ready``, ``rsp_last``, ``rsp_err``, ``reg_ack`` and ``install_poison``
output must be 0 or 1. The script exits non-zero otherwise. With
``+force_x`` the testbench forces ``rsp_valid[2]`` to X for two cycles, and
the script must then fail.

5. Running
==========

``signoff run`` builds each bench with Verilator and runs one entry per line
of the table below. The models of the macros come from ``rtl/models`` and the
clock-gate cell from the kit's Liberty. For a run by hand, the cell is
modelled by ``tb/cauca_icg_model.sv``.

.. table:: Bench runs

   ==========  ===================================================================
   Bench       Plusargs
   ==========  ===================================================================
   slice       ``+test=workload``, ``+test=latency``, ``+test=stress +seed=1``,
               ``+test=stress +seed=2 +errors``, ``+test=table_full``,
               ``+test=waiters_full``, ``+test=slots_busy``, ``+test=fill_error``,
               ``+test=bad_request``, ``+test=reset``, ``+test=review``,
               ``+test=merge_rate``
   top         ``+test=workload``, ``+test=registers``, ``+test=slots_wait``,
               ``+test=table_full``, ``+test=reset``, ``+test=install_end``,
               ``+test=backpressure +seed=1``, ``+test=random +seed=1``
   ==========  ===================================================================

6. Not covered
==============

The benches do not cover scan shift, the late change (poisoned lines and
``install_poison`` set), the wrap of the 32-bit event counters, or ``rsp_err``
and ``install_poison`` carried through the spine with a value of 1 from a
slice. Waiter order is checked at the slice only. Latency at the top level is
not measured, since the targets are stated at the slice boundary.
