// ============================================================================
// ntt_lane.sv
// Lane partition of the tile
// ============================================================================

module ntt_lane
  import ntt_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic [2:0]                  cfg_lane,

  input  logic                        cmd_stall,
  input  logic [2:0]                  cmd_op,
  input  logic [POS_BITS-1:0]         cmd_pos,
  input  logic                        cmd_tw_write,
  input  logic [POS_BITS-1:0]         cmd_tw_addr,
  input  logic                        cmd_tw_set,
  input  logic [PRIME_BITS-1:0]       cmd_prime,
  input  logic                        cmd_inverse,
  input  logic                        cmd_size,
  input  logic                        cmd_set,
  input  logic [WORD_BITS-1:0]        feed_data,

  output logic                        tx_valid,
  output logic [WORD_BITS-1:0]        tx_data,
  input  logic                        rx_valid,
  input  logic [WORD_BITS-1:0]        rx_data,

  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Latency check
  // --------------------------------------------------------------------------

  function automatic int stage_latency(input int span);
    stage_latency = (MONT_LATENCY > span) ? MONT_LATENCY + 1 : span + 1;
  endfunction

  // Command station and read cycle, twiddle products, engine, weight
  // products, pair buffer and transmit station
  localparam int PATH_LATENCY = 2 + MONT_LATENCY
                              + stage_latency(8) + stage_latency(4) + stage_latency(2) + stage_latency(1)
                              + MONT_LATENCY + 17 + 1;

  initial begin
    assert (PATH_LATENCY == LANE_TX_LATENCY);
  end

  // --------------------------------------------------------------------------
  // Clock, stall and reset
  // --------------------------------------------------------------------------

  logic stall_q;
  logic reset;
  logic clk;

  always_ff @(posedge clk_core) begin
    stall_q <= cmd_stall;
    reset   <= !rst_n;
  end

  ntt_clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (!stall_q),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  logic [2:0] lane;

  always_ff @(posedge clk) begin
    lane <= cfg_lane;
  end

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Command station and banks
  // --------------------------------------------------------------------------

  logic [2:0]            op;
  logic [POS_BITS-1:0]   pos;
  logic [PRIME_BITS-1:0] prime;
  logic                  inverse;
  logic                  size;
  logic                  set;
  logic [WORD_BITS-1:0]  feed;

  logic                  write_a;
  logic                  write_b;
  logic [ADDR_BITS-1:0]  write_address;
  logic [WORD_BITS-1:0]  write_data;

  logic                  bank_enable  [6];
  logic                  bank_write   [6];
  logic [ADDR_BITS-1:0]  bank_address [6];
  logic [BANK_BITS-1:0]  bank_wdata   [6];
  logic [BANK_BITS-1:0]  bank_rdata   [6];

  ntt_lane_control u_control (
    .clk           (clk),
    .reset         (reset),
    .cmd_op        (cmd_op),
    .cmd_pos       (cmd_pos),
    .cmd_tw_write  (cmd_tw_write),
    .cmd_tw_addr   (cmd_tw_addr),
    .cmd_tw_set    (cmd_tw_set),
    .cmd_prime     (cmd_prime),
    .cmd_inverse   (cmd_inverse),
    .cmd_size      (cmd_size),
    .cmd_set       (cmd_set),
    .feed_data     (feed_data),
    .op            (op),
    .pos           (pos),
    .prime         (prime),
    .inverse       (inverse),
    .size          (size),
    .set           (set),
    .feed          (feed),
    .write_a       (write_a),
    .write_b       (write_b),
    .write_address (write_address),
    .write_data    (write_data),
    .bank_enable   (bank_enable),
    .bank_write    (bank_write),
    .bank_address  (bank_address),
    .bank_wdata    (bank_wdata)
  );

  ntt_sram_256x64 u_bank_a (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_address[0]),
    .wdata  (bank_wdata[0]),
    .rdata  (bank_rdata[0])
  );

  ntt_sram_256x64 u_bank_b (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_address[1]),
    .wdata  (bank_wdata[1]),
    .rdata  (bank_rdata[1])
  );

  logic [WORD_BITS-1:0] table_word [4];

  for (genvar t = 0; t < 4; t++) begin : g_table
    ntt_sram_256x64 u_bank (
      .clk    (clk),
      .enable (bank_enable[2+t]),
      .write  (bank_write[2+t]),
      .addr   (bank_address[2+t]),
      .wdata  (bank_wdata[2+t]),
      .rdata  (bank_rdata[2+t])
    );

    assign table_word[t] = bank_rdata[2+t][WORD_BITS-1:0];
  end

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  logic                  twiddled_valid;
  logic [3:0]            twiddled_index;
  logic [PRIME_BITS-1:0] twiddled_prime;
  logic                  twiddled_inverse;
  logic                  twiddled_size;
  logic                  twiddled_last;
  logic [COEF_BITS-1:0]  twiddled_upper;
  logic [COEF_BITS-1:0]  twiddled_lower;

  ntt_twiddle_stage u_twiddle (
    .clk         (clk),
    .reset       (reset),
    .op          (op),
    .pos         (pos),
    .prime       (prime),
    .inverse     (inverse),
    .size        (size),
    .set         (set),
    .feed        (feed),
    .bank_a      (bank_rdata[0][WORD_BITS-1:0]),
    .bank_b      (bank_rdata[1][WORD_BITS-1:0]),
    .table_word  (table_word),
    .out_valid   (twiddled_valid),
    .out_index   (twiddled_index),
    .out_prime   (twiddled_prime),
    .out_inverse (twiddled_inverse),
    .out_size    (twiddled_size),
    .out_last    (twiddled_last),
    .out_upper   (twiddled_upper),
    .out_lower   (twiddled_lower)
  );

  logic                  transformed_valid;
  logic [3:0]            transformed_index;
  logic [PRIME_BITS-1:0] transformed_prime;
  logic                  transformed_inverse;
  logic                  transformed_size;
  logic                  transformed_last;
  logic [COEF_BITS-1:0]  transformed_upper;
  logic [COEF_BITS-1:0]  transformed_lower;

  ntt_engine u_engine (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (twiddled_valid),
    .in_index    (twiddled_index),
    .in_prime    (twiddled_prime),
    .in_inverse  (twiddled_inverse),
    .in_size     (twiddled_size),
    .in_last     (twiddled_last),
    .in_upper    (twiddled_upper),
    .in_lower    (twiddled_lower),
    .out_valid   (transformed_valid),
    .out_index   (transformed_index),
    .out_prime   (transformed_prime),
    .out_inverse (transformed_inverse),
    .out_size    (transformed_size),
    .out_last    (transformed_last),
    .out_upper   (transformed_upper),
    .out_lower   (transformed_lower)
  );

  logic                 weighted_valid;
  logic [3:0]           weighted_index;
  logic                 weighted_size;
  logic                 weighted_last;
  logic [COEF_BITS-1:0] weighted_low;
  logic [COEF_BITS-1:0] weighted_high;

  ntt_weight_stage u_weight (
    .clk        (clk),
    .reset      (reset),
    .in_valid   (transformed_valid),
    .in_index   (transformed_index),
    .in_prime   (transformed_prime),
    .in_inverse (transformed_inverse),
    .in_size    (transformed_size),
    .in_last    (transformed_last),
    .in_upper   (transformed_upper),
    .in_lower   (transformed_lower),
    .out_valid  (weighted_valid),
    .out_index  (weighted_index),
    .out_size   (weighted_size),
    .out_last   (weighted_last),
    .out_low    (weighted_low),
    .out_high   (weighted_high)
  );

  logic                 ordered_valid;
  logic [3:0]           ordered_position;
  logic [WORD_BITS-1:0] ordered_word;

  ntt_pair_buffer u_pair_buffer (
    .clk          (clk),
    .reset        (reset),
    .lane         (lane),
    .in_valid     (weighted_valid),
    .in_index     (weighted_index),
    .in_size      (weighted_size),
    .in_last      (weighted_last),
    .in_low       (weighted_low),
    .in_high      (weighted_high),
    .out_valid    (ordered_valid),
    .out_position (ordered_position),
    .out_word     (ordered_word)
  );

  // --------------------------------------------------------------------------
  // Exchange
  // --------------------------------------------------------------------------

  ntt_exchange u_exchange (
    .clk           (clk),
    .reset         (reset),
    .lane          (lane),
    .op            (op),
    .pos           (pos),
    .size          (size),
    .in_valid      (ordered_valid),
    .in_position   (ordered_position),
    .in_word       (ordered_word),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .write_a       (write_a),
    .write_b       (write_b),
    .write_address (write_address),
    .write_data    (write_data)
  );

endmodule
