// =============================================================================
// cauca_spine_properties.sv : formal properties of the spine's reset
// =============================================================================

// -----------------------------------------------------------------------------
// Route record across a spine reset
// -----------------------------------------------------------------------------
// rst_n is low for at least eight cycles at a time. Once the first reset has
// reached the spine, an accepted fetch sampled by a reset edge can only be
// recorded in a cycle in which the spine is still in reset. From each reset
// edge until the first record pushed out of reset, the route FIFO is empty
// with both pointers at entry 0, so that push writes entry 0 and the head
// register before either is read.
module cauca_route_reset_check #(
  localparam int ROUTE_BITS = 6
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  scan_en,
  input logic                  spine_rst_n,
  input logic                  fetch_valid,
  input logic                  fetch_ready,
  input logic                  route_push,
  input logic [ROUTE_BITS-1:0] record_write_index,
  input logic [ROUTE_BITS-1:0] record_read_index,
  input logic [ROUTE_BITS-1:0] record_read_next,
  input logic [ROUTE_BITS:0]   record_count,
  input logic                  record_valid
);

  logic       started = 1'b0;
  logic       sampled_rst_n = 1'b0;
  logic [3:0] low_cycles = '0;
  logic       fetch_in_reset = 1'b0;
  logic       fresh = 1'b0;
  logic       armed = 1'b0;

  always @(posedge clk) begin
    started        <= 1'b1;
    sampled_rst_n  <= rst_n;
    low_cycles     <= rst_n ? '0 : (low_cycles == 4'd8 ? low_cycles : low_cycles + 1'b1);
    fetch_in_reset <= !spine_rst_n && fetch_valid && fetch_ready;
    if (low_cycles >= 4'd4)
      armed <= 1'b1;
    if (!spine_rst_n)
      fresh <= 1'b1;
    else if (route_push)
      fresh <= 1'b0;
  end

  always @(*) begin
    if (!started)
      assume (!rst_n);
    assume (!scan_en);
    if (rst_n && !sampled_rst_n)
      assume (low_cycles == 4'd8);

    if (started) begin
      if (armed && fetch_in_reset)
        assert (!spine_rst_n);
      if (fresh)
        assert (record_count == '0 && !record_valid && record_write_index == '0
                && record_read_index == '0 && record_read_next == '0);
    end
  end

endmodule

bind cauca_mshr cauca_route_reset_check u_route_reset_check (
  .clk                (clk),
  .rst_n              (rst_n),
  .scan_en            (scan_en),
  .spine_rst_n        (spine_rst_n),
  .fetch_valid        (fetch_valid),
  .fetch_ready        (fetch_ready),
  .route_push         (route_push),
  .record_write_index (u_fill_route.record_write_index),
  .record_read_index  (u_fill_route.record_read_index),
  .record_read_next   (u_fill_route.record_read_next),
  .record_count       (u_fill_route.record_count),
  .record_valid       (u_fill_route.record_valid)
);
