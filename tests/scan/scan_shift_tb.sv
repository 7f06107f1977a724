// ============================================================================
// scan_shift_tb.sv
// Shift of a pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime SHIFT_HALF_PERIOD = 5ns;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_harness u_harness (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // A hash of chain and shift, so that a chain read one shift early or late,
  // or a neighbour's pattern, differs in about half of its bits.
  function automatic logic pattern(int chain, int shift);
    logic [31:0] mix;
    mix = 32'(shift) * 32'h9E37_79B1 ^ 32'(chain) * 32'h85EB_CA77;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return mix[7];
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Every flop starts unknown, so a chain's output must stay unknown for
  // exactly LENGTH - 1 shifts and then give the pattern, once inverted for
  // every QN and inverter on the way.
  int shift = 0;
  int known_early [CHAINS];
  int wrong       [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain]     = pattern(chain, 1);
      known_early[chain] = 0;
      wrong[chain]       = 0;
      first_wrong[chain] = 0;
    end
    forever begin
      #SHIFT_HALF_PERIOD;
      clock = 1'b1;
      #SHIFT_HALF_PERIOD;
      clock = 1'b0;
    end
  end

  always @(negedge clock) begin
    shift++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shift < LENGTH[chain]) begin
        if (!$isunknown(scan_out[chain]) && known_early[chain] == 0) begin
          known_early[chain] = shift;
        end
      end else if (scan_out[chain] !== (pattern(chain, shift - LENGTH[chain] + 1) ^ INVERT[chain])) begin
        if (wrong[chain] == 0) begin
          first_wrong[chain] = shift;
        end
        wrong[chain]++;
      end
      scan_in[chain] = pattern(chain, shift + 1);
    end
    if (shift == SHIFTS) begin
      report();
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  task automatic report();
    int failed;
    int shortest;
    int longest;
    failed   = 0;
    shortest = LENGTH[0];
    longest  = LENGTH[0];
    for (int chain = 0; chain < CHAINS; chain++) begin
      shortest = (LENGTH[chain] < shortest) ? LENGTH[chain] : shortest;
      longest  = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
      if (known_early[chain] != 0 || wrong[chain] != 0) begin
        failed++;
        if (known_early[chain] != 0) begin
          $display("FAIL  scan shift: chain %0d known after %0d shifts, %0d flops expected",
                   chain, known_early[chain], LENGTH[chain]);
        end
        if (wrong[chain] != 0) begin
          $display("FAIL  scan shift: chain %0d wrong in %0d of %0d shifts, the first at shift %0d",
                   chain, wrong[chain], SHIFTS - LENGTH[chain] + 1, first_wrong[chain]);
        end
      end
    end
    if (failed != 0) begin
      $error("FAIL  scan shift: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("PASS  scan shift: %0d chains of %0d to %0d flops, %0d shifts", CHAINS, shortest, longest, SHIFTS);
    end
    $finish;
  endtask

endmodule
