// ============================================================================
// ntt_input_station.sv
// Input beat buffer, item framing and lane feed
// ============================================================================

module ntt_input_station
  import ntt_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                clk_datapath,
  input  logic                                reset,

  // Coefficient input
  input  logic                                coef_in_valid,
  output logic                                coef_in_ready,
  input  logic [BEAT_BITS-1:0]                coef_in_data,
  input  logic [TAG_BITS-1:0]                 coef_in_tag,

  // Sequencer
  input  logic [1:0]                          set_valid,
  input  logic                                take,
  input  logic                                take_last,
  output logic [2:0]                          beat_count,
  output logic                                head_valid,
  output logic                                head_first,
  output logic                                head_kind,
  output logic                                head_set,
  output logic [4:0]                          head_label,
  output logic                                between_items,
  output logic                                load_running,
  output logic                                holds_item,

  // Lanes
  output logic [NUM_LANES-1:0][WORD_BITS-1:0] feed_data,

  // Errors
  output logic                                invalid_set_event,
  output logic                                framing_event,
  output logic [4:0]                          event_label
);

  localparam int DEPTH = 4;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  // These registers take every edge of the ungated core clock, because a
  // beat can be taken during a stall. The ports drive nothing else.
  logic                 port_valid;
  logic                 port_ready;
  logic [BEAT_BITS-1:0] port_data;
  logic [TAG_BITS-1:0]  port_tag;

  always_ff @(posedge clk_core) begin
    port_valid <= coef_in_valid;
    port_ready <= coef_in_ready;
    port_data  <= coef_in_data;
    port_tag   <= coef_in_tag;
  end

  // --------------------------------------------------------------------------
  // Beat buffer
  // --------------------------------------------------------------------------

  logic                         push;
  logic                         pop;
  logic                         discard;
  logic [2:0]                   buffer_count;
  logic [2:0]                   count_next;
  logic                         ready_idle;
  logic                         ready_taken;
  logic [BEAT_BITS-1:0]         head_data;
  logic [TAG_BITS-1:0]          head_tag;

  assign push       = port_valid & port_ready;
  assign pop        = take | discard;
  assign beat_count = buffer_count + 3'(push);
  assign count_next = beat_count - 3'(pop);

  ntt_beat_buffer #(
    .WIDTH (BEAT_BITS + TAG_BITS),
    .DEPTH (DEPTH)
  ) u_buffer (
    .clk        (clk_core),
    .reset      (reset),
    .push       (push),
    .push_data  ({port_tag, port_data}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  ({head_tag, head_data}),
    .count      (buffer_count)
  );

  // Ready is registered both for a beat taken at the edge and for none, and
  // the registered valid selects one. The beat in the port register then
  // counts against the buffer without a port input reaching a ready flop.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      ready_idle  <= 1'b0;
      ready_taken <= 1'b0;
    end else begin
      ready_idle  <= count_next != 3'(DEPTH);
      ready_taken <= count_next < (coef_in_ready ? 3'(DEPTH - 1) : 3'(DEPTH));
    end
  end

  assign coef_in_ready = port_valid ? ready_taken : ready_idle;

  assign head_first = head_tag[7];
  assign head_kind  = head_tag[6];
  assign head_set   = head_tag[5];
  assign head_label = head_tag[4:0];

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_SKIP,
    MODE_DATA,
    MODE_LOAD
  } mode_t;

  mode_t mode;

  assign between_items = (mode == MODE_IDLE) || (mode == MODE_SKIP);
  assign load_running  = mode == MODE_LOAD;

  // Beats between items are discarded unless they open a load or a
  // transform whose set is valid, which wait for the sequencer.
  assign discard = head_valid & between_items
                 & (!head_first | (!head_kind & !set_valid[head_set]));

  // After a core reset, beats up to the first mark are skipped silently.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      mode <= MODE_SKIP;
    end else if (take && take_last) begin
      mode <= MODE_IDLE;
    end else if (take && between_items) begin
      mode <= head_kind ? MODE_LOAD : MODE_DATA;
    end else if (discard && head_first) begin
      mode <= MODE_SKIP;
    end
  end

  // --------------------------------------------------------------------------
  // Items held
  // --------------------------------------------------------------------------

  // A beat with the first mark may wait behind beats that are still to be
  // discarded, so the marks in the buffer are counted rather than read at
  // the head. Beats without the mark between items start no item. The pop
  // comes late from the sequencer, so it reaches the count one cycle later
  // and is taken off in the comparison meanwhile.
  logic [2:0] first_marks;
  logic       first_pushed;
  logic       first_popped;

  assign first_pushed = push & port_tag[7];

  always_ff @(posedge clk_core) begin
    if (reset) begin
      first_marks  <= '0;
      first_popped <= 1'b0;
    end else begin
      first_marks  <= first_marks + 3'(first_pushed) - 3'(first_popped);
      first_popped <= pop & head_first;
    end
  end

  assign holds_item = first_pushed
                    | (first_marks != 3'(first_popped))
                    | (mode == MODE_DATA)
                    | (mode == MODE_LOAD);

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------

  // Registered because the registers sit at the far edge of the tile
  always_ff @(posedge clk_core) begin
    if (reset) begin
      invalid_set_event <= 1'b0;
      framing_event     <= 1'b0;
    end else begin
      invalid_set_event <= discard & head_first;
      framing_event     <= (discard & !head_first & (mode == MODE_IDLE))
                         | (take & (mode == MODE_DATA) & (head_first | head_kind))
                         | (take & (mode == MODE_LOAD) & (head_first | !head_kind));
    end
  end

  always_ff @(posedge clk_core) begin
    event_label <= head_label;
  end

  // --------------------------------------------------------------------------
  // Lane feed
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_datapath) begin
    feed_data <= head_data;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Registers start in any state, so the checks wait for the first reset.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk_core) disable iff (reset !== 1'b0 || !checks_armed) pop |-> head_valid)
    else $error("input buffer popped while empty");

  assert property (@(posedge clk_core) disable iff (reset !== 1'b0 || !checks_armed) !(take && discard))
    else $error("input beat both taken and discarded");

  assert property (@(posedge clk_core) disable iff (reset !== 1'b0 || !checks_armed) push |-> buffer_count != 3'(DEPTH))
    else $error("input buffer overflow");

endmodule
