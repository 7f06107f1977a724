// ============================================================================
// ntt_weight_stage.sv
// Last-pass weight multipliers after the engine
// ============================================================================

module ntt_weight_stage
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
  output logic                  out_size,
  output logic                  out_last,
  output logic [COEF_BITS-1:0]  out_low,
  output logic [COEF_BITS-1:0]  out_high
);

  // --------------------------------------------------------------------------
  // Weights
  // --------------------------------------------------------------------------

  // The engine emits point rev(index) on the upper path and the point N/2
  // above it on the lower path. A 16-point weight psi^-(256 j) is the
  // 32-point weight at 2 j, so the 32-point table serves both sizes.
  logic [3:0]           point;
  logic [COEF_BITS-1:0] weight_low;
  logic [COEF_BITS-1:0] weight_high;

  assign point = (in_size == SIZE_4096) ? {in_index[0], in_index[1], in_index[2], 1'b0}
                                        : {in_index[0], in_index[1], in_index[2], in_index[3]};

  always_comb begin
    if (in_last && in_inverse) begin
      weight_low  = ntt_roots_pkg::post_weight_32(in_prime, {1'b0, point});
      weight_high = ntt_roots_pkg::post_weight_32(in_prime, {1'b1, point});
    end else begin
      weight_low  = ntt_roots_pkg::mont_one(in_prime);
      weight_high = ntt_roots_pkg::mont_one(in_prime);
    end
  end

  // --------------------------------------------------------------------------
  // Multipliers
  // --------------------------------------------------------------------------

  ntt_mont_mul u_low_mul (
    .clk     (clk),
    .prime   (in_prime),
    .a       (in_upper),
    .b       (weight_low),
    .product (out_low)
  );

  ntt_mont_mul u_high_mul (
    .clk     (clk),
    .prime   (in_prime),
    .a       (in_lower),
    .b       (weight_high),
    .product (out_high)
  );

  ntt_valid_delay #(.DEPTH(MONT_LATENCY)) u_valid_delay (
    .clk   (clk),
    .reset (reset),
    .in    (in_valid),
    .out   (out_valid)
  );

  ntt_delay #(.WIDTH(6), .DEPTH(MONT_LATENCY)) u_context_delay (
    .clk (clk),
    .in  ({in_index, in_size, in_last}),
    .out ({out_index, out_size, out_last})
  );

endmodule
