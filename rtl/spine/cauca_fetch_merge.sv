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

  logic [SLICES-1:0]                  held_valid;
  logic [SLICES-1:0][FETCH_BITS-1:0]  held_data;
  logic [SLICES-1:0]                  held_push;
  logic [SLICES-1:0]                  held_pop;
  logic [SLICES-1:0]                  held_valid_next;
  logic [1:0]                         last_grant;
  logic [SLICES-1:0]                  grant;
  logic                               found;
  logic [1:0]                         candidate;
  logic [1:0]                         grant_slice;
  logic                               out_take;
  logic                               out_load;
  logic [1:0]                         out_slice;
  logic                               out_gated_clk;

  // ---------------------------------------------------------------------------
  // Holding register per slice
  // ---------------------------------------------------------------------------
  // Each slice writes into its own register behind a registered ready, so
  // the slice's valid meets no arbitration in the cycle it is sent.
  assign held_push       = slice_fetch_valid & slice_fetch_ready;
  assign held_valid_next = held_push | (held_valid & ~held_pop);

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_held
    logic                   gated_clk;
    logic [FETCH_BITS-1:0]  stored;

    cauca_clock_gate u_gate (
      .clk       (clk),
      .enable    (held_push[slice]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= slice_fetch_data[slice];
    end

    assign held_data[slice] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid        <= '0;
      slice_fetch_ready <= '0;
    end else begin
      held_valid        <= held_valid_next;
      slice_fetch_ready <= {SLICES{active}} & ~held_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin grant
  // ---------------------------------------------------------------------------
  always_comb begin
    grant       = '0;
    found       = 1'b0;
    grant_slice = last_grant;
    candidate   = last_grant;
    for (int step = 1; step <= SLICES; step++) begin
      candidate = last_grant + 2'(step);
      if (!found && held_valid[candidate]) begin
        grant[candidate] = 1'b1;
        grant_slice      = candidate;
        found            = 1'b1;
      end
    end
  end

  assign out_take = ~fetch_valid | fetch_ready;
  assign out_load = out_take & found;
  assign held_pop = grant & {SLICES{out_take}};

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant  <= '0;
      fetch_valid <= 1'b0;
    end else begin
      if (out_load)
        last_grant <= grant_slice;
      if (out_take)
        fetch_valid <= found;
    end
  end

  cauca_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    fetch_data <= held_data[grant_slice];
    out_slice  <= grant_slice;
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
