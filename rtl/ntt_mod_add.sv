// ============================================================================
// ntt_mod_add.sv
// Modular addition for the butterflies
// ============================================================================

module ntt_mod_add
  import ntt_pkg::*;
(
  input  logic [PRIME_BITS-1:0] prime,
  input  logic [COEF_BITS-1:0]  a,
  input  logic [COEF_BITS-1:0]  b,
  output logic [COEF_BITS-1:0]  sum
);

  logic [COEF_BITS-1:0] total;
  logic [COEF_BITS:0]   reduced;

  assign total   = a + b;
  assign reduced = a + b - prime_value(prime);
  assign sum     = reduced[COEF_BITS] ? total : reduced[COEF_BITS-1:0];

endmodule
