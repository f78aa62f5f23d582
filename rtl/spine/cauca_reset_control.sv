// =============================================================================
// cauca_reset_control.sv : reset synchronizer and per-slice reset pipeline
// =============================================================================
module cauca_reset_control
  import cauca_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  output logic              spine_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              active
);

  logic synced_rst_n;

  cauca_reset_sync u_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (synced_rst_n)
  );

  // Spine reset
  always_ff @(posedge clk) begin
    spine_rst_n <= synced_rst_n;
  end

  // One register per slice, placed at its reset pin
  always_ff @(posedge clk) begin
    slice_rst_n <= {SLICES{spine_rst_n}};
  end

  // Every slice has sampled its reset high
  always_ff @(posedge clk) begin
    if (!spine_rst_n)
      active <= 1'b0;
    else
      active <= &slice_rst_n;
  end

endmodule
