// ============================================================================
// ntt_engine.sv
// Five-stage R2MDC engine for 16- and 32-point transforms
// ============================================================================

module ntt_engine
  import ntt_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  in_valid,
  input  logic [3:0]            in_index,
  input  logic [PRIME_BITS-1:0] in_prime,
  input  logic                  in_inverse,
  input  logic                  in_size,
  input  logic                  in_last,
  input  logic [COEF_BITS-1:0]  in_upper,
  input  logic [COEF_BITS-1:0]  in_lower,

  output logic                  out_valid,
  output logic [3:0]            out_index,
  output logic [PRIME_BITS-1:0] out_prime,
  output logic                  out_inverse,
  output logic                  out_size,
  output logic                  out_last,
  output logic [COEF_BITS-1:0]  out_upper,
  output logic [COEF_BITS-1:0]  out_lower
);

  logic                  valid   [5];
  logic [3:0]            index   [5];
  logic [PRIME_BITS-1:0] prime   [5];
  logic                  inverse [5];
  logic                  size    [5];
  logic                  last    [5];
  logic [COEF_BITS-1:0]  upper   [5];
  logic [COEF_BITS-1:0]  lower   [5];

  assign valid[0]   = in_valid;
  assign index[0]   = in_index;
  assign prime[0]   = in_prime;
  assign inverse[0] = in_inverse;
  assign size[0]    = in_size;
  assign last[0]    = in_last;
  assign upper[0]   = in_upper;
  assign lower[0]   = in_lower;

  // --------------------------------------------------------------------------
  // Stages 1 to 4
  // --------------------------------------------------------------------------

  for (genvar s = 1; s <= 4; s++) begin : g_stage
    ntt_butterfly_stage #(.STAGE(s)) u_stage (
      .clk         (clk),
      .reset       (reset),
      .in_valid    (valid[s-1]),
      .in_index    (index[s-1]),
      .in_prime    (prime[s-1]),
      .in_inverse  (inverse[s-1]),
      .in_size     (size[s-1]),
      .in_last     (last[s-1]),
      .in_upper    (upper[s-1]),
      .in_lower    (lower[s-1]),
      .out_valid   (valid[s]),
      .out_index   (index[s]),
      .out_prime   (prime[s]),
      .out_inverse (inverse[s]),
      .out_size    (size[s]),
      .out_last    (last[s]),
      .out_upper   (upper[s]),
      .out_lower   (lower[s])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 5
  // --------------------------------------------------------------------------

  // The results leave unregistered, into the input registers of the weight
  // multipliers. At output index n the paths carry these points, with rev3
  // and rev4 reversing the bits of a 3- and a 4-bit number:
  //
  //   points   upper               lower
  //   32       X[rev4(n)]          X[rev4(n) + 16]
  //   16       Xh[rev3(n mod 8)]   Xh[rev3(n mod 8) + 8], h = n div 8

  ntt_mod_add u_add (
    .prime (prime[4]),
    .a     (upper[4]),
    .b     (lower[4]),
    .sum   (out_upper)
  );

  ntt_mod_sub u_sub (
    .prime      (prime[4]),
    .a          (upper[4]),
    .b          (lower[4]),
    .difference (out_lower)
  );

  assign out_valid   = valid[4];
  assign out_index   = index[4];
  assign out_prime   = prime[4];
  assign out_inverse = inverse[4];
  assign out_size    = size[4];
  assign out_last    = last[4];

endmodule
