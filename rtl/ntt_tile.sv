// ============================================================================
// ntt_tile.sv
// Easterly-NTT tile top level
// ============================================================================

module ntt_tile
  import ntt_pkg::*;
(
  // North
  input  logic                        coef_in_valid,
  output logic                        coef_in_ready,
  input  logic [BEAT_BITS-1:0]        coef_in_data,
  input  logic [TAG_BITS-1:0]         coef_in_tag,
  output logic                        coef_out_valid,
  input  logic                        coef_out_ready,
  output logic [BEAT_BITS-1:0]        coef_out_data,
  output logic [TAG_BITS-1:0]         coef_out_tag,

  // West and east
  input  logic                        ks_in_valid,
  input  logic [KS_BITS-1:0]          ks_in_data,
  output logic                        ks_out_valid,
  output logic [KS_BITS-1:0]          ks_out_data,

  // South
  input  logic                        ahb_hsel,
  input  logic [31:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [2:0]                  ahb_hburst,
  input  logic [3:0]                  ahb_hprot,
  input  logic                        ahb_hmastlock,
  input  logic                        ahb_hready,
  input  logic [31:0]                 ahb_hwdata,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_hreadyout,
  output logic                        ahb_hresp,
  input  logic                        clk_core,
  input  logic                        clk_fabric,
  input  logic                        rst_core_n,
  input  logic                        rst_fabric_n,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_running;
  logic core_reset;
  logic lane_reset_n;
  logic core_running_fabric;

  ntt_sync u_core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_running)
  );

  assign core_reset = !core_running;

  always_ff @(posedge clk_core) begin
    lane_reset_n <= core_running;
  end

  ntt_sync u_fabric_reset_sync (
    .clk (clk_fabric),
    .d   (rst_core_n),
    .q   (core_running_fabric)
  );

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------

  // Datapath clock
  logic                                clk_datapath;
  logic                                advance;
  logic                                cmd_stall;

  // Lane command
  logic [2:0]                          cmd_op;
  logic [POS_BITS-1:0]                 cmd_pos;
  logic [PRIME_BITS-1:0]               cmd_prime;
  logic                                cmd_inverse;
  logic                                cmd_size;
  logic                                cmd_set;
  logic [4:0]                          cmd_label;
  logic                                cmd_tw_write;
  logic [POS_BITS-1:0]                 cmd_tw_addr;
  logic                                cmd_tw_set;
  logic [NUM_LANES-1:0][WORD_BITS-1:0] feed_data;

  // Lane exchange
  logic [NUM_LANES-1:0]                tx_valid;
  logic [NUM_LANES-1:0][WORD_BITS-1:0] tx_data;
  logic [NUM_LANES-1:0]                rx_valid;
  logic [NUM_LANES-1:0][WORD_BITS-1:0] rx_data;

  // Input station to sequencer
  logic [2:0]                          beat_count;
  logic                                head_valid;
  logic                                head_first;
  logic                                head_kind;
  logic                                head_set;
  logic [4:0]                          head_label;
  logic                                between_items;
  logic                                load_running;
  logic                                holds_item;
  logic                                take;
  logic                                take_last;
  logic [1:0]                          set_valid;

  // Words at the transmit pins
  logic                                tx_exchange;
  logic                                tx_output;
  logic [2:0]                          tx_slot_position;
  logic                                tx_first;
  logic                                tx_final;
  logic                                tx_set;
  logic [4:0]                          tx_label;

  // Status and events
  logic                                output_high;
  logic                                holds_output;
  logic                                pass_pending;
  logic                                tile_work;
  logic                                table_write_pending;
  logic [1:0]                          set_in_use;
  logic [1:0]                          in_flight;
  logic [1:0][PRIME_BITS-1:0]          desc_prime;
  logic [1:0]                          desc_inverse;
  logic [1:0]                          desc_size;
  logic                                invalid_set_event;
  logic                                framing_event;
  logic [4:0]                          event_label;
  logic                                transform_done;

  // Fabric handshake
  logic                                request;
  logic [2:0]                          request_index;
  logic                                request_write;
  logic [4:0]                          request_data;
  logic                                acknowledge;
  logic [15:0]                         read_data;

  // --------------------------------------------------------------------------
  // Input station
  // --------------------------------------------------------------------------

  ntt_input_station u_input_station (
    .clk_core          (clk_core),
    .clk_datapath      (clk_datapath),
    .reset             (core_reset),
    .coef_in_valid     (coef_in_valid),
    .coef_in_ready     (coef_in_ready),
    .coef_in_data      (coef_in_data),
    .coef_in_tag       (coef_in_tag),
    .set_valid         (set_valid),
    .take              (take),
    .take_last         (take_last),
    .beat_count        (beat_count),
    .head_valid        (head_valid),
    .head_first        (head_first),
    .head_kind         (head_kind),
    .head_set          (head_set),
    .head_label        (head_label),
    .between_items     (between_items),
    .load_running      (load_running),
    .holds_item        (holds_item),
    .feed_data         (feed_data),
    .invalid_set_event (invalid_set_event),
    .framing_event     (framing_event),
    .event_label       (event_label)
  );

  // --------------------------------------------------------------------------
  // Pass sequencer
  // --------------------------------------------------------------------------

  ntt_sequencer u_sequencer (
    .clk_core      (clk_core),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .clk_datapath  (clk_datapath),
    .advance       (advance),
    .cmd_stall     (cmd_stall),
    .beat_count    (beat_count),
    .head_valid    (head_valid),
    .head_first    (head_first),
    .head_kind     (head_kind),
    .head_set      (head_set),
    .head_label    (head_label),
    .between_items (between_items),
    .load_running  (load_running),
    .take          (take),
    .take_last     (take_last),
    .set_valid     (set_valid),
    .output_high   (output_high),
    .desc_prime    (desc_prime),
    .desc_inverse  (desc_inverse),
    .desc_size     (desc_size),
    .set_in_use    (set_in_use),
    .in_flight     (in_flight),
    .cmd_op        (cmd_op),
    .cmd_pos       (cmd_pos),
    .cmd_prime     (cmd_prime),
    .cmd_inverse   (cmd_inverse),
    .cmd_size      (cmd_size),
    .cmd_set       (cmd_set),
    .cmd_label     (cmd_label),
    .cmd_tw_write  (cmd_tw_write),
    .cmd_tw_addr   (cmd_tw_addr),
    .cmd_tw_set    (cmd_tw_set),
    .table_write_pending (table_write_pending)
  );

  ntt_command_delay u_command_delay (
    .clk_datapath     (clk_datapath),
    .reset            (core_reset),
    .cmd_op           (cmd_op),
    .cmd_pos          (cmd_pos),
    .cmd_size         (cmd_size),
    .cmd_set          (cmd_set),
    .cmd_label        (cmd_label),
    .tx_exchange      (tx_exchange),
    .tx_output        (tx_output),
    .tx_slot_position (tx_slot_position),
    .tx_first         (tx_first),
    .tx_final         (tx_final),
    .tx_set           (tx_set),
    .tx_label         (tx_label),
    .pass_pending     (pass_pending)
  );

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------

  ntt_crossbar u_crossbar (
    .clk_datapath  (clk_datapath),
    .exchange      (tx_exchange),
    .slot_position (tx_slot_position),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data)
  );

  // --------------------------------------------------------------------------
  // Output station
  // --------------------------------------------------------------------------

  ntt_output_station u_output_station (
    .clk_core       (clk_core),
    .clk_datapath   (clk_datapath),
    .reset          (core_reset),
    .advance        (advance),
    .tx_output      (tx_output),
    .tx_first       (tx_first),
    .tx_final       (tx_final),
    .tx_set         (tx_set),
    .tx_label       (tx_label),
    .tx_data        (tx_data),
    .coef_out_valid (coef_out_valid),
    .coef_out_ready (coef_out_ready),
    .coef_out_data  (coef_out_data),
    .coef_out_tag   (coef_out_tag),
    .output_high    (output_high),
    .holds_output   (holds_output),
    .transform_done (transform_done)
  );

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  ntt_ahb_slave u_ahb_slave (
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .core_in_reset (!core_running_fabric),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr[11:0]),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .request       (request),
    .request_index (request_index),
    .request_write (request_write),
    .request_data  (request_data),
    .acknowledge   (acknowledge),
    .read_data     (read_data)
  );

  // An item is held from its first beat in the input port register to its
  // last table write or output beat. The pass records cover the last pass
  // between its last position and the first word at the transmit pins.
  assign tile_work = holds_item
                   | (|in_flight)
                   | (|set_in_use)
                   | table_write_pending
                   | pass_pending
                   | holds_output;

  ntt_registers u_registers (
    .clk_core          (clk_core),
    .reset             (core_reset),
    .request           (request),
    .request_index     (request_index),
    .request_write     (request_write),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .read_data         (read_data),
    .desc_prime        (desc_prime),
    .desc_inverse      (desc_inverse),
    .desc_size         (desc_size),
    .set_valid         (set_valid),
    .set_in_use        (set_in_use),
    .in_flight         (in_flight),
    .tile_work         (tile_work),
    .invalid_set_event (invalid_set_event),
    .framing_event     (framing_event),
    .event_label       (event_label),
    .transform_done    (transform_done)
  );

  // --------------------------------------------------------------------------
  // Key stream
  // --------------------------------------------------------------------------

  ntt_key_stream u_key_stream (
    .clk_core     (clk_core),
    .ks_in_valid  (ks_in_valid),
    .ks_in_data   (ks_in_data),
    .ks_out_valid (ks_out_valid),
    .ks_out_data  (ks_out_data)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  ntt_lane u_lane0 (
    .clk_core     (clk_core),
    .rst_n        (lane_reset_n),
    .cfg_lane     (3'd0),
    .cmd_stall    (cmd_stall),
    .cmd_op       (cmd_op),
    .cmd_pos      (cmd_pos),
    .cmd_tw_write (cmd_tw_write),
    .cmd_tw_addr  (cmd_tw_addr),
    .cmd_tw_set   (cmd_tw_set),
    .cmd_prime    (cmd_prime),
    .cmd_inverse  (cmd_inverse),
    .cmd_size     (cmd_size),
    .cmd_set      (cmd_set),
    .feed_data    (feed_data[0]),
    .tx_valid     (tx_valid[0]),
    .tx_data      (tx_data[0]),
    .rx_valid     (rx_valid[0]),
    .rx_data      (rx_data[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:0]),
    .scan_out     (scan_out[11:0])
  );

  ntt_lane u_lane1 (
    .clk_core     (clk_core),
    .rst_n        (lane_reset_n),
    .cfg_lane     (3'd1),
    .cmd_stall    (cmd_stall),
    .cmd_op       (cmd_op),
    .cmd_pos      (cmd_pos),
    .cmd_tw_write (cmd_tw_write),
    .cmd_tw_addr  (cmd_tw_addr),
    .cmd_tw_set   (cmd_tw_set),
    .cmd_prime    (cmd_prime),
    .cmd_inverse  (cmd_inverse),
    .cmd_size     (cmd_size),
    .cmd_set      (cmd_set),
    .feed_data    (feed_data[1]),
    .tx_valid     (tx_valid[1]),
    .tx_data      (tx_data[1]),
    .rx_valid     (rx_valid[1]),
    .rx_data      (rx_data[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:12]),
    .scan_out     (scan_out[23:12])
  );

  ntt_lane u_lane2 (
    .clk_core     (clk_core),
    .rst_n        (lane_reset_n),
    .cfg_lane     (3'd2),
    .cmd_stall    (cmd_stall),
    .cmd_op       (cmd_op),
    .cmd_pos      (cmd_pos),
    .cmd_tw_write (cmd_tw_write),
    .cmd_tw_addr  (cmd_tw_addr),
    .cmd_tw_set   (cmd_tw_set),
    .cmd_prime    (cmd_prime),
    .cmd_inverse  (cmd_inverse),
    .cmd_size     (cmd_size),
    .cmd_set      (cmd_set),
    .feed_data    (feed_data[2]),
    .tx_valid     (tx_valid[2]),
    .tx_data      (tx_data[2]),
    .rx_valid     (rx_valid[2]),
    .rx_data      (rx_data[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[35:24]),
    .scan_out     (scan_out[35:24])
  );

  ntt_lane u_lane3 (
    .clk_core     (clk_core),
    .rst_n        (lane_reset_n),
    .cfg_lane     (3'd3),
    .cmd_stall    (cmd_stall),
    .cmd_op       (cmd_op),
    .cmd_pos      (cmd_pos),
    .cmd_tw_write (cmd_tw_write),
    .cmd_tw_addr  (cmd_tw_addr),
    .cmd_tw_set   (cmd_tw_set),
    .cmd_prime    (cmd_prime),
    .cmd_inverse  (cmd_inverse),
    .cmd_size     (cmd_size),
    .cmd_set      (cmd_set),
    .feed_data    (feed_data[3]),
    .tx_valid     (tx_valid[3]),
    .tx_data      (tx_data[3]),
    .rx_valid     (rx_valid[3]),
    .rx_data      (rx_data[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[47:36]),
    .scan_out     (scan_out[47:36])
  );

  ntt_lane u_lane4 (
    .clk_core     (clk_core),
    .rst_n        (lane_reset_n),
    .cfg_lane     (3'd4),
    .cmd_stall    (cmd_stall),
    .cmd_op       (cmd_op),
    .cmd_pos      (cmd_pos),
    .cmd_tw_write (cmd_tw_write),
    .cmd_tw_addr  (cmd_tw_addr),
    .cmd_tw_set   (cmd_tw_set),
    .cmd_prime    (cmd_prime),
    .cmd_inverse  (cmd_inverse),
    .cmd_size     (cmd_size),
    .cmd_set      (cmd_set),
    .feed_data    (feed_data[4]),
    .tx_valid     (tx_valid[4]),
    .tx_data      (tx_data[4]),
    .rx_valid     (rx_valid[4]),
    .rx_data      (rx_data[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[59:48]),
    .scan_out     (scan_out[59:48])
  );

  ntt_lane u_lane5 (
    .clk_core     (clk_core),
    .rst_n        (lane_reset_n),
    .cfg_lane     (3'd5),
    .cmd_stall    (cmd_stall),
    .cmd_op       (cmd_op),
    .cmd_pos      (cmd_pos),
    .cmd_tw_write (cmd_tw_write),
    .cmd_tw_addr  (cmd_tw_addr),
    .cmd_tw_set   (cmd_tw_set),
    .cmd_prime    (cmd_prime),
    .cmd_inverse  (cmd_inverse),
    .cmd_size     (cmd_size),
    .cmd_set      (cmd_set),
    .feed_data    (feed_data[5]),
    .tx_valid     (tx_valid[5]),
    .tx_data      (tx_data[5]),
    .rx_valid     (rx_valid[5]),
    .rx_data      (rx_data[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[71:60]),
    .scan_out     (scan_out[71:60])
  );

  ntt_lane u_lane6 (
    .clk_core     (clk_core),
    .rst_n        (lane_reset_n),
    .cfg_lane     (3'd6),
    .cmd_stall    (cmd_stall),
    .cmd_op       (cmd_op),
    .cmd_pos      (cmd_pos),
    .cmd_tw_write (cmd_tw_write),
    .cmd_tw_addr  (cmd_tw_addr),
    .cmd_tw_set   (cmd_tw_set),
    .cmd_prime    (cmd_prime),
    .cmd_inverse  (cmd_inverse),
    .cmd_size     (cmd_size),
    .cmd_set      (cmd_set),
    .feed_data    (feed_data[6]),
    .tx_valid     (tx_valid[6]),
    .tx_data      (tx_data[6]),
    .rx_valid     (rx_valid[6]),
    .rx_data      (rx_data[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[83:72]),
    .scan_out     (scan_out[83:72])
  );

  ntt_lane u_lane7 (
    .clk_core     (clk_core),
    .rst_n        (lane_reset_n),
    .cfg_lane     (3'd7),
    .cmd_stall    (cmd_stall),
    .cmd_op       (cmd_op),
    .cmd_pos      (cmd_pos),
    .cmd_tw_write (cmd_tw_write),
    .cmd_tw_addr  (cmd_tw_addr),
    .cmd_tw_set   (cmd_tw_set),
    .cmd_prime    (cmd_prime),
    .cmd_inverse  (cmd_inverse),
    .cmd_size     (cmd_size),
    .cmd_set      (cmd_set),
    .feed_data    (feed_data[7]),
    .tx_valid     (tx_valid[7]),
    .tx_data      (tx_data[7]),
    .rx_valid     (rx_valid[7]),
    .rx_data      (rx_data[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[95:84]),
    .scan_out     (scan_out[95:84])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[TILE_SCAN_CHAINS-1:NUM_LANES*LANE_SCAN_CHAINS] = '0;

endmodule
