// =============================================================================
// cauca_fill_route.sv : fill skid and page routing to the slices
// =============================================================================
module cauca_fill_route
  import cauca_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  active,
  input  logic                  scan_en,

  // South fill port
  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  logic [BEAT_BITS-1:0]  fill_data,
  input  logic                  fill_err,

  // Fill route record
  input  logic                  route_push,
  input  logic [1:0]            route_slice,

  // Slice fills
  output logic [SLICES-1:0]     slice_fill_valid,
  input  logic [SLICES-1:0]     slice_fill_ready,
  output logic [BEAT_BITS-1:0]  slice_fill_data,
  output logic                  slice_fill_err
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
  logic [ROUTE_BITS:0]    record_count;
  logic                   record_pop;
  logic                   record_valid;
  logic [1:0]             record_head;

  always_ff @(posedge clk) begin
    if (route_push)
      record_slice[record_write_index] <= route_slice;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write_index <= '0;
      record_read_index  <= '0;
      record_count       <= '0;
    end else begin
      if (route_push) begin
        if (record_write_index == ROUTE_LAST)
          record_write_index <= '0;
        else
          record_write_index <= record_write_index + 1'b1;
      end
      if (record_pop) begin
        if (record_read_index == ROUTE_LAST)
          record_read_index <= '0;
        else
          record_read_index <= record_read_index + 1'b1;
      end
      case ({route_push, record_pop})
        2'b10:   record_count <= record_count + 1'b1;
        2'b01:   record_count <= record_count - 1'b1;
        default: record_count <= record_count;
      endcase
    end
  end

  assign record_valid = record_count != '0;
  assign record_head  = record_slice[record_read_index];

  // ---------------------------------------------------------------------------
  // Route register
  // ---------------------------------------------------------------------------
  logic                    route_valid;
  logic [1:0]              route_owner;
  logic [BEAT_FIELDS-1:0]  route_beat;
  logic [7:0]              beat_count;
  logic                    route_take;
  logic                    route_load;
  logic                    route_gated_clk;

  assign route_take = ~route_valid | slice_fill_ready[route_owner];
  assign route_load = route_take & head_valid & record_valid;
  assign skid_pop   = route_load;
  assign record_pop = route_load & (beat_count == 8'(BEATS_PER_PAGE - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid <= 1'b0;
      route_owner <= '0;
      beat_count  <= '0;
    end else begin
      if (route_take)
        route_valid <= route_load;
      if (route_load) begin
        route_owner <= record_head;
        beat_count  <= beat_count + 1'b1;
      end
    end
  end

  cauca_clock_gate u_route_gate (
    .clk       (clk),
    .enable    (route_load),
    .scan_en   (scan_en),
    .gated_clk (route_gated_clk)
  );

  always_ff @(posedge route_gated_clk) begin
    route_beat <= head_beat;
  end

  // Data is shared, valid goes to the owner only
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_valid
    assign slice_fill_valid[slice] = route_valid & (route_owner == 2'(slice));
  end

  assign {slice_fill_err, slice_fill_data} = route_beat;

endmodule
