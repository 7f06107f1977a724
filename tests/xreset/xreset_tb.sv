// ============================================================================
// xreset_tb.sv
// Known control outputs after reset from an unknown start
// ============================================================================

`timescale 1ns / 1ps

module xreset_tb;

  localparam int BEAT_BITS   = 448;
  localparam int TAG_BITS    = 8;
  localparam int KS_BITS     = 512;
  localparam int SCAN_CHAINS = 108;

  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int KS_LATENCY          = 2;
  localparam int KS_DATA_UNKNOWN     = 8;
  localparam int WATCH_CYCLES        = 256;
  localparam int AHB_WAIT_LIMIT      = 32;
  localparam int REGISTER_COUNT      = 7;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD    = 3'd2;

  localparam realtime CORE_HALF_PERIOD   = 0.46875ns;
  localparam realtime FABRIC_HALF_PERIOD = 1.0ns;
  localparam realtime FABRIC_OFFSET      = 0.3ns;
  localparam realtime RESET_HOLD         = 0.1ns;

  // --------------------------------------------------------------------------
  // Tile
  // --------------------------------------------------------------------------

  logic                   clk_core       = 1'b0;
  logic                   clk_fabric     = 1'b0;
  logic                   rst_core_n     = 1'b0;
  logic                   rst_fabric_n   = 1'b0;

  logic                   coef_in_valid  = 1'b0;
  logic                   coef_in_ready;
  logic [BEAT_BITS-1:0]   coef_in_data   = 'x;
  logic [TAG_BITS-1:0]    coef_in_tag    = 'x;
  logic                   coef_out_valid;
  logic                   coef_out_ready = 1'b1;
  logic [BEAT_BITS-1:0]   coef_out_data;
  logic [TAG_BITS-1:0]    coef_out_tag;

  logic                   ks_in_valid    = 1'b0;
  logic [KS_BITS-1:0]     ks_in_data     = 'x;
  logic                   ks_out_valid;
  logic [KS_BITS-1:0]     ks_out_data;

  logic                   ahb_hsel       = 1'b0;
  logic [31:0]            ahb_haddr      = 'x;
  logic [1:0]             ahb_htrans     = HTRANS_IDLE;
  logic                   ahb_hwrite     = 1'bx;
  logic [2:0]             ahb_hsize      = 'x;
  logic                   ahb_hready;
  logic [31:0]            ahb_hwdata     = 'x;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic                   data_phase     = 1'b0;

  // The bench is the only master, so HREADY follows the slave in a data
  // phase and is high between transfers.
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  logic [SCAN_CHAINS-1:0] scan_out;

  ntt_tile dut (
    .coef_in_valid  (coef_in_valid),
    .coef_in_ready  (coef_in_ready),
    .coef_in_data   (coef_in_data),
    .coef_in_tag    (coef_in_tag),
    .coef_out_valid (coef_out_valid),
    .coef_out_ready (coef_out_ready),
    .coef_out_data  (coef_out_data),
    .coef_out_tag   (coef_out_tag),
    .ks_in_valid    (ks_in_valid),
    .ks_in_data     (ks_in_data),
    .ks_out_valid   (ks_out_valid),
    .ks_out_data    (ks_out_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hmastlock  (1'b0),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .clk_core       (clk_core),
    .clk_fabric     (clk_fabric),
    .rst_core_n     (rst_core_n),
    .rst_fabric_n   (rst_fabric_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  initial begin
    forever begin
      #CORE_HALF_PERIOD;
      clk_core = ~clk_core;
    end
  end

  initial begin
    #FABRIC_OFFSET;
    forever begin
      #FABRIC_HALF_PERIOD;
      clk_fabric = ~clk_fabric;
    end
  end

  // Each reset is low from time zero for exactly its minimum count of
  // edges. The core reset's 16 core cycles also cover its 4 fabric cycles.
  int core_edges   = 0;
  int fabric_edges = 0;
  int core_release = 0;
  logic released   = 1'b0;

  always @(posedge clk_core) begin
    core_edges++;
  end

  always @(posedge clk_fabric) begin
    fabric_edges++;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #RESET_HOLD;
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    #RESET_HOLD;
    rst_fabric_n = 1'b1;
  end

  initial begin
    wait (rst_core_n && rst_fabric_n);
    core_release = core_edges;
    released     = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int faults  = 0;
  int checked = 0;
  bit reported [string];

  task automatic unknown(string signal, string value, string clock, int edge_count);
    if (!reported.exists(signal)) begin
      reported[signal] = 1'b1;
      faults++;
      $display("FAIL  xreset: %s unknown (%s) at %s edge %0d", signal, value, clock, edge_count);
    end
  endtask

  // The key-stream valid is known from time zero and its data from the ninth
  // core edge, so that the stations start from unknown data. Entry k - 1 of
  // each queue holds what edge k took.
  logic               ks_valid_sent [$];
  logic [KS_BITS-1:0] ks_data_sent  [$];

  // Outputs are sampled at the falling edge, half a cycle after the rising
  // edge that set them.
  always @(negedge clk_core) begin
    if (released && core_edges > core_release && core_edges <= core_release + WATCH_CYCLES) begin
      checked++;
      if ($isunknown(coef_in_ready)) begin
        unknown("coef_in_ready", $sformatf("%b", coef_in_ready), "core", core_edges);
      end
      if ($isunknown(coef_out_valid)) begin
        unknown("coef_out_valid", $sformatf("%b", coef_out_valid), "core", core_edges);
      end
      if ($isunknown(coef_out_tag)) begin
        unknown("coef_out_tag", $sformatf("%b", coef_out_tag), "core", core_edges);
      end
    end

    // Half a cycle after edge m the east station shows what edge m - 1 took,
    // which a receiver takes at edge m + 1, two edges after the tile did.
    ks_valid_sent.push_back(ks_in_valid);
    ks_data_sent.push_back(ks_in_data);
    if (core_edges >= KS_LATENCY) begin
      if (ks_out_valid !== ks_valid_sent[core_edges - KS_LATENCY]) begin
        if ($isunknown(ks_out_valid)) begin
          unknown("ks_out_valid", $sformatf("%b", ks_out_valid), "core", core_edges);
        end else if (!reported.exists("ks_out_valid")) begin
          reported["ks_out_valid"] = 1'b1;
          faults++;
          $display("FAIL  xreset: ks_out_valid differs from ks_in_valid at core edge %0d", core_edges);
        end
      end
      if (!$isunknown(ks_data_sent[core_edges - KS_LATENCY])
          && ks_out_data !== ks_data_sent[core_edges - KS_LATENCY]
          && !reported.exists("ks_out_data")) begin
        reported["ks_out_data"] = 1'b1;
        faults++;
        $display("FAIL  xreset: ks_out_data differs from known ks_in_data at core edge %0d", core_edges);
      end
    end

    ks_in_valid = 1'($urandom);
    if (core_edges >= KS_DATA_UNKNOWN) begin
      for (int word = 0; word < KS_BITS / 32; word++) begin
        ks_in_data[word*32 +: 32] = $urandom;
      end
    end
  end

  always @(negedge clk_fabric) begin
    if (released) begin
      if ($isunknown(ahb_hreadyout)) begin
        unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout), "fabric", fabric_edges);
      end
      if ($isunknown(ahb_hresp)) begin
        unknown("ahb_hresp", $sformatf("%b", ahb_hresp), "fabric", fabric_edges);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register reads after reset
  // --------------------------------------------------------------------------

  // Reads start once the core reset's ERROR window has passed, and every
  // register must return known data.
  task automatic read_register(logic [31:0] address);
    int waited;
    @(negedge clk_fabric);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_hsize  = HSIZE_WORD;
    @(negedge clk_fabric);
    data_phase = 1'b1;
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr  = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    waited     = 0;
    while (ahb_hreadyout !== 1'b1 && waited < AHB_WAIT_LIMIT) begin
      @(negedge clk_fabric);
      waited++;
    end
    if (waited == AHB_WAIT_LIMIT) begin
      faults++;
      $display("FAIL  xreset: read of 0x%02h not done in %0d fabric cycles", address, AHB_WAIT_LIMIT);
    end else if ($isunknown(ahb_hrdata) || $isunknown(ahb_hresp)) begin
      unknown($sformatf("ahb_hrdata of 0x%02h", address), $sformatf("%h", ahb_hrdata), "fabric", fabric_edges);
    end
    @(posedge clk_fabric);
    #RESET_HOLD;
    data_phase = 1'b0;
  endtask

  initial begin
    wait (released);
    repeat (4) @(posedge clk_fabric);
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      read_register(32'(4 * index));
    end
    wait (core_edges > core_release + WATCH_CYCLES);
    @(negedge clk_core);
    if (faults != 0) begin
      $error("FAIL  xreset: %0d outputs unknown or wrong after reset", faults);
    end else begin
      $display("PASS  xreset: control outputs known over %0d core cycles after reset, key stream from edge %0d, %0d registers read",
               checked, KS_LATENCY, REGISTER_COUNT);
    end
    $finish;
  end

endmodule
