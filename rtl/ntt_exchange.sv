// ============================================================================
// ntt_exchange.sv
// Transmit and receive stations with exchange addressing
// ============================================================================

module ntt_exchange
  import ntt_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [2:0]           lane,

  input  logic [2:0]           op,
  input  logic [POS_BITS-1:0]  pos,
  input  logic                 size,

  input  logic                 in_valid,
  input  logic [3:0]           in_position,
  input  logic [WORD_BITS-1:0] in_word,

  output logic                 tx_valid,
  output logic [WORD_BITS-1:0] tx_data,
  input  logic                 rx_valid,
  input  logic [WORD_BITS-1:0] rx_data,

  output logic                 write_a,
  output logic                 write_b,
  output logic [ADDR_BITS-1:0] write_address,
  output logic [WORD_BITS-1:0] write_data
);

  typedef struct packed {
    logic [2:0] op;
    logic       size;
    logic [4:0] slot;
  } slot_t;

  localparam int SLOT_BITS = 9;

  // Slots between the command station and the transmit station
  localparam int QUEUE_DEPTH = (LANE_TX_LATENCY - 2) / 16 + 1;

  // --------------------------------------------------------------------------
  // Slot queue
  // --------------------------------------------------------------------------

  // The pair buffer returns only the position within the slot. The rest of
  // the position and the pass are queued once per slot instead of travelling
  // with every word.
  logic                   push;
  logic                   pop;
  logic [QUEUE_DEPTH-1:0] write_ring;
  logic [QUEUE_DEPTH-1:0] read_ring;
  slot_t                  entry [QUEUE_DEPTH];
  slot_t                  head;

  assign push = ((op == OP_PASS1) || (op == OP_PASS2) || (op == OP_PASS3)) && (pos[3:0] == 4'd0);
  assign pop  = in_valid && (in_position == 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ring <= QUEUE_DEPTH'(1);
      read_ring  <= QUEUE_DEPTH'(1);
    end else begin
      if (push) begin
        write_ring <= {write_ring[QUEUE_DEPTH-2:0], write_ring[QUEUE_DEPTH-1]};
      end
      if (pop) begin
        read_ring <= {read_ring[QUEUE_DEPTH-2:0], read_ring[QUEUE_DEPTH-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (push && write_ring[k]) begin
        entry[k] <= '{op: op, size: size, slot: pos[POS_BITS-1:4]};
      end
    end
  end

  always_comb begin
    head = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      head = head | (entry[k] & {SLOT_BITS{read_ring[k]}});
    end
  end

  // --------------------------------------------------------------------------
  // Transmit station
  // --------------------------------------------------------------------------

  logic [3:0] tx_position;
  slot_t      tx_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tx_data     <= in_word;
    tx_position <= in_position;
    if (pop) begin
      tx_slot <= head;
    end
  end

  // --------------------------------------------------------------------------
  // Receive station
  // --------------------------------------------------------------------------

  // The lanes run in lock step, so the received word has the position that
  // this lane transmitted two cycles earlier (crossbar and receive stations).
  logic                 rx_valid_q;
  logic [WORD_BITS-1:0] rx_data_q;
  logic [3:0]           rx_position;
  slot_t                rx_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_data_q <= rx_data;
  end

  ntt_delay #(.WIDTH(4 + SLOT_BITS), .DEPTH(2)) u_own_delay (
    .clk (clk),
    .in  ({tx_position, tx_slot}),
    .out ({rx_position, rx_slot})
  );

  // --------------------------------------------------------------------------
  // Receive address
  // --------------------------------------------------------------------------

  logic [2:0]           source;
  logic [3:0]           point;
  logic [4:0]           slot;
  logic                 to_a;
  logic                 to_b;
  logic [ADDR_BITS-1:0] address;

  assign source = lane - rx_position[2:0];
  assign point  = rx_position + {1'b0, source};
  assign slot   = rx_slot.slot;

  always_comb begin
    to_a    = 1'b0;
    to_b    = 1'b0;
    address = {point[3], slot[2:0], slot[3], source};
    if ((rx_slot.op == OP_PASS1) && (rx_slot.size == SIZE_4096)) begin
      to_a = 1'b1;
    end else if (rx_slot.op == OP_PASS2) begin
      to_b    = 1'b1;
      address = {slot[3], source, point[3], slot[2:0]};
    end else if (rx_slot.op == OP_PASS1) begin
      to_a    = !slot[1];
      to_b    = slot[1];
      address = {3'b000, point[3], slot[0], source};
    end
  end

  // --------------------------------------------------------------------------
  // Bank write register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      write_a <= 1'b0;
      write_b <= 1'b0;
    end else begin
      write_a <= rx_valid_q && to_a;
      write_b <= rx_valid_q && to_b;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= address;
    write_data    <= rx_data_q;
  end

endmodule
