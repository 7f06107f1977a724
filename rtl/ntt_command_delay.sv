// ============================================================================
// ntt_command_delay.sv
// Command of the words at the lane transmit pins
// ============================================================================

module ntt_command_delay
  import ntt_pkg::*;
(
  input  logic                clk_datapath,
  input  logic                reset,

  // Command at the lane pins
  input  logic [2:0]          cmd_op,
  input  logic [POS_BITS-1:0] cmd_pos,
  input  logic                cmd_size,
  input  logic                cmd_set,
  input  logic [4:0]          cmd_label,

  // Words at the transmit pins
  output logic                tx_exchange,
  output logic                tx_output,
  output logic [2:0]          tx_slot_position,
  output logic                tx_first,
  output logic                tx_final,
  output logic                tx_set,
  output logic [4:0]          tx_label,

  // Records or words still due
  output logic                pass_pending
);

  // Positions of a pass follow each other without a gap, so each pass is
  // kept as one record that falls due LANE_TX_LATENCY commands after its
  // position 0. Passes are at least PASS_LENGTH_1024 long, so no more than
  // two records wait at once.
  localparam int TIME_BITS = $clog2(LANE_TX_LATENCY);

  typedef struct packed {
    logic [TIME_BITS-1:0] due;
    logic                 last_pass;
    logic                 size;
    logic                 set;
    logic [4:0]           label;
  } record_t;

  logic [TIME_BITS-1:0] now;
  record_t              record_head;
  record_t              record_tail;
  logic                 head_valid;
  logic                 tail_valid;
  record_t              record_new;
  logic                 push;
  logic                 pop;

  // Transmit side
  logic                 tx_active;
  logic                 tx_last_pass;
  logic                 tx_size;
  logic [7:0]           tx_position;

  // --------------------------------------------------------------------------
  // Pass records
  // --------------------------------------------------------------------------

  assign push = (cmd_op == OP_PASS1 || cmd_op == OP_PASS2 || cmd_op == OP_PASS3)
              && cmd_pos == '0;
  assign pop  = head_valid && record_head.due == now;

  assign record_new.due       = now + TIME_BITS'(LANE_TX_LATENCY - 1);
  assign record_new.last_pass = cmd_op == OP_PASS3;
  assign record_new.size      = cmd_size;
  assign record_new.set       = cmd_set;
  assign record_new.label     = cmd_label;

  always_ff @(posedge clk_datapath) begin
    if (reset) begin
      now        <= '0;
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      now <= now + 1'b1;

      if (pop) begin
        record_head <= record_tail;
        head_valid  <= tail_valid;
        tail_valid  <= 1'b0;
      end

      if (push && (!head_valid || (pop && !tail_valid))) begin
        record_head <= record_new;
        head_valid  <= 1'b1;
      end else if (push) begin
        record_tail <= record_new;
        tail_valid  <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Transmit position
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_datapath) begin
    if (reset) begin
      tx_active <= 1'b0;
    end else if (pop) begin
      tx_active    <= 1'b1;
      tx_position  <= '0;
      tx_last_pass <= record_head.last_pass;
      tx_size      <= record_head.size;
      tx_set       <= record_head.set;
      tx_label     <= record_head.label;
    end else if (tx_active) begin
      tx_position <= tx_position + 8'd1;
      tx_active   <= !tx_final;
    end
  end

  assign pass_pending     = head_valid | tail_valid | tx_active;
  assign tx_exchange      = tx_active & !tx_last_pass;
  assign tx_output        = tx_active & tx_last_pass;
  assign tx_slot_position = tx_position[2:0];
  assign tx_first         = tx_position == 8'd0;
  assign tx_final         = tx_position == (tx_size ? 8'(PASS_LENGTH_1024 - 1) : 8'(PASS_LENGTH_4096 - 1));

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Registers start in any state, so the checks wait for the first reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_datapath) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk_datapath) disable iff (reset !== 1'b0 || !checks_armed) push |-> !tail_valid || pop)
    else $error("pass records overflow");

endmodule
