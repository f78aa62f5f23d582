// =============================================================================
// fakeram7_64x28.sv : behavioural model of the 64x28 waiter macro
// =============================================================================
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] memory [0:63];

  // Read before write, output undefined after a cycle without enable
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
