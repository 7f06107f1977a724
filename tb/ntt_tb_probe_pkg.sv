// ============================================================================
// ntt_tb_probe_pkg.sv
// Shared records of the probe checks
// ============================================================================

package ntt_tb_probe_pkg;

  localparam int LANES           = 8;
  localparam int POSITION_BITS   = 9;
  localparam int WORD_BITS       = 56;
  localparam int LANE_TX_LATENCY = 52;
  localparam int SLOT_POSITIONS  = 16;

  localparam logic [2:0] OP_NONE  = 3'd0;
  localparam logic [2:0] OP_PASS3 = 3'd4;

  // Edge 0 to the bank write, the specification's bound
  localparam int BANK_LATENCY_LIMIT = 6;

  // --------------------------------------------------------------------------
  // Core clock
  // --------------------------------------------------------------------------

  realtime core_period = 0;

  function automatic int cycles_between(realtime earlier, realtime later);
    return int'((later - earlier) / core_period);
  endfunction

  // --------------------------------------------------------------------------
  // Exchange words
  // --------------------------------------------------------------------------

  typedef struct {
    logic [WORD_BITS-1:0] data;
    int                   source;
    realtime              leave_time;
  } sent_word_t;

  sent_word_t in_transit [LANES][$];

  // Banks may take stray writes until the lane's own reset register is set.
  bit lane_running [LANES];

  int pair_words   [LANES][LANES];
  int pair_latency [LANES][LANES];
  int sent_words;
  int transmit_mismatches;
  int matched_words;
  int repeated_words;
  int unmatched_writes;
  int skipped_words;

  function automatic void word_sent(int source, int position, logic [WORD_BITS-1:0] data, realtime leave_time);
    sent_word_t word;

    word.data       = data;
    word.source     = source;
    word.leave_time = leave_time;
    in_transit[(position + source) % LANES].push_back(word);
    sent_words++;
  endfunction

  // Every destination takes one word a cycle in the order sent, so a value
  // that repeats is given to its oldest sender. Older words passed over on
  // the way were never written.
  function automatic void bank_written(int destination, logic [WORD_BITS-1:0] data, realtime write_time);
    int found;
    int cycles;
    int source;

    if (!lane_running[destination]) begin
      return;
    end
    found = -1;
    for (int index = 0; index < in_transit[destination].size(); index++) begin
      if (in_transit[destination][index].data === data) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      unmatched_writes++;
      if (unmatched_writes <= 5) begin
        $display("PROBE NOTE bank write in lane %0d of %h at %0t matches no word sent to it",
                 destination, data, write_time);
      end
      return;
    end

    for (int index = found + 1; index < in_transit[destination].size(); index++) begin
      if (in_transit[destination][index].data === data) begin
        repeated_words++;
        break;
      end
    end

    skipped_words += found;
    source = in_transit[destination][found].source;
    cycles = cycles_between(in_transit[destination][found].leave_time, write_time);
    repeat (found + 1) void'(in_transit[destination].pop_front());

    matched_words++;
    pair_words[source][destination]++;
    if (cycles > pair_latency[source][destination]) begin
      pair_latency[source][destination] = cycles;
    end
  endfunction

  function automatic int words_in_transit();
    int count;

    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      count += in_transit[lane].size();
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Stalled positions
  // --------------------------------------------------------------------------

  // Key of one position of one pass: op, the pass's count among passes of
  // that op from reset, and the position.
  function automatic int position_key(int op, int pass_index, int position);
    return (op * 256 + pass_index) * 1024 + position;
  endfunction

  int stalled_lanes [int];
  int stalled_cycles;

  function automatic void position_stalled(int lane, int op, int pass_index, int position);
    int key;

    key = position_key(op, pass_index, position);
    if (!stalled_lanes.exists(key)) begin
      stalled_lanes[key] = 0;
    end
    stalled_lanes[key] |= 1 << lane;
    stalled_cycles++;
  endfunction

endpackage
