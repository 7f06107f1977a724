// ============================================================================
// ntt_tb_keystream.sv
// Key-stream driver and two-cycle checker
// ============================================================================

module ntt_tb_keystream (
  input  logic         clk_core,
  input  int           valid_percent,
  output logic         ks_in_valid,
  output logic [511:0] ks_in_data,
  input  logic         ks_out_valid,
  input  logic [511:0] ks_out_data,
  output int           checked_cycles,
  output int           checked_beats,
  output int           mismatches,
  output int           measured_latency
);

  localparam int LATENCY = 2;
  localparam int HISTORY = 8;

  logic         valid_history [HISTORY];
  logic [511:0] data_history  [HISTORY];
  int           history_depth = 0;
  int           differing_word;

  initial begin
    ks_in_valid      = 1'b0;
    ks_in_data       = '0;
    checked_cycles   = 0;
    checked_beats    = 0;
    mismatches       = 0;
    measured_latency = -1;
  end

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------

  // New data every cycle, so that a held or skipped beat shows as a mismatch.
  always @(negedge clk_core) begin
    ks_in_valid <= ($urandom_range(99) < valid_percent);
    for (int word = 0; word < 16; word++) begin
      ks_in_data[32*word +: 32] <= $urandom();
    end
  end

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------

  always @(posedge clk_core) begin
    for (int age = HISTORY - 1; age > 0; age--) begin
      valid_history[age] = valid_history[age-1];
      data_history[age]  = data_history[age-1];
    end
    valid_history[0] = ks_in_valid;
    data_history[0]  = ks_in_data;
    if (history_depth < HISTORY) begin
      history_depth++;
    end

    // valid in every cycle, data where valid
    if (history_depth > LATENCY) begin
      checked_cycles++;
      if (ks_out_valid !== valid_history[LATENCY] ||
          (valid_history[LATENCY] && ks_out_data !== data_history[LATENCY])) begin
        mismatches++;
        if (mismatches <= 5) begin
          differing_word = 0;
          for (int index = 15; index >= 0; index--) begin
            if (ks_out_data[32*index +: 32] !== data_history[LATENCY][32*index +: 32]) begin
              differing_word = index;
            end
          end
          $display("BENCH FAIL key stream at core edge %0d: valid %b, expected %b, data word %0d %h, expected %h",
                   checked_cycles + LATENCY, ks_out_valid, valid_history[LATENCY], differing_word,
                   ks_out_data[32*differing_word +: 32], data_history[LATENCY][32*differing_word +: 32]);
        end
      end else if (ks_out_valid) begin
        checked_beats++;
      end
    end

    // latency found by search
    if (history_depth == HISTORY && ks_out_valid === 1'b1) begin
      measured_latency = -1;
      for (int age = 1; age < HISTORY; age++) begin
        if (measured_latency < 0 && valid_history[age] && data_history[age] === ks_out_data) begin
          measured_latency = age;
        end
      end
    end
  end

endmodule
