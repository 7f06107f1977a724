// ============================================================================
// ntt_butterfly_stage.sv
// Radix-2 DIF stage with inner root and commutator
// ============================================================================

module ntt_butterfly_stage
  import ntt_pkg::*;
#(
  parameter int STAGE = 1
) (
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

  // Both paths leave the stage from registers, and the upper path waits for
  // the root product where the commutator distance does not cover it.
  localparam int SPAN         = 16 >> STAGE;
  localparam int UPPER_WAIT   = (MONT_LATENCY > SPAN) ? MONT_LATENCY - SPAN : 0;
  localparam int LOWER_WAIT   = (MONT_LATENCY > SPAN) ? 0 : SPAN - MONT_LATENCY;
  localparam int CONTEXT_BITS = 4 + PRIME_BITS + 3;

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------

  // Stage 1 passes a 16-point transform through unchanged.
  logic bypass;

  assign bypass = (STAGE == 1) && (in_size == SIZE_4096);

  logic [COEF_BITS-1:0] sum;
  logic [COEF_BITS-1:0] difference;
  logic [COEF_BITS-1:0] upper_next;
  logic [COEF_BITS-1:0] lower_next;

  ntt_mod_add u_add (
    .prime (in_prime),
    .a     (in_upper),
    .b     (in_lower),
    .sum   (sum)
  );

  ntt_mod_sub u_sub (
    .prime      (in_prime),
    .a          (in_upper),
    .b          (in_lower),
    .difference (difference)
  );

  assign upper_next = bypass ? in_upper : sum;
  assign lower_next = bypass ? in_lower : difference;

  // --------------------------------------------------------------------------
  // Inner root
  // --------------------------------------------------------------------------

  // The exponent of omega_32 is the index within the stage block, scaled by
  // 2^(STAGE-1). A bypassed stage multiplies by omega_32^0, which is R mod q.
  logic [3:0]           exponent;
  logic [COEF_BITS-1:0] root;

  assign exponent = bypass ? 4'd0 : 4'(in_index << (STAGE - 1));
  assign root     = ntt_roots_pkg::engine_root(in_prime, in_inverse, exponent);

  logic [COEF_BITS-1:0] turned;

  ntt_mont_mul u_root_mul (
    .clk     (clk),
    .prime   (in_prime),
    .a       (lower_next),
    .b       (root),
    .product (turned)
  );

  // --------------------------------------------------------------------------
  // Path alignment
  // --------------------------------------------------------------------------

  logic [COEF_BITS-1:0]    upper_arrived;
  logic [COEF_BITS-1:0]    lower_arrived;
  logic                    valid_arrived;
  logic [CONTEXT_BITS-1:0] context_arrived;

  ntt_delay #(.WIDTH(COEF_BITS), .DEPTH(UPPER_WAIT)) u_upper_wait (
    .clk (clk),
    .in  (upper_next),
    .out (upper_arrived)
  );

  ntt_delay #(.WIDTH(COEF_BITS), .DEPTH(LOWER_WAIT)) u_lower_wait (
    .clk (clk),
    .in  (turned),
    .out (lower_arrived)
  );

  ntt_valid_delay #(.DEPTH(UPPER_WAIT)) u_valid_wait (
    .clk   (clk),
    .reset (reset),
    .in    (in_valid),
    .out   (valid_arrived)
  );

  ntt_delay #(.WIDTH(CONTEXT_BITS), .DEPTH(UPPER_WAIT)) u_context_wait (
    .clk (clk),
    .in  ({in_index, in_prime, in_inverse, in_size, in_last}),
    .out (context_arrived)
  );

  // --------------------------------------------------------------------------
  // Commutator
  // --------------------------------------------------------------------------

  // The second half of each block of 2 SPAN swaps the paths. A 16-point
  // transform keeps stage 1 straight. The last pairs of a block cross the
  // commutator while the next block arrives, so an empty cycle does not swap,
  // whatever position an idle command holds.
  logic [3:0]           index_arrived;
  logic                 size_arrived;
  logic                 swap_paths;
  logic [COEF_BITS-1:0] upper_switched;
  logic [COEF_BITS-1:0] lower_switched;

  assign index_arrived = context_arrived[CONTEXT_BITS-1 -: 4];
  assign size_arrived  = context_arrived[1];
  assign swap_paths    = valid_arrived
                       && index_arrived[4-STAGE]
                       && !((STAGE == 1) && (size_arrived == SIZE_4096));

  assign upper_switched = swap_paths ? lower_arrived : upper_arrived;
  assign lower_switched = swap_paths ? upper_arrived : lower_arrived;

  ntt_delay #(.WIDTH(COEF_BITS), .DEPTH(SPAN + 1)) u_upper_span (
    .clk (clk),
    .in  (upper_switched),
    .out (out_upper)
  );

  ntt_delay #(.WIDTH(COEF_BITS), .DEPTH(1)) u_lower_hold (
    .clk (clk),
    .in  (lower_switched),
    .out (out_lower)
  );

  ntt_valid_delay #(.DEPTH(SPAN + 1)) u_valid_span (
    .clk   (clk),
    .reset (reset),
    .in    (valid_arrived),
    .out   (out_valid)
  );

  ntt_delay #(.WIDTH(CONTEXT_BITS), .DEPTH(SPAN + 1)) u_context_span (
    .clk (clk),
    .in  (context_arrived),
    .out ({out_index, out_prime, out_inverse, out_size, out_last})
  );

endmodule
