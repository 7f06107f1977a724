// ============================================================================
// ntt_lane_control.sv
// Command station and bank ports of one lane
// ============================================================================

module ntt_lane_control
  import ntt_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic [2:0]            cmd_op,
  input  logic [POS_BITS-1:0]   cmd_pos,
  input  logic                  cmd_tw_write,
  input  logic [POS_BITS-1:0]   cmd_tw_addr,
  input  logic                  cmd_tw_set,
  input  logic [PRIME_BITS-1:0] cmd_prime,
  input  logic                  cmd_inverse,
  input  logic                  cmd_size,
  input  logic                  cmd_set,
  input  logic [WORD_BITS-1:0]  feed_data,

  output logic [2:0]            op,
  output logic [POS_BITS-1:0]   pos,
  output logic [PRIME_BITS-1:0] prime,
  output logic                  inverse,
  output logic                  size,
  output logic                  set,
  output logic [WORD_BITS-1:0]  feed,

  input  logic                  write_a,
  input  logic                  write_b,
  input  logic [ADDR_BITS-1:0]  write_address,
  input  logic [WORD_BITS-1:0]  write_data,

  output logic                  bank_enable  [6],
  output logic                  bank_write   [6],
  output logic [ADDR_BITS-1:0]  bank_address [6],
  output logic [BANK_BITS-1:0]  bank_wdata   [6]
);

  // --------------------------------------------------------------------------
  // Command station
  // --------------------------------------------------------------------------

  logic                table_write;
  logic [POS_BITS-1:0] table_address;
  logic                table_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      op          <= OP_NONE;
      table_write <= 1'b0;
    end else begin
      op          <= cmd_op;
      table_write <= cmd_tw_write;
    end
  end

  always_ff @(posedge clk) begin
    pos           <= cmd_pos;
    table_address <= cmd_tw_addr;
    table_set     <= cmd_tw_set;
    prime         <= cmd_prime;
    inverse       <= cmd_inverse;
    size          <= cmd_size;
    set           <= cmd_set;
    feed          <= feed_data;
  end

  // --------------------------------------------------------------------------
  // Data banks
  // --------------------------------------------------------------------------

  // Bank 0 is A and bank 1 is B. The last pass of 1,024 points reads both at
  // 16 (s mod 2) + i.
  logic                 read_a;
  logic                 read_b;
  logic [ADDR_BITS-1:0] read_address;

  assign read_a       = (op == OP_PASS2) || ((op == OP_PASS3) && (size == SIZE_1024));
  assign read_b       = (op == OP_PASS3);
  assign read_address = (size == SIZE_1024) ? {3'b000, pos[4:0]} : pos[ADDR_BITS-1:0];

  assign bank_enable[0]  = read_a || write_a;
  assign bank_write[0]   = write_a;
  assign bank_address[0] = write_a ? write_address : read_address;
  assign bank_wdata[0]   = {8'd0, write_data};

  assign bank_enable[1]  = read_b || write_b;
  assign bank_write[1]   = write_b;
  assign bank_address[1] = write_b ? write_address : read_address;
  assign bank_wdata[1]   = {8'd0, write_data};

  // --------------------------------------------------------------------------
  // Twiddle banks
  // --------------------------------------------------------------------------

  // Banks 2 + 2s and 3 + 2s hold T1 and T2 of set s. A write goes through the
  // same station as a read, so both reach the banks at the same edge. The
  // write goes to a set that no pass reads, so the two never meet in a bank.
  logic       table_read;
  logic [1:0] read_table;
  logic [1:0] write_table;

  assign table_read  = (op == OP_PASS2) || (op == OP_PASS3);
  assign read_table  = {set, (op == OP_PASS3) && (size == SIZE_4096)};
  assign write_table = {table_set, table_address[ADDR_BITS]};

  for (genvar t = 0; t < 4; t++) begin : g_table
    logic written;

    assign written = table_write && (write_table == t);

    assign bank_enable[2+t]  = written || (table_read && (read_table == t));
    assign bank_write[2+t]   = written;
    assign bank_address[2+t] = written ? table_address[ADDR_BITS-1:0] : pos[ADDR_BITS-1:0];
    assign bank_wdata[2+t]   = {8'd0, feed};
  end

endmodule
