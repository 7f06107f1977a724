// ============================================================================
// ntt_mod_sub.sv
// Modular subtraction for the butterflies
// ============================================================================

module ntt_mod_sub
  import ntt_pkg::*;
(
  input  logic [PRIME_BITS-1:0] prime,
  input  logic [COEF_BITS-1:0]  a,
  input  logic [COEF_BITS-1:0]  b,
  output logic [COEF_BITS-1:0]  difference
);

  logic [COEF_BITS:0]   raw;
  logic [COEF_BITS-1:0] wrapped;

  assign raw        = a - b;
  assign wrapped    = a - b + prime_value(prime);
  assign difference = raw[COEF_BITS] ? wrapped : raw[COEF_BITS-1:0];

endmodule
