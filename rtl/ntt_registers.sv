// ============================================================================
// ntt_registers.sv
// Control and status registers in the core domain
// ============================================================================

module ntt_registers
  import ntt_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       reset,

  // Fabric handshake
  input  logic                       request,
  input  logic [2:0]                 request_index,
  input  logic                       request_write,
  input  logic [4:0]                 request_data,
  output logic                       acknowledge,
  output logic [15:0]                read_data,

  // Table sets and sequencer
  output logic [1:0][PRIME_BITS-1:0] desc_prime,
  output logic [1:0]                 desc_inverse,
  output logic [1:0]                 desc_size,
  input  logic [1:0]                 set_valid,
  input  logic [1:0]                 set_in_use,
  input  logic [1:0]                 in_flight,
  input  logic                       tile_work,

  // Events
  input  logic                       invalid_set_event,
  input  logic                       framing_event,
  input  logic [4:0]                 event_label,
  input  logic                       transform_done
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [2:0] INDEX_ID          = 3'd0;
  localparam logic [2:0] INDEX_SET0_DESC   = 3'd1;
  localparam logic [2:0] INDEX_SET1_DESC   = 3'd2;
  localparam logic [2:0] INDEX_STATUS      = 3'd3;
  localparam logic [2:0] INDEX_ERROR       = 3'd4;
  localparam logic [2:0] INDEX_ERROR_LABEL = 3'd5;
  localparam logic [2:0] INDEX_DONE_COUNT  = 3'd6;

  // The fabric keeps the upper half of ID, which no other register uses.
  localparam logic [15:0] ID_LOW = 16'h5402;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic request_seen;
  logic access;
  logic write_access;

  ntt_sync u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_seen)
  );

  assign access       = request_seen & !acknowledge;
  assign write_access = access & request_write;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // request_data holds written bits {8, 4, 2, 1, 0}
  logic [1:0]  error_bits;
  logic [1:0]  error_clear;
  logic [4:0]  error_label;
  logic [15:0] done_count;

  assign error_clear = (write_access && request_index == INDEX_ERROR) ? request_data[1:0] : 2'b00;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      desc_prime   <= '0;
      desc_inverse <= '0;
      desc_size    <= '0;
      error_bits   <= '0;
      error_label  <= '0;
      done_count   <= '0;
    end else begin

      // Descriptors
      if (write_access && request_index == INDEX_SET0_DESC) begin
        desc_prime[0]   <= request_data[2:0];
        desc_inverse[0] <= request_data[3];
        desc_size[0]    <= request_data[4];
      end
      if (write_access && request_index == INDEX_SET1_DESC) begin
        desc_prime[1]   <= request_data[2:0];
        desc_inverse[1] <= request_data[3];
        desc_size[1]    <= request_data[4];
      end

      // Errors
      error_bits <= (error_bits & ~error_clear) | {framing_event, invalid_set_event};
      if (invalid_set_event) begin
        error_label <= event_label;
      end

      // Completed transforms
      if (transform_done) begin
        done_count <= done_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // The fabric can still take the read data for two of its edges after a
  // core reset starts, so they are loaded only outside the reset.
  always_ff @(posedge clk_core) begin
    if (access && !reset) begin
      case (request_index)
        INDEX_ID:          read_data <= ID_LOW;
        INDEX_SET0_DESC:   read_data <= {7'd0, desc_size[0], 3'd0, desc_inverse[0], 1'b0, desc_prime[0]};
        INDEX_SET1_DESC:   read_data <= {7'd0, desc_size[1], 3'd0, desc_inverse[1], 1'b0, desc_prime[1]};
        INDEX_STATUS:      read_data <= {9'd0, !tile_work, in_flight, set_in_use, set_valid};
        INDEX_ERROR:       read_data <= {14'd0, error_bits};
        INDEX_ERROR_LABEL: read_data <= {11'd0, error_label};
        INDEX_DONE_COUNT:  read_data <= done_count;
        default:           read_data <= 16'd0;
      endcase
    end
  end

endmodule
