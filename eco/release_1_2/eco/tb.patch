diff --git a/tb/ntt_tb_register_netlist_probe.sv b/tb/ntt_tb_register_netlist_probe.sv
new file mode 100644
index 0000000..1b27ed5
--- /dev/null
+++ b/tb/ntt_tb_register_netlist_probe.sv
@@ -0,0 +1,276 @@
+// ============================================================================
+// ntt_tb_register_netlist_probe.sv
+// Register probe of the tile netlists, on flop instance names
+// ============================================================================
+
+// Synthesis keeps the register names in the flop instances of the flat top
+// (u_registers.done_count[0]$_DFFE_PP_), and the layout keeps them when it
+// swaps in scan flops. Every flop drives QN alone, so the probe reads the
+// inverted outputs, and it loads DONE_COUNT through the D pins.
+module ntt_tb_register_netlist_probe (
+  input logic        clk_core,
+  input logic        rst_core_n,
+  input logic        coef_in_valid,
+  input logic        coef_in_ready,
+  input logic        coef_in_first,
+  input logic [15:0] done_count_n,
+  input logic        framing_n,
+  input logic        request_seen_n,
+  input logic        acknowledge_n,
+  input logic        request_write_n,
+  input logic [2:0]  request_index_n,
+  input logic        request_clear_n
+);
+
+  localparam int TRIALS = 256;
+
+  // Core edges from a stray beat taken at the port to the edge that sets
+  // FRAMING, measured on the RTL with its framing_event. The probe checks it
+  // again at every edge that FRAMING rises.
+  localparam int FRAMING_LEAD = 3;
+
+  localparam logic [2:0] INDEX_ERROR = 3'd4;
+
+  string test_name;
+  int    cycle = 0;
+
+  logic [15:0] done_count;
+  logic [15:0] done_load = '0;
+
+  assign done_count = ~done_count_n;
+
+  initial begin
+    if (!$value$plusargs("test=%s", test_name)) begin
+      test_name = "workload";
+    end
+  end
+
+  always @(posedge clk_core) begin
+    cycle <= cycle + 1;
+  end
+
+  // --------------------------------------------------------------------------
+  // DONE_COUNT load
+  // --------------------------------------------------------------------------
+
+  int start      = -1;
+  bit deposited  = 1'b0;
+  bit wrapped    = 1'b0;
+  int last_count = -1;
+
+  task automatic force_done_count();
+    force ntt_tile.\u_registers.done_count[0]$_DFFE_PP_ .D = done_load[0];
+    force ntt_tile.\u_registers.done_count[1]$_DFFE_PP_ .D = done_load[1];
+    force ntt_tile.\u_registers.done_count[2]$_DFFE_PP_ .D = done_load[2];
+    force ntt_tile.\u_registers.done_count[3]$_DFFE_PP_ .D = done_load[3];
+    force ntt_tile.\u_registers.done_count[4]$_DFFE_PP_ .D = done_load[4];
+    force ntt_tile.\u_registers.done_count[5]$_DFFE_PP_ .D = done_load[5];
+    force ntt_tile.\u_registers.done_count[6]$_DFFE_PP_ .D = done_load[6];
+    force ntt_tile.\u_registers.done_count[7]$_DFFE_PP_ .D = done_load[7];
+    force ntt_tile.\u_registers.done_count[8]$_DFFE_PP_ .D = done_load[8];
+    force ntt_tile.\u_registers.done_count[9]$_DFFE_PP_ .D = done_load[9];
+    force ntt_tile.\u_registers.done_count[10]$_DFFE_PP_ .D = done_load[10];
+    force ntt_tile.\u_registers.done_count[11]$_DFFE_PP_ .D = done_load[11];
+    force ntt_tile.\u_registers.done_count[12]$_DFFE_PP_ .D = done_load[12];
+    force ntt_tile.\u_registers.done_count[13]$_DFFE_PP_ .D = done_load[13];
+    force ntt_tile.\u_registers.done_count[14]$_DFFE_PP_ .D = done_load[14];
+    force ntt_tile.\u_registers.done_count[15]$_DFFE_PP_ .D = done_load[15];
+  endtask
+
+  task automatic release_done_count();
+    release ntt_tile.\u_registers.done_count[0]$_DFFE_PP_ .D;
+    release ntt_tile.\u_registers.done_count[1]$_DFFE_PP_ .D;
+    release ntt_tile.\u_registers.done_count[2]$_DFFE_PP_ .D;
+    release ntt_tile.\u_registers.done_count[3]$_DFFE_PP_ .D;
+    release ntt_tile.\u_registers.done_count[4]$_DFFE_PP_ .D;
+    release ntt_tile.\u_registers.done_count[5]$_DFFE_PP_ .D;
+    release ntt_tile.\u_registers.done_count[6]$_DFFE_PP_ .D;
+    release ntt_tile.\u_registers.done_count[7]$_DFFE_PP_ .D;
+    release ntt_tile.\u_registers.done_count[8]$_DFFE_PP_ .D;
+    release ntt_tile.\u_registers.done_count[9]$_DFFE_PP_ .D;
+    release ntt_tile.\u_registers.done_count[10]$_DFFE_PP_ .D;
+    release ntt_tile.\u_registers.done_count[11]$_DFFE_PP_ .D;
+    release ntt_tile.\u_registers.done_count[12]$_DFFE_PP_ .D;
+    release ntt_tile.\u_registers.done_count[13]$_DFFE_PP_ .D;
+    release ntt_tile.\u_registers.done_count[14]$_DFFE_PP_ .D;
+    release ntt_tile.\u_registers.done_count[15]$_DFFE_PP_ .D;
+  endtask
+
+  // The D pins are forced across one rising edge, so every bit takes the
+  // value whatever its enable, and the counter then counts on from it.
+  initial begin
+    if ($value$plusargs("done_start=%d", start)) begin
+      wait (ntt_tile_tb.checks_armed);
+      repeat (2) @(negedge clk_core);
+      done_load = 16'(start);
+      force_done_count();
+      @(negedge clk_core);
+      release_done_count();
+      deposited = (done_count === 16'(start));
+      $display("PROBE NOTE DONE_COUNT loaded with %0d at core cycle %0d, reads %0d", start, cycle, done_count);
+    end
+  end
+
+  always @(negedge clk_core) begin
+    if (deposited && rst_core_n === 1'b1) begin
+      if (last_count == 16'hFFFF && done_count === 16'h0000) begin
+        wrapped = 1'b1;
+        $display("PROBE NOTE DONE_COUNT wrapped to 0 at core cycle %0d", cycle);
+      end
+      last_count = int'(done_count);
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // ERROR write race
+  // --------------------------------------------------------------------------
+
+  int clear_cycle [TRIALS];
+  int stray_cycle [TRIALS];
+  int rise_cycle  [TRIALS];
+  int clears      [TRIALS];
+  int strays      [TRIALS];
+  int rises       [TRIALS];
+  bit framing_before = 1'b0;
+
+  // A write reaches the registers at the edge where the synchronized request
+  // is high and the acknowledge still low.
+  always @(posedge clk_core) begin
+    int trial;
+
+    trial = ntt_tile_tb.race_trial;
+    if (rst_core_n === 1'b1 && trial >= 0 && trial < TRIALS) begin
+      if (request_seen_n === 1'b0 && acknowledge_n === 1'b1 && request_write_n === 1'b0 &&
+          request_index_n === ~INDEX_ERROR && request_clear_n === 1'b0) begin
+        clears[trial]++;
+        clear_cycle[trial] = cycle;
+      end
+      if (coef_in_valid === 1'b1 && coef_in_ready === 1'b1 && coef_in_first === 1'b0) begin
+        strays[trial]++;
+        stray_cycle[trial] = cycle;
+      end
+      if (framing_n === 1'b0 && !framing_before) begin
+        rises[trial]++;
+        rise_cycle[trial] = cycle - 1;
+      end
+    end
+    framing_before = (framing_n === 1'b0);
+  end
+
+  // The error's edge is the stray beat's plus the lead. FRAMING must rise
+  // there whenever the clear came first, and nowhere else.
+  function automatic void report_race();
+    string failures;
+    bit    clear_wins;
+    int    shift;
+    int    lead;
+    int    trials;
+    int    hits;
+    int    leads_seen;
+    int    event_cycle;
+    bit    expected;
+    bit    read;
+
+    clear_wins = $test$plusargs("race_clear_wins");
+    shift      = 0;
+    void'($value$plusargs("race_lead_shift=%d", shift));
+    lead       = FRAMING_LEAD + shift;
+    trials     = ntt_tile_tb.race_trials_run;
+    failures   = "";
+    hits       = 0;
+    leads_seen = 0;
+    for (int trial = 0; trial < trials && trial < TRIALS; trial++) begin
+      read = ntt_tile_tb.race_reads[trial];
+      if (clears[trial] != 1 || strays[trial] != 1) begin
+        failures = {failures, $sformatf(" trial %0d saw %0d clears and %0d stray beats", trial, clears[trial],
+                                        strays[trial])};
+        continue;
+      end
+      event_cycle = stray_cycle[trial] + lead;
+      expected    = event_cycle >= clear_cycle[trial];
+      if (event_cycle == clear_cycle[trial]) begin
+        hits++;
+        expected = !clear_wins;
+      end
+      if (rises[trial] > 0) begin
+        leads_seen++;
+      end
+      if (rises[trial] > 1 || (rises[trial] == 1 && rise_cycle[trial] != event_cycle)) begin
+        failures = {failures, $sformatf(" trial %0d: FRAMING rose %0d times, at %0d, expected at %0d", trial,
+                                        rises[trial], rise_cycle[trial] - ntt_tile_tb.race_start_cycle[trial],
+                                        event_cycle - ntt_tile_tb.race_start_cycle[trial])};
+      end else if (event_cycle > clear_cycle[trial] && rises[trial] != 1) begin
+        failures = {failures, $sformatf(" trial %0d: FRAMING did not rise after the clear", trial)};
+      end
+      $display("PROBE NOTE trial %2d: write at %5.3f ns, clear %0d and error %0d cycles after the start, FRAMING reads %0d",
+               trial, ntt_tile_tb.race_offset[trial], clear_cycle[trial] - ntt_tile_tb.race_start_cycle[trial],
+               event_cycle - ntt_tile_tb.race_start_cycle[trial], read);
+      if (read != expected) begin
+        failures = {failures, $sformatf(" trial %0d read %0d, expected %0d", trial, read, expected)};
+      end
+    end
+    if (trials == 0) begin
+      failures = {failures, " no trial run"};
+    end else if (hits == 0) begin
+      failures = {failures, " no trial put the clear and the error in one cycle"};
+    end else if (leads_seen == 0) begin
+      failures = {failures, " FRAMING never rose, so the lead was not checked"};
+    end
+    if (failures == "") begin
+      $display("PROBE PASS error_write_race: %0d trials, %0d with the clear and the error in one cycle, lead of %0d cycles seen in %0d",
+               trials, hits, lead, leads_seen);
+    end else begin
+      $display("PROBE FAIL error_write_race:%s", failures);
+    end
+  endfunction
+
+  final begin
+    if (test_name == "error_write_race") begin
+      report_race();
+    end
+    if (test_name == "done_count_wrap") begin
+      if (deposited && wrapped) begin
+        $display("PROBE PASS done_count_wrap: loaded with %0d and wrapped to 0", start);
+      end else begin
+        $display("PROBE FAIL done_count_wrap: loaded %0d, wrapped %0d", deposited, wrapped);
+      end
+    end
+  end
+
+endmodule
+
+bind ntt_tile ntt_tb_register_netlist_probe u_register_probe (
+  .clk_core        (clk_core),
+  .rst_core_n      (rst_core_n),
+  .coef_in_valid   (coef_in_valid),
+  .coef_in_ready   (coef_in_ready),
+  .coef_in_first   (coef_in_tag[7]),
+  .done_count_n    ({
+    \u_registers.done_count[15]$_DFFE_PP_ .QN,
+    \u_registers.done_count[14]$_DFFE_PP_ .QN,
+    \u_registers.done_count[13]$_DFFE_PP_ .QN,
+    \u_registers.done_count[12]$_DFFE_PP_ .QN,
+    \u_registers.done_count[11]$_DFFE_PP_ .QN,
+    \u_registers.done_count[10]$_DFFE_PP_ .QN,
+    \u_registers.done_count[9]$_DFFE_PP_ .QN,
+    \u_registers.done_count[8]$_DFFE_PP_ .QN,
+    \u_registers.done_count[7]$_DFFE_PP_ .QN,
+    \u_registers.done_count[6]$_DFFE_PP_ .QN,
+    \u_registers.done_count[5]$_DFFE_PP_ .QN,
+    \u_registers.done_count[4]$_DFFE_PP_ .QN,
+    \u_registers.done_count[3]$_DFFE_PP_ .QN,
+    \u_registers.done_count[2]$_DFFE_PP_ .QN,
+    \u_registers.done_count[1]$_DFFE_PP_ .QN,
+    \u_registers.done_count[0]$_DFFE_PP_ .QN
+  }),
+  .framing_n       (\u_registers.error_bits[1]$_DFF_P_ .QN),
+  .request_seen_n  (\u_registers.u_request_sync.stage2$_DFF_P_ .QN),
+  .acknowledge_n   (\u_registers.acknowledge$_SDFF_PP0_ .QN),
+  .request_write_n (\u_ahb_slave.request_write$_DFFE_PP_ .QN),
+  .request_index_n ({
+    \u_ahb_slave.request_index[2]$_DFFE_PP_ .QN,
+    \u_ahb_slave.request_index[1]$_DFFE_PP_ .QN,
+    \u_ahb_slave.request_index[0]$_DFFE_PP_ .QN
+  }),
+  .request_clear_n (\u_ahb_slave.request_data[1]$_DFFE_PP_ .QN)
+);
diff --git a/tb/ntt_tile_tb.sv b/tb/ntt_tile_tb.sv
index a921711..9f99c1a 100644
--- a/tb/ntt_tile_tb.sv
+++ b/tb/ntt_tile_tb.sv
@@ -48,7 +48,8 @@ module ntt_tile_tb;
   localparam logic [31:0] REG_ERROR_LABEL = 32'h14;
   localparam logic [31:0] REG_DONE_COUNT  = 32'h18;
 
-  localparam logic [31:0] ID_VALUE          = 32'h4E54_5401;
+  localparam logic [31:0] ID_VALUE          = 32'h4E54_5402;
+  localparam logic [31:0] STATUS_IDLE       = 32'h40;
   localparam logic [31:0] ERROR_INVALID_SET = 32'h1;
   localparam logic [31:0] ERROR_FRAMING     = 32'h2;
 
@@ -854,6 +855,272 @@ module ntt_tile_tb;
     run_work(WORK_STRAY);
   endtask
 
+  // --------------------------------------------------------------------------
+  // IDLE model
+  // --------------------------------------------------------------------------
+
+  localparam int EDGE_OPEN = 32'h7FFF_FFFF;
+
+  localparam logic [31:0] STATUS_WORK = 32'h3C;
+
+  localparam int ITEM_TRANSFORM = 0;
+  localparam int ITEM_LOAD      = 1;
+  localparam int ITEM_DISCARDED = 2;
+
+  localparam int IDLE_ZERO   = 0;
+  localparam int IDLE_ONE    = 1;
+  localparam int IDLE_EITHER = 2;
+  localparam int IDLE_NONE   = 3;
+
+  // Ends seen at the ports, in edges after the beat that decides them, with
+  // up to three beats waiting ahead of it in the input buffer
+  localparam int LOAD_END_FIRST      = 4;
+  localparam int LOAD_END_LAST       = 7;
+  localparam int DISCARD_END_FIRST   = 2;
+  localparam int DISCARD_END_LAST    = 5;
+
+  // Edges are numbered as core_cycle reads at them. An item holds IDLE at 0
+  // in reads sampled from edge first + 1 to zero_until, and releases it from
+  // edge one_from on. Reads sampled between the two may return either value.
+  typedef struct {
+    int kind;
+    int first;
+    int zero_until;
+    int one_from;
+    int end_beat;
+    int end_last;
+    int free_edges;
+    int behind;
+  } idle_item_t;
+
+  idle_item_t idle_items [$];
+  int         idle_release [$];
+  int         pending_ends [$];
+  int         transform_item [MAX_TRANSFORMS] = '{default: -1};
+  int         load_item = -1;
+  int         load_first_edge [2] = '{-1, -1};
+  realtime    core_edge_time [$];
+  int         idle_reads [3] = '{0, 0, 0};
+  int         tail_reads = 0;
+  int         idle_verdicts [$];
+
+  // A load ends when the lanes write its last beat, and a discarded
+  // transform when its first beat is dropped. Both fall a few edges after
+  // the deciding beat, plus one for every edge at which the datapath stalls.
+  function automatic void end_after(int index, int beat_edge, int end_first, int end_last);
+    idle_items[index].end_beat   = beat_edge;
+    idle_items[index].zero_until = beat_edge + end_first;
+    idle_items[index].end_last   = end_last;
+    pending_ends.push_back(index);
+  endfunction
+
+  function automatic void add_item(int kind, int first);
+    idle_item_t item;
+
+    item.kind       = kind;
+    item.first      = first;
+    item.zero_until = EDGE_OPEN;
+    item.one_from    = EDGE_OPEN;
+    item.end_beat   = -1;
+    item.end_last   = 0;
+    item.free_edges = 0;
+    item.behind     = -1;
+
+    // A dropped first beat can also wait behind the held beats of an
+    // unfinished item, so it is released no earlier than that item.
+    if (kind == ITEM_DISCARDED) begin
+      update_release();
+      for (int index = idle_items.size() - 1; index >= 0; index--) begin
+        if (idle_release[index] > first) begin
+          item.behind = index;
+          break;
+        end
+      end
+    end
+    idle_items.push_back(item);
+    if (kind == ITEM_DISCARDED) begin
+      end_after(idle_items.size() - 1, first, DISCARD_END_FIRST, DISCARD_END_LAST);
+    end
+  endfunction
+
+  function automatic void update_release();
+    int edge_number;
+
+    idle_release.delete();
+    foreach (idle_items[index]) begin
+      edge_number = idle_items[index].one_from;
+      if (idle_items[index].behind >= 0 && idle_release[idle_items[index].behind] > edge_number) begin
+        edge_number = idle_release[idle_items[index].behind];
+      end
+      idle_release.push_back(edge_number);
+    end
+  endfunction
+
+  // Only a transform between its first beat and its last output beat can
+  // stall the datapath, by a short input in pass 1 or by a full output buffer.
+  function automatic bit stall_possible(int edge_number);
+    foreach (idle_items[index]) begin
+      if (idle_items[index].kind == ITEM_TRANSFORM && idle_items[index].first < edge_number &&
+          idle_items[index].one_from >= edge_number) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic void transform_ended(int transform, int edge_number);
+    int index;
+
+    index = transform_item[transform];
+    if (index >= 0) begin
+      idle_items[index].zero_until = edge_number;
+      idle_items[index].one_from    = edge_number + 1;
+    end
+  endfunction
+
+  // A core reset ends every item, and it may act one edge late.
+  function automatic void idle_core_reset(int edge_number);
+    foreach (idle_items[index]) begin
+      if (idle_items[index].zero_until > edge_number - 1) begin
+        idle_items[index].zero_until = edge_number - 1;
+      end
+      if (idle_items[index].one_from > edge_number + 2) begin
+        idle_items[index].one_from = edge_number + 2;
+      end
+    end
+    pending_ends.delete();
+    load_item       = -1;
+    load_first_edge = '{-1, -1};
+  endfunction
+
+  always @(posedge clk_core) begin : item_monitor
+    int index;
+
+    core_edge_time.push_back($realtime);
+
+    // items from their first beat, and a load's end from its last beat
+    if (coef_in_valid === 1'b1 && coef_in_ready === 1'b1 && !core_in_reset) begin
+      if (input_current.beat == 0 && input_current.tag[7] == 1'b1) begin
+        if (input_current.transform >= 0) begin
+          transform_item[input_current.transform] = idle_items.size();
+          add_item(ITEM_TRANSFORM, core_cycle);
+        end else if (input_current.load >= 0) begin
+          load_item = idle_items.size();
+          load_first_edge[input_current.tag[5]] = core_cycle;
+          add_item(ITEM_LOAD, core_cycle);
+        end else begin
+          add_item(ITEM_DISCARDED, core_cycle);
+        end
+      end
+      if (input_current.load >= 0 && input_current.last && load_item >= 0) begin
+        end_after(load_item, core_cycle, LOAD_END_FIRST, LOAD_END_LAST);
+        load_item = -1;
+      end
+    end
+
+    // latest end, counted in edges at which no stall can fall
+    for (int pending = pending_ends.size() - 1; pending >= 0; pending--) begin
+      index = pending_ends[pending];
+      if (core_cycle > idle_items[index].end_beat && !stall_possible(core_cycle)) begin
+        idle_items[index].free_edges++;
+        if (idle_items[index].free_edges == idle_items[index].end_last) begin
+          idle_items[index].one_from = core_cycle + 1;
+          pending_ends.delete(pending);
+        end
+      end
+    end
+  end
+
+  // Output of a transform taken since the last core reset, begun before the
+  // window and not ended in it
+  function automatic bit output_running(int first_edge, int last_edge);
+    for (int transform = 0; transform < transform_count; transform++) begin
+      if (first_out_cycle[transform] > core_reset_fall && first_out_cycle[transform] <= first_edge &&
+          (last_out_cycle[transform] < 0 || last_out_cycle[transform] >= last_edge)) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic int idle_expected_at(int edge_number);
+    bit either;
+
+    either = 1'b0;
+    foreach (idle_items[index]) begin
+      if (edge_number > idle_items[index].first && edge_number < idle_release[index]) begin
+        if (edge_number <= idle_items[index].zero_until) begin
+          return IDLE_ZERO;
+        end
+        either = 1'b1;
+      end
+    end
+    return either ? IDLE_EITHER : IDLE_ONE;
+  endfunction
+
+  // A read samples the core domain at one edge strictly between the fabric
+  // edge that takes its address phase and the one that ends its data phase,
+  // so IDLE is judged against every edge of that window.
+  function automatic int check_idle_read(ahb_request_t request, ahb_response_t response);
+    bit seen [3];
+    int expected;
+    int verdict;
+    int first_edge;
+    int last_edge;
+
+    if (request.write || !request.select || !(request.trans inside {HTRANS_NONSEQ, HTRANS_SEQ}) ||
+        request.size != HSIZE_WORD || request.address[11:0] != REG_STATUS[11:0] || response.aborted ||
+        response.error) begin
+      return IDLE_NONE;
+    end
+
+    update_release();
+    seen       = '{1'b0, 1'b0, 1'b0};
+    first_edge = -1;
+    last_edge  = -1;
+    for (int edge_number = core_edge_time.size() - 1; edge_number >= 0; edge_number--) begin
+      if (core_edge_time[edge_number] <= response.start_time) begin
+        break;
+      end
+      if (core_edge_time[edge_number] < response.finish_time) begin
+        expected       = idle_expected_at(edge_number);
+        seen[expected] = 1'b1;
+        first_edge     = edge_number;
+        if (last_edge < 0) begin
+          last_edge = edge_number;
+        end
+      end
+    end
+    if (first_edge < 0) begin
+      fail("STATUS read with no core edge in its sample window");
+      return IDLE_NONE;
+    end
+
+    verdict = (seen[IDLE_EITHER] || (seen[IDLE_ZERO] && seen[IDLE_ONE])) ? IDLE_EITHER :
+              seen[IDLE_ZERO] ? IDLE_ZERO : IDLE_ONE;
+    idle_reads[verdict]++;
+
+    // after the last position of the last pass, with output still to leave
+    if (verdict == IDLE_ZERO && (response.rdata & STATUS_WORK) == 0 && output_running(first_edge, last_edge)) begin
+      tail_reads++;
+    end
+    if ($isunknown(response.rdata[6])) begin
+      fail($sformatf("STATUS %h with IDLE unknown, core edges %0d to %0d", response.rdata, first_edge, last_edge));
+    end else if (verdict != IDLE_EITHER && response.rdata[6] != verdict[0]) begin
+      fail($sformatf("STATUS %h reads IDLE %0d, expected %0d at core edges %0d to %0d", response.rdata,
+                     response.rdata[6], verdict, first_edge, last_edge));
+    end
+
+    // A set turns valid two edges before its load ends.
+    for (int set = 0; set < 2; set++) begin
+      if (response.rdata[6] === 1'b1 && load_first_edge[set] >= 0 && load_first_edge[set] < first_edge &&
+          response.rdata[set] !== 1'b1) begin
+        fail($sformatf("STATUS %h reads IDLE 1 with set %0d not valid after its load", response.rdata, set));
+      end
+    end
+    return verdict;
+  endfunction
+
   // --------------------------------------------------------------------------
   // Output monitor and scoreboard
   // --------------------------------------------------------------------------
@@ -978,6 +1245,7 @@ module ntt_tile_tb;
             completed[expected.transform]      = 1'b1;
             completed_count++;
             done_model++;
+            transform_ended(expected.transform, core_cycle);
           end
         end
       end
@@ -1243,10 +1511,12 @@ module ntt_tile_tb;
     forever begin
       wait (ahb_busy);
       ahb_run();
+      idle_verdicts.delete();
       foreach (ahb_requests[index]) begin
         if (!ahb_responses[index].aborted || ahb_requests[index].response != EXPECT_ANY) begin
           check_response(ahb_requests[index], ahb_responses[index]);
         end
+        idle_verdicts.push_back(check_idle_read(ahb_requests[index], ahb_responses[index]));
       end
       ahb_busy = 1'b0;
     end
@@ -1295,9 +1565,9 @@ module ntt_tile_tb;
     ahb_do(expect_response(request, EXPECT_ERROR, what), response);
   endtask
 
-  function automatic logic [31:0] status_model(int in_use_mask, int in_flight);
+  function automatic logic [31:0] status_model(int in_use_mask, int in_flight, bit idle);
     return 32'(set_valid_model[0]) | (32'(set_valid_model[1]) << 1) | (32'(in_use_mask) << 2) |
-           (32'(in_flight) << 4);
+           (32'(in_flight) << 4) | (idle ? STATUS_IDLE : 32'h0);
   endfunction
 
   // Every readable register against the bench's model, with nothing in flight.
@@ -1309,7 +1579,7 @@ module ntt_tile_tb;
     values[0] = ID_VALUE;
     values[1] = descriptor_model[0];
     values[2] = descriptor_model[1];
-    values[3] = status_model(0, 0);
+    values[3] = status_model(0, 0, 1'b1);
     values[4] = error_bits;
     values[5] = 32'(label);
     values[6] = 32'(done_model);
@@ -1335,6 +1605,7 @@ module ntt_tile_tb;
     trim_input_queue();
     reset_core_model();
     load_pending = '{1'b0, 1'b0};
+    idle_core_reset(core_cycle);
   endfunction
 
   function automatic void release_core_reset();
@@ -1463,6 +1734,8 @@ module ntt_tile_tb;
     require(ks_checked_cycles > 100, "key stream checked on too few cycles");
     $display("run %s: %0d core cycles, %0d input beats, %0d output beats, %0d transforms checked",
              test_name, core_cycle, input_taken, output_beats, completed_count);
+    $display("IDLE reads: %0d expected 0, %0d expected 1, %0d either", idle_reads[IDLE_ZERO], idle_reads[IDLE_ONE],
+             idle_reads[IDLE_EITHER]);
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1578,7 +1851,7 @@ module ntt_tile_tb;
     wait_input_beat(transform, 0);
     wait_core(440);
     reg_read(REG_STATUS, status);
-    require(status == status_model(1, 1), $sformatf("STATUS %h during pass 2", status));
+    require(status == status_model(1, 1, 1'b0), $sformatf("STATUS %h during pass 2", status));
 
     wait_drained("lone");
     latency = first_out_cycle[transform] - first_in_cycle[transform];
@@ -2214,7 +2487,7 @@ module ntt_tile_tb;
     lag   = STATUS_LAG_CYCLES * 2 * core_half_period;
     first = load_first_time;
     last  = load_last_time;
-    mask  = ~(32'h1 << set);
+    mask  = ~((32'h1 << set) | STATUS_IDLE);
     if (first == 0 || last <= first) begin
       fail($sformatf("reload of set %0d not seen at the port", set));
       return;
@@ -2228,9 +2501,9 @@ module ntt_tile_tb;
     foreach (ahb_responses[index]) begin
       response = ahb_responses[index];
       valid    = response.rdata[set];
-      if ((response.rdata & mask) !== (status_model(0, 0) & mask)) begin
-        fail($sformatf("STATUS %h in poll %0d of the reload of set %0d, expected %h outside bit %0d",
-                       response.rdata, index, set, status_model(0, 0), set));
+      if ((response.rdata & mask) !== (status_model(0, 0, 1'b1) & mask)) begin
+        fail($sformatf("STATUS %h in poll %0d of the reload of set %0d, expected %h outside bits %0d and 6",
+                       response.rdata, index, set, status_model(0, 0, 1'b1), set));
       end
       if (response.finish_time <= first) begin
         polls_before++;
@@ -2332,6 +2605,243 @@ module ntt_tile_tb;
     check_registers("after the table run", ERROR_FRAMING, 21);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Run: idle
+  // --------------------------------------------------------------------------
+
+  string idle_case_name;
+  int    idle_case_reads [3];
+  int    both_in_use = 0;
+
+  function automatic void idle_case_start(string name);
+    idle_case_name  = name;
+    idle_case_reads = idle_reads;
+  endfunction
+
+  // Each case needs reads that it judged strictly, so a case whose reads all
+  // fell in the either band does not pass.
+  function automatic void idle_case_end(int zeros, int ones);
+    int zero_reads;
+    int one_reads;
+    int either_reads;
+
+    zero_reads   = idle_reads[IDLE_ZERO] - idle_case_reads[IDLE_ZERO];
+    one_reads    = idle_reads[IDLE_ONE] - idle_case_reads[IDLE_ONE];
+    either_reads = idle_reads[IDLE_EITHER] - idle_case_reads[IDLE_EITHER];
+    $display("IDLE case %s: %0d reads expected 0, %0d expected 1, %0d either", idle_case_name, zero_reads,
+             one_reads, either_reads);
+    require(zero_reads >= zeros && one_reads >= ones,
+            $sformatf("IDLE case %s: %0d reads expected 0 and %0d expected 1, at least %0d and %0d needed",
+                      idle_case_name, zero_reads, one_reads, zeros, ones));
+  endfunction
+
+  // Back-to-back STATUS reads, each judged by the IDLE model
+  task automatic poll_status(int count);
+    ahb_requests.delete();
+    repeat (count) begin
+      ahb_requests.push_back(expect_response(ahb_request(1'b0, REG_STATUS), EXPECT_OKAY, "STATUS poll"));
+    end
+    ahb_execute();
+    foreach (ahb_responses[index]) begin
+      if (ahb_responses[index].rdata[3:2] == 2'b11) begin
+        both_in_use++;
+      end
+    end
+  endtask
+
+  task automatic poll_until_drained(int after);
+    while (!(input_idle() && expect_queue.size() == 0)) begin
+      poll_status(4);
+      if (core_cycle - last_progress_cycle > PROGRESS_CYCLE_LIMIT) begin
+        fail($sformatf("IDLE case %s: traffic never drained", idle_case_name));
+        finish_run();
+      end
+    end
+    poll_status(after);
+  endtask
+
+  task automatic fabric_reset_read(int expected);
+    ahb_response_t response;
+
+    @(negedge clk_fabric);
+    rst_fabric_n = 1'b0;
+    repeat (FABRIC_RESET_CYCLES) @(negedge clk_fabric);
+    rst_fabric_n  = 1'b1;
+    ahb_start_now = 1'b1;
+    ahb_do(expect_response(ahb_request(1'b0, REG_STATUS), EXPECT_OKAY, "first read after a fabric reset"), response);
+    require(idle_verdicts[0] == expected,
+            $sformatf("first STATUS read after a fabric reset judged %0d, not strictly %0d", idle_verdicts[0], expected));
+  endtask
+
+  task automatic run_idle();
+    send_options_t options;
+    int            transform;
+    int            ones_before;
+
+    options    = default_options();
+    ready_mode = READY_HIGH;
+
+    // reset value and identifier
+    idle_case_start("core reset with no traffic");
+    pulse_core_reset(CORE_RESET_CYCLES);
+    wait_core_reset_seen();
+    first_after_core_reset(REG_STATUS, STATUS_IDLE);
+    require(idle_verdicts[0] == IDLE_ONE, "first STATUS read after a core reset not judged strictly");
+    reg_expect(REG_ID, ID_VALUE, "revision 2 identifier");
+    idle_case_end(0, 1);
+
+    // table load in progress and its last write
+    idle_case_start("table load");
+    read_case("fwd4096_p0");
+    program_set(0, current_case.prime, current_case.inverse, current_case.size);
+    queue_load(0);
+    poll_until_drained(6);
+    idle_case_end(20, 1);
+
+    // beats without the first mark between items
+    idle_case_start("beats between items");
+    queue_stray(40);
+    poll_until_drained(2);
+    reg_expect(REG_ERROR, ERROR_FRAMING, "beats between items");
+    reg_write(REG_ERROR, ERROR_FRAMING);
+    idle_case_end(0, 4);
+
+    // discarded transform and its later beats
+    idle_case_start("discarded transform");
+    read_case("fwd1024_p5");
+    queue_discarded(1, 9, 64);
+    poll_until_drained(4);
+    reg_expect(REG_ERROR, ERROR_INVALID_SET, "transform on an invalid set");
+    reg_expect(REG_ERROR_LABEL, 9, "label of the discarded transform");
+    reg_write(REG_ERROR, ERROR_INVALID_SET);
+    idle_case_end(0, 4);
+
+    idle_case_start("short table load");
+    program_set(1, current_case.prime, current_case.inverse, current_case.size);
+    queue_load(1);
+    poll_until_drained(6);
+    idle_case_end(1, 1);
+
+    // output held back from its first beat
+    idle_case_start("output held");
+    ready_mode = READY_LOW;
+    stage_case(random_scale(prime_value(5)));
+    queue_transform(1, 10, options, transform);
+    while (coef_out_valid !== 1'b1) begin
+      poll_status(2);
+    end
+    poll_status(20);
+    ready_mode = READY_HIGH;
+    poll_until_drained(6);
+    idle_case_end(20, 1);
+
+    // output held after the last position is issued, with no set in use
+    // and nothing in flight
+    idle_case_start("output held after the last pass");
+    tail_reads = 0;
+    stage_case(random_scale(prime_value(5)));
+    queue_transform(1, 11, options, transform);
+    while (beats_out[transform] < 56) begin
+      wait_core(1);
+    end
+    ready_mode = READY_LOW;
+    poll_status(20);
+    ready_mode = READY_HIGH;
+    poll_until_drained(6);
+    $display("IDLE case %s: %0d reads after the last position with output to leave", idle_case_name, tail_reads);
+    require(tail_reads >= 10, "too few reads with output held after the last pass");
+    idle_case_end(20, 1);
+
+    // last output beat held alone, with nothing behind it in the station
+    idle_case_start("last output beat held");
+    stage_case(random_scale(prime_value(5)));
+    queue_transform(1, 18, options, transform);
+    do begin
+      @(posedge clk_core);
+      #(core_half_period / 2);
+    end while (!(expect_queue.size() == 1 && expect_queue[0].transform == transform));
+    ready_mode = READY_LOW;
+    poll_status(12);
+    require(coef_out_valid === 1'b1 && !completed[transform], "last output beat not held");
+    ready_mode = READY_HIGH;
+    poll_until_drained(6);
+    idle_case_end(10, 1);
+
+    // first mark inside a transform, and beats between items behind it
+    idle_case_start("first mark inside a transform");
+    options.first_beat = 30;
+    stage_case(random_scale(prime_value(5)));
+    queue_transform(1, 12, options, transform);
+    options.first_beat = -1;
+    queue_stray(200);
+    while (!completed[transform]) begin
+      poll_status(4);
+    end
+    ones_before = idle_reads[IDLE_ONE];
+    while (!input_idle()) begin
+      poll_status(4);
+    end
+    require(idle_reads[IDLE_ONE] - ones_before >= 4, "too few reads judged while beats between items were dropped");
+    poll_until_drained(2);
+    reg_expect(REG_ERROR, ERROR_FRAMING, "first mark inside a transform");
+    reg_write(REG_ERROR, ERROR_FRAMING);
+    idle_case_end(10, 4);
+
+    // both sets in use, transforms back to back
+    idle_case_start("both sets in use");
+    both_in_use = 0;
+    tail_reads  = 0;
+    load_set(1, "fwd4096_p4");
+    read_case("fwd4096_p0");
+    stage_case(random_scale(prime_value(0)));
+    queue_transform(0, 13, options, transform);
+    read_case("fwd4096_p4");
+    stage_case(random_scale(prime_value(4)));
+    queue_transform(1, 14, options, transform);
+    read_case("fwd4096_p0");
+    stage_case(random_scale(prime_value(0)));
+    queue_transform(0, 15, options, transform);
+    poll_until_drained(6);
+    $display("IDLE case %s: %0d reads with both sets in use, %0d after the last position with output to leave",
+             idle_case_name, both_in_use, tail_reads);
+    require(both_in_use > 0, "no read saw both sets in use");
+    require(tail_reads >= 2, "too few reads between the last position and the last output beat");
+    idle_case_end(40, 1);
+
+    // fabric resets with output held and on an idle tile
+    idle_case_start("fabric resets");
+    read_case("fwd4096_p4");
+    ready_mode = READY_LOW;
+    stage_case(random_scale(prime_value(4)));
+    queue_transform(1, 16, options, transform);
+    while (coef_out_valid !== 1'b1) begin
+      wait_core(1);
+    end
+    fabric_reset_read(IDLE_ZERO);
+    ready_mode = READY_HIGH;
+    poll_until_drained(4);
+    fabric_reset_read(IDLE_ONE);
+    idle_case_end(1, 1);
+
+    // core reset in mid-transform, and the beats dropped after it
+    idle_case_start("core reset in mid-transform");
+    read_case("fwd4096_p0");
+    stage_case(random_scale(prime_value(0)));
+    queue_transform(0, 17, options, transform);
+    wait_input_beat(transform, 100);
+    poll_status(4);
+    pulse_core_reset(CORE_RESET_CYCLES);
+    wait_core_reset_seen();
+    first_after_core_reset(REG_STATUS, STATUS_IDLE);
+    require(idle_verdicts[0] == IDLE_ONE, "first STATUS read after a core reset not judged strictly");
+    poll_status(8);
+    wait_input_idle();
+    idle_case_end(2, 5);
+
+    require(done_model == 0 && completed[transform] == 1'b0, "transform survived a core reset");
+    check_registers("after the idle run", 0, 0);
+  endtask
+
   // --------------------------------------------------------------------------
   // Run: done_count_wrap
   // --------------------------------------------------------------------------
@@ -2654,6 +3164,17 @@ module ntt_tile_tb;
     end
   end
 
+  // Sign-off takes twelve runs at most, so the idle run can also follow
+  // another run in the same simulation (+then=idle).
+  bit idle_started  = 1'b0;
+  bit idle_finished = 1'b0;
+
+  initial begin
+    wait (idle_started);
+    run_idle();
+    idle_finished = 1'b1;
+  end
+
   initial begin
     wait (run_started);
     if (!(test_name inside {"workload", "keystream", "lone", "size1024", "inverse", "mixed", "backpressure", "reset_core", "reset_fabric", "resets_together", "ahb", "tables", "done_count_wrap", "error_write_race", "stall_positions"})) begin
@@ -2663,6 +3184,8 @@ module ntt_tile_tb;
   end
 
   initial begin : main
+    string next_run;
+
     reset_core_model();
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
@@ -2679,8 +3202,21 @@ module ntt_tile_tb;
     checks_armed = 1'b1;
     wait_fabric(3);
 
-    run_started = 1'b1;
-    wait (run_finished);
+    if (test_name == "idle") begin
+      idle_started = 1'b1;
+      wait (idle_finished);
+    end else begin
+      run_started = 1'b1;
+      wait (run_finished);
+      if ($value$plusargs("then=%s", next_run)) begin
+        if (next_run == "idle") begin
+          idle_started = 1'b1;
+          wait (idle_finished);
+        end else begin
+          fail($sformatf("unknown run %s to follow", next_run));
+        end
+      end
+    end
 
     wait_core(20);
     finish_run();
