// ============================================================================
// ntt_sequencer.sv
// Pass sequencer, table sets and datapath stall
// ============================================================================

module ntt_sequencer
  import ntt_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       reset,
  input  logic                       scan_en,
  output logic                       clk_datapath,
  output logic                       advance,
  output logic                       cmd_stall,

  // Input station
  input  logic [2:0]                 beat_count,
  input  logic                       head_valid,
  input  logic                       head_first,
  input  logic                       head_kind,
  input  logic                       head_set,
  input  logic [4:0]                 head_label,
  input  logic                       between_items,
  input  logic                       load_running,
  output logic                       take,
  output logic                       take_last,
  output logic [1:0]                 set_valid,

  // Output station
  input  logic                       output_high,

  // Control registers
  input  logic [1:0][PRIME_BITS-1:0] desc_prime,
  input  logic [1:0]                 desc_inverse,
  input  logic [1:0]                 desc_size,
  output logic [1:0]                 set_in_use,
  output logic [1:0]                 in_flight,

  // Lane command
  output logic [2:0]                 cmd_op,
  output logic [POS_BITS-1:0]        cmd_pos,
  output logic [PRIME_BITS-1:0]      cmd_prime,
  output logic                       cmd_inverse,
  output logic                       cmd_size,
  output logic                       cmd_set,
  output logic [4:0]                 cmd_label,
  output logic                       cmd_tw_write,
  output logic [POS_BITS-1:0]        cmd_tw_addr,
  output logic                       cmd_tw_set,
  output logic                       table_write_pending
);

  localparam int         DRAIN_BITS  = $clog2(PASS_GAP);
  localparam logic [7:0] LAST_4096   = 8'(PASS_LENGTH_4096 - 1);
  localparam logic [7:0] LAST_1024   = 8'(PASS_LENGTH_1024 - 1);
  localparam logic [8:0] LOAD_4096   = 9'(LOAD_LENGTH_4096 - 2);
  localparam logic [8:0] LOAD_1024   = 9'(LOAD_LENGTH_1024 - 2);
  localparam logic [2:0] BEATS_AHEAD = 3'd3;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Issuing pass
  logic                        active;

  // Table sets
  logic [1:0][PRIME_BITS-1:0]  bound_prime;
  logic [1:0]                  bound_inverse;
  logic [1:0]                  bound_size;

  // Transforms in flight
  logic [1:0]                  slot_valid;
  logic [1:0]                  slot_stage;
  logic [1:0]                  slot_set;
  logic [1:0][4:0]             slot_label;
  logic                        older;

  // Banks
  logic [DRAIN_BITS-1:0]       drain_a;
  logic [DRAIN_BITS-1:0]       drain_b;

  // Stall
  logic                        stall_pre;
  logic                        stall_q1;
  logic                        stall_q2;

  // --------------------------------------------------------------------------
  // Issuing pass
  // --------------------------------------------------------------------------

  logic [7:0] pass_last;
  logic [7:0] remaining;
  logic       final_next;
  logic       pass1_running;

  assign pass_last     = cmd_size ? LAST_1024 : LAST_4096;
  assign remaining     = pass_last - cmd_pos[7:0];
  assign final_next    = active & (remaining == 8'd1);
  assign pass1_running = active & (cmd_op == OP_PASS1);

  // --------------------------------------------------------------------------
  // Banks and transforms in flight
  // --------------------------------------------------------------------------

  logic [1:0] slot_size;
  logic [1:0] slot_ready;
  logic       bank_a_owned;
  logic       bank_b_owned;
  logic       drained_a;
  logic       drained_b;

  // Pass 1 takes bank A, and bank B too at 1,024 points. Pass 2 of a
  // 4,096-point transform gives A up for B.
  assign slot_size[0]  = bound_size[slot_set[0]];
  assign slot_size[1]  = bound_size[slot_set[1]];
  assign bank_a_owned  = |(slot_valid & ~slot_stage);
  assign bank_b_owned  = |(slot_valid & (slot_stage | slot_size));
  assign drained_a     = drain_a == '0;
  assign drained_b     = drain_b == '0;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_size[slot]) begin
        slot_ready[slot] = slot_valid[slot] & drained_a & drained_b;
      end else if (slot_stage[slot]) begin
        slot_ready[slot] = slot_valid[slot] & drained_b;
      end else begin
        slot_ready[slot] = slot_valid[slot] & drained_a & !bank_b_owned;
      end
    end
  end

  assign in_flight = {&slot_valid, ^slot_valid};

  assign set_in_use[0] = (slot_valid[0] & !slot_set[0])
                       | (slot_valid[1] & !slot_set[1])
                       | (active & (cmd_op == OP_PASS3) & !cmd_set);
  assign set_in_use[1] = (slot_valid[0] & slot_set[0])
                       | (slot_valid[1] & slot_set[1])
                       | (active & (cmd_op == OP_PASS3) & cmd_set);

  // --------------------------------------------------------------------------
  // Pass choice
  // --------------------------------------------------------------------------

  logic       head_size;
  logic       new_ready;
  logic       load_begin;
  logic       load_continue;
  logic [8:0] load_before_last;
  logic       start_older;
  logic       start_younger;
  logic       start_slot;
  logic       start_new;
  logic       twiddle;
  logic       chosen;
  logic       chosen_last;
  logic       context_set;
  logic       free_slot;

  assign head_size = bound_size[head_set];

  // Pass 1 starts only with three beats held, the one in the input port
  // register included, so the stall raised once it runs arrives before the
  // buffer can run dry.
  assign new_ready = between_items & head_valid & head_first & !head_kind
                   & set_valid[head_set]
                   & (beat_count >= BEATS_AHEAD)
                   & !(&slot_valid)
                   & !bank_a_owned
                   & (!head_size | !bank_b_owned);

  assign load_begin       = between_items & head_valid & head_first & head_kind & !set_in_use[head_set];
  assign load_continue    = load_running & head_valid;
  assign load_before_last = bound_size[cmd_tw_set] ? LOAD_1024 : LOAD_4096;

  // Older transform first, then the younger, then a new pass 1. Twiddle
  // writes go beside passes 2 and 3 on their own channel. A load and a
  // pass 1 never meet, because both take the head of the input buffer.
  assign start_older   = !active & slot_ready[older];
  assign start_younger = !active & !slot_ready[older] & slot_ready[!older];
  assign start_slot    = start_older | start_younger;
  assign start_new     = !active & !start_slot & new_ready;
  assign twiddle       = load_begin | load_continue;

  assign chosen      = start_older ? older : !older;
  assign chosen_last = slot_size[chosen] | slot_stage[chosen];
  assign context_set = start_slot ? slot_set[chosen] : head_set;
  assign free_slot   = slot_valid[0];

  // Beats move on unstalled edges only
  assign take      = advance & (pass1_running | start_new | twiddle);
  assign take_last = (pass1_running & final_next)
                   | (load_continue & (cmd_tw_addr == load_before_last));

  // --------------------------------------------------------------------------
  // Command
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_datapath) begin
    if (reset) begin
      active <= 1'b0;
      cmd_op <= OP_NONE;
    end else if (active) begin
      cmd_pos <= cmd_pos + 9'd1;
      active  <= !final_next;
    end else if (start_slot || start_new) begin
      active      <= 1'b1;
      cmd_op      <= start_new ? OP_PASS1 : (chosen_last ? OP_PASS3 : OP_PASS2);
      cmd_pos     <= '0;
      cmd_prime   <= bound_prime[context_set];
      cmd_inverse <= bound_inverse[context_set];
      cmd_size    <= bound_size[context_set];
      cmd_set     <= context_set;
      cmd_label   <= start_new ? head_label : slot_label[chosen];
    end else begin
      cmd_op <= OP_NONE;
    end
  end

  // --------------------------------------------------------------------------
  // Transforms in flight
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_datapath) begin
    if (reset) begin
      slot_valid <= '0;
      older      <= 1'b0;
    end else if (start_slot && chosen_last) begin
      slot_valid[chosen] <= 1'b0;
      older              <= !chosen;
    end else if (start_slot) begin
      slot_stage[chosen] <= 1'b1;
    end else if (start_new) begin
      slot_valid[free_slot] <= 1'b1;
      slot_stage[free_slot] <= 1'b0;
      slot_set[free_slot]   <= head_set;
      slot_label[free_slot] <= head_label;
      if (!slot_valid[!free_slot]) begin
        older <= free_slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table sets
  // --------------------------------------------------------------------------

  // Between its writes, cmd_tw_set and cmd_tw_addr hold the set of the load in
  // progress and the address of its latest beat.
  always_ff @(posedge clk_datapath) begin
    if (reset) begin
      set_valid    <= '0;
      cmd_tw_write <= 1'b0;
    end else if (load_begin) begin
      bound_prime[head_set]   <= desc_prime[head_set];
      bound_inverse[head_set] <= desc_inverse[head_set];
      bound_size[head_set]    <= desc_size[head_set];
      set_valid[head_set]     <= 1'b0;
      cmd_tw_write            <= 1'b1;
      cmd_tw_addr             <= '0;
      cmd_tw_set              <= head_set;
    end else if (load_continue) begin
      cmd_tw_write <= 1'b1;
      cmd_tw_addr  <= cmd_tw_addr + 9'd1;
      if (cmd_tw_addr == load_before_last) begin
        set_valid[cmd_tw_set] <= 1'b1;
      end
    end else begin
      cmd_tw_write <= 1'b0;
    end
  end

  // The lanes hold a twiddle write in their command station for one more
  // datapath edge before it reaches the bank.
  logic table_write_station;

  always_ff @(posedge clk_datapath) begin
    if (reset) begin
      table_write_station <= 1'b0;
    end else begin
      table_write_station <= cmd_tw_write;
    end
  end

  assign table_write_pending = cmd_tw_write | table_write_station;

  // --------------------------------------------------------------------------
  // Bank drain
  // --------------------------------------------------------------------------

  // A drain count starts with the last position of the pass that writes the
  // bank, so a reader's position 0 follows it by exactly PASS_GAP commands.
  always_ff @(posedge clk_datapath) begin
    if (reset) begin
      drain_a <= '0;
      drain_b <= '0;
    end else begin
      if (final_next && cmd_op == OP_PASS1) begin
        drain_a <= DRAIN_BITS'(PASS_GAP - 1);
      end else if (!drained_a) begin
        drain_a <= drain_a - 1'b1;
      end

      if (final_next && ((cmd_op == OP_PASS1 && cmd_size) || cmd_op == OP_PASS2)) begin
        drain_b <= DRAIN_BITS'(PASS_GAP - 1);
      end else if (!drained_b) begin
        drain_b <= drain_b - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stall
  // --------------------------------------------------------------------------

  logic [2:0] beats_needed;
  logic       input_short;

  // Near the end of pass 1 only the beats left in the item are needed
  assign beats_needed = (remaining < 8'(BEATS_AHEAD)) ? remaining[2:0] : BEATS_AHEAD;
  assign input_short  = pass1_running & (beat_count < beats_needed);
  assign stall_pre    = input_short | output_high;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      stall_q1 <= 1'b0;
      stall_q2 <= 1'b0;
    end else begin
      stall_q1 <= stall_pre;
      stall_q2 <= stall_q1;
    end
  end

  // The lanes register cmd_stall once more, so the top gates on the second
  // copy and both sides hold the same edge.
  assign cmd_stall = stall_q1;
  assign advance   = !stall_q2;

  ntt_clock_gate u_datapath_gate (
    .clk         (clk_core),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_datapath)
  );

endmodule
