// ============================================================================
// ntt_twiddle_stage.sv
// Operand select and twiddle multipliers ahead of the engine
// ============================================================================

module ntt_twiddle_stage
  import ntt_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic [2:0]            op,
  input  logic [POS_BITS-1:0]   pos,
  input  logic [PRIME_BITS-1:0] prime,
  input  logic                  inverse,
  input  logic                  size,
  input  logic                  set,
  input  logic [WORD_BITS-1:0]  feed,

  input  logic [WORD_BITS-1:0]  bank_a,
  input  logic [WORD_BITS-1:0]  bank_b,
  input  logic [WORD_BITS-1:0]  table_word [4],

  output logic                  out_valid,
  output logic [3:0]            out_index,
  output logic [PRIME_BITS-1:0] out_prime,
  output logic                  out_inverse,
  output logic                  out_size,
  output logic                  out_last,
  output logic [COEF_BITS-1:0]  out_upper,
  output logic [COEF_BITS-1:0]  out_lower
);

  typedef enum logic [1:0] {
    SOURCE_FEED,
    SOURCE_A,
    SOURCE_B,
    SOURCE_SPLIT
  } source_t;

  localparam int CONTEXT_BITS = 4 + PRIME_BITS + 3;

  // --------------------------------------------------------------------------
  // Read cycle
  // --------------------------------------------------------------------------

  logic                  valid_2;
  source_t               source_2;
  logic                  half_2;
  logic                  use_table_2;
  logic [1:0]            table_2;
  logic                  weighted_2;
  logic [3:0]            index_2;
  logic [PRIME_BITS-1:0] prime_2;
  logic                  inverse_2;
  logic                  size_2;
  logic                  last_2;
  logic [WORD_BITS-1:0]  feed_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= (op == OP_PASS1) || (op == OP_PASS2) || (op == OP_PASS3);
    end
  end

  always_ff @(posedge clk) begin
    case (op)
      OP_PASS2: source_2 <= SOURCE_A;
      OP_PASS3: source_2 <= (size == SIZE_4096) ? SOURCE_B : SOURCE_SPLIT;
      default:  source_2 <= SOURCE_FEED;
    endcase
    half_2      <= pos[5];
    use_table_2 <= (op == OP_PASS2) || (op == OP_PASS3);
    table_2     <= {set, (op == OP_PASS3) && (size == SIZE_4096)};
    weighted_2  <= (op == OP_PASS1) && !inverse;
    index_2     <= pos[3:0];
    prime_2     <= prime;
    inverse_2   <= inverse;
    size_2      <= size;
    last_2      <= (op == OP_PASS3);
    feed_2      <= feed;
  end

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  logic [COEF_BITS-1:0] data_low;
  logic [COEF_BITS-1:0] data_high;

  // In the last pass of 1,024 points, bank A holds x[i] and bank B x[i + 16].
  always_comb begin
    case (source_2)
      SOURCE_A: begin
        data_low  = bank_a[COEF_BITS-1:0];
        data_high = bank_a[WORD_BITS-1:COEF_BITS];
      end
      SOURCE_B: begin
        data_low  = bank_b[COEF_BITS-1:0];
        data_high = bank_b[WORD_BITS-1:COEF_BITS];
      end
      SOURCE_SPLIT: begin
        data_low  = half_2 ? bank_a[WORD_BITS-1:COEF_BITS] : bank_a[COEF_BITS-1:0];
        data_high = half_2 ? bank_b[WORD_BITS-1:COEF_BITS] : bank_b[COEF_BITS-1:0];
      end
      default: begin
        data_low  = feed_2[COEF_BITS-1:0];
        data_high = feed_2[WORD_BITS-1:COEF_BITS];
      end
    endcase
  end

  // A 16-point weight psi^(256 i) is the 32-point weight at 2 i, so the
  // 32-point table serves both sizes.
  logic [3:0]           weight_index;
  logic [COEF_BITS-1:0] weight_low;
  logic [COEF_BITS-1:0] weight_high;

  assign weight_index = (size_2 == SIZE_4096) ? {index_2[2:0], 1'b0} : index_2;

  always_comb begin
    if (weighted_2) begin
      weight_low  = ntt_roots_pkg::pre_weight_32(prime_2, {1'b0, weight_index});
      weight_high = ntt_roots_pkg::pre_weight_32(prime_2, {1'b1, weight_index});
    end else begin
      weight_low  = ntt_roots_pkg::mont_one(prime_2);
      weight_high = ntt_roots_pkg::mont_one(prime_2);
    end
  end

  logic [WORD_BITS-1:0] table_read;
  logic [COEF_BITS-1:0] factor_low;
  logic [COEF_BITS-1:0] factor_high;

  assign table_read  = table_word[table_2];
  assign factor_low  = use_table_2 ? table_read[COEF_BITS-1:0] : weight_low;
  assign factor_high = use_table_2 ? table_read[WORD_BITS-1:COEF_BITS] : weight_high;

  // --------------------------------------------------------------------------
  // Multipliers
  // --------------------------------------------------------------------------

  ntt_mont_mul u_low_mul (
    .clk     (clk),
    .prime   (prime_2),
    .a       (data_low),
    .b       (factor_low),
    .product (out_upper)
  );

  ntt_mont_mul u_high_mul (
    .clk     (clk),
    .prime   (prime_2),
    .a       (data_high),
    .b       (factor_high),
    .product (out_lower)
  );

  ntt_valid_delay #(.DEPTH(MONT_LATENCY)) u_valid_delay (
    .clk   (clk),
    .reset (reset),
    .in    (valid_2),
    .out   (out_valid)
  );

  ntt_delay #(.WIDTH(CONTEXT_BITS), .DEPTH(MONT_LATENCY)) u_context_delay (
    .clk (clk),
    .in  ({index_2, prime_2, inverse_2, size_2, last_2}),
    .out ({out_index, out_prime, out_inverse, out_size, out_last})
  );

endmodule
