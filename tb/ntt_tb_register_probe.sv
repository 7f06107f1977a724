// ============================================================================
// ntt_tb_register_probe.sv
// Register module probe of the RTL runs
// ============================================================================

module ntt_tb_register_probe (
  input logic        clk_core,
  input logic        reset,
  input logic [1:0]  error_clear,
  input logic        framing_event,
  input logic [15:0] done_count
);

  localparam int TRIALS = 256;

  string test_name;
  int    cycle = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // DONE_COUNT deposit
  // --------------------------------------------------------------------------

  int start    = -1;
  bit deposited;
  bit wrapped;
  int last_count = -1;

  // The counter is forced between two rising edges and released at once,
  // so it keeps the value until its next increment. The bench arms its
  // checks once the first core reset is over.
  initial begin
    if ($value$plusargs("done_start=%d", start)) begin
      wait (ntt_tile_tb.checks_armed);
      repeat (2) @(negedge clk_core);
      force ntt_registers.done_count = 16'(start);
      @(negedge clk_core);
      release ntt_registers.done_count;
      deposited = (done_count == 16'(start));
      $display("PROBE NOTE DONE_COUNT set to %0d at core cycle %0d", done_count, cycle);
    end
  end

  always @(negedge clk_core) begin
    if (deposited && reset === 1'b0) begin
      if (last_count == 16'hFFFF && done_count == 16'h0000) begin
        wrapped = 1'b1;
        $display("PROBE NOTE DONE_COUNT wrapped to 0 at core cycle %0d", cycle);
      end
      last_count = int'(done_count);
    end
  end

  // --------------------------------------------------------------------------
  // ERROR write race
  // --------------------------------------------------------------------------

  int clear_cycle [TRIALS];
  int event_cycle [TRIALS];
  int clears      [TRIALS];
  int events      [TRIALS];

  always @(posedge clk_core) begin
    int trial;

    trial = ntt_tile_tb.race_trial;
    if (reset === 1'b0 && trial >= 0 && trial < TRIALS) begin
      if (error_clear[1] === 1'b1) begin
        clears[trial]++;
        clear_cycle[trial] = cycle;
      end
      if (framing_event === 1'b1) begin
        events[trial]++;
        event_cycle[trial] = cycle;
      end
    end
  end

  // A clear and an error in one cycle leave the bit set, as the interface
  // document states, so the bit reads 1 whenever the error is not earlier.
  function automatic void report_race();
    string failures;
    bit    clear_wins;
    int    trials;
    int    hits;
    bit    expected;
    bit    read;

    clear_wins = $test$plusargs("race_clear_wins");
    trials     = ntt_tile_tb.race_trials_run;
    failures   = "";
    hits       = 0;
    for (int trial = 0; trial < trials && trial < TRIALS; trial++) begin
      read = ntt_tile_tb.race_reads[trial];
      if (clears[trial] != 1 || events[trial] != 1) begin
        failures = {failures, $sformatf(" trial %0d saw %0d clears and %0d errors", trial, clears[trial],
                                        events[trial])};
        continue;
      end
      expected = event_cycle[trial] >= clear_cycle[trial];
      if (event_cycle[trial] == clear_cycle[trial]) begin
        hits++;
        expected = !clear_wins;
      end
      $display("PROBE NOTE trial %2d: write at %5.3f ns, clear %0d and error %0d cycles after the start, FRAMING reads %0d",
               trial, ntt_tile_tb.race_offset[trial], clear_cycle[trial] - ntt_tile_tb.race_start_cycle[trial],
               event_cycle[trial] - ntt_tile_tb.race_start_cycle[trial], read);
      if (read != expected) begin
        failures = {failures, $sformatf(" trial %0d read %0d, expected %0d", trial, read, expected)};
      end
    end
    if (trials == 0) begin
      failures = {failures, " no trial run"};
    end else if (hits == 0) begin
      failures = {failures, " no trial put the clear and the error in one cycle"};
    end
    if (failures == "") begin
      $display("PROBE PASS error_write_race: %0d trials, %0d with the clear and the error in one cycle", trials, hits);
    end else begin
      $display("PROBE FAIL error_write_race:%s", failures);
    end
  endfunction

  final begin
    if (test_name == "error_write_race") begin
      report_race();
    end
    if (test_name == "done_count_wrap") begin
      if (deposited && wrapped) begin
        $display("PROBE PASS done_count_wrap: set to %0d and wrapped to 0", start);
      end else begin
        $display("PROBE FAIL done_count_wrap: set %0d, wrapped %0d", deposited, wrapped);
      end
    end
  end

endmodule

bind ntt_registers ntt_tb_register_probe u_register_probe (
  .clk_core      (clk_core),
  .reset         (reset),
  .error_clear   (error_clear),
  .framing_event (framing_event),
  .done_count    (done_count)
);
