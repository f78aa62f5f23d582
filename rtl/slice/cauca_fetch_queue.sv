// =============================================================================
// cauca_fetch_queue.sv : fetch issue and fill order of miss entries
// =============================================================================
module cauca_fetch_queue
  import cauca_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(MISS_ENTRIES)
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    allocate,
  input  logic [ENTRY_BITS-1:0]                   allocate_entry,
  input  logic [MISS_ENTRIES-1:0][PAGE_BITS-1:0]  entry_page,
  input  logic [MISS_ENTRIES-1:0][LINE_BITS-1:0]  entry_first_line,

  // Fetch port
  output logic                                    fetch_valid,
  input  logic                                    fetch_ready,
  output logic [FETCH_BITS-1:0]                   fetch_data,

  // Oldest fetched page without a fill
  output logic                                    order_valid,
  output logic [ENTRY_BITS-1:0]                   order_entry,
  output logic [LINE_BITS-1:0]                    order_first_line,
  input  logic                                    fill_start
);

  logic [ENTRY_BITS-1:0] order [MISS_ENTRIES];
  logic [ENTRY_BITS-1:0] write_pointer;
  logic [ENTRY_BITS-1:0] fetch_pointer;
  logic [ENTRY_BITS-1:0] fill_pointer;
  logic [ENTRY_BITS:0]   unfetched;
  logic [ENTRY_BITS:0]   unfilled;

  logic                  fetch_push;
  logic [ENTRY_BITS-1:0] fetch_entry;
  logic [1:0]            fetch_count;

  function automatic logic [ENTRY_BITS-1:0] advance(input logic [ENTRY_BITS-1:0] pointer);
    return pointer == ENTRY_BITS'(MISS_ENTRIES - 1) ? '0 : pointer + 1'b1;
  endfunction

  // Entries in allocation order
  always_ff @(posedge clk) begin
    if (allocate)
      order[write_pointer] <= allocate_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fetch_pointer <= '0;
      fill_pointer  <= '0;
      unfetched     <= '0;
      unfilled      <= '0;
    end else begin
      if (allocate)
        write_pointer <= advance(write_pointer);
      if (fetch_push)
        fetch_pointer <= advance(fetch_pointer);
      if (fill_start)
        fill_pointer <= advance(fill_pointer);
      unfetched <= unfetched + (ENTRY_BITS + 1)'(allocate) - (ENTRY_BITS + 1)'(fetch_push);
      unfilled  <= unfilled + (ENTRY_BITS + 1)'(fetch_push) - (ENTRY_BITS + 1)'(fill_start);
    end
  end

  // Fetch output
  assign fetch_entry = order[fetch_pointer];
  assign fetch_push  = unfetched != '0 && fetch_count != 2'd2;

  cauca_fifo #(
    .WIDTH (FETCH_BITS),
    .DEPTH (2)
  ) u_fetch_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (fetch_push),
    .push_data  ({entry_page[fetch_entry], entry_first_line[fetch_entry]}),
    .pop        (fetch_valid && fetch_ready),
    .head_valid (fetch_valid),
    .head_data  (fetch_data),
    .count      (fetch_count)
  );

  // Fill order
  assign order_valid      = unfilled != '0;
  assign order_entry      = order[fill_pointer];
  assign order_first_line = entry_first_line[order_entry];

endmodule
