// ============================================================================
// ntt_tb_probes.sv
// Probes on the lane ports and bank pins
// ============================================================================

// ----------------------------------------------------------------------------
// Lane ports
// ----------------------------------------------------------------------------

module ntt_tb_lane_probe
  import ntt_tb_probe_pkg::*;
(
  input logic                     clk_core,
  input logic                     rst_n,
  input logic [2:0]               cfg_lane,
  input logic                     cmd_stall,
  input logic [2:0]               cmd_op,
  input logic [POSITION_BITS-1:0] cmd_pos,
  input logic                     tx_valid,
  input logic [WORD_BITS-1:0]     tx_data
);

  typedef struct {
    logic [2:0] op;
    int         position;
  } command_t;

  realtime  edge_time  = 0;
  realtime  taken_time = 0;
  bit       stall_seen [2];
  command_t commands [$];
  command_t previous;
  int       pass_count [8];
  int       lane;
  logic     previous_rst_n;

  always @(posedge clk_core) begin
    if (edge_time > 0 && core_period == 0) begin
      core_period = $realtime - edge_time;
    end
    edge_time = $realtime;
  end

  // Every pin is sampled on the falling edge, clear of the flops and clock
  // gates on the rising one. The lane registers cmd_stall at edge n and its
  // clock gate then drops edge n + 1, so cmd_stall seen on the falling edge
  // before edge n tells whether edge n + 1 is taken.
  always @(negedge clk_core) begin
    bit       edge_taken;
    bit       next_taken;
    command_t command;

    lane = int'(cfg_lane);
    lane_running[lane] = (rst_n === 1'b1 && previous_rst_n === 1'b1);
    previous_rst_n     = rst_n;
    if (rst_n !== 1'b1) begin
      commands.delete();
      stall_seen    = '{1'b0, 1'b0};
      taken_time    = edge_time;
      previous.op   = OP_NONE;
      previous.position = -1;
    end else begin
      edge_taken = !stall_seen[1];
      next_taken = !stall_seen[0];

      // word registered at this edge
      if (edge_taken) begin
        if (commands.size() == LANE_TX_LATENCY) begin
          command = commands[0];
          if (tx_valid !== (command.op != OP_NONE)) begin
            transmit_mismatches++;
          end else if (tx_valid === 1'b1 && command.op != OP_PASS3) begin
            word_sent(lane, command.position % SLOT_POSITIONS, tx_data, taken_time);
          end
        end
        taken_time = edge_time;
      end

      // pass count
      command.op       = cmd_op;
      command.position = int'(cmd_pos);
      if (cmd_op != OP_NONE && cmd_pos == 0 && !(previous.op == cmd_op && previous.position == 0)) begin
        pass_count[cmd_op]++;
      end
      previous = command;

      // command taken at the next edge, or held through it
      if (next_taken) begin
        commands.push_back(command);
        if (commands.size() > LANE_TX_LATENCY) begin
          void'(commands.pop_front());
        end
      end else if (cmd_op != OP_NONE) begin
        position_stalled(lane, cmd_op, pass_count[cmd_op] - 1, command.position);
      end

      stall_seen[1] = stall_seen[0];
      stall_seen[0] = (cmd_stall === 1'b1);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Bank pins
// ----------------------------------------------------------------------------

module ntt_tb_bank_probe
  import ntt_tb_probe_pkg::*;
(
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [63:0] wd_in
);

  int          lane = -1;
  bit          data_bank;
  bit          write_next;
  logic [63:0] data_next;

  // The lane and bank come from the instance path, which keeps u_laneN and
  // u_bank_a or u_bank_b in the RTL and in both netlists.
  initial begin
    string path;

    path = $sformatf("%m");
    for (int index = 0; index + 7 < path.len(); index++) begin
      if (path.substr(index, index + 5) == "u_lane" && path[index + 6] inside {["0":"7"]}) begin
        lane = path[index + 6] - "0";
      end
      if (path.substr(index, index + 7) inside {"u_bank_a", "u_bank_b"}) begin
        data_bank = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    write_next = (ce_in === 1'b1 && we_in === 1'b1);
    data_next  = wd_in;
  end

  always @(posedge clk) begin
    if (write_next && data_bank && lane >= 0) begin
      bank_written(lane, data_next[WORD_BITS-1:0], $realtime);
    end
    write_next = 1'b0;
  end

endmodule

// ----------------------------------------------------------------------------
// Verdicts
// ----------------------------------------------------------------------------

module ntt_tb_probe_report
  import ntt_tb_probe_pkg::*;
();

  string test_name;
  int    latency_limit;
  int    target_shift;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    latency_limit = BANK_LATENCY_LIMIT;
    void'($value$plusargs("bank_latency_limit=%d", latency_limit));
    target_shift = 0;
    void'($value$plusargs("stall_target_shift=%d", target_shift));
  end

  function automatic void verdict(string check, string failures, string summary);
    if (failures == "") begin
      $display("PROBE PASS %s: %s", check, summary);
    end else begin
      $display("PROBE FAIL %s:%s", check, failures);
    end
  endfunction

  function automatic void report_bank_latency();
    string failures;
    int    latency;
    int    pairs;
    string row;

    failures = "";
    latency  = 0;
    pairs    = 0;
    $display("PROBE NOTE bank latency in core cycles, source lane by row, destination by column");
    for (int source = 0; source < LANES; source++) begin
      row = "";
      for (int destination = 0; destination < LANES; destination++) begin
        row = {row, $sformatf(" %2d", pair_latency[source][destination])};
        if (pair_words[source][destination] > 0) begin
          pairs++;
        end
        if (pair_latency[source][destination] > latency) begin
          latency = pair_latency[source][destination];
        end
      end
      $display("PROBE NOTE   lane %0d:%s", source, row);
    end

    if (matched_words == 0) begin
      failures = {failures, " no bank write matched a sent word"};
    end else begin
      $display("FIGURE bank_latency_cycles %0d", latency);
    end
    if (pairs != LANES * LANES) begin
      failures = {failures, $sformatf(" %0d of %0d lane pairs seen", pairs, LANES * LANES)};
    end
    if (latency > latency_limit) begin
      failures = {failures, $sformatf(" %0d cycles over the limit of %0d", latency, latency_limit)};
    end
    if (unmatched_writes > 0) begin
      failures = {failures, $sformatf(" %0d bank writes match no sent word", unmatched_writes)};
    end
    if (skipped_words > 0 || words_in_transit() > 0) begin
      failures = {failures, $sformatf(" %0d sent words never written", skipped_words + words_in_transit())};
    end
    if (transmit_mismatches > 0) begin
      failures = {failures, $sformatf(" %0d transmit cycles out of step with the commands", transmit_mismatches)};
    end
    verdict("bank_latency", failures,
            $sformatf("%0d cycles at most over %0d lane pairs, %0d of %0d sent words written (%0d with a value still in transit to the same lane), limit %0d",
                      latency, pairs, matched_words, sent_words, repeated_words, latency_limit));
  endfunction

  function automatic void report_stall_positions();
    string failures;
    string seen;
    bit    placed [int];
    int    key;
    int    hit;
    int    op;

    failures = "";
    if (ntt_tile_tb.stall_target_count == 0) begin
      failures = {failures, " no target placed"};
    end
    hit = 0;
    for (int index = 0; index < ntt_tile_tb.stall_target_count; index++) begin
      op  = ntt_tile_tb.stall_target_pass[index] + 1;
      key = position_key(op, ntt_tile_tb.stall_target_transform[index],
                         ntt_tile_tb.stall_target_position[index] + target_shift);
      placed[key] = 1'b1;
      if (stalled_lanes.exists(key) && stalled_lanes[key] == (1 << LANES) - 1) begin
        hit++;
      end else begin
        failures = {failures, $sformatf(" pass %0d of transform %0d not stalled at position %0d in every lane",
                                        op - 1, ntt_tile_tb.stall_target_transform[index],
                                        ntt_tile_tb.stall_target_position[index] + target_shift)};
      end
    end

    seen = "";
    foreach (stalled_lanes[key]) begin
      seen = {seen, $sformatf(" %0d/%0d/%0d", key / (256 * 1024) - 1, (key / 1024) % 256, key % 1024)};
      if (!placed.exists(key)) begin
        failures = {failures, $sformatf(" pass %0d of transform %0d stalled at position %0d, which is no target",
                                        key / (256 * 1024) - 1, (key / 1024) % 256, key % 1024)};
      end
    end
    $display("PROBE NOTE stalled pass/transform/position:%s", seen);

    if (transmit_mismatches > 0) begin
      failures = {failures, $sformatf(" %0d transmit cycles out of step with the commands", transmit_mismatches)};
    end
    verdict("stall_positions", failures,
            $sformatf("%0d of %0d targets stalled in every lane and no other position, %0d stalled lane cycles",
                      hit, ntt_tile_tb.stall_target_count, stalled_cycles));
  endfunction

  final begin
    if (test_name == "workload") begin
      report_bank_latency();
    end else if (sent_words > 0) begin
      $display("PROBE NOTE exchange words: %0d of %0d written, %0d writes unmatched, %0d with a value still in transit to the same lane",
               matched_words, sent_words, unmatched_writes, repeated_words);
    end
    if (test_name == "stall_positions") begin
      report_stall_positions();
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

bind ntt_lane ntt_tb_lane_probe u_lane_probe (
  .clk_core  (clk_core),
  .rst_n     (rst_n),
  .cfg_lane  (cfg_lane),
  .cmd_stall (cmd_stall),
  .cmd_op    (cmd_op),
  .cmd_pos   (cmd_pos),
  .tx_valid  (tx_valid),
  .tx_data   (tx_data)
);

bind fakeram_256x64 ntt_tb_bank_probe u_bank_probe (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in),
  .wd_in (wd_in)
);

bind ntt_tile ntt_tb_probe_report u_probe_report ();
