// ============================================================================
// ntt_tile_tb.sv
// Self-checking top-level testbench of the tile
// ============================================================================

module ntt_tile_tb;

  // --------------------------------------------------------------------------
  // Sizes and limits
  // --------------------------------------------------------------------------

  localparam int BEAT_BITS      = 448;
  localparam int COEF_BITS      = 28;
  localparam int COEFS_PER_BEAT = 16;
  localparam int SCAN_CHAINS    = 108;
  localparam int MAX_BEATS      = 512;
  localparam int MAX_TRANSFORMS = 64;

  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int INPUT_BUFFER_BEATS  = 4;

  localparam int TRANSFORM_CYCLES_LIMIT = 800;
  localparam int KS_LATENCY             = 2;
  localparam int AHB_WAIT_LIMIT         = 15;
  localparam int RUN_CYCLE_LIMIT        = 40000;
  localparam int PROGRESS_CYCLE_LIMIT   = 3000;

  // First input beat taken to first output beat of a lone transform.
  localparam int LONE_LATENCY_LIMIT = 678;

  // Port register, input buffer and set flag lie between a beat and STATUS.
  localparam int STATUS_LAG_CYCLES = 3;

  // STATUS reads through a reload
  localparam int RELOAD_POLLS        = 48;
  localparam int RELOAD_POLLS_INSIDE = 3;

  // --------------------------------------------------------------------------
  // Register map and bus codes
  // --------------------------------------------------------------------------

  localparam logic [31:0] REG_ID          = 32'h00;
  localparam logic [31:0] REG_SET0_DESC   = 32'h04;
  localparam logic [31:0] REG_SET1_DESC   = 32'h08;
  localparam logic [31:0] REG_STATUS      = 32'h0C;
  localparam logic [31:0] REG_ERROR       = 32'h10;
  localparam logic [31:0] REG_ERROR_LABEL = 32'h14;
  localparam logic [31:0] REG_DONE_COUNT  = 32'h18;

  localparam logic [31:0] ID_VALUE          = 32'h4E54_5402;
  localparam logic [31:0] STATUS_IDLE       = 32'h40;
  localparam logic [31:0] ERROR_INVALID_SET = 32'h1;
  localparam logic [31:0] ERROR_FRAMING     = 32'h2;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam logic [2:0] HSIZE_BYTE   = 3'd0;
  localparam logic [2:0] HSIZE_HALF   = 3'd1;
  localparam logic [2:0] HSIZE_WORD   = 3'd2;
  localparam logic [2:0] HSIZE_DOUBLE = 3'd3;

  localparam int EXPECT_ANY      = 0;
  localparam int EXPECT_OKAY     = 1;
  localparam int EXPECT_ERROR    = 2;
  localparam int EXPECT_REFUSED  = 3;
  localparam int EXPECT_IGNORED  = 4;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_BURSTS = 3;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  typedef struct {
    logic [BEAT_BITS-1:0] data;
    logic [7:0]           tag;
    int                   gap;
    int                   transform;
    int                   beat;
    int                   load;
    bit                   last;
  } input_beat_t;

  typedef struct {
    logic [BEAT_BITS-1:0] data;
    logic [7:0]           tag;
    int                   transform;
    int                   beat;
    bit                   last;
  } output_beat_t;

  typedef struct {
    int gap_percent;
    int gap_max;
    bit gap_at_edges;
    int twiddle_beat;
    int first_beat;
    bit noisy_tags;
  } send_options_t;

  typedef struct {
    string name;
    int    size;
    int    prime;
    bit    inverse;
    string tables;
    string input_file;
    string expected_file;
  } case_entry_t;

  typedef struct {
    bit          write;
    bit          select;
    logic [1:0]  trans;
    logic [31:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          idle;
    int          response;
    bit          check_data;
    logic [31:0] expected;
    string       what;
  } ahb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          waits;
    int          start;
    int          finish;
    realtime     start_time;
    realtime     finish_time;
  } ahb_response_t;

  // --------------------------------------------------------------------------
  // Ports of the tile
  // --------------------------------------------------------------------------

  logic                  clk_core     = 1'b0;
  logic                  clk_fabric   = 1'b0;
  logic                  rst_core_n   = 1'b0;
  logic                  rst_fabric_n = 1'b0;

  logic                  coef_in_valid;
  logic                  coef_in_ready;
  logic [BEAT_BITS-1:0]  coef_in_data;
  logic [7:0]            coef_in_tag;
  logic                  coef_out_valid;
  logic                  coef_out_ready;
  logic [BEAT_BITS-1:0]  coef_out_data;
  logic [7:0]            coef_out_tag;

  logic                  ks_in_valid;
  logic [511:0]          ks_in_data;
  logic                  ks_out_valid;
  logic [511:0]          ks_out_data;

  logic                  ahb_hsel      = 1'b0;
  logic [31:0]           ahb_haddr     = '0;
  logic [1:0]            ahb_htrans    = HTRANS_IDLE;
  logic                  ahb_hwrite    = 1'b0;
  logic [2:0]            ahb_hsize     = HSIZE_WORD;
  logic [2:0]            ahb_hburst    = 3'd0;
  logic [3:0]            ahb_hprot     = 4'b0011;
  logic                  ahb_hmastlock = 1'b0;
  logic                  ahb_hready;
  logic [31:0]           ahb_hwdata    = '0;
  logic [31:0]           ahb_hrdata;
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;

  logic [SCAN_CHAINS-1:0] scan_out;

  // The tile is the only slave, so its own ready closes the bus.
  assign ahb_hready = ahb_hreadyout;

  ntt_tile dut (
    .clk_core       (clk_core),
    .clk_fabric     (clk_fabric),
    .rst_core_n     (rst_core_n),
    .rst_fabric_n   (rst_fabric_n),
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
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Key stream
  // --------------------------------------------------------------------------

  int ks_valid_percent = 50;
  int ks_checked_cycles;
  int ks_checked_beats;
  int ks_mismatches;
  int ks_measured_latency;

  ntt_tb_keystream u_keystream (
    .clk_core         (clk_core),
    .valid_percent    (ks_valid_percent),
    .ks_in_valid      (ks_in_valid),
    .ks_in_data       (ks_in_data),
    .ks_out_valid     (ks_out_valid),
    .ks_out_data      (ks_out_data),
    .checked_cycles   (ks_checked_cycles),
    .checked_beats    (ks_checked_beats),
    .mismatches       (ks_mismatches),
    .measured_latency (ks_measured_latency)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  realtime core_half_period   = 0.469ns;
  realtime fabric_half_period = 1.0ns;

  initial begin : core_clock
    real period_ns;
    period_ns = 0.9375;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half_period = period_ns * 0.5ns;
    forever begin
      #core_half_period;
      clk_core = ~clk_core;
    end
  end

  // The fabric clock starts off the core clock's phase so that the two
  // domains meet at many relative phases in a run.
  initial begin : fabric_clock
    #0.3ns;
    forever begin
      #fabric_half_period;
      clk_fabric = ~clk_fabric;
    end
  end

  int core_cycle   = 0;
  int fabric_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_fabric) begin
    fabric_cycle <= fabric_cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------

  int    error_count = 0;
  string test_name   = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60) begin
      $display("BENCH FAIL %s (core cycle %0d, fabric cycle %0d)", message, core_cycle, fabric_cycle);
    end
  endfunction

  function automatic void require(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  // --------------------------------------------------------------------------
  // State of the tile as the bench expects it
  // --------------------------------------------------------------------------

  logic [31:0] descriptor_model [2];
  bit          set_valid_model  [2];
  int          done_model      = 0;
  bit          checks_armed    = 1'b0;
  bit          core_in_reset   = 1'b1;
  int          core_reset_fall = -100;
  int          core_reset_rise = -100;
  int          fall_fabric     = -100;
  int          rise_fabric     = -100;
  realtime     fall_time       = 0;
  realtime     fall_margin     = 1ns;
  realtime     rise_time       = 0;
  realtime     rise_margin     = 1ns;
  int          taken_since_rise = 0;
  realtime     fabric_edge_time = 0;

  function automatic void reset_core_model();
    for (int set = 0; set < 2; set++) begin
      descriptor_model[set] = '0;
      set_valid_model[set]  = 1'b0;
    end
    done_model = 0;
  endfunction

  function automatic logic [31:0] descriptor(int prime, bit inverse, int size);
    return 32'(prime) | (32'(inverse) << 4) | ((size == 1024) ? 32'h100 : 32'h0);
  endfunction

  function automatic longint unsigned prime_value(int index);
    case (index)
      0:       return 64'd134250497;
      1:       return 64'd134348801;
      2:       return 64'd136314881;
      3:       return 64'd138412033;
      4:       return 64'd167772161;
      5:       return 64'd268369921;
      default: return 64'd0;
    endcase
  endfunction

  function automatic longint unsigned random_scale(longint unsigned q);
    longint unsigned value;
    value = {$urandom(), $urandom()};
    return 1 + value % (q - 1);
  endfunction

  // --------------------------------------------------------------------------
  // Test cases
  // --------------------------------------------------------------------------

  localparam string CASE_DIR = "tests/cases";

  case_entry_t          cases [$];
  case_entry_t          current_case;
  logic [BEAT_BITS-1:0] file_beats    [MAX_BEATS];
  logic [BEAT_BITS-1:0] case_input    [256];
  logic [BEAT_BITS-1:0] case_expected [256];
  logic [BEAT_BITS-1:0] table_beats   [MAX_BEATS];
  int                   case_beats   = 0;
  int                   table_length = 0;

  task automatic read_index();
    int    fd;
    string line;
    case_entry_t entry;
    int    set;
    int    label;
    int    inverse;

    fd = $fopen({CASE_DIR, "/index.txt"}, "r");
    if (fd == 0) begin
      fail("test case index tests/cases/index.txt cannot be read");
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 4 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%s %d %d %d %d %d %s %s %s", entry.name, entry.size, entry.prime, inverse,
                  set, label, entry.tables, entry.input_file, entry.expected_file) == 9) begin
        entry.inverse = inverse[0];
        cases.push_back(entry);
      end
    end
    $fclose(fd);
  endtask

  task automatic read_hex(string file, int count, output bit ok);
    int    fd;
    string path;

    path = {CASE_DIR, "/", file};
    ok   = 1'b0;
    fd   = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("test data %s cannot be read", path));
      return;
    end
    $fclose(fd);
    for (int beat = 0; beat < MAX_BEATS; beat++) begin
      file_beats[beat] = 'x;
    end
    $readmemh(path, file_beats, 0, count - 1);
    for (int beat = 0; beat < count; beat++) begin
      if ($isunknown(file_beats[beat])) begin
        fail($sformatf("test data %s holds fewer than %0d beats", path, count));
        return;
      end
    end
    ok = 1'b1;
  endtask

  task automatic read_case_files(string name);
    bit found;
    bit ok;

    found = 1'b0;
    foreach (cases[index]) begin
      if (cases[index].name == name) begin
        current_case = cases[index];
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("test case %s is not in the index", name));
      finish_run();
      return;
    end

    case_beats = current_case.size / 16;
    read_hex(current_case.input_file, case_beats, ok);
    for (int beat = 0; beat < case_beats; beat++) begin
      case_input[beat] = file_beats[beat];
    end
    read_hex(current_case.expected_file, case_beats, ok);
    for (int beat = 0; beat < case_beats; beat++) begin
      case_expected[beat] = file_beats[beat];
    end

    table_length = (current_case.size == 4096) ? 512 : 64;
    read_hex(current_case.tables, table_length, ok);
    for (int beat = 0; beat < table_length; beat++) begin
      table_beats[beat] = file_beats[beat];
    end
  endtask

  // --------------------------------------------------------------------------
  // Coefficient arithmetic
  // --------------------------------------------------------------------------

  function automatic logic [BEAT_BITS-1:0] scale_beat(logic [BEAT_BITS-1:0] beat,
                                                      longint unsigned scale, longint unsigned q);
    logic [BEAT_BITS-1:0] result;
    longint unsigned      coefficient;

    for (int index = 0; index < COEFS_PER_BEAT; index++) begin
      coefficient = 64'(beat[COEF_BITS*index +: COEF_BITS]);
      result[COEF_BITS*index +: COEF_BITS] = COEF_BITS'((coefficient * scale) % q);
    end
    return result;
  endfunction

  function automatic logic [BEAT_BITS-1:0] multiply_beats(logic [BEAT_BITS-1:0] left,
                                                          logic [BEAT_BITS-1:0] right,
                                                          longint unsigned q);
    logic [BEAT_BITS-1:0] result;
    longint unsigned      product;

    for (int index = 0; index < COEFS_PER_BEAT; index++) begin
      product = 64'(left[COEF_BITS*index +: COEF_BITS]) * 64'(right[COEF_BITS*index +: COEF_BITS]);
      result[COEF_BITS*index +: COEF_BITS] = COEF_BITS'(product % q);
    end
    return result;
  endfunction

  // Beat and bit offset of coefficient m in the port order.
  function automatic void port_position(int size, int m, output int beat, output int offset);
    int lane;
    int half;

    if (size == 4096) begin
      lane   = ((m / 16) % 16) % 8;
      half   = (m / 256) / 8;
      beat   = 16 * (m % 16) + 8 * (((m / 16) % 16) / 8) + (m / 256) % 8;
    end else begin
      lane   = m % 8;
      half   = m / 512;
      beat   = 16 * ((m / 8) % 4) + (m / 32) % 16;
    end
    offset = 56 * lane + COEF_BITS * half;
  endfunction

  // --------------------------------------------------------------------------
  // Transform records
  // --------------------------------------------------------------------------

  logic [BEAT_BITS-1:0] stage_input    [256];
  logic [BEAT_BITS-1:0] stage_expected [256];
  int                   stage_beats = 0;

  logic [BEAT_BITS-1:0] sent_beats     [MAX_TRANSFORMS][256];
  logic [BEAT_BITS-1:0] captured_beats [MAX_TRANSFORMS][256];
  int                   first_in_cycle  [MAX_TRANSFORMS];
  int                   paced_in_cycle  [MAX_TRANSFORMS];
  int                   last_in_cycle   [MAX_TRANSFORMS];
  int                   first_out_cycle [MAX_TRANSFORMS];
  int                   last_out_cycle  [MAX_TRANSFORMS];
  int                   beats_out       [MAX_TRANSFORMS];
  bit                   completed       [MAX_TRANSFORMS];
  int                   bad_beats       [MAX_TRANSFORMS];
  int                   transform_count = 0;
  int                   completed_count = 0;

  // The transforms are linear, so a case with every input scaled by s mod q
  // has its output scaled by s too, which makes fresh cases from one file.
  function automatic void stage_case_now(longint unsigned scale);
    longint unsigned q;

    q = prime_value(current_case.prime);
    stage_beats = case_beats;
    for (int beat = 0; beat < case_beats; beat++) begin
      if (scale == 1) begin
        stage_input[beat]    = case_input[beat];
        stage_expected[beat] = case_expected[beat];
      end else begin
        stage_input[beat]    = scale_beat(case_input[beat], scale, q);
        stage_expected[beat] = scale_beat(case_expected[beat], scale, q);
      end
    end
  endfunction

  // Output of one transform fed back as it left the tile, expecting the
  // input of that transform.
  function automatic void stage_round_trip_now(int transform);
    stage_beats = beats_out[transform];
    for (int beat = 0; beat < stage_beats; beat++) begin
      stage_input[beat]    = captured_beats[transform][beat];
      stage_expected[beat] = sent_beats[transform][beat];
    end
  endfunction

  function automatic send_options_t default_options();
    send_options_t options;

    options.gap_percent  = 0;
    options.gap_max      = 0;
    options.gap_at_edges = 1'b0;
    options.twiddle_beat = -1;
    options.first_beat   = -1;
    options.noisy_tags   = 1'b0;
    return options;
  endfunction

  // --------------------------------------------------------------------------
  // Input driver
  // --------------------------------------------------------------------------

  input_beat_t input_queue [$];
  input_beat_t input_current;
  bit          input_active      = 1'b0;
  int          input_gap_left    = 0;
  int          input_taken       = 0;
  int          last_taken_transform = -1;
  int          last_taken_beat      = -1;
  int          input_stalled_cycles = 0;
  int          load_paced_taken  = -1;
  bit          load_pending [2]  = '{1'b0, 1'b0};

  function automatic logic [7:0] make_tag(bit first, bit kind, int set, int label);
    return {first, kind, 1'(set), 5'(label)};
  endfunction

  function automatic int pick_gap(send_options_t options, int beat, int beats);
    if (options.gap_at_edges && (beat < 4 || beat >= beats - 4)) begin
      return $urandom_range(3, 1);
    end
    if (options.gap_percent > 0 && $urandom_range(99) < options.gap_percent) begin
      return $urandom_range(options.gap_max, 1);
    end
    return 0;
  endfunction

  function automatic void queue_beat(logic [BEAT_BITS-1:0] data, logic [7:0] tag, int gap,
                                     int transform, int beat, bit last, int load = -1);
    input_beat_t entry;

    entry.data      = data;
    entry.tag       = tag;
    entry.gap       = gap;
    entry.transform = transform;
    entry.beat      = beat;
    entry.load      = load;
    entry.last      = last;
    input_queue.push_back(entry);
  endfunction

  // Drops every queued item after the one being sent, as a core reset loses
  // them. An item whose first beat is still waiting is dropped too, since
  // after the reset that beat would start it afresh.
  function automatic void trim_input_queue();
    int keep;

    if (input_active && input_current.beat == 0) begin
      input_active = 1'b0;
      input_queue.delete();
    end
    keep = 0;
    if (input_active && !input_current.last) begin
      while (keep < input_queue.size() && !input_queue[keep].last) begin
        keep++;
      end
      keep++;
    end
    while (input_queue.size() > keep) begin
      void'(input_queue.pop_back());
    end
  endfunction

  initial begin : input_driver
    coef_in_valid = 1'b0;
    coef_in_data  = '0;
    coef_in_tag   = '0;
    forever begin
      @(posedge clk_core);
      if (coef_in_valid === 1'b1 && coef_in_ready === 1'b1) begin
        input_taken++;
        taken_since_rise++;
        last_progress_cycle = core_cycle;
        input_active = 1'b0;
        last_taken_transform = input_current.transform;
        last_taken_beat      = input_current.beat;
        if (input_current.transform >= 0) begin
          if (input_current.beat == 0) begin
            first_in_cycle[input_current.transform] = core_cycle;
          end
          if (input_current.beat == INPUT_BUFFER_BEATS) begin
            paced_in_cycle[input_current.transform] = core_cycle;
          end
          last_in_cycle[input_current.transform] = core_cycle;
        end else if (input_current.load >= 0 && input_current.beat == INPUT_BUFFER_BEATS) begin
          load_pending[input_current.load] = 1'b0;
          if (load_paced_taken < 0) begin
            load_paced_taken = core_cycle;
          end
        end
      end else if (coef_in_valid === 1'b1) begin
        if (input_current.transform >= 0 && input_current.beat >= INPUT_BUFFER_BEATS) begin
          input_stalled_cycles++;
        end
      end

      @(negedge clk_core);
      if (!input_active && input_queue.size() > 0) begin
        input_current  = input_queue.pop_front();
        input_active   = 1'b1;
        input_gap_left = input_current.gap;
      end
      if (input_active && input_gap_left == 0) begin
        coef_in_valid = 1'b1;
        coef_in_data  = input_current.data;
        coef_in_tag   = input_current.tag;
      end else begin
        if (input_gap_left > 0) begin
          input_gap_left--;
        end
        coef_in_valid = 1'b0;
        for (int word = 0; word < BEAT_BITS / 32; word++) begin
          coef_in_data[32*word +: 32] = $urandom();
        end
        coef_in_tag = 8'($urandom());
      end
    end
  end

  function automatic bit input_idle();
    return !input_active && input_queue.size() == 0;
  endfunction

  // --------------------------------------------------------------------------
  // Items
  // --------------------------------------------------------------------------

  // A load binds the descriptor when its first beat leaves the input buffer,
  // so the register is not rewritten until the buffer has moved past it.
  task automatic program_set(int set, int prime, bit inverse, int size);
    while (load_pending[set]) begin
      wait_core(1);
    end
    reg_write(set == 0 ? REG_SET0_DESC : REG_SET1_DESC, descriptor(prime, inverse, size));
    descriptor_model[set] = descriptor(prime, inverse, size);
  endtask

  // Tables of the current case, loaded into a set whose descriptor already
  // matches them.
  function automatic void queue_load_now(int set, int data_beat);
    for (int beat = 0; beat < table_length; beat++) begin
      queue_beat(table_beats[beat], make_tag(beat == 0, beat != data_beat, set, 0), 0, -1, beat,
                 beat == table_length - 1, set);
    end
    load_pending[set]    = 1'b1;
    set_valid_model[set] = 1'b1;
  endfunction

  task automatic load_set(int set, string name);
    read_case(name);
    program_set(set, current_case.prime, current_case.inverse, current_case.size);
    queue_load(set);
  endtask

  // Staged beats sent as one transform, with its output expected in order.
  function automatic int queue_transform_now(int set, int label, send_options_t options);
    int           transform;
    logic [7:0]   tag;
    output_beat_t expected;

    transform = transform_count;
    transform_count++;
    first_in_cycle[transform]  = -1;
    paced_in_cycle[transform]  = -1;
    last_in_cycle[transform]   = -1;
    first_out_cycle[transform] = -1;
    last_out_cycle[transform]  = -1;
    beats_out[transform]       = 0;
    bad_beats[transform]       = 0;
    completed[transform]       = 1'b0;

    for (int beat = 0; beat < stage_beats; beat++) begin
      tag = make_tag(beat == 0, 1'b0, set, label);
      if (beat > 0 && options.noisy_tags) begin
        tag[5:0] = 6'($urandom());
      end
      if (beat == options.twiddle_beat) begin
        tag[6] = 1'b1;
      end
      if (beat == options.first_beat) begin
        tag[7] = 1'b1;
      end
      sent_beats[transform][beat] = stage_input[beat];
      queue_beat(stage_input[beat], tag, pick_gap(options, beat, stage_beats), transform, beat,
                 beat == stage_beats - 1);

      expected.data       = stage_expected[beat];
      expected.tag        = make_tag(beat == 0, 1'b0, set, label);
      expected.transform  = transform;
      expected.beat       = beat;
      expected.last       = (beat == stage_beats - 1);
      expect_queue.push_back(expected);
    end
    return transform;
  endfunction

  // A transform aimed at a set without tables, which the tile must discard.
  function automatic void queue_discarded_now(int set, int label, int beats);
    for (int beat = 0; beat < beats; beat++) begin
      queue_beat(case_input[beat % case_beats], make_tag(beat == 0, 1'b0, set, label), 0, -1, beat,
                 beat == beats - 1);
    end
  endfunction

  function automatic void queue_stray_now(int count);
    for (int beat = 0; beat < count; beat++) begin
      queue_beat(case_input[beat], make_tag(1'b0, 1'b0, 0, 0), 1, -1, beat, 1'b1);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Worker
  // --------------------------------------------------------------------------

  // Staging and queueing run in one process of their own and are only
  // requested by the runs, which keeps the build small.
  localparam int WORK_READ_CASE   = 0;
  localparam int WORK_STAGE_CASE  = 1;
  localparam int WORK_ROUND_TRIP  = 2;
  localparam int WORK_TRANSFORM   = 3;
  localparam int WORK_LOAD        = 4;
  localparam int WORK_DISCARDED   = 5;
  localparam int WORK_STRAY       = 6;

  bit              work_busy = 1'b0;
  int              work_code;
  string           work_name;
  longint unsigned work_scale;
  int              work_set;
  int              work_label;
  int              work_count;
  int              work_transform;
  send_options_t   work_options;
  int              spare_transform;

  initial begin : worker
    forever begin
      wait (work_busy);
      case (work_code)
        WORK_READ_CASE:  read_case_files(work_name);
        WORK_STAGE_CASE: stage_case_now(work_scale);
        WORK_ROUND_TRIP: stage_round_trip_now(work_transform);
        WORK_TRANSFORM:  work_transform = queue_transform_now(work_set, work_label, work_options);
        WORK_LOAD:       queue_load_now(work_set, work_count);
        WORK_DISCARDED:  queue_discarded_now(work_set, work_label, work_count);
        default:         queue_stray_now(work_count);
      endcase
      work_busy = 1'b0;
    end
  end

  task automatic run_work(int code);
    work_code = code;
    work_busy = 1'b1;
    wait (!work_busy);
  endtask

  task automatic read_case(string name);
    work_name = name;
    run_work(WORK_READ_CASE);
  endtask

  task automatic stage_case(longint unsigned scale);
    work_scale = scale;
    run_work(WORK_STAGE_CASE);
  endtask

  task automatic stage_round_trip(int transform);
    work_transform = transform;
    run_work(WORK_ROUND_TRIP);
  endtask

  task automatic queue_transform(int set, int label, send_options_t options, output int transform);
    work_set     = set;
    work_label   = label;
    work_options = options;
    run_work(WORK_TRANSFORM);
    transform = work_transform;
  endtask

  task automatic queue_load(int set, int data_beat = -1);
    work_set   = set;
    work_count = data_beat;
    run_work(WORK_LOAD);
  endtask

  task automatic queue_discarded(int set, int label, int beats);
    work_set   = set;
    work_label = label;
    work_count = beats;
    run_work(WORK_DISCARDED);
  endtask

  task automatic queue_stray(int count);
    work_count = count;
    run_work(WORK_STRAY);
  endtask

  // --------------------------------------------------------------------------
  // IDLE model
  // --------------------------------------------------------------------------

  localparam int EDGE_OPEN = 32'h7FFF_FFFF;

  localparam logic [31:0] STATUS_WORK = 32'h3C;

  localparam int ITEM_TRANSFORM = 0;
  localparam int ITEM_LOAD      = 1;
  localparam int ITEM_DISCARDED = 2;

  localparam int IDLE_ZERO   = 0;
  localparam int IDLE_ONE    = 1;
  localparam int IDLE_EITHER = 2;
  localparam int IDLE_NONE   = 3;

  // Ends seen at the ports, in edges after the beat that decides them, with
  // up to three beats waiting ahead of it in the input buffer
  localparam int LOAD_END_FIRST      = 4;
  localparam int LOAD_END_LAST       = 7;
  localparam int DISCARD_END_FIRST   = 2;
  localparam int DISCARD_END_LAST    = 5;

  // Edges are numbered as core_cycle reads at them. An item holds IDLE at 0
  // in reads sampled from edge first + 1 to zero_until, and releases it from
  // edge one_from on. Reads sampled between the two may return either value.
  typedef struct {
    int kind;
    int first;
    int zero_until;
    int one_from;
    int end_beat;
    int end_last;
    int free_edges;
    int behind;
  } idle_item_t;

  idle_item_t idle_items [$];
  int         idle_release [$];
  int         pending_ends [$];
  int         transform_item [MAX_TRANSFORMS] = '{default: -1};
  int         load_item = -1;
  int         load_first_edge [2] = '{-1, -1};
  realtime    core_edge_time [$];
  int         idle_reads [3] = '{0, 0, 0};
  int         tail_reads = 0;
  int         idle_verdicts [$];

  // A load ends when the lanes write its last beat, and a discarded
  // transform when its first beat is dropped. Both fall a few edges after
  // the deciding beat, plus one for every edge at which the datapath stalls.
  function automatic void end_after(int index, int beat_edge, int end_first, int end_last);
    idle_items[index].end_beat   = beat_edge;
    idle_items[index].zero_until = beat_edge + end_first;
    idle_items[index].end_last   = end_last;
    pending_ends.push_back(index);
  endfunction

  function automatic void add_item(int kind, int first);
    idle_item_t item;

    item.kind       = kind;
    item.first      = first;
    item.zero_until = EDGE_OPEN;
    item.one_from    = EDGE_OPEN;
    item.end_beat   = -1;
    item.end_last   = 0;
    item.free_edges = 0;
    item.behind     = -1;

    // A dropped first beat can also wait behind the held beats of an
    // unfinished item, so it is released no earlier than that item.
    if (kind == ITEM_DISCARDED) begin
      update_release();
      for (int index = idle_items.size() - 1; index >= 0; index--) begin
        if (idle_release[index] > first) begin
          item.behind = index;
          break;
        end
      end
    end
    idle_items.push_back(item);
    if (kind == ITEM_DISCARDED) begin
      end_after(idle_items.size() - 1, first, DISCARD_END_FIRST, DISCARD_END_LAST);
    end
  endfunction

  function automatic void update_release();
    int edge_number;

    idle_release.delete();
    foreach (idle_items[index]) begin
      edge_number = idle_items[index].one_from;
      if (idle_items[index].behind >= 0 && idle_release[idle_items[index].behind] > edge_number) begin
        edge_number = idle_release[idle_items[index].behind];
      end
      idle_release.push_back(edge_number);
    end
  endfunction

  // Only a transform between its first beat and its last output beat can
  // stall the datapath, by a short input in pass 1 or by a full output buffer.
  function automatic bit stall_possible(int edge_number);
    foreach (idle_items[index]) begin
      if (idle_items[index].kind == ITEM_TRANSFORM && idle_items[index].first < edge_number &&
          idle_items[index].one_from >= edge_number) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void transform_ended(int transform, int edge_number);
    int index;

    index = transform_item[transform];
    if (index >= 0) begin
      idle_items[index].zero_until = edge_number;
      idle_items[index].one_from    = edge_number + 1;
    end
  endfunction

  // A core reset ends every item, and it may act one edge late.
  function automatic void idle_core_reset(int edge_number);
    foreach (idle_items[index]) begin
      if (idle_items[index].zero_until > edge_number - 1) begin
        idle_items[index].zero_until = edge_number - 1;
      end
      if (idle_items[index].one_from > edge_number + 2) begin
        idle_items[index].one_from = edge_number + 2;
      end
    end
    pending_ends.delete();
    load_item       = -1;
    load_first_edge = '{-1, -1};
  endfunction

  always @(posedge clk_core) begin : item_monitor
    int index;

    core_edge_time.push_back($realtime);

    // items from their first beat, and a load's end from its last beat
    if (coef_in_valid === 1'b1 && coef_in_ready === 1'b1 && !core_in_reset) begin
      if (input_current.beat == 0 && input_current.tag[7] == 1'b1) begin
        if (input_current.transform >= 0) begin
          transform_item[input_current.transform] = idle_items.size();
          add_item(ITEM_TRANSFORM, core_cycle);
        end else if (input_current.load >= 0) begin
          load_item = idle_items.size();
          load_first_edge[input_current.tag[5]] = core_cycle;
          add_item(ITEM_LOAD, core_cycle);
        end else begin
          add_item(ITEM_DISCARDED, core_cycle);
        end
      end
      if (input_current.load >= 0 && input_current.last && load_item >= 0) begin
        end_after(load_item, core_cycle, LOAD_END_FIRST, LOAD_END_LAST);
        load_item = -1;
      end
    end

    // latest end, counted in edges at which no stall can fall
    for (int pending = pending_ends.size() - 1; pending >= 0; pending--) begin
      index = pending_ends[pending];
      if (core_cycle > idle_items[index].end_beat && !stall_possible(core_cycle)) begin
        idle_items[index].free_edges++;
        if (idle_items[index].free_edges == idle_items[index].end_last) begin
          idle_items[index].one_from = core_cycle + 1;
          pending_ends.delete(pending);
        end
      end
    end
  end

  // Output of a transform taken since the last core reset, begun before the
  // window and not ended in it
  function automatic bit output_running(int first_edge, int last_edge);
    for (int transform = 0; transform < transform_count; transform++) begin
      if (first_out_cycle[transform] > core_reset_fall && first_out_cycle[transform] <= first_edge &&
          (last_out_cycle[transform] < 0 || last_out_cycle[transform] >= last_edge)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int idle_expected_at(int edge_number);
    bit either;

    either = 1'b0;
    foreach (idle_items[index]) begin
      if (edge_number > idle_items[index].first && edge_number < idle_release[index]) begin
        if (edge_number <= idle_items[index].zero_until) begin
          return IDLE_ZERO;
        end
        either = 1'b1;
      end
    end
    return either ? IDLE_EITHER : IDLE_ONE;
  endfunction

  // A read samples the core domain at one edge strictly between the fabric
  // edge that takes its address phase and the one that ends its data phase,
  // so IDLE is judged against every edge of that window.
  function automatic int check_idle_read(ahb_request_t request, ahb_response_t response);
    bit seen [3];
    int expected;
    int verdict;
    int first_edge;
    int last_edge;

    if (request.write || !request.select || !(request.trans inside {HTRANS_NONSEQ, HTRANS_SEQ}) ||
        request.size != HSIZE_WORD || request.address[11:0] != REG_STATUS[11:0] || response.aborted ||
        response.error) begin
      return IDLE_NONE;
    end

    update_release();
    seen       = '{1'b0, 1'b0, 1'b0};
    first_edge = -1;
    last_edge  = -1;
    for (int edge_number = core_edge_time.size() - 1; edge_number >= 0; edge_number--) begin
      if (core_edge_time[edge_number] <= response.start_time) begin
        break;
      end
      if (core_edge_time[edge_number] < response.finish_time) begin
        expected       = idle_expected_at(edge_number);
        seen[expected] = 1'b1;
        first_edge     = edge_number;
        if (last_edge < 0) begin
          last_edge = edge_number;
        end
      end
    end
    if (first_edge < 0) begin
      fail("STATUS read with no core edge in its sample window");
      return IDLE_NONE;
    end

    verdict = (seen[IDLE_EITHER] || (seen[IDLE_ZERO] && seen[IDLE_ONE])) ? IDLE_EITHER :
              seen[IDLE_ZERO] ? IDLE_ZERO : IDLE_ONE;
    idle_reads[verdict]++;

    // after the last position of the last pass, with output still to leave
    if (verdict == IDLE_ZERO && (response.rdata & STATUS_WORK) == 0 && output_running(first_edge, last_edge)) begin
      tail_reads++;
    end
    if ($isunknown(response.rdata[6])) begin
      fail($sformatf("STATUS %h with IDLE unknown, core edges %0d to %0d", response.rdata, first_edge, last_edge));
    end else if (verdict != IDLE_EITHER && response.rdata[6] != verdict[0]) begin
      fail($sformatf("STATUS %h reads IDLE %0d, expected %0d at core edges %0d to %0d", response.rdata,
                     response.rdata[6], verdict, first_edge, last_edge));
    end

    // A set turns valid two edges before its load ends.
    for (int set = 0; set < 2; set++) begin
      if (response.rdata[6] === 1'b1 && load_first_edge[set] >= 0 && load_first_edge[set] < first_edge &&
          response.rdata[set] !== 1'b1) begin
        fail($sformatf("STATUS %h reads IDLE 1 with set %0d not valid after its load", response.rdata, set));
      end
    end
    return verdict;
  endfunction

  // --------------------------------------------------------------------------
  // Output monitor and scoreboard
  // --------------------------------------------------------------------------

  output_beat_t         expect_queue [$];
  int                   ready_mode      = READY_HIGH;
  int                   output_beats    = 0;
  bit                   held_last       = 1'b0;
  logic [BEAT_BITS-1:0] held_data;
  logic [7:0]           held_tag;
  bit                   held_index  [256];
  int                   coverage_transform = -1;
  int                   held_firsts = 0;
  int                   held_lasts  = 0;
  int                   held_gaps   = 0;
  int                   last_progress_cycle = 0;

  function automatic void compare_beat(output_beat_t expected);
    int   lane;
    int   half;
    logic [COEF_BITS-1:0] want;
    logic [COEF_BITS-1:0] got;

    if (coef_out_tag !== expected.tag) begin
      fail($sformatf("transform %0d beat %0d: tag %h, expected %h", expected.transform, expected.beat,
                     coef_out_tag, expected.tag));
    end
    if ($isunknown(coef_out_data)) begin
      fail($sformatf("transform %0d beat %0d: unknown data bits", expected.transform, expected.beat));
    end else if (coef_out_data !== expected.data) begin
      bad_beats[expected.transform]++;
      if (bad_beats[expected.transform] > 2) begin
        return;
      end
      for (int index = COEFS_PER_BEAT - 1; index >= 0; index--) begin
        if (coef_out_data[COEF_BITS*index +: COEF_BITS] !== expected.data[COEF_BITS*index +: COEF_BITS]) begin
          lane = index / 2;
          half = index % 2;
          want = expected.data[COEF_BITS*index +: COEF_BITS];
          got  = coef_out_data[COEF_BITS*index +: COEF_BITS];
        end
      end
      fail($sformatf("transform %0d beat %0d: data differs, first at lane %0d half %0d: %0d, expected %0d",
                     expected.transform, expected.beat, lane, half, got, want));
    end
  endfunction

  always @(posedge clk_core) begin : output_monitor
    output_beat_t expected;
    bit           in_reset_window;
    bit           quiet;

    // Edges are counted from zero at the first edge after the reset's fall or
    // rise, and each window may end one edge late.
    in_reset_window = core_in_reset || core_cycle - core_reset_rise <= 2;
    quiet           = (core_in_reset && core_cycle - core_reset_fall >= 4) || core_cycle - core_reset_rise <= 2;

    if (checks_armed) begin
      if ($isunknown(coef_out_valid) || $isunknown(coef_in_ready)) begin
        fail("coef_out_valid or coef_in_ready unknown");
      end

      // ports quiet around a core reset
      if (quiet && coef_out_valid === 1'b1) begin
        fail("coef_out_valid high in a core reset");
      end
      if (quiet && coef_in_ready === 1'b1) begin
        fail("coef_in_ready high in a core reset");
      end
      if (!core_in_reset && core_cycle - core_reset_rise == 8 && taken_since_rise < INPUT_BUFFER_BEATS &&
          coef_in_ready !== 1'b1) begin
        fail("coef_in_ready still low eight edges after a core reset");
      end

      // a held beat stays as it was
      if (held_last && !in_reset_window) begin
        if (coef_out_valid !== 1'b1 || coef_out_data !== held_data || coef_out_tag !== held_tag) begin
          fail("output beat changed or withdrawn before it was taken");
        end
      end
      held_last = (coef_out_valid === 1'b1 && coef_out_ready === 1'b0 && !in_reset_window);
      held_data = coef_out_data;
      held_tag  = coef_out_tag;

      // backpressure coverage
      if (coef_out_ready === 1'b0) begin
        if (coef_out_valid === 1'b1 && expect_queue.size() > 0) begin
          if (expect_queue[0].transform == coverage_transform) begin
            held_index[expect_queue[0].beat] = 1'b1;
          end
          if (expect_queue[0].beat == 0) begin
            held_firsts++;
          end
          if (expect_queue[0].last) begin
            held_lasts++;
          end
        end else if (coef_out_valid === 1'b0 && expect_queue.size() > 0 && expect_queue[0].beat == 0) begin
          held_gaps++;
        end
      end

      // beats taken just after a core reset falls are lost with it
      if (coef_out_valid === 1'b1 && coef_out_ready === 1'b1 && !in_reset_window) begin
        last_progress_cycle = core_cycle;
        if (expect_queue.size() == 0) begin
          fail($sformatf("unexpected output beat, tag %h", coef_out_tag));
        end else begin
          expected = expect_queue.pop_front();
          compare_beat(expected);
          output_beats++;
          captured_beats[expected.transform][expected.beat] = coef_out_data;
          beats_out[expected.transform]++;
          if (expected.beat == 0) begin
            first_out_cycle[expected.transform] = core_cycle;
          end
          if (expected.last) begin
            if (bad_beats[expected.transform] > 2) begin
              fail($sformatf("transform %0d: %0d of %0d beats differ", expected.transform,
                             bad_beats[expected.transform], expected.beat + 1));
            end
            last_out_cycle[expected.transform] = core_cycle;
            completed[expected.transform]      = 1'b1;
            completed_count++;
            done_model++;
            transform_ended(expected.transform, core_cycle);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Backpressure
  // --------------------------------------------------------------------------

  initial begin : backpressure
    int run_left;

    coef_out_ready = 1'b1;
    run_left       = 0;
    forever begin
      @(negedge clk_core);
      case (ready_mode)
        READY_LOW:    coef_out_ready = 1'b0;
        READY_TOGGLE: coef_out_ready = !coef_out_ready;
        READY_BURSTS: begin
          if (run_left == 0) begin
            coef_out_ready = !coef_out_ready;
            run_left = coef_out_ready ? $urandom_range(12, 1) : $urandom_range(10, 1);
          end
          run_left--;
        end
        default:      coef_out_ready = 1'b1;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  ahb_request_t  ahb_requests  [$];
  ahb_response_t ahb_responses [$];
  bit            ahb_start_now = 1'b0;

  function automatic ahb_request_t ahb_request(bit write, logic [31:0] address,
                                               logic [31:0] wdata = '0, logic [2:0] size = HSIZE_WORD,
                                               int idle = 0, bit select = 1'b1);
    ahb_request_t request;

    request.write      = write;
    request.select     = select;
    request.trans      = HTRANS_NONSEQ;
    request.address    = address;
    request.size       = size;
    request.wdata      = wdata;
    request.idle       = idle;
    request.response   = EXPECT_ANY;
    request.check_data = 1'b0;
    request.expected   = '0;
    request.what       = "";
    return request;
  endfunction

  function automatic ahb_request_t expect_response(ahb_request_t request, int response, string what,
                                                   bit check_data = 1'b0, logic [31:0] expected = '0);
    request.response   = response;
    request.what       = what;
    request.check_data = check_data;
    request.expected   = expected;
    return request;
  endfunction

  function automatic void ahb_drive_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr  = 32'($urandom());
    ahb_hwrite = 1'($urandom());
  endfunction

  function automatic void ahb_drive_address(ahb_request_t request);
    ahb_hsel   = request.select;
    ahb_htrans = request.trans;
    ahb_haddr  = request.address;
    ahb_hwrite = request.write;
    ahb_hsize  = request.size;
    ahb_hburst = 3'd0;
    ahb_hprot  = 4'b0011;
  endfunction

  // Runs the queued requests, pipelined where a request has no idle cycles
  // before it. A fabric reset abandons every request not yet finished.
  task automatic ahb_run();
    int issued;
    int address_slot;
    int data_slot;
    int idle_count;
    int cycles;
    bit error_first;
    bit ready;
    ahb_response_t response;

    issued       = 0;
    address_slot = -1;
    data_slot    = -1;
    idle_count   = 0;
    cycles       = 0;
    error_first  = 1'b0;
    ahb_responses.delete();
    foreach (ahb_requests[index]) begin
      response.rdata       = 'x;
      response.error       = 1'b0;
      response.aborted     = 1'b0;
      response.waits       = 0;
      response.start       = -1;
      response.finish      = -1;
      response.start_time  = 0;
      response.finish_time = 0;
      ahb_responses.push_back(response);
    end

    while (issued < ahb_requests.size() || address_slot >= 0 || data_slot >= 0) begin
      if (!ahb_start_now) begin
        @(negedge clk_fabric);
      end
      ahb_start_now = 1'b0;
      if (address_slot < 0) begin
        if (issued < ahb_requests.size() && idle_count >= ahb_requests[issued].idle) begin
          address_slot = issued;
          issued++;
          idle_count = 0;
          ahb_drive_address(ahb_requests[address_slot]);
        end else begin
          ahb_drive_idle();
          idle_count++;
        end
      end
      if (data_slot >= 0) begin
        ahb_hwdata = ahb_requests[data_slot].wdata;
      end else begin
        ahb_hwdata = $urandom();
      end

      @(posedge clk_fabric);
      cycles++;
      if (rst_fabric_n !== 1'b1) begin
        for (int index = 0; index < ahb_requests.size(); index++) begin
          if (index >= issued || index == address_slot || index == data_slot) begin
            ahb_responses[index].aborted = 1'b1;
          end
        end
        @(negedge clk_fabric);
        ahb_drive_idle();
        return;
      end

      ready = (ahb_hreadyout === 1'b1);
      if (data_slot >= 0) begin
        if (!ready) begin
          ahb_responses[data_slot].waits++;
          if (ahb_hresp === 1'b1) begin
            error_first = 1'b1;
          end else if (error_first) begin
            fail("ERROR response not held into its second cycle");
          end
        end else begin
          if (ahb_hresp === 1'b1) begin
            if (!error_first) begin
              fail("ERROR response of a single cycle");
            end
            ahb_responses[data_slot].error = 1'b1;
          end else if (ahb_hresp !== 1'b0) begin
            fail("HRESP unknown at the end of a transfer");
          end else if (error_first) begin
            fail("ERROR response ended with OKAY");
          end
          ahb_responses[data_slot].rdata       = ahb_hrdata;
          ahb_responses[data_slot].finish      = fabric_cycle;
          ahb_responses[data_slot].finish_time = $realtime;
          error_first = 1'b0;
          data_slot   = -1;
        end
      end else if (!ready || ahb_hresp !== 1'b0) begin
        fail("slave not ready with OKAY while no transfer is in its data phase");
      end

      if (ready) begin
        data_slot = address_slot;
        if (address_slot >= 0) begin
          ahb_responses[address_slot].start      = fabric_cycle;
          ahb_responses[address_slot].start_time = $realtime;
        end
        address_slot = -1;
      end

      if (cycles > 8 * AHB_WAIT_LIMIT + 8 * ahb_requests.size()) begin
        fail("AHB transfer never ended");
        for (int index = 0; index < ahb_requests.size(); index++) begin
          if (index >= issued || index == address_slot || index == data_slot) begin
            ahb_responses[index].aborted = 1'b1;
          end
        end
        @(negedge clk_fabric);
        ahb_drive_idle();
        return;
      end
    end
  endtask

  function automatic string access_name(ahb_request_t request);
    string name;

    name = $sformatf("read of %h, size %0d", request.address, request.size);
    if (request.write) begin
      name = $sformatf("write of %h to %h, size %0d", request.wdata, request.address, request.size);
    end
    if (!request.select) begin
      name = {name, ", not selected"};
    end
    return name;
  endfunction

  function automatic void check_response(ahb_request_t request, ahb_response_t response);
    string name;

    name = $sformatf("%s: %s", request.what, access_name(request));
    case (request.response)
      EXPECT_OKAY: begin
        if (response.aborted) begin
          fail($sformatf("%s abandoned", name));
        end else if (response.error) begin
          fail($sformatf("%s ended with ERROR", name));
        end else if (request.select && (response.waits < 1 || response.waits > AHB_WAIT_LIMIT)) begin
          fail($sformatf("%s took %0d wait states", name, response.waits));
        end else if (request.check_data && response.rdata !== request.expected) begin
          fail($sformatf("%s reads %h, expected %h", name, response.rdata, request.expected));
        end
      end
      EXPECT_ERROR: begin
        if (response.aborted || !response.error) begin
          fail($sformatf("%s did not end with ERROR", name));
        end
      end
      EXPECT_IGNORED: begin
        if (response.aborted || response.error || response.waits != 0) begin
          fail($sformatf("%s not answered with a zero-wait OKAY", name));
        end
      end
      EXPECT_REFUSED: begin
        if (response.aborted || !response.error || response.waits != 1) begin
          fail($sformatf("%s not refused at once (error %0d, %0d wait states)", name, response.error,
                         response.waits));
        end
      end
      default: begin
        if (response.aborted) begin
          fail($sformatf("%s never ended", name));
        end
      end
    endcase
  endfunction

  // One process runs every transfer and its checks, which keeps the callers
  // small.
  bit ahb_busy = 1'b0;

  initial begin : ahb_master
    forever begin
      wait (ahb_busy);
      ahb_run();
      idle_verdicts.delete();
      foreach (ahb_requests[index]) begin
        if (!ahb_responses[index].aborted || ahb_requests[index].response != EXPECT_ANY) begin
          check_response(ahb_requests[index], ahb_responses[index]);
        end
        idle_verdicts.push_back(check_idle_read(ahb_requests[index], ahb_responses[index]));
      end
      ahb_busy = 1'b0;
    end
  end

  // Edge at which a transfer issued now has its address phase sampled.
  function automatic int ahb_start_edge();
    return fabric_cycle + ((clk_fabric === 1'b1) ? 0 : 1);
  endfunction

  task automatic ahb_execute();
    ahb_busy = 1'b1;
    wait (!ahb_busy);
  endtask

  // A request without an expected response may be cut by a reset.
  task automatic ahb_do(ahb_request_t request, output ahb_response_t response);
    ahb_requests.delete();
    ahb_requests.push_back(request);
    ahb_execute();
    response = ahb_responses[0];
  endtask

  task automatic reg_write(logic [31:0] address, logic [31:0] data);
    ahb_response_t response;

    ahb_do(expect_response(ahb_request(1'b1, address, data), EXPECT_OKAY, "register write"), response);
  endtask

  task automatic reg_read(logic [31:0] address, output logic [31:0] data);
    ahb_response_t response;

    ahb_do(expect_response(ahb_request(1'b0, address), EXPECT_OKAY, "register read"), response);
    data = response.rdata;
  endtask

  task automatic reg_expect(logic [31:0] address, logic [31:0] expected, string what);
    ahb_response_t response;

    ahb_do(expect_response(ahb_request(1'b0, address), EXPECT_OKAY, what, 1'b1, expected), response);
  endtask

  task automatic reg_expect_error(ahb_request_t request, string what);
    ahb_response_t response;

    ahb_do(expect_response(request, EXPECT_ERROR, what), response);
  endtask

  function automatic logic [31:0] status_model(int in_use_mask, int in_flight, bit idle);
    return 32'(set_valid_model[0]) | (32'(set_valid_model[1]) << 1) | (32'(in_use_mask) << 2) |
           (32'(in_flight) << 4) | (idle ? STATUS_IDLE : 32'h0);
  endfunction

  // Every readable register against the bench's model, with nothing in flight.
  task automatic check_registers(string what, logic [31:0] error_bits, logic [4:0] label);
    logic [31:0] addresses [7];
    logic [31:0] values    [7];

    addresses = '{REG_ID, REG_SET0_DESC, REG_SET1_DESC, REG_STATUS, REG_ERROR, REG_ERROR_LABEL, REG_DONE_COUNT};
    values[0] = ID_VALUE;
    values[1] = descriptor_model[0];
    values[2] = descriptor_model[1];
    values[3] = status_model(0, 0, 1'b1);
    values[4] = error_bits;
    values[5] = 32'(label);
    values[6] = 32'(done_model);
    ahb_requests.delete();
    foreach (addresses[index]) begin
      ahb_requests.push_back(expect_response(ahb_request(1'b0, addresses[index], '0, HSIZE_WORD, 1), EXPECT_OKAY,
                                             what, 1'b1, values[index]));
    end
    ahb_execute();
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  function automatic void assert_core_reset();
    rst_core_n      = 1'b0;
    core_in_reset   = 1'b1;
    core_reset_fall = core_cycle;
    fall_fabric     = fabric_cycle;
    fall_time       = $realtime;
    if (clk_fabric === 1'b1 && fabric_edge_time == $realtime) begin
      fall_margin = 0;
    end
    held_last       = 1'b0;
    expect_queue.delete();
    trim_input_queue();
    reset_core_model();
    load_pending = '{1'b0, 1'b0};
    idle_core_reset(core_cycle);
  endfunction

  function automatic void release_core_reset();
    rst_core_n       = 1'b1;
    core_in_reset    = 1'b0;
    core_reset_rise  = core_cycle;
    rise_fabric      = fabric_cycle;
    rise_time        = $realtime;
    taken_since_rise = 0;
    if (clk_fabric === 1'b1 && fabric_edge_time == $realtime) begin
      rise_margin = 0;
    end
  endfunction

  // A reset change in the time step of a fabric edge takes that edge as the
  // first after it, and the tile may see the change only at the next edge.
  // Its margin is zero, which the reset functions set where the edge ran
  // first in that time step.
  always @(posedge clk_fabric) begin
    fabric_edge_time = $realtime;
    if (fabric_cycle == fall_fabric) begin
      fall_margin = $realtime - fall_time;
    end
    if (fabric_cycle == rise_fabric) begin
      rise_margin = $realtime - rise_time;
    end
  end

  // slave idle in a fabric reset and between transfers
  bit fabric_reset_seen = 1'b0;
  bit master_was_busy   = 1'b0;

  // The master finishes at the edge that ends its last transfer, so the
  // check between transfers waits one edge more.
  always @(posedge clk_fabric) begin
    if (fabric_reset_seen && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail("slave not idle with OKAY in a fabric reset");
    end
    if (checks_armed && !master_was_busy && !ahb_busy && !fabric_reset_seen &&
        (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail("slave not ready with OKAY between transfers");
    end
    fabric_reset_seen = (rst_fabric_n === 1'b0);
    master_was_busy   = ahb_busy;
  end

  task automatic pulse_core_reset(int cycles);
    @(negedge clk_core);
    assert_core_reset();
    repeat (cycles) @(negedge clk_core);
    release_core_reset();
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge clk_fabric);
  endtask

  // Returns where a transfer is sampled at the third fabric edge after the
  // core reset rises, the first that must be taken. A rise within 100 ps of
  // the first edge may be seen one edge late, and the transfer then goes to
  // the fourth.
  task automatic wait_core_reset_seen();
    wait (fabric_cycle > rise_fabric + 1);
    if (rise_margin < 0.1ns) begin
      wait (fabric_cycle > rise_fabric + 2);
    end
  endtask

  task automatic wait_drained(string what);
    while (!(input_idle() && expect_queue.size() == 0)) begin
      @(posedge clk_core);
      if (core_cycle - last_progress_cycle > PROGRESS_CYCLE_LIMIT) begin
        fail($sformatf("%s: %0d input beats and %0d output beats still pending", what,
                       input_queue.size() + int'(input_active), expect_queue.size()));
        finish_run();
      end
    end
    wait_core(16);
  endtask

  task automatic wait_transform_done(int transform);
    while (!completed[transform]) begin
      @(posedge clk_core);
      if (core_cycle - last_progress_cycle > PROGRESS_CYCLE_LIMIT) begin
        fail($sformatf("transform %0d never completed", transform));
        finish_run();
      end
    end
  endtask

  task automatic wait_input_beat(int transform, int beat);
    while (!(last_taken_transform == transform && last_taken_beat >= beat)) begin
      @(posedge clk_core);
      if (core_cycle - last_progress_cycle > PROGRESS_CYCLE_LIMIT) begin
        fail($sformatf("beat %0d of transform %0d never taken", beat, transform));
        finish_run();
      end
    end
  endtask

  task automatic wait_input_idle();
    while (!input_idle()) begin
      @(posedge clk_core);
      if (core_cycle - last_progress_cycle > PROGRESS_CYCLE_LIMIT) begin
        fail("queued input beats never taken");
        finish_run();
      end
    end
    wait_core(8);
  endtask

  task automatic first_after_core_reset(logic [31:0] address, logic [31:0] expected);
    ahb_response_t response;
    string         what;

    what = $sformatf("transfer at fabric edge %0d after a core reset rose %0.2f ns before edge 1",
                     1 + ahb_start_edge() - rise_fabric, rise_margin / 1.0ns);
    ahb_do(expect_response(ahb_request(1'b0, address), EXPECT_OKAY, what, 1'b1, expected), response);
  endtask

  // --------------------------------------------------------------------------
  // Watchdog and verdict
  // --------------------------------------------------------------------------

  initial begin : watchdog
    wait_core(RUN_CYCLE_LIMIT);
    fail($sformatf("watchdog: run %s exceeded %0d core cycles", test_name, RUN_CYCLE_LIMIT));
    finish_run();
  end

  task automatic finish_run();
    require(ks_mismatches == 0, $sformatf("key stream: %0d mismatches", ks_mismatches));
    require(ks_checked_cycles > 100, "key stream checked on too few cycles");
    $display("run %s: %0d core cycles, %0d input beats, %0d output beats, %0d transforms checked",
             test_name, core_cycle, input_taken, output_beats, completed_count);
    $display("IDLE reads: %0d expected 0, %0d expected 1, %0d either", idle_reads[IDLE_ZERO], idle_reads[IDLE_ONE],
             idle_reads[IDLE_EITHER]);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    localparam int COUNT = 5;
    send_options_t options;
    int            transforms [COUNT];
    int            interval;
    int            steady;

    options = default_options();
    load_set(0, "fwd4096_p0");
    for (int index = 0; index < COUNT; index++) begin
      stage_case(index == 0 ? 1 : random_scale(prime_value(0)));
      queue_transform(0, index + 1, options, transforms[index]);
    end
    wait_drained("workload");

    // Up to four beats wait in the input buffer for pass 1, and the rest
    // follow one per cycle.
    for (int index = 0; index < COUNT; index++) begin
      interval = last_in_cycle[transforms[index]] - paced_in_cycle[transforms[index]];
      require(interval == 255 - INPUT_BUFFER_BEATS,
              $sformatf("transform %0d: beats %0d to 255 took %0d cycles, not %0d", index, INPUT_BUFFER_BEATS,
                        interval + 1, 256 - INPUT_BUFFER_BEATS));
    end

    // The last transform has no pass 1 behind it and finishes early, so its
    // interval is not a steady one.
    steady = 0;
    for (int index = 1; index < COUNT; index++) begin
      interval = first_out_cycle[transforms[index]] - first_out_cycle[transforms[index-1]];
      $display("transform %0d follows after %0d cycles", index, interval);
      if (index < COUNT - 1 && interval > steady) begin
        steady = interval;
      end
    end
    $display("FIGURE transform_cycles %0d", steady);
    require(steady <= TRANSFORM_CYCLES_LIMIT, "steady transform interval over its limit");
    require(completed_count == COUNT, "workload transforms missing");
    check_registers("after the workload", 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Run: keystream
  // --------------------------------------------------------------------------

  task automatic run_keystream();
    send_options_t options;
    int            first;
    int            taken_before;

    options = default_options();
    load_set(1, "fwd1024_p5");
    stage_case(random_scale(prime_value(5)));
    queue_transform(1, 1, options, first);
    stage_case(random_scale(prime_value(5)));
    queue_transform(1, 2, options, spare_transform);

    // datapath stall from a full output buffer
    ready_mode = READY_LOW;
    while (!coef_out_valid) begin
      wait_core(1);
    end
    wait_core(60);
    require(!input_idle(), "second transform fully taken before the stall");
    taken_before = input_taken;
    wait_core(100);
    require(input_taken - taken_before <= INPUT_BUFFER_BEATS, "input still taken while the output was held");
    ready_mode = READY_HIGH;
    wait_drained("keystream stall");
    require(completed_count == 2, "keystream transforms missing");

    // core reset with the stream running
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core(100);

    require(ks_checked_beats > 300, "too few key-stream beats checked");
    require(ks_measured_latency == KS_LATENCY,
            $sformatf("key stream latency %0d", ks_measured_latency));
    if (ks_mismatches == 0 && ks_measured_latency == KS_LATENCY) begin
      $display("FIGURE ks_latency_cycles %0d", ks_measured_latency);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: lone
  // --------------------------------------------------------------------------

  task automatic run_lone();
    send_options_t options;
    int            transform;
    int            latency;
    logic [31:0]   status;

    options = default_options();
    load_set(0, "fwd4096_p0");
    wait_input_idle();
    stage_case(random_scale(prime_value(0)));
    queue_transform(0, 7, options, transform);

    // The last pass cannot start within 512 cycles of pass 1, so a read about
    // 450 cycles in sees the set in use and one transform in flight.
    wait_input_beat(transform, 0);
    wait_core(440);
    reg_read(REG_STATUS, status);
    require(status == status_model(1, 1, 1'b0), $sformatf("STATUS %h during pass 2", status));

    wait_drained("lone");
    latency = first_out_cycle[transform] - first_in_cycle[transform];
    $display("FIGURE lone_latency_cycles %0d", latency);
    require(latency <= LONE_LATENCY_LIMIT, $sformatf("lone latency %0d over %0d", latency, LONE_LATENCY_LIMIT));
    require(completed_count == 1, "lone transform missing");
    check_registers("after the lone transform", 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Run: size1024
  // --------------------------------------------------------------------------

  task automatic run_size1024();
    send_options_t options;
    int            forward;

    options = default_options();
    load_set(0, "fwd1024_p5");
    load_set(1, "inv1024_p5");

    read_case("fwd1024_p5");
    stage_case(random_scale(prime_value(5)));
    queue_transform(0, 3, options, forward);
    stage_case(1);
    queue_transform(0, 4, options, spare_transform);
    read_case("inv1024_p5");
    stage_case(random_scale(prime_value(5)));
    queue_transform(1, 5, options, spare_transform);
    stage_case(1);
    queue_transform(1, 6, options, spare_transform);

    wait_transform_done(forward);
    stage_round_trip(forward);
    queue_transform(1, 7, options, spare_transform);

    // both directions on the other primes
    for (int prime = 0; prime < 5; prime++) begin
      load_set(0, $sformatf("fwd1024_p%0d", prime));
      load_set(1, $sformatf("inv1024_p%0d", prime));
      read_case($sformatf("fwd1024_p%0d", prime));
      stage_case(random_scale(prime_value(prime)));
      queue_transform(0, 8 + 2 * prime, options, spare_transform);
      read_case($sformatf("inv1024_p%0d", prime));
      stage_case(random_scale(prime_value(prime)));
      queue_transform(1, 9 + 2 * prime, options, spare_transform);
    end
    wait_drained("size1024");
    require(completed_count == 15, "1,024-point transforms missing");
    check_registers("after the 1,024-point transforms", 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Run: inverse
  // --------------------------------------------------------------------------

  function automatic void check_monomial(int exponent);
    int beat;
    int offset;

    port_position(4096, exponent, beat, offset);
    for (int index = 0; index < 256; index++) begin
      if (case_input[index] !== ((index == beat) ? (BEAT_BITS'(1) << offset) : '0)) begin
        fail($sformatf("case %s is not X^%0d in the port order at beat %0d", current_case.name, exponent, index));
      end
    end
  endfunction

  task automatic run_inverse();
    send_options_t   options;
    int              forward;
    int              left;
    int              right;
    int              beat;
    int              offset;
    longint unsigned q;

    options = default_options();
    q = prime_value(0);
    load_set(0, "fwd4096_p0");
    load_set(1, "inv4096_p0");

    // round trip
    read_case("fwd4096_p0");
    stage_case(random_scale(q));
    queue_transform(0, 9, options, forward);
    read_case("inv4096_p0");
    stage_case(random_scale(q));
    queue_transform(1, 10, options, spare_transform);

    // negacyclic product of X^4095 and X, placed by the port order
    read_case("prod_left");
    check_monomial(4095);
    stage_case(1);
    queue_transform(0, 11, options, left);
    read_case("prod_right");
    check_monomial(1);
    stage_case(1);
    queue_transform(0, 12, options, right);

    wait_transform_done(forward);
    stage_round_trip(forward);
    queue_transform(1, 13, options, spare_transform);

    wait_transform_done(right);
    read_case("prod_inv");
    port_position(4096, 0, beat, offset);
    for (int index = 0; index < 256; index++) begin
      stage_input[index]    = multiply_beats(captured_beats[left][index], captured_beats[right][index], q);
      stage_expected[index] = '0;
    end
    stage_expected[beat][offset +: COEF_BITS] = COEF_BITS'(q - 1);
    stage_beats = 256;
    for (int index = 0; index < 256; index++) begin
      require(case_input[index] === stage_input[index],
              $sformatf("pointwise product differs from the product case at beat %0d", index));
      require(case_expected[index] === stage_expected[index],
              $sformatf("product case disagrees with X^4095 * X = -1 at beat %0d", index));
    end
    queue_transform(1, 14, options, spare_transform);

    // inverse on the other primes
    for (int prime = 1; prime < 6; prime++) begin
      load_set(prime % 2, $sformatf("inv4096_p%0d", prime));
      stage_case(random_scale(prime_value(prime)));
      queue_transform(prime % 2, 14 + prime, options, spare_transform);
    end

    wait_drained("inverse");
    require(completed_count == 11, "inverse transforms missing");
    check_registers("after the inverse transforms", 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Run: mixed
  // --------------------------------------------------------------------------

  task automatic run_mixed();
    send_options_t options;
    string         set0_cases [3] = '{"fwd4096_p1", "inv4096_p0", "fwd4096_p3"};
    string         set1_cases [3] = '{"inv1024_p5", "fwd1024_p5", "fwd4096_p4"};
    int            label;

    options = default_options();
    options.noisy_tags = 1'b1;
    label = 1;
    for (int round = 0; round < 3; round++) begin
      // Loads queue behind the transforms still in flight on the same set.
      load_set(0, set0_cases[round]);
      load_set(1, set1_cases[round]);
      for (int copy = 0; copy < 2; copy++) begin
        read_case(set0_cases[round]);
        stage_case(random_scale(prime_value(current_case.prime)));
        queue_transform(0, label, options, spare_transform);
        label++;
        read_case(set1_cases[round]);
        stage_case(random_scale(prime_value(current_case.prime)));
        queue_transform(1, label, options, spare_transform);
        label++;
      end
    end
    wait_drained("mixed");
    require(completed_count == 12, "mixed transforms missing");
    check_registers("after the mixed transforms", 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Run: backpressure
  // --------------------------------------------------------------------------

  task automatic run_backpressure();
    send_options_t options;
    int            first;
    int            covered;

    options = default_options();
    load_set(0, "fwd4096_p2");
    load_set(1, "fwd1024_p5");
    wait_input_idle();

    options.gap_percent  = 20;
    options.gap_max      = 4;
    options.gap_at_edges = 1'b1;
    read_case("fwd4096_p2");
    stage_case(random_scale(prime_value(2)));
    queue_transform(0, 21, options, first);
    read_case("fwd1024_p5");
    stage_case(random_scale(prime_value(5)));
    queue_transform(1, 22, options, spare_transform);
    read_case("fwd4096_p2");
    stage_case(random_scale(prime_value(2)));
    queue_transform(0, 23, options, spare_transform);
    read_case("fwd1024_p5");
    stage_case(random_scale(prime_value(5)));
    queue_transform(1, 24, options, spare_transform);

    // Every beat of the first transform is held once, then random bursts.
    foreach (held_index[index]) begin
      held_index[index] = 1'b0;
    end
    coverage_transform = first;
    ready_mode = READY_LOW;
    while (coef_out_valid !== 1'b1) begin
      wait_core(1);
    end
    ready_mode = READY_TOGGLE;
    wait_transform_done(first);
    ready_mode = READY_BURSTS;
    wait_drained("backpressure");
    ready_mode = READY_HIGH;

    covered = 0;
    foreach (held_index[index]) begin
      covered += int'(held_index[index]);
    end
    require(covered == 256, $sformatf("only %0d of 256 output positions were held", covered));
    require(held_firsts > 0 && held_lasts > 0 && held_gaps > 0, "no backpressure at a transform boundary");
    require(input_stalled_cycles > 0, "input never held back inside a transform");
    require(completed_count == 4, "backpressure transforms missing");
    check_registers("after backpressure", 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_core
  // --------------------------------------------------------------------------

  // A checked transform, then a core reset a given number of cycles after the
  // first beat of the next one is taken.
  task automatic reset_after_transform(string name, int set, int label, int delay);
    send_options_t options;
    int            checked;
    int            victim;

    options = default_options();
    load_set(set, name);
    stage_case(random_scale(prime_value(current_case.prime)));
    queue_transform(set, label, options, checked);
    wait_transform_done(checked);
    stage_case(random_scale(prime_value(current_case.prime)));
    queue_transform(set, label + 1, options, victim);
    wait_input_beat(victim, 0);
    wait_core(delay);
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_reset_seen();
  endtask

  task automatic run_reset_core();
    send_options_t options;
    int            first;
    int            second;
    ahb_response_t response;

    options = default_options();

    // mid-transform, with a second transform half sent
    load_set(0, "fwd4096_p3");
    stage_case(random_scale(prime_value(3)));
    queue_transform(0, 1, options, first);
    stage_case(random_scale(prime_value(3)));
    queue_transform(0, 2, options, second);
    wait_input_beat(second, 100);
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      begin
        @(negedge clk_fabric);
        wait_fabric(3);
        ahb_do(expect_response(ahb_request(1'b0, REG_ID), EXPECT_REFUSED, "during a core reset"), response);
      end
    join
    wait_core_reset_seen();
    first_after_core_reset(REG_SET0_DESC, 0);
    queue_stray(3);
    wait_input_idle();
    require(completed[first] == 1'b0 && completed[second] == 1'b0, "output survived a core reset");
    check_registers("after a core reset in mid-transform", 0, 0);

    // mid-load
    load_set(0, "fwd4096_p3");
    wait_input_beat(-1, 200);
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_reset_seen();
    wait_input_idle();
    check_registers("after a core reset in mid-load", 0, 0);

    // mid-output
    load_set(1, "fwd1024_p5");
    stage_case(random_scale(prime_value(5)));
    queue_transform(1, 3, options, first);
    while (beats_out[first] < 20) begin
      wait_core(1);
    end
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_reset_seen();
    wait_core(200);
    check_registers("after a core reset in mid-output", 0, 0);

    // Pass 1 words of 1,024 points leave the pair buffers from about 57 cycles
    // after the first beat, and pass 2 words of 4,096 points from about 370,
    // so these resets fall with exchange words in flight. The 16 successive
    // delays meet every position of a slot.
    for (int offset = 0; offset < 16; offset++) begin
      reset_after_transform("fwd1024_p5", 1, 2 * offset, 60 + offset);
    end
    reset_after_transform("fwd4096_p3", 0, 20, 405);
    reset_after_transform("fwd4096_p3", 0, 22, 418);

    // later transforms
    load_set(0, "fwd4096_p3");
    stage_case(random_scale(prime_value(3)));
    queue_transform(0, 4, options, spare_transform);
    load_set(1, "fwd1024_p5");
    stage_case(random_scale(prime_value(5)));
    queue_transform(1, 5, options, spare_transform);
    wait_drained("after core resets");
    require(done_model == 2, "transforms after the core resets missing");
    check_registers("after core resets and two transforms", 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_fabric
  // --------------------------------------------------------------------------

  task automatic run_reset_fabric();
    send_options_t options;
    ahb_request_t  request;
    ahb_response_t response;
    logic [31:0]   value;
    int            nominal;

    options = default_options();
    load_set(0, "fwd4096_p4");
    stage_case(random_scale(prime_value(4)));
    queue_transform(0, 1, options, spare_transform);
    stage_case(random_scale(prime_value(4)));
    queue_transform(0, 2, options, spare_transform);

    ahb_do(expect_response(ahb_request(1'b1, REG_SET1_DESC, 32'h001), EXPECT_OKAY, "nominal write"), response);
    descriptor_model[1] = 32'h001;
    nominal = response.waits;

    for (int cycle = 0; cycle <= nominal + 1; cycle++) begin
      for (int variant = 0; variant < 2; variant++) begin
        // abandoned write of SET1_DESC, or abandoned read of ID
        value = descriptor(cycle % 6, variant[0], (cycle % 2 == 1) ? 1024 : 4096);
        request = (variant == 0) ? ahb_request(1'b1, REG_SET1_DESC, value) : ahb_request(1'b0, REG_ID);
        fork
          ahb_do(request, response);
          begin
            @(negedge clk_fabric);
            repeat (cycle) @(negedge clk_fabric);
            rst_fabric_n = 1'b0;
            repeat (FABRIC_RESET_CYCLES) @(negedge clk_fabric);
          end
        join
        rst_fabric_n  = 1'b1;
        ahb_start_now = 1'b1;

        // first cycle after the reset
        request = ahb_request(1'b0, variant == 0 ? REG_SET0_DESC : REG_SET1_DESC);
        ahb_do(expect_response(request, EXPECT_OKAY, $sformatf("first after a fabric reset at cycle %0d", cycle),
                               1'b1, descriptor_model[variant]), response);
        if (variant == 0) begin
          reg_read(REG_SET1_DESC, response.rdata);
          if (response.rdata !== descriptor_model[1] && response.rdata !== value) begin
            fail($sformatf("abandoned write left SET1_DESC at %h", response.rdata));
          end
          descriptor_model[1] = response.rdata;
        end
      end
    end

    wait_drained("reset_fabric");
    require(completed_count == 2, "transforms lost to fabric resets");
    check_registers("after fabric resets", 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Run: resets_together
  // --------------------------------------------------------------------------

  task automatic run_resets_together();
    send_options_t options;
    ahb_request_t  request;
    ahb_response_t response;
    int            transform;
    int            nominal;

    options = default_options();

    // both resets from mid-traffic
    load_set(1, "fwd1024_p5");
    stage_case(random_scale(prime_value(5)));
    queue_transform(1, 6, options, transform);
    stage_case(random_scale(prime_value(5)));
    queue_transform(1, 7, options, spare_transform);
    while (beats_out[transform] < 30) begin
      wait_core(1);
    end
    fork
      ahb_do(ahb_request(1'b0, REG_STATUS), response);
      begin
        @(negedge clk_fabric);
        @(negedge clk_fabric);
        rst_fabric_n = 1'b0;
        assert_core_reset();
        repeat (FABRIC_RESET_CYCLES) @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
        release_core_reset();
      end
    join

    // The first transfer after the fabric reset still falls in the core
    // reset's window.
    ahb_start_now = 1'b1;
    ahb_do(expect_response(ahb_request(1'b0, REG_ID), EXPECT_REFUSED, "first after both resets"), response);
    wait_core_reset_seen();
    check_registers("after both resets", 0, 0);

    // core reset in each cycle of a handshake
    ahb_do(expect_response(ahb_request(1'b1, REG_SET0_DESC, 32'h103), EXPECT_OKAY, "nominal write"), response);
    nominal = response.waits;
    for (int cycle = 0; cycle <= nominal + 1; cycle++) begin
      request = (cycle % 2 == 0) ? ahb_request(1'b1, REG_SET1_DESC, 32'h012) : ahb_request(1'b0, REG_ID);
      request.what = $sformatf("core reset at handshake cycle %0d", cycle);
      fork
        ahb_do(request, response);
        begin
          @(negedge clk_fabric);
          repeat (cycle) @(negedge clk_fabric);
          assert_core_reset();
          repeat (CORE_RESET_CYCLES) @(negedge clk_core);
          release_core_reset();
        end
      join

      // still in its data phase two fabric edges after the fall
      if (response.finish >= fall_fabric + 3 && !response.error) begin
        fail($sformatf("transfer cut by a core reset at handshake cycle %0d ended with OKAY", cycle));
      end
      wait_core_reset_seen();
      check_registers($sformatf("after a core reset at handshake cycle %0d", cycle), 0, 0);
    end

    // registers against use
    read_case("fwd4096_p0");
    queue_load(0);
    stage_case(random_scale(prime_value(0)));
    queue_transform(0, 8, options, spare_transform);
    load_set(1, "fwd1024_p5");
    reg_expect(REG_SET1_DESC, descriptor(5, 1'b0, 1024), "descriptor before use");
    stage_case(random_scale(prime_value(5)));
    queue_transform(1, 9, options, spare_transform);
    wait_drained("resets_together");
    require(done_model == 2, "transforms after both resets missing");
    check_registers("after both resets and two transforms", 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_read
  // --------------------------------------------------------------------------

  localparam realtime READ_FALL_START = 0.01ns;
  localparam realtime READ_FALL_STEP  = 0.02ns;
  localparam int      READ_FALL_STEPS = 700;
  localparam int      READ_MIN_CUT    = 170;
  localparam int      READ_MIN_ERRORS = 280;

  // Each step writes a descriptor, reads it and drops rst_core_n at a point
  // of the read's handshake, timed from the falling edge that drives the
  // address. Steps of 20 ps run from the address phase to 14 ns after it,
  // past the end of most reads. The falls start 10 ps off the edge so that
  // none coincides with a fabric edge, whose order against the fall would be
  // up to the simulator.
  //
  // A passing run ends about 260 reads with OKAY after the fall and 420 with
  // ERROR. The minimums of 170 and 280 keep the sweep across the boundary
  // between the two.
  task automatic run_reset_read();
    logic [31:0]   written [2] = '{32'h0000_0115, 32'h0000_0013};
    logic [31:0]   address;
    realtime       lead;
    realtime       first_lead;
    ahb_response_t response;
    string         name;
    int            set;
    int            edges;
    int            okay_before = 0;
    int            okay_cut    = 0;
    int            errors      = 0;
    int            wrong       = 0;

    for (int step = 0; step < READ_FALL_STEPS; step++) begin
      set     = step % 2;
      address = (set == 0) ? REG_SET0_DESC : REG_SET1_DESC;
      reg_write(address, written[set]);

      fork
        ahb_do(ahb_request(1'b0, address), response);
        begin
          @(negedge clk_fabric);
          #(READ_FALL_START + step * READ_FALL_STEP);
          assert_core_reset();
          repeat (CORE_RESET_CYCLES) @(negedge clk_core);
          release_core_reset();
        end
      join

      // fall against the edge that sampled the address
      lead = fall_time - response.start_time;
      if (step == 0) begin
        first_lead = lead;
      end
      edges = response.finish + 1 - fall_fabric;
      name  = $sformatf("read of %h with rst_core_n falling %0.2f ns after its address edge", address, lead / 1.0ns);

      // A fall within 100 ps of a fabric edge may be seen one edge late, so
      // the read may then end with OKAY at the fourth edge after it.
      if (response.aborted) begin
        fail($sformatf("%s never ended", name));
      end else if (response.error) begin
        errors++;
      end else begin
        if (response.finish_time < fall_time) begin
          okay_before++;
        end else begin
          okay_cut++;
        end
        if (response.waits < 1 || response.waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("%s took %0d wait states", name, response.waits));
        end
        if (response.finish_time > fall_time && (edges > 4 || (edges == 4 && fall_margin >= 0.1ns))) begin
          fail($sformatf("%s ended with OKAY at fabric edge %0d after the fall", name, edges));
        end
        if (response.rdata !== written[set]) begin
          wrong++;
          fail($sformatf("%s ended with OKAY %s and reads %h, expected %h", name,
                         (response.finish_time < fall_time) ? "before the fall" :
                         $sformatf("at fabric edge %0d after the fall", edges), response.rdata, written[set]));
        end
      end
      wait_core_reset_seen();
    end

    $display("reset_read: falls from %0.2f to %0.2f ns after the address edge in %0d steps of %0.2f ns",
             first_lead / 1.0ns, lead / 1.0ns, READ_FALL_STEPS, READ_FALL_STEP / 1.0ns);
    $display("reset_read: %0d reads OKAY before the fall, %0d OKAY after it, %0d ERROR, %0d wrong", okay_before,
             okay_cut, errors, wrong);
    require(okay_cut >= READ_MIN_CUT, $sformatf("only %0d reads ended with OKAY after the fall", okay_cut));
    require(errors >= READ_MIN_ERRORS, $sformatf("only %0d reads ended with ERROR", errors));
  endtask

  // --------------------------------------------------------------------------
  // Run: ahb
  // --------------------------------------------------------------------------

  task automatic run_ahb();
    send_options_t options;
    ahb_request_t  request;
    ahb_response_t response;
    logic [31:0]   unmapped  [5] = '{32'h1C, 32'h20, 32'h40, 32'h3FC, 32'hFFC};
    logic [31:0]   read_only [4] = '{REG_ID, REG_STATUS, REG_ERROR_LABEL, REG_DONE_COUNT};

    options = default_options();

    // map and reset values
    check_registers("after the first reset", 0, 0);
    reg_write(REG_SET0_DESC, 32'h115);
    reg_write(REG_SET1_DESC, 32'hFFFF_FEF4);
    descriptor_model[0] = 32'h115;
    descriptor_model[1] = 32'h014;
    reg_expect(REG_SET0_DESC, descriptor_model[0], "descriptor readback");
    reg_expect(REG_SET1_DESC, descriptor_model[1], "reserved bits");
    foreach (read_only[index]) begin
      ahb_do(expect_response(ahb_request(1'b1, read_only[index], 32'hFFFF_FFFF), EXPECT_OKAY, "read-only write"),
             response);
    end
    check_registers("after writes to read-only registers", 0, 0);

    // offset from the low twelve address bits
    reg_expect(32'hABCD_E000 | REG_ID, ID_VALUE, "upper address bits");
    reg_write(32'h0000_7000 | REG_SET1_DESC, 32'h103);
    descriptor_model[1] = 32'h103;
    reg_expect(REG_SET1_DESC, descriptor_model[1], "write with upper address bits");

    // SEQ acted on, BUSY and IDLE not
    request = expect_response(ahb_request(1'b1, REG_SET1_DESC, 32'h004), EXPECT_OKAY, "SEQ write");
    request.trans = HTRANS_SEQ;
    ahb_do(request, response);
    descriptor_model[1] = 32'h004;
    request = expect_response(ahb_request(1'b1, REG_SET1_DESC, 32'h005), EXPECT_IGNORED, "BUSY write");
    request.trans = HTRANS_BUSY;
    ahb_do(request, response);
    request = expect_response(ahb_request(1'b1, REG_SET1_DESC, 32'h005), EXPECT_IGNORED, "IDLE write");
    request.trans = HTRANS_IDLE;
    ahb_do(request, response);
    ahb_do(expect_response(ahb_request(1'b1, REG_SET1_DESC, 32'h005, HSIZE_WORD, 0, 1'b0), EXPECT_IGNORED,
                           "unselected write"), response);
    reg_expect(REG_SET1_DESC, descriptor_model[1], "descriptor after ignored transfers");

    // refused at once
    foreach (unmapped[index]) begin
      ahb_do(expect_response(ahb_request(1'b0, unmapped[index]), EXPECT_REFUSED, "unmapped read"), response);
      ahb_do(expect_response(ahb_request(1'b1, unmapped[index], 32'h1), EXPECT_REFUSED, "unmapped write"), response);
    end
    ahb_do(expect_response(ahb_request(1'b0, REG_ID, 0, HSIZE_BYTE), EXPECT_REFUSED, "byte read"), response);
    ahb_do(expect_response(ahb_request(1'b0, REG_ID, 0, HSIZE_HALF), EXPECT_REFUSED, "halfword read"), response);
    ahb_do(expect_response(ahb_request(1'b0, REG_ID, 0, HSIZE_DOUBLE), EXPECT_REFUSED, "doubleword read"),
           response);
    ahb_do(expect_response(ahb_request(1'b1, REG_SET0_DESC, 32'h001, HSIZE_BYTE), EXPECT_REFUSED, "byte write"),
           response);
    ahb_do(expect_response(ahb_request(1'b1, REG_SET0_DESC, 32'h001, HSIZE_HALF), EXPECT_REFUSED,
                           "halfword write"), response);
    ahb_do(expect_response(ahb_request(1'b0, REG_ID + 1), EXPECT_REFUSED, "unaligned read"), response);
    ahb_do(expect_response(ahb_request(1'b0, REG_ID + 2), EXPECT_REFUSED, "unaligned read"), response);
    ahb_do(expect_response(ahb_request(1'b1, REG_SET0_DESC + 1, 32'h002), EXPECT_REFUSED, "unaligned write"),
           response);
    ahb_do(expect_response(ahb_request(1'b1, REG_SET0_DESC + 3, 32'h002), EXPECT_REFUSED, "unaligned write"),
           response);

    // refused after the data phase
    reg_expect_error(ahb_request(1'b1, REG_SET0_DESC, 32'h006), "prime 6");
    reg_expect_error(ahb_request(1'b1, REG_SET1_DESC, 32'h117), "prime 7");
    reg_expect(REG_SET0_DESC, descriptor_model[0], "descriptor after refused writes");
    reg_expect(REG_SET1_DESC, descriptor_model[1], "descriptor after refused writes");

    // back-to-back transfers
    ahb_requests.delete();
    ahb_requests.push_back(expect_response(ahb_request(1'b1, REG_SET0_DESC, 32'h003), EXPECT_OKAY, "pipelined"));
    ahb_requests.push_back(expect_response(ahb_request(1'b0, REG_SET0_DESC), EXPECT_OKAY, "pipelined", 1'b1, 32'h003));
    ahb_requests.push_back(expect_response(ahb_request(1'b1, REG_DONE_COUNT + 4, 32'h1), EXPECT_ERROR, "pipelined"));
    ahb_requests.push_back(expect_response(ahb_request(1'b0, REG_ID), EXPECT_OKAY, "pipelined", 1'b1, ID_VALUE));
    ahb_requests.push_back(expect_response(ahb_request(1'b0, REG_SET1_DESC), EXPECT_OKAY, "pipelined", 1'b1,
                                           descriptor_model[1]));
    ahb_execute();
    descriptor_model[0] = 32'h003;

    // error bits
    load_set(1, "fwd1024_p5");
    queue_stray(1);
    queue_discarded(0, 26, 1);
    wait_input_idle();
    reg_expect(REG_ERROR, ERROR_INVALID_SET | ERROR_FRAMING, "both error bits");
    reg_expect(REG_ERROR_LABEL, 26, "label of the discarded transform");
    reg_write(REG_ERROR, 0);
    reg_expect(REG_ERROR, ERROR_INVALID_SET | ERROR_FRAMING, "ERROR after writing zero");
    reg_write(REG_ERROR, ERROR_INVALID_SET);
    reg_expect(REG_ERROR, ERROR_FRAMING, "ERROR after clearing INVALID_SET");
    reg_write(REG_ERROR, ERROR_FRAMING);
    reg_expect(REG_ERROR, 0, "ERROR after clearing FRAMING");
    queue_discarded(0, 5, 3);
    wait_input_idle();
    reg_expect(REG_ERROR, ERROR_INVALID_SET, "INVALID_SET again");
    reg_expect(REG_ERROR_LABEL, 5, "label of the second discarded transform");
    reg_write(REG_ERROR, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR, 0, "ERROR after clearing all");

    // one transform for the counters
    stage_case(random_scale(prime_value(5)));
    queue_transform(1, 17, options, spare_transform);
    wait_drained("ahb transform");
    check_registers("after one transform", 0, 5);

    // transfers during a core reset
    fork
      pulse_core_reset(48);
      begin
        @(negedge clk_fabric);
        wait_fabric(3);
        for (int index = 0; index < 3; index++) begin
          ahb_do(expect_response(index == 1 ? ahb_request(1'b1, REG_SET0_DESC, 32'h004) : ahb_request(1'b0, REG_ID),
                                 EXPECT_REFUSED, "during a core reset"), response);
        end
      end
    join
    wait_core_reset_seen();
    check_registers("after a core reset", 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Run: tables
  // --------------------------------------------------------------------------

  realtime load_first_time = 0;
  realtime load_last_time  = 0;

  always @(posedge clk_core) begin : load_monitor
    if (coef_in_valid === 1'b1 && coef_in_ready === 1'b1 && input_current.load >= 0) begin
      if (input_current.beat == 0) begin
        load_first_time = $realtime;
      end
      if (input_current.last) begin
        load_last_time = $realtime;
      end
    end
  end

  // A set is reloaded on an idle tile while STATUS is read back to back. A
  // read that straddles the first or the last beat may show either value.
  task automatic poll_status_through_reload(int set);
    realtime       lag;
    realtime       first;
    realtime       last;
    logic [31:0]   mask;
    ahb_response_t response;
    bit            valid;
    bit            previous;
    int            polls_before;
    int            polls_inside;
    int            polls_after;
    int            changes;

    ahb_requests.delete();
    repeat (RELOAD_POLLS) begin
      ahb_requests.push_back(expect_response(ahb_request(1'b0, REG_STATUS), EXPECT_OKAY, "STATUS during a reload"));
    end
    load_first_time = 0;
    load_last_time  = 0;
    fork
      ahb_execute();
      begin
        wait_fabric(16);
        queue_load(set);
      end
    join
    wait_input_idle();

    lag   = STATUS_LAG_CYCLES * 2 * core_half_period;
    first = load_first_time;
    last  = load_last_time;
    mask  = ~((32'h1 << set) | STATUS_IDLE);
    if (first == 0 || last <= first) begin
      fail($sformatf("reload of set %0d not seen at the port", set));
      return;
    end

    polls_before = 0;
    polls_inside = 0;
    polls_after  = 0;
    changes      = 0;
    previous     = 1'b1;
    foreach (ahb_responses[index]) begin
      response = ahb_responses[index];
      valid    = response.rdata[set];
      if ((response.rdata & mask) !== (status_model(0, 0, 1'b1) & mask)) begin
        fail($sformatf("STATUS %h in poll %0d of the reload of set %0d, expected %h outside bits %0d and 6",
                       response.rdata, index, set, status_model(0, 0, 1'b1), set));
      end
      if (response.finish_time <= first) begin
        polls_before++;
        require(valid === 1'b1, $sformatf("set %0d invalid in poll %0d, which ended %0.2f ns before its reload began",
                                          set, index, (first - response.finish_time) / 1.0ns));
      end else if (response.start_time >= first + lag && response.finish_time <= last) begin
        polls_inside++;
        require(valid === 1'b0, $sformatf("set %0d valid in poll %0d, from %0.2f to %0.2f ns into its reload of %0.2f ns",
                                          set, index, (response.start_time - first) / 1.0ns,
                                          (response.finish_time - first) / 1.0ns, (last - first) / 1.0ns));
      end else if (response.start_time >= last + lag) begin
        polls_after++;
        require(valid === 1'b1, $sformatf("set %0d invalid in poll %0d, which began %0.2f ns after its reload ended",
                                          set, index, (response.start_time - last) / 1.0ns));
      end
      if (valid !== previous) begin
        changes++;
      end
      previous = valid;
    end
    $display("reload of set %0d: %0d STATUS polls before, %0d inside, %0d after", set, polls_before, polls_inside,
             polls_after);
    require(polls_before > 0 && polls_inside >= RELOAD_POLLS_INSIDE && polls_after > 0,
            $sformatf("reload of set %0d polled %0d times before, %0d inside and %0d after", set, polls_before,
                      polls_inside, polls_after));
    require(changes == 2, $sformatf("valid bit of set %0d changed %0d times in its reload, not twice", set, changes));
  endtask

  task automatic run_tables();
    send_options_t options;
    int            first;
    int            transform;
    logic [31:0]   status;

    options = default_options();

    // transform on a set without tables, ended by the next first mark
    read_case("fwd1024_p5");
    queue_discarded(1, 21, 64);
    load_set(0, "fwd4096_p0");
    wait_input_idle();
    reg_expect(REG_ERROR, ERROR_INVALID_SET, "transform on an invalid set");
    reg_expect(REG_ERROR_LABEL, 21, "label of the invalid-set transform");
    reg_write(REG_ERROR, ERROR_INVALID_SET);
    require(expect_queue.size() == 0 && output_beats == 0, "output from a discarded transform");

    // load aimed at a set in use
    stage_case(random_scale(prime_value(0)));
    queue_transform(0, 2, options, first);
    wait_input_beat(first, 0);
    load_paced_taken = -1;
    load_set(0, "fwd4096_p5");
    stage_case(random_scale(prime_value(5)));
    queue_transform(0, 3, options, spare_transform);
    wait_core(300);
    reg_read(REG_STATUS, status);
    require(status[2] == 1'b1, $sformatf("STATUS %h shows set 0 free while its transform runs", status));
    wait_transform_done(first);
    require(load_paced_taken > first_out_cycle[first],
            $sformatf("beat %0d of a load taken at cycle %0d, before the first output beat at %0d of the transform using its set",
                      INPUT_BUFFER_BEATS, load_paced_taken, first_out_cycle[first]));

    // data beat inside a load
    read_case("fwd1024_p5");
    program_set(1, current_case.prime, current_case.inverse, current_case.size);
    queue_load(1, 30);
    wait_input_idle();
    reg_expect(REG_ERROR, ERROR_FRAMING, "data beat inside a load");
    reg_write(REG_ERROR, ERROR_FRAMING);

    // twiddle beat and first mark inside transforms
    options.twiddle_beat = 20;
    stage_case(random_scale(prime_value(5)));
    queue_transform(1, 4, options, transform);
    wait_input_beat(transform, 63);
    wait_core(8);
    reg_expect(REG_ERROR, ERROR_FRAMING, "twiddle beat inside a transform");
    reg_write(REG_ERROR, ERROR_FRAMING);

    options.twiddle_beat = -1;
    options.first_beat   = 40;
    stage_case(random_scale(prime_value(5)));
    queue_transform(1, 5, options, transform);
    wait_input_beat(transform, 63);
    wait_core(8);
    reg_expect(REG_ERROR, ERROR_FRAMING, "first mark inside a transform");
    reg_write(REG_ERROR, ERROR_FRAMING);

    options.first_beat = -1;
    queue_stray(2);
    read_case("fwd4096_p5");
    stage_case(random_scale(prime_value(5)));
    queue_transform(0, 6, options, spare_transform);
    wait_drained("tables");
    require(completed_count == 5, "transforms of the table run missing");

    // STATUS through a reload
    poll_status_through_reload(0);
    check_registers("after the table run", ERROR_FRAMING, 21);
  endtask

  // --------------------------------------------------------------------------
  // Run: idle
  // --------------------------------------------------------------------------

  string idle_case_name;
  int    idle_case_reads [3];
  int    both_in_use = 0;

  function automatic void idle_case_start(string name);
    idle_case_name  = name;
    idle_case_reads = idle_reads;
  endfunction

  // Each case needs reads that it judged strictly, so a case whose reads all
  // fell in the either band does not pass.
  function automatic void idle_case_end(int zeros, int ones);
    int zero_reads;
    int one_reads;
    int either_reads;

    zero_reads   = idle_reads[IDLE_ZERO] - idle_case_reads[IDLE_ZERO];
    one_reads    = idle_reads[IDLE_ONE] - idle_case_reads[IDLE_ONE];
    either_reads = idle_reads[IDLE_EITHER] - idle_case_reads[IDLE_EITHER];
    $display("IDLE case %s: %0d reads expected 0, %0d expected 1, %0d either", idle_case_name, zero_reads,
             one_reads, either_reads);
    require(zero_reads >= zeros && one_reads >= ones,
            $sformatf("IDLE case %s: %0d reads expected 0 and %0d expected 1, at least %0d and %0d needed",
                      idle_case_name, zero_reads, one_reads, zeros, ones));
  endfunction

  // Back-to-back STATUS reads, each judged by the IDLE model
  task automatic poll_status(int count);
    ahb_requests.delete();
    repeat (count) begin
      ahb_requests.push_back(expect_response(ahb_request(1'b0, REG_STATUS), EXPECT_OKAY, "STATUS poll"));
    end
    ahb_execute();
    foreach (ahb_responses[index]) begin
      if (ahb_responses[index].rdata[3:2] == 2'b11) begin
        both_in_use++;
      end
    end
  endtask

  task automatic poll_until_drained(int after);
    while (!(input_idle() && expect_queue.size() == 0)) begin
      poll_status(4);
      if (core_cycle - last_progress_cycle > PROGRESS_CYCLE_LIMIT) begin
        fail($sformatf("IDLE case %s: traffic never drained", idle_case_name));
        finish_run();
      end
    end
    poll_status(after);
  endtask

  task automatic fabric_reset_read(int expected);
    ahb_response_t response;

    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(negedge clk_fabric);
    rst_fabric_n  = 1'b1;
    ahb_start_now = 1'b1;
    ahb_do(expect_response(ahb_request(1'b0, REG_STATUS), EXPECT_OKAY, "first read after a fabric reset"), response);
    require(idle_verdicts[0] == expected,
            $sformatf("first STATUS read after a fabric reset judged %0d, not strictly %0d", idle_verdicts[0], expected));
  endtask

  task automatic run_idle();
    send_options_t options;
    int            transform;
    int            ones_before;

    options    = default_options();
    ready_mode = READY_HIGH;

    // reset value and identifier
    idle_case_start("core reset with no traffic");
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_reset_seen();
    first_after_core_reset(REG_STATUS, STATUS_IDLE);
    require(idle_verdicts[0] == IDLE_ONE, "first STATUS read after a core reset not judged strictly");
    reg_expect(REG_ID, ID_VALUE, "revision 2 identifier");
    idle_case_end(0, 1);

    // table load in progress and its last write
    idle_case_start("table load");
    read_case("fwd4096_p0");
    program_set(0, current_case.prime, current_case.inverse, current_case.size);
    queue_load(0);
    poll_until_drained(6);
    idle_case_end(20, 1);

    // beats without the first mark between items
    idle_case_start("beats between items");
    queue_stray(40);
    poll_until_drained(2);
    reg_expect(REG_ERROR, ERROR_FRAMING, "beats between items");
    reg_write(REG_ERROR, ERROR_FRAMING);
    idle_case_end(0, 4);

    // discarded transform and its later beats
    idle_case_start("discarded transform");
    read_case("fwd1024_p5");
    queue_discarded(1, 9, 64);
    poll_until_drained(4);
    reg_expect(REG_ERROR, ERROR_INVALID_SET, "transform on an invalid set");
    reg_expect(REG_ERROR_LABEL, 9, "label of the discarded transform");
    reg_write(REG_ERROR, ERROR_INVALID_SET);
    idle_case_end(0, 4);

    idle_case_start("short table load");
    program_set(1, current_case.prime, current_case.inverse, current_case.size);
    queue_load(1);
    poll_until_drained(6);
    idle_case_end(1, 1);

    // output held back from its first beat
    idle_case_start("output held");
    ready_mode = READY_LOW;
    stage_case(random_scale(prime_value(5)));
    queue_transform(1, 10, options, transform);
    while (coef_out_valid !== 1'b1) begin
      poll_status(2);
    end
    poll_status(20);
    ready_mode = READY_HIGH;
    poll_until_drained(6);
    idle_case_end(20, 1);

    // output held after the last position is issued, with no set in use
    // and nothing in flight
    idle_case_start("output held after the last pass");
    tail_reads = 0;
    stage_case(random_scale(prime_value(5)));
    queue_transform(1, 11, options, transform);
    while (beats_out[transform] < 56) begin
      wait_core(1);
    end
    ready_mode = READY_LOW;
    poll_status(20);
    ready_mode = READY_HIGH;
    poll_until_drained(6);
    $display("IDLE case %s: %0d reads after the last position with output to leave", idle_case_name, tail_reads);
    require(tail_reads >= 10, "too few reads with output held after the last pass");
    idle_case_end(20, 1);

    // last output beat held alone, with nothing behind it in the station
    idle_case_start("last output beat held");
    stage_case(random_scale(prime_value(5)));
    queue_transform(1, 18, options, transform);
    do begin
      @(posedge clk_core);
      #(core_half_period / 2);
    end while (!(expect_queue.size() == 1 && expect_queue[0].transform == transform));
    ready_mode = READY_LOW;
    poll_status(12);
    require(coef_out_valid === 1'b1 && !completed[transform], "last output beat not held");
    ready_mode = READY_HIGH;
    poll_until_drained(6);
    idle_case_end(10, 1);

    // first mark inside a transform, and beats between items behind it
    idle_case_start("first mark inside a transform");
    options.first_beat = 30;
    stage_case(random_scale(prime_value(5)));
    queue_transform(1, 12, options, transform);
    options.first_beat = -1;
    queue_stray(200);
    while (!completed[transform]) begin
      poll_status(4);
    end
    ones_before = idle_reads[IDLE_ONE];
    while (!input_idle()) begin
      poll_status(4);
    end
    require(idle_reads[IDLE_ONE] - ones_before >= 4, "too few reads judged while beats between items were dropped");
    poll_until_drained(2);
    reg_expect(REG_ERROR, ERROR_FRAMING, "first mark inside a transform");
    reg_write(REG_ERROR, ERROR_FRAMING);
    idle_case_end(10, 4);

    // both sets in use, transforms back to back
    idle_case_start("both sets in use");
    both_in_use = 0;
    tail_reads  = 0;
    load_set(1, "fwd4096_p4");
    read_case("fwd4096_p0");
    stage_case(random_scale(prime_value(0)));
    queue_transform(0, 13, options, transform);
    read_case("fwd4096_p4");
    stage_case(random_scale(prime_value(4)));
    queue_transform(1, 14, options, transform);
    read_case("fwd4096_p0");
    stage_case(random_scale(prime_value(0)));
    queue_transform(0, 15, options, transform);
    poll_until_drained(6);
    $display("IDLE case %s: %0d reads with both sets in use, %0d after the last position with output to leave",
             idle_case_name, both_in_use, tail_reads);
    require(both_in_use > 0, "no read saw both sets in use");
    require(tail_reads >= 2, "too few reads between the last position and the last output beat");
    idle_case_end(40, 1);

    // fabric resets with output held and on an idle tile
    idle_case_start("fabric resets");
    read_case("fwd4096_p4");
    ready_mode = READY_LOW;
    stage_case(random_scale(prime_value(4)));
    queue_transform(1, 16, options, transform);
    while (coef_out_valid !== 1'b1) begin
      wait_core(1);
    end
    fabric_reset_read(IDLE_ZERO);
    ready_mode = READY_HIGH;
    poll_until_drained(4);
    fabric_reset_read(IDLE_ONE);
    idle_case_end(1, 1);

    // core reset in mid-transform, and the beats dropped after it
    idle_case_start("core reset in mid-transform");
    read_case("fwd4096_p0");
    stage_case(random_scale(prime_value(0)));
    queue_transform(0, 17, options, transform);
    wait_input_beat(transform, 100);
    poll_status(4);
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_reset_seen();
    first_after_core_reset(REG_STATUS, STATUS_IDLE);
    require(idle_verdicts[0] == IDLE_ONE, "first STATUS read after a core reset not judged strictly");
    poll_status(8);
    wait_input_idle();
    idle_case_end(2, 5);

    require(done_model == 0 && completed[transform] == 1'b0, "transform survived a core reset");
    check_registers("after the idle run", 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Run: done_count_wrap
  // --------------------------------------------------------------------------

  // Not a sign-off run. The probe checks set DONE_COUNT just below the wrap
  // from +done_start before the run starts, so the reads cross it.
  task automatic run_done_count_wrap();
    localparam int COUNT = 5;
    send_options_t options;
    int            start;
    int            transform;

    start = 65533;
    void'($value$plusargs("done_start=%d", start));
    void'($value$plusargs("done_expected_start=%d", start));
    require(start % 65536 + COUNT > 65536, $sformatf("%0d transforms from %0d do not cross the wrap", COUNT, start));

    options = default_options();
    load_set(0, "fwd1024_p5");
    wait_input_idle();
    reg_expect(REG_DONE_COUNT, 32'(start % 65536), "DONE_COUNT as set");
    for (int index = 1; index <= COUNT; index++) begin
      stage_case(random_scale(prime_value(5)));
      queue_transform(0, index, options, transform);
      wait_transform_done(transform);
      wait_core(4);
      reg_expect(REG_DONE_COUNT, 32'((start + index) % 65536), $sformatf("DONE_COUNT after transform %0d", index));
    end
    require(completed_count == COUNT, "transforms of the wrap run missing");
  endtask

  // --------------------------------------------------------------------------
  // Run: error_write_race
  // --------------------------------------------------------------------------

  localparam int RACE_STEPS   = 30;
  localparam int RACE_LEADS   = 3;
  localparam int RACE_LEAD    = 2;
  localparam int RACE_SPACING = 32;

  int  race_trial      = -1;
  int  race_trials_run = 0;
  bit  race_reads       [256];
  real race_offset      [256];
  int  race_start_cycle [256];

  // The fabric clock's next low phase is stretched, which moves every later
  // fabric edge by the given time against the core clock.
  task automatic shift_fabric_phase(realtime shift);
    @(posedge clk_fabric);
    fabric_half_period = 1.0ns + shift;
    @(negedge clk_fabric);
    fabric_half_period = 1.0ns;
  endtask

  // Not a sign-off run. Each trial writes 1 to FRAMING while a stray beat
  // raises FRAMING a few core cycles later. Trials start on core cycles
  // 32 apart, which span 15 fabric cycles, and the fabric clock moves by
  // 0.1 ns before each, so the write's arrival in the core domain sweeps past
  // the error. The probe checks tell which trials met in one cycle.
  task automatic run_error_write_race();
    logic [31:0]   value;
    realtime       start_time;
    ahb_response_t response;

    // Stray beats set FRAMING only once an item has been taken after reset.
    load_set(0, "fwd1024_p5");
    wait_input_idle();

    for (int lead = RACE_LEAD; lead < RACE_LEAD + RACE_LEADS; lead++) begin
      for (int step = 0; step < RACE_STEPS; step++) begin
        shift_fabric_phase(0.1ns);
        @(posedge clk_core);
        while (core_cycle % RACE_SPACING != 0) begin
          @(posedge clk_core);
        end
        start_time = $realtime;
        race_trial = race_trials_run;
        race_start_cycle[race_trial] = core_cycle;

        queue_beat('0, make_tag(1'b0, 1'b0, 0, 0), lead, -1, 0, 1'b1);
        ahb_do(expect_response(ahb_request(1'b1, REG_ERROR, ERROR_FRAMING), EXPECT_OKAY, "race write"), response);
        race_offset[race_trial] = (response.start_time - start_time) / 1.0ns;
        wait_input_idle();

        reg_read(REG_ERROR, value);
        race_reads[race_trial] = value[1];
        race_trial = -1;
        race_trials_run++;
      end
    end
    require(race_trials_run == RACE_STEPS * RACE_LEADS, "race trials missing");
  endtask

  // --------------------------------------------------------------------------
  // Run: stall_positions
  // --------------------------------------------------------------------------

  localparam int STALL_TARGETS = 16;

  // A beat withheld for STALL_INPUT_GAP cycles stalls pass 1 at the position
  // before it. Ready held low from output beat c stalls the position that the
  // sequencer issues STALL_OUTPUT_LEAD positions later, in the last pass of
  // the same transform or, past its end, in pass 2 of the next. Both leads
  // were measured on the RTL and hold in the netlists.
  localparam int STALL_INPUT_LEAD  = 1;
  localparam int STALL_INPUT_GAP   = 6;
  localparam int STALL_OUTPUT_LEAD = 60;
  localparam int STALL_OUTPUT_HOLD = 8;

  int stall_target_count = 0;
  int stall_target_transform [STALL_TARGETS];
  int stall_target_pass      [STALL_TARGETS];
  int stall_target_position  [STALL_TARGETS];

  function automatic void add_stall_target(int transform, int pass, int position);
    stall_target_transform[stall_target_count] = transform;
    stall_target_pass[stall_target_count]      = pass;
    stall_target_position[stall_target_count]  = position;
    stall_target_count++;
  endfunction

  // The check runs a quarter cycle after the rising edge, clear of the output
  // monitor, and the ready change then acts from the next falling edge.
  task automatic hold_output(int transform, int beat, int cycles);
    do begin
      @(posedge clk_core);
      #(core_half_period / 2);
    end while (!(expect_queue.size() > 0 && expect_queue[0].transform == transform && expect_queue[0].beat == beat));
    ready_mode = READY_LOW;
    wait_core(cycles);
    ready_mode = READY_HIGH;
  endtask

  // Not a sign-off run. Three back-to-back 4,096-point transforms with
  // stalls placed at chosen positions of passes 1, 2 and 3. The probe checks
  // read the positions that the lanes held.
  task automatic run_stall_positions();
    localparam int COUNT = 3;
    send_options_t options;
    int            transforms [COUNT];
    int            beat;

    // transform, pass, position, with the output holds in the order of
    // their output beats
    add_stall_target(0, 1, 100);
    add_stall_target(1, 1, 40);
    add_stall_target(1, 1, 130);
    add_stall_target(1, 1, 250);
    add_stall_target(0, 3, 100);
    add_stall_target(0, 3, 180);
    add_stall_target(0, 3, 240);
    add_stall_target(1, 2, 10);
    add_stall_target(1, 2, 40);
    add_stall_target(1, 3, 150);

    options = default_options();
    load_set(0, "fwd4096_p0");
    for (int index = 0; index < COUNT; index++) begin
      stage_case(random_scale(prime_value(0)));
      queue_transform(0, index + 1, options, transforms[index]);
    end

    // input gaps
    for (int target = 0; target < stall_target_count; target++) begin
      if (stall_target_pass[target] == 1) begin
        beat = stall_target_position[target] + STALL_INPUT_LEAD;
        foreach (input_queue[index]) begin
          if (input_queue[index].transform == transforms[stall_target_transform[target]] &&
              input_queue[index].beat == beat) begin
            input_queue[index].gap = STALL_INPUT_GAP;
          end
        end
      end
    end

    // output holds
    fork
      for (int target = 0; target < stall_target_count; target++) begin
        if (stall_target_pass[target] == 3) begin
          hold_output(transforms[stall_target_transform[target]],
                      stall_target_position[target] - STALL_OUTPUT_LEAD, STALL_OUTPUT_HOLD);
        end else if (stall_target_pass[target] == 2) begin
          hold_output(transforms[stall_target_transform[target] - 1],
                      stall_target_position[target] + 256 - STALL_OUTPUT_LEAD, STALL_OUTPUT_HOLD);
        end
      end
    join_none

    wait_drained("stall_positions");
    require(completed_count == COUNT, "transforms of the stall run missing");
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  // Each run has a process of its own, which keeps every process small
  // enough to build quickly.
  bit run_started  = 1'b0;
  bit run_finished = 1'b0;

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "keystream") begin
      run_keystream();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "lone") begin
      run_lone();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "size1024") begin
      run_size1024();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "inverse") begin
      run_inverse();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "mixed") begin
      run_mixed();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_core") begin
      run_reset_core();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_fabric") begin
      run_reset_fabric();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets_together") begin
      run_resets_together();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ahb") begin
      run_ahb();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "tables") begin
      run_tables();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "done_count_wrap") begin
      run_done_count_wrap();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "error_write_race") begin
      run_error_write_race();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "stall_positions") begin
      run_stall_positions();
      run_finished = 1'b1;
    end
  end

  // Sign-off takes twelve runs at most, so the idle and reset_read runs can
  // also follow another run in the same simulation (+then=NAME).
  bit idle_started        = 1'b0;
  bit idle_finished       = 1'b0;
  bit reset_read_started  = 1'b0;
  bit reset_read_finished = 1'b0;

  initial begin
    wait (idle_started);
    run_idle();
    idle_finished = 1'b1;
  end

  initial begin
    wait (reset_read_started);
    run_reset_read();
    reset_read_finished = 1'b1;
  end

  task automatic run_follower(string name);
    if (name == "idle") begin
      idle_started = 1'b1;
      wait (idle_finished);
    end else if (name == "reset_read") begin
      reset_read_started = 1'b1;
      wait (reset_read_finished);
    end else begin
      fail($sformatf("unknown run %s to follow", name));
    end
  endtask

  initial begin
    wait (run_started);
    if (!(test_name inside {"workload", "keystream", "lone", "size1024", "inverse", "mixed", "backpressure", "reset_core", "reset_fabric", "resets_together", "ahb", "tables", "done_count_wrap", "error_write_race", "stall_positions"})) begin
      fail($sformatf("unknown run %s", test_name));
      run_finished = 1'b1;
    end
  end

  initial begin : main
    string next_run;

    reset_core_model();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    read_index();

    // first reset
    repeat (10) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    wait_core(4);
    @(negedge clk_core);
    release_core_reset();
    wait_core(4);
    checks_armed = 1'b1;
    wait_fabric(3);

    if (test_name inside {"idle", "reset_read"}) begin
      run_follower(test_name);
    end else begin
      run_started = 1'b1;
      wait (run_finished);
      if ($value$plusargs("then=%s", next_run)) begin
        run_follower(next_run);
      end
    end

    wait_core(20);
    finish_run();
  end

endmodule
