// ============================================================================
// ntt_beat_buffer.sv
// Beat buffer with a registered head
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

  // The head register is one of the DEPTH entries and the rest form a ring.
  // Only the head sees the pop, so a late pop drives a narrow load enable.
  localparam int STORE_DEPTH  = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [STORE_DEPTH-1:0][WIDTH-1:0] store_data;
  logic [POINTER_BITS-1:0]           write_pointer;
  logic [POINTER_BITS-1:0]           read_pointer;
  logic [COUNT_BITS-1:0]             store_count;
  logic                              store_empty;
  logic                              head_open;
  logic                              store_read;
  logic                              bypass;
  logic                              store_write;

  assign store_empty = store_count == '0;
  assign head_open   = pop | !head_valid;
  assign store_read  = head_open & !store_empty;
  assign bypass      = head_open & store_empty & push;
  assign store_write = push & !bypass;
  assign count       = store_count + COUNT_BITS'(head_valid);

  // Ring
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

  // Head
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & !pop) | store_read | bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (store_read) begin
      head_data <= store_data[read_pointer];
    end else if (bypass) begin
      head_data <= push_data;
    end
  end

endmodule
