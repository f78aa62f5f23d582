// =============================================================================
// cauca_slice.sv : miss table, staging banks and waiter chains of one slice
// =============================================================================
module cauca_slice
  import cauca_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Request from the spine
  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic [REQUEST_BITS-1:0]       req_data,

  // Response lane
  output logic                          rsp_valid,
  input  logic                          rsp_ready,
  output logic [BEAT_BITS-1:0]          rsp_data,
  output logic                          rsp_err,
  output logic [TAG_BITS-1:0]           rsp_tag,
  output logic                          rsp_last,

  // Fetch to the flash controller
  output logic                          fetch_valid,
  input  logic                          fetch_ready,
  output logic [FETCH_BITS-1:0]         fetch_data,

  // Fill from the flash controller
  input  logic                          fill_valid,
  output logic                          fill_ready,
  input  logic [BEAT_BITS-1:0]          fill_data,
  input  logic                          fill_err,

  // Install to the DRAM cache controller
  output logic                          install_valid,
  input  logic                          install_ready,
  output logic [BEAT_BITS-1:0]          install_data,
  output logic                          install_poison,
  output logic [INSTALL_ADDR_BITS-1:0]  install_addr,
  input  logic                          install_done,

  // Register file
  input  logic [WINDOW_BITS-1:0]        cfg_window,

  // Events for the spine counters
  output logic                          evt_request,
  output logic                          evt_miss,
  output logic                          evt_merge,
  output logic                          evt_staged,
  output logic                          evt_error,
  output logic                          evt_install,
  output logic                          evt_abort,

  // Scan
  input  logic                          scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]  scan_out
);

endmodule
