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
  output logic                                transform_done
);

  localparam int         DEPTH     = 8;
  localparam logic [3:0] HIGH_MARK = 4'd5;

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  logic                 beat_valid;
  logic                 beat_final;
  logic [TAG_BITS-1:0]  beat_tag;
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
    beat_tag   <= {tx_first, 1'b0, tx_set, tx_label};
    beat_data  <= tx_data;
  end

  // --------------------------------------------------------------------------
  // Beat buffer
  // --------------------------------------------------------------------------

  // The beat register holds through a stall, so it is pushed on unstalled
  // edges only to enter the buffer exactly once.
  logic [DEPTH-1:0][BEAT_BITS-1:0] entry_data;
  logic [DEPTH-1:0][TAG_BITS-1:0]  entry_tag;
  logic [DEPTH-1:0]                entry_final;
  logic [2:0]                      write_pointer;
  logic [2:0]                      read_pointer;
  logic [3:0]                      count;
  logic                            push;
  logic                            pop;

  assign push = advance & beat_valid;
  assign pop  = coef_out_valid & coef_out_ready;

  always_ff @(posedge clk_core) begin
    if (push) begin
      entry_data[write_pointer]  <= beat_data;
      entry_tag[write_pointer]   <= beat_tag;
      entry_final[write_pointer] <= beat_final;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer  <= read_pointer + 3'(pop);
      count         <= count + 4'(push) - 4'(pop);
    end
  end

  assign coef_out_valid = count != 4'd0;
  assign coef_out_data  = entry_data[read_pointer];
  assign coef_out_tag   = entry_tag[read_pointer];
  assign output_high    = count >= HIGH_MARK;
  assign transform_done = pop & entry_final[read_pointer];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk_core) disable iff (reset !== 1'b0) push |-> count != 4'(DEPTH))
    else $error("output buffer overflow");

endmodule
