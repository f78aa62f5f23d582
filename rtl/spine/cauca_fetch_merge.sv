// =============================================================================
// cauca_fetch_merge.sv : round-robin merge of the slice fetch links
// =============================================================================
module cauca_fetch_merge
  import cauca_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               active,
  input  logic                               scan_en,

  // Slice fetches
  input  logic [SLICES-1:0]                  slice_fetch_valid,
  output logic [SLICES-1:0]                  slice_fetch_ready,
  input  logic [SLICES-1:0][FETCH_BITS-1:0]  slice_fetch_data,

  // South fetch port
  output logic                               fetch_valid,
  input  logic                               fetch_ready,
  output logic [FETCH_BITS-1:0]              fetch_data,

  // Fill route record
  output logic                               route_push,
  output logic [1:0]                         route_slice
);

  logic [1:0]               last_grant;
  logic [SLICES-1:0]        grant;
  logic                     found;
  logic [1:0]               candidate;
  logic                     stage_ready;
  logic                     in_valid;
  logic                     in_fire;
  logic [FETCH_BITS-1:0]    in_data;
  logic [1:0]               in_slice;
  logic                     skid_valid;
  logic [FETCH_BITS-1:0]    skid_data;
  logic [1:0]               skid_slice;
  logic [1:0]               out_slice;
  logic                     out_take;
  logic                     out_load;
  logic                     skid_load;
  logic                     out_gated_clk;
  logic                     skid_gated_clk;

  // ---------------------------------------------------------------------------
  // Round-robin grant
  // ---------------------------------------------------------------------------
  always_comb begin
    grant     = '0;
    found     = 1'b0;
    candidate = last_grant;
    for (int step = 1; step <= SLICES; step++) begin
      candidate = last_grant + 2'(step);
      if (!found && slice_fetch_valid[candidate]) begin
        grant[candidate] = 1'b1;
        found            = 1'b1;
      end
    end
  end

  always_comb begin
    in_data  = '0;
    in_slice = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (grant[slice]) begin
        in_data  = slice_fetch_data[slice];
        in_slice = 2'(slice);
      end
    end
  end

  assign stage_ready       = active & ~skid_valid;
  assign slice_fetch_ready = grant & {SLICES{stage_ready}};
  assign in_valid          = found;
  assign in_fire           = in_valid & stage_ready;

  assign out_take  = ~fetch_valid | fetch_ready;
  assign out_load  = out_take & (skid_valid | in_valid);
  assign skid_load = in_fire & ~out_take;

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant  <= '0;
      fetch_valid <= 1'b0;
      skid_valid  <= 1'b0;
    end else begin
      if (in_fire)
        last_grant <= in_slice;
      if (out_take)
        fetch_valid <= skid_valid | in_fire;
      if (skid_valid)
        skid_valid <= ~out_take;
      else
        skid_valid <= skid_load;
    end
  end

  cauca_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_gated_clk)
  );

  always_ff @(posedge skid_gated_clk) begin
    skid_data  <= in_data;
    skid_slice <= in_slice;
  end

  cauca_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    if (skid_valid) begin
      fetch_data <= skid_data;
      out_slice  <= skid_slice;
    end else begin
      fetch_data <= in_data;
      out_slice  <= in_slice;
    end
  end

  // ---------------------------------------------------------------------------
  // Accepted fetch
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      route_push <= 1'b0;
    else
      route_push <= fetch_valid & fetch_ready;
  end

  always_ff @(posedge clk) begin
    route_slice <= out_slice;
  end

endmodule
