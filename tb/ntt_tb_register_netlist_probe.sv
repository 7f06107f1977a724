// ============================================================================
// ntt_tb_register_netlist_probe.sv
// Register probe of the tile netlists, on flop instance names
// ============================================================================

// Synthesis keeps the register names in the flop instances of the flat top
// (u_registers.done_count[0]$_DFFE_PP_), and the layout keeps them when it
// swaps in scan flops. Every flop drives QN alone, so the probe reads the
// inverted outputs, and it loads DONE_COUNT through the D pins.
module ntt_tb_register_netlist_probe (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        coef_in_valid,
  input logic        coef_in_ready,
  input logic        coef_in_first,
  input logic [15:0] done_count_n,
  input logic        framing_n,
  input logic        request_seen_n,
  input logic        acknowledge_n,
  input logic        request_write_n,
  input logic [2:0]  request_index_n,
  input logic        request_clear_n
);

  localparam int TRIALS = 256;

  // Core edges from a stray beat taken at the port to the edge that sets
  // FRAMING, measured on the RTL with its framing_event. The probe checks it
  // again at every edge that FRAMING rises.
  localparam int FRAMING_LEAD = 3;

  localparam logic [2:0] INDEX_ERROR = 3'd4;

  string test_name;
  int    cycle = 0;

  logic [15:0] done_count;
  logic [15:0] done_load = '0;

  assign done_count = ~done_count_n;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // DONE_COUNT load
  // --------------------------------------------------------------------------

  int start      = -1;
  bit deposited  = 1'b0;
  bit wrapped    = 1'b0;
  int last_count = -1;

  task automatic force_done_count();
    force ntt_tile.\u_registers.done_count[0]$_DFFE_PP_ .D = done_load[0];
    force ntt_tile.\u_registers.done_count[1]$_DFFE_PP_ .D = done_load[1];
    force ntt_tile.\u_registers.done_count[2]$_DFFE_PP_ .D = done_load[2];
    force ntt_tile.\u_registers.done_count[3]$_DFFE_PP_ .D = done_load[3];
    force ntt_tile.\u_registers.done_count[4]$_DFFE_PP_ .D = done_load[4];
    force ntt_tile.\u_registers.done_count[5]$_DFFE_PP_ .D = done_load[5];
    force ntt_tile.\u_registers.done_count[6]$_DFFE_PP_ .D = done_load[6];
    force ntt_tile.\u_registers.done_count[7]$_DFFE_PP_ .D = done_load[7];
    force ntt_tile.\u_registers.done_count[8]$_DFFE_PP_ .D = done_load[8];
    force ntt_tile.\u_registers.done_count[9]$_DFFE_PP_ .D = done_load[9];
    force ntt_tile.\u_registers.done_count[10]$_DFFE_PP_ .D = done_load[10];
    force ntt_tile.\u_registers.done_count[11]$_DFFE_PP_ .D = done_load[11];
    force ntt_tile.\u_registers.done_count[12]$_DFFE_PP_ .D = done_load[12];
    force ntt_tile.\u_registers.done_count[13]$_DFFE_PP_ .D = done_load[13];
    force ntt_tile.\u_registers.done_count[14]$_DFFE_PP_ .D = done_load[14];
    force ntt_tile.\u_registers.done_count[15]$_DFFE_PP_ .D = done_load[15];
  endtask

  task automatic release_done_count();
    release ntt_tile.\u_registers.done_count[0]$_DFFE_PP_ .D;
    release ntt_tile.\u_registers.done_count[1]$_DFFE_PP_ .D;
    release ntt_tile.\u_registers.done_count[2]$_DFFE_PP_ .D;
    release ntt_tile.\u_registers.done_count[3]$_DFFE_PP_ .D;
    release ntt_tile.\u_registers.done_count[4]$_DFFE_PP_ .D;
    release ntt_tile.\u_registers.done_count[5]$_DFFE_PP_ .D;
    release ntt_tile.\u_registers.done_count[6]$_DFFE_PP_ .D;
    release ntt_tile.\u_registers.done_count[7]$_DFFE_PP_ .D;
    release ntt_tile.\u_registers.done_count[8]$_DFFE_PP_ .D;
    release ntt_tile.\u_registers.done_count[9]$_DFFE_PP_ .D;
    release ntt_tile.\u_registers.done_count[10]$_DFFE_PP_ .D;
    release ntt_tile.\u_registers.done_count[11]$_DFFE_PP_ .D;
    release ntt_tile.\u_registers.done_count[12]$_DFFE_PP_ .D;
    release ntt_tile.\u_registers.done_count[13]$_DFFE_PP_ .D;
    release ntt_tile.\u_registers.done_count[14]$_DFFE_PP_ .D;
    release ntt_tile.\u_registers.done_count[15]$_DFFE_PP_ .D;
  endtask

  // The D pins are forced across one rising edge, so every bit takes the
  // value whatever its enable, and the counter then counts on from it.
  initial begin
    if ($value$plusargs("done_start=%d", start)) begin
      wait (ntt_tile_tb.checks_armed);
      repeat (2) @(negedge clk_core);
      done_load = 16'(start);
      force_done_count();
      @(negedge clk_core);
      release_done_count();
      deposited = (done_count === 16'(start));
      $display("PROBE NOTE DONE_COUNT loaded with %0d at core cycle %0d, reads %0d", start, cycle, done_count);
    end
  end

  always @(negedge clk_core) begin
    if (deposited && rst_core_n === 1'b1) begin
      if (last_count == 16'hFFFF && done_count === 16'h0000) begin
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
  int stray_cycle [TRIALS];
  int rise_cycle  [TRIALS];
  int clears      [TRIALS];
  int strays      [TRIALS];
  int rises       [TRIALS];
  bit framing_before = 1'b0;

  // A write reaches the registers at the edge where the synchronized request
  // is high and the acknowledge still low.
  always @(posedge clk_core) begin
    int trial;

    trial = ntt_tile_tb.race_trial;
    if (rst_core_n === 1'b1 && trial >= 0 && trial < TRIALS) begin
      if (request_seen_n === 1'b0 && acknowledge_n === 1'b1 && request_write_n === 1'b0 &&
          request_index_n === ~INDEX_ERROR && request_clear_n === 1'b0) begin
        clears[trial]++;
        clear_cycle[trial] = cycle;
      end
      if (coef_in_valid === 1'b1 && coef_in_ready === 1'b1 && coef_in_first === 1'b0) begin
        strays[trial]++;
        stray_cycle[trial] = cycle;
      end
      if (framing_n === 1'b0 && !framing_before) begin
        rises[trial]++;
        rise_cycle[trial] = cycle - 1;
      end
    end
    framing_before = (framing_n === 1'b0);
  end

  // The error's edge is the stray beat's plus the lead. FRAMING must rise
  // there whenever the clear came first, and nowhere else.
  function automatic void report_race();
    string failures;
    bit    clear_wins;
    int    shift;
    int    lead;
    int    trials;
    int    hits;
    int    leads_seen;
    int    event_cycle;
    bit    expected;
    bit    read;

    clear_wins = $test$plusargs("race_clear_wins");
    shift      = 0;
    void'($value$plusargs("race_lead_shift=%d", shift));
    lead       = FRAMING_LEAD + shift;
    trials     = ntt_tile_tb.race_trials_run;
    failures   = "";
    hits       = 0;
    leads_seen = 0;
    for (int trial = 0; trial < trials && trial < TRIALS; trial++) begin
      read = ntt_tile_tb.race_reads[trial];
      if (clears[trial] != 1 || strays[trial] != 1) begin
        failures = {failures, $sformatf(" trial %0d saw %0d clears and %0d stray beats", trial, clears[trial],
                                        strays[trial])};
        continue;
      end
      event_cycle = stray_cycle[trial] + lead;
      expected    = event_cycle >= clear_cycle[trial];
      if (event_cycle == clear_cycle[trial]) begin
        hits++;
        expected = !clear_wins;
      end
      if (rises[trial] > 0) begin
        leads_seen++;
      end
      if (rises[trial] > 1 || (rises[trial] == 1 && rise_cycle[trial] != event_cycle)) begin
        failures = {failures, $sformatf(" trial %0d: FRAMING rose %0d times, at %0d, expected at %0d", trial,
                                        rises[trial], rise_cycle[trial] - ntt_tile_tb.race_start_cycle[trial],
                                        event_cycle - ntt_tile_tb.race_start_cycle[trial])};
      end else if (event_cycle > clear_cycle[trial] && rises[trial] != 1) begin
        failures = {failures, $sformatf(" trial %0d: FRAMING did not rise after the clear", trial)};
      end
      $display("PROBE NOTE trial %2d: write at %5.3f ns, clear %0d and error %0d cycles after the start, FRAMING reads %0d",
               trial, ntt_tile_tb.race_offset[trial], clear_cycle[trial] - ntt_tile_tb.race_start_cycle[trial],
               event_cycle - ntt_tile_tb.race_start_cycle[trial], read);
      if (read != expected) begin
        failures = {failures, $sformatf(" trial %0d read %0d, expected %0d", trial, read, expected)};
      end
    end
    if (trials == 0) begin
      failures = {failures, " no trial run"};
    end else if (hits == 0) begin
      failures = {failures, " no trial put the clear and the error in one cycle"};
    end else if (leads_seen == 0) begin
      failures = {failures, " FRAMING never rose, so the lead was not checked"};
    end
    if (failures == "") begin
      $display("PROBE PASS error_write_race: %0d trials, %0d with the clear and the error in one cycle, lead of %0d cycles seen in %0d",
               trials, hits, lead, leads_seen);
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
        $display("PROBE PASS done_count_wrap: loaded with %0d and wrapped to 0", start);
      end else begin
        $display("PROBE FAIL done_count_wrap: loaded %0d, wrapped %0d", deposited, wrapped);
      end
    end
  end

endmodule

bind ntt_tile ntt_tb_register_netlist_probe u_register_probe (
  .clk_core        (clk_core),
  .rst_core_n      (rst_core_n),
  .coef_in_valid   (coef_in_valid),
  .coef_in_ready   (coef_in_ready),
  .coef_in_first   (coef_in_tag[7]),
  .done_count_n    ({
    \u_registers.done_count[15]$_DFFE_PP_ .QN,
    \u_registers.done_count[14]$_DFFE_PP_ .QN,
    \u_registers.done_count[13]$_DFFE_PP_ .QN,
    \u_registers.done_count[12]$_DFFE_PP_ .QN,
    \u_registers.done_count[11]$_DFFE_PP_ .QN,
    \u_registers.done_count[10]$_DFFE_PP_ .QN,
    \u_registers.done_count[9]$_DFFE_PP_ .QN,
    \u_registers.done_count[8]$_DFFE_PP_ .QN,
    \u_registers.done_count[7]$_DFFE_PP_ .QN,
    \u_registers.done_count[6]$_DFFE_PP_ .QN,
    \u_registers.done_count[5]$_DFFE_PP_ .QN,
    \u_registers.done_count[4]$_DFFE_PP_ .QN,
    \u_registers.done_count[3]$_DFFE_PP_ .QN,
    \u_registers.done_count[2]$_DFFE_PP_ .QN,
    \u_registers.done_count[1]$_DFFE_PP_ .QN,
    \u_registers.done_count[0]$_DFFE_PP_ .QN
  }),
  .framing_n       (\u_registers.error_bits[1]$_DFF_P_ .QN),
  .request_seen_n  (\u_registers.u_request_sync.stage2$_DFF_P_ .QN),
  .acknowledge_n   (\u_registers.acknowledge$_SDFF_PP0_ .QN),
  .request_write_n (\u_ahb_slave.request_write$_DFFE_PP_ .QN),
  .request_index_n ({
    \u_ahb_slave.request_index[2]$_DFFE_PP_ .QN,
    \u_ahb_slave.request_index[1]$_DFFE_PP_ .QN,
    \u_ahb_slave.request_index[0]$_DFFE_PP_ .QN
  }),
  .request_clear_n (\u_ahb_slave.request_data[1]$_DFFE_PP_ .QN)
);
