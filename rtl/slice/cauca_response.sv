// =============================================================================
// cauca_response.sv : line reads and the response lane
// =============================================================================
module cauca_response
  import cauca_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(PAGE_SLOTS),
  localparam int JOB_BITS  = 1 + SLOT_BITS + LINE_BITS + TAG_BITS,
  localparam int ROW_BITS  = SLOT_BITS + LINE_BITS,
  localparam int BANKS     = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Staged-line reads and error lines in acceptance order
  input  logic                             staged_push,
  input  logic [JOB_BITS-1:0]              staged_job,
  output logic                             staged_space,

  // Replayed waiters
  input  logic                             replay_push,
  input  logic [JOB_BITS-1:0]              replay_job,
  output logic                             replay_space,

  // Bank read, never refused
  input  logic [PAGE_SLOTS-1:0][1:0]       slot_offset,
  output logic                             bank_read,
  output logic [1:0]                       bank_select,
  output logic [ROW_BITS-1:0]              bank_row,
  input  logic [BANKS-1:0][BEAT_BITS-1:0]  bank_data,

  // Fourth beat of a slot read sent
  output logic                             read_done,
  output logic [SLOT_BITS-1:0]             read_done_slot,

  // Response lane
  output logic                             rsp_valid,
  input  logic                             rsp_ready,
  output logic [BEAT_BITS-1:0]             rsp_data,
  output logic                             rsp_err,
  output logic [TAG_BITS-1:0]              rsp_tag,
  output logic                             rsp_last,

  output logic                             event_error
);

  // Three lane entries cover the two cycles from a read to its pop
  localparam int LANE_DEPTH = 3;
  localparam int LANE_BITS  = BEAT_BITS + TAG_BITS + SLOT_BITS + 3;

  // ===========================================================================
  // Job sources
  // ===========================================================================
  logic                staged_valid;
  logic [JOB_BITS-1:0] staged_head;
  logic [1:0]          staged_count;
  logic                staged_pop;

  cauca_fifo #(
    .WIDTH (JOB_BITS),
    .DEPTH (2)
  ) u_staged_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (staged_push),
    .push_data  (staged_job),
    .pop        (staged_pop),
    .head_valid (staged_valid),
    .head_data  (staged_head),
    .count      (staged_count)
  );

  assign staged_space = staged_count != 2'd2;

  logic                replay_valid;
  logic [JOB_BITS-1:0] replay_held;
  logic                replay_take;

  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_valid <= 1'b0;
    else if (replay_push)
      replay_valid <= 1'b1;
    else if (replay_take)
      replay_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (replay_push)
      replay_held <= replay_job;
  end

  assign replay_space = !replay_valid;

  // ===========================================================================
  // Current line
  // ===========================================================================
  logic                       current_valid;
  logic [JOB_BITS-1:0]        current_job;
  logic [BEAT_INDEX_BITS-1:0] current_beat;
  logic                       current_err;
  logic [SLOT_BITS-1:0]       current_slot;
  logic [LINE_BITS-1:0]       current_line;
  logic [TAG_BITS-1:0]        current_tag;
  logic                       favor_replay;
  logic [1:0]                 credits;
  logic                       issue;
  logic                       finish;
  logic                       take;
  logic                       pick_replay;
  logic                       pick_staged;
  logic                       load;
  logic                       lane_pop;

  assign {current_err, current_slot, current_line, current_tag} = current_job;

  assign issue  = current_valid && credits != '0;
  assign finish = issue && current_beat == 2'd3;
  assign take   = !current_valid || finish;

  // Staged reads and replays alternate when both wait
  assign pick_replay = replay_valid && (!staged_valid || favor_replay);
  assign pick_staged = staged_valid && !pick_replay;
  assign load        = take && (pick_replay || pick_staged);
  assign staged_pop  = take && pick_staged;
  assign replay_take = take && pick_replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_beat  <= '0;
      favor_replay  <= 1'b0;
      credits       <= 2'(LANE_DEPTH);
    end else begin
      if (take)
        current_valid <= load;
      if (load)
        current_beat <= '0;
      else if (issue)
        current_beat <= current_beat + 1'b1;
      if (load)
        favor_replay <= pick_staged;
      credits <= credits - 2'(issue) + 2'(lane_pop);
    end
  end

  logic job_clk;

  cauca_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  // The first beat's bank is taken with the job, which keeps the slot's
  // offset out of the bank read paths.
  logic [JOB_BITS-1:0] next_job;
  logic [1:0]          current_base;

  assign next_job = pick_replay ? replay_held : staged_head;

  always_ff @(posedge job_clk) begin
    current_job  <= next_job;
    current_base <= next_job[TAG_BITS+:2] + slot_offset[next_job[LINE_BITS+TAG_BITS+:SLOT_BITS]];
  end

  assign bank_read      = current_valid && !current_err && credits != '0;
  assign bank_select    = current_base + current_beat;
  assign bank_row       = {current_slot, current_line};

  // ===========================================================================
  // Read stage
  // ===========================================================================
  logic                 read_valid;
  logic                 read_err;
  logic                 read_first;
  logic                 read_last;
  logic [1:0]           read_bank;
  logic [SLOT_BITS-1:0] read_slot;
  logic [TAG_BITS-1:0]  read_tag;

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
    read_err   <= current_err;
    read_first <= current_beat == 2'd0;
    read_last  <= current_beat == 2'd3;
    read_bank  <= bank_select;
    read_slot  <= current_slot;
    read_tag   <= current_tag;
  end

  // ===========================================================================
  // Lane buffer
  // ===========================================================================
  logic [BEAT_BITS-1:0] read_beat;
  logic [LANE_BITS-1:0] lane_head;
  logic [1:0]           unused_lane_count;
  logic                 lane_first;

  assign read_beat = read_err ? '0 : bank_data[read_bank];
  assign lane_pop  = rsp_valid && rsp_ready;

  cauca_fifo #(
    .WIDTH (LANE_BITS),
    .DEPTH (LANE_DEPTH)
  ) u_lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (read_valid),
    .push_data  ({read_beat, read_tag, read_slot, read_err, read_first, read_last}),
    .pop        (lane_pop),
    .head_valid (rsp_valid),
    .head_data  (lane_head),
    .count      (unused_lane_count)
  );

  assign {rsp_data, rsp_tag, read_done_slot, rsp_err, lane_first, rsp_last} = lane_head;
  assign read_done   = lane_pop && rsp_last && !rsp_err;
  assign event_error = lane_pop && rsp_err && lane_first;

endmodule
