// =============================================================================
// cauca_install_done.sv : install completion pulses toward the slices
// =============================================================================
module cauca_install_done
  import cauca_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Last beat of a page taken from its slice, and accepted at the east port
  input  logic                    page_taken,
  input  logic [1:0]              taken_slice,
  input  logic                    page_accepted,
  input  logic [1:0]              page_slice,

  // Request bookkeeping
  input  logic [SLICES-1:0][2:0]  held_count,
  input  logic [SLICES-1:0]       handed,
  output logic [SLICES-1:0]       slice_hold,

  // Slice pulses
  output logic [SLICES-1:0]       install_done
);

  localparam int RECORD_BITS = $clog2(PAGE_SLOTS);

  // Requests for a slice are held from the cycle after the spine takes its
  // last install beat until the east port accepts it, so at most four remain
  // to pass, which the slice reserve covers.
  //
  // Each record holds the request count to pass before the page may stop
  // matching. Later requests wait until the slice has sampled install_done,
  // because they must not be served from the staged copy.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [2:0]              handed_count;
    logic [2:0]              target [PAGE_SLOTS];
    logic [RECORD_BITS-1:0]  write_index;
    logic [RECORD_BITS-1:0]  read_index;
    logic [RECORD_BITS:0]    record_count;
    logic                    push;
    logic                    pop;
    logic                    reached;
    logic                    done;
    logic                    draining;

    assign push    = page_accepted & (page_slice == 2'(slice));
    assign pop     = done;
    assign reached = (record_count != '0) & (target[read_index] == handed_count);

    always_ff @(posedge clk) begin
      if (push)
        target[write_index] <= handed_count + held_count[slice];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        handed_count <= '0;
        write_index  <= '0;
        read_index   <= '0;
        record_count <= '0;
        done         <= 1'b0;
        draining     <= 1'b0;
      end else begin
        if (page_taken && taken_slice == 2'(slice))
          draining <= 1'b1;
        else if (push)
          draining <= 1'b0;

        handed_count <= handed_count + 3'(handed[slice]);
        write_index  <= write_index + RECORD_BITS'(push);
        read_index   <= read_index + RECORD_BITS'(pop);
        done         <= reached & ~done;
        case ({push, pop})
          2'b10:   record_count <= record_count + 1'b1;
          2'b01:   record_count <= record_count - 1'b1;
          default: record_count <= record_count;
        endcase
      end
    end

    assign slice_hold[slice]   = reached | draining;
    assign install_done[slice] = done;
  end

endmodule
