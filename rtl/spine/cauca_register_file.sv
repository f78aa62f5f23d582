// =============================================================================
// cauca_register_file.sv : register port, window, status and event counters
// =============================================================================
module cauca_register_file
  import cauca_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           active,
  input  logic                           scan_en,

  // Register port
  input  logic                           reg_req,
  input  logic                           reg_write,
  input  logic [7:0]                     reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                    reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                           reg_ack,
  output logic [31:0]                    reg_rdata,

  // Slice events, bit e is event e
  input  logic [SLICES-1:0][EVENTS-1:0]  slice_events,

  // Window to every slice
  output logic [WINDOW_BITS-1:0]         cfg_window
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [7:0]  ADDRESS_ID     = 8'h00;
  localparam logic [7:0]  ADDRESS_WINDOW = 8'h01;
  localparam logic [7:0]  ADDRESS_STATUS = 8'h02;
  localparam logic [31:0] ID_VALUE       = {8'hCA, 8'h01, 8'(MISS_ENTRIES), 8'(SLICES)};
  localparam int          ABORT_EVENT    = 6;

  // ---------------------------------------------------------------------------
  // Port capture
  // ---------------------------------------------------------------------------
  logic         request_sampled;
  logic         request_previous;
  logic         write_sampled;
  logic [7:0]   address_sampled;
  logic [7:0]   wdata_sampled;
  logic         capture_gated_clk;
  logic         start;

  cauca_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (reg_req),
    .scan_en   (scan_en),
    .gated_clk (capture_gated_clk)
  );

  always_ff @(posedge capture_gated_clk) begin
    write_sampled   <= reg_write;
    address_sampled <= reg_addr;
    wdata_sampled   <= reg_wdata[7:0];
  end

  // The previous sample is forced high until the slices leave reset, so a
  // request held high through reset never looks like a rising edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_sampled  <= 1'b0;
      request_previous <= 1'b1;
    end else begin
      request_sampled  <= reg_req;
      request_previous <= request_sampled | ~active;
    end
  end

  assign start = request_sampled & ~request_previous;

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0][EVENTS-1:0]  events_sampled;
  logic [31:0]                    counter [SLICES][EVENTS];

  always_ff @(posedge clk) begin
    if (!rst_n)
      events_sampled <= '0;
    else
      events_sampled <= slice_events;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    for (genvar event_index = 0; event_index < EVENTS; event_index++) begin : g_event
      logic         gated_clk;
      logic [31:0]  count;

      cauca_clock_gate u_gate (
        .clk       (clk),
        .enable    (events_sampled[slice][event_index] | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!rst_n)
          count <= '0;
        else
          count <= count + 1'b1;
      end

      assign counter[slice][event_index] = count;
    end
  end

  // ---------------------------------------------------------------------------
  // Window and status
  // ---------------------------------------------------------------------------
  logic                 write_window;
  logic                 write_status;
  logic [SLICES-1:0]    status;
  logic [SLICES-1:0]    status_clear;
  logic [SLICES-1:0]    aborted;

  assign write_window = start & write_sampled & (address_sampled == ADDRESS_WINDOW);
  assign write_status = start & write_sampled & (address_sampled == ADDRESS_STATUS);
  assign status_clear = write_status ? wdata_sampled[SLICES-1:0] : '0;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_abort
    assign aborted[slice] = events_sampled[slice][ABORT_EVENT];
  end

  // An abort in the cycle of a clear is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_window <= '0;
      status     <= '0;
    end else begin
      if (write_window)
        cfg_window <= wdata_sampled[WINDOW_BITS-1:0];
      status <= (status & ~status_clear) | aborted;
    end
  end

  // ---------------------------------------------------------------------------
  // Read and acknowledge
  // ---------------------------------------------------------------------------
  logic         event_range;
  logic [1:0]   event_slice;
  logic [2:0]   event_number;
  logic [31:0]  read_value;
  logic         read_gated_clk;

  // Counters sit at 0x10 + 8 * slice + event, 0x10 to 0x2F
  assign event_range  = (address_sampled[7:6] == 2'b00) & (address_sampled[5:4] != 2'b00)
                                                        & (address_sampled[5:4] != 2'b11);
  assign event_slice  = 2'(address_sampled[5:3] - 3'd2);
  assign event_number = address_sampled[2:0];

  always_comb begin
    read_value = '0;
    if (address_sampled == ADDRESS_ID)
      read_value = ID_VALUE;
    else if (address_sampled == ADDRESS_WINDOW)
      read_value = 32'(cfg_window);
    else if (address_sampled == ADDRESS_STATUS)
      read_value = 32'(status);
    else if (event_range && event_number < 3'(EVENTS))
      read_value = counter[event_slice][event_number];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= start;
  end

  cauca_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    if (write_sampled)
      reg_rdata <= '0;
    else
      reg_rdata <= read_value;
  end

endmodule
