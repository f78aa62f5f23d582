// =============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// =============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // ---------------------------------------------------------------------------
  // Pattern lengths
  // ---------------------------------------------------------------------------
  localparam int WALK_CYCLES   = MAX_LENGTH + CHAINS;
  localparam int RANDOM_CYCLES = 2 * MAX_LENGTH;
  localparam int CYCLES        = WALK_CYCLES + RANDOM_CYCLES + MAX_LENGTH;

  // The flow's multicycle from scan_en allows each change ten clock cycles
  localparam int SETTLE_CYCLES = 10;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic              clk      = 1'b0;
  logic              scan_en  = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode clock, 100 MHz
  always #5 clk = ~clk;

  // The functional inputs stay open. With scan_en high every flop takes SI
  // and every clock gate is on, so no functional input reaches a chain.
  `SCAN_SHIFT_TOP dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ---------------------------------------------------------------------------
  // scan_en window
  // ---------------------------------------------------------------------------
  // Every change of scan_en must come at least SETTLE_CYCLES rising edges
  // after the one before, counting the start of the run as a change, and the
  // run must end as late after the last change. This is the condition under
  // which the flow times the paths from scan_en over ten cycles.
  logic scan_en_before = 1'b0;
  int   edges          = 0;
  int   change_edge    = 0;
  int   changes        = 0;
  int   window_faults  = 0;
  int   fewest_edges   = -1;

  always @(posedge clk)
    edges++;

  always @(scan_en) begin
    if (scan_en !== scan_en_before) begin
      changes++;
      if (fewest_edges < 0 || edges - change_edge < fewest_edges)
        fewest_edges = edges - change_edge;
      a_scan_en_window : assert (edges - change_edge >= SETTLE_CYCLES)
      else begin
        window_faults++;
        $display("scan_en window: scan_en changed to %b at edge %0d, %0d edges after the change before",
                 scan_en, edges, edges - change_edge);
      end
      change_edge    = edges;
      scan_en_before = scan_en;
    end
  end

  // Optional planted fault, a one-cycle drop of scan_en this many cycles
  // after it rises
  int drop_cycle = -1;

  initial
    void'($value$plusargs("scan_en_drop=%d", drop_cycle));

  // ---------------------------------------------------------------------------
  // Stimulus and check
  // ---------------------------------------------------------------------------
  // Each chain first carries a single 1 in zeros, placed at a different cycle
  // for every chain, then its own pseudo-random sequence. The bit applied
  // before clock edge n must be seen at scan_out before edge n + LENGTH,
  // inverted where the chain's parity is odd.
  bit          applied     [CHAINS][CYCLES];
  logic [31:0] lfsr        [CHAINS];
  int          mismatches  [CHAINS];
  int          first_cycle [CHAINS];
  int          compared    [CHAINS];

  initial begin
    int failed;
    bit expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]        = 32'h1 + chain * 32'h9e37_79b9;
      mismatches[chain]  = 0;
      first_cycle[chain] = -1;
      compared[chain]    = 0;
    end

    // Functional mode, then scan_en rises and settles before the patterns.
    // Whatever the flops capture meanwhile leaves the chains before the
    // first compare.
    repeat (SETTLE_CYCLES) @(negedge clk);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < SETTLE_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == drop_cycle)
        scan_en = 1'b0;
      else
        scan_en = 1'b1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      scan_en = 1'b1;

      // Compare
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = applied[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_cycle[chain] < 0)
              first_cycle[chain] = cycle;
          end
        end
      end

      // Next bit
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < WALK_CYCLES) begin
          applied[chain][cycle] = (cycle == chain);
        end else if (cycle < WALK_CYCLES + RANDOM_CYCLES) begin
          applied[chain][cycle] = lfsr[chain][0];
          lfsr[chain]           = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
        end else begin
          applied[chain][cycle] = 1'b0;
        end
        scan_in[chain] = applied[chain][cycle];
      end
    end

    // Back to functional mode
    @(negedge clk);
    scan_en = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge clk);
    a_scan_en_end : assert (edges - change_edge >= SETTLE_CYCLES)
    else begin
      window_faults++;
      $display("scan_en window: the run ended %0d edges after the last change", edges - change_edge);
    end

    // -------------------------------------------------------------------------
    // Report
    // -------------------------------------------------------------------------
    failed = 0;
    $display("%-4s  %-12s  %6s  %6s  %5s  %5s  %-6s  %s", "port", "chain", "length", "parity",
             "trace", "shift", "result", "mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit shifted;
      bit passed;
      shifted = (mismatches[chain] == 0) && (compared[chain] == CYCLES - LENGTH[chain]);
      passed  = shifted && TRACED[chain];
      if (!passed)
        failed++;
      $display("%4d  %-12s  %6d  %6s  %5s  %5s  %-6s  %0d of %0d%s", chain, NAME[chain], LENGTH[chain],
               INVERTED[chain] ? "odd" : "even", TRACED[chain] ? "PASS" : "FAIL",
               shifted ? "PASS" : "FAIL", passed ? "PASS" : "FAIL", mismatches[chain], compared[chain],
               first_cycle[chain] < 0 ? "" : $sformatf(", first at cycle %0d", first_cycle[chain]));
    end

    $display("scan_en window: %0d changes, at least %0d edges apart, %0d faults", changes, fewest_edges,
             window_faults);

    if (failed == 0 && window_faults == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
      $finish;
    end else if (failed == 0) begin
      $display("SCAN SHIFT FAIL: scan_en changed within %0d cycles of another change %0d times", SETTLE_CYCLES,
               window_faults);
      $fatal(1);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
  end

endmodule
