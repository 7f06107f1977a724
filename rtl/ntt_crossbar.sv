// ============================================================================
// ntt_crossbar.sv
// Transpose crossbar and its registered station
// ============================================================================

module ntt_crossbar
  import ntt_pkg::*;
(
  input  logic                                clk_datapath,
  input  logic                                exchange,
  input  logic [2:0]                          slot_position,
  input  logic [NUM_LANES-1:0]                tx_valid,
  input  logic [NUM_LANES-1:0][WORD_BITS-1:0] tx_data,
  output logic [NUM_LANES-1:0]                rx_valid,
  output logic [NUM_LANES-1:0][WORD_BITS-1:0] rx_data
);

  // Destination D takes source (D - p) mod 8
  always_ff @(posedge clk_datapath) begin
    for (int destination = 0; destination < NUM_LANES; destination++) begin
      rx_valid[destination] <= exchange & tx_valid[3'(destination) - slot_position];
      rx_data[destination]  <= tx_data[3'(destination) - slot_position];
    end
  end

endmodule
