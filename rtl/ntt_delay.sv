// ============================================================================
// ntt_delay.sv
// Fixed delay line without reset
// ============================================================================

module ntt_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  if (DEPTH == 0) begin : g_wire

    assign out = in;

  end else begin : g_line

    logic [WIDTH-1:0] line [DEPTH];

    always_ff @(posedge clk) begin
      line[0] <= in;
      for (int k = 1; k < DEPTH; k++) begin
        line[k] <= line[k-1];
      end
    end

    assign out = line[DEPTH-1];

  end

endmodule
