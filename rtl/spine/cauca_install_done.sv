// =============================================================================
// cauca_install_done.sv : install windows and install_done pulses
// =============================================================================
module cauca_install_done
  import cauca_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Install merge
  input  logic [SLICES-1:0]                   page_started,
  input  logic [SLICES-1:0][PAGE_BITS-1:0]    slice_page,
  input  logic [SLICES-1:0]                   page_taken,
  input  logic                                page_accepted,
  input  logic [1:0]                          page_slice,

  // Request split
  input  logic [SLICES-1:0]                   pending,
  output logic [SLICES-1:0]                   install_window,
  output logic [SLICES-1:0]                   last_accepted,
  output logic [SLICES-1:0]                   last_seen,
  output logic [SLICES-1:0][PAGE_BITS-1:0]    install_page,

  // Slice pulses
  output logic [SLICES-1:0]                   install_done
);

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic                  gated_clk;
    logic [PAGE_BITS-1:0]  page;
    logic                  window;
    logic                  seen;
    logic                  done;

    // Page of the install, from its first beat at the slice's pins
    cauca_clock_gate u_page_gate (
      .clk       (clk),
      .enable    (page_started[slice]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      page <= slice_page[slice];
    end

    // The window opens after the spine takes the last beat and closes after
    // the pulse. The pulse waits for the east port and for every request
    // that may still name the page.
    assign last_accepted[slice] = page_accepted & (page_slice == 2'(slice));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        window <= 1'b0;
        seen   <= 1'b0;
        done   <= 1'b0;
      end else begin
        if (page_taken[slice])
          window <= 1'b1;
        else if (done)
          window <= 1'b0;

        if (done)
          seen <= 1'b0;
        else if (last_accepted[slice])
          seen <= 1'b1;

        done <= window & ~done & (seen | last_accepted[slice]) & ~pending[slice];
      end
    end

    assign install_page[slice]   = page;
    assign install_window[slice] = window;
    assign last_seen[slice]      = seen;
    assign install_done[slice]   = done;
  end

endmodule
