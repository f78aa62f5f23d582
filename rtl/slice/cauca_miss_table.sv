// =============================================================================
// cauca_miss_table.sv : page compare, miss entries and staged-page slots
// =============================================================================
module cauca_miss_table
  import cauca_pkg::*;
#(
  localparam int ENTRY_BITS  = $clog2(MISS_ENTRIES),
  localparam int SLOT_BITS   = $clog2(PAGE_SLOTS),
  localparam int JOB_BITS    = 1 + SLOT_BITS + LINE_BITS + TAG_BITS,
  localparam int INSERT_BITS = ENTRY_BITS + 2 * LINE_BITS + TAG_BITS
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic [WINDOW_BITS-1:0]                       window,

  // Request at the head of the ingress buffer
  input  logic                                         request_valid,
  input  logic [REQUEST_BITS-1:0]                      request_data,
  input  logic [1:0]                                   request_count,
  input  logic                                         request_push,
  output logic                                         request_pop,
  output logic                                         request_allow,

  // Staged-line reads and error lines
  output logic                                         staged_push,
  output logic [JOB_BITS-1:0]                          staged_job,
  input  logic                                         staged_space,

  // Chain inserts
  output logic                                         insert_push,
  output logic [INSERT_BITS-1:0]                       insert_job,
  input  logic                                         insert_space,
  input  logic                                         insert_commit,
  input  logic [ENTRY_BITS-1:0]                        insert_commit_entry,
  input  logic [MISS_ENTRIES-1:0]                      entry_chain,
  input  logic                                         waiter_release,

  // Allocation, for the fetch queue
  output logic                                         allocate,
  output logic [ENTRY_BITS-1:0]                        allocate_entry,
  output logic [MISS_ENTRIES-1:0][PAGE_BITS-1:0]       entry_page,
  output logic [MISS_ENTRIES-1:0][LINE_BITS-1:0]       entry_first_line,

  // Fill engine
  output logic [PAGE_SLOTS-1:0]                        slot_free,
  input  logic                                         fill_start,
  input  logic [ENTRY_BITS-1:0]                        fill_start_entry,
  input  logic [SLOT_BITS-1:0]                         fill_start_slot,
  input  logic                                         fill_abort,
  input  logic [ENTRY_BITS-1:0]                        fill_abort_entry,
  input  logic [ENTRY_BITS-1:0]                        fill_entry,
  input  logic [SLOT_BITS-1:0]                         fill_slot,
  input  logic                                         fill_done,
  input  logic                                         fill_done_aborted,
  input  logic [PAGE_SLOTS-1:0][LINES_PER_PAGE-1:0]    line_valid,

  // Entry state seen by the chain walker
  output logic [MISS_ENTRIES-1:0]                      entry_has_slot,
  output logic [MISS_ENTRIES-1:0][SLOT_BITS-1:0]       entry_slot,
  output logic [MISS_ENTRIES-1:0]                      entry_aborted,
  output logic [MISS_ENTRIES-1:0]                      entry_drain,

  // Slot read counts
  input  logic                                         replay_count,
  input  logic [SLOT_BITS-1:0]                         replay_slot,
  input  logic                                         read_done,
  input  logic [SLOT_BITS-1:0]                         read_done_slot,

  // Install engine
  output logic [PAGE_SLOTS-1:0]                        slot_installable,
  output logic [PAGE_SLOTS-1:0][PAGE_BITS-1:0]         slot_page,
  input  logic                                         install_start,
  input  logic [SLOT_BITS-1:0]                         install_start_slot,
  input  logic [SLOT_BITS-1:0]                         install_slot,
  input  logic                                         install_window,
  input  logic                                         close_start,
  output logic                                         close_busy,

  // Events
  output logic                                         event_miss,
  output logic                                         event_merge,
  output logic                                         event_staged
);

  // ===========================================================================
  // Request fields
  // ===========================================================================
  logic [TAG_BITS-1:0]  request_tag;
  logic [PAGE_BITS-1:0] request_page;
  logic [LINE_BITS-1:0] request_line;
  logic                 request_bad;

  assign request_tag  = request_data[63:48];
  assign request_page = request_data[39:12];
  assign request_line = request_data[11:6];
  assign request_bad  = request_data[47:40] != window || request_data[5:0] != '0;

  // ===========================================================================
  // State
  // ===========================================================================
  logic [MISS_ENTRIES-1:0]                entry_valid;
  logic [MISS_ENTRIES-1:0]                entry_fill_done;
  logic [MISS_ENTRIES-1:0][1:0]           entry_pending;
  logic [MISS_ENTRIES-1:0]                entry_release;

  logic [PAGE_SLOTS-1:0]                  slot_busy;
  logic [PAGE_SLOTS-1:0]                  slot_owned;
  logic [PAGE_SLOTS-1:0]                  slot_match;
  logic [PAGE_SLOTS-1:0]                  slot_finished;
  logic [PAGE_SLOTS-1:0][6:0]             slot_count;
  logic [PAGE_SLOTS-1:0]                  slot_release;

  logic [6:0]                             waiters_free;
  logic [ENTRY_BITS:0]                    entries_free;

  logic                                   close_pending;
  logic [SLOT_BITS-1:0]                   close_slot;
  logic [1:0]                             close_wait;
  logic                                   close_complete;
  logic [SLOT_BITS-1:0]                   close_complete_slot;

  assign entry_drain = entry_fill_done | entry_aborted;
  assign close_busy  = close_pending;
  assign slot_free   = ~slot_busy;

  // ===========================================================================
  // Compare
  // ===========================================================================
  logic [MISS_ENTRIES-1:0]                entry_hit;
  logic [MISS_ENTRIES-1:0]                entry_closing;
  logic [MISS_ENTRIES-1:0]                entry_line_valid;
  logic [MISS_ENTRIES-1:0][LINE_BITS-1:0] entry_rank;
  logic [PAGE_SLOTS-1:0]                  slot_hit;
  logic [PAGE_SLOTS-1:0]                  slot_line_valid;

  for (genvar s = 0; s < PAGE_SLOTS; s++) begin : g_slot_compare
    logic [LINES_PER_PAGE-1:0] valid;

    assign valid              = line_valid[s];
    assign slot_hit[s]        = slot_match[s] && slot_page[s] == request_page;
    assign slot_line_valid[s] = valid[request_line];
  end

  // An aborted page stops matching already in the cycle of its 256th beat,
  // because a request accepted with that beat must become a new miss.
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      entry_closing[e]    = fill_done && fill_done_aborted && fill_entry == ENTRY_BITS'(e);
      entry_hit[e]        = entry_valid[e] && !entry_fill_done[e] && !entry_closing[e] && entry_page[e] == request_page;
      entry_line_valid[e] = entry_has_slot[e] && slot_line_valid[entry_slot[e]];
      entry_rank[e]       = request_line - entry_first_line[e];
    end
  end

  // One-hot selects
  logic                  hit_any;
  logic                  hit_valid;
  logic                  hit_aborted;
  logic [ENTRY_BITS-1:0] hit_entry;
  logic [SLOT_BITS-1:0]  hit_slot;
  logic [LINE_BITS-1:0]  hit_rank;
  logic                  slot_hit_any;
  logic [SLOT_BITS-1:0]  slot_hit_index;

  always_comb begin
    hit_entry = '0;
    hit_slot  = '0;
    hit_rank  = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      hit_entry = hit_entry | (entry_hit[e] ? ENTRY_BITS'(e) : '0);
      hit_slot  = hit_slot  | (entry_hit[e] ? entry_slot[e] : '0);
      hit_rank  = hit_rank  | (entry_hit[e] ? entry_rank[e] : '0);
    end
    slot_hit_index = '0;
    for (int s = 0; s < PAGE_SLOTS; s++)
      slot_hit_index = slot_hit_index | (slot_hit[s] ? SLOT_BITS'(s) : '0);
  end

  assign hit_any      = |entry_hit;
  assign hit_valid    = |(entry_hit & entry_line_valid);
  assign hit_aborted  = |(entry_hit & entry_aborted);
  assign slot_hit_any = |slot_hit;

  // First free entry
  logic                  free_found;
  logic [ENTRY_BITS-1:0] free_entry;

  always_comb begin
    free_found = 1'b0;
    free_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_found = 1'b1;
        free_entry = ENTRY_BITS'(e);
      end
    end
  end

  // ===========================================================================
  // Decision
  // ===========================================================================
  logic serve_error;
  logic serve_staged;
  logic do_merge;
  logic do_miss;
  logic job_needed;

  assign serve_error  = request_bad || (!slot_hit_any && hit_any && hit_aborted);
  assign serve_staged = !request_bad && (slot_hit_any || (hit_any && !hit_aborted && hit_valid));
  assign do_merge     = !request_bad && !slot_hit_any && hit_any && !hit_aborted && !hit_valid;
  assign do_miss      = !request_bad && !slot_hit_any && !hit_any;
  assign job_needed   = serve_error || serve_staged;

  assign request_pop = request_valid && (job_needed ? staged_space
                                                    : insert_space && waiters_free != '0 && (do_merge || free_found));

  assign staged_push    = request_pop && job_needed;
  assign staged_job     = {serve_error, slot_hit_any ? slot_hit_index : hit_slot, request_line, request_tag};
  assign insert_push    = request_pop && !job_needed;
  assign insert_job     = {do_miss ? free_entry : hit_entry, do_miss ? LINE_BITS'(0) : hit_rank, request_line, request_tag};
  assign allocate       = request_pop && do_miss;
  assign allocate_entry = free_entry;

  assign event_miss   = allocate;
  assign event_merge  = request_pop && do_merge;
  assign event_staged = request_pop && serve_staged;

  // ===========================================================================
  // Entries
  // ===========================================================================
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++)
      entry_release[e] = entry_valid[e] && entry_fill_done[e] && !entry_chain[e] && entry_pending[e] == '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid     <= '0;
      entry_has_slot  <= '0;
      entry_slot      <= '0;
      entry_aborted   <= '0;
      entry_fill_done <= '0;
      entry_pending   <= '0;
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (allocate && free_entry == ENTRY_BITS'(e)) begin
          entry_valid[e]     <= 1'b1;
          entry_has_slot[e]  <= 1'b0;
          entry_aborted[e]   <= 1'b0;
          entry_fill_done[e] <= 1'b0;
        end else if (entry_release[e]) begin
          entry_valid[e] <= 1'b0;
        end

        if (fill_start && fill_start_entry == ENTRY_BITS'(e)) begin
          entry_has_slot[e] <= 1'b1;
          entry_slot[e]     <= fill_start_slot;
        end

        if (fill_abort && fill_abort_entry == ENTRY_BITS'(e))
          entry_aborted[e] <= 1'b1;

        if (fill_done && fill_entry == ENTRY_BITS'(e))
          entry_fill_done[e] <= 1'b1;

        entry_pending[e] <= entry_pending[e]
                          + 2'(insert_push && insert_job[INSERT_BITS-1 -: ENTRY_BITS] == ENTRY_BITS'(e))
                          - 2'(insert_commit && insert_commit_entry == ENTRY_BITS'(e));
      end
    end
  end

  // Page and first line, written once at allocation
  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_entry
    logic [PAGE_BITS-1:0] page;
    logic [LINE_BITS-1:0] first_line;
    logic                 gated_clk;

    cauca_clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate && free_entry == ENTRY_BITS'(e)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      page       <= request_page;
      first_line <= request_line;
    end

    assign entry_page[e]       = page;
    assign entry_first_line[e] = first_line;
  end

  // ===========================================================================
  // Slots
  // ===========================================================================
  logic [PAGE_SLOTS-1:0] slot_owner_release;

  always_comb begin
    slot_owner_release = '0;
    for (int e = 0; e < MISS_ENTRIES; e++)
      if (entry_release[e] && entry_has_slot[e])
        slot_owner_release[entry_slot[e]] = 1'b1;
    for (int s = 0; s < PAGE_SLOTS; s++)
      slot_release[s] = slot_busy[s] && slot_finished[s] && !slot_owned[s] && slot_count[s] == '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy        <= '0;
      slot_owned       <= '0;
      slot_match       <= '0;
      slot_installable <= '0;
      slot_finished    <= '0;
      slot_count       <= '0;
    end else begin
      for (int s = 0; s < PAGE_SLOTS; s++) begin
        if (fill_start && fill_start_slot == SLOT_BITS'(s)) begin
          slot_busy[s]        <= 1'b1;
          slot_owned[s]       <= 1'b1;
          slot_match[s]       <= 1'b0;
          slot_installable[s] <= 1'b0;
          slot_finished[s]    <= 1'b0;
        end else begin
          if (slot_release[s])
            slot_busy[s] <= 1'b0;
          if (slot_owner_release[s])
            slot_owned[s] <= 1'b0;
          if (fill_done && fill_slot == SLOT_BITS'(s)) begin
            slot_match[s]       <= !fill_done_aborted;
            slot_installable[s] <= !fill_done_aborted;
            slot_finished[s]    <= fill_done_aborted;
          end
          if (install_start && install_start_slot == SLOT_BITS'(s))
            slot_installable[s] <= 1'b0;
          if (close_complete && close_complete_slot == SLOT_BITS'(s)) begin
            slot_match[s]    <= 1'b0;
            slot_finished[s] <= 1'b1;
          end
        end

        slot_count[s] <= slot_count[s]
                       + 7'(staged_push && !serve_error && staged_job[JOB_BITS-2 -: SLOT_BITS] == SLOT_BITS'(s))
                       + 7'(replay_count && replay_slot == SLOT_BITS'(s))
                       - 7'(read_done && read_done_slot == SLOT_BITS'(s));
      end
    end
  end

  // Page copied from the entry when its fill takes the slot
  for (genvar s = 0; s < PAGE_SLOTS; s++) begin : g_slot
    logic [PAGE_BITS-1:0] page;
    logic                 gated_clk;

    cauca_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill_start && fill_start_slot == SLOT_BITS'(s)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk)
      page <= entry_page[fill_start_entry];

    assign slot_page[s] = page;
  end

  // ===========================================================================
  // End of install
  // ===========================================================================
  // Requests still in the ingress buffer when install_done arrives were
  // accepted no later than it, so the slot keeps matching until they pop.
  logic [1:0] close_remaining;

  always_comb begin
    close_complete      = 1'b0;
    close_complete_slot = close_slot;
    close_remaining     = close_wait - 2'(request_pop);
    if (close_start) begin
      close_remaining     = request_count - 2'(request_pop);
      close_complete      = close_remaining == '0;
      close_complete_slot = install_slot;
    end else if (close_pending) begin
      close_complete = close_remaining == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
      close_slot    <= '0;
      close_wait    <= '0;
    end else begin
      if (close_start)
        close_slot <= install_slot;
      if (close_start || close_pending) begin
        close_pending <= !close_complete;
        close_wait    <= close_remaining;
      end
    end
  end

  // ===========================================================================
  // Request credit
  // ===========================================================================
  // Each request in the buffer, and the one that req_ready lets in next,
  // needs an entry and a waiter in hand until it is compared. Both sums are
  // formed ahead, so that the push from the pins only selects one of them.
  logic [ENTRY_BITS:0] request_held;
  logic                credit_stay;
  logic                credit_push;

  always_comb begin
    entries_free = '0;
    for (int e = 0; e < MISS_ENTRIES; e++)
      entries_free = entries_free + (ENTRY_BITS + 1)'(!entry_valid[e]);
  end

  assign request_held  = (ENTRY_BITS + 1)'(request_count);
  assign credit_stay   = entries_free > request_held && waiters_free > 7'(request_held);
  assign credit_push   = entries_free > request_held + 1'b1 && waiters_free > 7'(request_held) + 1'b1;
  assign request_allow = install_window || (request_push ? credit_push : credit_stay);

  always_ff @(posedge clk) begin
    if (!rst_n)
      waiters_free <= 7'(WAITERS);
    else
      waiters_free <= waiters_free - 7'(insert_push) + 7'(waiter_release);
  end

endmodule
