// =============================================================================
// cauca_waiter_store.sv : waiter macro, chain order flops and inserts
// =============================================================================
module cauca_waiter_store
  import cauca_pkg::*;
#(
  localparam int ENTRY_BITS  = $clog2(MISS_ENTRIES),
  localparam int WAITER_BITS = $clog2(WAITERS),
  localparam int WORD_BITS   = WAITER_BITS + LINE_BITS + TAG_BITS,
  localparam int INSERT_BITS = ENTRY_BITS + 2 * LINE_BITS + TAG_BITS
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // Inserts from the compare
  input  logic                                     insert_push,
  input  logic [INSERT_BITS-1:0]                   insert_job,
  output logic                                     insert_space,

  // Insert written, for the entry counts and the walker
  output logic                                     commit,
  output logic [ENTRY_BITS-1:0]                    commit_entry,
  output logic                                     commit_has_pred,
  output logic [WAITER_BITS-1:0]                   commit_pred,
  output logic [WAITER_BITS-1:0]                   commit_waiter,
  output logic [WAITER_BITS-1:0]                   commit_old_head,
  output logic [LINE_BITS-1:0]                     commit_line,
  output logic [TAG_BITS-1:0]                      commit_tag,

  // Entry whose chain an insert holds
  output logic                                     lock_valid,
  output logic [ENTRY_BITS-1:0]                    lock_entry,

  // Chain heads
  output logic [MISS_ENTRIES-1:0]                  entry_chain,
  output logic [MISS_ENTRIES-1:0][WAITER_BITS-1:0] entry_head,

  // Walker access
  output logic                                     walker_port_free,
  input  logic                                     walker_read,
  input  logic [WAITER_BITS-1:0]                   walker_address,
  output logic [WORD_BITS-1:0]                     read_data,

  // Head replayed
  input  logic                                     replay,
  input  logic [ENTRY_BITS-1:0]                    replay_entry,
  input  logic [WAITER_BITS-1:0]                   replay_waiter,
  input  logic [WAITER_BITS-1:0]                   replay_next
);

  // ===========================================================================
  // Chain order flops
  // ===========================================================================
  // Each waiter keeps its entry, its rank (line minus first line) and the
  // rank of its successor, so that one parallel compare finds where a new
  // waiter goes without walking the chain in the macro.
  logic [WAITERS-1:0]                   waiter_valid;
  logic [WAITERS-1:0][ENTRY_BITS-1:0]   waiter_entry;
  logic [WAITERS-1:0][LINE_BITS-1:0]    waiter_rank;
  logic [WAITERS-1:0][LINE_BITS-1:0]    waiter_next_rank;
  logic [WAITERS-1:0]                   waiter_tail;

  // ===========================================================================
  // Insert queue
  // ===========================================================================
  logic                   queue_valid;
  logic [INSERT_BITS-1:0] queue_head;
  logic [1:0]             queue_count;
  logic                   queue_pop;
  logic [ENTRY_BITS-1:0]  queue_entry;
  logic [LINE_BITS-1:0]   queue_rank;

  cauca_fifo #(
    .WIDTH (INSERT_BITS),
    .DEPTH (2)
  ) u_insert_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (insert_push),
    .push_data  (insert_job),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_head),
    .count      (queue_count)
  );

  assign insert_space = queue_count != 2'd2;
  assign queue_entry  = queue_head[INSERT_BITS-1 -: ENTRY_BITS];
  assign queue_rank   = queue_head[INSERT_BITS-ENTRY_BITS-1 -: LINE_BITS];

  // ===========================================================================
  // Insert sequence
  // ===========================================================================
  // LINK reads the predecessor, or writes a new head. PRED rewrites the
  // predecessor's next from the word just read, because the macro has no
  // write mask. NEW writes the new waiter behind it.
  typedef enum logic [1:0] {
    INSERT_IDLE,
    INSERT_LINK,
    INSERT_PRED,
    INSERT_NEW
  } insert_state_t;

  insert_state_t          state;
  logic [ENTRY_BITS-1:0]  insert_entry;
  logic [LINE_BITS-1:0]   insert_rank;
  logic [LINE_BITS-1:0]   insert_line;
  logic [TAG_BITS-1:0]    insert_tag;
  logic [WAITERS-1:0]     pred_match;
  logic [WAITER_BITS-1:0] new_waiter;
  logic [WAITER_BITS-1:0] old_head;
  logic                   old_chain;
  logic [LINE_BITS-1:0]   old_head_rank;
  logic [WAITER_BITS-1:0] successor;

  assign queue_pop = state == INSERT_IDLE && queue_valid;

  // Predecessor: the last waiter of the entry whose rank is not above the
  // new rank, found as the one whose successor ranks above it
  logic [WAITERS-1:0]     pred_compare;
  logic [WAITER_BITS-1:0] free_waiter;

  always_comb begin
    for (int w = 0; w < WAITERS; w++)
      pred_compare[w] = waiter_valid[w]
                     && waiter_entry[w] == queue_entry
                     && waiter_rank[w] <= queue_rank
                     && (waiter_tail[w] || waiter_next_rank[w] > queue_rank);
  end

  always_comb begin
    free_waiter = '0;
    for (int w = WAITERS - 1; w >= 0; w--)
      if (!waiter_valid[w])
        free_waiter = WAITER_BITS'(w);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INSERT_IDLE;
    end else begin
      case (state)
        INSERT_IDLE: if (queue_pop)        state <= INSERT_LINK;
        INSERT_LINK: begin
          if (commit_has_pred)
            state <= INSERT_PRED;
          else
            state <= INSERT_IDLE;
        end
        INSERT_PRED: state <= INSERT_NEW;
        default:     state <= INSERT_IDLE;
      endcase
    end
  end

  logic insert_clk;

  cauca_clock_gate u_insert_gate (
    .clk       (clk),
    .enable    (queue_pop),
    .scan_en   (scan_en),
    .gated_clk (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    {insert_entry, insert_rank, insert_line, insert_tag} <= queue_head;
    pred_match    <= pred_compare;
    new_waiter    <= free_waiter;
    old_head      <= entry_head[queue_entry];
    old_chain     <= entry_chain[queue_entry];
    old_head_rank <= waiter_rank[entry_head[queue_entry]];
  end

  // Predecessor index
  always_comb begin
    commit_pred = '0;
    for (int w = 0; w < WAITERS; w++)
      commit_pred = commit_pred | (pred_match[w] ? WAITER_BITS'(w) : '0);
  end

  assign commit_has_pred = |pred_match;
  assign commit          = (state == INSERT_LINK && !commit_has_pred) || state == INSERT_NEW;
  assign commit_entry    = insert_entry;
  assign commit_waiter   = new_waiter;
  assign commit_old_head = old_head;
  assign commit_line     = insert_line;
  assign commit_tag      = insert_tag;
  assign lock_valid      = state != INSERT_IDLE || queue_valid;
  assign lock_entry      = state != INSERT_IDLE ? insert_entry : queue_entry;

  // ===========================================================================
  // Macro port
  // ===========================================================================
  logic                   macro_enable;
  logic                   macro_write;
  logic [WAITER_BITS-1:0] macro_address;
  logic [WORD_BITS-1:0]   macro_write_data;

  assign walker_port_free = state == INSERT_IDLE;

  always_ff @(posedge clk) begin
    if (state == INSERT_PRED)
      successor <= read_data[WORD_BITS-1 -: WAITER_BITS];
  end

  always_comb begin
    macro_enable     = walker_read;
    macro_write      = 1'b0;
    macro_address    = walker_address;
    macro_write_data = {old_chain ? old_head : '0, insert_line, insert_tag};
    case (state)
      INSERT_LINK: begin
        macro_enable  = 1'b1;
        macro_write   = !commit_has_pred;
        macro_address = commit_has_pred ? commit_pred : new_waiter;
      end
      INSERT_PRED: begin
        macro_enable     = 1'b1;
        macro_write      = 1'b1;
        macro_address    = commit_pred;
        macro_write_data = {new_waiter, read_data[LINE_BITS+TAG_BITS-1:0]};
      end
      INSERT_NEW: begin
        macro_enable     = 1'b1;
        macro_write      = 1'b1;
        macro_address    = new_waiter;
        macro_write_data = {successor, insert_line, insert_tag};
      end
      default: ;
    endcase
  end

  cauca_sram_64x28 u_macro (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data)
  );

  // ===========================================================================
  // Chain state updates
  // ===========================================================================
  logic [LINE_BITS-1:0] new_next_rank;
  logic                 new_tail;

  assign new_next_rank = commit_has_pred ? waiter_next_rank[commit_pred] : old_head_rank;
  assign new_tail      = commit_has_pred ? waiter_tail[commit_pred] : !old_chain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiter_valid <= '0;
      entry_chain  <= '0;
    end else begin
      if (replay) begin
        waiter_valid[replay_waiter] <= 1'b0;
        entry_chain[replay_entry]   <= !waiter_tail[replay_waiter];
      end
      if (commit) begin
        waiter_valid[new_waiter] <= 1'b1;
        if (!commit_has_pred)
          entry_chain[insert_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (replay)
      entry_head[replay_entry] <= replay_next;
    if (commit && !commit_has_pred)
      entry_head[insert_entry] <= new_waiter;
  end

  for (genvar w = 0; w < WAITERS; w++) begin : g_waiter
    logic                  is_new;
    logic                  is_pred;
    logic [ENTRY_BITS-1:0] entry;
    logic [LINE_BITS-1:0]  rank;
    logic [LINE_BITS-1:0]  next_rank;
    logic                  tail;
    logic                  gated_clk;

    assign is_new  = commit && new_waiter == WAITER_BITS'(w);
    assign is_pred = commit && commit_has_pred && commit_pred == WAITER_BITS'(w);

    cauca_clock_gate u_gate (
      .clk       (clk),
      .enable    (is_new || is_pred),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (is_new) begin
        entry     <= insert_entry;
        rank      <= insert_rank;
        next_rank <= new_next_rank;
        tail      <= new_tail;
      end else begin
        next_rank <= insert_rank;
        tail      <= 1'b0;
      end
    end

    assign waiter_entry[w]     = entry;
    assign waiter_rank[w]      = rank;
    assign waiter_next_rank[w] = next_rank;
    assign waiter_tail[w]      = tail;
  end

endmodule
