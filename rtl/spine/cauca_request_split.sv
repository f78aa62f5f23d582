// =============================================================================
// cauca_request_split.sv : request skid and per-slice queues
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

  // Install fence
  input  logic [SLICES-1:0]                    slice_hold,
  output logic [SLICES-1:0][2:0]               held_count,
  output logic [SLICES-1:0]                    handed
);

  localparam int SLICE_FIELD = 12;

  // ---------------------------------------------------------------------------
  // Input skid
  // ---------------------------------------------------------------------------
  // Each entry drains to its own slice queue, behind only an older entry for
  // the same slice. A blocked slice must not hold back requests for another
  // slice, which may need them handed over to end an install.
  logic [1:0]               skid_valid;
  logic [1:0]               skid_valid_next;
  logic                     skid_older;
  logic                     skid_target;
  logic [REQUEST_BITS-1:0]  skid_data [2];
  logic [1:0]               skid_slice [2];
  logic [1:0]               skid_move;
  logic                     skid_push;
  logic [SLICES-1:0]        queue_space;

  assign skid_push   = req_valid & req_ready;
  assign skid_target = skid_valid[0];

  // Port data goes straight into the entry flops
  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic                     gated_clk;
    logic [REQUEST_BITS-1:0]  stored;
    logic                     blocked;

    cauca_clock_gate u_gate (
      .clk       (clk),
      .enable    (skid_push & (skid_target == 1'(entry))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= req_data;
    end

    assign skid_data[entry]  = stored;
    assign skid_slice[entry] = stored[SLICE_FIELD +: 2];

    // An older entry for the same slice goes first
    assign blocked          = skid_valid[1 - entry] & (skid_older != 1'(entry)) & (skid_slice[1 - entry] == stored[SLICE_FIELD +: 2]);
    assign skid_move[entry] = skid_valid[entry] & queue_space[skid_slice[entry]] & ~blocked;
  end

  always_comb begin
    skid_valid_next = skid_valid & ~skid_move;
    if (skid_push)
      skid_valid_next[skid_target] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
      skid_older <= 1'b0;
      req_ready  <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      req_ready  <= active & ~&skid_valid_next;
      if (&skid_valid_next)
        skid_older <= skid_push ? ~skid_target : skid_older;
      else
        skid_older <= skid_valid_next[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Slice queues
  // ---------------------------------------------------------------------------
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_queue
    logic [1:0]               valid;
    logic [1:0]               valid_next;
    logic                     write_index;
    logic                     read_index;
    logic [REQUEST_BITS-1:0]  data [2];
    logic [1:0]               from_skid;
    logic                     push;
    logic                     pop;
    logic [REQUEST_BITS-1:0]  push_data;
    logic [1:0]               in_skid;

    assign from_skid[0] = skid_move[0] & (skid_slice[0] == 2'(slice));
    assign from_skid[1] = skid_move[1] & (skid_slice[1] == 2'(slice));
    assign push         = |from_skid;
    assign push_data    = from_skid[1] ? skid_data[1] : skid_data[0];
    assign pop          = slice_req_valid[slice] & slice_req_ready[slice];

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic                     gated_clk;
      logic [REQUEST_BITS-1:0]  stored;

      cauca_clock_gate u_gate (
        .clk       (clk),
        .enable    (push & (write_index == 1'(entry))),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= push_data;
      end

      assign data[entry]    = stored;
      assign in_skid[entry] = skid_valid[entry] & (skid_slice[entry] == 2'(slice));
    end

    always_comb begin
      valid_next = valid;
      if (pop)
        valid_next[read_index] = 1'b0;
      if (push)
        valid_next[write_index] = 1'b1;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid       <= '0;
        write_index <= 1'b0;
        read_index  <= 1'b0;
      end else begin
        valid       <= valid_next;
        write_index <= write_index ^ push;
        read_index  <= read_index ^ pop;
      end
    end

    // Slice port
    assign queue_space[slice]     = ~&valid;
    assign slice_req_valid[slice] = valid[read_index] & ~slice_hold[slice];
    assign slice_req_data[slice]  = data[read_index];

    // Fence bookkeeping
    assign handed[slice]     = pop;
    assign held_count[slice] = 3'(valid[0]) + 3'(valid[1]) + 3'(in_skid[0]) + 3'(in_skid[1]);
  end

endmodule
