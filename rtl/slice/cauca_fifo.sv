// =============================================================================
// cauca_fifo.sv : shift FIFO with its head in a register
// =============================================================================
module cauca_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH      = 2,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,

  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [COUNT_BITS-1:0] count
);

  logic [DEPTH-1:0]      occupied;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] push_index;
  logic [WIDTH-1:0]      entry      [DEPTH];

  // Occupancy, kept as a thermometer code
  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++)
      count = count + COUNT_BITS'(occupied[i]);
  end

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign push_index = count - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n)
      occupied <= '0;
    else
      for (int i = 0; i < DEPTH; i++)
        occupied[i] <= COUNT_BITS'(i) < count_next;
  end

  // Entries shift toward the head on a pop
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             take_push;
    logic             take_shift;
    logic [WIDTH-1:0] next_data;
    logic [WIDTH-1:0] stored;
    logic             gated_clk;

    assign take_push = push && push_index == COUNT_BITS'(i);

    if (i < DEPTH - 1) begin : g_shift
      assign take_shift = pop && occupied[i+1];
      assign next_data  = take_push ? push_data : entry[i+1];
    end else begin : g_tail
      assign take_shift = 1'b0;
      assign next_data  = push_data;
    end

    cauca_clock_gate u_gate (
      .clk       (clk),
      .enable    (take_push || take_shift),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk)
      stored <= next_data;

    assign entry[i] = stored;
  end

  assign head_valid = occupied[0];
  assign head_data  = entry[0];

endmodule
