// ============================================================================
// ntt_key_stream.sv
// Key-stream stations across the tile
// ============================================================================

module ntt_key_stream
  import ntt_pkg::*;
(
  input  logic               clk_core,
  input  logic               ks_in_valid,
  input  logic [KS_BITS-1:0] ks_in_data,
  output logic               ks_out_valid,
  output logic [KS_BITS-1:0] ks_out_data
);

  logic               west_valid;
  logic [KS_BITS-1:0] west_data;

  // West station
  always_ff @(posedge clk_core) begin
    west_valid <= ks_in_valid;
    west_data  <= ks_in_data;
  end

  // East station
  always_ff @(posedge clk_core) begin
    ks_out_valid <= west_valid;
    ks_out_data  <= west_data;
  end

endmodule
