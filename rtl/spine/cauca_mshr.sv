// =============================================================================
// cauca_mshr.sv : spine and four slices
// =============================================================================
module cauca_mshr
  import cauca_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Request in, north
  input  logic                              req_valid,
  output logic                              req_ready,
  input  logic [REQUEST_BITS-1:0]           req_data,

  // Response out, four lanes, north
  output logic [SLICES-1:0]                 rsp_valid,
  input  logic [SLICES-1:0]                 rsp_ready,
  output logic [SLICES*BEAT_BITS-1:0]       rsp_data,
  output logic [SLICES-1:0]                 rsp_err,
  output logic [SLICES*TAG_BITS-1:0]        rsp_tag,
  output logic [SLICES-1:0]                 rsp_last,

  // Register port, north
  input  logic                              reg_req,
  input  logic                              reg_write,
  input  logic [7:0]                        reg_addr,
  input  logic [31:0]                       reg_wdata,
  output logic                              reg_ack,
  output logic [31:0]                       reg_rdata,

  // Fill in, south
  input  logic                              fill_valid,
  output logic                              fill_ready,
  input  logic [BEAT_BITS-1:0]              fill_data,
  input  logic                              fill_err,

  // Fetch out, south
  output logic                              fetch_valid,
  input  logic                              fetch_ready,
  output logic [FETCH_BITS-1:0]             fetch_data,

  // Install out, east
  output logic                              install_valid,
  input  logic                              install_ready,
  output logic [BEAT_BITS-1:0]              install_data,
  output logic                              install_poison,
  output logic [INSTALL_ADDR_BITS-1:0]      install_addr,

  // Scan, south
  input  logic                              scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]        scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]        scan_out
);

endmodule
