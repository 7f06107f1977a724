// ============================================================================
// ntt_ahb_slave.sv
// AHB-Lite slave for the control registers
// ============================================================================

module ntt_ahb_slave (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        core_in_reset,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Core handshake
  output logic        request,
  output logic [2:0]  request_index,
  output logic        request_write,
  output logic [4:0]  request_data,
  input  logic        acknowledge,
  input  logic [15:0] read_data
);

  localparam logic [2:0]  INDEX_ID        = 3'd0;
  localparam logic [2:0]  INDEX_SET0_DESC = 3'd1;
  localparam logic [2:0]  INDEX_SET1_DESC = 3'd2;
  localparam logic [2:0]  INDEX_UNMAPPED  = 3'd7;
  localparam logic [2:0]  SIZE_WORD       = 3'b010;
  localparam logic [15:0] ID_HIGH         = 16'h4E54;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    REQUEST,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        acknowledge_seen;
  logic        transfer;
  logic        address_error;
  logic        prime_error;
  logic [15:0] read_hold;

  ntt_sync u_acknowledge_sync (
    .clk (clk_fabric),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // --------------------------------------------------------------------------
  // Address and data checks
  // --------------------------------------------------------------------------

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1]
                  & (state == IDLE || state == ERROR_SECOND);

  assign address_error = (ahb_hsize != SIZE_WORD)
                       | (ahb_haddr[1:0] != 2'b00)
                       | (ahb_haddr[11:5] != 7'd0)
                       | (ahb_haddr[4:2] == INDEX_UNMAPPED);

  assign prime_error = request_write
                     & (request_index == INDEX_SET0_DESC || request_index == INDEX_SET1_DESC)
                     & (ahb_hwdata[2:1] == 2'b11);

  // --------------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------------

  // A new request waits for the acknowledge of the previous one to fall,
  // which also covers a request abandoned by a reset of either domain.
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      state   <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          if (transfer && (address_error || core_in_reset)) begin
            state <= ERROR_FIRST;
          end else if (transfer) begin
            state <= WAIT;
          end else begin
            state <= IDLE;
          end
        end

        WAIT: begin
          if (prime_error || core_in_reset) begin
            state <= ERROR_FIRST;
          end else if (!acknowledge_seen) begin
            state   <= REQUEST;
            request <= 1'b1;
          end
        end

        REQUEST: begin
          if (core_in_reset) begin
            state   <= ERROR_FIRST;
            request <= 1'b0;
          end else if (acknowledge_seen) begin
            state   <= IDLE;
            request <= 1'b0;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Held transfer and read data
  // --------------------------------------------------------------------------

  // The core can still take the held transfer for a few of its edges after
  // a fabric reset drops the request, so nothing is loaded in the reset.
  always_ff @(posedge clk_fabric) begin
    if (transfer && rst_fabric_n) begin
      request_index <= ahb_haddr[4:2];
      request_write <= ahb_hwrite;
    end
    if (state == WAIT && rst_fabric_n) begin
      request_data <= {ahb_hwdata[8], ahb_hwdata[4], ahb_hwdata[2:0]};
    end
    if (state == REQUEST && acknowledge_seen && rst_fabric_n) begin
      read_hold <= read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  assign ahb_hreadyout = (state == IDLE) || (state == ERROR_SECOND);
  assign ahb_hresp     = (state == ERROR_FIRST) || (state == ERROR_SECOND);
  assign ahb_hrdata    = {(request_index == INDEX_ID) ? ID_HIGH : 16'd0, read_hold};

endmodule
