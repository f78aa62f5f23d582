// =============================================================================
// cauca_staging_banks.sv : four staging banks and their scheduler
// =============================================================================
module cauca_staging_banks
  import cauca_pkg::*;
#(
  localparam int ROW_BITS = $clog2(PAGE_SLOTS) + LINE_BITS - 2 + BEAT_INDEX_BITS,
  localparam int BANKS    = 4
) (
  input  logic                              clk,

  // Fill write
  input  logic                              fill_write,
  input  logic [1:0]                        fill_bank,
  input  logic [ROW_BITS-1:0]               fill_row,
  input  logic [BEAT_BITS-1:0]              fill_data,

  // Response read
  input  logic                              response_read,
  input  logic [1:0]                        response_bank,
  input  logic [ROW_BITS-1:0]               response_row,
  output logic                              response_grant,

  // Install read
  input  logic                              install_read,
  input  logic [1:0]                        install_bank,
  input  logic [ROW_BITS-1:0]               install_row,
  output logic                              install_grant,

  // Read data, one cycle after the grant
  output logic [BANKS-1:0][BEAT_BITS-1:0]   read_data
);

  // Fill writes first, then response reads, then install reads
  assign response_grant = response_read && !(fill_write && fill_bank == response_bank);
  assign install_grant  = install_read && !(fill_write && fill_bank == install_bank)
                                       && !(response_read && response_bank == install_bank);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                fill_hit;
    logic                response_hit;
    logic                install_hit;
    logic [ROW_BITS-1:0] row;

    assign fill_hit     = fill_write && fill_bank == 2'(b);
    assign response_hit = response_grant && response_bank == 2'(b);
    assign install_hit  = install_grant && install_bank == 2'(b);

    always_comb begin
      row = install_row;
      if (fill_hit)
        row = fill_row;
      else if (response_hit)
        row = response_row;
    end

    cauca_sram_256x64 u_high (
      .clk        (clk),
      .enable     (fill_hit || response_hit || install_hit),
      .write      (fill_hit),
      .address    (row),
      .write_data (fill_data[127:64]),
      .read_data  (read_data[b][127:64])
    );

    cauca_sram_256x64 u_low (
      .clk        (clk),
      .enable     (fill_hit || response_hit || install_hit),
      .write      (fill_hit),
      .address    (row),
      .write_data (fill_data[63:0]),
      .read_data  (read_data[b][63:0])
    );
  end

endmodule
