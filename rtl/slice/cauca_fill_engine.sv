// =============================================================================
// cauca_fill_engine.sv : fill beats into page slots, line valid bits
// =============================================================================
module cauca_fill_engine
  import cauca_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(MISS_ENTRIES),
  localparam int SLOT_BITS  = $clog2(PAGE_SLOTS),
  localparam int ROW_BITS   = SLOT_BITS + LINE_BITS
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  // Beat at the head of the fill buffer
  input  logic                                       beat_valid,
  input  logic                                       beat_err,
  output logic                                       beat_pop,

  // Next page in fetch order and free slots
  input  logic                                       order_valid,
  input  logic [ENTRY_BITS-1:0]                      order_entry,
  input  logic [LINE_BITS-1:0]                       order_first_line,
  input  logic [PAGE_SLOTS-1:0]                      slot_free,

  // Bank write
  output logic                                       write,
  output logic [1:0]                                 write_bank,
  output logic [ROW_BITS-1:0]                        write_row,
  output logic [PAGE_SLOTS-1:0][1:0]                 slot_offset,

  // Page progress
  output logic                                       start,
  output logic [ENTRY_BITS-1:0]                      start_entry,
  output logic [SLOT_BITS-1:0]                       start_slot,
  output logic                                       active,
  output logic [ENTRY_BITS-1:0]                      entry,
  output logic [SLOT_BITS-1:0]                       slot,
  output logic                                       abort,
  output logic [ENTRY_BITS-1:0]                      abort_entry,
  output logic                                       done,
  output logic                                       done_aborted,

  // Line valid bits
  output logic                                       line_complete,
  output logic [SLOT_BITS-1:0]                       line_complete_slot,
  output logic [LINE_BITS-1:0]                       line_complete_line,
  output logic [PAGE_SLOTS-1:0][LINES_PER_PAGE-1:0]  line_valid,

  output logic                                       event_abort
);

  logic [7:0]           beat_count;
  logic [LINE_BITS-1:0] line;
  logic [1:0]           offset;
  logic                 aborted;

  // First free slot
  logic                 free_found;
  logic [SLOT_BITS-1:0] free_slot;

  always_comb begin
    free_found = 1'b0;
    free_slot  = '0;
    for (int s = PAGE_SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        free_found = 1'b1;
        free_slot  = SLOT_BITS'(s);
      end
    end
  end

  // Bank offset of a new page
  // Beat b of line l lies in bank l + b + offset of its slot. A new page
  // takes the offset that puts its first beat in the bank that the last
  // page's next line would have taken, so the fill's bank sequence runs on
  // across pages as it does across lines, and never hits one bank in two
  // consecutive beats.
  logic [1:0] start_offset;

  assign start_offset = line[1:0] + offset - order_first_line[1:0];

  // Current beat
  logic [ENTRY_BITS-1:0]      current_entry;
  logic [SLOT_BITS-1:0]       current_slot;
  logic [LINE_BITS-1:0]       current_line;
  logic [7:0]                 current_count;
  logic [BEAT_INDEX_BITS-1:0] current_beat;
  logic [1:0]                 current_offset;
  logic                       current_aborted;

  assign start           = !active && beat_valid && order_valid && free_found;
  assign beat_pop        = beat_valid && (active || start);
  assign current_entry   = active ? entry : order_entry;
  assign current_slot    = active ? slot : free_slot;
  assign current_line    = active ? line : order_first_line;
  assign current_count   = active ? beat_count : '0;
  assign current_beat    = current_count[1:0];
  assign current_offset  = active ? offset : start_offset;
  assign current_aborted = active && aborted;

  assign start_entry = order_entry;
  assign abort_entry = current_entry;
  assign start_slot  = free_slot;

  // The first errored beat aborts the page; every later beat is dropped
  assign abort        = beat_pop && beat_err && !current_aborted;
  assign write        = beat_pop && !beat_err && !current_aborted;
  assign write_bank   = current_line[1:0] + current_beat + current_offset;
  assign write_row    = {current_slot, current_line};
  assign done         = beat_pop && current_count == 8'(BEATS_PER_PAGE - 1);
  assign done_aborted = current_aborted || abort;
  assign event_abort  = abort;

  assign line_complete      = write && current_beat == 2'(BEATS_PER_LINE - 1);
  assign line_complete_slot = current_slot;
  assign line_complete_line = current_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      entry      <= '0;
      slot       <= '0;
      beat_count <= '0;
      line       <= '0;
      offset     <= '0;
      aborted    <= 1'b0;
    end else if (beat_pop) begin
      active     <= !done;
      entry      <= current_entry;
      slot       <= current_slot;
      beat_count <= current_count + 1'b1;
      line       <= current_beat == 2'(BEATS_PER_LINE - 1) ? current_line + 1'b1 : current_line;
      offset     <= current_offset;
      aborted    <= done_aborted;
    end
  end

  // Valid bits, cleared when a page takes the slot
  for (genvar s = 0; s < PAGE_SLOTS; s++) begin : g_valid
    logic                      clear;
    logic                      set;
    logic [LINES_PER_PAGE-1:0] valid;
    logic [1:0]                page_offset;
    logic                      gated_clk;

    assign clear = start && free_slot == SLOT_BITS'(s);
    assign set   = line_complete && current_slot == SLOT_BITS'(s);

    cauca_clock_gate u_gate (
      .clk       (clk),
      .enable    (clear || set),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (clear)
        valid <= '0;
      else
        valid[current_line] <= 1'b1;
    end

    assign line_valid[s] = valid;

    always_ff @(posedge gated_clk) begin
      if (clear)
        page_offset <= start_offset;
    end

    assign slot_offset[s] = page_offset;
  end

endmodule
