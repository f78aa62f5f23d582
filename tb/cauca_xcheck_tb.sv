// =============================================================================
// cauca_xcheck_tb.sv : four-state check of the top's control outputs
// =============================================================================
`timescale 1ns / 1ps

module cauca_xcheck_tb;
  import cauca_pkg::*;

  logic                         clk;
  logic                         rst_n;
  logic                         req_valid;
  logic                         req_ready;
  logic [REQUEST_BITS-1:0]      req_data;
  logic [SLICES-1:0]            rsp_valid;
  logic [SLICES-1:0]            rsp_ready;
  logic [SLICES*BEAT_BITS-1:0]  rsp_data;
  logic [SLICES-1:0]            rsp_err;
  logic [SLICES*TAG_BITS-1:0]   rsp_tag;
  logic [SLICES-1:0]            rsp_last;
  logic                         reg_req;
  logic                         reg_write;
  logic [7:0]                   reg_addr;
  logic [31:0]                  reg_wdata;
  logic                         reg_ack;
  logic [31:0]                  reg_rdata;
  logic                         fill_valid;
  logic                         fill_ready;
  logic [BEAT_BITS-1:0]         fill_data;
  logic                         fill_err;
  logic                         fetch_valid;
  logic                         fetch_ready;
  logic [FETCH_BITS-1:0]        fetch_data;
  logic                         install_valid;
  logic                         install_ready;
  logic [BEAT_BITS-1:0]         install_data;
  logic                         install_poison;
  logic [INSTALL_ADDR_BITS-1:0] install_addr;
  logic                         scan_en;
  logic [TOP_SCAN_CHAINS-1:0]   scan_in;
  logic [TOP_SCAN_CHAINS-1:0]   scan_out;

  cauca_mshr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_err        (rsp_err),
    .rsp_tag        (rsp_tag),
    .rsp_last       (rsp_last),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_err       (fill_err),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_data     (fetch_data),
    .install_valid  (install_valid),
    .install_ready  (install_ready),
    .install_data   (install_data),
    .install_poison (install_poison),
    .install_addr   (install_addr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Control outputs, checked from the first cycle req_ready is high
  // ---------------------------------------------------------------------------
  logic   checking;
  integer unknown_count;
  integer cycle;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (checking) begin
      check("rsp_valid",      rsp_valid);
      check("rsp_err",        rsp_err);
      check("rsp_last",       rsp_last);
      check("req_ready",      req_ready);
      check("fill_ready",     fill_ready);
      check("fetch_valid",    fetch_valid);
      check("install_valid",  install_valid);
      check("install_poison", install_poison);
      check("reg_ack",        reg_ack);
    end
  end

  task check(input [8*16-1:0] name, input [SLICES-1:0] value);
    begin
      if ($isunknown(value)) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 10)
          $display("XCHECK unknown at cycle %0d: %0s = %b", cycle, name, value);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Neighbours: flash answers every fetch with a page, sinks always ready
  // ---------------------------------------------------------------------------
  integer fill_pages;
  integer fill_beats;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_pages <= 0;
      fill_beats <= 0;
      fill_valid <= 1'b0;
    end else begin
      if (fetch_valid && fetch_ready)
        fill_pages <= fill_pages + 1;
      if (fill_valid && fill_ready) begin
        if (fill_beats == BEATS_PER_PAGE - 1) begin
          fill_beats <= 0;
          fill_pages <= fill_pages - 1 + (fetch_valid && fetch_ready);
        end else begin
          fill_beats <= fill_beats + 1;
        end
      end
      fill_valid <= fill_pages != 0 || (fetch_valid && fetch_ready);
      fill_data  <= {4{fill_beats}};
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  task send(input [47:0] address, input [15:0] tag);
    begin
      req_valid <= 1'b1;
      req_data  <= {tag, address};
      @(posedge clk);
      while (!req_ready)
        @(posedge clk);
      req_valid <= 1'b0;
    end
  endtask

  task register_access(input write, input [7:0] address, input [31:0] data);
    begin
      reg_write <= write;
      reg_addr  <= address;
      reg_wdata <= data;
      reg_req   <= 1'b1;
      @(posedge clk);
      while (!reg_ack)
        @(posedge clk);
      reg_req <= 1'b0;
      @(posedge clk);
    end
  endtask

  integer index;

  initial begin
    checking      = 1'b0;
    unknown_count = 0;
    cycle         = 0;
    rst_n         = 1'b0;
    req_valid     = 1'b0;
    req_data      = '0;
    rsp_ready     = '1;
    reg_req       = 1'b0;
    reg_write     = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    fill_err      = 1'b0;
    fill_data     = '0;
    fetch_ready   = 1'b1;
    install_ready = 1'b1;
    scan_en       = 1'b0;
    scan_in       = '0;

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    index = 0;
    while (req_ready !== 1'b1 && index < 40) begin
      @(posedge clk);
      index = index + 1;
    end
    if (req_ready !== 1'b1)
      $display("XCHECK req_ready not high 40 cycles after reset");
    checking = 1'b1;

    // A write, misses on every slice, a bad request, reads of staged lines
    register_access(1'b1, 8'h01, 32'h0000_0042);
    for (index = 0; index < 4; index = index + 1)
      send({8'h42, 26'h123_4567, index[1:0], 6'd5, 6'd0}, index[15:0]);
    send({8'h43, 28'h765_4321, 6'd1, 6'd0}, 16'h00BB);
    repeat (1200) @(posedge clk);
    for (index = 0; index < 16; index = index + 1)
      send({8'h42, 26'h123_4567, index[1:0], index[5:0], 6'd0}, 16'h0100 + index[15:0]);
    register_access(1'b0, 8'h11, 32'h0);
    repeat (600) @(posedge clk);

    // Planted unknown, to show that the check can fail
    if ($test$plusargs("force_x")) begin
      force rsp_valid[2] = 1'bx;
      repeat (2) @(posedge clk);
      release rsp_valid[2];
    end
    repeat (20) @(posedge clk);

    if (unknown_count == 0 && req_ready === 1'b1) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs", unknown_count);
    end
    $finish;
  end

endmodule
