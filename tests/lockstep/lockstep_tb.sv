module lockstep_tb;

  localparam int COLUMNS = 1024;
  localparam int REFERENCE_BEATS = 256;
  localparam int PATTERN_BEATS = 171;
  localparam int PATTERN_ROWS = 12;
  localparam int STACK_BEATS = REFERENCE_BEATS + PATTERN_ROWS * PATTERN_BEATS;
  localparam real PI = 3.141592653589793;

  // shared inputs
  logic core_clk = 0;
  logic ctrl_clk_phase = 0;
  logic core_rst_n = 0;
  logic ctrl_rst_n = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  logic [63:0] stack_data = 0;
  logic stack_valid = 0;
  logic stack_first = 0;
  logic stack_frame = 0;
  logic [11:0] s_axil_awaddr = 0;
  logic s_axil_awvalid = 0;
  logic [31:0] s_axil_wdata = 0;
  logic [3:0] s_axil_wstrb = 0;
  logic s_axil_wvalid = 0;
  logic s_axil_bready = 0;
  logic [11:0] s_axil_araddr = 0;
  logic s_axil_arvalid = 0;
  logic s_axil_rready = 0;

  // outputs of the candidate
  wire [7:0] candidate_scan_out;
  wire candidate_stack_ready;
  wire candidate_depth_valid;
  wire [15:0] candidate_depth_disparity;
  wire [3:0] candidate_depth_flags;
  wire candidate_depth_first;
  wire candidate_depth_last;
  wire candidate_depth_frame;
  wire candidate_s_axil_awready;
  wire candidate_s_axil_wready;
  wire [1:0] candidate_s_axil_bresp;
  wire candidate_s_axil_bvalid;
  wire candidate_s_axil_arready;
  wire [31:0] candidate_s_axil_rdata;
  wire [1:0] candidate_s_axil_rresp;
  wire candidate_s_axil_rvalid;

  // outputs of the reference
  wire [7:0] reference_scan_out;
  wire reference_stack_ready;
  wire reference_depth_valid;
  wire [15:0] reference_depth_disparity;
  wire [3:0] reference_depth_flags;
  wire reference_depth_first;
  wire reference_depth_last;
  wire reference_depth_frame;
  wire reference_s_axil_awready;
  wire reference_s_axil_wready;
  wire [1:0] reference_s_axil_bresp;
  wire reference_s_axil_bvalid;
  wire reference_s_axil_arready;
  wire [31:0] reference_s_axil_rdata;
  wire [1:0] reference_s_axil_rresp;
  wire reference_s_axil_rvalid;

  sld_decoder candidate (
    .core_clk        (core_clk),
    .ctrl_clk_phase  (ctrl_clk_phase),
    .core_rst_n      (core_rst_n),
    .ctrl_rst_n      (ctrl_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (candidate_scan_out),
    .stack_data      (stack_data),
    .stack_valid     (stack_valid),
    .stack_first     (stack_first),
    .stack_frame     (stack_frame),
    .stack_ready     (candidate_stack_ready),
    .depth_valid     (candidate_depth_valid),
    .depth_disparity (candidate_depth_disparity),
    .depth_flags     (candidate_depth_flags),
    .depth_first     (candidate_depth_first),
    .depth_last      (candidate_depth_last),
    .depth_frame     (candidate_depth_frame),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (candidate_s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (candidate_s_axil_wready),
    .s_axil_bresp    (candidate_s_axil_bresp),
    .s_axil_bvalid   (candidate_s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (candidate_s_axil_arready),
    .s_axil_rdata    (candidate_s_axil_rdata),
    .s_axil_rresp    (candidate_s_axil_rresp),
    .s_axil_rvalid   (candidate_s_axil_rvalid),
    .s_axil_rready   (s_axil_rready)
  );

  reference_sld_decoder reference (
    .core_clk        (core_clk),
    .ctrl_clk_phase  (ctrl_clk_phase),
    .core_rst_n      (core_rst_n),
    .ctrl_rst_n      (ctrl_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (reference_scan_out),
    .stack_data      (stack_data),
    .stack_valid     (stack_valid),
    .stack_first     (stack_first),
    .stack_frame     (stack_frame),
    .stack_ready     (reference_stack_ready),
    .depth_valid     (reference_depth_valid),
    .depth_disparity (reference_depth_disparity),
    .depth_flags     (reference_depth_flags),
    .depth_first     (reference_depth_first),
    .depth_last      (reference_depth_last),
    .depth_frame     (reference_depth_frame),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (reference_s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (reference_s_axil_wready),
    .s_axil_bresp    (reference_s_axil_bresp),
    .s_axil_bvalid   (reference_s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (reference_s_axil_arready),
    .s_axil_rdata    (reference_s_axil_rdata),
    .s_axil_rresp    (reference_s_axil_rresp),
    .s_axil_rvalid   (reference_s_axil_rvalid),
    .s_axil_rready   (s_axil_rready)
  );

  // run settings
  real period_ns = 8.62;
  longint cycles = 100000;
  longint seed = 1;
  longint reset_interval = 15000;
  longint calm_cycles = 0;
  bit trace = 0;
  longint unsigned random_state;

  // core clock, and the fabric clock rising at every other core edge
  longint cycle = 0;
  logic fabric_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      cycle++;
      fabric_clk = !fabric_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // ctrl_clk_phase is high in the core cycle that ends with a fabric rising edge
  always @(posedge core_clk) begin
    #(period_ns / 4.0);
    ctrl_clk_phase = !fabric_clk;
  end

  function automatic longint unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return limit <= 1 ? 0 : int'(random_next() % longint'(limit));
  endfunction

  function automatic real random_unit();
    return real'(random_next() >> 11) / 9007199254740992.0;
  endfunction

  function automatic bit random_percent(input int percent);
    return random_below(100) < percent;
  endfunction

  // what the ports showed in the middle of the cycle before each edge
  bit ready_seen = 0;
  bit awready_seen = 0;
  bit wready_seen = 0;
  bit bvalid_seen = 0;
  bit arready_seen = 0;
  bit rvalid_seen = 0;
  bit depth_valid_seen = 0;
  bit depth_last_seen = 0;
  bit depth_clean_seen = 0;
  logic [31:0] rdata_seen = 0;

  // window width, the same in both tops
  int window = 0;

  // stack contents
  logic [63:0] beats [STACK_BEATS];
  int unsigned reference_row [COLUMNS];
  int unsigned pattern [PATTERN_ROWS][COLUMNS];

  // scene, kept from row to row with a small drift
  localparam int SEGMENTS = 8;
  int scene_row = 0;
  int segment_end [SEGMENTS];
  real segment_disparity [SEGMENTS];
  real segment_slope [SEGMENTS];
  real segment_bias [SEGMENTS];
  real segment_amplitude [SEGMENTS];
  real segment_skew [SEGMENTS];
  real scene_noise = 1.0;
  real reference_wobble = 0.004;
  bit reference_folds = 0;

  function automatic real reference_fraction(input real column);
    return 0.012 + 0.976 * (column + 0.5) / 1024.0 + reference_wobble * $sin(PI * column / 1024.0);
  endfunction

  function automatic void new_scene();
    int bound;
    real width;
    width = real'(window);
    bound = 0;
    for (int s = 0; s < SEGMENTS; s++) begin
      bound = bound + 40 + random_below(220);
      segment_end[s] = s == SEGMENTS - 1 || bound > COLUMNS ? COLUMNS : bound;
      segment_disparity[s] = (random_unit() * 1.1 - 0.6) * width;
      segment_slope[s] = (random_unit() - 0.5) * 0.02;
      segment_bias[s] = 100.0 + 800.0 * random_unit();
      segment_amplitude[s] = random_percent(15) ? 2.0 + 12.0 * random_unit() : 40.0 + 420.0 * random_unit();
      segment_skew[s] = random_percent(10) ? 0.5 + random_unit() : 0.0;
    end
    scene_noise = 0.3 + 3.0 * random_unit();
    reference_wobble = 0.002 + 0.004 * random_unit();
    reference_folds = random_percent(20);
    scene_row = 0;
  endfunction

  function automatic void fill_pixel(input int x, input real fraction, input real bias, input real amplitude,
                                     input real skew);
    int fringes [3];
    real angle;
    real value;
    fringes = '{64, 56, 49};
    for (int f = 0; f < 3; f++) begin
      angle = 2.0 * PI * fringes[f] * fraction + (f == 1 ? skew : 0.0);
      for (int s = 0; s < 4; s++) begin
        value = bias + amplitude * $cos(angle + s * PI / 2.0);
        value = value + scene_noise * 1.732 * (random_unit() + random_unit() + random_unit() + random_unit() - 2.0);
        value = $floor(value + 0.5);
        if (value < 0.0)
          value = 0.0;
        if (value > 1023.0)
          value = 1023.0;
        pattern[4 * f + s][x] = int'(value);
      end
    end
  endfunction

  // a scene row, pure noise phases, or random bits in every field
  function automatic void build_stack(input int kind);
    int s;
    real disparity;
    for (int c = 0; c < COLUMNS; c++)
      reference_row[c] = int'($floor(reference_fraction(real'(c)) * 65536.0));
    if (reference_folds)
      for (int c = 500; c < 560; c++)
        reference_row[c] = reference_row[c] + int'(240.0 * $sin(2.0 * PI * (c - 500) / 6.0)) + 240;
    if (kind == 0) begin
      s = 0;
      for (int x = 0; x < COLUMNS; x++) begin
        while (x >= segment_end[s])
          s++;
        disparity = segment_disparity[s] + segment_slope[s] * (x - segment_end[s]) + 0.02 * scene_row;
        fill_pixel(x, reference_fraction(real'(x) + disparity), segment_bias[s], segment_amplitude[s],
                   segment_skew[s]);
      end
      scene_row++;
    end else if (kind == 1) begin
      for (int x = 0; x < COLUMNS; x++)
        fill_pixel(x, random_unit(), 200.0 + 600.0 * random_unit(), 300.0 * random_unit(), 0.0);
    end else begin
      for (int c = 0; c < COLUMNS; c++)
        reference_row[c] = random_below(65536);
      for (int p = 0; p < PATTERN_ROWS; p++)
        for (int x = 0; x < COLUMNS; x++)
          pattern[p][x] = random_below(1024);
    end

    // ignored bits carry random filler
    for (int k = 0; k < REFERENCE_BEATS; k++)
      for (int i = 0; i < 4; i++)
        beats[k][16 * i +: 16] = 16'(reference_row[4 * k + i]);
    for (int p = 0; p < PATTERN_ROWS; p++)
      for (int m = 0; m < PATTERN_BEATS; m++) begin
        beats[REFERENCE_BEATS + PATTERN_BEATS * p + m] = random_next();
        for (int i = 0; i < 6; i++)
          if (6 * m + i < COLUMNS)
            beats[REFERENCE_BEATS + PATTERN_BEATS * p + m][10 * i +: 10] = 10'(pattern[p][6 * m + i]);
      end
  endfunction

  function automatic void next_stack_contents();
    int kind;
    kind = random_below(100);
    if (kind < 80) begin
      if (scene_row == 0 || random_percent(12))
        new_scene();
      build_stack(0);
    end else if (kind < 90) begin
      build_stack(1);
    end else begin
      build_stack(2);
    end
  endfunction

  // stack source
  // A beat is held until it is taken. Stacks are mostly whole, some are cut short by a new first beat, and some
  // runs of beats come without a first beat.
  typedef enum int {SOURCE_GAP, SOURCE_STACK, SOURCE_ORPHANS} source_state_t;

  source_state_t source_state = SOURCE_GAP;
  int source_beat = 0;
  int source_length = 0;
  bit source_frame = 0;
  int source_gap = 8;
  int gap_percent = 0;
  int orphans_left = 0;
  bit beat_offered = 0;
  longint stacks_started = 0;
  longint stacks_whole = 0;
  longint stacks_cut = 0;
  longint orphan_runs = 0;
  longint last_complete = -100000;
  longint rows_out = 0;
  longint pixels_out = 0;
  longint pixels_clean = 0;

  task automatic drive_idle();
    logic [63:0] junk;
    junk = random_next();
    stack_valid = 0;
    stack_data = junk;
    stack_first = junk[7];
    stack_frame = junk[9];
    beat_offered = 0;
  endtask

  task automatic offer_beat();
    stack_valid = 1;
    stack_data = source_state == SOURCE_STACK ? beats[source_beat] : random_next();
    stack_first = source_state == SOURCE_STACK && source_beat == 0;
    stack_frame = stack_first ? source_frame : random_next() % 2 == 1;
    beat_offered = 1;
  endtask

  function automatic void start_stack();
    next_stack_contents();
    stacks_started++;
    source_state = SOURCE_STACK;
    source_beat = 0;
    source_frame = random_percent(15);
    source_length = random_percent(8) ? 1 + random_below(STACK_BEATS - 1) : STACK_BEATS;
    case (random_below(5))
      0: gap_percent = 2;
      1: gap_percent = 10 + random_below(40);
      default: gap_percent = 0;
    endcase
  endfunction

  function automatic void end_of_stack();
    if (source_length == STACK_BEATS) begin
      stacks_whole++;
      last_complete = cycle;
      source_state = SOURCE_GAP;
      case (random_below(6))
        0: source_gap = 200 + random_below(3000);
        1, 2: source_gap = random_below(40);
        default: source_gap = 0;
      endcase
    end else begin
      stacks_cut++;
      start_stack();
    end
  endfunction

  // the beat taken at the edge just passed, before a reset can start a new stack
  task automatic observe_link();
    if (core_watch == 1 && !ready_seen)
      core_watch = 2;
    if (core_watch == 2 && ready_seen) begin
      if (stack_valid)
        first_beats++;
      core_watch = 0;
    end
    if (beat_offered && stack_valid && ready_seen) begin
      if (source_state == SOURCE_STACK) begin
        source_beat++;
        if (source_beat == source_length)
          end_of_stack();
      end else if (source_state == SOURCE_ORPHANS) begin
        orphans_left--;
        if (orphans_left == 0)
          source_state = SOURCE_GAP;
      end
      beat_offered = 0;
    end
  endtask

  // one core cycle of the source, a quarter period after the edge
  task automatic drive_link();
    if (beat_offered)
      return;
    if (source_state == SOURCE_GAP) begin
      if (source_gap > 0) begin
        source_gap--;
        drive_idle();
        return;
      end
      if (random_percent(4)) begin
        source_state = SOURCE_ORPHANS;
        orphans_left = 1 + random_below(6);
        orphan_runs++;
      end else begin
        start_stack();
      end
    end
    if (gap_percent > 0 && random_percent(gap_percent)) begin
      drive_idle();
      return;
    end
    offer_beat();
  endtask

  // after a core reset the source starts a new stack, or goes on with the old one, which the block then
  // counts as orphan beats
  task automatic link_after_core_reset();
    if (!(source_state == SOURCE_STACK && random_percent(30))) begin
      start_stack();
      offer_beat();
    end else if (!beat_offered) begin
      offer_beat();
    end
  endtask

  // AXI4-Lite master, one step at each rising edge of the fabric clock
  localparam int ADDRESSES = 18;
  localparam logic [11:0] ADDRESS_LIST [ADDRESSES] = '{12'h000, 12'h004, 12'h010, 12'h014, 12'h018, 12'h01C,
                                                      12'h020, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h008,
                                                      12'h00C, 12'h024, 12'h02C, 12'h040, 12'hFFC, 12'h011};

  typedef enum int {CHANNEL_IDLE, CHANNEL_REQUEST, CHANNEL_RESPONSE} channel_state_t;

  channel_state_t write_state = CHANNEL_IDLE;
  channel_state_t read_state = CHANNEL_IDLE;
  bit address_pending = 0;
  bit data_pending = 0;
  int data_delay = 0;
  int address_delay = 0;
  int write_wait = 0;
  int read_wait = 0;
  int response_hold = 0;
  int read_hold = 0;
  int axi_percent = 6;
  longint writes_done = 0;
  longint reads_done = 0;
  longint requests_dropped = 0;
  logic [11:0] read_address = 0;
  logic [31:0] largest_count = 0;

  function automatic logic [31:0] register_value(input logic [11:0] address);
    logic [31:0] value;
    value = random_next();
    if (random_percent(10))
      return value;
    case (address)
      12'h010: return random_percent(80) ? 32'(random_below(160)) : 32'(random_below(4096));
      12'h014: return random_percent(80) ? 32'(500 + random_below(8000)) : 32'(random_below(32768));
      12'h018: return random_percent(80) ? 32'(300 + random_below(6000)) : 32'(random_below(1 << 20));
      12'h01C: return 32'(-window / 2 - 4 + random_below(9)) & 32'hFF;
      12'h020: return 32'(random_below(8));
      default: return value;
    endcase
  endfunction

  function automatic logic [11:0] random_address(input bit write);
    int pick;
    pick = random_below(100);
    if (write && pick < 55)
      return ADDRESS_LIST[2 + random_below(5)];
    if (pick < 90)
      return ADDRESS_LIST[random_below(ADDRESSES)];
    return 12'(random_next());
  endfunction

  task automatic start_write();
    int lead;
    s_axil_awaddr = random_address(1);
    s_axil_wdata = register_value(s_axil_awaddr);
    s_axil_wstrb = random_percent(80) ? 4'hF : 4'(random_next());
    lead = random_percent(60) ? 0 : random_below(7) - 3;
    address_delay = lead < 0 ? -lead : 0;
    data_delay = lead > 0 ? lead : 0;
    address_pending = 1;
    data_pending = 1;
    write_state = CHANNEL_REQUEST;
    write_wait = 0;
    response_hold = random_percent(70) ? 0 : random_below(6);
  endtask

  task automatic start_read();
    s_axil_araddr = random_address(0);
    read_address = s_axil_araddr;
    s_axil_arvalid = 1;
    read_state = CHANNEL_REQUEST;
    read_wait = 0;
    read_hold = random_percent(70) ? 0 : random_below(6);
  endtask

  // transfers at the edge just passed, before anything new is offered
  task automatic observe_control();
    if (ctrl_watch == 1 && !awready_seen && !wready_seen && !arready_seen)
      ctrl_watch = 2;
    if (ctrl_watch == 2 && (awready_seen || wready_seen || arready_seen)) begin
      if ((s_axil_awvalid && awready_seen) || (s_axil_wvalid && wready_seen) || (s_axil_arvalid && arready_seen))
        first_requests++;
      ctrl_watch = 0;
    end
    if (s_axil_awvalid && awready_seen) begin
      address_pending = 0;
      s_axil_awvalid = 0;
    end
    if (s_axil_wvalid && wready_seen) begin
      data_pending = 0;
      s_axil_wvalid = 0;
    end
    if (s_axil_bready && bvalid_seen && write_state == CHANNEL_RESPONSE) begin
      writes_done++;
      write_state = CHANNEL_IDLE;
    end
    if (s_axil_arvalid && arready_seen) begin
      s_axil_arvalid = 0;
      read_state = CHANNEL_RESPONSE;
    end
    if (s_axil_rready && rvalid_seen && read_state == CHANNEL_RESPONSE) begin
      reads_done++;
      if ((read_address == 12'h030 || read_address == 12'h038 || read_address == 12'h03C) && rdata_seen > largest_count)
        largest_count = rdata_seen;
      read_state = CHANNEL_IDLE;
    end
    if (write_state == CHANNEL_REQUEST && !address_pending && !data_pending)
      write_state = CHANNEL_RESPONSE;
  endtask

  task automatic drive_control();
    logic [63:0] junk;

    // a response that the control reset dropped is never waited for past a bound
    if (write_state != CHANNEL_IDLE && ++write_wait > 64) begin
      requests_dropped++;
      write_state = CHANNEL_IDLE;
      address_pending = 0;
      data_pending = 0;
      s_axil_awvalid = 0;
      s_axil_wvalid = 0;
    end
    if (read_state != CHANNEL_IDLE && ++read_wait > 64) begin
      requests_dropped++;
      read_state = CHANNEL_IDLE;
      s_axil_arvalid = 0;
    end

    // new requests
    if (write_state == CHANNEL_IDLE && random_percent(axi_percent))
      start_write();
    if (read_state == CHANNEL_IDLE && random_percent(axi_percent))
      start_read();

    // write channels
    if (address_pending && !s_axil_awvalid) begin
      if (address_delay > 0)
        address_delay--;
      else
        s_axil_awvalid = 1;
    end
    if (data_pending && !s_axil_wvalid) begin
      if (data_delay > 0)
        data_delay--;
      else
        s_axil_wvalid = 1;
    end
    junk = random_next();
    if (!s_axil_awvalid && !address_pending)
      s_axil_awaddr = junk[11:0];
    if (!s_axil_wvalid && !data_pending) begin
      s_axil_wdata = junk[63:32];
      s_axil_wstrb = junk[15:12];
    end
    if (!s_axil_arvalid)
      s_axil_araddr = junk[27:16];

    // response readiness, held back now and then
    if (write_state == CHANNEL_RESPONSE && response_hold > 0) begin
      response_hold--;
      s_axil_bready = 0;
    end else begin
      s_axil_bready = write_state == CHANNEL_RESPONSE ? random_percent(85) : random_percent(30);
    end
    if (read_state == CHANNEL_RESPONSE && read_hold > 0) begin
      read_hold--;
      s_axil_rready = 0;
    end else begin
      s_axil_rready = read_state == CHANNEL_RESPONSE ? random_percent(85) : random_percent(30);
    end
  endtask

  // a control reset drops what the slave has taken, so the master gives up a request that is half taken or
  // waits for a response, and may keep a request that is not yet taken on offer through the reset
  task automatic control_after_reset();
    if (write_state == CHANNEL_RESPONSE || (write_state == CHANNEL_REQUEST && (!address_pending || !data_pending))) begin
      requests_dropped++;
      write_state = CHANNEL_IDLE;
      address_pending = 0;
      data_pending = 0;
      s_axil_awvalid = 0;
      s_axil_wvalid = 0;
    end
    if (read_state == CHANNEL_RESPONSE) begin
      requests_dropped++;
      read_state = CHANNEL_IDLE;
    end
  endtask

  // resets, each alone, now and then both, aimed at a point of a stack being written, of a row being decoded,
  // or of a depth row being sent
  typedef enum int {AIM_NOW, AIM_STACK_BEAT, AIM_DECODE, AIM_DEPTH} aim_t;

  longint reset_countdown = 0;
  aim_t reset_aim = AIM_NOW;
  int aim_value = 0;
  longint aim_deadline = 0;
  int reset_domains = 0;
  int core_reset_left = 0;
  int ctrl_reset_left = 0;
  bit ctrl_release_pending = 0;
  longint last_core_reset = -1;
  longint last_core_release = 0;
  longint last_ctrl_reset = -1;
  longint core_resets = 0;
  longint ctrl_resets = 0;
  longint both_resets = 0;
  longint resets_mid_stack [2] = '{0, 0};
  longint resets_mid_decode [2] = '{0, 0};
  longint resets_mid_depth [2] = '{0, 0};
  longint pixel_in_row = 0;
  longint link_stalls = 0;
  // 1 after a reset ends, 2 once the port has shown that reset, 0 once the first access is judged
  int core_watch = 0;
  int ctrl_watch = 0;
  longint first_beats = 0;
  longint first_requests = 0;

  // One wait in 200 lasts calm_cycles, so that the counters can carry into their upper halves.
  function automatic void arm_reset();
    int pick;
    if (calm_cycles > 0 && random_below(200) == 0)
      reset_countdown = calm_cycles;
    else
      reset_countdown = reset_interval / 2 + random_below(int'(reset_interval));
    pick = random_below(100);
    reset_domains = pick < 45 ? 1 : pick < 90 ? 2 : 3;
    case (random_below(4))
      0: reset_aim = AIM_NOW;
      1: begin
        reset_aim = AIM_STACK_BEAT;
        aim_value = random_below(STACK_BEATS);
      end
      2: begin
        reset_aim = AIM_DECODE;
        aim_value = 1 + random_below(1100);
      end
      default: begin
        reset_aim = AIM_DEPTH;
        aim_value = random_below(COLUMNS);
      end
    endcase
  endfunction

  function automatic bit aim_reached();
    case (reset_aim)
      AIM_STACK_BEAT: return source_state == SOURCE_STACK && source_beat >= aim_value;
      AIM_DECODE: return cycle - last_complete >= aim_value && cycle - last_complete < aim_value + 4;
      AIM_DEPTH: return depth_valid_seen && pixel_in_row >= aim_value;
      default: return 1;
    endcase
  endfunction

  function automatic void count_reset(input int domain);
    if (source_state == SOURCE_STACK && source_beat > 0)
      resets_mid_stack[domain]++;
    if (cycle - last_complete < 1060)
      resets_mid_decode[domain]++;
    if (depth_valid_seen)
      resets_mid_depth[domain]++;
  endfunction

  // one core cycle of the resets; the control reset moves only with the fabric clock
  task automatic drive_resets();
    bit fabric_edge;
    fabric_edge = fabric_clk;
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_rst_n = 1;
        last_core_release = cycle;
        core_watch = 1;
        link_after_core_reset();
      end
    end
    if (fabric_edge && ctrl_reset_left > 0) begin
      ctrl_reset_left--;
      if (ctrl_reset_left == 0) begin
        ctrl_rst_n = 1;
        ctrl_release_pending = 1;
        ctrl_watch = 1;
      end
    end
    if (reset_countdown > 0)
      reset_countdown--;
    if (reset_countdown == 0 && core_reset_left == 0 && ctrl_reset_left == 0
        && (fabric_edge || !reset_domains[1]) && (aim_reached() || cycle > aim_deadline)) begin
      if (reset_domains[0]) begin
        count_reset(0);
        core_rst_n = 0;
        core_reset_left = random_percent(30) ? 1 : 1 + random_below(24);
        last_core_reset = cycle;
        core_resets++;
      end
      if (reset_domains[1]) begin
        count_reset(1);
        ctrl_reset_left = random_percent(30) ? 1 : 1 + random_below(6);
        ctrl_rst_n = 0;
        last_ctrl_reset = cycle;
        ctrl_resets++;
      end
      if (reset_domains == 3)
        both_resets++;
      if (trace)
        $display("cycle %0d: reset %0d, aim %s %0d, beat %0d", cycle, reset_domains, reset_aim.name(), aim_value,
                 source_beat);
      arm_reset();
      aim_deadline = cycle + reset_countdown + 20000;
    end
  endtask

  // depth rows, for the aim and the totals, and beats held back outside a core reset
  always @(posedge core_clk) begin
    if (stack_valid && !ready_seen && core_rst_n === 1'b1 && cycle - last_core_release > 2)
      link_stalls++;
    if (depth_valid_seen) begin
      pixels_out++;
      if (depth_clean_seen)
        pixels_clean++;
      pixel_in_row++;
      if (depth_last_seen) begin
        rows_out++;
        pixel_in_row = 0;
      end
    end
    if (core_rst_n === 1'b0)
      pixel_in_row = 0;
  end

  // comparison of every output port, in the middle of each core cycle
  int differences = 0;
  string first_difference = "";

  function automatic void compare(input string port, input logic [63:0] candidate_value,
                                  input logic [63:0] reference_value, input int width);
    string values;
    if (candidate_value !== reference_value) begin
      values = $sformatf("port=%s candidate=%0d'h%0h reference=%0d'h%0h", port, width, candidate_value, width,
                         reference_value);
      $display("difference at cycle %0d (%0.2f ns): %s", cycle, $realtime, values);
      if (differences == 0)
        first_difference = values;
      differences++;
    end
  endfunction

  task automatic compare_ports();
    compare("scan_out", 64'(candidate_scan_out), 64'(reference_scan_out), 8);
    compare("stack_ready", 64'(candidate_stack_ready), 64'(reference_stack_ready), 1);
    compare("depth_valid", 64'(candidate_depth_valid), 64'(reference_depth_valid), 1);
    compare("depth_disparity", 64'(candidate_depth_disparity), 64'(reference_depth_disparity), 16);
    compare("depth_flags", 64'(candidate_depth_flags), 64'(reference_depth_flags), 4);
    compare("depth_first", 64'(candidate_depth_first), 64'(reference_depth_first), 1);
    compare("depth_last", 64'(candidate_depth_last), 64'(reference_depth_last), 1);
    compare("depth_frame", 64'(candidate_depth_frame), 64'(reference_depth_frame), 1);
    compare("s_axil_awready", 64'(candidate_s_axil_awready), 64'(reference_s_axil_awready), 1);
    compare("s_axil_wready", 64'(candidate_s_axil_wready), 64'(reference_s_axil_wready), 1);
    compare("s_axil_bresp", 64'(candidate_s_axil_bresp), 64'(reference_s_axil_bresp), 2);
    compare("s_axil_bvalid", 64'(candidate_s_axil_bvalid), 64'(reference_s_axil_bvalid), 1);
    compare("s_axil_arready", 64'(candidate_s_axil_arready), 64'(reference_s_axil_arready), 1);
    compare("s_axil_rdata", 64'(candidate_s_axil_rdata), 64'(reference_s_axil_rdata), 32);
    compare("s_axil_rresp", 64'(candidate_s_axil_rresp), 64'(reference_s_axil_rresp), 2);
    compare("s_axil_rvalid", 64'(candidate_s_axil_rvalid), 64'(reference_s_axil_rvalid), 1);
    if (differences > 0) begin
      $display("last events: core reset at cycle %0d, control reset at cycle %0d, stack beat %0d of stack %0d, last complete stack at cycle %0d",
               last_core_reset, last_ctrl_reset, source_beat, stacks_started, last_complete);
      $display("LOCKSTEP FAIL cycle=%0d seed=%0d %s (%0d ports differ)", cycle, seed, first_difference, differences);
      $fatal(1, "lockstep: the candidate differs from the reference");
    end
  endtask

  always @(negedge core_clk) begin
    compare_ports();
    ready_seen = candidate_stack_ready === 1'b1;
    depth_valid_seen = candidate_depth_valid === 1'b1;
    depth_last_seen = candidate_depth_last === 1'b1;
    depth_clean_seen = candidate_depth_flags === 4'd0;
    if (!fabric_clk) begin
      awready_seen = candidate_s_axil_awready === 1'b1;
      wready_seen = candidate_s_axil_wready === 1'b1;
      bvalid_seen = candidate_s_axil_bvalid === 1'b1;
      arready_seen = candidate_s_axil_arready === 1'b1;
      rvalid_seen = candidate_s_axil_rvalid === 1'b1;
      rdata_seen = candidate_s_axil_rdata;
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_interval=%d", reset_interval));
    void'($value$plusargs("calm_cycles=%d", calm_cycles));
    void'($value$plusargs("axi_percent=%d", axi_percent));
    trace = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    void'(random_next());
    window = candidate.WINDOW_COLUMNS;
    if (window != reference.WINDOW_COLUMNS) begin
      $display("LOCKSTEP FAIL cycle=0 seed=%0d: window widths %0d and %0d", seed, window,
               reference.WINDOW_COLUMNS);
      $fatal(1, "lockstep: the two tops are built with different window widths");
    end
    drive_idle();
    arm_reset();
    aim_deadline = reset_countdown + 20000;

    // both resets from power-on, with a beat and a read on offer as they end
    repeat (16) @(posedge core_clk);
    while (!fabric_clk)
      @(posedge core_clk);
    #(period_ns / 4.0);
    start_stack();
    offer_beat();
    start_read();
    core_rst_n = 1;
    ctrl_rst_n = 1;
    last_core_release = cycle;

    forever begin
      @(posedge core_clk);
      #(period_ns / 4.0);
      observe_link();
      drive_resets();
      drive_link();
      if (fabric_clk) begin
        observe_control();
        if (ctrl_release_pending) begin
          control_after_reset();
          if (write_state == CHANNEL_IDLE && read_state == CHANNEL_IDLE) begin
            if (random_percent(50))
              start_write();
            else
              start_read();
          end
          ctrl_release_pending = 0;
        end
        if (ctrl_rst_n)
          drive_control();
      end
      if (cycle >= cycles)
        break;
    end

    // a run that never got a row through, or never reached a reset, compared too little
    @(negedge core_clk);
    $display("stacks %0d started, %0d whole, %0d cut short, %0d orphan runs; rows out %0d, pixels %0d, %0d of them without a flag; %0d cycles of a beat held back",
             stacks_started, stacks_whole, stacks_cut, orphan_runs, rows_out, pixels_out, pixels_clean, link_stalls);
    $display("AXI4-Lite: %0d writes, %0d reads, %0d requests dropped by a reset or left unanswered; largest count read %0d",
             writes_done, reads_done, requests_dropped, largest_count);
    $display("resets: %0d core, %0d control, %0d of them together", core_resets, ctrl_resets, both_resets);
    $display("first cycle after a reset: a beat taken after %0d core resets, a request taken after %0d control resets",
             first_beats, first_requests);
    $display("core reset: %0d while a stack was written, %0d in a decode, %0d while depth pixels were sent",
             resets_mid_stack[0], resets_mid_decode[0], resets_mid_depth[0]);
    $display("control reset: %0d while a stack was written, %0d in a decode, %0d while depth pixels were sent",
             resets_mid_stack[1], resets_mid_decode[1], resets_mid_depth[1]);
    if (rows_out == 0 || writes_done == 0 || reads_done == 0
        || (cycles >= 4 * reset_interval && (core_resets == 0 || ctrl_resets == 0))) begin
      $display("LOCKSTEP FAIL cycle=%0d seed=%0d: too little traffic for a comparison", cycle, seed);
      $fatal(1, "lockstep: the stimulus did not reach the design");
    end
    $display("LOCKSTEP PASS cycles=%0d seed=%0d", cycle, seed);
    $finish;
  end

endmodule
