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


  // ---------------------------------------------------------------------------
  // Spine to slice signals
  // ---------------------------------------------------------------------------
  logic                                      spine_rst_n;
  logic [SLICES-1:0]                         slice_rst_n;
  logic                                      active;

  logic [SLICES-1:0]                         slice_req_valid;
  logic [SLICES-1:0]                         slice_req_ready;
  logic [SLICES-1:0][REQUEST_BITS-1:0]       slice_req_data;
  logic [SLICES-1:0]                         install_window;
  logic [SLICES-1:0]                         last_accepted;
  logic [SLICES-1:0]                         last_seen;
  logic [SLICES-1:0][PAGE_BITS-1:0]          install_page;
  logic [SLICES-1:0]                         pending;

  logic [SLICES-1:0]                         slice_rsp_valid;
  logic [SLICES-1:0]                         slice_rsp_ready;
  logic [SLICES-1:0][BEAT_BITS-1:0]          slice_rsp_data;
  logic [SLICES-1:0]                         slice_rsp_err;
  logic [SLICES-1:0][TAG_BITS-1:0]           slice_rsp_tag;
  logic [SLICES-1:0]                         slice_rsp_last;

  logic [SLICES-1:0]                         slice_fetch_valid;
  logic [SLICES-1:0]                         slice_fetch_ready;
  logic [SLICES-1:0][FETCH_BITS-1:0]         slice_fetch_data;
  logic                                      route_push;
  logic [1:0]                                route_slice;

  logic [SLICES-1:0]                         slice_fill_valid;
  logic [SLICES-1:0]                         slice_fill_ready;
  logic [SLICES-1:0][BEAT_BITS-1:0]          slice_fill_data;
  logic [SLICES-1:0]                         slice_fill_err;

  logic [SLICES-1:0]                         slice_install_valid;
  logic [SLICES-1:0]                         slice_install_ready;
  logic [SLICES-1:0][BEAT_BITS-1:0]          slice_install_data;
  logic [SLICES-1:0]                         slice_install_poison;
  logic [SLICES-1:0][INSTALL_ADDR_BITS-1:0]  slice_install_addr;
  logic [SLICES-1:0]                         install_done;
  logic [SLICES-1:0]                         page_started;
  logic [SLICES-1:0][PAGE_BITS-1:0]          slice_page;
  logic [SLICES-1:0]                         page_taken;
  logic                                      page_accepted;
  logic [1:0]                                page_slice;

  logic [WINDOW_BITS-1:0]                    cfg_window;
  logic [SLICES-1:0][EVENTS-1:0]             slice_events;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  cauca_reset_control u_reset_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .spine_rst_n (spine_rst_n),
    .slice_rst_n (slice_rst_n),
    .active      (active)
  );

  // ---------------------------------------------------------------------------
  // Request split
  // ---------------------------------------------------------------------------
  cauca_request_split u_request_split (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .active          (active),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .slice_req_valid (slice_req_valid),
    .slice_req_ready (slice_req_ready),
    .slice_req_data  (slice_req_data),
    .install_window  (install_window),
    .window_opening  (page_taken),
    .install_done    (install_done),
    .last_accepted   (last_accepted),
    .last_seen       (last_seen),
    .install_page    (install_page),
    .pending         (pending)
  );

  // ---------------------------------------------------------------------------
  // Response lanes
  // ---------------------------------------------------------------------------
  for (genvar lane = 0; lane < SLICES; lane++) begin : g_lane
    cauca_response_lane u_response_lane (
      .clk         (clk),
      .rst_n       (spine_rst_n),
      .active      (active),
      .scan_en     (scan_en),
      .slice_valid (slice_rsp_valid[lane]),
      .slice_ready (slice_rsp_ready[lane]),
      .slice_data  (slice_rsp_data[lane]),
      .slice_err   (slice_rsp_err[lane]),
      .slice_tag   (slice_rsp_tag[lane]),
      .slice_last  (slice_rsp_last[lane]),
      .rsp_valid   (rsp_valid[lane]),
      .rsp_ready   (rsp_ready[lane]),
      .rsp_data    (rsp_data[lane*BEAT_BITS +: BEAT_BITS]),
      .rsp_err     (rsp_err[lane]),
      .rsp_tag     (rsp_tag[lane*TAG_BITS +: TAG_BITS]),
      .rsp_last    (rsp_last[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Fetch merge and fill route
  // ---------------------------------------------------------------------------
  cauca_fetch_merge u_fetch_merge (
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .active            (active),
    .scan_en           (scan_en),
    .slice_fetch_valid (slice_fetch_valid),
    .slice_fetch_ready (slice_fetch_ready),
    .slice_fetch_data  (slice_fetch_data),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_data        (fetch_data),
    .route_push        (route_push),
    .route_slice       (route_slice)
  );

  cauca_fill_route u_fill_route (
    .clk              (clk),
    .rst_n            (spine_rst_n),
    .active           (active),
    .scan_en          (scan_en),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .fill_err         (fill_err),
    .route_push       (route_push),
    .route_slice      (route_slice),
    .slice_fill_valid (slice_fill_valid),
    .slice_fill_ready (slice_fill_ready),
    .slice_fill_data  (slice_fill_data),
    .slice_fill_err   (slice_fill_err)
  );

  // ---------------------------------------------------------------------------
  // Install merge and completion
  // ---------------------------------------------------------------------------
  cauca_install_merge u_install_merge (
    .clk                  (clk),
    .rst_n                (spine_rst_n),
    .active               (active),
    .scan_en              (scan_en),
    .slice_install_valid  (slice_install_valid),
    .slice_install_ready  (slice_install_ready),
    .slice_install_data   (slice_install_data),
    .slice_install_poison (slice_install_poison),
    .slice_install_addr   (slice_install_addr),
    .install_valid        (install_valid),
    .install_ready        (install_ready),
    .install_data         (install_data),
    .install_poison       (install_poison),
    .install_addr         (install_addr),
    .page_started         (page_started),
    .page_taken           (page_taken),
    .page_accepted        (page_accepted),
    .page_slice           (page_slice)
  );

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_page
    assign slice_page[slice] = slice_install_addr[slice][INSTALL_ADDR_BITS-1 -: PAGE_BITS];
  end

  cauca_install_done u_install_done (
    .clk            (clk),
    .rst_n          (spine_rst_n),
    .scan_en        (scan_en),
    .page_started   (page_started),
    .slice_page     (slice_page),
    .page_taken     (page_taken),
    .page_accepted  (page_accepted),
    .page_slice     (page_slice),
    .pending        (pending),
    .install_window (install_window),
    .last_accepted  (last_accepted),
    .last_seen      (last_seen),
    .install_page   (install_page),
    .install_done   (install_done)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  cauca_register_file u_register_file (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .active       (active),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .slice_events (slice_events),
    .cfg_window   (cfg_window)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The spine chains are stitched by the flow, so their RTL inputs have no
  // load and their outputs are tied low until then.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SPINE_SCAN_CHAINS-1:0]  spine_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign spine_scan_in                      = scan_in[SPINE_SCAN_CHAINS-1:0];
  assign scan_out[SPINE_SCAN_CHAINS-1:0]    = '0;

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  cauca_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .req_valid      (slice_req_valid[0]),
    .req_ready      (slice_req_ready[0]),
    .req_data       (slice_req_data[0]),
    .rsp_valid      (slice_rsp_valid[0]),
    .rsp_ready      (slice_rsp_ready[0]),
    .rsp_data       (slice_rsp_data[0]),
    .rsp_err        (slice_rsp_err[0]),
    .rsp_tag        (slice_rsp_tag[0]),
    .rsp_last       (slice_rsp_last[0]),
    .fetch_valid    (slice_fetch_valid[0]),
    .fetch_ready    (slice_fetch_ready[0]),
    .fetch_data     (slice_fetch_data[0]),
    .fill_valid     (slice_fill_valid[0]),
    .fill_ready     (slice_fill_ready[0]),
    .fill_data      (slice_fill_data[0]),
    .fill_err       (slice_fill_err[0]),
    .install_valid  (slice_install_valid[0]),
    .install_ready  (slice_install_ready[0]),
    .install_data   (slice_install_data[0]),
    .install_poison (slice_install_poison[0]),
    .install_addr   (slice_install_addr[0]),
    .install_done   (install_done[0]),
    .cfg_window     (cfg_window),
    .evt_request    (slice_events[0][0]),
    .evt_miss       (slice_events[0][1]),
    .evt_merge      (slice_events[0][2]),
    .evt_staged     (slice_events[0][3]),
    .evt_error      (slice_events[0][4]),
    .evt_install    (slice_events[0][5]),
    .evt_abort      (slice_events[0][6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SPINE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[SPINE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  cauca_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .req_valid      (slice_req_valid[1]),
    .req_ready      (slice_req_ready[1]),
    .req_data       (slice_req_data[1]),
    .rsp_valid      (slice_rsp_valid[1]),
    .rsp_ready      (slice_rsp_ready[1]),
    .rsp_data       (slice_rsp_data[1]),
    .rsp_err        (slice_rsp_err[1]),
    .rsp_tag        (slice_rsp_tag[1]),
    .rsp_last       (slice_rsp_last[1]),
    .fetch_valid    (slice_fetch_valid[1]),
    .fetch_ready    (slice_fetch_ready[1]),
    .fetch_data     (slice_fetch_data[1]),
    .fill_valid     (slice_fill_valid[1]),
    .fill_ready     (slice_fill_ready[1]),
    .fill_data      (slice_fill_data[1]),
    .fill_err       (slice_fill_err[1]),
    .install_valid  (slice_install_valid[1]),
    .install_ready  (slice_install_ready[1]),
    .install_data   (slice_install_data[1]),
    .install_poison (slice_install_poison[1]),
    .install_addr   (slice_install_addr[1]),
    .install_done   (install_done[1]),
    .cfg_window     (cfg_window),
    .evt_request    (slice_events[1][0]),
    .evt_miss       (slice_events[1][1]),
    .evt_merge      (slice_events[1][2]),
    .evt_staged     (slice_events[1][3]),
    .evt_error      (slice_events[1][4]),
    .evt_install    (slice_events[1][5]),
    .evt_abort      (slice_events[1][6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SPINE_SCAN_CHAINS + 1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[SPINE_SCAN_CHAINS + 1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  cauca_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .req_valid      (slice_req_valid[2]),
    .req_ready      (slice_req_ready[2]),
    .req_data       (slice_req_data[2]),
    .rsp_valid      (slice_rsp_valid[2]),
    .rsp_ready      (slice_rsp_ready[2]),
    .rsp_data       (slice_rsp_data[2]),
    .rsp_err        (slice_rsp_err[2]),
    .rsp_tag        (slice_rsp_tag[2]),
    .rsp_last       (slice_rsp_last[2]),
    .fetch_valid    (slice_fetch_valid[2]),
    .fetch_ready    (slice_fetch_ready[2]),
    .fetch_data     (slice_fetch_data[2]),
    .fill_valid     (slice_fill_valid[2]),
    .fill_ready     (slice_fill_ready[2]),
    .fill_data      (slice_fill_data[2]),
    .fill_err       (slice_fill_err[2]),
    .install_valid  (slice_install_valid[2]),
    .install_ready  (slice_install_ready[2]),
    .install_data   (slice_install_data[2]),
    .install_poison (slice_install_poison[2]),
    .install_addr   (slice_install_addr[2]),
    .install_done   (install_done[2]),
    .cfg_window     (cfg_window),
    .evt_request    (slice_events[2][0]),
    .evt_miss       (slice_events[2][1]),
    .evt_merge      (slice_events[2][2]),
    .evt_staged     (slice_events[2][3]),
    .evt_error      (slice_events[2][4]),
    .evt_install    (slice_events[2][5]),
    .evt_abort      (slice_events[2][6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SPINE_SCAN_CHAINS + 2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[SPINE_SCAN_CHAINS + 2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  cauca_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .req_valid      (slice_req_valid[3]),
    .req_ready      (slice_req_ready[3]),
    .req_data       (slice_req_data[3]),
    .rsp_valid      (slice_rsp_valid[3]),
    .rsp_ready      (slice_rsp_ready[3]),
    .rsp_data       (slice_rsp_data[3]),
    .rsp_err        (slice_rsp_err[3]),
    .rsp_tag        (slice_rsp_tag[3]),
    .rsp_last       (slice_rsp_last[3]),
    .fetch_valid    (slice_fetch_valid[3]),
    .fetch_ready    (slice_fetch_ready[3]),
    .fetch_data     (slice_fetch_data[3]),
    .fill_valid     (slice_fill_valid[3]),
    .fill_ready     (slice_fill_ready[3]),
    .fill_data      (slice_fill_data[3]),
    .fill_err       (slice_fill_err[3]),
    .install_valid  (slice_install_valid[3]),
    .install_ready  (slice_install_ready[3]),
    .install_data   (slice_install_data[3]),
    .install_poison (slice_install_poison[3]),
    .install_addr   (slice_install_addr[3]),
    .install_done   (install_done[3]),
    .cfg_window     (cfg_window),
    .evt_request    (slice_events[3][0]),
    .evt_miss       (slice_events[3][1]),
    .evt_merge      (slice_events[3][2]),
    .evt_staged     (slice_events[3][3]),
    .evt_error      (slice_events[3][4]),
    .evt_install    (slice_events[3][5]),
    .evt_abort      (slice_events[3][6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SPINE_SCAN_CHAINS + 3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[SPINE_SCAN_CHAINS + 3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

endmodule
