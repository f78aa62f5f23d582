// =============================================================================
// cauca_fill_route.sv : fill skid and page routing to the slices
// =============================================================================
module cauca_fill_route
  import cauca_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              active,
  input  logic                              scan_en,

  // South fill port
  input  logic                              fill_valid,
  output logic                              fill_ready,
  input  logic [BEAT_BITS-1:0]              fill_data,
  input  logic                              fill_err,

  // Fill route record
  input  logic                              route_push,
  input  logic [1:0]                        route_slice,

  // Slice fills
  output logic [SLICES-1:0]                 slice_fill_valid,
  input  logic [SLICES-1:0]                 slice_fill_ready,
  output logic [SLICES-1:0][BEAT_BITS-1:0]  slice_fill_data,
  output logic [SLICES-1:0]                 slice_fill_err
);

  // Each slice has at most MISS_ENTRIES pages fetched and not yet filled,
  // so the record FIFO cannot overflow and has no full flag.
  localparam int ROUTE_DEPTH = SLICES * MISS_ENTRIES;
  localparam int ROUTE_BITS  = $clog2(ROUTE_DEPTH);
  localparam logic [ROUTE_BITS-1:0] ROUTE_LAST = ROUTE_BITS'(ROUTE_DEPTH - 1);
  localparam int BEAT_FIELDS = BEAT_BITS + 1;

  // ---------------------------------------------------------------------------
  // Input skid
  // ---------------------------------------------------------------------------
  logic [1:0]              skid_valid;
  logic [1:0]              skid_valid_next;
  logic                    skid_write_index;
  logic                    skid_read_index;
  logic [BEAT_FIELDS-1:0]  skid_beat [2];
  logic                    skid_push;
  logic                    skid_pop;
  logic                    head_valid;
  logic [BEAT_FIELDS-1:0]  head_beat;

  assign skid_push = fill_valid & fill_ready;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic                    gated_clk;
    logic [BEAT_FIELDS-1:0]  stored;

    cauca_clock_gate u_gate (
      .clk       (clk),
      .enable    (skid_push & (skid_write_index == 1'(entry))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= {fill_err, fill_data};
    end

    assign skid_beat[entry] = stored;
  end

  assign head_valid = skid_valid[skid_read_index];
  assign head_beat  = skid_beat[skid_read_index];

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_pop)
      skid_valid_next[skid_read_index] = 1'b0;
    if (skid_push)
      skid_valid_next[skid_write_index] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid       <= '0;
      skid_write_index <= 1'b0;
      skid_read_index  <= 1'b0;
      fill_ready       <= 1'b0;
    end else begin
      skid_valid       <= skid_valid_next;
      skid_write_index <= skid_write_index ^ skid_push;
      skid_read_index  <= skid_read_index ^ skid_pop;
      fill_ready       <= active & ~&skid_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Route record FIFO
  // ---------------------------------------------------------------------------
  logic [1:0]             record_slice [ROUTE_DEPTH];
  logic [ROUTE_BITS-1:0]  record_write_index;
  logic [ROUTE_BITS-1:0]  record_read_index;
  logic [ROUTE_BITS-1:0]  record_read_next;
  logic [ROUTE_BITS:0]    record_count;
  logic [ROUTE_BITS:0]    record_count_next;
  logic                   record_pop;
  logic                   record_valid;
  logic [1:0]             record_head;

  always_ff @(posedge clk) begin
    if (route_push)
      record_slice[record_write_index] <= route_slice;
  end

  always_comb begin
    record_read_next = record_read_index;
    if (record_pop) begin
      if (record_read_index == ROUTE_LAST)
        record_read_next = '0;
      else
        record_read_next = record_read_index + 1'b1;
    end
    case ({route_push, record_pop})
      2'b10:   record_count_next = record_count + 1'b1;
      2'b01:   record_count_next = record_count - 1'b1;
      default: record_count_next = record_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write_index <= '0;
      record_read_index  <= '0;
      record_count       <= '0;
      record_valid       <= 1'b0;
    end else begin
      if (route_push) begin
        if (record_write_index == ROUTE_LAST)
          record_write_index <= '0;
        else
          record_write_index <= record_write_index + 1'b1;
      end
      record_read_index <= record_read_next;
      record_count      <= record_count_next;
      record_valid      <= record_count_next != '0;
    end
  end

  // The head is a flop of its own, so that a slice's fill_ready selects
  // between flops only. A record written into an empty FIFO is the head.
  always_ff @(posedge clk) begin
    if (route_push && record_write_index == record_read_next)
      record_head <= route_slice;
    else
      record_head <= record_slice[record_read_next];
  end

  // ---------------------------------------------------------------------------
  // Route stage
  // ---------------------------------------------------------------------------
  // Each slice has a boundary stage of its own, an output register that
  // drives its pins and a spare register behind it, to be placed beside its
  // pin field. A slice's fill_ready reaches only its own stage. The skid and
  // the record see only the spare flags, and a beat leaves the skid only for
  // a stage whose spare register is empty.
  logic                    in_valid;
  logic                    in_fire;
  logic [7:0]              beat_count;
  logic [SLICES-1:0]       route_fire;

  assign in_valid   = head_valid & record_valid;
  assign in_fire    = |route_fire;
  assign skid_pop   = in_fire;
  assign record_pop = in_fire & (beat_count == 8'(BEATS_PER_PAGE - 1));

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_count <= '0;
    else if (in_fire)
      beat_count <= beat_count + 1'b1;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic                    slice_fill_valid_q;
    logic [BEAT_BITS-1:0]    slice_fill_data_q;
    logic                    slice_fill_err_q;
    logic                    slice_spare_valid_q;
    logic [BEAT_FIELDS-1:0]  slice_spare_beat_q;
    logic                    out_take;
    logic                    out_load;
    logic                    spare_load;
    logic                    out_gated_clk;
    logic                    spare_gated_clk;

    assign route_fire[slice] = in_valid & (record_head == 2'(slice)) & ~slice_spare_valid_q;

    // The output register may load when empty or drained this cycle
    assign out_take   = ~slice_fill_valid_q | slice_fill_ready[slice];
    assign out_load   = out_take & (slice_spare_valid_q | route_fire[slice]);
    assign spare_load = route_fire[slice] & ~out_take;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_fill_valid_q  <= 1'b0;
        slice_spare_valid_q <= 1'b0;
      end else begin
        if (out_take)
          slice_fill_valid_q <= slice_spare_valid_q | route_fire[slice];
        if (slice_spare_valid_q)
          slice_spare_valid_q <= ~out_take;
        else
          slice_spare_valid_q <= spare_load;
      end
    end

    cauca_clock_gate u_spare_gate (
      .clk       (clk),
      .enable    (spare_load),
      .scan_en   (scan_en),
      .gated_clk (spare_gated_clk)
    );

    always_ff @(posedge spare_gated_clk) begin
      slice_spare_beat_q <= head_beat;
    end

    cauca_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (out_load),
      .scan_en   (scan_en),
      .gated_clk (out_gated_clk)
    );

    always_ff @(posedge out_gated_clk) begin
      if (slice_spare_valid_q)
        {slice_fill_err_q, slice_fill_data_q} <= slice_spare_beat_q;
      else
        {slice_fill_err_q, slice_fill_data_q} <= head_beat;
    end

    assign slice_fill_valid[slice]  = slice_fill_valid_q;
    assign slice_fill_data[slice]   = slice_fill_data_q;
    assign slice_fill_err[slice]    = slice_fill_err_q;
  end

endmodule
