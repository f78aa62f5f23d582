// =============================================================================
// cauca_chain_walker.sv : replays chain heads whose lines are valid
// =============================================================================
module cauca_chain_walker
  import cauca_pkg::*;
#(
  localparam int ENTRY_BITS  = $clog2(MISS_ENTRIES),
  localparam int SLOT_BITS   = $clog2(PAGE_SLOTS),
  localparam int WAITER_BITS = $clog2(WAITERS),
  localparam int WORD_BITS   = WAITER_BITS + LINE_BITS + TAG_BITS,
  localparam int JOB_BITS    = 1 + SLOT_BITS + LINE_BITS + TAG_BITS
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  // Entry state
  input  logic [MISS_ENTRIES-1:0]                    entry_has_slot,
  input  logic [MISS_ENTRIES-1:0][SLOT_BITS-1:0]     entry_slot,
  input  logic [MISS_ENTRIES-1:0]                    entry_aborted,
  input  logic [MISS_ENTRIES-1:0]                    entry_drain,
  input  logic                                       fill_active,
  input  logic [ENTRY_BITS-1:0]                      fill_entry,

  // Line valid bits, and a line completing in this cycle
  input  logic [PAGE_SLOTS-1:0][LINES_PER_PAGE-1:0]  line_valid,
  input  logic                                       line_complete,
  input  logic [SLOT_BITS-1:0]                       line_complete_slot,
  input  logic [LINE_BITS-1:0]                       line_complete_line,

  // Chains
  input  logic [MISS_ENTRIES-1:0]                    entry_chain,
  input  logic [MISS_ENTRIES-1:0][WAITER_BITS-1:0]   entry_head,
  input  logic                                       lock_valid,
  input  logic [ENTRY_BITS-1:0]                      lock_entry,

  // Insert written
  input  logic                                       commit,
  input  logic [ENTRY_BITS-1:0]                      commit_entry,
  input  logic                                       commit_has_pred,
  input  logic [WAITER_BITS-1:0]                     commit_pred,
  input  logic [WAITER_BITS-1:0]                     commit_waiter,
  input  logic [WAITER_BITS-1:0]                     commit_old_head,
  input  logic [LINE_BITS-1:0]                       commit_line,
  input  logic [TAG_BITS-1:0]                        commit_tag,

  // Macro access
  input  logic                                       port_free,
  output logic                                       read,
  output logic [WAITER_BITS-1:0]                     read_address,
  input  logic [WORD_BITS-1:0]                       read_data,

  // Replay
  output logic                                       replay,
  output logic [ENTRY_BITS-1:0]                      replay_entry,
  output logic [WAITER_BITS-1:0]                     replay_waiter,
  output logic [WAITER_BITS-1:0]                     replay_next,
  output logic [JOB_BITS-1:0]                        replay_job,
  input  logic                                       replay_space,
  output logic                                       replay_count,
  output logic [SLOT_BITS-1:0]                       replay_slot
);

  // Head word held for one entry
  logic                   held;
  logic                   loading;
  logic [ENTRY_BITS-1:0]  walk_entry;
  logic [WAITER_BITS-1:0] walk_waiter;
  logic [WAITER_BITS-1:0] walk_next;
  logic [LINE_BITS-1:0]   walk_line;
  logic [TAG_BITS-1:0]    walk_tag;

  // ===========================================================================
  // Head ready
  // ===========================================================================
  logic [SLOT_BITS-1:0]      walk_slot;
  logic                      walk_aborted;
  logic [LINES_PER_PAGE-1:0] walk_valid_lines;
  logic                      line_ready;
  logic                      ready;

  assign walk_slot        = entry_slot[walk_entry];
  assign walk_aborted     = entry_aborted[walk_entry];
  assign walk_valid_lines = line_valid[walk_slot];

  // A line whose fourth beat is written in this cycle counts as valid, so
  // the replay is queued one cycle earlier. Its bank read still comes after
  // the write because the read is issued two cycles later.
  assign line_ready = entry_has_slot[walk_entry]
                   && (walk_valid_lines[walk_line]
                       || (line_complete && line_complete_slot == walk_slot && line_complete_line == walk_line));
  assign ready      = held && (entry_drain[walk_entry] || line_ready);

  assign replay        = ready && !(lock_valid && lock_entry == walk_entry) && replay_space;
  assign replay_entry  = walk_entry;
  assign replay_waiter = walk_waiter;
  assign replay_next   = walk_next;
  assign replay_job    = {walk_aborted, walk_slot, walk_line, walk_tag};
  assign replay_count  = replay && !walk_aborted;
  assign replay_slot   = walk_slot;

  // ===========================================================================
  // Entry choice
  // ===========================================================================
  // Pages whose fill has ended, or that aborted, drain first. Otherwise the
  // head of the page being filled is held ahead of its line.
  logic [MISS_ENTRIES-1:0] drain_candidates;
  logic                    drain_found;
  logic [ENTRY_BITS-1:0]   drain_entry;
  logic                    select_valid;
  logic [ENTRY_BITS-1:0]   select_entry;
  logic                    leave;

  assign drain_candidates = entry_chain & entry_drain;

  always_comb begin
    drain_found = 1'b0;
    drain_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (drain_candidates[e]) begin
        drain_found = 1'b1;
        drain_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign select_valid = drain_found || (fill_active && entry_chain[fill_entry]);
  assign select_entry = drain_found ? drain_entry : fill_entry;
  assign read         = !held && !loading && select_valid && port_free;
  assign read_address = entry_head[select_entry];
  assign leave        = held && !ready && drain_found;

  // ===========================================================================
  // Held word
  // ===========================================================================
  // An insert that links behind the held waiter, or ahead of it as the new
  // head, is copied here in the cycle it is written, so the held word never
  // carries a stale next.
  logic bypass_head;
  logic bypass_next;

  assign bypass_head = commit && (held || loading) && commit_entry == walk_entry && !commit_has_pred;
  assign bypass_next = commit && (held || loading) && commit_entry == walk_entry && commit_has_pred
                    && commit_pred == walk_waiter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held    <= 1'b0;
      loading <= 1'b0;
    end else if (bypass_head) begin
      held    <= 1'b1;
      loading <= 1'b0;
    end else if (loading) begin
      held    <= 1'b1;
      loading <= 1'b0;
    end else if (replay || leave) begin
      held <= 1'b0;
    end else if (read) begin
      loading <= 1'b1;
    end
  end

  logic word_clk;

  cauca_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (read || loading || bypass_head || bypass_next),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (bypass_head) begin
      walk_waiter <= commit_waiter;
      walk_next   <= commit_old_head;
      walk_line   <= commit_line;
      walk_tag    <= commit_tag;
    end else begin
      if (read) begin
        walk_entry  <= select_entry;
        walk_waiter <= read_address;
      end
      if (loading)
        {walk_next, walk_line, walk_tag} <= read_data;
      if (bypass_next)
        walk_next <= commit_waiter;
    end
  end

endmodule
