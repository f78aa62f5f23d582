// =============================================================================
// cauca_eco_slice_properties.sv : properties of the line poison sources
// =============================================================================

// -----------------------------------------------------------------------------
// Install index outside a stream
// -----------------------------------------------------------------------------
// The index wraps to 0 with the page's 256th read, so the install engine
// leaves its stream with index 0 and keeps it until the next stream.
module cauca_install_index_check (
  input logic       clk,
  input logic [2:0] state,
  input logic [7:0] index
);

  localparam logic [2:0] STREAM = 3'd1;

  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*) begin
    if (started && state != STREAM)
      assert (index == '0);
  end

endmodule

// -----------------------------------------------------------------------------
// Reads counted in a slot
// -----------------------------------------------------------------------------
// A slot's count equals the counted reads of that slot in the response path:
// staged jobs without error, the held replay, the current line, and lines
// whose last beat waits in the read stage or at the lane. That path holds
// eight of them at most, so the count never reaches 16.
module cauca_slot_count_check
  import cauca_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(PAGE_SLOTS),
  localparam int JOB_BITS  = 1 + SLOT_BITS + LINE_BITS + TAG_BITS,
  localparam int LANE_BITS = BEAT_BITS + TAG_BITS + SLOT_BITS + 3
) (
  input logic                        clk,
  input logic [PAGE_SLOTS-1:0][6:0]  slot_count,
  input logic [1:0]                  staged_occupied,
  input logic [1:0][JOB_BITS-1:0]    staged_jobs,
  input logic                        replay_valid,
  input logic [JOB_BITS-1:0]         replay_held,
  input logic                        current_valid,
  input logic [JOB_BITS-1:0]         current_job,
  input logic                        read_valid,
  input logic                        read_counted,
  input logic                        read_last,
  input logic [SLOT_BITS-1:0]        read_slot,
  input logic [2:0]                  lane_occupied,
  input logic [2:0][LANE_BITS-1:0]   lane_entries,
  input logic [1:0]                  credits
);

  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  // Counted job of a slot, {err, slot, line, tag}
  function automatic logic job_of(logic [JOB_BITS-1:0] job, int s);
    return !job[JOB_BITS-1] && job[JOB_BITS-2 -: SLOT_BITS] == SLOT_BITS'(s);
  endfunction

  // Last beat of a counted line, {beat, tag, slot, err, counted, last}
  function automatic logic lane_line_of(logic [LANE_BITS-1:0] beat, int s);
    return beat[0] && beat[1] && beat[4:3] == SLOT_BITS'(s);
  endfunction

  logic [PAGE_SLOTS-1:0][6:0] held;

  always @(*) begin
    for (int s = 0; s < PAGE_SLOTS; s++) begin
      held[s] = 7'(replay_valid && job_of(replay_held, s))
              + 7'(current_valid && job_of(current_job, s))
              + 7'(read_valid && read_counted && read_last && read_slot == SLOT_BITS'(s));
      for (int i = 0; i < 2; i++)
        held[s] = held[s] + 7'(staged_occupied[i] && job_of(staged_jobs[i], s));
      for (int i = 0; i < 3; i++)
        held[s] = held[s] + 7'(lane_occupied[i] && lane_line_of(lane_entries[i], s));
    end

    // Occupancy of the two buffers and the lane credits, which make the
    // count inductive
    if (started) begin
      assert (staged_occupied != 2'b10);
      assert (lane_occupied == 3'b000 || lane_occupied == 3'b001 || lane_occupied == 3'b011 || lane_occupied == 3'b111);
      assert (3'(credits) + 3'(lane_occupied[0]) + 3'(lane_occupied[1]) + 3'(lane_occupied[2]) + 3'(read_valid) == 3'd3);
      for (int s = 0; s < PAGE_SLOTS; s++) begin
        assert (slot_count[s] == held[s]);
        assert (slot_count[s] < 7'd16);
      end
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Replay outputs of the chain walker
// -----------------------------------------------------------------------------
// The slot count proof cuts the chain walker. Its replay outputs are then
// tied as its RTL drives them: replay_count is replay, a replay waits for
// replay_space, and the job names replay_slot without an error.
module cauca_replay_environment
  import cauca_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(PAGE_SLOTS),
  localparam int JOB_BITS  = 1 + SLOT_BITS + LINE_BITS + TAG_BITS
) (
  input logic                  replay,
  input logic                  replay_space,
  input logic [JOB_BITS-1:0]   replay_job,
  input logic                  replay_count,
  input logic [SLOT_BITS-1:0]  replay_slot
);

  always @(*) begin
    assume (replay_count == replay);
    if (replay)
      assume (replay_space && !replay_job[JOB_BITS-1] && replay_job[JOB_BITS-2 -: SLOT_BITS] == replay_slot);
  end

endmodule

// -----------------------------------------------------------------------------
// Bindings, one set for each proof
// -----------------------------------------------------------------------------
// End of install, line poison sources
// With the line poison change the port buffer's low bit carries the poison,
// and a beat is the page's last when its address holds line 63, beat 3. The
// property modules are those of the frozen proofs.
`ifdef CHECK_ECO_INSTALL
bind cauca_slice cauca_install_done_check u_install_done_check (
  .clk                (clk),
  .rst_n              (rst_n),
  .install_done       (install_done),
  .install_done_pulse (install_done_pulse),
  .event_install      (event_install),
  .close_start        (close_start),
  .state              (u_install.state),
  .read_valid         (u_install.read_valid),
  .read_last          (&u_install.read_addr[7:0]),
  .port_occupied      (u_install.u_port.occupied),
  .port_last          ({&u_install.u_port.g_entry[2].stored[8:1],
                        &u_install.u_port.g_entry[1].stored[8:1],
                        &u_install.u_port.g_entry[0].stored[8:1]})
);

bind cauca_install cauca_fifo_head_check #(.WIDTH(PORT_BITS), .DEPTH(PORT_DEPTH)) u_port_head_check (
  .clk        (clk),
  .push       (u_port.push),
  .push_data  (u_port.push_data),
  .pop        (u_port.pop),
  .head_valid (u_port.head_valid),
  .head_data  (u_port.head_data),
  .count      (u_port.count)
);

bind cauca_install cauca_install_index_check u_install_index_check (
  .clk   (clk),
  .state (state),
  .index (index)
);
`endif

`ifdef CHECK_SLOT_COUNT
bind cauca_slice cauca_replay_environment u_replay_environment (.*);

bind cauca_slice cauca_slot_count_check u_slot_count_check (
  .clk             (clk),
  .slot_count      (u_miss_table.slot_count),
  .staged_occupied (u_response.u_staged_queue.occupied),
  .staged_jobs     ({u_response.u_staged_queue.g_entry[1].stored,
                     u_response.u_staged_queue.g_entry[0].stored}),
  .replay_valid    (u_response.replay_valid),
  .replay_held     (u_response.replay_held),
  .current_valid   (u_response.current_valid),
  .current_job     (u_response.current_job),
  .read_valid      (u_response.read_valid),
  .read_counted    (u_response.read_counted),
  .read_last       (u_response.read_last),
  .read_slot       (u_response.read_slot),
  .lane_occupied   (u_response.u_lane.occupied),
  .lane_entries    ({u_response.u_lane.g_entry[2].stored,
                     u_response.u_lane.g_entry[1].stored,
                     u_response.u_lane.g_entry[0].stored}),
  .credits         (u_response.credits)
);
`endif
