// =============================================================================
// cauca_slice_tb.sv : self-checking testbench of one slice
// =============================================================================
`timescale 1ns / 1ps

module cauca_slice_tb;
  import cauca_pkg::*;
  import cauca_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset and design
  // ---------------------------------------------------------------------------
  real                          period_ns;
  logic                         clk;
  logic                         rst_n;

  logic                         req_valid;
  logic                         req_ready;
  logic [REQUEST_BITS-1:0]      req_data;
  logic                         rsp_valid;
  logic                         rsp_ready;
  logic [BEAT_BITS-1:0]         rsp_data;
  logic                         rsp_err;
  logic [TAG_BITS-1:0]          rsp_tag;
  logic                         rsp_last;
  logic                         fetch_valid;
  logic                         fetch_ready;
  logic [FETCH_BITS-1:0]        fetch_data;
  logic                         fill_valid;
  logic                         fill_ready;
  logic [BEAT_BITS-1:0]         fill_data;
  logic                         fill_err;
  logic                         install_valid;
  logic                         install_ready;
  logic [BEAT_BITS-1:0]         install_data;
  logic                         install_poison;
  logic [INSTALL_ADDR_BITS-1:0] install_addr;
  logic                         install_done;
  logic [WINDOW_BITS-1:0]       cfg_window;
  logic                         evt_request;
  logic                         evt_miss;
  logic                         evt_merge;
  logic                         evt_staged;
  logic                         evt_error;
  logic                         evt_install;
  logic                         evt_abort;
  logic                         scan_en;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  cauca_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_err        (rsp_err),
    .rsp_tag        (rsp_tag),
    .rsp_last       (rsp_last),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_data     (fetch_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_err       (fill_err),
    .install_valid  (install_valid),
    .install_ready  (install_ready),
    .install_data   (install_data),
    .install_poison (install_poison),
    .install_addr   (install_addr),
    .install_done   (install_done),
    .cfg_window     (cfg_window),
    .evt_request    (evt_request),
    .evt_miss       (evt_miss),
    .evt_merge      (evt_merge),
    .evt_staged     (evt_staged),
    .evt_error      (evt_error),
    .evt_install    (evt_install),
    .evt_abort      (evt_abort),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Bench state and knobs
  // ---------------------------------------------------------------------------
  typedef struct {
    int unsigned page;
    int          first_line;
    int unsigned fetch;
    longint      ready_cycle;
    int          error_beat;
  } flash_page_t;

  // A request waiting in the spine, with the first cycle in which the top's
  // req could have accepted it
  typedef struct {
    logic [63:0] word;
    longint      queued;
  } host_entry_t;

  ref_slice     model;
  string        test;
  string        tests [$];
  longint       cycle;
  longint       cycle_limit;
  longint       last_progress;

  // Host
  host_entry_t  host_queue [$];
  host_entry_t  presented;
  bit           offering;
  bit           request_hold;
  int unsigned  next_tag;
  int           request_gap_pct;
  int           response_ready_pct;
  bit           present_in_reset;
  ref_request   accepted [int unsigned];
  ref_request   compare_queue [$];
  longint       request_stall_cycles;

  // Flash controller
  flash_page_t  flash_queue [$];
  int           flash_beat;
  bit           flash_hold;
  int           fill_credit;
  int           fill_gap_pct;
  int           fetch_ready_pct;
  int           flash_latency_min;
  int           flash_latency_max;
  int           fill_error_pct;
  int           fill_error_at [int unsigned];
  longint       fill_stall_cycles;
  int           fetch_count;

  // DRAM cache controller and install_done
  int           install_ready_pct;
  int           install_credit;
  int           install_pages;
  int           install_done_delay;
  bit           install_done_hold;
  bit           done_with_last;
  bit           done_pending;
  int           done_wait;
  bit           window_open;
  int unsigned  window_page;
  longint       window_cycle;

  // Cycles of the lane, fill and install transfers while logging is on
  bit           logging;
  longint       lane_log [$];
  longint       fill_log [$];
  longint       install_log [$];

  // Pin checks
  bit           rst_seen;
  bit           rsp_pending;
  logic [BEAT_BITS+TAG_BITS+1:0] rsp_held;
  bit           fetch_pending;
  logic [FETCH_BITS-1:0] fetch_held;
  bit           install_pending;
  logic [BEAT_BITS+INSTALL_ADDR_BITS:0] install_held;
  longint       reset_release_cycle;
  int           ready_rise_cycles;

  function automatic bit chance(int pct);
    return ($urandom % 100) < pct;
  endfunction

  // In a slice's install window the spine passes only the reads of the
  // installing page that reached the top by the cycle of its last beat
  function automatic bit window_read(host_entry_t entry);
    return entry.word[39:12] == window_page && entry.queued <= window_cycle;
  endfunction

  function automatic int window_reads_left();
    int count;
    count = 0;
    if (window_open)
      foreach (host_queue[i])
        if (window_read(host_queue[i]))
          count++;
    return count;
  endfunction

  function automatic int next_request();
    if (!window_open)
      return host_queue.size() != 0 ? 0 : -1;
    foreach (host_queue[i])
      if (window_read(host_queue[i]))
        return i;
    return -1;
  endfunction

  function automatic void remove_request(logic [63:0] word);
    foreach (host_queue[i])
      if (host_queue[i].word == word) begin
        host_queue.delete(i);
        return;
      end
  endfunction

  // ---------------------------------------------------------------------------
  // Request buffer and req_ready
  // ---------------------------------------------------------------------------
  // The slice compares its requests in acceptance order, and each compare of
  // a good request is followed one cycle later by exactly one class event.
  // The bench therefore knows the buffer exactly while no bad request and no
  // request to an aborted page waits in it.
  function automatic void check_request_ready(bit accepted_now);
    int  classes;
    int  buffered;
    bit  exact;
    bit  in_window;

    classes = int'(evt_miss) + int'(evt_merge) + int'(evt_staged);
    repeat (classes) begin
      while (compare_queue.size() != 0 && compare_queue[0].bad)
        void'(compare_queue.pop_front());
      if (compare_queue.size() != 0)
        void'(compare_queue.pop_front());
    end

    // An answered request has been compared, and so has every one before it
    for (int i = compare_queue.size() - 1; i >= 0; i--)
      if (compare_queue[i].answered) begin
        repeat (i + 1)
          void'(compare_queue.pop_front());
        break;
      end

    buffered = compare_queue.size() - int'(accepted_now);
    exact    = model.pairing;
    for (int i = 0; i < buffered; i++)
      if (compare_queue[i].bad)
        exact = 0;

    // Install window: only a full buffer lowers req_ready
    in_window = window_open && window_cycle < cycle;
    if (in_window && exact && req_ready != (buffered < 2))
      fail($sformatf("req_ready is %0b in the install window with %0d requests in the slice's buffer", req_ready, buffered));

    // Outside it, an entry and a waiter must be free for the next request
    if (!in_window && req_ready && model.unfilled_count() >= MISS_ENTRIES)
      fail($sformatf("req_ready high with %0d pages waiting for their fill", model.unfilled_count()));
    if (!in_window && req_ready && model.waiter_count() >= WAITERS)
      fail($sformatf("req_ready high with %0d waiters in use", model.waiter_count()));
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle: transfers, model, drivers
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin : bench_cycle
    bit transfer;
    bit last;
    flash_page_t head;

    cycle = cycle + 1;
    now   = cycle;

    // Outputs while the slice is in reset
    if (!rst_seen) begin
      if (req_ready || rsp_valid || fetch_valid || fill_ready || install_valid)
        fail($sformatf("a valid or ready is high with rst_n sampled low (req_ready %0b rsp_valid %0b fetch_valid %0b fill_ready %0b install_valid %0b)",
                       req_ready, rsp_valid, fetch_valid, fill_ready, install_valid));
    end
    rst_seen = rst_n;

    if (!rst_n) begin
      // Reset of the slice: the bench and its neighbours drop everything
      model.clear();
      flash_queue.delete();
      flash_beat      = 0;
      rsp_pending     = 0;
      fetch_pending   = 0;
      install_pending = 0;
      compare_queue.delete();
      req_valid     <= present_in_reset && host_queue.size() != 0;
      req_data      <= host_queue.size() != 0 ? host_queue[0].word : '0;
      presented      = host_queue.size() != 0 ? host_queue[0] : presented;
      rsp_ready     <= 1'b0;
      fetch_ready   <= 1'b0;
      fill_valid    <= 1'b0;
      fill_err      <= 1'b0;
      install_ready <= 1'b0;
      install_done  <= 1'b0;
      done_pending        = 0;
      window_open         = 0;
      reset_release_cycle = -1;
      last_progress = cycle;
    end else begin
      if (reset_release_cycle < 0)
        reset_release_cycle = cycle;
      if (ready_rise_cycles < 0 && req_ready)
        ready_rise_cycles = int'(cycle - reset_release_cycle);

      // Valid and data hold until the transfer
      if (rsp_pending && (!rsp_valid || {rsp_data, rsp_tag, rsp_err, rsp_last} !== rsp_held))
        fail("response changed or withdrawn before its transfer");
      if (fetch_pending && (!fetch_valid || fetch_data !== fetch_held))
        fail("fetch changed or withdrawn before its transfer");
      if (install_pending && (!install_valid || {install_data, install_addr, install_poison} !== install_held))
        fail("install beat changed or withdrawn before its transfer");
      rsp_pending     = rsp_valid && !rsp_ready;
      rsp_held        = {rsp_data, rsp_tag, rsp_err, rsp_last};
      fetch_pending   = fetch_valid && !fetch_ready;
      fetch_held      = fetch_data;
      install_pending = install_valid && !install_ready;
      install_held    = {install_data, install_addr, install_poison};

      // End of install
      if (install_done)
        model.install_done();
      last = 0;
      if (install_valid && install_ready) begin
        last = model.install(install_data, install_poison, install_addr);
        if (last) begin
          install_pages++;
          done_pending = 1;
          done_wait    = install_done_delay - 1;
          window_open  = 1;
          window_page  = install_addr[35:8];
          window_cycle = cycle;
        end
        if (install_credit > 0)
          install_credit--;
        if (logging)
          install_log.push_back(cycle);
        last_progress = cycle;
      end

      // Fill beat
      if (fill_valid && fill_ready) begin
        model.fill(fill_err);
        if (logging)
          fill_log.push_back(cycle);
        flash_beat++;
        if (flash_beat == BEATS_PER_PAGE) begin
          void'(flash_queue.pop_front());
          flash_beat = 0;
        end
        last_progress = cycle;
      end
      if (fill_valid && !fill_ready)
        fill_stall_cycles++;

      // Fetch
      if (fetch_valid && fetch_ready) begin
        flash_page_t entry;
        entry.page        = fetch_data[33:6];
        entry.first_line  = fetch_data[5:0];
        entry.fetch       = model.fetch(fetch_data);
        entry.ready_cycle = cycle + flash_latency_min + ($urandom % (flash_latency_max - flash_latency_min + 1));
        entry.error_beat  = -1;
        if (fill_error_at.exists(entry.page)) begin
          entry.error_beat = fill_error_at[entry.page];
          fill_error_at.delete(entry.page);
        end else if (chance(fill_error_pct)) begin
          entry.error_beat = $urandom % BEATS_PER_PAGE;
        end
        flash_queue.push_back(entry);
        fetch_count++;
        last_progress = cycle;
      end

      // Request
      if (req_valid && req_ready) begin
        ref_request request;
        request = model.request(req_data);
        request.in_window = window_open && window_cycle < cycle;
        accepted[request.tag] = request;
        compare_queue.push_back(request);
        remove_request(req_data);
        last_progress = cycle;
      end
      if (req_valid && !req_ready)
        request_stall_cycles++;

      // Response beat
      if (rsp_valid && rsp_ready) begin
        model.response(rsp_data, rsp_err, rsp_tag, rsp_last);
        if (logging)
          lane_log.push_back(cycle);
        last_progress = cycle;
      end

      // Events
      model.events({evt_abort, evt_install, evt_error, evt_staged, evt_merge, evt_miss, evt_request});
      check_request_ready(req_valid && req_ready);
      if (install_done)
        window_open = 0;

      // Spine toward the slice. A request offered when the window opens is
      // withdrawn, because the slice takes every request in its window.
      offering = req_valid && !req_ready;
      if (!req_valid || req_ready || (window_open && !window_read(presented))) begin
        int index;
        index = next_request();
        offering = index >= 0 && !request_hold && !chance(request_gap_pct);
        if (offering) begin
          presented  = host_queue[index];
          req_valid <= 1'b1;
          req_data  <= presented.word;
        end else begin
          req_valid <= 1'b0;
        end
      end
      rsp_ready <= chance(response_ready_pct);

      // Flash driver
      fetch_ready <= chance(fetch_ready_pct);
      if (!fill_valid || fill_ready) begin
        fill_valid <= 1'b0;
        fill_err   <= 1'b0;
        if (flash_queue.size() != 0) begin
          head = flash_queue[0];
          if (head.ready_cycle <= cycle && !(flash_hold && flash_beat == 0) && fill_credit != 0 && !chance(fill_gap_pct)) begin
            fill_valid <= 1'b1;
            fill_data  <= fill_beat(head.page, (head.first_line + flash_beat / 4) % 64, flash_beat % 4, head.fetch);
            fill_err   <= flash_beat == head.error_beat;
            if (fill_credit > 0)
              fill_credit--;
          end
        end
      end

      // DRAM cache controller, and the spine's install_done
      install_ready <= chance(install_ready_pct) && install_credit != 0;
      install_done  <= 1'b0;
      if (done_pending && !install_done_hold) begin
        if (window_reads_left() > 1 || (window_reads_left() == 1 && !done_with_last)) begin
          done_wait = install_done_delay - 1;
        end else if (window_reads_left() == 1) begin
          // Same cycle as the last read of the window, when it is offered now
          if (offering && window_read(presented)) begin
            install_done <= 1'b1;
            done_pending  = 0;
          end
        end else if (done_wait <= 0) begin
          install_done <= 1'b1;
          done_pending  = 0;
        end else begin
          done_wait--;
        end
      end
    end

    // Watchdog
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s ran past %0d cycles", test, cycle_limit));
      finish_run();
    end
    if (cycle - last_progress > 5000) begin
      fail($sformatf("watchdog: no transfer on any link for 5000 cycles, %0d requests outstanding", model.outstanding.num()));
      model.show_outstanding();
      finish_run();
    end
    if (error_count >= error_limit)
      finish_run();
  end

  // ---------------------------------------------------------------------------
  // Sequencer tasks, all acting between clock edges
  // ---------------------------------------------------------------------------
  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic int unsigned send_word(logic [47:0] address, bit front = 0);
    int unsigned tag;
    tag = next_tag;
    next_tag = (next_tag + 1) % 65536;
    if (front)
      host_queue.push_front('{request_word(tag, address), cycle + 1});
    else
      host_queue.push_back('{request_word(tag, address), cycle + 1});
    return tag;
  endfunction

  function automatic int unsigned send(int unsigned page, int line);
    return send_word(line_address(cfg_window, page, line));
  endfunction

  task automatic set_window(logic [7:0] window);
    cfg_window   = window;
    model.window = window;
  endtask

  task automatic wait_sent();
    while (host_queue.size() != 0 || req_valid)
      tick();
  endtask

  // Requests offered while the flash is held; fails if the slice stops
  // taking them for a while, so that the flash can be let go
  task automatic wait_sent_while_held(string what, output bit sent);
    longint stalled;
    stalled = 0;
    while ((host_queue.size() != 0 || req_valid) && stalled < 500) begin
      tick();
      stalled = (req_valid && !req_ready) ? stalled + 1 : 0;
    end
    sent = stalled < 500;
    if (!sent)
      fail($sformatf("%s: slice stopped taking requests with %0d outstanding and %0d pages held",
                     what, model.outstanding.num(), model.held_count()));
  endtask

  task automatic wait_accepted(int unsigned tag);
    while (!accepted.exists(tag))
      tick();
  endtask

  task automatic wait_answered();
    wait_sent();
    while (model.outstanding.num() != 0)
      tick();
  endtask

  task automatic wait_fetches(int count);
    while (fetch_count < count)
      tick();
  endtask

  task automatic wait_beats(ref_epoch epoch, int beats);
    while (epoch.beats < beats)
      tick();
  endtask

  task automatic wait_filled(ref_epoch epoch);
    while (epoch.fill_end < 0)
      tick();
  endtask

  function automatic ref_epoch epoch_of(int unsigned tag);
    ref_request request;
    request = accepted[tag];
    if (request.held != null && request.next == null)
      return request.held;
    return request.next;
  endfunction

  // Nothing in flight, every staged page installed, and the ports idle
  task automatic wait_quiet(bit installs = 1);
    int still;
    still = 0;
    while (still < 16) begin
      tick();
      if (host_queue.size() == 0 && !req_valid && model.outstanding.num() == 0 &&
          flash_queue.size() == 0 && !fill_valid && model.installing == null &&
          (!installs || model.uninstalled() == 0) && !install_done &&
          !rsp_valid && !fetch_valid && !(installs && install_valid))
        still++;
      else
        still = 0;
    end
    model.check_quiet(1);
  endtask

  task automatic reset_slice(int cycles);
    rst_n = 1'b0;
    tick(cycles);
    rst_n = 1'b1;
  endtask

  task automatic default_knobs();
    request_gap_pct    = 0;
    response_ready_pct = 100;
    fetch_ready_pct    = 100;
    install_ready_pct  = 100;
    install_credit     = -1;
    install_done_delay = 1;
    install_done_hold  = 0;
    done_with_last     = 0;
    request_hold       = 0;
    fill_gap_pct       = 0;
    flash_latency_min  = 4;
    flash_latency_max  = 4;
    fill_error_pct     = 0;
    flash_hold         = 0;
    fill_credit        = -1;
    present_in_reset   = 0;
  endtask

  int unsigned page_counter;

  function automatic int unsigned new_page();
    page_counter = page_counter + 32'h0001_3579;
    return page_counter & 32'h0FFF_FFFF;
  endfunction

  // A page staged with one read of its first line, left uninstalled when
  // install_ready is held low
  ref_epoch staged_epoch;

  task automatic stage_page(int unsigned page, int first_line = 0);
    int unsigned tag;
    tag = send(page, first_line);
    wait_accepted(tag);
    while (epoch_of(tag).fetch < 0)
      tick();
    staged_epoch = epoch_of(tag);
    wait_filled(staged_epoch);
  endtask

  task automatic expect_figure_at_most(string name, int value, int bound);
    $display("FIGURE %s %0d", name, value);
    if (value > bound)
      fail($sformatf("%s is %0d cycles, more than %0d", name, value, bound));
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  // ===========================================================================
  // Workload: staged-line reads while pages fill and install
  // ===========================================================================
  // Two pages are staged with installs held. Eight misses are then fetched
  // with the flash held, each with merges on lines 16, 32 and 48. From
  // cycle 0 the fills run at the link's full rate, every staged page
  // installs, and a staged-line read is offered every fourth cycle. The
  // waiters' lines come on top of the reads, so the lane has lines in hand
  // once the first page has filled. The lane is counted over a window that
  // starts after that page and ends before the last read is offered.
  localparam int WORKLOAD_STAGED = 2;
  localparam int WORKLOAD_MISSES = 8;
  localparam int WORKLOAD_READS  = 576;
  localparam int WORKLOAD_SETTLE = 256;
  localparam int WORKLOAD_WINDOW = 2000;

  function automatic int count_between(longint log [$], longint from, longint to);
    int count;
    count = 0;
    foreach (log[i])
      if (log[i] >= from && log[i] < to)
        count++;
    return count;
  endfunction

  // A staged page whose install has at least 64 beats to go, so that the
  // read is accepted well before the page stops matching
  function automatic int unsigned readable_page(int unsigned pages [$]);
    int unsigned choices [$];
    ref_epoch    epoch;
    foreach (pages[i])
      if (model.held_page.exists(pages[i])) begin
        epoch = model.held_page[pages[i]];
        if (epoch.fill_end >= 0 && epoch.install_beats < BEATS_PER_PAGE - 64)
          choices.push_back(pages[i]);
      end
    if (choices.size() == 0) begin
      fail("workload: no staged page to read");
      return new_page();
    end
    return choices[$urandom % choices.size()];
  endfunction

  task automatic workload_miss(ref int unsigned pages [$], input bit merges);
    int unsigned page;
    page = new_page();
    pages.push_back(page);
    void'(send(page, 0));
    if (merges)
      for (int line = 16; line < 64; line += 16)
        void'(send(page, line));
  endtask

  task automatic test_workload();
    int unsigned pages [$];
    int          fetches_before;
    longint      start;
    longint      window_start;
    longint      window_end;
    int          beats;
    int          fills;
    int          installs;
    real         gbps;

    // Pages staged before the window
    install_ready_pct = 0;
    flash_latency_min = 10;
    flash_latency_max = 10;
    for (int i = 0; i < WORKLOAD_STAGED; i++)
      workload_miss(pages, 0);
    wait_answered();
    while (model.uninstalled() < WORKLOAD_STAGED)
      tick();

    // Misses and merges, their fills held at the first beat
    flash_hold     = 1;
    fetches_before = fetch_count;
    for (int i = 0; i < WORKLOAD_MISSES; i++)
      workload_miss(pages, 1);
    wait_fetches(fetches_before + WORKLOAD_MISSES);
    wait_sent();
    tick(20);

    // Fills, installs and one read every fourth cycle from cycle 0
    lane_log.delete();
    fill_log.delete();
    install_log.delete();
    logging           = 1;
    flash_hold        = 0;
    install_ready_pct = 100;
    start = cycle + 1;
    for (int i = 0; i < WORKLOAD_READS; i++) begin
      void'(send(readable_page(pages), $urandom % 64));
      tick(4);
    end
    logging = 0;

    window_start = start + WORKLOAD_SETTLE;
    window_end   = window_start + WORKLOAD_WINDOW;
    beats    = count_between(lane_log, window_start, window_end);
    fills    = count_between(fill_log, window_start, window_end);
    installs = count_between(install_log, window_start, window_end);
    gbps = (real'(beats) * 16.0) / (real'(WORKLOAD_WINDOW) * period_ns);
    $display("FIGURE response_gbps %0.2f", gbps);
    $display("workload: %0d lane beats, %0d fill beats and %0d install beats in cycles %0d to %0d",
             beats, fills, installs, window_start, window_end - 1);
    if (fills == 0 || installs == 0)
      fail($sformatf("workload: %0d fill beats and %0d install beats in the measured window", fills, installs));

    wait_quiet();
  endtask

  // ===========================================================================
  // Latency at the slice boundary, nothing else in flight
  // ===========================================================================
  task automatic test_latency();
    bit          sent;
    int unsigned page;
    int unsigned tag;
    int unsigned tags [3];
    int          lines [3];
    int          worst;
    int          latency;
    ref_epoch    epoch;

    // Staged-line read, one per bank and a few more
    install_ready_pct = 0;
    page = new_page();
    stage_page(page, 0);
    wait_answered();
    tick(20);
    worst = 0;
    for (int i = 0; i < 8; i++) begin
      tag = send(page, (i * 9 + 1) % 64);
      wait_answered();
      latency = int'(accepted[tag].first_beat_cycle - accepted[tag].accept_cycle);
      if (latency > worst)
        worst = latency;
      tick(12);
    end
    expect_figure_at_most("staged_read_cycles", worst, 6);
    install_ready_pct = 100;
    wait_quiet();

    // Last fill beat of a line to its first waiter
    lines = '{10, 20, 37};
    page  = new_page();
    flash_hold = 1;
    tags[0] = send(page, lines[0]);
    wait_accepted(tags[0]);
    while (epoch_of(tags[0]).fetch < 0)
      tick();
    tags[1] = send(page, lines[1]);
    tags[2] = send(page, lines[2]);
    wait_sent_while_held("latency waiters", sent);
    tick(30);
    flash_hold = 0;
    wait_answered();
    epoch = epoch_of(tags[0]);
    worst = 0;
    for (int i = 0; i < 3; i++) begin
      latency = int'(accepted[tags[i]].first_beat_cycle - epoch.line_valid[lines[i]]);
      if (latency > worst)
        worst = latency;
    end
    expect_figure_at_most("fill_to_waiter_cycles", worst, 6);
    wait_quiet();
    high_entry_waiter();
  endtask

  // A page filling in entry 4 while entry 0 holds a newer page that waits
  // for its fetch: the first waiter must still come within the target. Page
  // 0 fills and is released alone, so that the next miss takes entry 0.
  task automatic high_entry_waiter();
    int unsigned pages [6];
    int unsigned tags [6];
    int          fetches_before;
    int          latency;
    ref_epoch    epoch;

    install_ready_pct = 0;
    flash_hold        = 1;
    fetches_before    = fetch_count;
    for (int i = 0; i < 5; i++) begin
      pages[i] = new_page();
      tags[i]  = send(pages[i], i == 4 ? 12 : 0);
    end
    wait_fetches(fetches_before + 5);
    fill_credit = BEATS_PER_PAGE;
    flash_hold  = 0;
    epoch = epoch_of(tags[0]);
    wait_filled(epoch);

    install_ready_pct = 100;
    while (epoch.release_cycle < 0 || !accepted[tags[0]].answered)
      tick();
    install_ready_pct = 0;
    tick(20);
    pages[5] = new_page();
    tags[5]  = send(pages[5], 0);
    wait_fetches(fetches_before + 6);
    fill_credit = -1;

    epoch = epoch_of(tags[4]);
    while (!accepted[tags[4]].answered)
      tick();
    latency = int'(accepted[tags[4]].first_beat_cycle - epoch.line_valid[12]);
    $display("high entry: first waiter %0d cycles after its line", latency);
    if (latency > 6)
      fail($sformatf("first waiter of a page in a high entry answered %0d cycles after its line", latency));
    install_ready_pct = 100;
    wait_quiet();
  endtask

  // ===========================================================================
  // Random traffic with every link held back at random
  // ===========================================================================
  function automatic logic [47:0] bad_address(int unsigned page, int line);
    logic [47:0] address;
    address = line_address(cfg_window, page, line);
    case ($urandom % 3)
      0:       address[47:40] = address[47:40] ^ (8'h01 << ($urandom % 8));
      1:       address[5:0]   = address[5:0]   | (6'h01 << ($urandom % 6));
      default: address        = address ^ {8'h80, 34'h0, 6'h20};
    endcase
    return address;
  endfunction

  task automatic random_traffic(int requests, int pool_size, int new_page_pct, int bad_pct);
    int unsigned pool [$];
    int unsigned page;
    int          sent;

    for (int i = 0; i < pool_size; i++)
      pool.push_back(new_page());
    sent = 0;
    while (sent < requests) begin
      for (int burst = 1 + $urandom % 24; burst > 0 && sent < requests; burst--) begin
        if (chance(new_page_pct))
          pool[$urandom % pool.size()] = new_page();
        page = pool[$urandom % pool.size()];
        if (chance(bad_pct))
          void'(send_word(bad_address(page, $urandom % 64)));
        else
          void'(send(page, $urandom % 64));
        sent++;
      end
      while (host_queue.size() > 32)
        tick();
      tick($urandom % 48);
    end
  endtask

  task automatic stress_knobs();
    request_gap_pct    = 10 + $urandom % 40;
    response_ready_pct = 40 + $urandom % 50;
    fetch_ready_pct    = 30 + $urandom % 60;
    install_ready_pct  = 30 + $urandom % 60;
    fill_gap_pct       = 5 + $urandom % 40;
    flash_latency_min  = 0;
    flash_latency_max  = 80;
  endtask

  task automatic test_stress();
    for (int phase = 0; phase < 4; phase++) begin
      stress_knobs();
      if ($test$plusargs("errors"))
        fill_error_pct = 15;
      random_traffic(700, 6 + phase * 6, 4, 3);
      wait_quiet();
    end
    $display("stress: %0d fetches, %0d installs, request stalls %0d, fill stalls %0d",
             fetch_count, install_pages, request_stall_cycles, fill_stall_cycles);
  endtask

  // ===========================================================================
  // More pages than miss-table entries
  // ===========================================================================
  // Lets a staged page install and holds install_done back, so that the
  // slice waits in its install window
  task automatic open_window(ref_epoch epoch);
    install_done_hold = 1;
    install_ready_pct = 100;
    while (epoch.install_end < 0)
      tick();
  endtask

  task automatic wait_stalled(int cycles);
    request_stall_cycles = 0;
    while (request_stall_cycles < cycles)
      tick();
  endtask

  task automatic expect_taken(string what, int accepted_before, int count);
    $display("%s: %0d requests accepted", what, model.next_id - accepted_before);
    if (model.next_id - accepted_before != count)
      fail($sformatf("%s: %0d requests accepted, expected %0d", what, model.next_id - accepted_before, count));
  endtask

  // Reads of the staged page, queued behind a request that the slice cannot
  // take, must be taken in the window and served from the staged page. A
  // read queued after the last install beat waits for install_done and
  // fetches the page again.
  task automatic window_reads(ref_epoch staged, int count, int unsigned blocked_tag);
    int unsigned tags [$];
    int unsigned late_tag;
    int          fetches_before;
    int          waited;

    for (int i = 0; i < count; i++)
      tags.push_back(send(staged.page, (7 * i + 3) % 64));
    tick(50);
    fetches_before = fetch_count;
    open_window(staged);
    late_tag = send(staged.page, 61);
    install_done_hold = 0;

    waited = 0;
    while (done_pending && waited < 300) begin
      tick();
      waited++;
    end
    if (done_pending)
      fail($sformatf("window: %0d of %0d reads of the installing page not taken", window_reads_left(), count));
    tick(300);
    foreach (tags[i])
      if (!accepted.exists(tags[i]) || !accepted[tags[i]].answered)
        fail($sformatf("window: read %0d of the installing page not answered", i));
      else if (accepted[tags[i]].source != staged)
        fail($sformatf("window: read %0d of the installing page not served from the staged page", i));
    if (accepted.exists(blocked_tag))
      fail("window: a request beyond the slice's limits accepted after install_done");
    if (fetch_count != fetches_before)
      fail("window: a fetch was issued with every entry in use");
    if (accepted.exists(late_tag) && accepted[late_tag].answered)
      fail("window: read queued after the last install beat answered with the flash held");

    flash_hold = 0;
    wait_quiet();
    if (accepted[late_tag].source == staged)
      fail("window: read queued after the last install beat served from the installed page");
  endtask

  task automatic test_table_full();
    int unsigned pages [MISS_ENTRIES];
    int unsigned blocked_tag;
    int          fetches_before;
    int          accepted_before;
    ref_epoch    staged;

    // Full table, then full table and empty waiter pool
    for (int round = 0; round < 2; round++) begin
      install_ready_pct = 0;
      stage_page(new_page(), 0);
      staged = staged_epoch;
      wait_answered();

      fetches_before  = fetch_count;
      accepted_before = model.next_id;
      flash_hold      = 1;
      request_gap_pct = round == 1 ? 50 : 0;
      // Every request is counted against one entry and one waiter before its
      // compare, so the merges go ahead of the last miss
      for (int i = 0; i < MISS_ENTRIES; i++)
        pages[i] = new_page();
      for (int i = 0; i < MISS_ENTRIES - 1; i++)
        void'(send(pages[i], $urandom % 64));
      if (round == 1)
        for (int i = 0; i < WAITERS - MISS_ENTRIES; i++)
          void'(send(pages[i % (MISS_ENTRIES - 1)], 20 + i / (MISS_ENTRIES - 1)));
      void'(send(pages[MISS_ENTRIES - 1], 40));
      blocked_tag = send(new_page(), 7);
      wait_stalled(300);
      $display("table full: %0d fetches with the flash held", fetch_count - fetches_before);
      if (fetch_count - fetches_before != MISS_ENTRIES)
        fail($sformatf("%0d fetches issued with the flash held, expected %0d", fetch_count - fetches_before,
                       MISS_ENTRIES));
      expect_taken("table full", accepted_before, round == 1 ? WAITERS : MISS_ENTRIES);
      if (req_ready)
        fail("req_ready high with every entry in use");

      request_gap_pct = 0;
      window_reads(staged, 6, blocked_tag);
    end
  endtask

  // ===========================================================================
  // Waiter pool empty
  // ===========================================================================
  task automatic test_waiters_full();
    int unsigned pages [2];
    int unsigned blocked_tag;
    int          accepted_before;
    ref_epoch    staged;

    // One page with more reads than waiters
    accepted_before = model.next_id;
    flash_hold      = 1;
    pages[0] = new_page();
    for (int i = 0; i < 70; i++)
      void'(send(pages[0], i % 64));
    wait_stalled(300);
    expect_taken("waiters full, one page", accepted_before, WAITERS);
    if (req_ready)
      fail("req_ready high with every waiter in use");
    flash_hold = 0;
    wait_quiet();

    // The last free waiter taken in the middle of a chain
    accepted_before = model.next_id;
    flash_hold      = 1;
    pages[0] = new_page();
    void'(send(pages[0], 0));
    for (int line = 2; line < 64; line++)
      void'(send(pages[0], line));
    void'(send(pages[0], 1));
    void'(send(pages[0], 5));
    wait_stalled(300);
    expect_taken("waiters full, last waiter in the middle", accepted_before, WAITERS);
    flash_hold = 0;
    wait_quiet();

    // Two pages sharing the pool
    accepted_before = model.next_id;
    flash_hold      = 1;
    pages[0] = new_page();
    pages[1] = new_page();
    for (int i = 0; i < 40; i++) begin
      void'(send(pages[0], (i * 7) % 64));
      void'(send(pages[1], 63 - i));
    end
    wait_stalled(300);
    expect_taken("waiters full, two pages", accepted_before, WAITERS);
    flash_hold = 0;
    wait_quiet();

    // An install window with the pool empty
    install_ready_pct = 0;
    stage_page(new_page(), 0);
    staged = staged_epoch;
    wait_answered();
    accepted_before = model.next_id;
    flash_hold      = 1;
    pages[0] = new_page();
    for (int i = 0; i < WAITERS; i++)
      void'(send(pages[0], (i * 5) % 64));
    blocked_tag = send(pages[0], 9);
    wait_stalled(300);
    expect_taken("waiters full, before the window", accepted_before, WAITERS);
    window_reads(staged, 8, blocked_tag);
  endtask

  // ===========================================================================
  // All page slots busy
  // ===========================================================================
  task automatic test_slots_busy();
    int unsigned pages [4];
    int unsigned late_page;

    for (int round = 0; round < 2; round++) begin
      install_ready_pct = 0;
      for (int i = 0; i < PAGE_SLOTS; i++) begin
        pages[i] = new_page();
        void'(send(pages[i], $urandom % 64));
      end
      wait_answered();
      while (model.uninstalled() < PAGE_SLOTS)
        tick();

      // A fifth page must wait at fill_ready while staged reads go on
      fill_stall_cycles = 0;
      late_page = new_page();
      void'(send(late_page, 17));
      for (int i = 0; i < 24; i++)
        void'(send(pages[i % PAGE_SLOTS], $urandom % 64));
      void'(send(late_page, 3));
      wait_sent();
      while (model.outstanding.num() > 2)
        tick();
      tick(300);
      $display("slots busy: fill_ready low for %0d cycles with a beat offered", fill_stall_cycles);
      if (fill_stall_cycles < 250)
        fail($sformatf("fill_ready held low for only %0d cycles with every slot staged", fill_stall_cycles));

      install_ready_pct = round == 0 ? 100 : 40;
      wait_quiet();
    end
  endtask

  // ===========================================================================
  // Fill errors and page abort
  // ===========================================================================
  task automatic abort_page(int error_beat, int first_line);
    int unsigned page;
    int unsigned tag;
    ref_epoch    epoch;

    page = new_page();
    flash_hold = 1;
    fill_error_at[page] = error_beat;
    tag = send(page, first_line);
    wait_accepted(tag);
    while (epoch_of(tag).fetch < 0)
      tick();
    epoch = epoch_of(tag);
    void'(send(page, (first_line + 30) % 64));
    void'(send(page, (first_line + 63) % 64));
    wait_sent();
    tick(10);
    flash_hold = 0;
    wait_filled(epoch);

    // Fetched again once released
    void'(send(page, first_line));
    void'(send(page, (first_line + 1) % 64));
    wait_quiet();
  endtask

  // Reads of valid and unstaged lines after the abort, waiters errored, refetch
  task automatic abort_reads();
    bit          sent;
    int unsigned page;
    int unsigned tag;
    int unsigned early;
    ref_epoch    epoch;

    page = new_page();
    flash_hold  = 1;
    fill_credit = 8;
    fill_error_at[page] = 10;
    tag = send(page, 0);
    wait_accepted(tag);
    while (epoch_of(tag).fetch < 0)
      tick();
    epoch = epoch_of(tag);
    void'(send(page, 50));
    void'(send(page, 40));
    void'(send(page, 40));
    wait_sent_while_held("waiters of an aborting page", sent);
    flash_hold = 0;
    wait_beats(epoch, 8);
    tick(10);

    // Staged reads answered before the abort keep their data
    early = send(page, 1);
    wait_accepted(early);
    while (!accepted[early].answered)
      tick();
    if (accepted[early].error_answer)
      fail("staged-line read answered before the abort carries an error");

    // Abort, then reads of valid and unstaged lines
    fill_credit = 6;
    wait_beats(epoch, 14);
    tick(4);
    void'(send(page, 0));
    void'(send(page, 1));
    void'(send(page, 60));
    void'(send(page, 2));
    wait_answered();
    foreach (accepted[t])
      if (accepted[t].page == page && accepted[t].accept_cycle > epoch.abort_cycle + 1 && !accepted[t].error_answer)
        fail($sformatf("read of page %07h line %0d after the abort answered with data", page, accepted[t].line));

    fill_credit = -1;
    wait_filled(epoch);
    tick(4);
    tag = send(page, 2);
    wait_quiet();
    if (accepted[tag].error_answer)
      fail("read of a released aborted page answered with an error");
  endtask

  // Aborted page holds its entry until its 256th beat
  task automatic abort_holds_entry();
    int unsigned page;
    int unsigned tag;
    int          fetches_before;
    ref_epoch    epoch;

    page = new_page();
    flash_hold  = 1;
    fill_credit = 12;
    fill_error_at[page] = 10;
    tag = send(page, 0);
    wait_accepted(tag);
    while (epoch_of(tag).fetch < 0)
      tick();
    epoch = epoch_of(tag);
    flash_hold = 0;
    wait_beats(epoch, 12);

    fetches_before = fetch_count;
    for (int i = 0; i < MISS_ENTRIES; i++)
      void'(send(new_page(), i));
    tick(200);
    if (fetch_count - fetches_before != MISS_ENTRIES - 1)
      fail($sformatf("%0d fetches while an aborted page holds one of %0d entries", fetch_count - fetches_before,
                     MISS_ENTRIES));
    fill_credit = -1;
    wait_quiet();
  endtask

  // The last waiter's error answer finishing while a read of an unstaged line arrives
  task automatic abort_last_waiter(bit after_end, int offset);
    int unsigned page;
    int unsigned tags [3];
    ref_epoch    epoch;

    page = new_page();
    flash_hold  = 1;
    fill_credit = after_end ? -1 : 20;
    fill_error_at[page] = 8;
    tags[0] = send(page, 0);
    wait_accepted(tags[0]);
    while (epoch_of(tags[0]).fetch < 0)
      tick();
    epoch = epoch_of(tags[0]);
    tags[1] = send(page, 50);
    wait_sent();
    tick(10);
    response_ready_pct = 0;
    flash_hold = 0;
    if (after_end)
      wait_filled(epoch);
    else
      wait_beats(epoch, 20);
    tick(30);

    response_ready_pct = 100;
    tick(4 + offset);
    tags[2] = send(page, 60);
    wait_answered();
    if (!accepted[tags[1]].error_answer)
      fail("waiter of an aborted page answered with data");
    if (after_end == accepted[tags[2]].error_answer)
      fail($sformatf("read arriving with the last waiter's error answer (%s the 256th beat) answered %s",
                     after_end ? "after" : "before", accepted[tags[2]].error_answer ? "with an error" : "with data"));
    note($sformatf("abort, last waiter: accepted at %0d, waiter's first beat at %0d",
                   accepted[tags[2]].accept_cycle, accepted[tags[1]].first_beat_cycle));
    fill_credit = -1;
    wait_quiet();
  endtask

  // Every slot holds a whole page before the aborted pages take them
  task automatic abort_in_used_slots();
    for (int i = 0; i < PAGE_SLOTS; i++)
      void'(send(new_page(), i));
    wait_quiet();
    abort_page(0, 5);
    abort_page(1, 40);
  endtask

  task automatic test_fill_error();
    abort_in_used_slots();
    abort_reads();
    abort_page(0, 5);
    abort_page(3, 12);
    abort_page(255, 0);
    abort_page(130, 63);
    abort_holds_entry();
    for (int offset = -4; offset <= 4; offset++) begin
      abort_last_waiter(0, offset);
      abort_last_waiter(1, offset);
    end

    // Errors among ordinary traffic
    stress_knobs();
    fill_error_pct = 25;
    random_traffic(400, 8, 4, 0);
    wait_quiet();
  endtask

  // ===========================================================================
  // Window and alignment errors
  // ===========================================================================
  task automatic test_bad_request();
    int unsigned page;
    int unsigned other;
    int          fetches_before;

    set_window(8'h5A);
    page = new_page();
    stage_page(page, 0);
    wait_answered();

    // Every window bit and every low address bit, alone and together
    fetches_before = fetch_count;
    other = new_page();
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      void'(send_word({cfg_window ^ (8'h01 << bit_index), other[27:0], 6'd9, 6'd0}));
      void'(send_word({cfg_window ^ (8'h01 << bit_index), page[27:0], 6'd9, 6'd0}));
      void'(send(page, bit_index));
    end
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      void'(send_word({cfg_window, other[27:0], 6'd4, 6'h01 << bit_index}));
      void'(send_word({cfg_window, page[27:0], 6'd4, 6'h01 << bit_index}));
      void'(send(page, 10 + bit_index));
    end
    void'(send_word({~cfg_window, other[27:0], 6'd1, 6'h3F}));
    wait_answered();
    if (fetch_count != fetches_before)
      fail("a bad request issued a fetch");
    wait_quiet();

    // A new window turns the old one bad
    set_window(8'hA5);
    void'(send_word({8'h5A, page[27:0], 6'd1, 6'd0}));
    void'(send(page, 2));
    void'(send_word({8'h5A, other[27:0], 6'd1, 6'd0}));
    void'(send(other, 7));
    wait_quiet();

    // Bad requests back to back with the lane held back
    response_ready_pct = 30;
    request_gap_pct    = 0;
    for (int i = 0; i < 200; i++) begin
      if (chance(50))
        void'(send_word(bad_address(page, $urandom % 64)));
      else
        void'(send(other, $urandom % 64));
    end
    wait_quiet();
  endtask

  // ===========================================================================
  // Reset in mid-traffic
  // ===========================================================================
  task automatic reset_with_request(int cycles);
    int unsigned tag;

    rst_n = 1'b0;
    host_queue.delete();
    tick(cycles - 2);
    present_in_reset  = 1;
    tag = send_word(line_address(cfg_window, new_page(), $urandom % 64), 1);
    tick(2);
    ready_rise_cycles = -1;
    rst_n = 1'b1;
    wait_accepted(tag);
    present_in_reset = 0;
    $display("reset: req_ready high %0d cycles after rst_n was sampled high", ready_rise_cycles);
    if (ready_rise_cycles > 12)
      fail($sformatf("req_ready rose %0d cycles after reset", ready_rise_cycles));
    if (accepted[tag].accept_cycle != reset_release_cycle + ready_rise_cycles)
      fail("request offered through reset not taken in the first cycle req_ready was high");
  endtask

  task automatic test_reset();
    int unsigned page;

    // During a page fill, at its 100th beat
    flash_latency_min = 0;
    flash_latency_max = 0;
    page = new_page();
    for (int i = 0; i < 6; i++)
      void'(send(page, i * 10));
    void'(send(new_page(), 0));
    while (!(flash_queue.size() != 0 && flash_beat >= 100))
      tick();
    reset_with_request(8);
    for (int i = 0; i < 6; i++)
      void'(send(page, i * 10 + 1));
    wait_quiet();

    // During an install
    page = new_page();
    void'(send(page, 0));
    while (model.installing == null || model.installing.install_beats < 40)
      tick();
    reset_with_request(9);
    void'(send(page, 1));
    wait_quiet();

    // With responses held back and a fetch waiting
    response_ready_pct = 0;
    page = new_page();
    stage_page(page, 0);
    fetch_ready_pct    = 0;
    for (int i = 0; i < 10; i++)
      void'(send(page, i));
    void'(send(new_page(), 0));
    tick(60);
    reset_with_request(10);
    response_ready_pct = 100;
    fetch_ready_pct    = 100;
    wait_quiet();

    // Random points of random traffic
    for (int round = 0; round < 4; round++) begin
      stress_knobs();
      fork
        random_traffic(300, 10, 5, 2);
        begin
          tick(200 + $urandom % 600);
          reset_with_request(8 + $urandom % 5);
        end
      join
      stress_knobs();
      wait_quiet();
    end
  endtask

  // ===========================================================================
  // Review findings
  // ===========================================================================
  // A request arriving around the last fill beat of a line. The fill is held
  // before beat held_beat, then both are let go offset cycles apart.
  task automatic race_last_beat(int first_line, int late_line, int held_beat, int offset);
    int unsigned page;
    int unsigned tags [2];
    ref_epoch    epoch;

    page = new_page();
    flash_hold  = 1;
    fill_credit = held_beat;
    tags[0] = send(page, first_line);
    wait_accepted(tags[0]);
    while (epoch_of(tags[0]).fetch < 0)
      tick();
    epoch = epoch_of(tags[0]);
    flash_hold = 0;
    wait_beats(epoch, held_beat);
    tick(6);

    if (offset >= 0) begin
      tags[1] = send(page, late_line);
      tick(offset);
      fill_credit = -1;
    end else begin
      fill_credit = -1;
      tick(-offset);
      tags[1] = send(page, late_line);
    end
    wait_answered();
    note($sformatf("race: line %0d accepted at %0d, line %0d valid at %0d, answered at %0d",
                   late_line, accepted[tags[1]].accept_cycle, (first_line + held_beat / 4) % 64,
                   epoch.line_valid[(first_line + held_beat / 4) % 64], accepted[tags[1]].first_beat_cycle));
    wait_quiet();
  endtask

  // R1: reads waiting on the lane keep their slot after the install
  task automatic review_slot_reuse();
    int unsigned pages [4];
    int          installs_before;

    install_ready_pct = 0;
    for (int i = 0; i < PAGE_SLOTS; i++) begin
      pages[i] = new_page();
      void'(send(pages[i], 0));
    end
    wait_answered();
    while (model.uninstalled() < PAGE_SLOTS)
      tick();

    for (int i = 0; i < PAGE_SLOTS; i++)
      void'(send(new_page(), 5));
    wait_sent();
    response_ready_pct = 0;
    for (int round = 0; round < 3; round++)
      for (int i = 0; i < PAGE_SLOTS; i++)
        void'(send(pages[i], 40 + 4 * round + i));
    tick(60);

    // A slice may hold later installs back until the reads of its last
    // installed page are done, so the lane is let go after a while.
    installs_before   = install_pages;
    install_ready_pct = 100;
    for (int i = 0; i < 2000 && install_pages < installs_before + PAGE_SLOTS; i++)
      tick();
    tick(300);
    note($sformatf("slot reuse: %0d pages installed with their reads held on the lane", install_pages - installs_before));
    response_ready_pct = 100;
    wait_quiet();
  endtask

  // R3 and R4: chains in fill order, replayed from the head
  task automatic review_chain_order();
    bit          sent;
    int unsigned page;
    int unsigned tags [64];
    int          lines [7];
    int          worst;
    int          latency;
    ref_epoch    epoch;

    // Lines 40, 2, 41 with the fill starting at 40
    page = new_page();
    flash_hold = 1;
    tags[0] = send(page, 40);
    wait_accepted(tags[0]);
    while (epoch_of(tags[0]).fetch < 0)
      tick();
    tags[1] = send(page, 2);
    tags[2] = send(page, 41);
    wait_sent_while_held("chain 40, 2, 41", sent);
    tick(20);
    flash_hold = 0;
    wait_answered();
    if (!(accepted[tags[0]].first_beat_cycle < accepted[tags[2]].first_beat_cycle &&
          accepted[tags[2]].first_beat_cycle < accepted[tags[1]].first_beat_cycle))
      fail("waiters of lines 40, 2 and 41 not replayed in fill order 40, 41, 2");
    wait_quiet();

    // Lines 0, 40 to 44 and 1: line 1 answered within the target
    lines = '{0, 40, 41, 42, 43, 44, 1};
    page  = new_page();
    flash_hold = 1;
    tags[0] = send(page, 0);
    wait_accepted(tags[0]);
    while (epoch_of(tags[0]).fetch < 0)
      tick();
    for (int i = 1; i < 7; i++)
      tags[i] = send(page, lines[i]);
    wait_sent_while_held("chain 0, 40 to 44, 1", sent);
    tick(20);
    flash_hold = 0;
    wait_answered();
    epoch   = epoch_of(tags[0]);
    latency = int'(accepted[tags[6]].first_beat_cycle - epoch.line_valid[1]);
    $display("chain order: line 1 answered %0d cycles after its last beat", latency);
    if (latency > 6)
      fail($sformatf("waiter of line 1 answered %0d cycles after its last beat", latency));
    wait_quiet();

    // A descending page, line 0 first and then 63 down to 9, so that pool
    // capacity plays no part; every first waiter within the target
    page = new_page();
    flash_hold = 1;
    tags[0] = send(page, 0);
    wait_accepted(tags[0]);
    while (epoch_of(tags[0]).fetch < 0)
      tick();
    for (int line = 63; line > 8; line--)
      tags[line] = send(page, line);
    wait_sent_while_held("descending chain of 56 waiters", sent);
    tick(20);
    flash_hold = 0;
    wait_answered();
    epoch = epoch_of(tags[0]);
    worst = 0;
    for (int line = 0; line < 64; line++) begin
      if ((line > 0 && line < 9) || accepted[tags[line]].accept_cycle >= epoch.fill_start)
        continue;
      latency = int'(accepted[tags[line]].first_beat_cycle - epoch.line_valid[line]);
      if (latency > worst)
        worst = latency;
    end
    $display("descending chain: worst first waiter %0d cycles after its line", worst);
    if (worst > 6)
      fail($sformatf("descending chain: a first waiter answered %0d cycles after its line", worst));
    wait_quiet();
  endtask

  // Case b: reads of a page around the end of its install
  task automatic review_install_end(int offset);
    int unsigned page;
    int unsigned tags [4];
    ref_epoch    epoch;

    install_ready_pct = 0;
    page = new_page();
    stage_page(page, 0);
    wait_answered();
    epoch = staged_epoch;

    install_credit    = BEATS_PER_PAGE - 1;
    install_ready_pct = 100;
    while (epoch.install_beats < BEATS_PER_PAGE - 1)
      tick();
    tick(4);
    tags[0] = send(page, 7);
    wait_accepted(tags[0]);

    if (offset >= 0) begin
      install_credit = 1;
      tick(offset);
      for (int i = 1; i < 4; i++)
        tags[i] = send(page, 7 + i);
    end else begin
      for (int i = 1; i < 4; i++)
        tags[i] = send(page, 7 + i);
      tick(-offset);
      install_credit = 1;
    end
    wait_answered();
    install_credit = -1;
    note($sformatf("install end: last beat at %0d, reads accepted at %0d %0d %0d %0d",
                   epoch.install_end, accepted[tags[0]].accept_cycle, accepted[tags[1]].accept_cycle,
                   accepted[tags[2]].accept_cycle, accepted[tags[3]].accept_cycle));
    wait_quiet();
  endtask

  task automatic test_review();
    review_slot_reuse();
    review_chain_order();
    for (int offset = -2; offset <= 5; offset++) begin
      race_last_beat(5, 5, 3, offset);
      race_last_beat(5, 9, 3, offset);
      race_last_beat(0, 7, 31, offset);
    end
    for (int offset = -2; offset <= 3; offset++)
      review_install_end(offset);
    test_models();
  endtask

  // ===========================================================================
  // Counterexamples of the protocol models, at full size
  // ===========================================================================
  // Aborted page released under a read that waits on the lane. The other
  // slots stay staged, so the page fetched next can only take this slot.
  task automatic model_release_on_count(int error_beat);
    int unsigned page;
    int unsigned tag;
    int          fetches_before;
    ref_epoch    epoch;

    install_ready_pct = 0;
    for (int i = 0; i < PAGE_SLOTS - 1; i++)
      void'(send(new_page(), 0));
    wait_answered();
    while (model.uninstalled() < PAGE_SLOTS - 1)
      tick();

    page = new_page();
    fill_error_at[page] = error_beat;
    flash_hold         = 1;
    response_ready_pct = 0;
    fetches_before     = fetch_count;
    tag = send(page, 20);
    void'(send(new_page(), 3));
    wait_fetches(fetches_before + 2);
    epoch = epoch_of(tag);
    flash_hold = 0;
    wait_filled(epoch);
    tick(200);
    response_ready_pct = 100;
    wait_answered();
    install_ready_pct = 100;
    wait_quiet();
  endtask

  // A read of the installing page accepted from two cycles before to the
  // cycle of install_done, or a read queued after the last install beat and
  // accepted once install_done has come. With backlog set, earlier reads of
  // the page wait in the slice behind a held lane.
  task automatic model_done_after_ingress(int offset, bit backlog);
    int unsigned page;
    int unsigned tag;
    ref_epoch    epoch;

    install_ready_pct = 0;
    page = new_page();
    stage_page(page, 0);
    epoch = staged_epoch;
    wait_answered();
    if (backlog) begin
      response_ready_pct = 0;
      for (int i = 0; i < 3; i++)
        void'(send(page, 8 + i));
      tick(20);
    end

    if (offset <= 0) begin
      request_hold       = 1;
      install_done_delay = -offset;
      done_with_last     = offset == 0;
      tag = send(page, 1);
      open_window(epoch);
      install_done_hold = 0;
      tick(3);
      request_hold = 0;
    end else begin
      open_window(epoch);
      tag = send(page, 1);
      tick(3);
      install_done_hold = 0;
      while (done_pending)
        tick();
      request_gap_pct = 100;
      tick(offset - 1);
      request_gap_pct = 0;
    end
    tick(20);
    response_ready_pct = 100;
    wait_answered();
    note($sformatf("install done against the ingress: read accepted at %0d, install_done at %0d",
                   accepted[tag].accept_cycle, epoch.release_cycle));
    if (offset <= 0 && accepted[tag].accept_cycle != epoch.release_cycle + offset)
      fail($sformatf("read of the window accepted %0d cycles from install_done, expected %0d",
                     accepted[tag].accept_cycle - epoch.release_cycle, offset));
    if ((accepted[tag].source == epoch) != (offset <= 0))
      fail($sformatf("read accepted %0d cycles after install_done %s the installed page", offset,
                     offset <= 0 ? "not served from" : "served from"));
    install_done_delay = 1;
    done_with_last     = 0;
    wait_quiet();
  endtask

  // Three reads of one line accepted back to back
  task automatic model_select_in_insert(int line);
    bit          sent;
    int unsigned page;
    int unsigned tags [3];

    page = new_page();
    flash_hold = 1;
    foreach (tags[i])
      tags[i] = send(page, line);
    wait_sent_while_held("reads of one line back to back", sent);
    tick(20);
    flash_hold = 0;
    wait_answered();
    if (!(accepted[tags[0]].first_beat_cycle < accepted[tags[1]].first_beat_cycle &&
          accepted[tags[1]].first_beat_cycle < accepted[tags[2]].first_beat_cycle))
      fail($sformatf("waiters of line %0d not replayed in acceptance order", line));
    wait_quiet();
  endtask

  // A request to an aborted page around its 256th beat, then a miss that
  // may take the released entry and slot. With insert set, the page's chain
  // is empty and the request merges on the page's last line.
  task automatic model_release_race(bit insert, int offset);
    int unsigned page;
    int unsigned tags [2];
    string       outcome;
    ref_epoch    epoch;

    page = new_page();
    fill_error_at[page] = insert ? BEATS_PER_PAGE - 1 : 0;
    flash_hold  = 1;
    fill_credit = BEATS_PER_PAGE - 1;
    tags[0] = send(page, 0);
    wait_accepted(tags[0]);
    while (epoch_of(tags[0]).fetch < 0)
      tick();
    epoch = epoch_of(tags[0]);
    flash_hold = 0;
    wait_beats(epoch, BEATS_PER_PAGE - 1);
    tick(6);

    if (offset >= 0) begin
      fill_credit = 1;
      tick(offset);
      tags[1] = send(page, insert ? 63 : 0);
    end else begin
      tags[1] = send(page, insert ? 63 : 0);
      tick(-offset);
      fill_credit = 1;
    end
    void'(send(new_page(), 5));
    wait_filled(epoch);
    fill_credit = -1;
    wait_answered();
    outcome = accepted[tags[1]].error_answer ? "error line" : "new miss";
    note($sformatf("aborted page release: read accepted at %0d, 256th beat at %0d, %s",
                   accepted[tags[1]].accept_cycle, epoch.fill_end, outcome));
    wait_quiet();
  endtask

  task automatic test_models();
    model_release_on_count(BEATS_PER_PAGE - 1);
    model_release_on_count(100);
    for (int offset = -2; offset <= 2; offset++)
      model_done_after_ingress(offset, 0);
    model_done_after_ingress(-1, 1);
    model_done_after_ingress(2, 1);
    model_select_in_insert(0);
    model_select_in_insert(37);
    for (int offset = -3; offset <= 5; offset++) begin
      race_last_beat(9, 8, 3, offset);
      race_last_beat(0, 1, 3, offset);
    end
    for (int offset = -3; offset <= 4; offset++) begin
      model_release_race(0, offset);
      model_release_race(1, offset);
    end
  endtask

  // ===========================================================================
  // Page boundary under a line read held in one bank
  // ===========================================================================
  // Pages P and Q fill back to back, Q from two lines after P's first line,
  // while staged-line reads of page H step three lines at a time. Each read
  // then ends a line and starts the next in one bank, which it holds for two
  // cycles. If Q's slot offset were wrong by two banks, P's last beat and
  // Q's first beat would fall in one bank too, and a held beat would be
  // overwritten. The reads start 0 to 15 cycles later against the boundary,
  // which covers every phase of their bank sequence, and P starts on each
  // line modulo 4, so that each term of the offset is seen. Q stays staged
  // as the next round's H, so each round fills and installs two pages.
  localparam int BOUNDARY_LEAD     = 32;
  localparam int BOUNDARY_READS    = 12;
  localparam int BOUNDARY_DELAYS   = 16;
  localparam int BOUNDARY_MARGIN   = 8;
  localparam int BOUNDARY_LINES[4] = '{8, 21, 34, 63};

  task automatic boundary_round(ref ref_epoch staged, input int first_line, input int delay);
    int unsigned tags [2];
    int unsigned first_read;
    ref_epoch    page_p;
    ref_epoch    page_q;
    longint      boundary;
    int          beats;

    // P and Q fetched, the flash held at P's first beat
    flash_hold = 1;
    tags[0] = send(new_page(), first_line);
    tags[1] = send(new_page(), (first_line + 2) % 64);
    wait_accepted(tags[1]);
    while (epoch_of(tags[1]).fetch < 0)
      tick();
    page_p = epoch_of(tags[0]);
    page_q = epoch_of(tags[1]);

    // Reads of H across P's last beat
    lane_log.delete();
    logging    = 1;
    flash_hold = 0;
    wait_beats(page_p, BEATS_PER_PAGE - BOUNDARY_LEAD + delay);
    first_read = send(staged.page, staged.first_line);
    for (int i = 1; i < BOUNDARY_READS; i++)
      void'(send(staged.page, (staged.first_line + 3 * i) % 64));
    wait_answered();
    logging = 0;

    boundary = page_p.fill_end;
    beats    = count_between(lane_log, boundary - BOUNDARY_MARGIN, boundary + BOUNDARY_MARGIN + 1);
    note($sformatf("page boundary, P from line %0d, delay %0d: P's last beat at %0d, reads of H answered from %0d",
                   first_line, delay, boundary, accepted[first_read].first_beat_cycle));
    if (page_q.fill_start != boundary + 1 || beats != 2 * BOUNDARY_MARGIN + 1)
      fail($sformatf("page boundary, P from line %0d, delay %0d: Q's first beat at %0d, P's last at %0d, %0d lane beats in the %0d cycles around it",
                     first_line, delay, page_q.fill_start, boundary, beats, 2 * BOUNDARY_MARGIN + 1));

    // H and P installed while Q fills, Q then held at the install port
    install_credit    = 2 * BEATS_PER_PAGE;
    install_ready_pct = 100;
    while (install_credit != 0 || done_pending)
      tick();
    install_ready_pct = 0;
    install_credit    = -1;
    wait_filled(page_q);
    staged = page_q;
  endtask

  task automatic test_page_boundary();
    ref_epoch staged;

    install_ready_pct = 0;
    stage_page(new_page(), (BOUNDARY_LINES[0] + 2) % 64);
    staged = staged_epoch;
    wait_answered();
    foreach (BOUNDARY_LINES[i])
      for (int delay = 0; delay < BOUNDARY_DELAYS; delay++)
        boundary_round(staged, BOUNDARY_LINES[i], delay);
    install_ready_pct = 100;
    wait_quiet();
  endtask

  // ===========================================================================
  // Merge rate: inserts into a long chain beside staged-line reads
  // ===========================================================================
  // Pattern: one merge of an odd line into page P's chain of even lines, then
  // three staged reads of page Q, offered back to back. At the bound of one
  // request every four cycles, three staged lines leave in every sixteen
  // cycles, so the lane carries at least 0.75 beats a cycle, less the ends of
  // the window. The chain holds 32 even lines and 31 odd merges, 63 of the
  // 64 waiters.
  localparam real MERGE_RATE_ACCEPT_BOUND = 0.25;
  localparam real MERGE_RATE_LANE_BOUND   = 0.70;
  localparam int  MERGE_RATE_EVEN_LINES   = 32;

  task automatic test_merge_rate();
    bit          sent;
    int unsigned page_p;
    int unsigned page_q;
    int unsigned tag;
    int unsigned measured [$];
    int unsigned staged [$];
    longint      first_accept;
    longint      last_accept;
    longint      first_beat;
    longint      last_beat;
    real         accept_rate;
    real         lane_rate;

    install_ready_pct = 0;
    page_q = new_page();
    stage_page(page_q, 0);
    wait_answered();

    page_p = new_page();
    flash_hold = 1;
    tag = send(page_p, 0);
    wait_accepted(tag);
    while (epoch_of(tag).fetch < 0)
      tick();
    for (int line = 2; line < 2 * MERGE_RATE_EVEN_LINES; line += 2)
      void'(send(page_p, line));
    wait_sent_while_held("waiters of page P on even lines", sent);
    tick(20);

    for (int line = 1; line < 2 * MERGE_RATE_EVEN_LINES - 2; line += 2) begin
      measured.push_back(send(page_p, line));
      for (int i = 0; i < 3; i++) begin
        tag = send(page_q, $urandom % 64);
        measured.push_back(tag);
        staged.push_back(tag);
      end
    end
    wait_sent_while_held("merges into the chain of page P", sent);
    if (!sent) begin
      flash_hold        = 0;
      install_ready_pct = 100;
      wait_quiet();
      return;
    end
    while (model.outstanding.num() > 2 * MERGE_RATE_EVEN_LINES - 1)
      tick();

    first_accept = accepted[measured[0]].accept_cycle;
    last_accept  = accepted[measured[measured.size() - 1]].accept_cycle;
    first_beat   = accepted[staged[0]].first_beat_cycle;
    last_beat    = accepted[staged[staged.size() - 1]].first_beat_cycle + 3;
    accept_rate  = real'(measured.size()) / real'(last_accept - first_accept + 1);
    lane_rate    = real'(4 * staged.size()) / real'(last_beat - first_beat + 1);
    $display("merge rate: %0.3f requests a cycle, lane %0.3f beats a cycle", accept_rate, lane_rate);
    if (accept_rate < MERGE_RATE_ACCEPT_BOUND)
      fail($sformatf("merges into a long chain: %0.3f requests a cycle, bound %0.2f", accept_rate, MERGE_RATE_ACCEPT_BOUND));
    if (lane_rate < MERGE_RATE_LANE_BOUND)
      fail($sformatf("merges into a long chain: lane at %0.3f beats a cycle, bound %0.2f", lane_rate, MERGE_RATE_LANE_BOUND));

    flash_hold        = 0;
    install_ready_pct = 100;
    wait_quiet();
  endtask

  // ===========================================================================
  // Lane rate while a page fills in the same slice
  // ===========================================================================
  // Page H is staged and held back from the east link, and the miss of page
  // F is fetched. From cycle 0 F fills one beat a cycle, and a staged-line
  // read of H to a random line is offered every fourth cycle. The lane must
  // carry a beat in each of the 256 cycles from the first beat of the first
  // read, which the line of F's miss shares. With install set, page G,
  // staged before H, installs through the same cycles. F's 256 beats must
  // be accepted in 256 cycles, with fill_ready high throughout.
  localparam int LANE_RATE_CYCLES = BEATS_PER_PAGE;

  task automatic lane_rate(bit install);
    int unsigned page_h;
    int unsigned miss;
    int unsigned reads [$];
    ref_epoch    filling;
    longint      first_accept;
    longint      first_beat;
    int          beats;
    int          installs;
    string       what;

    what = install ? "lane rate with an install" : "lane rate";
    install_ready_pct = 0;
    if (install)
      stage_page(new_page(), 0);
    page_h = new_page();
    stage_page(page_h, 0);
    wait_answered();

    flash_hold = 1;
    miss = send(new_page(), 0);
    wait_accepted(miss);
    while (epoch_of(miss).fetch < 0)
      tick();
    filling = epoch_of(miss);
    tick(20);

    // Cycle 0
    lane_log.delete();
    install_log.delete();
    logging              = 1;
    request_stall_cycles = 0;
    fill_stall_cycles    = 0;
    flash_hold           = 0;
    if (install) begin
      install_credit    = BEATS_PER_PAGE;
      install_ready_pct = 100;
    end
    for (int i = 0; i < LANE_RATE_CYCLES / 4; i++) begin
      reads.push_back(send(page_h, $urandom % 64));
      tick(4);
    end
    wait_answered();
    wait_filled(filling);
    logging = 0;

    // Requests taken as offered, and the fill never held back
    first_accept = accepted[reads[0]].accept_cycle;
    foreach (reads[i])
      if (accepted[reads[i]].accept_cycle != first_accept + 4 * i) begin
        fail($sformatf("%s: read %0d accepted %0d cycles after the first, offered at %0d", what, i,
                       accepted[reads[i]].accept_cycle - first_accept, 4 * i));
        break;
      end
    if (request_stall_cycles != 0)
      fail($sformatf("%s: req_ready low in %0d cycles with a read offered", what, request_stall_cycles));
    if (filling.fill_start != first_accept || filling.fill_end - filling.fill_start + 1 != BEATS_PER_PAGE ||
        fill_stall_cycles != 0)
      fail($sformatf("%s: page F filled from cycle %0d to %0d with fill_ready low in %0d cycles, expected 256 beats from cycle %0d",
                     what, filling.fill_start, filling.fill_end, fill_stall_cycles, first_accept));

    first_beat = accepted[reads[0]].first_beat_cycle;
    beats      = count_between(lane_log, first_beat, first_beat + LANE_RATE_CYCLES);
    installs   = count_between(install_log, first_accept, first_beat + LANE_RATE_CYCLES);
    $display("%s: %0d lane beats in the %0d cycles from cycle %0d, %0d install beats", what, beats,
             LANE_RATE_CYCLES, first_beat, installs);
    if (beats != LANE_RATE_CYCLES)
      fail($sformatf("%s: %0d lane beats in the %0d cycles from the first read's first beat", what, beats,
                     LANE_RATE_CYCLES));
    if (install && installs == 0)
      fail($sformatf("%s: no beat of page G installed", what));

    install_credit    = -1;
    install_ready_pct = 100;
    wait_quiet();
  endtask

  task automatic test_lane_rate();
    lane_rate(0);
    lane_rate(1);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  // A run takes a comma-separated list of tests, each after the last one has
  // gone quiet and the slice has been reset.
  function automatic void split_tests(string text, ref string names [$]);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":      test_workload();
      "latency":       test_latency();
      "stress":        test_stress();
      "table_full":    test_table_full();
      "waiters_full":  test_waiters_full();
      "slots_busy":    test_slots_busy();
      "fill_error":    test_fill_error();
      "bad_request":   test_bad_request();
      "reset":         test_reset();
      "review":        test_review();
      "page_boundary": test_page_boundary();
      "merge_rate":    test_merge_rate();
      "lane_rate":     test_lane_rate();
      "models":        test_models();
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    model = new("slice");
    model.use_events = 1;
    model.verbose    = $test$plusargs("verbose");
    error_count     = 0;
    cycle           = 0;
    now             = 0;
    cycle_limit     = 400000;
    last_progress   = 0;
    fetch_counter   = 0;
    next_tag        = 16'h1000;
    page_counter    = 32'h0123_4560;
    flash_beat      = 0;
    fetch_count     = 0;
    install_pages   = 0;
    logging          = 0;
    request_stall_cycles = 0;
    fill_stall_cycles    = 0;
    rst_seen         = 1'b1;
    rsp_pending      = 0;
    fetch_pending    = 0;
    install_pending  = 0;
    done_pending     = 0;
    done_wait        = 0;
    window_open      = 0;
    window_page      = 0;
    window_cycle     = -1;
    offering         = 0;
    reset_release_cycle = -1;
    ready_rise_cycles   = -1;
    default_knobs();

    req_valid     = 1'b0;
    req_data      = '0;
    rsp_ready     = 1'b0;
    fetch_ready   = 1'b0;
    fill_valid    = 1'b0;
    fill_data     = '0;
    fill_err      = 1'b0;
    install_ready = 1'b0;
    install_done  = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    set_window(8'h3C);

    if (!$value$plusargs("test=%s", test))
      test = "stress";
    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
    end

    rst_n = 1'b0;
    tick(10);
    rst_n = 1'b1;
    tick(2);

    split_tests(test, tests);
    foreach (tests[i]) begin
      if (i > 0) begin
        wait_quiet();
        default_knobs();
        reset_slice(10);
        tick(2);
      end
      run_test(tests[i]);
    end

    finish_run();
  end

endmodule
