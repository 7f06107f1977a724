diff --git a/rtl/ntt_command_delay.sv b/rtl/ntt_command_delay.sv
index d929c12..0d5ab33 100644
--- a/rtl/ntt_command_delay.sv
+++ b/rtl/ntt_command_delay.sv
@@ -23,7 +23,10 @@ module ntt_command_delay
   output logic                tx_first,
   output logic                tx_final,
   output logic                tx_set,
-  output logic [4:0]          tx_label
+  output logic [4:0]          tx_label,
+
+  // Records or words still due
+  output logic                pass_pending
 );
 
   // Positions of a pass follow each other without a gap, so each pass is
@@ -113,6 +116,7 @@ module ntt_command_delay
     end
   end
 
+  assign pass_pending     = head_valid | tail_valid | tx_active;
   assign tx_exchange      = tx_active & !tx_last_pass;
   assign tx_output        = tx_active & tx_last_pass;
   assign tx_slot_position = tx_position[2:0];
diff --git a/rtl/ntt_input_station.sv b/rtl/ntt_input_station.sv
index b008e6d..eebf16a 100644
--- a/rtl/ntt_input_station.sv
+++ b/rtl/ntt_input_station.sv
@@ -28,6 +28,7 @@ module ntt_input_station
   output logic [4:0]                          head_label,
   output logic                                between_items,
   output logic                                load_running,
+  output logic                                holds_item,
 
   // Lanes
   output logic [NUM_LANES-1:0][WORD_BITS-1:0] feed_data,
@@ -145,6 +146,36 @@ module ntt_input_station
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Items held
+  // --------------------------------------------------------------------------
+
+  // A beat with the first mark may wait behind beats that are still to be
+  // discarded, so the marks in the buffer are counted rather than read at
+  // the head. Beats without the mark between items start no item. The pop
+  // comes late from the sequencer, so it reaches the count one cycle later
+  // and is taken off in the comparison meanwhile.
+  logic [2:0] first_marks;
+  logic       first_pushed;
+  logic       first_popped;
+
+  assign first_pushed = push & port_tag[7];
+
+  always_ff @(posedge clk_core) begin
+    if (reset) begin
+      first_marks  <= '0;
+      first_popped <= 1'b0;
+    end else begin
+      first_marks  <= first_marks + 3'(first_pushed) - 3'(first_popped);
+      first_popped <= pop & head_first;
+    end
+  end
+
+  assign holds_item = first_pushed
+                    | (first_marks != 3'(first_popped))
+                    | (mode == MODE_DATA)
+                    | (mode == MODE_LOAD);
+
   // --------------------------------------------------------------------------
   // Errors
   // --------------------------------------------------------------------------
diff --git a/rtl/ntt_output_station.sv b/rtl/ntt_output_station.sv
index ebd0562..15c647a 100644
--- a/rtl/ntt_output_station.sv
+++ b/rtl/ntt_output_station.sv
@@ -27,6 +27,7 @@ module ntt_output_station
 
   // Sequencer and registers
   output logic                                output_high,
+  output logic                                holds_output,
   output logic                                transform_done
 );
 
@@ -91,6 +92,7 @@ module ntt_output_station
   // is valid, to give the port a known value from reset on.
   assign coef_out_tag = {head_tag[6], 1'b0, head_tag[5:0]} & {TAG_BITS{coef_out_valid}};
   assign output_high  = count >= HIGH_MARK;
+  assign holds_output = beat_valid | (count != '0);
 
   // Registered to keep the port handshake out of the count adder
   always_ff @(posedge clk_core) begin
diff --git a/rtl/ntt_registers.sv b/rtl/ntt_registers.sv
index 594e925..350955e 100644
--- a/rtl/ntt_registers.sv
+++ b/rtl/ntt_registers.sv
@@ -24,6 +24,7 @@ module ntt_registers
   input  logic [1:0]                 set_valid,
   input  logic [1:0]                 set_in_use,
   input  logic [1:0]                 in_flight,
+  input  logic                       tile_work,
 
   // Events
   input  logic                       invalid_set_event,
@@ -45,7 +46,7 @@ module ntt_registers
   localparam logic [2:0] INDEX_DONE_COUNT  = 3'd6;
 
   // The fabric keeps the upper half of ID, which no other register uses.
-  localparam logic [15:0] ID_LOW = 16'h5401;
+  localparam logic [15:0] ID_LOW = 16'h5402;
 
   // --------------------------------------------------------------------------
   // Handshake
@@ -129,7 +130,7 @@ module ntt_registers
         INDEX_ID:          read_data <= ID_LOW;
         INDEX_SET0_DESC:   read_data <= {7'd0, desc_size[0], 3'd0, desc_inverse[0], 1'b0, desc_prime[0]};
         INDEX_SET1_DESC:   read_data <= {7'd0, desc_size[1], 3'd0, desc_inverse[1], 1'b0, desc_prime[1]};
-        INDEX_STATUS:      read_data <= {10'd0, in_flight, set_in_use, set_valid};
+        INDEX_STATUS:      read_data <= {9'd0, !tile_work, in_flight, set_in_use, set_valid};
         INDEX_ERROR:       read_data <= {14'd0, error_bits};
         INDEX_ERROR_LABEL: read_data <= {11'd0, error_label};
         INDEX_DONE_COUNT:  read_data <= done_count;
diff --git a/rtl/ntt_sequencer.sv b/rtl/ntt_sequencer.sv
index 34bc94b..f42b4b1 100644
--- a/rtl/ntt_sequencer.sv
+++ b/rtl/ntt_sequencer.sv
@@ -46,7 +46,8 @@ module ntt_sequencer
   output logic [4:0]                 cmd_label,
   output logic                       cmd_tw_write,
   output logic [POS_BITS-1:0]        cmd_tw_addr,
-  output logic                       cmd_tw_set
+  output logic                       cmd_tw_set,
+  output logic                       table_write_pending
 );
 
   localparam int         DRAIN_BITS  = $clog2(PASS_GAP);
@@ -271,6 +272,20 @@ module ntt_sequencer
     end
   end
 
+  // The lanes hold a twiddle write in their command station for one more
+  // datapath edge before it reaches the bank.
+  logic table_write_station;
+
+  always_ff @(posedge clk_datapath) begin
+    if (reset) begin
+      table_write_station <= 1'b0;
+    end else begin
+      table_write_station <= cmd_tw_write;
+    end
+  end
+
+  assign table_write_pending = cmd_tw_write | table_write_station;
+
   // --------------------------------------------------------------------------
   // Bank drain
   // --------------------------------------------------------------------------
diff --git a/rtl/ntt_tile.sv b/rtl/ntt_tile.sv
index 936672f..d8ca898 100644
--- a/rtl/ntt_tile.sv
+++ b/rtl/ntt_tile.sv
@@ -109,6 +109,7 @@ module ntt_tile
   logic [4:0]                          head_label;
   logic                                between_items;
   logic                                load_running;
+  logic                                holds_item;
   logic                                take;
   logic                                take_last;
   logic [1:0]                          set_valid;
@@ -124,6 +125,10 @@ module ntt_tile
 
   // Status and events
   logic                                output_high;
+  logic                                holds_output;
+  logic                                pass_pending;
+  logic                                tile_work;
+  logic                                table_write_pending;
   logic [1:0]                          set_in_use;
   logic [1:0]                          in_flight;
   logic [1:0][PRIME_BITS-1:0]          desc_prime;
@@ -165,6 +170,7 @@ module ntt_tile
     .head_label        (head_label),
     .between_items     (between_items),
     .load_running      (load_running),
+    .holds_item        (holds_item),
     .feed_data         (feed_data),
     .invalid_set_event (invalid_set_event),
     .framing_event     (framing_event),
@@ -208,7 +214,8 @@ module ntt_tile
     .cmd_label     (cmd_label),
     .cmd_tw_write  (cmd_tw_write),
     .cmd_tw_addr   (cmd_tw_addr),
-    .cmd_tw_set    (cmd_tw_set)
+    .cmd_tw_set    (cmd_tw_set),
+    .table_write_pending (table_write_pending)
   );
 
   ntt_command_delay u_command_delay (
@@ -225,7 +232,8 @@ module ntt_tile
     .tx_first         (tx_first),
     .tx_final         (tx_final),
     .tx_set           (tx_set),
-    .tx_label         (tx_label)
+    .tx_label         (tx_label),
+    .pass_pending     (pass_pending)
   );
 
   // --------------------------------------------------------------------------
@@ -262,6 +270,7 @@ module ntt_tile
     .coef_out_data  (coef_out_data),
     .coef_out_tag   (coef_out_tag),
     .output_high    (output_high),
+    .holds_output   (holds_output),
     .transform_done (transform_done)
   );
 
@@ -291,6 +300,16 @@ module ntt_tile
     .read_data     (read_data)
   );
 
+  // An item is held from its first beat in the input port register to its
+  // last table write or output beat. The pass records cover the last pass
+  // between its last position and the first word at the transmit pins.
+  assign tile_work = holds_item
+                   | (|in_flight)
+                   | (|set_in_use)
+                   | table_write_pending
+                   | pass_pending
+                   | holds_output;
+
   ntt_registers u_registers (
     .clk_core          (clk_core),
     .reset             (core_reset),
@@ -306,6 +325,7 @@ module ntt_tile
     .set_valid         (set_valid),
     .set_in_use        (set_in_use),
     .in_flight         (in_flight),
+    .tile_work         (tile_work),
     .invalid_set_event (invalid_set_event),
     .framing_event     (framing_event),
     .event_label       (event_label),
