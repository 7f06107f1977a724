// ============================================================================
// ntt_mont_mul.sv
// Montgomery multiplier for the sparse primes
// ============================================================================

module ntt_mont_mul
  import ntt_pkg::*;
(
  input  logic                  clk,
  input  logic [PRIME_BITS-1:0] prime,
  input  logic [COEF_BITS-1:0]  a,
  input  logic [COEF_BITS-1:0]  b,
  output logic [COEF_BITS-1:0]  product
);

  localparam int HALF_BITS = COEF_BITS / 2;
  localparam int WIDE_BITS = 2 * COEF_BITS + 2;

  // --------------------------------------------------------------------------
  // Stage 1: operands
  // --------------------------------------------------------------------------

  logic [COEF_BITS-1:0]  a_1;
  logic [COEF_BITS-1:0]  b_1;
  logic [PRIME_BITS-1:0] prime_1;

  always_ff @(posedge clk) begin
    a_1     <= a;
    b_1     <= b;
    prime_1 <= prime;
  end

  // --------------------------------------------------------------------------
  // Stage 2: quarter products
  // --------------------------------------------------------------------------

  logic [COEF_BITS-1:0]  low_low_2;
  logic [COEF_BITS-1:0]  low_high_2;
  logic [COEF_BITS-1:0]  high_low_2;
  logic [COEF_BITS-1:0]  high_high_2;
  logic [PRIME_BITS-1:0] prime_2;

  always_ff @(posedge clk) begin
    low_low_2   <= a_1[HALF_BITS-1:0] * b_1[HALF_BITS-1:0];
    low_high_2  <= a_1[HALF_BITS-1:0] * b_1[COEF_BITS-1:HALF_BITS];
    high_low_2  <= a_1[COEF_BITS-1:HALF_BITS] * b_1[HALF_BITS-1:0];
    high_high_2 <= a_1[COEF_BITS-1:HALF_BITS] * b_1[COEF_BITS-1:HALF_BITS];
    prime_2     <= prime_1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: high half of T and quotient m = T (c 2^b - 1) mod R
  // --------------------------------------------------------------------------

  logic [2*COEF_BITS-1:0] full_2;
  logic [COEF_BITS-1:0]   low_2;
  logic [COEF_BITS-1:0]   shifted_2;
  logic                   offset_2;
  logic [COEF_BITS-1:0]   quotient_2;

  assign full_2 = {high_high_2, low_low_2} + ((56'(low_high_2) + 56'(high_low_2)) << HALF_BITS);
  assign low_2  = low_low_2 + ({low_high_2[HALF_BITS-1:0], 14'd0} + {high_low_2[HALF_BITS-1:0], 14'd0});

  // The term c 2^b T mod R reduces to one shift, with T[0] added at bit 27
  // because every c of the form 2^k + 1 has b + k = 27. Prime 5 has
  // c = 2^12 - 1, so its term is -(T << 16), written as an inverse plus one.
  always_comb begin
    offset_2 = 1'b0;
    case (prime_2)
      3'd1:    shifted_2 = (low_2 << 17) ^ {low_2[0], 27'd0};
      3'd2:    shifted_2 = (low_2 << 21) ^ {low_2[0], 27'd0};
      3'd3:    shifted_2 = (low_2 << 22) ^ {low_2[0], 27'd0};
      3'd4:    shifted_2 = (low_2 << 25) ^ {low_2[0], 27'd0};
      3'd5: begin
        shifted_2 = ~(low_2 << 16);
        offset_2  = 1'b1;
      end
      default: shifted_2 = (low_2 << 15) ^ {low_2[0], 27'd0};
    endcase
  end

  assign quotient_2 = shifted_2 - low_2 + COEF_BITS'(offset_2);

  logic [COEF_BITS-1:0]  quotient_3;
  logic [COEF_BITS-1:0]  high_3;
  logic [PRIME_BITS-1:0] prime_3;

  always_ff @(posedge clk) begin
    quotient_3 <= quotient_2;
    high_3     <= full_2[2*COEF_BITS-1:COEF_BITS];
    prime_3    <= prime_2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: (T + m q) / R and final subtraction
  // --------------------------------------------------------------------------

  // The low half of T + m q is zero by construction. Its carry into the high
  // half is set exactly when T mod R is not zero, which holds exactly when m is
  // not zero, so T mod R is not carried past stage 3.
  logic                 nonzero_3;
  logic [WIDE_BITS-1:0] middle_3;
  logic [WIDE_BITS-1:0] top_3;
  logic [WIDE_BITS-1:0] limit_3;
  logic [WIDE_BITS-1:0] sum_3;
  logic [WIDE_BITS-1:0] less_3;

  assign nonzero_3 = |quotient_3;
  assign top_3     = (prime_3 == 3'd5) ? (WIDE_BITS'(quotient_3) << 28) : (WIDE_BITS'(quotient_3) << 27);
  assign limit_3   = WIDE_BITS'(prime_value(prime_3)) << 28;

  always_comb begin
    case (prime_3)
      3'd1:    middle_3 = WIDE_BITS'(quotient_3) << 17;
      3'd2:    middle_3 = WIDE_BITS'(quotient_3) << 21;
      3'd3:    middle_3 = WIDE_BITS'(quotient_3) << 22;
      3'd4:    middle_3 = WIDE_BITS'(quotient_3) << 25;
      3'd5:    middle_3 = -(WIDE_BITS'(quotient_3) << 16);
      default: middle_3 = WIDE_BITS'(quotient_3) << 15;
    endcase
  end

  assign sum_3  = WIDE_BITS'(quotient_3) + middle_3 + top_3 + {2'b00, high_3, 28'd0} + (WIDE_BITS'(nonzero_3) << 28);
  assign less_3 = WIDE_BITS'(quotient_3) + middle_3 + top_3 + {2'b00, high_3, 28'd0} + (WIDE_BITS'(nonzero_3) << 28) - limit_3;

  always_ff @(posedge clk) begin
    product <= less_3[WIDE_BITS-1] ? sum_3[2*COEF_BITS-1:COEF_BITS] : less_3[2*COEF_BITS-1:COEF_BITS];
  end

endmodule
