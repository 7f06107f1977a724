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
  // The reduced sum stays below 2^57, and one more bit holds the sign of the
  // trial subtraction.
  localparam int WIDE_BITS = 2 * COEF_BITS + 2;

  // Indices 6 and 7 select prime 0.
  function automatic logic [NUM_PRIMES-1:0] prime_select(input logic [PRIME_BITS-1:0] index);
    prime_select = '0;
    if (index < PRIME_BITS'(NUM_PRIMES)) begin
      prime_select[index] = 1'b1;
    end else begin
      prime_select[0] = 1'b1;
    end
  endfunction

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
  logic [NUM_PRIMES-1:0] select_2;

  always_ff @(posedge clk) begin
    low_low_2   <= a_1[HALF_BITS-1:0] * b_1[HALF_BITS-1:0];
    low_high_2  <= a_1[HALF_BITS-1:0] * b_1[COEF_BITS-1:HALF_BITS];
    high_low_2  <= a_1[COEF_BITS-1:HALF_BITS] * b_1[HALF_BITS-1:0];
    high_high_2 <= a_1[COEF_BITS-1:HALF_BITS] * b_1[COEF_BITS-1:HALF_BITS];
    select_2    <= prime_select(prime_1);
  end

  // --------------------------------------------------------------------------
  // Stage 3: high half of T and quotient m = T (c 2^b - 1) mod R
  // --------------------------------------------------------------------------

  logic [2*COEF_BITS-1:0] full_2;
  logic [COEF_BITS-1:0]   middle_low_2;
  logic [COEF_BITS-1:0]   shifted_2;
  logic [COEF_BITS-1:0]   quotient_2;

  assign full_2       = {high_high_2, low_low_2} + ((56'(low_high_2) + 56'(high_low_2)) << HALF_BITS);
  assign middle_low_2 = {low_high_2[HALF_BITS-1:0], 14'd0} + {high_low_2[HALF_BITS-1:0], 14'd0};

  // c 2^b T mod R is one shift of the low quarter product alone, since every b
  // is 15 or more and the middle quarters vanish from it. For c = 2^k + 1,
  // b + k = 27, so T[0] is added at bit 27. Prime 5 has c = 2^12 - 1 and a
  // term of -(T << 16), written as an inverse plus one.
  assign shifted_2 = ({COEF_BITS{select_2[0]}} & ((low_low_2 << 15) ^ {low_low_2[0], 27'd0}))
                   | ({COEF_BITS{select_2[1]}} & ((low_low_2 << 17) ^ {low_low_2[0], 27'd0}))
                   | ({COEF_BITS{select_2[2]}} & ((low_low_2 << 21) ^ {low_low_2[0], 27'd0}))
                   | ({COEF_BITS{select_2[3]}} & ((low_low_2 << 22) ^ {low_low_2[0], 27'd0}))
                   | ({COEF_BITS{select_2[4]}} & ((low_low_2 << 25) ^ {low_low_2[0], 27'd0}))
                   | ({COEF_BITS{select_2[5]}} & ~(low_low_2 << 16));

  assign quotient_2 = shifted_2 + COEF_BITS'(select_2[5]) - low_low_2 - middle_low_2;

  logic [COEF_BITS-1:0]  quotient_3;
  logic [COEF_BITS-1:0]  high_3;
  logic [NUM_PRIMES-1:0] select_3;

  always_ff @(posedge clk) begin
    quotient_3 <= quotient_2;
    high_3     <= full_2[2*COEF_BITS-1:COEF_BITS];
    select_3   <= select_2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: (T + m q) / R and final subtraction
  // --------------------------------------------------------------------------

  // The low half of T + m q is zero by construction. Its carry into the high
  // half is set exactly when T mod R is not zero, which holds exactly when m is
  // not zero, so T mod R is not carried past stage 3.
  logic [WIDE_BITS-1:0] quotient_wide_3;
  logic                 nonzero_3;
  logic [WIDE_BITS-1:0] middle_3;
  logic [WIDE_BITS-1:0] top_3;
  logic [WIDE_BITS-1:0] limit_3;
  logic [WIDE_BITS-1:0] sum_3;
  logic [WIDE_BITS-1:0] less_3;

  assign quotient_wide_3 = WIDE_BITS'(quotient_3);
  assign nonzero_3       = |quotient_3;

  assign middle_3 = ({WIDE_BITS{select_3[0]}} & (quotient_wide_3 << 15))
                  | ({WIDE_BITS{select_3[1]}} & (quotient_wide_3 << 17))
                  | ({WIDE_BITS{select_3[2]}} & (quotient_wide_3 << 21))
                  | ({WIDE_BITS{select_3[3]}} & (quotient_wide_3 << 22))
                  | ({WIDE_BITS{select_3[4]}} & (quotient_wide_3 << 25))
                  | ({WIDE_BITS{select_3[5]}} & ~(quotient_wide_3 << 16));

  assign top_3 = select_3[5] ? (quotient_wide_3 << 28) : (quotient_wide_3 << 27);

  assign limit_3 = ({WIDE_BITS{select_3[0]}} & (WIDE_BITS'(prime_value(3'd0)) << 28))
                 | ({WIDE_BITS{select_3[1]}} & (WIDE_BITS'(prime_value(3'd1)) << 28))
                 | ({WIDE_BITS{select_3[2]}} & (WIDE_BITS'(prime_value(3'd2)) << 28))
                 | ({WIDE_BITS{select_3[3]}} & (WIDE_BITS'(prime_value(3'd3)) << 28))
                 | ({WIDE_BITS{select_3[4]}} & (WIDE_BITS'(prime_value(3'd4)) << 28))
                 | ({WIDE_BITS{select_3[5]}} & (WIDE_BITS'(prime_value(3'd5)) << 28));

  // Both sums are formed side by side, so the final subtraction costs only the
  // select behind them.
  assign sum_3 = quotient_wide_3 + middle_3 + top_3 + WIDE_BITS'(select_3[5])
               + {2'b00, high_3, 28'd0} + (WIDE_BITS'(nonzero_3) << 28);

  assign less_3 = quotient_wide_3 + middle_3 + top_3 + WIDE_BITS'(select_3[5])
                + {2'b00, high_3, 28'd0} + (WIDE_BITS'(nonzero_3) << 28) - limit_3;

  always_ff @(posedge clk) begin
    product <= less_3[WIDE_BITS-1] ? sum_3[2*COEF_BITS-1:COEF_BITS] : less_3[2*COEF_BITS-1:COEF_BITS];
  end

endmodule
