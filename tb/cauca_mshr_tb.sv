// =============================================================================
// cauca_mshr_tb.sv : self-checking testbench of the top level
// =============================================================================
`timescale 1ns / 1ps

module cauca_mshr_tb;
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
  logic [SLICES-1:0]            rsp_valid;
  logic [SLICES-1:0]            rsp_ready;
  logic [SLICES*BEAT_BITS-1:0]  rsp_data;
  logic [SLICES-1:0]            rsp_err;
  logic [SLICES*TAG_BITS-1:0]   rsp_tag;
  logic [SLICES-1:0]            rsp_last;
  logic                         reg_req;
  logic                         reg_write;
  logic [7:0]                   reg_addr;
  logic [31:0]                  reg_wdata;
  logic                         reg_ack;
  logic [31:0]                  reg_rdata;
  logic                         fill_valid;
  logic                         fill_ready;
  logic [BEAT_BITS-1:0]         fill_data;
  logic                         fill_err;
  logic                         fetch_valid;
  logic                         fetch_ready;
  logic [FETCH_BITS-1:0]        fetch_data;
  logic                         install_valid;
  logic                         install_ready;
  logic [BEAT_BITS-1:0]         install_data;
  logic                         install_poison;
  logic [INSTALL_ADDR_BITS-1:0] install_addr;
  logic                         scan_en;
  logic [TOP_SCAN_CHAINS-1:0]   scan_in;
  logic [TOP_SCAN_CHAINS-1:0]   scan_out;

  cauca_mshr dut (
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
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_err       (fill_err),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_data     (fetch_data),
    .install_valid  (install_valid),
    .install_ready  (install_ready),
    .install_data   (install_data),
    .install_poison (install_poison),
    .install_addr   (install_addr),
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

  localparam logic [31:0] ID_VALUE = {8'hCA, 8'h01, 8'(MISS_ENTRIES), 8'(SLICES)};

  ref_slice     model [SLICES];
  string        test;
  string        tests [$];
  longint       cycle;
  longint       cycle_limit;
  longint       last_progress;
  logic [7:0]   window;
  logic [31:0]  status_expected;

  // Host
  logic [63:0]  host_queue [$];
  int unsigned  next_tag;
  int           request_gap_pct;
  int           response_ready_pct [SLICES];
  bit           present_in_reset;
  ref_request   accepted [int unsigned];
  longint       request_stall_cycles;

  // Register port
  longint       reg_rise_cycle;
  longint       reg_ack_cycle;
  logic [31:0]  reg_ack_data;
  bit           reg_ack_seen;
  bit           reg_req_seen;
  bit           reg_ack_last;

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

  // DRAM cache controller
  int           install_ready_pct;
  int           install_credit;
  int           install_pages;
  int           install_slice;
  longint       install_last_cycle;

  // Merge order
  bit           order_logging;
  int           fetch_order [$];
  int           install_order [$];

  // Cycles of the lane, fill and install transfers while logging is on
  bit           logging;
  longint       lane_log [SLICES][$];
  longint       fill_log [$];
  longint       install_log [$];

  // Pin checks
  int           reset_cycles;
  longint       reset_release_cycle;
  int           ready_rise_cycles;
  logic [SLICES-1:0] rsp_pending;
  logic [BEAT_BITS+TAG_BITS+1:0] rsp_held [SLICES];
  bit           fetch_pending;
  logic [FETCH_BITS-1:0] fetch_held;
  bit           install_pending;
  logic [BEAT_BITS+INSTALL_ADDR_BITS:0] install_held;

  function automatic bit chance(int pct);
    return ($urandom % 100) < pct;
  endfunction

  function automatic int slice_of(int unsigned page);
    return page % SLICES;
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle: transfers, model, drivers
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin : bench_cycle
    bit          last;
    flash_page_t head;
    int          slice;

    cycle = cycle + 1;
    now   = cycle;

    if (!rst_n) begin
      // The unit resets within eight cycles of rst_n falling
      reset_cycles++;
      if (reset_cycles > 8 && (req_ready || fill_ready || fetch_valid || install_valid || reg_ack || rsp_valid != '0))
        fail($sformatf("an output valid, ready or reg_ack is high %0d cycles into reset", reset_cycles));
      for (int k = 0; k < SLICES; k++)
        model[k].clear();
      flash_queue.delete();
      flash_beat      = 0;
      install_slice   = -1;
      rsp_pending     = '0;
      fetch_pending   = 0;
      install_pending = 0;
      reg_req_seen    = 0;
      reg_ack_last    = 0;
      status_expected = '0;
      req_valid     <= present_in_reset && host_queue.size() != 0;
      req_data      <= host_queue.size() != 0 ? host_queue[0] : '0;
      rsp_ready     <= '0;
      fetch_ready   <= 1'b0;
      fill_valid    <= 1'b0;
      fill_err      <= 1'b0;
      install_ready <= 1'b0;
      reset_release_cycle = -1;
      last_progress = cycle;
    end else begin
      reset_cycles = 0;
      if (reset_release_cycle < 0)
        reset_release_cycle = cycle;
      if (ready_rise_cycles < 0 && req_ready)
        ready_rise_cycles = int'(cycle - reset_release_cycle);

      // Valid and data hold until the transfer
      for (int k = 0; k < SLICES; k++) begin
        if (rsp_pending[k] && (!rsp_valid[k] ||
            {rsp_data[k*BEAT_BITS +: BEAT_BITS], rsp_tag[k*TAG_BITS +: TAG_BITS], rsp_err[k], rsp_last[k]} !== rsp_held[k]))
          fail($sformatf("lane %0d: response changed or withdrawn before its transfer", k));
        rsp_pending[k] = rsp_valid[k] && !rsp_ready[k];
        rsp_held[k]    = {rsp_data[k*BEAT_BITS +: BEAT_BITS], rsp_tag[k*TAG_BITS +: TAG_BITS], rsp_err[k], rsp_last[k]};
      end
      if (fetch_pending && (!fetch_valid || fetch_data !== fetch_held))
        fail("fetch changed or withdrawn before its transfer");
      if (install_pending && (!install_valid || {install_data, install_addr, install_poison} !== install_held))
        fail("install beat changed or withdrawn before its transfer");
      fetch_pending   = fetch_valid && !fetch_ready;
      fetch_held      = fetch_data;
      install_pending = install_valid && !install_ready;
      install_held    = {install_data, install_addr, install_poison};

      // Register port
      if (reg_req && !reg_req_seen)
        reg_rise_cycle = cycle;
      if (reg_ack) begin
        if (!reg_req || reg_ack_seen)
          fail("reg_ack with no access in progress");
        else if (cycle - reg_rise_cycle > 4)
          fail($sformatf("reg_ack %0d cycles after reg_req rose", cycle - reg_rise_cycle));
        if (reg_ack_last)
          fail("reg_ack high for more than one cycle");
        reg_ack_seen  = 1;
        reg_ack_cycle = cycle;
        reg_ack_data  = reg_rdata;
      end
      reg_ack_last = reg_ack;
      reg_req_seen = reg_req;

      // Install beat
      last = 0;
      if (install_valid && install_ready) begin
        slice = slice_of(install_addr[35:8]);
        if (install_slice >= 0 && slice != install_slice)
          fail($sformatf("install beat of slice %0d inside a page of slice %0d", slice, install_slice));
        install_slice = slice;
        last = model[slice].install(install_data, install_poison, install_addr);
        if (last) begin
          if (order_logging)
            install_order.push_back(slice);

          // Requests accepted up to this cycle still match the page
          model[slice].install_done();
          install_pages++;
          install_slice      = -1;
          install_last_cycle = cycle;
        end
        if (install_credit > 0)
          install_credit--;
        if (logging)
          install_log.push_back(cycle);
        last_progress = cycle;
      end

      // Fill beat
      if (fill_valid && fill_ready) begin
        head = flash_queue[0];
        if (logging)
          fill_log.push_back(cycle);
        if (fill_err)
          status_expected[slice_of(head.page)] = 1'b1;
        model[slice_of(head.page)].fill(fill_err);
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
        entry.fetch       = model[slice_of(entry.page)].fetch(fetch_data);
        entry.ready_cycle = cycle + flash_latency_min + ($urandom % (flash_latency_max - flash_latency_min + 1));
        entry.error_beat  = -1;
        if (fill_error_at.exists(entry.page)) begin
          entry.error_beat = fill_error_at[entry.page];
          fill_error_at.delete(entry.page);
        end else if (chance(fill_error_pct)) begin
          entry.error_beat = $urandom % BEATS_PER_PAGE;
        end
        flash_queue.push_back(entry);
        if (order_logging)
          fetch_order.push_back(slice_of(entry.page));
        fetch_count++;
        last_progress = cycle;
      end

      // Request
      if (req_valid && req_ready) begin
        ref_request request;
        slice   = req_data[13:12];
        request = model[slice].request(req_data);
        accepted[request.tag] = request;
        void'(host_queue.pop_front());
        last_progress = cycle;
      end
      if (req_valid && !req_ready)
        request_stall_cycles++;

      // Response beats
      for (int k = 0; k < SLICES; k++)
        if (rsp_valid[k] && rsp_ready[k]) begin
          model[k].response(rsp_data[k*BEAT_BITS +: BEAT_BITS], rsp_err[k], rsp_tag[k*TAG_BITS +: TAG_BITS], rsp_last[k]);
          if (logging)
            lane_log[k].push_back(cycle);
          last_progress = cycle;
        end

      // Host driver
      if (!req_valid || req_ready) begin
        if (host_queue.size() != 0 && !chance(request_gap_pct)) begin
          req_valid <= 1'b1;
          req_data  <= host_queue[0];
        end else begin
          req_valid <= 1'b0;
        end
      end
      for (int k = 0; k < SLICES; k++)
        rsp_ready[k] <= chance(response_ready_pct[k]);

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

      // DRAM cache controller
      install_ready <= chance(install_ready_pct) && install_credit != 0;
    end

    // Watchdog
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s ran past %0d cycles", test, cycle_limit));
      finish_run();
    end
    if (cycle - last_progress > 5000) begin
      fail("watchdog: no transfer on any link for 5000 cycles");
      $display("  req %0b/%0b fetch %0b/%0b fill %0b/%0b install %0b/%0b rsp %04b/%04b, %0d pages at the flash, beat %0d",
               req_valid, req_ready, fetch_valid, fetch_ready, fill_valid, fill_ready, install_valid, install_ready,
               rsp_valid, rsp_ready, flash_queue.size(), flash_beat);
      for (int k = 0; k < SLICES; k++) begin
        $display("  slice%0d: %0d pages waiting for their fill, %0d staged and not installed", k,
                 model[k].unfilled_count(), model[k].uninstalled());
        model[k].show_outstanding();
      end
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
      host_queue.push_front(request_word(tag, address));
    else
      host_queue.push_back(request_word(tag, address));
    return tag;
  endfunction

  function automatic int unsigned send(int unsigned page, int line);
    return send_word(line_address(window, page, line));
  endfunction

  int unsigned page_counter;

  // A fresh page of the given slice
  function automatic int unsigned new_page(int slice);
    page_counter = page_counter + 32'h0001_3574;
    return ((page_counter & 32'h0FFF_FFFC) | slice);
  endfunction

  task automatic wait_sent();
    while (host_queue.size() != 0 || req_valid)
      tick();
  endtask

  task automatic wait_accepted(int unsigned tag);
    while (!accepted.exists(tag))
      tick();
  endtask

  function automatic int outstanding();
    int count;
    count = 0;
    for (int k = 0; k < SLICES; k++)
      count += model[k].outstanding.num();
    return count;
  endfunction

  function automatic int uninstalled();
    int count;
    count = 0;
    for (int k = 0; k < SLICES; k++)
      count += model[k].uninstalled();
    return count;
  endfunction

  function automatic bit installing();
    for (int k = 0; k < SLICES; k++)
      if (model[k].installing != null)
        return 1;
    return 0;
  endfunction

  task automatic wait_answered();
    wait_sent();
    while (outstanding() != 0)
      tick();
  endtask

  function automatic ref_epoch held_epoch(int slice, int unsigned page);
    return model[slice].held_page.exists(page) ? model[slice].held_page[page] : null;
  endfunction

  function automatic ref_epoch epoch_of(int unsigned tag);
    ref_request request;
    request = accepted[tag];
    if (request.held != null && request.next == null)
      return request.held;
    return request.next;
  endfunction

  task automatic wait_quiet(bit installs = 1);
    int still;
    still = 0;
    while (still < 16) begin
      tick();
      if (host_queue.size() == 0 && !req_valid && outstanding() == 0 &&
          flash_queue.size() == 0 && !fill_valid && !installing() &&
          (!installs || uninstalled() == 0) &&
          rsp_valid == '0 && !fetch_valid && !(installs && install_valid))
        still++;
      else
        still = 0;
    end
    for (int k = 0; k < SLICES; k++)
      model[k].check_quiet(0);
  endtask

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    reg_ack_seen = 0;
    reg_write    = write;
    reg_addr     = address;
    reg_wdata    = data;
    reg_req      = 1'b1;
    waited       = 0;
    while (!reg_ack_seen && waited < 12) begin
      tick();
      waited++;
    end
    if (!reg_ack_seen)
      fail($sformatf("no reg_ack for the access to register %02h", address));
    read_data = reg_ack_data;
    if (write && reg_ack_seen && read_data !== '0)
      fail($sformatf("reg_rdata %08h with the ack of a write", read_data));
    reg_req = 1'b0;
    tick();
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_access(0, address, '0, value);
    if (value !== expected)
      fail($sformatf("register %02h (%s) reads %08h, expected %08h", address, what, value, expected));
  endtask

  task automatic set_window(logic [7:0] value);
    reg_write_word(8'h01, {24'h0, value});
    window = value;
    for (int k = 0; k < SLICES; k++)
      model[k].window = value;
    tick(4);
  endtask

  // Event counters against the model, with the unit quiet
  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] classes;
    for (int k = 0; k < SLICES; k++) begin
      classes = 0;
      for (int e = 0; e < 8; e++) begin
        reg_access(0, 8'h10 + 8 * k + e, '0, value);
        if (e == EVENT_MISS || e == EVENT_MERGE || e == EVENT_STAGED)
          classes += value;
        if (e == 7) begin
          if (value !== '0)
            fail($sformatf("slice %0d: event address 7 reads %08h", k, value));
        end else if (e != EVENT_MERGE && e != EVENT_STAGED && value !== model[k].expected[e]) begin
          fail($sformatf("slice %0d: event %0d counter reads %0d, expected %0d", k, e, value, model[k].expected[e]));
        end
      end
      if (classes < model[k].data_answers || classes > model[k].good_requests)
        fail($sformatf("slice %0d: miss, merge and staged counters add to %0d for %0d good requests (%0d answered with data)",
                       k, classes, model[k].good_requests, model[k].data_answers));
    end
    reg_expect(8'h02, status_expected, "STATUS");
  endtask

  task automatic default_knobs();
    request_gap_pct    = 0;
    fetch_ready_pct    = 100;
    install_ready_pct  = 100;
    install_credit     = -1;
    fill_gap_pct       = 0;
    flash_latency_min  = 4;
    flash_latency_max  = 4;
    fill_error_pct     = 0;
    flash_hold         = 0;
    fill_credit        = -1;
    present_in_reset   = 0;
    for (int k = 0; k < SLICES; k++)
      response_ready_pct[k] = 100;
  endtask

  task automatic random_knobs();
    request_gap_pct   = 5 + $urandom % 40;
    fetch_ready_pct   = 30 + $urandom % 60;
    install_ready_pct = 30 + $urandom % 60;
    fill_gap_pct      = 5 + $urandom % 40;
    flash_latency_min = 0;
    flash_latency_max = 80;
    for (int k = 0; k < SLICES; k++)
      response_ready_pct[k] = 30 + $urandom % 70;
  endtask

  function automatic logic [47:0] bad_address(int unsigned page, int line);
    logic [47:0] address;
    address = line_address(window, page, line);
    if (chance(50))
      address[47:40] = address[47:40] ^ (8'h01 << ($urandom % 8));
    else
      address[5:0] = address[5:0] | (6'h01 << ($urandom % 6));
    return address;
  endfunction

  // The host keeps each slice below its table and waiter limits, which keeps
  // the random runs clear of the case that table_full covers.
  function automatic bit slice_crowded(int slice);
    return host_queue.size() > 4 ||
           model[slice].outstanding.num() >= 40 ||
           model[slice].held_page.num() + model[slice].pending_page.num() >= MISS_ENTRIES - 6;
  endfunction

  task automatic random_traffic(int requests, int pool_size, int new_page_pct, int bad_pct);
    int unsigned pool [$];
    int unsigned page;
    int          sent;

    for (int i = 0; i < pool_size; i++)
      pool.push_back(new_page(i % SLICES));
    sent = 0;
    while (sent < requests) begin
      for (int burst = 1 + $urandom % 32; burst > 0 && sent < requests; burst--) begin
        if (chance(new_page_pct))
          pool[$urandom % pool.size()] = new_page($urandom % SLICES);
        page = pool[$urandom % pool.size()];
        while (slice_crowded(slice_of(page)))
          tick();
        if (chance(bad_pct))
          void'(send_word(bad_address(page, $urandom % 64)));
        else
          void'(send(page, $urandom % 64));
        sent++;
      end
      while (host_queue.size() > 32)
        tick();
      tick($urandom % 40);
    end
  endtask

  // ===========================================================================
  // Workload: staged-line reads on all four lanes while pages fill and install
  // ===========================================================================
  // Two pages a slice are staged with installs held. Three misses a slice
  // are then fetched with the flash held, each with merges on lines 16, 32
  // and 48. From cycle 0 the fills run at the link's full rate, every staged
  // page installs, and one staged-line read a cycle goes out in slice order,
  // one every four cycles for each slice. The waiters' lines come on top of
  // the reads, so every lane has lines in hand once its first page has
  // filled. All four lanes are counted over one window that starts after
  // the first page of every slice and ends before the last read is offered.
  localparam int WORKLOAD_STAGED = 2;
  localparam int WORKLOAD_MISSES = 3;
  localparam int WORKLOAD_CYCLES = 3072;
  localparam int WORKLOAD_SETTLE = 1024;
  localparam int WORKLOAD_WINDOW = 2000;

  function automatic int count_between(longint log [$], longint from, longint to);
    int count;
    count = 0;
    foreach (log[i])
      if (log[i] >= from && log[i] < to)
        count++;
    return count;
  endfunction

  // A staged page of the slice whose install has at least 64 beats to go,
  // so that the read is accepted well before the page stops matching
  function automatic int unsigned readable_page(int slice, int unsigned pages [$]);
    int unsigned choices [$];
    ref_epoch    epoch;
    foreach (pages[i]) begin
      if (slice_of(pages[i]) != slice)
        continue;
      epoch = held_epoch(slice, pages[i]);
      if (epoch != null)
        if (epoch.fill_end >= 0 && epoch.install_beats < BEATS_PER_PAGE - 64)
          choices.push_back(pages[i]);
    end
    if (choices.size() == 0) begin
      fail($sformatf("workload: no staged page of slice %0d to read", slice));
      return new_page(slice);
    end
    return choices[$urandom % choices.size()];
  endfunction

  task automatic workload_miss(int slice, ref int unsigned pages [$], input bit merges);
    int unsigned page;
    page = new_page(slice);
    pages.push_back(page);
    void'(send(page, 0));
    if (merges)
      for (int line = 16; line < 64; line += 16)
        void'(send(page, line));
  endtask

  task automatic test_workload();
    int unsigned pages [$];
    int          fetches_before;
    int          slice;
    longint      start;
    longint      window_start;
    longint      window_end;
    int          beats [SLICES];
    int          total;
    int          fills;
    int          installs;
    real         gbps;

    // Pages staged before the window
    install_ready_pct = 0;
    flash_latency_min = 10;
    flash_latency_max = 10;
    for (int i = 0; i < WORKLOAD_STAGED; i++)
      for (int k = 0; k < SLICES; k++)
        workload_miss(k, pages, 0);
    wait_answered();
    while (uninstalled() < WORKLOAD_STAGED * SLICES)
      tick();

    // Misses and merges, their fills held at the first beat
    flash_hold     = 1;
    fetches_before = fetch_count;
    for (int i = 0; i < WORKLOAD_MISSES; i++)
      for (int k = 0; k < SLICES; k++)
        workload_miss(k, pages, 1);
    while (fetch_count < fetches_before + WORKLOAD_MISSES * SLICES)
      tick();
    wait_sent();
    tick(20);

    // Cycle 0: fills and installs start with the reads
    for (int k = 0; k < SLICES; k++)
      lane_log[k].delete();
    fill_log.delete();
    install_log.delete();
    logging           = 1;
    flash_hold        = 0;
    install_ready_pct = 100;
    start = cycle + 1;
    for (int i = 0; i < WORKLOAD_CYCLES; i++) begin
      slice = i % SLICES;
      void'(send(readable_page(slice, pages), $urandom % 64));
      tick();
    end
    logging = 0;

    window_start = start + WORKLOAD_SETTLE;
    window_end   = window_start + WORKLOAD_WINDOW;
    total = 0;
    for (int k = 0; k < SLICES; k++) begin
      beats[k] = count_between(lane_log[k], window_start, window_end);
      total += beats[k];
    end
    fills    = count_between(fill_log, window_start, window_end);
    installs = count_between(install_log, window_start, window_end);
    gbps = (real'(total) * 16.0) / (real'(WORKLOAD_WINDOW) * period_ns);
    $display("FIGURE response_gbps %0.2f", gbps);
    $display("workload: lane beats %0d %0d %0d %0d, %0d fill beats and %0d install beats in cycles %0d to %0d",
             beats[0], beats[1], beats[2], beats[3], fills, installs, window_start, window_end - 1);
    if (fills == 0 || installs == 0)
      fail($sformatf("workload: %0d fill beats and %0d install beats in the measured window", fills, installs));

    wait_quiet();
  endtask

  // ===========================================================================
  // Register port
  // ===========================================================================
  task automatic test_registers();
    logic [7:0]  unlisted [5];
    int unsigned page;

    unlisted = '{8'h03, 8'h0F, 8'h30, 8'h80, 8'hFF};

    reg_expect(8'h00, ID_VALUE, "ID");
    reg_expect(8'h01, 32'h0000_0000, "WINDOW after reset");
    reg_expect(8'h02, 32'h0000_0000, "STATUS after reset");
    for (int address = 8'h10; address < 8'h30; address++)
      reg_expect(address[7:0], 32'h0, "EVENT after reset");

    // Read-only and unlisted addresses
    reg_write_word(8'h00, 32'h1234_5678);
    reg_expect(8'h00, ID_VALUE, "ID after a write");
    foreach (unlisted[i]) begin
      reg_write_word(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 32'h0, "unlisted address");
    end
    reg_expect(8'h01, 32'h0000_0000, "WINDOW after writes elsewhere");

    // Window, whose bits 31:8 read zero
    reg_write_word(8'h01, 32'hFFFF_FFC3);
    window = 8'hC3;
    for (int k = 0; k < SLICES; k++)
      model[k].window = window;
    reg_expect(8'h01, 32'h0000_00C3, "WINDOW after a write of ones to bits 31:8");
    reg_write_word(8'h01, 32'h5A5A_5A00);
    reg_expect(8'h01, 32'h0000_0000, "WINDOW after a write to bits 31:8 alone");
    set_window(8'hC3);
    reg_expect(8'h01, 32'h0000_00C3, "WINDOW");
    for (int k = 0; k < SLICES; k++) begin
      page = new_page(k);
      for (int i = 0; i < 3 + k; i++)
        void'(send(page, i * 5));
      void'(send_word(bad_address(page, 1)));
    end
    wait_quiet();
    check_counters();

    // Counters are read-only
    reg_write_word(8'h10, 32'h0);
    reg_write_word(8'h18, 32'hFFFF_FFFF);
    check_counters();

    // Aborts set STATUS, which clears by writing ones
    page = new_page(2);
    fill_error_at[page] = 40;
    void'(send(page, 9));
    void'(send(page, 30));
    page = new_page(3);
    fill_error_at[page] = 255;
    void'(send(page, 0));
    wait_quiet();
    check_counters();
    reg_write_word(8'h02, 32'h0000_0004);
    status_expected[2] = 1'b0;
    check_counters();
    reg_write_word(8'h02, 32'hFFFF_FFFF);
    status_expected = '0;
    reg_expect(8'h02, 32'h0, "STATUS after clearing");

    // Accesses back to back with traffic
    random_knobs();
    fork
      random_traffic(600, 12, 5, 3);
      for (int i = 0; i < 80; i++) begin
        reg_expect(8'h00, ID_VALUE, "ID under traffic");
        reg_expect(8'h01, {24'h0, window}, "WINDOW under traffic");
      end
    join
    default_knobs();
    wait_quiet();
    check_counters();
  endtask

  // ===========================================================================
  // Register decode: every unlisted address
  // ===========================================================================
  // Reads of slices 0 and 1 and an abort in slice 1 leave their counters
  // and STATUS non-zero. Every address from 0x03 to 0xFF that the register
  // table does not list must then read zero, before and after a write of
  // ones to it, and the writes must leave WINDOW, STATUS and the counters as
  // they were.
  function automatic bit listed_address(int address);
    return address <= 8'h02 || (address >= 8'h10 && address <= 8'h2F);
  endfunction

  task automatic test_register_decode();
    int unsigned page;
    int          unlisted;

    for (int k = 0; k < 2; k++) begin
      page = new_page(k);
      for (int i = 0; i < 4; i++)
        void'(send(page, i * 9));
      void'(send(page, 0));
      void'(send_word(bad_address(page, 3)));
    end
    page = new_page(1);
    fill_error_at[page] = 20;
    void'(send(page, 2));
    wait_quiet();
    check_counters();
    for (int k = 0; k < 2; k++)
      if (model[k].expected[EVENT_REQUEST] == 0 || model[k].expected[EVENT_MISS] == 0)
        fail($sformatf("register decode: slice %0d counted no request or miss", k));
    reg_expect(8'h02, 32'h0000_0002, "STATUS after an abort in slice 1");

    unlisted = 0;
    for (int address = 8'h03; address <= 8'hFF; address++)
      if (!listed_address(address)) begin
        reg_expect(address[7:0], 32'h0, "unlisted address");
        unlisted++;
      end
    $display("register decode: %0d unlisted addresses read", unlisted);

    for (int address = 8'h03; address <= 8'hFF; address++)
      if (!listed_address(address))
        reg_write_word(address[7:0], 32'hFFFF_FFC3);
    reg_expect(8'h00, ID_VALUE, "ID after writes to unlisted addresses");
    reg_expect(8'h01, {24'h0, window}, "WINDOW after writes to unlisted addresses");
    check_counters();
    for (int address = 8'h03; address <= 8'hFF; address++)
      if (!listed_address(address))
        reg_expect(address[7:0], 32'h0, "unlisted address after a write of ones");
  endtask

  // ===========================================================================
  // Slots of one slice busy: the shared fill link stops for every slice
  // ===========================================================================
  // Four pages of the slice staged, then a fifth page of it, and a page of
  // the slice two places on behind it on the link
  task automatic slots_wait_on(int slice);
    int unsigned pages [PAGE_SLOTS];
    int unsigned blocked;
    int unsigned other_tag;
    int unsigned staged_tag;
    int          other;

    other = (slice + 2) % SLICES;
    install_ready_pct = 0;
    for (int i = 0; i < PAGE_SLOTS; i++) begin
      pages[i] = new_page(slice);
      void'(send(pages[i], i));
    end
    wait_answered();
    while (uninstalled() < PAGE_SLOTS)
      tick();

    fill_stall_cycles = 0;
    blocked = new_page(slice);
    void'(send(blocked, 8));
    tick(20);
    other_tag = send(new_page(other), 4);
    staged_tag = send(pages[2], 33);
    tick(400);
    if (fill_stall_cycles < 300)
      fail($sformatf("fill_ready low for only %0d cycles with every slot of slice %0d staged", fill_stall_cycles, slice));
    if (!accepted.exists(staged_tag) || !accepted[staged_tag].answered)
      fail($sformatf("staged-line read of slice %0d not answered while the fill link waits", slice));
    if (accepted.exists(other_tag) && accepted[other_tag].answered)
      fail($sformatf("page of slice %0d filled past a page of slice %0d that waits for a slot", other, slice));
    $display("slots wait, slice %0d: fill_ready low for %0d cycles", slice, fill_stall_cycles);

    install_ready_pct = 100;
    wait_quiet();
  endtask

  task automatic test_slots_wait();
    for (int slice = 0; slice < SLICES; slice++)
      slots_wait_on(slice);

    // Again with traffic on every slice and installs trickling out
    random_knobs();
    install_ready_pct = 10;
    random_traffic(300, 20, 6, 0);
    install_ready_pct = 100;
    wait_quiet();
    check_counters();
  endtask

  // ===========================================================================
  // More pages of one slice than miss-table entries
  // ===========================================================================
  // Offers reads of one page of slice 1 with the flash held, so that its
  // waiters run out, and returns how many the top took
  task automatic fill_slice_one(int count, output int taken);
    int unsigned page;
    int unsigned tags [$];
    int          waited;

    page = new_page(1);
    for (int i = 0; i < count; i++)
      tags.push_back(send(page, i % 64));
    waited = 0;
    while ((host_queue.size() != 0 || req_valid) && waited < 200) begin
      tick();
      waited = (req_valid && !req_ready) ? waited + 1 : 0;
    end
    taken = 0;
    foreach (tags[i])
      if (accepted.exists(tags[i]))
        taken++;
  endtask

  // A slice held back stops the request port only once both entries of the
  // input buffer wait for it
  task automatic blocked_slice();
    int          others [3] = '{0, 2, 3};
    int unsigned staged [SLICES];
    int unsigned passing [$];
    int unsigned probe;
    int          taken;
    int          port_limit;
    int          waited;

    // Reads the top takes for slice 1 before req_ready stays low
    flash_hold = 1;
    fill_slice_one(WAITERS + 16, port_limit);
    $display("blocked slice: %0d reads of slice 1 taken before req_ready stays low", port_limit);
    if (port_limit != WAITERS + 4)
      fail($sformatf("%0d reads of one slice taken with its waiters in use, expected %0d in the slice and 4 in the spine",
                     port_limit, WAITERS));
    flash_hold = 0;
    wait_quiet();

    install_ready_pct = 0;
    foreach (others[i]) begin
      staged[others[i]] = new_page(others[i]);
      void'(send(staged[others[i]], 0));
    end
    wait_answered();
    while (uninstalled() < SLICES - 1)
      tick();

    // One fewer leaves an entry free for the other slices
    flash_hold = 1;
    fill_slice_one(port_limit - 1, taken);
    if (taken != port_limit - 1)
      fail($sformatf("%0d of %0d reads of slice 1 taken", taken, port_limit - 1));
    for (int i = 0; i < 12; i++)
      passing.push_back(send(staged[others[i % 3]], 1 + i));
    waited = 0;
    while (waited < 300 && !(accepted.exists(passing[passing.size() - 1]) &&
                             accepted[passing[passing.size() - 1]].answered)) begin
      tick();
      waited++;
    end
    foreach (passing[i])
      if (!accepted.exists(passing[i]) || !accepted[passing[i]].answered)
        fail($sformatf("read %0d of a staged page of slice %0d not answered while one request waits for slice 1",
                       i, others[i % 3]));

    // Both entries waiting for slice 1 stop the port
    void'(send(new_page(1), 33));
    probe = send(staged[0], 50);
    tick(300);
    if (accepted.exists(probe))
      fail("request accepted with both input buffer entries waiting for slice 1");

    flash_hold        = 0;
    install_ready_pct = 100;
    wait_quiet();
  endtask

  // With installs flowing, misses for a slice with a full table wait in the
  // spine at the end of each of its installs
  task automatic test_table_full();
    int unsigned page;
    int          fetches_before;

    blocked_slice();

    // A few pages first, so that the full table reuses released entries
    for (int k = 0; k < SLICES; k++) begin
      for (int i = 0; i < 4; i++)
        void'(send(new_page(k), i));
      wait_quiet();
      fetches_before = fetch_count;
      flash_hold     = 1;
      for (int i = 0; i < MISS_ENTRIES + 8; i++)
        void'(send(new_page(k), (i * 13) % 64));
      tick(300);
      $display("table full, slice %0d: %0d fetches with the flash held", k, fetch_count - fetches_before);
      if (fetch_count - fetches_before != MISS_ENTRIES)
        fail($sformatf("table full, slice %0d: %0d fetches with the flash held, expected %0d", k,
                       fetch_count - fetches_before, MISS_ENTRIES));
      request_stall_cycles = 0;
      flash_hold = 0;
      wait_quiet();
      $display("table full, slice %0d: req_ready low for %0d cycles", k, request_stall_cycles);
    end

    // Waiter pool of each slice empty
    flash_latency_min = 200;
    flash_latency_max = 200;
    for (int k = 0; k < SLICES; k++) begin
      page = new_page(k);
      for (int i = 0; i < 80; i++)
        void'(send(i < 72 ? page : new_page(k), i % 64));
      wait_quiet();
    end
    check_counters();
  endtask

  // ===========================================================================
  // Reset in mid-traffic, then a request and a register access at once
  // ===========================================================================
  task automatic reset_unit(int cycles, bit register_through_reset);
    int unsigned tag;
    logic [31:0] value;

    rst_n = 1'b0;
    reg_req = 1'b0;
    host_queue.delete();
    window = 8'h00;
    for (int k = 0; k < SLICES; k++)
      model[k].window = 8'h00;
    tick(cycles - 2);
    present_in_reset = 1;
    tag = send_word(line_address(window, new_page($urandom % SLICES), $urandom % 64), 1);
    if (register_through_reset) begin
      reg_write = 1'b0;
      reg_addr  = 8'h00;
      reg_req   = 1'b1;
    end
    tick(2);
    ready_rise_cycles = -1;
    reg_ack_seen      = 0;
    rst_n = 1'b1;

    // First cycle with req_ready high takes the request; the register access
    // follows at once. A ready that rises at edge n after rst_n is sampled
    // high is first seen at edge n + 1.
    while (ready_rise_cycles < 0)
      tick();
    present_in_reset = 0;
    $display("FIGURE reset_ready_cycles %0d", ready_rise_cycles - 1);
    if (ready_rise_cycles - 1 > 12)
      fail($sformatf("req_ready rose %0d cycles after rst_n was sampled high", ready_rise_cycles - 1));
    if (!accepted.exists(tag) || accepted[tag].accept_cycle != reset_release_cycle + ready_rise_cycles)
      fail("request offered through reset not taken in the first cycle req_ready was high");
    if (register_through_reset) begin
      tick(10);
      if (reg_ack_seen)
        fail("reg_req held high through the end of reset started an access");
      reg_req = 1'b0;
      tick();
    end
    reg_expect(8'h00, ID_VALUE, "ID right after reset");
  endtask

  task automatic test_reset();
    int unsigned page;

    // During a fill, at beat 100 of a page
    flash_latency_min = 0;
    flash_latency_max = 0;
    page = new_page(2);
    for (int i = 0; i < 6; i++)
      void'(send(page, i * 10));
    void'(send(new_page(0), 0));
    while (!(flash_queue.size() != 0 && flash_beat >= 100))
      tick();
    reset_unit(8, 0);
    check_counters();
    for (int i = 0; i < 6; i++)
      void'(send(page, i * 10 + 1));
    wait_quiet();
    check_counters();

    // During an install, with reg_req held through the end of reset
    page = new_page(1);
    void'(send(page, 0));
    while (!installing())
      tick();
    tick(50);
    reset_unit(9, 1);
    void'(send(page, 1));
    wait_quiet();
    check_counters();

    // Random points of random traffic
    for (int round = 0; round < 3; round++) begin
      random_knobs();
      fork
        random_traffic(300, 12, 5, 2);
        begin
          tick(200 + $urandom % 600);
          reset_unit(8 + $urandom % 6, 0);
        end
      join
      random_knobs();
      wait_quiet();
      check_counters();
    end
  endtask

  // ===========================================================================
  // End of install against requests queued in the spine
  // ===========================================================================
  task automatic install_end(int offset, int slice);
    int unsigned page;
    int unsigned tags [6];
    ref_epoch    epoch;

    install_ready_pct = 0;
    page = new_page(slice);
    tags[0] = send(page, 0);
    wait_accepted(tags[0]);
    while (epoch_of(tags[0]).fetch < 0)
      tick();
    epoch = epoch_of(tags[0]);
    while (epoch.fill_end < 0)
      tick();
    wait_answered();

    // Hold the lane so that requests back up into the spine queue
    install_credit    = BEATS_PER_PAGE - 1;
    install_ready_pct = 100;
    while (epoch.install_beats < BEATS_PER_PAGE - 1)
      tick();
    response_ready_pct[slice] = 0;
    for (int i = 0; i < 4; i++)
      tags[i] = send(page, 10 + i);
    wait_sent();
    tick(10);

    if (offset >= 0) begin
      install_credit = 1;
      tick(offset);
      tags[4] = send(page, 20);
      tags[5] = send(page, 21);
    end else begin
      tags[4] = send(page, 20);
      tags[5] = send(page, 21);
      tick(-offset);
      install_credit = 1;
    end
    tick(20);
    response_ready_pct[slice] = 100;
    wait_answered();
    install_credit = -1;
    note($sformatf("install end: last beat at %0d, later reads accepted at %0d and %0d",
                   install_last_cycle, accepted[tags[4]].accept_cycle, accepted[tags[5]].accept_cycle));
    wait_quiet();
  endtask

  // A read queued in the spine through a whole fill and install, because its
  // slice has no waiter to spare, is still served from the staged page. A
  // read accepted after the last install beat fetches the page again.
  task automatic install_end_queued(int slice);
    int unsigned page;
    int unsigned other;
    int unsigned queued;
    int unsigned late;
    ref_epoch    epoch;

    install_ready_pct = 0;
    page = new_page(slice);
    void'(send(page, 1));
    wait_answered();
    while (uninstalled() == 0)
      tick();
    epoch = held_epoch(slice, page);

    flash_hold = 1;
    other = new_page(slice);
    for (int i = 0; i < WAITERS; i++)
      void'(send(other, i % 64));
    wait_sent();
    queued = send(page, 1);
    wait_accepted(queued);
    tick(50);

    install_ready_pct = 100;
    while (epoch.install_end < 0)
      tick();
    late = send(page, 1);
    wait_accepted(late);
    tick(300);
    flash_hold = 0;
    wait_answered();
    if (accepted[queued].source != epoch)
      fail("read queued in the spine across an install not served from the staged page");
    note($sformatf("install end, queued read: accepted at %0d, last install beat at %0d, answered at %0d",
                   accepted[queued].accept_cycle, epoch.install_end, accepted[queued].first_beat_cycle));
    wait_quiet();
    if (accepted[late].source == epoch)
      fail("read accepted after the last install beat served from the installed page");
  endtask

  // A read accepted at req within two cycles of the last install beat. Up to
  // the cycle of that beat it must be served from the staged page.
  task automatic install_end_race(int offset, int slice);
    int unsigned page;
    int unsigned tag;
    string       outcome;
    ref_epoch    epoch;

    install_ready_pct = 0;
    page = new_page(slice);
    void'(send(page, 0));
    wait_answered();
    while (uninstalled() == 0)
      tick();
    epoch = held_epoch(slice, page);

    install_credit    = BEATS_PER_PAGE - 1;
    install_ready_pct = 100;
    while (epoch.install_beats < BEATS_PER_PAGE - 1)
      tick();
    tick(4);
    if (offset >= 0) begin
      install_credit = 1;
      tick(offset);
      tag = send(page, 9);
    end else begin
      tag = send(page, 9);
      tick(-offset);
      install_credit = 1;
    end
    wait_answered();
    install_credit = -1;
    outcome = accepted[tag].source == epoch ? "staged page" : "fetched again";
    note($sformatf("install end race: read accepted at %0d, last install beat at %0d, %s", accepted[tag].accept_cycle,
                   epoch.install_end, outcome));
    wait_quiet();
  endtask

  // Reads of a staged page queued in the spine behind misses of the same
  // slice, which the slice cannot take with a full table or an empty waiter
  // pool. The reads overtake the misses in the install window and are served
  // from the staged page. The misses wait for install_done and free entries.
  task automatic install_end_overtake(int slice, bit waiters);
    int unsigned page;
    int unsigned other;
    int unsigned reads [$];
    int unsigned misses [$];
    int unsigned late;
    int          fetches_before;
    int          fetches_held;
    int          waited;
    ref_epoch    epoch;

    install_ready_pct = 0;
    page = new_page(slice);
    void'(send(page, 1));
    wait_answered();
    while (uninstalled() == 0)
      tick();
    epoch = held_epoch(slice, page);

    flash_hold     = 1;
    fetches_before = fetch_count;
    other          = new_page(slice);
    for (int i = 0; i < (waiters ? WAITERS : MISS_ENTRIES); i++)
      void'(send(waiters ? other : new_page(slice), i % 64));
    wait_sent();
    tick(20);
    fetches_held = fetch_count - fetches_before;

    // Spine order: miss, read, miss, read
    misses.push_back(send(new_page(slice), 5));
    reads.push_back(send(page, 9));
    misses.push_back(send(new_page(slice), 6));
    reads.push_back(send(page, 10));
    tick(50);
    foreach (reads[i])
      if (!accepted.exists(reads[i]) || accepted[reads[i]].answered)
        fail($sformatf("overtake: read %0d not waiting in the spine before the install", i));

    install_ready_pct = 100;
    while (epoch.install_end < 0)
      tick();
    late = send(page, 11);
    waited = 0;
    while (waited < 300 && !(accepted[reads[0]].answered && accepted[reads[1]].answered)) begin
      tick();
      waited++;
    end
    tick(200);
    foreach (reads[i])
      if (!accepted[reads[i]].answered)
        fail($sformatf("overtake, slice %0d: read %0d of the installing page not answered", slice, i));
      else if (accepted[reads[i]].source != epoch)
        fail($sformatf("overtake, slice %0d: read %0d of the installing page not served from the staged page", slice, i));
    foreach (misses[i])
      if (accepted.exists(misses[i]) && accepted[misses[i]].answered)
        fail($sformatf("overtake, slice %0d: miss %0d answered with the flash held", slice, i));
    if (fetch_count - fetches_before != fetches_held)
      fail($sformatf("overtake, slice %0d: %0d fetches past the slice's limits", slice,
                     fetch_count - fetches_before - fetches_held));
    note($sformatf("overtake, slice %0d: last install beat at %0d, reads answered at %0d and %0d", slice,
                   epoch.install_end, accepted[reads[0]].first_beat_cycle, accepted[reads[1]].first_beat_cycle));

    flash_hold = 0;
    wait_quiet();
    if (accepted[late].source == epoch)
      fail($sformatf("overtake, slice %0d: read accepted after the last install beat served from the installed page", slice));
  endtask

  // Twelve reads of the installing page offered with the lane held and the
  // last beat waiting at the east link. The slice takes six, the input
  // buffer two, and as the lane drains each read that leaves the buffer is
  // replaced by a younger one, in entry 0 and in entry 1 by turns. Every read
  // was accepted before the last beat, so each must be passed in the window.
  task automatic install_end_buffer(int slice);
    int unsigned page;
    int unsigned tags [$];
    int          waited;
    int          answered;
    ref_epoch    epoch;

    install_ready_pct = 0;
    page = new_page(slice);
    void'(send(page, 0));
    wait_answered();
    while (uninstalled() == 0)
      tick();
    epoch = held_epoch(slice, page);

    install_credit    = BEATS_PER_PAGE - 1;
    install_ready_pct = 100;
    while (epoch.install_beats < BEATS_PER_PAGE - 1)
      tick();
    tick(4);
    response_ready_pct[slice] = 0;
    for (int i = 0; i < 12; i++)
      tags.push_back(send(page, 20 + i));
    tick(40);

    response_ready_pct[slice] = 100;
    waited   = 0;
    answered = 0;
    while (waited < 300 && answered < tags.size()) begin
      tick();
      waited++;
      answered = 0;
      foreach (tags[i])
        if (accepted.exists(tags[i]) && accepted[tags[i]].answered)
          answered++;
    end
    if (answered < tags.size())
      fail($sformatf("buffer pick, slice %0d: %0d of %0d reads of the installing page answered with its last beat held",
                     slice, answered, tags.size()));
    foreach (tags[i])
      if (accepted.exists(tags[i]) && accepted[tags[i]].answered && accepted[tags[i]].source != epoch)
        fail($sformatf("buffer pick, slice %0d: read %0d not served from the staged page", slice, i));

    install_credit = 1;
    while (epoch.install_end < 0)
      tick();
    install_credit = -1;
    wait_quiet();
  endtask

  task automatic test_install_end();
    install_end_queued(2);
    for (int slice = 0; slice < SLICES; slice++)
      install_end_overtake(slice, slice % 2);
    for (int slice = 0; slice < SLICES; slice++)
      install_end_buffer(slice);
    for (int offset = -2; offset <= 2; offset++)
      install_end_race(offset, (offset + 2) % SLICES);
    for (int offset = -3; offset <= 4; offset++)
      install_end(offset, (offset + 3) % SLICES);

    // Installs of every slice racing reads of the same pages
    random_knobs();
    install_ready_pct = 60;
    random_traffic(500, 8, 3, 0);
    wait_quiet();
    check_counters();
  endtask

  // ===========================================================================
  // Staged-line reads while a page fills, in every page slot
  // ===========================================================================
  // With installs held, the pages of one slice take slots 0 to 3 in turn.
  // Each fill stops after 100 beats, lines 0 to 24. A read of one of those
  // lines, then a read of the page staged before it, must both be answered
  // while the fill waits, in that order.
  task automatic test_slot_reads();
    int unsigned pages [PAGE_SLOTS];
    int unsigned reads [2];
    int unsigned miss;
    int          waited;
    ref_epoch    epoch;

    for (int slice = 0; slice < SLICES; slice++) begin
      install_ready_pct = 0;
      for (int slot = 0; slot < PAGE_SLOTS; slot++) begin
        pages[slot] = new_page(slice);
        fill_credit = 100;
        miss = send(pages[slot], 0);
        wait_accepted(miss);
        while (epoch_of(miss).beats < 100)
          tick();
        epoch = epoch_of(miss);
        tick(20);

        reads[0] = send(pages[slot], 5);
        if (slot == 0)
          reads[1] = send(pages[slot], 6);
        else
          reads[1] = send(pages[slot - 1], 40);
        waited = 0;
        while (waited < 100 && !(accepted.exists(reads[0]) && accepted[reads[0]].answered &&
                                 accepted.exists(reads[1]) && accepted[reads[1]].answered)) begin
          tick();
          waited++;
        end
        foreach (reads[i])
          if (!accepted.exists(reads[i]) || !accepted[reads[i]].answered)
            fail($sformatf("slot reads, slice %0d slot %0d: read %0d of a valid line not answered while the fill waits",
                           slice, slot, i));

        fill_credit = -1;
        while (epoch.fill_end < 0)
          tick();
        wait_answered();
      end
      install_ready_pct = 100;
      wait_quiet();
    end
    for (int slice = 0; slice < SLICES; slice++)
      reuse_replay(slice);
    check_counters();
  endtask

  // Page A fills and installs, and page B waits for its fill. A new miss
  // then takes A's entry, the one filled last. B's miss and a merge on its
  // next line must be replayed within 100 cycles once B's fill stops after
  // 100 beats, so the chain of the idle entry must not hold up B's walk.
  task automatic reuse_replay(int slice);
    int unsigned misses [2];
    int unsigned merge;
    int          waited;
    ref_epoch    epoch;

    fill_credit = BEATS_PER_PAGE;
    foreach (misses[i])
      misses[i] = send(new_page(slice), 3);
    wait_accepted(misses[1]);
    while (epoch_of(misses[0]).install_end < 0 || epoch_of(misses[1]).fetch < 0)
      tick();
    tick(20);

    epoch = epoch_of(misses[1]);
    void'(send(new_page(slice), 0));
    merge = send(epoch.page, 4);
    wait_sent();
    tick(30);
    fill_credit = 100;
    while (epoch.beats < 100)
      tick();
    waited = 0;
    while (waited < 100 && !(accepted[misses[1]].answered && accepted[merge].answered)) begin
      tick();
      waited++;
    end
    if (!accepted[misses[1]].answered || !accepted[merge].answered)
      fail($sformatf("reuse replay, slice %0d: waiters of valid lines not replayed while the fill waits", slice));
    fill_credit = -1;
    wait_quiet();
  endtask

  // ===========================================================================
  // Lane rate while a page fills in the same slice
  // ===========================================================================
  // As the slice bench's lane_rate, at the top for slice 2. Page H is staged
  // and held back from the east link, and the miss of page F is fetched.
  // From cycle 0 F fills one beat a cycle at the fill port, and a
  // staged-line read of H to a random line is offered at req every fourth
  // cycle. Lane 2 must carry a beat in each of the 256 cycles from the first
  // beat of the first read, which the line of F's miss shares. With install
  // set, page G, staged before H, installs through the same cycles. F's 256
  // beats must be accepted in 256 cycles, with fill_ready high throughout.
  localparam int LANE_RATE_SLICE  = 2;
  localparam int LANE_RATE_CYCLES = BEATS_PER_PAGE;

  task automatic stage_page(int unsigned page, output ref_epoch epoch);
    int unsigned tag;
    tag = send(page, 0);
    wait_accepted(tag);
    while (epoch_of(tag).fetch < 0)
      tick();
    epoch = epoch_of(tag);
    while (epoch.fill_end < 0)
      tick();
  endtask

  task automatic lane_rate(bit install);
    int unsigned page_h;
    int unsigned miss;
    int unsigned reads [$];
    ref_epoch    staged;
    ref_epoch    filling;
    longint      first_accept;
    longint      first_beat;
    int          beats;
    int          installs;
    string       what;

    what = install ? "lane rate with an install" : "lane rate";
    install_ready_pct = 0;
    if (install)
      stage_page(new_page(LANE_RATE_SLICE), staged);
    page_h = new_page(LANE_RATE_SLICE);
    stage_page(page_h, staged);
    wait_answered();

    flash_hold = 1;
    miss = send(new_page(LANE_RATE_SLICE), 0);
    wait_accepted(miss);
    while (epoch_of(miss).fetch < 0)
      tick();
    filling = epoch_of(miss);
    tick(20);

    // Cycle 0
    lane_log[LANE_RATE_SLICE].delete();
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
    while (filling.fill_end < 0)
      tick();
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
    beats      = count_between(lane_log[LANE_RATE_SLICE], first_beat, first_beat + LANE_RATE_CYCLES);
    installs   = count_between(install_log, first_accept, first_beat + LANE_RATE_CYCLES);
    $display("%s: %0d beats on lane %0d in the %0d cycles from cycle %0d, %0d install beats", what, beats,
             LANE_RATE_SLICE, LANE_RATE_CYCLES, first_beat, installs);
    if (beats != LANE_RATE_CYCLES)
      fail($sformatf("%s: %0d beats on lane %0d in the %0d cycles from the first read's first beat", what, beats,
                     LANE_RATE_SLICE, LANE_RATE_CYCLES));
    if (install && installs == 0)
      fail($sformatf("%s: no beat of page G installed", what));

    install_credit    = -1;
    install_ready_pct = 100;
    wait_quiet();
  endtask

  task automatic test_lane_rate();
    lane_rate(0);
    lane_rate(1);
    check_counters();
  endtask

  // ===========================================================================
  // Waiter order, with every waiter a predecessor once
  // ===========================================================================
  // Waiters of one page, answered in fill order of their lines and, for one
  // line, in acceptance order
  function automatic void check_replay_order(int unsigned tags [$], string what);
    ref_request requests [$];
    ref_request previous;
    ref_request request;
    ref_epoch   epoch;

    foreach (tags[i]) begin
      if (!accepted.exists(tags[i]) || !accepted[tags[i]].answered) begin
        fail($sformatf("%s: waiter %0d not answered", what, i));
        return;
      end
      requests.push_back(accepted[tags[i]]);
    end
    requests.sort() with (item.first_beat_cycle);
    epoch    = requests[0].source;
    previous = null;
    foreach (requests[i]) begin
      request = requests[i];
      if (request.source != epoch || epoch == null) begin
        fail($sformatf("%s: waiter of line %0d not served from the page's fill", what, request.line));
        return;
      end
      if (previous != null && (epoch.rank(request.line) < epoch.rank(previous.line) ||
                               (request.line == previous.line && request.id < previous.id)))
        fail($sformatf("%s: waiter of line %0d (id %0d) answered after line %0d (id %0d)", what,
                       request.line, request.id, previous.line, previous.id));
      previous = request;
    end
  endfunction

  // Lines 0 to 30 of one page in ascending order, so that each waiter is the
  // predecessor of the next, then lines 0 to 30 again, each of which goes
  // behind the first waiter of its line. With the flash held all of them
  // wait in the chain. For the upper half of the pool, 32 waiters of another
  // page hold the lower half during the first round and are replayed before
  // the second.
  task automatic chain_round(int slice, bit upper);
    int unsigned page;
    int unsigned other;
    int unsigned tags [$];
    int unsigned others [$];
    bit          done;

    flash_hold = 1;
    if (upper) begin
      other = new_page(slice);
      for (int line = 0; line < 32; line++)
        others.push_back(send(other, line));
    end
    page = new_page(slice);
    for (int line = 0; line <= 30; line++)
      tags.push_back(send(page, line));
    wait_sent();
    tick(60);

    if (upper) begin
      flash_hold = 0;
      while (flash_beat == 0)
        tick();
      flash_hold = 1;
      done = 0;
      while (!done) begin
        tick();
        done = 1;
        foreach (others[i])
          if (!accepted[others[i]].answered)
            done = 0;
      end
    end

    for (int line = 0; line <= 30; line++)
      tags.push_back(send(page, line));
    wait_sent();
    tick(60);
    flash_hold = 0;
    wait_answered();
    check_replay_order(tags, $sformatf("chain order, slice %0d%s", slice, upper ? ", upper waiters" : ""));
    wait_quiet();
  endtask

  // A miss on line 0 and a merge on line 12, of which only line 0 fills.
  // Once the miss is replayed, merges on lines 5 and 6 go ahead of line 12,
  // line 5 as the new head and line 6 behind it.
  task automatic chain_new_head(int slice);
    int unsigned page;
    int unsigned tags [$];
    int unsigned miss;

    fill_credit = 0;
    page = new_page(slice);
    miss = send(page, 0);
    tags.push_back(send(page, 12));
    wait_sent();
    tick(40);
    fill_credit = BEATS_PER_LINE;
    while (!accepted[miss].answered)
      tick();

    tags.push_back(send(page, 5));
    wait_sent();
    tick(20);
    tags.push_back(send(page, 6));
    wait_sent();
    tick(20);
    fill_credit = -1;
    wait_answered();
    check_replay_order(tags, $sformatf("chain order, slice %0d, new head", slice));
    wait_quiet();
  endtask

  task automatic test_chain_order();
    for (int slice = 0; slice < SLICES; slice++) begin
      chain_round(slice, 0);
      chain_round(slice, 1);
      chain_new_head(slice);
    end
    check_counters();
  endtask

  // ===========================================================================
  // Inserts pending at the end of a fill
  // ===========================================================================
  // Page Y fills up to its last beat, which waits at the flash, and page X
  // before it is installed and out of its window. Then a merge into a later
  // page Z, whose insert needs three macro cycles, two merges on Y's last
  // line and two misses follow. The last beat is let go at a swept offset so
  // that the fill ends while both inserts for Y are pending. Y's entry must
  // stay allocated until they are written, or a miss takes it and its chain.
  task automatic fill_end_race(int slice, int offset);
    int unsigned pages [3];
    int unsigned misses [3];
    int unsigned merges [2];

    foreach (pages[i])
      pages[i] = new_page(slice);

    // X, then Y, fetched before any beat
    fill_credit = 0;
    misses[0] = send(pages[0], 0);
    misses[1] = send(pages[1], 0);
    wait_accepted(misses[1]);
    while (epoch_of(misses[1]).fetch < 0)
      tick();

    // X fills and frees its entry, Z takes it
    fill_credit = 2 * BEATS_PER_PAGE - 1;
    while (epoch_of(misses[0]).fill_end < 0)
      tick();
    tick(10);
    misses[2] = send(pages[2], 0);
    wait_accepted(misses[2]);
    while (epoch_of(misses[2]).fetch < 0 || epoch_of(misses[1]).beats < BEATS_PER_PAGE - 1 ||
           epoch_of(misses[0]).install_end < 0)
      tick();
    tick(10);

    void'(send(pages[2], 5));
    merges[0] = send(pages[1], 63);
    merges[1] = send(pages[1], 63);
    void'(send(new_page(slice), 0));
    void'(send(new_page(slice), 0));
    tick(offset);
    fill_credit = -1;
    wait_answered();
    foreach (merges[i])
      if (accepted[merges[i]].source != epoch_of(misses[1]))
        fail($sformatf("fill end, slice %0d offset %0d: merge %0d on the last line not served from its page",
                       slice, offset, i));
    wait_quiet();
  endtask

  task automatic test_fill_end();
    for (int slice = 0; slice < SLICES; slice++)
      for (int offset = 1; offset <= 6; offset++)
        fill_end_race(slice, offset);
    check_counters();
  endtask

  // ===========================================================================
  // Round robin at the fetch and install merges
  // ===========================================================================
  // Between two fetches, or two installed pages, of one slice every other
  // slice has exactly one if it has more to come, and at most one otherwise.
  // Every slice's fetches or pages are waiting before the port opens, so a
  // slice with more to come is waiting at every grant.
  function automatic void check_rotation(int order [$], string what);
    int last_seen [SLICES];
    int between   [SLICES][SLICES];
    int remaining [SLICES];
    int slice;

    for (int j = 0; j < SLICES; j++) begin
      last_seen[j] = -1;
      remaining[j] = 0;
      for (int k = 0; k < SLICES; k++)
        between[j][k] = 0;
    end
    foreach (order[i])
      remaining[order[i]]++;

    foreach (order[i]) begin
      slice = order[i];
      remaining[slice]--;
      if (last_seen[slice] >= 0)
        for (int k = 0; k < SLICES; k++)
          if (k != slice && (between[slice][k] > 1 || (remaining[k] > 0 && between[slice][k] == 0))) begin
            fail($sformatf("%s: slice %0d at place %0d of %0d after %0d of slice %0d since its last (order %p)",
                           what, slice, i, order.size(), between[slice][k], k, order));
            return;
          end
      last_seen[slice] = i;
      for (int k = 0; k < SLICES; k++) begin
        between[slice][k] = 0;
        between[k][slice]++;
      end
    end
  endfunction

  // Misses for the given counts of new pages of each slice wait behind a
  // closed fetch port, which then takes one fetch in every pace cycles. The
  // pages stage with installs held, and are then installed with the east
  // link always ready.
  task automatic merge_round(int counts [SLICES], int first, int pace, string what);
    int total;
    int step;

    fetch_ready_pct   = 0;
    install_ready_pct = 0;
    total = 0;
    for (int i = 0; i < 6; i++)
      for (int k = 0; k < SLICES; k++)
        if (i < counts[(first + k) % SLICES]) begin
          void'(send(new_page((first + k) % SLICES), (7 * i + k) % 64));
          total++;
        end
    wait_sent();
    tick(60);

    // Fetches
    fetch_order.delete();
    install_order.delete();
    order_logging = 1;
    step = 0;
    while (fetch_order.size() < total && step < 40 * total) begin
      fetch_ready_pct = (step % pace == 0) ? 100 : 0;
      tick();
      step++;
    end
    fetch_ready_pct = 100;
    if (fetch_order.size() != total)
      fail($sformatf("%s: %0d of %0d fetches left the port", what, fetch_order.size(), total));
    check_rotation(fetch_order, $sformatf("%s, fetches", what));

    // Installs
    while (uninstalled() < total)
      tick();
    tick(20);
    install_ready_pct = 100;
    wait_quiet();
    order_logging = 0;
    if (install_order.size() != total)
      fail($sformatf("%s: %0d of %0d pages installed", what, install_order.size(), total));
    check_rotation(install_order, $sformatf("%s, installs", what));
    $display("%s: fetch order %p, install order %p", what, fetch_order, install_order);
  endtask

  task automatic test_merge_order();
    merge_round('{4, 4, 4, 4}, 0, 1, "four slices");
    merge_round('{0, 3, 0, 2}, 3, 3, "slices 1 and 3");
    merge_round('{3, 0, 2, 4}, 2, 2, "slices 0, 2 and 3");
    merge_round('{1, 4, 2, 3}, 1, 2, "four slices, uneven");
    check_counters();
  endtask

  // ===========================================================================
  // Every link held back at random
  // ===========================================================================
  task automatic test_backpressure();
    for (int phase = 0; phase < 3; phase++) begin
      random_knobs();
      random_traffic(400, 8 + 8 * phase, 4, 2);
      wait_quiet();
    end
    check_counters();
  endtask

  // ===========================================================================
  // Random mix: errors, bad requests, window changes, registers
  // ===========================================================================
  // Once an installing page has only its last beat left, a read of it goes
  // right behind the request on the port, so that some read is in flight at
  // the end of an install in every round whatever the unit's latencies.
  ref_epoch     chased [SLICES];
  int unsigned  chase_tags [$];

  task automatic chase_tick();
    ref_epoch    epoch;
    int unsigned tag;

    tick();
    for (int k = 0; k < SLICES; k++) begin
      epoch = model[k].installing;
      if (epoch != null && epoch != chased[k] && epoch.install_beats == BEATS_PER_PAGE - 1) begin
        chased[k] = epoch;
        tag       = next_tag;
        next_tag  = (next_tag + 1) % 65536;
        host_queue.insert(host_queue.size() != 0 ? 1 : 0, request_word(tag, line_address(window, epoch.page, $urandom % 64)));
        chase_tags.push_back(tag);
      end
    end
  endtask

  // Slow installs over two pages a slice. Each burst goes to one slice and
  // mixes reads of its staged pages with misses and merges, so that reads of
  // the installing page often wait in the spine behind requests that the
  // slice cannot take at once.
  task automatic window_traffic(int requests, output int passes);
    int unsigned pool [SLICES][2];
    int unsigned tags [$];
    int unsigned page;
    int          slice;
    int          sent;
    ref_request  request;
    ref_epoch    epoch;

    for (int k = 0; k < SLICES; k++)
      for (int i = 0; i < 2; i++)
        pool[k][i] = new_page(k);
    sent = 0;
    while (sent < requests) begin
      slice = $urandom % SLICES;
      for (int burst = 4 + $urandom % 12; burst > 0 && sent < requests; burst--) begin
        if (chance(3))
          pool[slice][$urandom % 2] = new_page(slice);
        page = pool[slice][$urandom % 2];
        while (slice_crowded(slice))
          chase_tick();
        tags.push_back(send(page, $urandom % 64));
        sent++;
      end
      repeat ($urandom % 24)
        chase_tick();
    end
    foreach (chase_tags[i])
      tags.push_back(chase_tags[i]);
    chase_tags.delete();
    wait_quiet();

    // Reads still in flight at their page's last install beat
    passes = 0;
    foreach (tags[i]) begin
      request = accepted[tags[i]];
      epoch   = request.source;
      if (epoch != null && epoch.install_end >= 0 && request.accept_cycle <= epoch.install_end &&
          request.first_beat_cycle > epoch.install_end)
        passes++;
    end
  endtask

  task automatic test_random();
    logic [31:0] clear_bits;
    int          passes;

    for (int phase = 0; phase < 3; phase++) begin
      random_knobs();
      fill_error_pct = 10;
      random_traffic(450, 6 + 6 * phase, 5, 4);
      wait_quiet();
      check_counters();
      set_window($urandom);
      clear_bits = $urandom;
      reg_write_word(8'h02, clear_bits);
      status_expected = status_expected & ~clear_bits;
      reg_expect(8'h02, status_expected, "STATUS after clearing some bits");
    end

    // Rounds of 300 requests until some read is in flight at its page's
    // last install beat, at most four. The random sequence, and with it the
    // count, differs between simulator builds of the same bench.
    passes = 0;
    for (int round = 0; round < 4 && passes == 0; round++) begin
      random_knobs();
      request_gap_pct   = 0;
      install_ready_pct = 25;
      flash_latency_max = 20;
      window_traffic(300, passes);
      check_counters();
    end
    $display("random: %0d reads answered from their page after its last install beat", passes);
    if (passes == 0)
      fail("random: no read was in flight at the end of its page's install in four rounds");
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  // A run takes a comma-separated list of tests, each after the last one has
  // gone quiet and the unit has been reset. WINDOW is 0 after reset, and
  // every test but registers sets it first.
  function automatic void split_tests(string text, ref string names [$]);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  task automatic restart_unit();
    wait_quiet();
    default_knobs();
    rst_n = 1'b0;
    tick(10);
    rst_n  = 1'b1;
    window = 8'h00;
    for (int k = 0; k < SLICES; k++)
      model[k].window = 8'h00;
    while (!req_ready)
      tick();
  endtask

  task automatic run_test(string name);
    if (name != "registers")
      set_window(8'h3C);
    case (name)
      "workload":        test_workload();
      "registers":       test_registers();
      "register_decode": test_register_decode();
      "slots_wait":      test_slots_wait();
      "table_full":      test_table_full();
      "reset":           test_reset();
      "install_end":     test_install_end();
      "slot_reads":      test_slot_reads();
      "lane_rate":       test_lane_rate();
      "chain_order":     test_chain_order();
      "fill_end":        test_fill_end();
      "merge_order":     test_merge_order();
      "backpressure":    test_backpressure();
      "random":          test_random();
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    for (int k = 0; k < SLICES; k++) begin
      model[k] = new($sformatf("slice%0d", k));
      model[k].check_slots = 0;
      model[k].abort_lag   = 1;
      model[k].verbose     = $test$plusargs("verbose");
    end
    logging              = 0;
    error_count          = 0;
    cycle                = 0;
    now                  = 0;
    cycle_limit          = 400000;
    last_progress        = 0;
    // Fetch numbers start just below two carries, so that bits 7 and 15 of
    // the number in each fill beat take both values in a short run
    fetch_counter        = 32'h7F80;
    next_tag             = 16'h2000;
    page_counter         = 32'h0234_5670;
    window               = 8'h00;
    status_expected      = '0;
    flash_beat           = 0;
    fetch_count          = 0;
    install_pages        = 0;
    install_slice        = -1;
    install_last_cycle   = -1;
    order_logging        = 0;
    request_stall_cycles = 0;
    fill_stall_cycles    = 0;
    reset_cycles         = 0;
    reset_release_cycle  = -1;
    ready_rise_cycles    = -1;
    rsp_pending          = '0;
    fetch_pending        = 0;
    install_pending      = 0;
    reg_rise_cycle       = 0;
    reg_ack_cycle        = 0;
    reg_ack_data         = '0;
    reg_ack_seen         = 0;
    reg_req_seen         = 0;
    reg_ack_last         = 0;
    default_knobs();

    req_valid     = 1'b0;
    req_data      = '0;
    rsp_ready     = '0;
    fetch_ready   = 1'b0;
    fill_valid    = 1'b0;
    fill_data     = '0;
    fill_err      = 1'b0;
    install_ready = 1'b0;
    reg_req       = 1'b0;
    reg_write     = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    scan_en       = 1'b0;
    scan_in       = '0;

    if (!$value$plusargs("test=%s", test))
      test = "random";
    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
    end

    rst_n = 1'b0;
    tick(10);
    rst_n = 1'b1;
    while (!req_ready)
      tick();

    split_tests(test, tests);
    foreach (tests[i]) begin
      if (i > 0)
        restart_unit();
      run_test(tests[i]);
    end

    finish_run();
  end

endmodule
