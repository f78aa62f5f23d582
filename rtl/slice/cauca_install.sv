// =============================================================================
// cauca_install.sv : streams staged pages to the DRAM cache
// =============================================================================
module cauca_install
  import cauca_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(PAGE_SLOTS),
  localparam int ROW_BITS  = SLOT_BITS + LINE_BITS,
  localparam int BANKS     = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Staged pages
  input  logic [PAGE_SLOTS-1:0]                 slot_installable,
  input  logic [PAGE_SLOTS-1:0][PAGE_BITS-1:0]  slot_page,
  output logic                                  start,
  output logic [SLOT_BITS-1:0]                  start_slot,
  output logic [SLOT_BITS-1:0]                  slot,

  // Bank read
  input  logic [PAGE_SLOTS-1:0][1:0]            slot_offset,
  output logic                                  bank_read,
  output logic [1:0]                            bank_select,
  output logic [ROW_BITS-1:0]                   bank_row,
  input  logic                                  bank_grant,
  input  logic [BANKS-1:0][BEAT_BITS-1:0]       bank_data,

  // End of install
  input  logic                                  done_pulse,
  input  logic                                  done_port,
  output logic                                  window,
  output logic                                  close_start,
  input  logic                                  close_busy,

  // Install port
  output logic                                  install_valid,
  input  logic                                  install_ready,
  output logic [BEAT_BITS-1:0]                  install_data,
  output logic                                  install_poison,
  output logic [INSTALL_ADDR_BITS-1:0]          install_addr,

  output logic                                  event_install
);

  localparam int PORT_DEPTH = 3;
  localparam int PORT_BITS  = BEAT_BITS + INSTALL_ADDR_BITS + 1;

  typedef enum logic [2:0] {
    INSTALL_IDLE,
    INSTALL_STREAM,
    INSTALL_DRAIN,
    INSTALL_WAIT_DONE,
    INSTALL_CLOSE
  } install_state_t;

  install_state_t       state;
  logic [PAGE_BITS-1:0] page;
  logic [1:0]           offset;
  logic [7:0]           index;
  logic [1:0]           credits;
  logic                 issue;
  logic                 port_pop;
  logic                 port_last;

  // First staged page
  logic                 ready_found;
  logic [SLOT_BITS-1:0] ready_slot;

  always_comb begin
    ready_found = 1'b0;
    ready_slot  = '0;
    for (int s = PAGE_SLOTS - 1; s >= 0; s--) begin
      if (slot_installable[s]) begin
        ready_found = 1'b1;
        ready_slot  = SLOT_BITS'(s);
      end
    end
  end

  // Beats go out in line order, index = {line, beat}
  assign start       = state == INSTALL_IDLE && ready_found;
  assign bank_read   = state == INSTALL_STREAM && credits != '0;
  assign bank_select = index[3:2] + index[1:0] + offset;
  assign bank_row    = {slot, index[7:2]};
  assign issue       = bank_read && bank_grant;
  assign start_slot  = ready_slot;
  assign close_start = state == INSTALL_WAIT_DONE && done_pulse;

  // The window runs from the cycle after the last beat is taken up to the
  // cycle of install_done. req_ready is registered, so this flag leads the
  // window by one cycle and takes install_ready and install_done straight
  // from the pins. Keep it a gate or two deep, because both pins come late.
  assign window = (port_pop && port_last) || (state == INSTALL_WAIT_DONE && !done_pulse && !done_port);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= INSTALL_IDLE;
      slot    <= '0;
      index   <= '0;
      credits <= 2'(PORT_DEPTH);
    end else begin
      case (state)
        INSTALL_IDLE: begin
          if (start) begin
            state <= INSTALL_STREAM;
            slot  <= ready_slot;
            index <= '0;
          end
        end
        INSTALL_STREAM: begin
          if (issue) begin
            index <= index + 1'b1;
            if (index == 8'(BEATS_PER_PAGE - 1))
              state <= INSTALL_DRAIN;
          end
        end
        INSTALL_DRAIN: begin
          if (port_pop && port_last)
            state <= INSTALL_WAIT_DONE;
        end
        INSTALL_WAIT_DONE: begin
          if (done_pulse)
            state <= INSTALL_CLOSE;
        end
        default: begin
          if (!close_busy)
            state <= INSTALL_IDLE;
        end
      endcase
      credits <= credits - 2'(issue) + 2'(port_pop);
    end
  end

  logic page_clk;

  cauca_clock_gate u_page_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (page_clk)
  );

  always_ff @(posedge page_clk) begin
    page   <= slot_page[ready_slot];
    offset <= slot_offset[ready_slot];
  end

  // ===========================================================================
  // Read stage
  // ===========================================================================
  logic                         read_valid;
  logic [1:0]                   read_bank;
  logic [INSTALL_ADDR_BITS-1:0] read_addr;
  logic                         read_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= issue;
  end

  logic read_clk;

  cauca_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bank <= bank_select;
    read_addr <= {page, index};
    read_last <= index == 8'(BEATS_PER_PAGE - 1);
  end

  // ===========================================================================
  // Port buffer
  // ===========================================================================
  logic [PORT_BITS-1:0] port_head;
  logic [1:0]           unused_port_count;

  assign port_pop = install_valid && install_ready;

  cauca_fifo #(
    .WIDTH (PORT_BITS),
    .DEPTH (PORT_DEPTH)
  ) u_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (read_valid),
    .push_data  ({bank_data[read_bank], read_addr, read_last}),
    .pop        (port_pop),
    .head_valid (install_valid),
    .head_data  (port_head),
    .count      (unused_port_count)
  );

  assign {install_data, install_addr, port_last} = port_head;
  assign install_poison = 1'b0;
  assign event_install  = port_pop && port_last;

endmodule
