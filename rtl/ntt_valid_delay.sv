// ============================================================================
// ntt_valid_delay.sv
// Fixed delay line for valid bits, cleared on reset
// ============================================================================

module ntt_valid_delay #(
  parameter int DEPTH = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic in,
  output logic out
);

  if (DEPTH == 0) begin : g_wire

    assign out = in;

  end else begin : g_line

    logic [DEPTH-1:0] line;

    always_ff @(posedge clk) begin
      if (reset) begin
        line <= '0;
      end else begin
        line[0] <= in;
        for (int k = 1; k < DEPTH; k++) begin
          line[k] <= line[k-1];
        end
      end
    end

    assign out = line[DEPTH-1];

  end

endmodule
