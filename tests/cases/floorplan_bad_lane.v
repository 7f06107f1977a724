module ntt_lane (clk_core, clk_test, scan_in, scan_out, tx_valid);
  input clk_core;
  input clk_test;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output tx_valid;
  fakeram_256x64 u_bank_a (
  );
  DFFHQNx1_ASAP7_75t_L u_flop0 (
  );
  DFFHQNx1_ASAP7_75t_L u_flop1 (
  );
endmodule
