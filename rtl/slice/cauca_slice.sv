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

  localparam int ENTRY_BITS  = $clog2(MISS_ENTRIES);
  localparam int SLOT_BITS   = $clog2(PAGE_SLOTS);
  localparam int WAITER_BITS = $clog2(WAITERS);
  localparam int WORD_BITS   = WAITER_BITS + LINE_BITS + TAG_BITS;
  localparam int JOB_BITS    = 1 + SLOT_BITS + LINE_BITS + TAG_BITS;
  localparam int INSERT_BITS = ENTRY_BITS + 2 * LINE_BITS + TAG_BITS;
  localparam int ROW_BITS    = SLOT_BITS + LINE_BITS;
  localparam int BANKS       = 4;

  // ===========================================================================
  // Input registers
  // ===========================================================================
  logic [WINDOW_BITS-1:0] window;
  logic                   install_done_pulse;

  always_ff @(posedge clk)
    window <= cfg_window;

  always_ff @(posedge clk) begin
    if (!rst_n)
      install_done_pulse <= 1'b0;
    else
      install_done_pulse <= install_done;
  end

  // ===========================================================================
  // Request ingress
  // ===========================================================================
  logic                    request_push;
  logic                    request_valid;
  logic [REQUEST_BITS-1:0] request_data;
  logic [1:0]              request_count;
  logic                    request_pop;
  logic                    request_allow;
  logic [1:0]              request_count_next;

  assign request_push       = req_valid && req_ready;
  assign request_count_next = request_count + 2'(request_push) - 2'(request_pop);

  cauca_fifo #(
    .WIDTH (REQUEST_BITS),
    .DEPTH (2)
  ) u_request_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (request_push),
    .push_data  (req_data),
    .pop        (request_pop),
    .head_valid (request_valid),
    .head_data  (request_data),
    .count      (request_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_ready <= 1'b0;
    else
      req_ready <= request_allow && request_count_next != 2'd2;
  end

  // ===========================================================================
  // Fill ingress
  // ===========================================================================
  logic                 fill_push;
  logic                 beat_valid;
  logic [BEAT_BITS:0]   beat_head;
  logic [1:0]           beat_count;
  logic                 beat_pop;
  logic [1:0]           beat_count_next;

  assign fill_push       = fill_valid && fill_ready;
  assign beat_count_next = beat_count + 2'(fill_push) - 2'(beat_pop);

  cauca_fifo #(
    .WIDTH (BEAT_BITS + 1),
    .DEPTH (2)
  ) u_fill_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (fill_push),
    .push_data  ({fill_err, fill_data}),
    .pop        (beat_pop),
    .head_valid (beat_valid),
    .head_data  (beat_head),
    .count      (beat_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_ready <= 1'b0;
    else
      fill_ready <= beat_count_next != 2'd2;
  end

  // ===========================================================================
  // Miss table
  // ===========================================================================
  logic                                       staged_push;
  logic [JOB_BITS-1:0]                        staged_job;
  logic                                       staged_space;
  logic                                       insert_push;
  logic [INSERT_BITS-1:0]                     insert_job;
  logic                                       insert_space;
  logic                                       allocate;
  logic [ENTRY_BITS-1:0]                      allocate_entry;
  logic [MISS_ENTRIES-1:0][PAGE_BITS-1:0]     entry_page;
  logic [MISS_ENTRIES-1:0][LINE_BITS-1:0]     entry_first_line;
  logic [PAGE_SLOTS-1:0]                      slot_free;
  logic [MISS_ENTRIES-1:0]                    entry_has_slot;
  logic [MISS_ENTRIES-1:0][SLOT_BITS-1:0]     entry_slot;
  logic [MISS_ENTRIES-1:0]                    entry_aborted;
  logic [MISS_ENTRIES-1:0]                    entry_drain;
  logic [PAGE_SLOTS-1:0]                      slot_installable;
  logic [PAGE_SLOTS-1:0][PAGE_BITS-1:0]       slot_page;
  logic                                       close_busy;
  logic                                       event_miss;
  logic                                       event_merge;
  logic                                       event_staged;

  logic                                       fill_start;
  logic [ENTRY_BITS-1:0]                      fill_start_entry;
  logic [SLOT_BITS-1:0]                       fill_start_slot;
  logic                                       fill_active;
  logic [ENTRY_BITS-1:0]                      fill_entry;
  logic [SLOT_BITS-1:0]                       fill_slot;
  logic                                       fill_abort;
  logic [ENTRY_BITS-1:0]                      fill_abort_entry;
  logic                                       fill_done;
  logic                                       fill_done_aborted;
  logic                                       line_complete;
  logic [SLOT_BITS-1:0]                       line_complete_slot;
  logic [LINE_BITS-1:0]                       line_complete_line;
  logic [PAGE_SLOTS-1:0][LINES_PER_PAGE-1:0]  line_valid;
  logic                                       event_abort;

  logic                                       commit;
  logic [ENTRY_BITS-1:0]                      commit_entry;
  logic                                       commit_has_pred;
  logic [WAITER_BITS-1:0]                     commit_pred;
  logic [WAITER_BITS-1:0]                     commit_waiter;
  logic [WAITER_BITS-1:0]                     commit_old_head;
  logic [LINE_BITS-1:0]                       commit_line;
  logic [TAG_BITS-1:0]                        commit_tag;
  logic                                       lock_valid;
  logic [ENTRY_BITS-1:0]                      lock_entry;
  logic [MISS_ENTRIES-1:0]                    entry_chain;
  logic [MISS_ENTRIES-1:0][WAITER_BITS-1:0]   entry_head;
  logic                                       walker_port_free;
  logic                                       walker_read;
  logic [WAITER_BITS-1:0]                     walker_address;
  logic [WORD_BITS-1:0]                       waiter_word;

  logic                                       replay;
  logic [ENTRY_BITS-1:0]                      replay_entry;
  logic [WAITER_BITS-1:0]                     replay_waiter;
  logic [WAITER_BITS-1:0]                     replay_next;
  logic [JOB_BITS-1:0]                        replay_job;
  logic                                       replay_space;
  logic                                       replay_count;
  logic [SLOT_BITS-1:0]                       replay_slot;

  logic                                       read_done;
  logic [SLOT_BITS-1:0]                       read_done_slot;
  logic                                       install_start;
  logic [SLOT_BITS-1:0]                       install_start_slot;
  logic [SLOT_BITS-1:0]                       install_slot;
  logic                                       install_window;
  logic                                       close_start;

  cauca_miss_table u_miss_table (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .window              (window),
    .request_valid       (request_valid),
    .request_data        (request_data),
    .request_count       (request_count),
    .request_push        (request_push),
    .request_pop         (request_pop),
    .request_allow       (request_allow),
    .staged_push         (staged_push),
    .staged_job          (staged_job),
    .staged_space        (staged_space),
    .insert_push         (insert_push),
    .insert_job          (insert_job),
    .insert_space        (insert_space),
    .insert_commit       (commit),
    .insert_commit_entry (commit_entry),
    .entry_chain         (entry_chain),
    .waiter_release      (replay),
    .allocate            (allocate),
    .allocate_entry      (allocate_entry),
    .entry_page          (entry_page),
    .entry_first_line    (entry_first_line),
    .slot_free           (slot_free),
    .fill_start          (fill_start),
    .fill_start_entry    (fill_start_entry),
    .fill_start_slot     (fill_start_slot),
    .fill_abort          (fill_abort),
    .fill_abort_entry    (fill_abort_entry),
    .fill_entry          (fill_entry),
    .fill_slot           (fill_slot),
    .fill_done           (fill_done),
    .fill_done_aborted   (fill_done_aborted),
    .line_valid          (line_valid),
    .entry_has_slot      (entry_has_slot),
    .entry_slot          (entry_slot),
    .entry_aborted       (entry_aborted),
    .entry_drain         (entry_drain),
    .replay_count        (replay_count),
    .replay_slot         (replay_slot),
    .read_done           (read_done),
    .read_done_slot      (read_done_slot),
    .slot_installable    (slot_installable),
    .slot_page           (slot_page),
    .install_start       (install_start),
    .install_start_slot  (install_start_slot),
    .install_slot        (install_slot),
    .install_window      (install_window),
    .close_start         (close_start),
    .close_busy          (close_busy),
    .event_miss          (event_miss),
    .event_merge         (event_merge),
    .event_staged        (event_staged)
  );

  // ===========================================================================
  // Fetch queue
  // ===========================================================================
  logic                  order_valid;
  logic [ENTRY_BITS-1:0] order_entry;
  logic [LINE_BITS-1:0]  order_first_line;

  cauca_fetch_queue u_fetch_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .allocate         (allocate),
    .allocate_entry   (allocate_entry),
    .entry_page       (entry_page),
    .entry_first_line (entry_first_line),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_data       (fetch_data),
    .order_valid      (order_valid),
    .order_entry      (order_entry),
    .order_first_line (order_first_line),
    .fill_start       (fill_start)
  );

  // ===========================================================================
  // Fill engine
  // ===========================================================================
  logic                              fill_write;
  logic [1:0]                        fill_bank;
  logic [ROW_BITS-1:0]               fill_row;
  logic [PAGE_SLOTS-1:0][1:0]        slot_offset;

  cauca_fill_engine u_fill_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_err           (beat_head[BEAT_BITS]),
    .beat_pop           (beat_pop),
    .order_valid        (order_valid),
    .order_entry        (order_entry),
    .order_first_line   (order_first_line),
    .slot_free          (slot_free),
    .write              (fill_write),
    .write_bank         (fill_bank),
    .write_row          (fill_row),
    .slot_offset        (slot_offset),
    .start              (fill_start),
    .start_entry        (fill_start_entry),
    .start_slot         (fill_start_slot),
    .active             (fill_active),
    .entry              (fill_entry),
    .slot               (fill_slot),
    .abort              (fill_abort),
    .abort_entry        (fill_abort_entry),
    .done               (fill_done),
    .done_aborted       (fill_done_aborted),
    .line_complete      (line_complete),
    .line_complete_slot (line_complete_slot),
    .line_complete_line (line_complete_line),
    .line_valid         (line_valid),
    .event_abort        (event_abort)
  );

  // ===========================================================================
  // Staging banks
  // ===========================================================================
  logic                              response_read;
  logic [1:0]                        response_bank;
  logic [ROW_BITS-1:0]               response_row;
  logic                              install_read;
  logic [1:0]                        install_bank;
  logic [ROW_BITS-1:0]               install_row;
  logic                              install_grant;
  logic [BANKS-1:0][BEAT_BITS-1:0]   bank_data;

  cauca_staging_banks u_staging_banks (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fill_write     (fill_write),
    .fill_bank      (fill_bank),
    .fill_row       (fill_row),
    .fill_data      (beat_head[BEAT_BITS-1:0]),
    .response_read  (response_read),
    .response_bank  (response_bank),
    .response_row   (response_row),
    .install_read   (install_read),
    .install_bank   (install_bank),
    .install_row    (install_row),
    .install_grant  (install_grant),
    .read_data      (bank_data)
  );

  // ===========================================================================
  // Waiter store and chain walker
  // ===========================================================================
  cauca_waiter_store u_waiter_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .insert_push      (insert_push),
    .insert_job       (insert_job),
    .insert_space     (insert_space),
    .commit           (commit),
    .commit_entry     (commit_entry),
    .commit_has_pred  (commit_has_pred),
    .commit_pred      (commit_pred),
    .commit_waiter    (commit_waiter),
    .commit_old_head  (commit_old_head),
    .commit_line      (commit_line),
    .commit_tag       (commit_tag),
    .lock_valid       (lock_valid),
    .lock_entry       (lock_entry),
    .entry_chain      (entry_chain),
    .entry_head       (entry_head),
    .walker_port_free (walker_port_free),
    .walker_read      (walker_read),
    .walker_address   (walker_address),
    .read_data        (waiter_word),
    .replay           (replay),
    .replay_entry     (replay_entry),
    .replay_waiter    (replay_waiter),
    .replay_next      (replay_next)
  );

  cauca_chain_walker u_chain_walker (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .entry_has_slot     (entry_has_slot),
    .entry_slot         (entry_slot),
    .entry_aborted      (entry_aborted),
    .entry_drain        (entry_drain),
    .fill_active        (fill_active),
    .fill_entry         (fill_entry),
    .line_valid         (line_valid),
    .line_complete      (line_complete),
    .line_complete_slot (line_complete_slot),
    .line_complete_line (line_complete_line),
    .entry_chain        (entry_chain),
    .entry_head         (entry_head),
    .lock_valid         (lock_valid),
    .lock_entry         (lock_entry),
    .commit             (commit),
    .commit_entry       (commit_entry),
    .commit_has_pred    (commit_has_pred),
    .commit_pred        (commit_pred),
    .commit_waiter      (commit_waiter),
    .commit_old_head    (commit_old_head),
    .commit_line        (commit_line),
    .commit_tag         (commit_tag),
    .port_free          (walker_port_free),
    .read               (walker_read),
    .read_address       (walker_address),
    .read_data          (waiter_word),
    .replay             (replay),
    .replay_entry       (replay_entry),
    .replay_waiter      (replay_waiter),
    .replay_next        (replay_next),
    .replay_job         (replay_job),
    .replay_space       (replay_space),
    .replay_count       (replay_count),
    .replay_slot        (replay_slot)
  );

  // ===========================================================================
  // Response lane
  // ===========================================================================
  logic event_error;

  cauca_response u_response (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .staged_push    (staged_push),
    .staged_job     (staged_job),
    .staged_space   (staged_space),
    .replay_push    (replay),
    .replay_job     (replay_job),
    .replay_space   (replay_space),
    .slot_offset    (slot_offset),
    .bank_read      (response_read),
    .bank_select    (response_bank),
    .bank_row       (response_row),
    .bank_data      (bank_data),
    .read_done      (read_done),
    .read_done_slot (read_done_slot),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_err        (rsp_err),
    .rsp_tag        (rsp_tag),
    .rsp_last       (rsp_last),
    .event_error    (event_error)
  );

  // ===========================================================================
  // Install
  // ===========================================================================
  logic event_install;

  cauca_install u_install (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .slot_installable (slot_installable),
    .slot_page        (slot_page),
    .start            (install_start),
    .start_slot       (install_start_slot),
    .slot             (install_slot),
    .slot_offset      (slot_offset),
    .bank_read        (install_read),
    .bank_select      (install_bank),
    .bank_row         (install_row),
    .bank_grant       (install_grant),
    .bank_data        (bank_data),
    .done_pulse       (install_done_pulse),
    .done_port        (install_done),
    .window           (install_window),
    .close_start      (close_start),
    .close_busy       (close_busy),
    .install_valid    (install_valid),
    .install_ready    (install_ready),
    .install_data     (install_data),
    .install_poison   (install_poison),
    .install_addr     (install_addr),
    .event_install    (event_install)
  );

  // ===========================================================================
  // Events
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_request <= 1'b0;
      evt_miss    <= 1'b0;
      evt_merge   <= 1'b0;
      evt_staged  <= 1'b0;
      evt_error   <= 1'b0;
      evt_install <= 1'b0;
      evt_abort   <= 1'b0;
    end else begin
      evt_request <= request_push;
      evt_miss    <= event_miss;
      evt_merge   <= event_merge;
      evt_staged  <= event_staged;
      evt_error   <= event_error;
      evt_install <= event_install;
      evt_abort   <= event_abort;
    end
  end

  // ===========================================================================
  // Scan
  // ===========================================================================
  // Chains are stitched in the flow, so the pins are placeholders here
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

endmodule
