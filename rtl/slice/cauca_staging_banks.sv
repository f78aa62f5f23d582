// =============================================================================
// cauca_staging_banks.sv : four staging banks and their scheduler
// =============================================================================
module cauca_staging_banks
  import cauca_pkg::*;
#(
  localparam int ROW_BITS = $clog2(PAGE_SLOTS) + LINE_BITS,
  localparam int BANKS    = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Fill write
  input  logic                              fill_write,
  input  logic [1:0]                        fill_bank,
  input  logic [ROW_BITS-1:0]               fill_row,
  input  logic [BEAT_BITS-1:0]              fill_data,

  // Response read, never refused
  input  logic                              response_read,
  input  logic [1:0]                        response_bank,
  input  logic [ROW_BITS-1:0]               response_row,

  // Install read
  input  logic                              install_read,
  input  logic [1:0]                        install_bank,
  input  logic [ROW_BITS-1:0]               install_row,
  output logic                              install_grant,

  // Read data, one cycle after the read
  output logic [BANKS-1:0][BEAT_BITS-1:0]   read_data
);

  // ===========================================================================
  // Fill write buffer
  // ===========================================================================
  // A response read always takes its bank. A fill beat whose bank is being
  // read waits in the held beat and is written in a later cycle, at most one
  // fill write a cycle. Each stream moves to the next bank every beat, so a
  // held beat is written within three cycles and a new beat never finds both
  // its bank and the held beat's bank read.
  logic                 held_valid;
  logic [1:0]           held_bank;
  logic [ROW_BITS-1:0]  held_row;
  logic [BEAT_BITS-1:0] held_data;
  logic                 held_write;
  logic                 direct_write;
  logic                 hold;

  assign held_write   = held_valid && !(response_read && response_bank == held_bank);
  assign direct_write = fill_write && !held_write && !(response_read && response_bank == fill_bank);
  assign hold         = fill_write && !direct_write;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= hold || (held_valid && !held_write);
  end

  logic held_clk;

  cauca_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (hold),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_bank <= fill_bank;
    held_row  <= fill_row;
    held_data <= fill_data;
  end

  // ===========================================================================
  // Bank access
  // ===========================================================================
  // One fill write a cycle, so the banks share its data
  logic [BEAT_BITS-1:0] write_data;

  assign write_data = held_write ? held_data : fill_data;

  // Response reads first, then fill writes, then install reads
  assign install_grant = install_read && !(response_read && response_bank == install_bank)
                                      && !(held_write && held_bank == install_bank)
                                      && !(direct_write && fill_bank == install_bank);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                 response_hit;
    logic                 held_here;
    logic                 direct_hit;
    logic                 write_hit;
    logic                 install_hit;
    logic [ROW_BITS-1:0]  row;

    // A held beat of this bank is written unless the bank is read, and then
    // no other beat is written here.
    assign response_hit = response_read && response_bank == 2'(b);
    assign held_here    = held_valid && held_bank == 2'(b);
    assign direct_hit   = direct_write && fill_bank == 2'(b);
    assign write_hit    = (held_here && !response_hit) || direct_hit;
    assign install_hit  = install_grant && install_bank == 2'(b);

    always_comb begin
      row = install_row;
      if (response_hit)
        row = response_row;
      else if (held_here)
        row = held_row;
      else if (direct_hit)
        row = fill_row;
    end

    cauca_sram_256x64 u_high (
      .clk        (clk),
      .enable     (response_hit || write_hit || install_hit),
      .write      (write_hit),
      .address    (row),
      .write_data (write_data[127:64]),
      .read_data  (read_data[b][127:64])
    );

    cauca_sram_256x64 u_low (
      .clk        (clk),
      .enable     (response_hit || write_hit || install_hit),
      .write      (write_hit),
      .address    (row),
      .write_data (write_data[63:0]),
      .read_data  (read_data[b][63:0])
    );
  end

endmodule
