// =============================================================================
// cauca_request_split.sv : request skid, slice queues and window pick
// =============================================================================
module cauca_request_split
  import cauca_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 active,
  input  logic                                 scan_en,

  // Request in
  input  logic                                 req_valid,
  output logic                                 req_ready,
  input  logic [REQUEST_BITS-1:0]              req_data,

  // Requests to the slices
  output logic [SLICES-1:0]                    slice_req_valid,
  input  logic [SLICES-1:0]                    slice_req_ready,
  output logic [SLICES-1:0][REQUEST_BITS-1:0]  slice_req_data,

  // Install window
  input  logic [SLICES-1:0]                    install_window,
  input  logic [SLICES-1:0]                    window_opening,
  input  logic [SLICES-1:0]                    install_done,
  input  logic [SLICES-1:0]                    last_accepted,
  input  logic [SLICES-1:0]                    last_seen,
  input  logic [SLICES-1:0][PAGE_BITS-1:0]     install_page,
  output logic [SLICES-1:0]                    pending
);

  localparam int SLICE_FIELD = 12;
  localparam int PAGE_FIELD  = 12;

  // ---------------------------------------------------------------------------
  // Input skid
  // ---------------------------------------------------------------------------
  // Each entry drains to its own slice queue, behind only an older entry for
  // the same slice. A blocked slice must not hold back requests for another
  // slice, which may need them handed over to end an install.
  logic [1:0]               skid_valid;
  logic [1:0]               skid_gone;
  logic [1:0]               skid_live;
  logic [1:0]               skid_valid_next;
  logic                     skid_older;
  logic                     skid_target;
  logic [REQUEST_BITS-1:0]  skid_data [2];
  logic [1:0]               skid_slice [2];
  logic [1:0]               skid_move;
  logic                     skid_push;
  logic [1:0]               skid_early;
  logic [1:0]               skid_checked;
  logic [1:0]               skid_match;
  logic [SLICES-1:0]        queue_space;
  logic [1:0][SLICES-1:0]   skid_taken;

  assign skid_push   = req_valid & req_ready;
  assign skid_target = skid_valid[0];

  // An entry that a slice took in the window is cleared one cycle late
  assign skid_gone[0] = |skid_taken[0];
  assign skid_gone[1] = |skid_taken[1];
  assign skid_live    = skid_valid & ~skid_gone;

  // Port data goes straight into the entry flops
  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic                     gated_clk;
    logic                     written;
    logic [REQUEST_BITS-1:0]  stored;
    logic [1:0]               slice;
    logic                     blocked;
    logic                     early;
    logic                     checked;
    logic                     match;

    assign written = skid_push & (skid_target == 1'(entry));

    cauca_clock_gate u_gate (
      .clk       (clk),
      .enable    (written),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= req_data;
    end

    assign slice             = stored[SLICE_FIELD +: 2];
    assign skid_data[entry]  = stored;
    assign skid_slice[entry] = slice;

    // An older entry for the same slice goes first. A slice in its install
    // window takes nothing from the skid into its queue.
    assign blocked          = skid_live[1 - entry] & (skid_older != 1'(entry)) & (skid_slice[1 - entry] == slice);
    assign skid_move[entry] = skid_live[entry] & queue_space[slice] & ~blocked & ~install_window[slice];

    // Page compare, one cycle behind the write
    always_ff @(posedge clk) begin
      match <= stored[PAGE_FIELD +: PAGE_BITS] == install_page[slice];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        early   <= 1'b0;
        checked <= 1'b0;
      end else begin
        early   <= ~written & (early | last_accepted[slice]);
        checked <= ~written;
      end
    end

    assign skid_early[entry]   = early;
    assign skid_checked[entry] = checked;
    assign skid_match[entry]   = match;
  end

  always_comb begin
    skid_valid_next = skid_live & ~skid_move;
    if (skid_push)
      skid_valid_next[skid_target] = 1'b1;
  end

  // The older entry matters only while both are valid, and both are valid
  // only after a write next to an entry that stays.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
      skid_older <= 1'b0;
      req_ready  <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      req_ready  <= active & ~&skid_valid_next;
      if (skid_push)
        skid_older <= ~skid_target;
    end
  end

  // ---------------------------------------------------------------------------
  // Slice queues
  // ---------------------------------------------------------------------------
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_queue
    logic [1:0]               valid;
    logic [1:0]               live;
    logic [1:0]               valid_next;
    logic                     head;
    logic                     head_next;
    logic                     target;
    logic [REQUEST_BITS-1:0]  data [2];
    logic [1:0]               written;
    logic [1:0]               from_skid;
    logic                     push;
    logic [REQUEST_BITS-1:0]  push_data;
    logic                     push_early;
    logic [1:0]               early;
    logic [1:0]               checked;
    logic [1:0]               match;
    logic                     out_valid;
    logic [3:0]               select;
    logic                     taken;

    // The entry taken by the slice in the last cycle still counts in the
    // flops and is cleared here
    assign live = valid & ~(select[1:0] & {2{taken}});

    assign from_skid[0] = skid_move[0] & (skid_slice[0] == 2'(slice));
    assign from_skid[1] = skid_move[1] & (skid_slice[1] == 2'(slice));
    assign push         = |from_skid;
    assign push_data    = from_skid[1] ? skid_data[1] : skid_data[0];
    assign push_early   = from_skid[1] ? skid_early[1] : skid_early[0];
    assign target       = live[0];

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic                     gated_clk;
      logic [REQUEST_BITS-1:0]  stored;
      logic                     stored_early;
      logic                     stored_checked;
      logic                     stored_match;

      assign written[entry] = push & (target == 1'(entry));

      cauca_clock_gate u_gate (
        .clk       (clk),
        .enable    (written[entry]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= push_data;
      end

      always_ff @(posedge clk) begin
        stored_match <= stored[PAGE_FIELD +: PAGE_BITS] == install_page[slice];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stored_early   <= 1'b0;
          stored_checked <= 1'b0;
        end else begin
          stored_early   <= written[entry] ? push_early : stored_early | last_accepted[slice];
          stored_checked <= ~written[entry];
        end
      end

      assign data[entry]    = stored;
      assign early[entry]   = stored_early;
      assign checked[entry] = stored_checked;
      assign match[entry]   = stored_match;
    end

    // Either entry may leave, the older one outside the window
    always_comb begin
      valid_next = live;
      if (push)
        valid_next[target] = 1'b1;
      if (&valid_next)
        head_next = push ? ~target : head;
      else
        head_next = valid_next[1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
        head  <= 1'b0;
      end else begin
        valid <= valid_next;
        head  <= head_next;
      end
    end

    assign queue_space[slice] = ~&live;

    // -------------------------------------------------------------------------
    // Window pick
    // -------------------------------------------------------------------------
    // Candidates in the order queue entries, then skid entries, as they stand
    // after this edge. A request written at this edge is not checked yet and
    // is younger than all of them, so it is left to the next cycle.
    logic [3:0]  mine;
    logic [3:0]  remaining;
    logic [3:0]  eligible;
    logic [3:0]  possible;
    logic [3:0]  certain;
    logic [3:0]  first;
    logic [3:0]  select_next;
    logic        offer_next;
    logic        window_next;

    assign mine[1:0] = 2'b11;
    assign mine[2]   = skid_slice[0] == 2'(slice);
    assign mine[3]   = skid_slice[1] == 2'(slice);

    assign remaining = {skid_live, live} & mine;
    assign eligible  = {skid_early, early} | {4{~last_seen[slice] | last_accepted[slice]}};
    assign possible  = remaining & eligible & (~{skid_checked, checked} | {skid_match, match});
    assign certain   = {skid_checked, checked} & {skid_match, match};

    // Oldest first, an unchecked one included, so order is kept
    assign first[0] = possible[0] & ~(possible[1] & head);
    assign first[1] = possible[1] & ~(possible[0] & ~head);
    assign first[2] = possible[2] & ~|possible[1:0] & ~(possible[3] & skid_older);
    assign first[3] = possible[3] & ~|possible[1:0] & ~(possible[2] & ~skid_older);

    assign pending[slice] = |possible;
    assign window_next    = install_window[slice] & ~install_done[slice];

    always_comb begin
      if (window_next) begin
        offer_next  = |(first & certain);
        select_next = first;
      end else begin
        offer_next  = |valid_next;
        select_next = {2'b00, head_next, ~head_next};
      end
    end

    // -------------------------------------------------------------------------
    // Slice port
    // -------------------------------------------------------------------------
    // The slice's req_ready meets only the valid flop and the flop that
    // records a transfer. The queue and skid see the transfer one cycle late
    // through that flop, and the valid stays low in that cycle.
    //
    // An offer stays as it is until the slice takes it. The one exception is
    // the cycle after the slice's last install beat: the offer was picked
    // without the page compare, so it is withdrawn while the window opens.
    logic                     load;
    logic [3:0]               load_source;
    logic [REQUEST_BITS-1:0]  load_data;
    logic                     load_gated_clk;
    logic [REQUEST_BITS-1:0]  out_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        taken     <= 1'b0;
        select    <= '0;
      end else begin
        if (out_valid)
          out_valid <= ~slice_req_ready[slice] & ~window_opening[slice];
        else
          out_valid <= offer_next & ~window_opening[slice];
        taken <= out_valid & slice_req_ready[slice];
        if (!out_valid)
          select <= select_next;
      end
    end

    // A queue entry written at this edge is read from the skid entry that
    // fills it
    assign load        = ~out_valid & offer_next;
    assign load_source = {select_next[3] | (|(select_next[1:0] & written) & from_skid[1]),
                          select_next[2] | (|(select_next[1:0] & written) & ~from_skid[1]),
                          select_next[1:0] & ~written};
    assign load_data   = ({REQUEST_BITS{load_source[0]}} & data[0]) |
                         ({REQUEST_BITS{load_source[1]}} & data[1]) |
                         ({REQUEST_BITS{load_source[2]}} & skid_data[0]) |
                         ({REQUEST_BITS{load_source[3]}} & skid_data[1]);

    cauca_clock_gate u_load_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (load_gated_clk)
    );

    always_ff @(posedge load_gated_clk) begin
      out_data <= load_data;
    end

    assign slice_req_valid[slice] = out_valid;
    assign slice_req_data[slice]  = out_data;
    assign skid_taken[0][slice]   = taken & select[2];
    assign skid_taken[1][slice]   = taken & select[3];
  end

endmodule
