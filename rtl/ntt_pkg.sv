// ============================================================================
// ntt_pkg.sv
// Shared sizes, codes and latencies of the tile
// ============================================================================

package ntt_pkg;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------

  localparam int NUM_LANES   = 8;
  localparam int COEF_BITS   = 28;
  localparam int WORD_BITS   = 56;
  localparam int BEAT_BITS   = 448;
  localparam int TAG_BITS    = 8;
  localparam int KS_BITS     = 512;
  localparam int BANK_WORDS  = 256;
  localparam int BANK_BITS   = 64;
  localparam int ADDR_BITS   = 8;
  localparam int POS_BITS    = 9;
  localparam int PRIME_BITS  = 3;
  localparam int NUM_PRIMES  = 6;

  // --------------------------------------------------------------------------
  // Scan chains
  // --------------------------------------------------------------------------

  localparam int LANE_SCAN_CHAINS   = 12;
  localparam int TOP_CORE_CHAINS    = 11;
  localparam int TOP_FABRIC_CHAINS  = 1;
  localparam int TILE_SCAN_CHAINS   = NUM_LANES * LANE_SCAN_CHAINS + TOP_CORE_CHAINS + TOP_FABRIC_CHAINS;

  // --------------------------------------------------------------------------
  // Lane commands
  // --------------------------------------------------------------------------

  localparam logic [2:0] OP_NONE  = 3'd0;
  localparam logic [2:0] OP_PASS1 = 3'd2;
  localparam logic [2:0] OP_PASS2 = 3'd3;
  localparam logic [2:0] OP_PASS3 = 3'd4;

  localparam logic SIZE_4096 = 1'b0;
  localparam logic SIZE_1024 = 1'b1;

  // --------------------------------------------------------------------------
  // Pass lengths
  // --------------------------------------------------------------------------

  localparam int PASS_LENGTH_4096 = 256;
  localparam int PASS_LENGTH_1024 = 64;
  localparam int LOAD_LENGTH_4096 = 512;
  localparam int LOAD_LENGTH_1024 = 64;

  // --------------------------------------------------------------------------
  // Latencies
  // --------------------------------------------------------------------------

  // Cycles of a Montgomery product, operands to result.
  localparam int MONT_LATENCY = 4;

  // Cycles from a command at the lane pins to its word at the transmit pins:
  // command station 1, bank read 1, twiddle product 4, engine stages 9, 5, 5
  // and 5, weight product 4, pair buffer 17 and transmit station 1.
  localparam int LANE_TX_LATENCY = 52;

  // Least cycles from the last position of a pass that writes a bank to the
  // first position of a pass that reads it. The bank takes the last word 4
  // edges after the transmit station (crossbar station, receive station,
  // bank write register, bank), and a read reaches the bank 2 edges after
  // its command.
  localparam int PASS_GAP = LANE_TX_LATENCY + 3;

  // --------------------------------------------------------------------------
  // Primes
  // --------------------------------------------------------------------------

  function automatic logic [COEF_BITS-1:0] prime_value(input logic [PRIME_BITS-1:0] index);
    case (index)
      3'd0:    prime_value = 28'd134250497;
      3'd1:    prime_value = 28'd134348801;
      3'd2:    prime_value = 28'd136314881;
      3'd3:    prime_value = 28'd138412033;
      3'd4:    prime_value = 28'd167772161;
      3'd5:    prime_value = 28'd268369921;
      default: prime_value = 28'd134250497;
    endcase
  endfunction

endpackage
