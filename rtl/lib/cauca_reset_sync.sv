// =============================================================================
// cauca_reset_sync.sv : two-stage synchronizer for the external reset
// =============================================================================
module cauca_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first_stage;

  // Both edges of the pin are synchronized, so every register behind it
  // sees a synchronous reset and scan flops without a reset pin serve.
  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    sync_rst_n  <= first_stage;
  end

endmodule
