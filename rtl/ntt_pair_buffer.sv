// ============================================================================
// ntt_pair_buffer.sv
// Double buffer that reorders one slot for transmission
// ============================================================================

module ntt_pair_buffer
  import ntt_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [2:0]           lane,

  input  logic                 in_valid,
  input  logic [3:0]           in_index,
  input  logic                 in_size,
  input  logic                 in_last,
  input  logic [COEF_BITS-1:0] in_low,
  input  logic [COEF_BITS-1:0] in_high,

  output logic                 out_valid,
  output logic [3:0]           out_position,
  output logic [WORD_BITS-1:0] out_word
);

  logic [WORD_BITS-1:0] word_in;

  assign word_in = {in_high, in_low};

  // --------------------------------------------------------------------------
  // Collecting half
  // --------------------------------------------------------------------------

  // A plain shift register. When word 15 of a slot arrives, word w sits in
  // collect[14 - w] and the whole slot moves to the emitting half.
  logic [WORD_BITS-1:0] collect [15];

  always_ff @(posedge clk) begin
    collect[0] <= word_in;
    for (int k = 1; k < 15; k++) begin
      collect[k] <= collect[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Emitting half
  // --------------------------------------------------------------------------

  logic                 swap;
  logic [WORD_BITS-1:0] emit [16];

  assign swap = in_valid && (in_index == 4'd15);

  always_ff @(posedge clk) begin
    if (swap) begin
      emit[15] <= word_in;
      for (int w = 0; w < 15; w++) begin
        emit[w] <= collect[14-w];
      end
    end
  end

  logic       emitting;
  logic [3:0] position;
  logic       size_q;
  logic       last_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      emitting <= 1'b0;
      position <= 4'd0;
    end else if (swap) begin
      emitting <= 1'b1;
      position <= 4'd0;
    end else if (emitting) begin
      emitting <= (position != 4'd15);
      position <= position + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      size_q <= in_size;
      last_q <= in_last;
    end
  end

  // --------------------------------------------------------------------------
  // Emission order
  // --------------------------------------------------------------------------

  // Passes that exchange rotate the slot by the lane index. In passes 1 and
  // 2 of 4,096 points each word joins point k of both transforms of the slot,
  // which lie in two different engine words.
  logic [3:0] rotated;
  logic [2:0] reversed;
  logic       joined;
  logic [3:0] low_word;
  logic [3:0] high_word;
  logic       low_from_high;
  logic       high_from_low;

  assign rotated  = last_q ? position : position + {1'b0, lane};
  assign reversed = {rotated[0], rotated[1], rotated[2]};
  assign joined   = (size_q == SIZE_4096) && !last_q;

  always_comb begin
    if (joined) begin
      low_word      = {1'b0, reversed};
      high_word     = {1'b1, reversed};
      low_from_high = rotated[3];
      high_from_low = !rotated[3];
    end else if (size_q == SIZE_4096) begin
      low_word      = {rotated[3], reversed};
      high_word     = {rotated[3], reversed};
      low_from_high = 1'b0;
      high_from_low = 1'b0;
    end else begin
      low_word      = {reversed, rotated[3]};
      high_word     = {reversed, rotated[3]};
      low_from_high = 1'b0;
      high_from_low = 1'b0;
    end
  end

  logic [WORD_BITS-1:0] low_source;
  logic [WORD_BITS-1:0] low_partner;
  logic [WORD_BITS-1:0] high_source;
  logic [WORD_BITS-1:0] high_partner;
  logic [COEF_BITS-1:0] low_next;
  logic [COEF_BITS-1:0] high_next;

  assign low_source   = emit[low_word];
  assign low_partner  = emit[{1'b0, low_word[2:0]}];
  assign high_source  = emit[high_word];
  assign high_partner = emit[{1'b1, high_word[2:0]}];

  assign low_next  = low_from_high ? low_partner[WORD_BITS-1:COEF_BITS] : low_source[COEF_BITS-1:0];
  assign high_next = high_from_low ? high_partner[COEF_BITS-1:0] : high_source[WORD_BITS-1:COEF_BITS];

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= emitting;
    end
  end

  always_ff @(posedge clk) begin
    out_position <= position;
    out_word     <= {high_next, low_next};
  end

endmodule
