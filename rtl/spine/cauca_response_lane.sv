// =============================================================================
// cauca_response_lane.sv : one response lane from a slice to the north edge
// =============================================================================
module cauca_response_lane
  import cauca_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  active,
  input  logic                  scan_en,

  // Slice lane
  input  logic                  slice_valid,
  output logic                  slice_ready,
  input  logic [BEAT_BITS-1:0]  slice_data,
  input  logic                  slice_err,
  input  logic [TAG_BITS-1:0]   slice_tag,
  input  logic                  slice_last,

  // North lane
  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [BEAT_BITS-1:0]  rsp_data,
  output logic                  rsp_err,
  output logic [TAG_BITS-1:0]   rsp_tag,
  output logic                  rsp_last
);

  localparam int BEAT_FIELDS = BEAT_BITS + TAG_BITS + 2;

  logic                    skid_valid;
  logic                    skid_valid_next;
  logic [BEAT_FIELDS-1:0]  skid_beat;
  logic [BEAT_FIELDS-1:0]  slice_beat;
  logic                    slice_fire;
  logic                    out_take;
  logic                    out_load;
  logic                    skid_load;
  logic                    out_gated_clk;
  logic                    skid_gated_clk;

  assign slice_beat = {slice_last, slice_err, slice_tag, slice_data};
  assign slice_fire = slice_valid & slice_ready;

  // The output register may load when empty or drained this cycle
  assign out_take        = ~rsp_valid | rsp_ready;
  assign out_load        = out_take & (skid_valid | slice_valid);
  assign skid_load       = slice_fire & ~out_take;
  assign skid_valid_next = skid_valid ? ~out_take : skid_load;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  // The beat flags take the reset with the valid, so no lane output is
  // unknown after reset. The ready toward the slice is a flop of its own, so
  // the slice sees no spine logic on it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid   <= 1'b0;
      rsp_err     <= 1'b0;
      rsp_last    <= 1'b0;
      skid_valid  <= 1'b0;
      slice_ready <= 1'b0;
    end else begin
      if (out_take)
        rsp_valid <= skid_valid | slice_fire;
      if (out_load && skid_valid)
        {rsp_last, rsp_err} <= skid_beat[BEAT_FIELDS-1 -: 2];
      else if (out_load)
        {rsp_last, rsp_err} <= {slice_last, slice_err};
      skid_valid  <= skid_valid_next;
      slice_ready <= active & ~skid_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat registers
  // ---------------------------------------------------------------------------
  cauca_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_gated_clk)
  );

  always_ff @(posedge skid_gated_clk) begin
    skid_beat <= slice_beat;
  end

  cauca_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    if (skid_valid)
      {rsp_tag, rsp_data} <= skid_beat[BEAT_BITS+TAG_BITS-1:0];
    else
      {rsp_tag, rsp_data} <= {slice_tag, slice_data};
  end

endmodule
