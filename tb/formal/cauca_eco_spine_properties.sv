// =============================================================================
// cauca_eco_spine_properties.sv : fill route record of the spine
// =============================================================================

// -----------------------------------------------------------------------------
// A record for every beat in the skid
// -----------------------------------------------------------------------------
// The flash controller answers only fetches that the fetch port took, 256
// beats each in order, and drops its state with the unit's reset. A beat
// in the fill skid then always has its page's record in the route FIFO. The
// beat and page counts tie the skid to the FIFO, which makes this
// inductive.
module cauca_route_record_check
  import cauca_pkg::*;
#(
  localparam int ROUTE_BITS = 6
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  scan_en,
  input logic                  spine_rst_n,
  input logic                  fetch_valid,
  input logic                  fetch_ready,
  input logic                  fill_valid,
  input logic                  fill_ready,
  input logic                  route_push,
  input logic [1:0]            skid_valid,
  input logic                  skid_write_index,
  input logic                  skid_read_index,
  input logic [7:0]            beat_count,
  input logic [ROUTE_BITS:0]   record_count
);

  logic       started = 1'b0;
  logic       sampled_rst_n = 1'b0;
  logic [3:0] low_cycles = '0;
  logic       armed = 1'b0;
  logic [7:0] pages_owed = '0;
  logic [7:0] beats_in = '0;
  logic [1:0] held;
  logic       last_held;

  // The first reset that reaches the spine arms the checks
  always @(posedge clk) begin
    started       <= 1'b1;
    sampled_rst_n <= rst_n;
    low_cycles    <= rst_n ? '0 : (low_cycles == 4'd8 ? low_cycles : low_cycles + 1'b1);
    if (!spine_rst_n)
      armed <= 1'b1;
    if (!spine_rst_n) begin
      pages_owed <= '0;
      beats_in   <= '0;
    end else begin
      pages_owed <= pages_owed + 8'(fetch_valid && fetch_ready) - 8'(fill_valid && fill_ready && beats_in == 8'd255);
      if (fill_valid && fill_ready)
        beats_in <= beats_in + 1'b1;
    end
  end

  assign held      = 2'(skid_valid[0]) + 2'(skid_valid[1]);
  assign last_held = 9'(beat_count) + 9'(held) >= 9'd256;

  always @(*) begin
    if (!started)
      assume (!rst_n);
    assume (!scan_en);
    if (rst_n && !sampled_rst_n)
      assume (low_cycles == 4'd8);
    if (fill_valid)
      assume (armed && pages_owed != '0);

    // Each slice has at most MISS_ENTRIES pages fetched and not yet filled
    if (fetch_valid && fetch_ready)
      assume (pages_owed < 8'(4 * MISS_ENTRIES));

    if (armed && spine_rst_n) begin
      assert (!(fill_ready && skid_valid == 2'b11));
      assert ((held == 2'd1) == (skid_write_index != skid_read_index));
      if (held == 2'd1)
        assert (skid_valid[skid_read_index]);
      assert (pages_owed <= 8'(4 * MISS_ENTRIES));
      assert (beats_in == beat_count + 8'(held));
      assert (8'(record_count) + 8'(route_push) == pages_owed + 8'(last_held));
      if (skid_valid != '0)
        assert (record_count != '0);
    end
  end

endmodule

bind cauca_mshr cauca_route_record_check u_route_record_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .scan_en      (scan_en),
  .spine_rst_n  (spine_rst_n),
  .fetch_valid  (fetch_valid),
  .fetch_ready  (fetch_ready),
  .fill_valid   (fill_valid),
  .fill_ready   (fill_ready),
  .route_push   (route_push),
  .skid_valid   (u_fill_route.skid_valid),
  .skid_write_index (u_fill_route.skid_write_index),
  .skid_read_index  (u_fill_route.skid_read_index),
  .beat_count   (u_fill_route.beat_count),
  .record_count (u_fill_route.record_count)
);
