// =============================================================================
// cauca_install_merge.sv : page-at-a-time merge of the slice install links
// =============================================================================
module cauca_install_merge
  import cauca_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      active,
  input  logic                                      scan_en,

  // Slice installs
  input  logic [SLICES-1:0]                         slice_install_valid,
  output logic [SLICES-1:0]                         slice_install_ready,
  input  logic [SLICES-1:0][BEAT_BITS-1:0]          slice_install_data,
  input  logic [SLICES-1:0]                         slice_install_poison,
  input  logic [SLICES-1:0][INSTALL_ADDR_BITS-1:0]  slice_install_addr,

  // East install port
  output logic                                      install_valid,
  input  logic                                      install_ready,
  output logic [BEAT_BITS-1:0]                      install_data,
  output logic                                      install_poison,
  output logic [INSTALL_ADDR_BITS-1:0]              install_addr,

  // Page start, end and acceptance
  output logic                                      page_started,
  output logic [PAGE_BITS-1:0]                      started_page,
  output logic                                      page_taken,
  output logic [1:0]                                taken_slice,
  output logic                                      page_accepted,
  output logic [1:0]                                page_slice
);

  localparam int BEAT_FIELDS = BEAT_BITS + 1 + INSTALL_ADDR_BITS;

  logic                    busy;
  logic [1:0]              owner;
  logic [1:0]              last_owner;
  logic [7:0]              beat_count;
  logic                    page_end;
  logic                    arbitrate;
  logic [SLICES-1:0]       candidates;
  logic                    found;
  logic [1:0]              candidate;
  logic [1:0]              grant_slice;
  logic                    stage_ready;
  logic                    in_valid;
  logic                    in_fire;
  logic                    in_last;
  logic [BEAT_FIELDS-1:0]  in_beat;
  logic                    skid_valid;
  logic [BEAT_FIELDS-1:0]  skid_beat;
  logic [1:0]              skid_slice;
  logic                    skid_last;
  logic [1:0]              out_slice;
  logic                    out_last;
  logic                    out_take;
  logic                    out_load;
  logic                    skid_load;
  logic                    out_gated_clk;
  logic                    skid_gated_clk;

  // ---------------------------------------------------------------------------
  // Page arbitration
  // ---------------------------------------------------------------------------
  assign stage_ready  = active & ~skid_valid;
  assign in_valid     = busy & slice_install_valid[owner];
  assign in_fire      = in_valid & stage_ready;
  assign in_last      = beat_count == 8'(BEATS_PER_PAGE - 1);
  assign page_end     = in_fire & in_last;
  assign arbitrate    = ~busy | page_end;
  assign page_started = in_fire & (beat_count == '0);
  assign page_taken   = page_end;
  assign taken_slice  = owner;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_ready
    assign slice_install_ready[slice] = stage_ready & busy & (owner == 2'(slice));
  end

  // The owner of a page that is ending competes again from the next cycle
  always_comb begin
    candidates = slice_install_valid;
    if (busy)
      candidates[owner] = 1'b0;
  end

  always_comb begin
    found       = 1'b0;
    grant_slice = last_owner;
    candidate   = last_owner;
    for (int step = 1; step <= SLICES; step++) begin
      candidate = last_owner + 2'(step);
      if (!found && candidates[candidate]) begin
        grant_slice = candidate;
        found       = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      owner      <= '0;
      last_owner <= '0;
      beat_count <= '0;
    end else begin
      if (in_fire)
        beat_count <= beat_count + 1'b1;
      if (arbitrate)
        busy <= found;
      if (arbitrate && found) begin
        owner      <= grant_slice;
        last_owner <= grant_slice;
      end
    end
  end

  assign in_beat      = {slice_install_poison[owner], slice_install_addr[owner], slice_install_data[owner]};
  assign started_page = slice_install_addr[owner][INSTALL_ADDR_BITS-1 -: PAGE_BITS];

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------
  assign out_take  = ~install_valid | install_ready;
  assign out_load  = out_take & (skid_valid | in_valid);
  assign skid_load = in_fire & ~out_take;

  // Poison takes the reset with the valid, so it is never unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_valid  <= 1'b0;
      install_poison <= 1'b0;
      skid_valid     <= 1'b0;
    end else begin
      if (out_take)
        install_valid <= skid_valid | in_fire;
      if (out_load && skid_valid)
        install_poison <= skid_beat[BEAT_FIELDS-1];
      else if (out_load)
        install_poison <= slice_install_poison[owner];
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
    skid_beat  <= in_beat;
    skid_slice <= owner;
    skid_last  <= in_last;
  end

  cauca_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    if (skid_valid) begin
      {install_addr, install_data} <= skid_beat[BEAT_FIELDS-2:0];
      out_slice                    <= skid_slice;
      out_last                     <= skid_last;
    end else begin
      {install_addr, install_data} <= in_beat[BEAT_FIELDS-2:0];
      out_slice                    <= owner;
      out_last                     <= in_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Accepted page
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      page_accepted <= 1'b0;
    else
      page_accepted <= install_valid & install_ready & out_last;
  end

  always_ff @(posedge clk) begin
    page_slice <= out_slice;
  end

endmodule
