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

  // Page start, end and acceptance, by slice
  output logic [SLICES-1:0]                         page_started,
  output logic [SLICES-1:0]                         page_taken,
  output logic                                      page_accepted,
  output logic [1:0]                                page_slice
);

  localparam int BEAT_FIELDS = BEAT_BITS + 1 + INSTALL_ADDR_BITS;

  logic                    busy;
  logic [1:0]              owner;
  logic                    page_over;
  logic [7:0]              beat_count;
  logic                    beat_counted;
  logic [SLICES-1:0]       slice_landed;
  logic [7:0]              beats_sent;
  logic [SLICES-1:0]       waiting;
  logic [SLICES-1:0]       candidates;
  logic                    found;
  logic [1:0]              candidate;
  logic [1:0]              grant_slice;
  logic                    arbitrate;
  logic [SLICES-1:0]       owner_next;
  logic [SLICES-1:0]       slice_fire;
  logic                    in_first;
  logic                    in_last;
  logic                    land_valid;
  logic                    land_held;
  logic [BEAT_FIELDS-1:0]  land_beat;
  logic [BEAT_FIELDS-1:0]  slice_land_beat [SLICES];
  logic [1:0]              land_slice;
  logic                    land_last;
  logic                    land_move;
  logic                    land_gated_clk;
  logic                    skid_valid;
  logic                    skid_valid_next;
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
  // Beats from the owner
  // ---------------------------------------------------------------------------
  // Only the owner's ready is ever high, so a beat from any slice is the
  // owner's. The beat count takes each beat one cycle late from the slices'
  // landing flags, so the slice's install_valid meets no adder.
  assign slice_fire   = slice_install_valid & slice_install_ready;
  assign beat_counted = |slice_landed;
  assign page_over    = beat_counted & land_last;
  assign beats_sent   = beat_count + 8'(beat_counted);
  assign in_first     = beats_sent == '0;
  assign in_last      = beats_sent == 8'(BEATS_PER_PAGE - 1);
  assign page_started = slice_fire & {SLICES{in_first}};
  assign page_taken   = slice_fire & {SLICES{in_last}};

  // ---------------------------------------------------------------------------
  // Page arbitration
  // ---------------------------------------------------------------------------
  // A slice takes part from the cycle after it raises install_valid, and a
  // valid that was taken in a cycle is not counted. The port is given again
  // in the cycle after a page's last beat, from flops only, so the owner of
  // that page does not compete and its ready is already low.
  always_ff @(posedge clk) begin
    if (!rst_n)
      waiting <= '0;
    else
      waiting <= slice_install_valid & ~slice_install_ready;
  end

  always_comb begin
    candidates = waiting;
    if (busy)
      candidates[owner] = 1'b0;
  end

  always_comb begin
    found       = 1'b0;
    grant_slice = owner;
    candidate   = owner;
    for (int step = 1; step <= SLICES; step++) begin
      candidate = owner + 2'(step);
      if (!found && candidates[candidate]) begin
        grant_slice = candidate;
        found       = 1'b1;
      end
    end
  end

  assign arbitrate = ~busy | page_over;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      owner      <= '0;
      beat_count <= '0;
    end else begin
      beat_count <= beats_sent;
      if (arbitrate)
        busy <= found;
      if (arbitrate && found)
        owner <= grant_slice;
    end
  end

  // ---------------------------------------------------------------------------
  // Landing registers
  // ---------------------------------------------------------------------------
  // Each slice's beats land in a register of its own, to be placed beside its
  // pin field, so the slice's pins reach only that register, its ready flop
  // and the page pulses. The owner's landing register moves on whenever the
  // skid register is empty, and the output stage selects it by land_slice.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_land
    logic                          slice_install_valid_q;
    logic [BEAT_BITS-1:0]          slice_install_data_q;
    logic                          slice_install_poison_q;
    logic [INSTALL_ADDR_BITS-1:0]  slice_install_addr_q;
    logic                          slice_gated_clk;

    always_ff @(posedge clk) begin
      if (!rst_n)
        slice_install_valid_q <= 1'b0;
      else
        slice_install_valid_q <= slice_fire[slice];
    end

    cauca_clock_gate u_gate (
      .clk       (clk),
      .enable    (slice_install_ready[slice]),
      .scan_en   (scan_en),
      .gated_clk (slice_gated_clk)
    );

    always_ff @(posedge slice_gated_clk) begin
      slice_install_data_q   <= slice_install_data[slice];
      slice_install_poison_q <= slice_install_poison[slice];
      slice_install_addr_q   <= slice_install_addr[slice];
    end

    assign slice_landed[slice]    = slice_install_valid_q;
    assign slice_land_beat[slice] = {slice_install_poison_q, slice_install_addr_q, slice_install_data_q};
  end

  assign land_valid = beat_counted | land_held;
  assign land_move  = land_valid & ~skid_valid;
  assign land_beat  = slice_land_beat[land_slice];

  cauca_clock_gate u_land_gate (
    .clk       (clk),
    .enable    (|slice_install_ready),
    .scan_en   (scan_en),
    .gated_clk (land_gated_clk)
  );

  always_ff @(posedge land_gated_clk) begin
    land_slice <= owner;
    land_last  <= in_last;
  end

  // The ready is registered and high while the owner may send. With the skid
  // register empty the landing register can always move on, so the ready
  // meets the slice's pins only through the last-beat pulse.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_owner
    assign owner_next[slice] = arbitrate ? found & (grant_slice == 2'(slice)) : busy & (owner == 2'(slice));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_held           <= 1'b0;
      slice_install_ready <= '0;
    end else begin
      land_held           <= land_valid & skid_valid;
      slice_install_ready <= {SLICES{active & ~skid_valid_next}} & owner_next & ~page_taken;
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------
  assign out_take        = ~install_valid | install_ready;
  assign out_load        = out_take & (skid_valid | land_valid);
  assign skid_load       = land_move & ~out_take;
  assign skid_valid_next = skid_valid ? ~out_take : skid_load;

  // Poison takes the reset with the valid, so it is never unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_valid  <= 1'b0;
      install_poison <= 1'b0;
      skid_valid     <= 1'b0;
    end else begin
      if (out_take)
        install_valid <= skid_valid | land_valid;
      if (out_load && skid_valid)
        install_poison <= skid_beat[BEAT_FIELDS-1];
      else if (out_load)
        install_poison <= land_beat[BEAT_FIELDS-1];
      skid_valid <= skid_valid_next;
    end
  end

  cauca_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_gated_clk)
  );

  always_ff @(posedge skid_gated_clk) begin
    skid_beat  <= land_beat;
    skid_slice <= land_slice;
    skid_last  <= land_last;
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
      {install_addr, install_data} <= land_beat[BEAT_FIELDS-2:0];
      out_slice                    <= land_slice;
      out_last                     <= land_last;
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
