// ============================================================================
// ntt_beat_buffer.sv
// Beat buffer with a ping-pong head
// ============================================================================

module ntt_beat_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           push,
  input  logic [WIDTH-1:0]               push_data,
  input  logic                           pop,
  output logic                           head_valid,
  output logic [WIDTH-1:0]               head_data,
  output logic [$clog2(DEPTH + 1)-1:0]   count
);

  // Two head slots take turns behind a registered read pointer, and the
  // other DEPTH - 2 entries form a ring. A slot is refilled only in a cycle
  // that starts with it empty, so a late pop reaches the slot flags, the
  // read pointer and head_valid, and no data register.
  localparam int STORE_DEPTH  = DEPTH - 2;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int GROUP_BITS   = 64;
  localparam int GROUPS       = (WIDTH + GROUP_BITS - 1) / GROUP_BITS;

  logic [STORE_DEPTH-1:0][WIDTH-1:0] store_data;
  logic [POINTER_BITS-1:0]           write_pointer;
  logic [POINTER_BITS-1:0]           read_pointer;
  logic [COUNT_BITS-1:0]             store_count;
  logic                              store_empty;
  logic                              store_read;
  logic                              store_write;
  logic                              bypass;

  logic [1:0][WIDTH-1:0]             slot_data;
  logic [1:0]                        slot_full;
  logic [1:0]                        slot_full_next;
  logic                              fill_slot;
  logic [GROUPS-1:0]                 read_slot;
  logic                              fill;

  assign store_empty = store_count == '0;
  assign fill        = !slot_full[fill_slot] & (push | !store_empty);
  assign store_read  = fill & !store_empty;
  assign bypass      = fill & store_empty;
  assign store_write = push & !bypass;
  assign count       = store_count + COUNT_BITS'(slot_full[0]) + COUNT_BITS'(slot_full[1]);

  // --------------------------------------------------------------------------
  // Ring
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (push) begin
      store_data[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      store_count   <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (store_read) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      store_count <= store_count + COUNT_BITS'(store_write) - COUNT_BITS'(store_read);
    end
  end

  // --------------------------------------------------------------------------
  // Head slots
  // --------------------------------------------------------------------------

  always_comb begin
    slot_full_next = slot_full;
    if (pop) begin
      slot_full_next[read_slot[0]] = 1'b0;
    end
    if (fill) begin
      slot_full_next[fill_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_full  <= '0;
      fill_slot  <= 1'b0;
      read_slot  <= '0;
      head_valid <= 1'b0;
    end else begin
      slot_full  <= slot_full_next;
      fill_slot  <= fill_slot ^ fill;
      read_slot  <= read_slot ^ {GROUPS{pop}};
      head_valid <= |slot_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      slot_data[fill_slot] <= store_empty ? push_data : store_data[read_pointer];
    end
  end

  // The read pointer is kept once for every 64 bits of the head, so that no
  // copy drives the select of the whole width on the way to the ports.
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      head_data[bit_index] = slot_data[read_slot[bit_index / GROUP_BITS]][bit_index];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Registers start in any state, so the checks wait for the first reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) head_valid == slot_full[read_slot[0]])
    else $error("beat buffer head flag differs from the read slot");

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) slot_full[!read_slot[0]] |-> slot_full[read_slot[0]])
    else $error("beat buffer slots filled out of turn");

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) read_slot == {GROUPS{read_slot[0]}})
    else $error("beat buffer read pointer copies differ");

endmodule
