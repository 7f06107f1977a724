// ============================================================================
// ntt_output_station.sv
// Output beat assembly and buffer
// ============================================================================

module ntt_output_station
  import ntt_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                clk_datapath,
  input  logic                                reset,
  input  logic                                advance,

  // Words at the transmit pins
  input  logic                                tx_output,
  input  logic                                tx_first,
  input  logic                                tx_final,
  input  logic                                tx_set,
  input  logic [4:0]                          tx_label,
  input  logic [NUM_LANES-1:0][WORD_BITS-1:0] tx_data,

  // Coefficient output
  output logic                                coef_out_valid,
  input  logic                                coef_out_ready,
  output logic [BEAT_BITS-1:0]                coef_out_data,
  output logic [TAG_BITS-1:0]                 coef_out_tag,

  // Sequencer and registers
  output logic                                output_high,
  output logic                                holds_output,
  output logic                                transform_done
);

  localparam int         DEPTH     = 8;
  localparam logic [3:0] HIGH_MARK = 4'd5;

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  logic                 beat_valid;
  logic                 beat_final;
  logic [TAG_BITS-2:0]  beat_tag;
  logic [BEAT_BITS-1:0] beat_data;

  always_ff @(posedge clk_datapath) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= tx_output;
    end
  end

  always_ff @(posedge clk_datapath) begin
    beat_final <= tx_final;
    beat_tag   <= {tx_first, tx_set, tx_label};
    beat_data  <= tx_data;
  end

  // --------------------------------------------------------------------------
  // Beat buffer
  // --------------------------------------------------------------------------

  // The beat register holds through a stall, so it is pushed on unstalled
  // edges only to enter the buffer exactly once. Tags are held without the
  // kind bit, which is 0 on every output beat. The port pop reaches only the
  // control flags of the buffer's head slots and transform_done.
  logic                 push;
  logic                 pop;
  logic [3:0]           count;
  logic [TAG_BITS-2:0]  head_tag;
  logic                 head_final;

  assign push = advance & beat_valid;
  assign pop  = coef_out_valid & coef_out_ready;

  ntt_beat_buffer #(
    .WIDTH (BEAT_BITS + TAG_BITS),
    .DEPTH (DEPTH)
  ) u_buffer (
    .clk        (clk_core),
    .reset      (reset),
    .push       (push),
    .push_data  ({beat_final, beat_tag, beat_data}),
    .pop        (pop),
    .head_valid (coef_out_valid),
    .head_data  ({head_final, head_tag, coef_out_data}),
    .count      (count)
  );

  // The head slots hold no reset, so the tag is forced to zero while no beat
  // is valid, to give the port a known value from reset on.
  assign coef_out_tag = {head_tag[6], 1'b0, head_tag[5:0]} & {TAG_BITS{coef_out_valid}};
  assign output_high  = count >= HIGH_MARK;
  assign holds_output = beat_valid | (count != '0);

  // Registered to keep the port handshake out of the count adder
  always_ff @(posedge clk_core) begin
    if (reset) begin
      transform_done <= 1'b0;
    end else begin
      transform_done <= pop & head_final;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Registers start in any state, so the checks wait for the first reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk_core) disable iff (reset !== 1'b0 || !checks_armed) push |-> count != 4'(DEPTH))
    else $error("output buffer overflow");

  assert property (@(posedge clk_core) disable iff (reset !== 1'b0 || !checks_armed)
                   coef_out_valid && !coef_out_ready |=> coef_out_valid && $stable(coef_out_data) && $stable(coef_out_tag))
    else $error("output beat changed before it was taken");

endmodule
