// =============================================================================
// cauca_slice_properties.sv : formal properties of slice fill and install
// =============================================================================

// -----------------------------------------------------------------------------
// Functional use from reset
// -----------------------------------------------------------------------------
module cauca_slice_environment (
  input logic clk,
  input logic rst_n,
  input logic scan_en
);

  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*) begin
    if (!started)
      assume (!rst_n);
    assume (!scan_en);
  end

endmodule

// -----------------------------------------------------------------------------
// Slot of a filling entry
// -----------------------------------------------------------------------------
// An entry that holds a slot and has neither ended its fill nor aborted is
// the fill engine's current entry, in the engine's slot. So every completing
// line is in the slot of the page being filled.
module cauca_fill_slot_check
  import cauca_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(MISS_ENTRIES),
  localparam int SLOT_BITS  = $clog2(PAGE_SLOTS)
) (
  input logic                                    clk,
  input logic                                    rst_n,
  input logic [MISS_ENTRIES-1:0]                 entry_has_slot,
  input logic [MISS_ENTRIES-1:0]                 entry_drain,
  input logic [MISS_ENTRIES-1:0][SLOT_BITS-1:0]  entry_slot,
  input logic                                    fill_active,
  input logic [ENTRY_BITS-1:0]                   fill_entry,
  input logic [SLOT_BITS-1:0]                    fill_slot,
  input logic                                    line_complete,
  input logic [SLOT_BITS-1:0]                    line_complete_slot
);

  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*) begin
    if (started) begin
      for (int e = 0; e < MISS_ENTRIES; e++)
        if (entry_has_slot[e] && !entry_drain[e])
          assert (fill_active && fill_entry == ENTRY_BITS'(e) && entry_slot[e] == fill_slot);
      if (line_complete)
        assert (fill_active && line_complete_slot == fill_slot);
    end
  end

endmodule

// -----------------------------------------------------------------------------
// End of install
// -----------------------------------------------------------------------------
// install_done may come only in the window after a last install beat. The
// registered install_done then reaches the install engine only while it
// waits for it. The other assertions are the invariants that make this
// inductive: the page's last beat is the youngest one in flight, and only
// in the drain state.
module cauca_install_done_check (
  input logic       clk,
  input logic       rst_n,
  input logic       install_done,
  input logic       install_done_pulse,
  input logic       event_install,
  input logic       close_start,
  input logic [2:0] state,
  input logic       read_valid,
  input logic       read_last,
  input logic [2:0] port_occupied,
  input logic [2:0] port_last
);

  localparam logic [2:0] STREAM    = 3'd1;
  localparam logic [2:0] DRAIN     = 3'd2;
  localparam logic [2:0] WAIT_DONE = 3'd3;

  logic       started = 1'b0;
  logic       done_owed = 1'b0;
  logic [2:0] lasts;

  always @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n)
      done_owed <= 1'b0;
    else if (event_install)
      done_owed <= 1'b1;
    else if (install_done)
      done_owed <= 1'b0;
  end

  assign lasts = port_occupied & port_last;

  always @(*) begin
    if (install_done)
      assume (done_owed);

    if (started) begin
      if (install_done_pulse)
        assert (close_start);
      if (done_owed)
        assert (state == WAIT_DONE && !install_done_pulse);
      assert (state <= 3'd4);
      assert (port_occupied == 3'b000 || port_occupied == 3'b001 || port_occupied == 3'b011 || port_occupied == 3'b111);
      if (state != STREAM && state != DRAIN)
        assert (port_occupied == '0 && !read_valid);
      if (state == STREAM)
        assert (lasts == '0 && !(read_valid && read_last));
      if (state == DRAIN)
        assert (read_valid ? read_last && lasts == '0 : lasts == (port_occupied ^ (port_occupied >> 1)));
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Head of a shift FIFO
// -----------------------------------------------------------------------------
// A pop of the only entry with no push empties the FIFO, and head_valid
// rises only by a push, which writes the head. So the head entry's value
// while the FIFO is empty is never seen with head_valid.
module cauca_fifo_head_check #(
  parameter  int WIDTH      = 8,
  parameter  int DEPTH      = 2,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input logic                  clk,
  input logic                  push,
  input logic [WIDTH-1:0]      push_data,
  input logic                  pop,
  input logic                  head_valid,
  input logic [WIDTH-1:0]      head_data,
  input logic [COUNT_BITS-1:0] count
);

  logic             started = 1'b0;
  logic             last_pop = 1'b0;
  logic             was_empty = 1'b0;
  logic             was_push = 1'b0;
  logic [WIDTH-1:0] pushed_data;

  always @(posedge clk) begin
    started     <= 1'b1;
    last_pop    <= pop && count == COUNT_BITS'(1) && !push;
    was_empty   <= !head_valid;
    was_push    <= push;
    pushed_data <= push_data;
  end

  always @(*) begin
    if (started) begin
      if (pop)
        assert (head_valid);
      if (last_pop)
        assert (!head_valid);
      if (was_empty && head_valid)
        assert (was_push && head_data == pushed_data);
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Bindings, one set for each proof
// -----------------------------------------------------------------------------
bind cauca_slice cauca_slice_environment u_environment (.*);

`ifdef CHECK_FILL_SLOT
bind cauca_slice cauca_fill_slot_check u_fill_slot_check (.*);
`endif

`ifdef CHECK_INSTALL
bind cauca_slice cauca_install_done_check u_install_done_check (
  .clk                (clk),
  .rst_n              (rst_n),
  .install_done       (install_done),
  .install_done_pulse (install_done_pulse),
  .event_install      (event_install),
  .close_start        (close_start),
  .state              (u_install.state),
  .read_valid         (u_install.read_valid),
  .read_last          (u_install.read_last),
  .port_occupied      (u_install.u_port.occupied),
  .port_last          ({u_install.u_port.g_entry[2].stored[0],
                        u_install.u_port.g_entry[1].stored[0],
                        u_install.u_port.g_entry[0].stored[0]})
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
`endif
