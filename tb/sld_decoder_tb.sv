module sld_decoder_tb;

  import sld_model_pkg::*;

  localparam int LATENCY = 1054;
  localparam int CANDIDATES = 16;
  localparam int FIRST_DELAY = -2;
  localparam int RING = 4;
  localparam int ERROR_LIMIT = 20;
  localparam real PI = 3.141592653589793;

  // ports
  logic core_clk = 0;
  logic ctrl_clk_phase = 0;
  logic core_rst_n = 0;
  logic ctrl_rst_n = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;
  logic [63:0] stack_data = 0;
  logic stack_valid = 0;
  logic stack_first = 0;
  logic stack_frame = 0;
  wire stack_ready;
  wire depth_valid;
  wire [15:0] depth_disparity;
  wire [3:0] depth_flags;
  wire depth_first;
  wire depth_last;
  wire depth_frame;
  logic [11:0] s_axil_awaddr = 0;
  logic s_axil_awvalid = 0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = 0;
  logic [3:0] s_axil_wstrb = 0;
  logic s_axil_wvalid = 0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 0;
  logic [11:0] s_axil_araddr = 0;
  logic s_axil_arvalid = 0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 0;

  sld_decoder dut (
    .core_clk        (core_clk),
    .ctrl_clk_phase  (ctrl_clk_phase),
    .core_rst_n      (core_rst_n),
    .ctrl_rst_n      (ctrl_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .stack_data      (stack_data),
    .stack_valid     (stack_valid),
    .stack_first     (stack_first),
    .stack_frame     (stack_frame),
    .stack_ready     (stack_ready),
    .depth_valid     (depth_valid),
    .depth_disparity (depth_disparity),
    .depth_flags     (depth_flags),
    .depth_first     (depth_first),
    .depth_last      (depth_last),
    .depth_frame     (depth_frame),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready)
  );

  real period_ns = 8.62;
  longint edge_count = 0;
  logic fabric_clk = 0;
  realtime fabric_rise_time = 0;

  // run control
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit verbose = 0;
  longint watchdog_cycles = 400000;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("mismatch at %0t, near core edge %0d: %s", $realtime, edge_count, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d mismatches, stopped", errors);
      $finish;
    end
  endfunction

  function automatic longint unsigned step_random(inout longint unsigned state);
    /* verilator no_inline_task */
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic real unit_random(inout longint unsigned state);
    /* verilator no_inline_task */
    return real'(step_random(state) >> 11) / 9007199254740992.0;
  endfunction

  function automatic int below_random(inout longint unsigned state, input int limit);
    /* verilator no_inline_task */
    return limit <= 1 ? 0 : int'(step_random(state) % longint'(limit));
  endfunction

  function automatic longint unsigned random_next();
    return step_random(random_state);
  endfunction

  function automatic int random_below(input int limit);
    return below_random(random_state, limit);
  endfunction

  function automatic real random_unit();
    return unit_random(random_state);
  endfunction

  // core clock, and the fabric clock rising at every other core edge

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      edge_count++;
      fabric_clk = !fabric_clk;
      if (fabric_clk)
        fabric_rise_time = $realtime;
      if (edge_count > watchdog_cycles) begin
        $display("BENCH FAIL: watchdog after %0d core cycles in test %s", edge_count, test_name);
        $finish;
      end
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // ctrl_clk_phase is high in the core cycle that ends with a fabric rising edge
  always @(posedge core_clk) begin
    #(period_ns / 4.0);
    ctrl_clk_phase = !fabric_clk;
  end

  // every input changes a quarter period after a core edge
  task automatic next_cycle();
    @(posedge core_clk);
    #(period_ns / 4.0);
  endtask

  task automatic next_fabric();
    do @(posedge core_clk); while (!fabric_clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic wait_until_edge(input longint target);
    while (edge_count < target)
      next_cycle();
  endtask

  // sampled state, valid from the negedge before each core edge
  logic core_port [3] = '{0, 0, 0};
  logic ctrl_port [3] = '{0, 0, 0};
  longint fabric_edges = 0;
  bit beat_taken = 0;
  bit write_accepted = 0;
  bit address_accepted = 0;
  bit data_accepted = 0;
  bit read_accepted = 0;
  bit response_taken = 0;
  bit data_taken = 0;
  logic [31:0] data_seen = 0;
  bit axi_change_checks = 0;

  // model state
  int width = 0;
  ctrl_regs_t regs;
  framer_t framer;
  stack_beats_t stack_buffer;
  reference_row_t model_reference;
  pattern_stack_t model_pattern;
  phase_row_t above_phase;
  flag_row_t above_valid;
  phase_row_t row_phase;
  flag_row_t row_valid;
  depth_row_t row_depth;
  depth_row_t other_depth;
  int rows_undecided = 0;

  depth_pixel_t expected_pixels [RING][COLUMNS];
  bit expected_frame [RING];
  longint expected_last_edge [RING];
  int ring_head = 0;
  int ring_tail = 0;
  bit row_active = 0;
  int pixel_index = 0;
  int rows_expected = 0;
  int rows_sent = 0;
  int rows_lost = 0;
  int rows_since_reset_base = 0;
  longint latency_min = -1;
  longint latency_max = -1;
  longint last_completion_edge = -1000000;
  longint last_regs_change_edge = -1000000;

  // row rate while the source never idles
  longint last_first_edge = -1;
  bit source_idled = 1;
  longint row_cycles_max = 0;

  // core-domain events for STATUS and the counters, cleared by the core reset
  longint framing_events [$];
  longint row_events [$];
  longint ambiguous_events [$];
  longint inconsistent_events [$];
  longint status_clears [$];
  bit [CANDIDATES-1:0] status_candidates = '1;
  bit [CANDIDATES-1:0] framing_candidates = '1;
  bit [CANDIDATES-1:0] row_candidates = '1;
  bit [CANDIDATES-1:0] ambiguous_candidates = '1;
  bit [CANDIDATES-1:0] inconsistent_candidates = '1;

  // read and write channels of the model slave
  bit address_held = 0;
  bit data_held = 0;
  logic [11:0] held_address = 0;
  logic [31:0] held_data = 0;
  logic [3:0] held_strobe = 0;
  int address_transfers = 0;
  int data_transfers = 0;
  int writes_done = 0;
  int responses_taken = 0;
  int reads_done = 0;
  int apart_count = 0;
  bit response_expected = 0;
  bit data_expected = 0;
  bit read_checked = 0;
  logic [11:0] read_address = 0;
  logic [31:0] read_values [CANDIDATES];
  bit read_core = 0;
  logic [31:0] read_first_value = 0;
  longint read_edge = 0;
  longint same_edge_accesses = 0;

  // coverage of directed cases
  int window_hits [5] = '{0, 0, 0, 0, 0};
  int ambiguous_pixels = 0;
  int no_crossing_pixels = 0;
  int low_modulation_pixels = 0;
  int inconsistent_pixels = 0;
  int rows_with_check = 0;
  int rows_without_check = 0;

  function automatic int count_until(input int which, input longint horizon);
    int size;
    int index;
    case (which)
      0: size = framing_events.size();
      1: size = row_events.size();
      2: size = ambiguous_events.size();
      default: size = inconsistent_events.size();
    endcase
    index = size;
    while (index > 0) begin
      longint stamp;
      case (which)
        0: stamp = framing_events[index - 1];
        1: stamp = row_events[index - 1];
        2: stamp = ambiguous_events[index - 1];
        default: stamp = inconsistent_events[index - 1];
      endcase
      if (stamp <= horizon)
        break;
      index--;
    end
    return index;
  endfunction

  // STATUS after core edge last_edge, when an error shows delay edges after its beat
  function automatic bit status_value(input longint last_edge, input int delay);
    bit status;
    int e;
    int c;
    longint next_error;
    longint next_clear;
    longint now;
    bit error_now;
    bit clear_now;
    status = 0;
    e = 0;
    c = 0;
    forever begin
      next_error = e < framing_events.size() ? framing_events[e] + delay : 64'h7FFF_FFFF_FFFF_FFFF;
      next_clear = c < status_clears.size() ? status_clears[c] : 64'h7FFF_FFFF_FFFF_FFFF;
      now = next_error < next_clear ? next_error : next_clear;
      if (now > last_edge)
        break;
      error_now = 0;
      clear_now = 0;
      while (e < framing_events.size() && framing_events[e] + delay == now) begin
        error_now = 1;
        e++;
      end
      while (c < status_clears.size() && status_clears[c] == now) begin
        clear_now = 1;
        c++;
      end
      status = status_next(status, clear_now, error_now);
    end
    return status;
  endfunction

  // a read taken at control edge read_at sees the core registers after the core edge before it
  function automatic logic [31:0] core_read(input logic [11:0] address, input longint read_at, input int delay);
    longint horizon;
    horizon = read_at - 1 - delay;
    case (address)
      ADDR_STATUS: return {31'b0, status_value(read_at - 1, delay)};
      ADDR_ROW_COUNT: return 32'(count_until(1, horizon));
      ADDR_FRAMING_ERROR_COUNT: return 32'(count_until(0, horizon)) & 32'hFFFF;
      ADDR_AMBIGUOUS_COUNT: return 32'(count_until(2, horizon));
      default: return 32'(count_until(3, horizon));
    endcase
  endfunction

  function automatic bit [CANDIDATES-1:0] candidates_of(input logic [11:0] address);
    case (address)
      ADDR_STATUS: return status_candidates;
      ADDR_ROW_COUNT: return row_candidates;
      ADDR_FRAMING_ERROR_COUNT: return framing_candidates;
      ADDR_AMBIGUOUS_COUNT: return ambiguous_candidates;
      default: return inconsistent_candidates;
    endcase
  endfunction

  function automatic void narrow_candidates(input logic [11:0] address, input bit [CANDIDATES-1:0] keep);
    case (address)
      ADDR_STATUS: status_candidates = keep;
      ADDR_ROW_COUNT: row_candidates = keep;
      ADDR_FRAMING_ERROR_COUNT: framing_candidates = keep;
      ADDR_AMBIGUOUS_COUNT: ambiguous_candidates = keep;
      default: inconsistent_candidates = keep;
    endcase
  endfunction

  function automatic void clear_core_events();
    framing_events.delete();
    row_events.delete();
    ambiguous_events.delete();
    inconsistent_events.delete();
    status_clears.delete();
  endfunction

  function automatic void note_regs_change();
    last_regs_change_edge = edge_count + 1;
    if (last_regs_change_edge - last_completion_edge < 16)
      fail($sformatf("bench: a register change lands %0d cycles after a stack completed, so its row is ambiguous",
                     last_regs_change_edge - last_completion_edge));
  endfunction

  // decode a complete stack with the model and queue its row
  function automatic void stack_complete(input longint complete_edge, input bit frame, input bit check_above);
    row_settings_t settings;
    int slot;
    window_result_t window;
    pixel_phase_t pixel;
    int unsigned values [PATTERN_ROWS];
    int decisive;
    if (width == 0) begin
      fail("bench: a stack completed before CONFIG was read");
      return;
    end
    if (complete_edge - last_regs_change_edge < 8)
      fail("bench: a register change lands just before a decode start");
    last_completion_edge = complete_edge;
    settings = settings_from(regs, check_above, width);
    unpack_stack(stack_buffer, model_reference, model_pattern);
    decode_row(model_reference, model_pattern, settings, above_phase, above_valid, row_depth, row_phase, row_valid);
    settings.check_above = !check_above;
    decode_row(model_reference, model_pattern, settings, above_phase, above_valid, other_depth, row_phase, row_valid);
    decisive = 0;
    for (int x = 0; x < COLUMNS; x++)
      if (other_depth[x].flags != row_depth[x].flags)
        decisive++;
    if (decisive == 0)
      rows_undecided++;
    above_phase = row_phase;
    above_valid = row_valid;
    if (check_above)
      rows_with_check++;
    else
      rows_without_check++;
    for (int x = 0; x < COLUMNS; x++) begin
      for (int p = 0; p < PATTERN_ROWS; p++)
        values[p] = model_pattern[p][x];
      pixel = pixel_phase(values, settings.modulation_threshold, settings.residual_threshold);
      window = window_search(model_reference, x, pixel.phase_abs >> 4, settings.disparity_offset, width);
      if (window.crossing) begin
        if (window.j1 == 0) window_hits[0]++;
        if (window.j1 == 1) window_hits[1]++;
        if (window.j1 == 2) window_hits[2]++;
        if (window.j1 == width - 1) window_hits[3]++;
        if (window.j1 == width / 2) window_hits[4]++;
      end
      if (row_depth[x].flags[3]) ambiguous_pixels++;
      if (row_depth[x].flags[2]) no_crossing_pixels++;
      if (row_depth[x].flags[0]) low_modulation_pixels++;
      if (row_depth[x].flags[1]) inconsistent_pixels++;
    end
    if (verbose)
      $display("stack at edge %0d: %0d pixels hang on the row-above check %0d, offset %0d, totals %0d ambiguous %0d no crossing %0d low %0d inconsistent",
               complete_edge, decisive, check_above, settings.disparity_offset, ambiguous_pixels, no_crossing_pixels,
               low_modulation_pixels, inconsistent_pixels);
    if (ring_tail - ring_head >= RING) begin
      fail("rows pile up: the block sends no depth rows");
      return;
    end
    slot = ring_tail % RING;
    for (int x = 0; x < COLUMNS; x++)
      expected_pixels[slot][x] = row_depth[x];
    expected_frame[slot] = frame;
    expected_last_edge[slot] = complete_edge;
    ring_tail++;
    rows_expected++;
  endfunction

  // stack link, depth stream and resets, judged once per core edge
  function automatic void core_edge(input longint t);
    framer_event_t event_out;
    depth_pixel_t want;
    int slot;
    bit taken;
    bit depth_zero;
    longint latency;

    core_port[2] = core_port[1];
    core_port[1] = core_port[0];
    core_port[0] = core_rst_n;

    // stack_ready
    if (t >= 2) begin
      if (!core_port[1] && stack_ready !== 1'b0)
        fail($sformatf("stack_ready is %b while the core is in reset", stack_ready));
      if (core_port[1] && stack_ready !== 1'b1)
        fail($sformatf("stack_ready is %b, so the link is stopped", stack_ready));
    end

    // depth stream
    if (t >= 3) begin
      depth_zero = depth_disparity === 16'd0 && depth_flags === 4'd0 && depth_first === 1'b0
                   && depth_last === 1'b0 && depth_frame === 1'b0;
      if (!core_port[2] && (depth_valid !== 1'b0 || !depth_zero))
        fail("depth outputs are not zero in core reset");
      if (depth_valid === 1'b0) begin
        if (!depth_zero)
          fail($sformatf("depth outputs not zero while depth_valid is low: disparity %h flags %b first %b last %b frame %b",
                         depth_disparity, depth_flags, depth_first, depth_last, depth_frame));
        if (row_active && core_port[1])
          fail($sformatf("depth row stops at pixel %0d", pixel_index));
      end else if (depth_valid === 1'b1) begin
        if (!row_active) begin
          if (ring_head == ring_tail)
            fail("a depth pixel with no complete stack behind it");
          else begin
            row_active = 1;
            pixel_index = 0;
          end
        end
        if (row_active) begin
          slot = ring_head % RING;
          want = expected_pixels[slot][pixel_index];
          if (depth_disparity !== want.disparity || depth_flags !== want.flags
              || depth_first !== (pixel_index == 0) || depth_last !== (pixel_index == COLUMNS - 1)
              || depth_frame !== (pixel_index == 0 && expected_frame[slot]))
            fail($sformatf("row %0d pixel %0d: disparity %h flags %b first %b last %b frame %b, model %h %b %b %b %b",
                           rows_sent, pixel_index, depth_disparity, depth_flags, depth_first, depth_last, depth_frame,
                           want.disparity, want.flags, pixel_index == 0, pixel_index == COLUMNS - 1,
                           pixel_index == 0 && expected_frame[slot]));
          if (want.flags[3])
            ambiguous_events.push_back(t);
          if (want.flags[1])
            inconsistent_events.push_back(t);
          pixel_index++;
          if (pixel_index == COLUMNS) begin
            latency = t - expected_last_edge[slot];
            if (latency != LATENCY)
              fail($sformatf("latency %0d cycles, not %0d", latency, LATENCY));
            if (latency_min < 0 || latency < latency_min)
              latency_min = latency;
            if (latency > latency_max)
              latency_max = latency;
            row_events.push_back(t);
            rows_sent++;
            row_active = 0;
            ring_head++;
          end
        end
      end else
        fail($sformatf("depth_valid is %b", depth_valid));
    end

    // stack beats
    taken = stack_valid === 1'b1 && stack_ready === 1'b1;
    beat_taken = taken;
    if (stack_valid !== 1'b1)
      source_idled = 1;
    if (taken) begin
      event_out = framer_beat(framer, stack_first, stack_frame);
      if (event_out.start || framer.in_stack || event_out.complete)
        stack_buffer[framer.count - 1] = stack_data;
      if (event_out.error)
        framing_events.push_back(t);
      if (event_out.start) begin
        if (last_first_edge >= 0 && !source_idled && t - last_first_edge > row_cycles_max)
          row_cycles_max = t - last_first_edge;
        last_first_edge = t;
        source_idled = 0;
      end
      if (event_out.complete)
        stack_complete(t, event_out.frame, event_out.check_above);
    end

    // core reset acts at this edge
    if (!core_port[1]) begin
      framer_reset(framer);
      if (row_active || ring_head != ring_tail)
        rows_lost += ring_tail - ring_head;
      rows_expected -= ring_tail - ring_head;
      row_active = 0;
      ring_head = ring_tail;
      clear_core_events();
      last_first_edge = -1;
      rows_since_reset_base = rows_sent;
    end
  endfunction

  // AXI4-Lite, judged at each fabric rising edge
  function automatic void fabric_edge(input longint t);
    bit in_reset;
    bit address_now;
    bit data_now;
    bit write_now;
    bit read_now;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit want_bvalid;
    bit want_rvalid;
    bit [CANDIDATES-1:0] keep;
    bit [CANDIDATES-1:0] have;
    bit clear;

    fabric_edges++;
    axi_change_checks = fabric_edges >= 3;
    ctrl_port[2] = ctrl_port[1];
    ctrl_port[1] = ctrl_port[0];
    ctrl_port[0] = ctrl_rst_n;
    in_reset = !ctrl_port[1];
    address_now = 0;
    data_now = 0;
    write_now = 0;
    read_now = 0;
    write_accepted = 0;
    address_accepted = 0;
    data_accepted = 0;
    read_accepted = 0;
    response_taken = 0;
    data_taken = 0;

    if (fabric_edges >= 3) begin
      if (s_axil_bresp !== 2'b00 || s_axil_rresp !== 2'b00)
        fail($sformatf("responses bresp %b rresp %b are not OKAY", s_axil_bresp, s_axil_rresp));

      // valid outputs are low from the first edge that samples the control reset low
      want_bvalid = ctrl_port[1] && ctrl_port[2] && response_expected;
      want_rvalid = ctrl_port[1] && ctrl_port[2] && data_expected;
      if (s_axil_bvalid !== want_bvalid)
        fail($sformatf("bvalid is %b, model %b", s_axil_bvalid, want_bvalid));
      if (s_axil_rvalid !== want_rvalid)
        fail($sformatf("rvalid is %b, model %b", s_axil_rvalid, want_rvalid));
      if (!ctrl_port[1] || !ctrl_port[2]) begin
        response_expected = 0;
        data_expected = 0;
      end

      // ready outputs
      // A request must be taken in the cycle it is offered, and a ready may only change at a fabric
      // edge, so each ready is high exactly while the slave is out of reset, holds nothing on its
      // channel and no response waits.
      if (in_reset) begin
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
          fail("an AXI4-Lite ready is high in control reset");
      end else begin
        if (s_axil_awready !== !(want_bvalid || address_held))
          fail($sformatf("awready is %b with bvalid %b and an address held %b", s_axil_awready, want_bvalid,
                         address_held));
        if (s_axil_wready !== !(want_bvalid || data_held))
          fail($sformatf("wready is %b with bvalid %b and data held %b", s_axil_wready, want_bvalid, data_held));
        if (s_axil_arready !== !want_rvalid)
          fail($sformatf("arready is %b with rvalid %b", s_axil_arready, want_rvalid));
      end

      // read data
      if (s_axil_rvalid === 1'b1) begin
        if (!read_checked) begin
          read_checked = 1;
          read_first_value = s_axil_rdata;
          if (read_core) begin
            have = candidates_of(read_address);
            keep = 0;
            for (int i = 0; i < CANDIDATES; i++)
              keep[i] = have[i] && read_values[i] === s_axil_rdata;
            if (keep == 0) begin
              for (int i = 0; i < CANDIDATES; i++)
                if (have[i]) begin
                  fail($sformatf("read of %h taken at edge %0d gives %h, model %h", read_address, read_edge,
                                 s_axil_rdata, read_values[i]));
                  break;
                end
            end else
              narrow_candidates(read_address, keep);
          end else if (read_address == ADDR_CONFIG && width == 0) begin
            if (s_axil_rdata[31:7] !== 0)
              fail($sformatf("CONFIG reads %h", s_axil_rdata));
          end else if (s_axil_rdata !== read_values[0])
            fail($sformatf("read of %h gives %h, model %h", read_address, s_axil_rdata, read_values[0]));
        end else if (s_axil_rdata !== read_first_value)
          fail("rdata changes while rvalid waits");
      end

      // transfers at this edge
      address_now = !in_reset && s_axil_awvalid && s_axil_awready === 1'b1;
      data_now = !in_reset && s_axil_wvalid && s_axil_wready === 1'b1;
      write_now = (address_now || address_held) && (data_now || data_held);
      read_now = !in_reset && s_axil_arvalid && s_axil_arready === 1'b1;
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        response_taken = 1;
        response_expected = 0;
        responses_taken++;
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        data_taken = 1;
        data_seen = s_axil_rdata;
        data_expected = 0;
      end
    end

    // a read taken with a write sees the register before the write
    if (read_now) begin
      read_accepted = 1;
      data_expected = 1;
      read_checked = 0;
      read_address = s_axil_araddr;
      read_edge = t;
      read_core = core_register(s_axil_araddr);
      reads_done++;
      if (read_core)
        for (int i = 0; i < CANDIDATES; i++)
          read_values[i] = core_read(s_axil_araddr, t, i + FIRST_DELAY);
      else
        read_values[0] = ctrl_read(regs, s_axil_araddr, width);
    end
    if (address_now) begin
      address_accepted = 1;
      address_transfers++;
    end
    if (data_now) begin
      data_accepted = 1;
      data_transfers++;
    end
    address = address_held ? held_address : s_axil_awaddr;
    data = data_held ? held_data : s_axil_wdata;
    strobe = data_held ? held_strobe : s_axil_wstrb;
    if (write_now) begin
      write_accepted = 1;
      response_expected = 1;
      writes_done++;
      if (address_held || data_held)
        apart_count++;
      address_held = 0;
      data_held = 0;
      if (read_now && address == s_axil_araddr)
        same_edge_accesses++;
      if (address inside {ADDR_MODULATION_THRESHOLD, ADDR_RESIDUAL_THRESHOLD, ADDR_ROW_THRESHOLD,
                          ADDR_DISPARITY_OFFSET})
        note_regs_change();
      clear = ctrl_write(regs, address, data, strobe);
      if (clear)
        status_clears.push_back(t + 1);
    end else if (address_now) begin
      address_held = 1;
      held_address = s_axil_awaddr;
    end else if (data_now) begin
      data_held = 1;
      held_data = s_axil_wdata;
      held_strobe = s_axil_wstrb;
    end

    // control reset acts at this edge
    if (in_reset && fabric_edges >= 2) begin
      address_held = 0;
      data_held = 0;
      if (regs != ctrl_reset_values(width))
        note_regs_change();
      regs = ctrl_reset_values(width);
    end
  endfunction

  always @(negedge core_clk) begin
    core_edge(edge_count + 1);
    if (!fabric_clk)
      fabric_edge(edge_count + 1);
  end

  // AXI4-Lite outputs move only with the fabric clock
  always @(s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
           s_axil_rdata, s_axil_rresp)
    if (axi_change_checks && $realtime != fabric_rise_time)
      fail($sformatf("an AXI4-Lite output changes at %0t, away from a fabric rising edge", $realtime));

  // stack source
  stack_beats_t source_beats;
  int source_beat = 0;
  int gap_percent = 0;
  int gap_longest = 1;

  task automatic drive_idle();
    logic [63:0] junk;
    junk = random_next();
    stack_valid = 0;
    stack_data = junk;
    stack_first = junk[7];
    stack_frame = junk[9];
  endtask

  task automatic drive_beat(input logic [63:0] data, input bit first, input bit frame);
    stack_valid = 1;
    stack_data = data;
    stack_first = first;
    stack_frame = first ? frame : random_next() % 2 == 1;
  endtask

  // one source process serves every request, so that each call stays small
  int link_from = 0;
  int link_to = 0;
  bit link_frame = 0;
  bit link_raw = 0;
  bit link_raw_first = 0;
  int link_requests = 0;
  int link_served = 0;

  initial forever begin
    int guard;
    wait (link_requests != link_served);
    if (link_raw) begin
      drive_beat(random_next(), link_raw_first, link_frame);
      do next_cycle(); while (!beat_taken);
    end else begin
      source_beat = link_from;
      while (source_beat < link_to) begin
        if (gap_percent > 0 && random_below(100) < gap_percent) begin
          drive_idle();
          repeat (1 + random_below(gap_longest))
            next_cycle();
        end
        drive_beat(source_beats[source_beat], source_beat == 0, link_frame);
        guard = 0;
        do begin
          next_cycle();
          guard++;
        end while (!beat_taken && guard < 5000);
        if (guard >= 5000) begin
          fail("a stack beat is never taken");
          break;
        end
        source_beat++;
      end
    end
    drive_idle();
    link_served++;
  end

  // send beats from..to-1 of source_beats, beat 0 with stack_first
  task automatic send_range(input int from, input int to, input bit frame);
    source_beat = from;
    link_from = from;
    link_to = to;
    link_frame = frame;
    link_raw = 0;
    link_requests++;
    wait (link_served == link_requests);
  endtask

  task automatic send_stack(input bit frame);
    send_range(0, STACK_BEATS, frame);
  endtask

  task automatic send_raw(input bit first, input bit frame);
    link_raw_first = first;
    link_frame = frame;
    link_raw = 1;
    link_requests++;
    wait (link_served == link_requests);
  endtask

  task automatic wait_beat(input int beat);
    while (source_beat < beat)
      next_cycle();
  endtask

  // AXI4-Lite master on the fabric clock
  int ready_percent = 100;

  task automatic axi_idle_address();
    s_axil_awvalid = 0;
    s_axil_awaddr = 12'(random_next());
  endtask

  task automatic axi_idle_data();
    logic [63:0] junk;
    junk = random_next();
    s_axil_wvalid = 0;
    s_axil_wdata = junk[63:32];
    s_axil_wstrb = junk[15:12];
  endtask

  task automatic axi_idle_write();
    axi_idle_address();
    axi_idle_data();
  endtask

  task automatic axi_idle_read();
    s_axil_arvalid = 0;
    s_axil_araddr = 12'(random_next());
  endtask

  task automatic align_fabric();
    if (!fabric_clk)
      next_cycle();
  endtask

  // one process per channel serves the requests
  // write_lead > 0 offers the address that many control cycles before the data, < 0 the data first.
  // response_wait holds bready or rready low for that many cycles after the response appears.
  logic [11:0] write_address = 0;
  logic [31:0] write_data = 0;
  logic [3:0] write_strobe = 0;
  int write_lead = 0;
  int response_wait = 0;
  int write_requests = 0;
  int writes_served = 0;
  logic [11:0] read_request = 0;
  logic [31:0] read_result = 0;
  int read_requests = 0;
  int reads_served = 0;

  task automatic hold_back_ready(input bit read);
    int held;
    int guard;
    held = 0;
    guard = 0;
    forever begin
      if (read ? s_axil_rvalid === 1'b1 : s_axil_bvalid === 1'b1)
        held++;
      guard++;
      if (held > response_wait || guard > 2000)
        break;
      if (read)
        s_axil_rready = 0;
      else
        s_axil_bready = 0;
      next_fabric();
    end
  endtask

  initial forever begin
    int guard;
    int cycle;
    bit address_sent;
    bit data_sent;
    int counts_before [4];
    wait (write_requests != writes_served);
    counts_before = '{address_transfers, data_transfers, writes_done, responses_taken};
    address_sent = 0;
    data_sent = 0;
    cycle = 0;
    guard = 0;
    if (response_wait > 0)
      s_axil_bready = 0;
    do begin
      if (!address_sent && cycle >= -write_lead) begin
        s_axil_awaddr = write_address;
        s_axil_awvalid = 1;
      end
      if (!data_sent && cycle >= write_lead) begin
        s_axil_wdata = write_data;
        s_axil_wstrb = write_strobe;
        s_axil_wvalid = 1;
      end
      next_fabric();
      if (address_accepted) begin
        address_sent = 1;
        axi_idle_address();
      end
      if (data_accepted) begin
        data_sent = 1;
        axi_idle_data();
      end
      cycle++;
      guard++;
    end while (!(address_sent && data_sent) && guard < 2000);
    axi_idle_write();
    if (guard >= 2000)
      fail($sformatf("write to %h never accepted", write_address));
    else begin
      if (response_wait > 0)
        hold_back_ready(0);
      guard = 0;
      do begin
        s_axil_bready = random_below(100) < ready_percent || response_wait > 0;
        next_fabric();
        guard++;
      end while (!response_taken && guard < 2000);
      s_axil_bready = random_next() % 4 == 0;
      if (guard >= 2000)
        fail($sformatf("write response to %h never sent", write_address));
      else if (address_transfers - counts_before[0] != 1 || data_transfers - counts_before[1] != 1
               || writes_done - counts_before[2] != 1 || responses_taken - counts_before[3] != 1)
        fail($sformatf("write to %h took %0d address, %0d data and %0d response handshakes for %0d writes",
                       write_address, address_transfers - counts_before[0], data_transfers - counts_before[1],
                       responses_taken - counts_before[3], writes_done - counts_before[2]));
    end
    writes_served++;
  end

  initial forever begin
    int guard;
    wait (read_requests != reads_served);
    s_axil_araddr = read_request;
    s_axil_arvalid = 1;
    guard = 0;
    do begin
      next_fabric();
      guard++;
    end while (!read_accepted && guard < 2000);
    axi_idle_read();
    read_result = 0;
    if (guard >= 2000)
      fail($sformatf("read of %h never accepted", read_request));
    else begin
      if (response_wait > 0)
        hold_back_ready(1);
      guard = 0;
      do begin
        s_axil_rready = random_below(100) < ready_percent || response_wait > 0;
        next_fabric();
        guard++;
      end while (!data_taken && guard < 2000);
      s_axil_rready = random_next() % 4 == 0;
      read_result = data_seen;
      if (guard >= 2000)
        fail($sformatf("read data of %h never sent", read_request));
    end
    reads_served++;
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    align_fabric();
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_requests++;
    wait (writes_served == write_requests);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    align_fabric();
    read_request = address;
    read_requests++;
    wait (reads_served == read_requests);
    data = read_result;
  endtask

  task automatic axi_check(input logic [11:0] address);
    logic [31:0] data;
    axi_read(address, data);
  endtask

  task automatic read_all_registers();
    logic [11:0] addresses [15] = '{ADDR_ID, ADDR_CONFIG, ADDR_MODULATION_THRESHOLD, ADDR_RESIDUAL_THRESHOLD,
                                    ADDR_ROW_THRESHOLD, ADDR_DISPARITY_OFFSET, ADDR_STATUS, ADDR_ROW_COUNT,
                                    ADDR_FRAMING_ERROR_COUNT, ADDR_AMBIGUOUS_COUNT, ADDR_INCONSISTENT_COUNT,
                                    12'h008, 12'h024, 12'h040, 12'hFFC};
    foreach (addresses[i])
      axi_check(addresses[i]);
  endtask

  task automatic write_offset(input int offset);
    axi_write(ADDR_DISPARITY_OFFSET, 32'(offset) & 32'hFF);
  endtask

  // resets
  task automatic power_on();
    core_rst_n = 0;
    ctrl_rst_n = 0;
    drive_idle();
    axi_idle_write();
    axi_idle_read();
    repeat (8) next_fabric();
    core_rst_n = 1;
    ctrl_rst_n = 1;
    next_fabric();
  endtask

  task automatic read_config();
    logic [31:0] data;
    axi_read(ADDR_CONFIG, data);
    width = int'(data[6:0]);
    if (width < 16 || width > 64)
      fail($sformatf("CONFIG gives a window of %0d columns", width));
    if (width < 16)
      width = 16;
    if (width > 64)
      width = 64;
    regs = ctrl_reset_values(width);
    $display("window %0d columns", width);
  endtask

  // scenes
  function automatic real reference_fraction(input real column);
    /* verilator no_inline_task */
    return 0.012 + 0.976 * (column + 0.5) / 1024.0 + 0.004 * $sin(PI * column / 1024.0);
  endfunction

  function automatic void fill_reference(output reference_row_t reference);
    /* verilator no_inline_task */
    for (int c = 0; c < COLUMNS; c++)
      reference[c] = int'($floor(reference_fraction(real'(c)) * 65536.0));
  endfunction

  // pattern rows of one pixel, I_s = A + B cos(phase_f + s * 90 deg)
  function automatic void fill_pixel(inout pattern_stack_t pattern, inout longint unsigned state, input int x,
                                     input real fraction, input real bias, input real amplitude, input real noise,
                                     input real skew);
    /* verilator no_inline_task */
    int fringes [3];
    real angle;
    real value;
    fringes = '{64, 56, 49};
    for (int f = 0; f < 3; f++) begin
      angle = 2.0 * PI * fringes[f] * fraction + (f == 1 ? skew : 0.0);
      for (int s = 0; s < 4; s++) begin
        value = bias + amplitude * $cos(angle + s * PI / 2.0);
        value = value + noise * 1.732 * (unit_random(state) + unit_random(state) + unit_random(state)
                                         + unit_random(state) - 2.0);
        value = $floor(value + 0.5);
        if (value < 0.0)
          value = 0.0;
        if (value > 1023.0)
          value = 1023.0;
        pattern[4 * f + s][x] = int'(value);
      end
    end
  endfunction

  // tilted background with a box and a bolt that move along the rows, a deep hole, dark and bright patches
  function automatic void build_scene(input int width, input int row, input real noise, inout longint unsigned state,
                                      output stack_beats_t beats);
    /* verilator no_inline_task */
    reference_row_t reference;
    pattern_stack_t pattern;
    real w;
    real disparity;
    real bias;
    real amplitude;
    int box_left;
    int bolt_left;
    w = real'(width);
    fill_reference(reference);
    box_left = 300 + 3 * row;
    bolt_left = 690 + 9 * (row % 6);
    for (int x = 0; x < COLUMNS; x++) begin
      disparity = -0.20 * w + 0.15 * w * x / 1024.0 + 0.01 * row;
      bias = 420.0 + 90.0 * $sin(x / 53.0 + row);
      amplitude = 220.0 + 70.0 * $cos(x / 91.0);
      if (x >= box_left && x < box_left + 220)
        disparity = 0.28 * w - 0.000002 * w * (x - box_left - 110) * (x - box_left - 110);
      if (x >= box_left + 220 && x < box_left + 246) begin
        bias = 40.0;
        amplitude = 3.0;
      end
      if (x >= bolt_left && x < bolt_left + 40)
        disparity = disparity + 0.22 * w;
      if (x >= 100 && x < 124) begin
        bias = 30.0;
        amplitude = 5.0 + (x - 100) * 0.6;
      end
      if (x >= 640 && x < 662) begin
        bias = 900.0;
        amplitude = 330.0;
      end
      if (x >= 580 && x < 616) begin
        bias = 512.0;
        amplitude = 470.0 + (x - 580);
      end
      if (x >= 780 && x < 786 + row % 5)
        disparity = disparity + 3.5;
      if (x >= 840 && x < 872)
        disparity = -0.75 * w;
      fill_pixel(pattern, state, x, reference_fraction(x + disparity), bias, amplitude, noise, 0.0);
    end
    pack_stack(reference, pattern, step_random(state), beats);
  endfunction

  // directed crossings, a new target window index every 16 columns
  function automatic void build_window(input int width, input int offset, input int variant,
                                       inout longint unsigned state, output stack_beats_t beats);
    /* verilator no_inline_task */
    reference_row_t reference;
    pattern_stack_t pattern;
    int unsigned values [PATTERN_ROWS];
    int target [COLUMNS];
    int kind;
    int column;
    int unsigned q;
    real fraction;
    real skew;
    real amplitude;
    pixel_phase_t pixel;
    fill_reference(reference);
    for (int c = 600; c < 660; c++)
      reference[c] = reference[c] + int'(220.0 * $sin(2.0 * PI * (c - 600) / 6.0)) + 220;
    for (int x = 0; x < COLUMNS; x++) begin
      kind = (x / 16 + variant) % 10;
      skew = 0.0;
      amplitude = 60.0 + 450.0 * unit_random(state);
      case (kind)
        0: target[x] = 0;
        1: target[x] = 1;
        2: target[x] = 2;
        3: target[x] = width - 1;
        4: target[x] = width / 2;
        5: target[x] = -1;
        6: target[x] = width + 1;
        7: begin
          target[x] = below_random(state, width);
          amplitude = 4.0 + below_random(state, 8);
        end
        8: begin
          target[x] = below_random(state, width);
          skew = 0.6 + unit_random(state);
        end
        default: target[x] = below_random(state, width);
      endcase
      if (x < width)
        target[x] = x % 4 - 1 - x - offset;
      if (x > COLUMNS - 1 - width)
        target[x] = COLUMNS - 1 - x % 4 - x - offset;
      if (x == 0)
        target[x] = -offset - 2;
      if (x == COLUMNS - 1)
        target[x] = 1 - offset;
      column = x + offset + target[x];
      if (column < 0)
        fraction = (real'(reference[0]) - 30.0 + real'(column)) / 65536.0;
      else if (column >= COLUMNS - 1)
        fraction = (real'(reference[COLUMNS - 1]) + 30.0 + real'(column - COLUMNS + 1)) / 65536.0;
      else
        fraction = (real'(reference[column]) + (0.15 + 0.7 * unit_random(state))
                    * real'(int'(reference[column + 1]) - int'(reference[column])) + 0.5) / 65536.0;
      if (variant % 2 == 1 && kind == 9)
        fraction = fraction + real'(below_random(state, 7) - 3) * 64.0 / 65536.0;
      fill_pixel(pattern, state, x, fraction, 512.0, amplitude, 0.7, skew);
    end

    // land some reference columns on a pixel's phase and one step either side of it
    for (int x = 0; x < COLUMNS; x += 5) begin
      column = x + offset + target[x];
      if (column >= 1 && column < COLUMNS - 2) begin
        for (int p = 0; p < PATTERN_ROWS; p++)
          values[p] = pattern[p][x];
        pixel = pixel_phase(values, 0, 32767);
        q = pixel.phase_abs >> 4;
        if (q > reference[column - 1] + 1 && q + 1 < reference[column + 2]) begin
          case ((x / 5) % 5)
            0: reference[column] = q;
            1: reference[column + 1] = q;
            2: reference[column] = q - 1;
            3: reference[column] = q + 1;
            default: reference[column + 1] = q + 1;
          endcase
        end
      end
    end
    pack_stack(reference, pattern, step_random(state), beats);
  endfunction

  // a reference of period four columns, over which pixels 0 to ambiguous - 1 see several crossings and the
  // rest none, since their q is 65535. Pixels 0 to inconsistent - 1 have band 1 skewed far off.
  function automatic void counter_stack(input int ambiguous, input int inconsistent, input int residual_threshold,
                                        output int ambiguous_made, output int inconsistent_made,
                                        output stack_beats_t beats);
    reference_row_t reference;
    pattern_stack_t pattern;
    int unsigned values [PATTERN_ROWS];
    pixel_phase_t pixel;
    window_result_t window;
    real fraction;
    ambiguous_made = 0;
    inconsistent_made = 0;
    for (int c = 0; c < COLUMNS; c++)
      reference[c] = 21845 * (c % 4);
    for (int x = 0; x < COLUMNS; x++) begin
      for (int attempt = 0; attempt < 8; attempt++) begin
        fraction = x < ambiguous ? reference_fraction(real'(x)) : (1048568.0 + attempt) / 1048576.0;
        fill_pixel(pattern, random_state, x, fraction, 480.0, 300.0, x < inconsistent ? 0.5 : 0.0,
                   x < inconsistent ? 1.2 : 0.0);
        for (int p = 0; p < PATTERN_ROWS; p++)
          values[p] = pattern[p][x];
        pixel = pixel_phase(values, 0, residual_threshold);
        window = window_search(reference, x, pixel.phase_abs >> 4, -(width / 2), width);
        if ((window.crossing && window.jh != window.j1) == (x < ambiguous))
          break;
      end
      if (window.crossing && window.jh != window.j1)
        ambiguous_made++;
      if (!pixel.residual_ok)
        inconsistent_made++;
    end
    pack_stack(reference, pattern, random_next(), beats);
  endfunction

  function automatic void scene_stack(input int row, input real noise, output stack_beats_t beats);
    build_scene(width, row, noise, random_state, beats);
  endfunction

  function automatic void window_stack(input int offset, input int variant, output stack_beats_t beats);
    build_window(width, offset, variant, random_state, beats);
  endfunction

  // probe pixels
  localparam real GAIN = 1.646760258;
  localparam int PROBE_TRIES = 600;

  typedef enum int {ANY, NEAR_BOUNDARY, EXACT, RESIDUAL0, RESIDUAL1, MODULATION} band_goal_t;

  typedef struct {
    int residual_threshold;
    int modulation_threshold;
    int row_threshold;
    int row_step;
  } probe_settings_t;

  function automatic int circular(input int value);
    /* verilator no_inline_task */
    return s16(longint'(value));
  endfunction

  function automatic real full_scale(input real angle);
    /* verilator no_inline_task */
    real c;
    real s;
    c = $cos(angle) < 0.0 ? -$cos(angle) : $cos(angle);
    s = $sin(angle) < 0.0 ? -$sin(angle) : $sin(angle);
    return 1023.0 / (c > s ? c : s);
  endfunction

  // an angle that can reach the radius
  function automatic real reachable_angle(inout longint unsigned state, input real radius);
    /* verilator no_inline_task */
    real least;
    real from_axis;
    least = radius > 1023.0 ? $acos(1023.0 / (radius < 1446.0 ? radius : 1446.0)) : 0.0;
    from_axis = least + unit_random(state) * (PI / 4.0 - least);
    return PI / 2.0 * below_random(state, 4) + (below_random(state, 2) == 0 ? from_axis : -from_axis);
  endfunction

  function automatic real probe_radius(inout longint unsigned state, input real angle, input real least);
    /* verilator no_inline_task */
    real radius;
    radius = below_random(state, 2) == 0 ? full_scale(angle) : full_scale(angle) * (0.15 + 0.85 * unit_random(state));
    return radius < least ? (least < full_scale(angle) ? least : full_scale(angle)) : radius;
  endfunction

  // step differences near (radius, angle) that meet the goal
  function automatic bit find_band(inout longint unsigned state, input real angle, input real radius,
                                   input band_goal_t goal, input int target, input int low, input int high,
                                   input int p0, input int p1, output int a, output int b, output int phase,
                                   output int modulation);
    /* verilator no_inline_task */
    int spread;
    int residual;
    bit good;
    for (int attempt = 0; attempt < PROBE_TRIES; attempt++) begin
      spread = 1 + attempt / 25;
      a = int'($floor(radius * $cos(angle) + 0.5)) + below_random(state, 2 * spread + 1) - spread;
      b = int'($floor(radius * $sin(angle) + 0.5)) + below_random(state, 2 * spread + 1) - spread;
      a = a > 1023 ? 1023 : (a < -1023 ? -1023 : a);
      b = b > 1023 ? 1023 : (b < -1023 ? -1023 : b);
      cordic(a, b, phase, modulation);
      case (goal)
        NEAR_BOUNDARY: good = ((phase + 1) & 63) <= 1 && magnitude(circular(phase - target)) <= high;
        EXACT: good = phase == target;
        RESIDUAL0: begin
          residual = s16(7 * longint'(p0) - 8 * longint'(phase));
          good = magnitude(residual) >= low && magnitude(residual) <= high && magnitude(circular(phase - target)) <= 1024;
        end
        RESIDUAL1: begin
          residual = s16(7 * longint'(p0) - 15 * longint'(p1) + 8 * longint'(phase));
          good = magnitude(residual) >= low && magnitude(residual) <= high && magnitude(circular(phase - target)) <= 1024;
        end
        MODULATION: good = modulation >= low && modulation <= high;
        default: good = 1;
      endcase
      if (good)
        return 1;
    end
    return 0;
  endfunction

  function automatic void place_steps(inout pattern_stack_t pattern, inout longint unsigned state, input int x,
                                      input int f, input int a, input int b);
    /* verilator no_inline_task */
    int low;
    int high;
    low = a < 0 ? -a : 0;
    high = a > 0 ? 1023 - a : 1023;
    pattern[4 * f + 2][x] = low + below_random(state, high - low + 1);
    pattern[4 * f][x] = pattern[4 * f + 2][x] + a;
    low = b < 0 ? -b : 0;
    high = b > 0 ? 1023 - b : 1023;
    pattern[4 * f + 1][x] = low + below_random(state, high - low + 1);
    pattern[4 * f + 3][x] = pattern[4 * f + 1][x] + b;
  endfunction

  function automatic real phase_angle(input longint phase);
    /* verilator no_inline_task */
    return 2.0 * PI * real'(phase & 65535) / 65536.0;
  endfunction

  function automatic int diagonal_distance(input int phase);
    /* verilator no_inline_task */
    int distance;
    distance = (phase - 8192) & 16383;
    return distance < 8192 ? distance : 16384 - distance;
  endfunction

  // of the eight phases 45 degrees apart that give one residual, mostly the one nearest a diagonal, where the
  // band reaches full scale
  function automatic int diagonal_phase(inout longint unsigned state, input longint phase);
    /* verilator no_inline_task */
    int first;
    int best;
    int candidate;
    first = below_random(state, 8);
    best = int'(phase & 8191) + 8192 * first;
    if (below_random(state, 10) < 3)
      return best;
    for (int k = 0; k < 8; k++) begin
      candidate = int'(phase & 8191) + 8192 * ((first + k) % 8);
      if (diagonal_distance(candidate) < diagonal_distance(best))
        best = candidate;
    end
    return best;
  endfunction

  // a fresh row has a reference rising by one to four per column, so that q alone decides crossing and
  // fraction, and q probes whose p0 sits next to a multiple of 64. A following row moves those probes by
  // row_step in absolute phase, right at the row threshold, and uses the same reference.
  function automatic void build_precision(input int width, input int offset, input probe_settings_t probe,
                                          inout longint unsigned state, inout int plan [COLUMNS],
                                          inout reference_row_t reference, output int tally [6],
                                          output stack_beats_t beats);
    /* verilator no_inline_task */
    pattern_stack_t pattern;
    int unsigned values [PATTERN_ROWS];
    pixel_phase_t pixel;
    window_result_t window;
    int steps [3][2];
    int phase [3];
    int modulation [3];
    int kind;
    int which;
    int column;
    int sign;
    int inner_limit;
    int probe_band;
    int boundary;
    int least;
    longint target;
    longint phi;
    longint moved;
    real angle;
    real radius;
    bit found;
    bit exact;

    if (probe.row_step == 0) begin
      reference[0] = 2000 + below_random(state, 40000);
      for (int c = 1; c < COLUMNS; c++)
        reference[c] = reference[c - 1] + 1 + below_random(state, 4);
    end
    inner_limit = probe.residual_threshold - 16;
    inner_limit = inner_limit < 8 ? 8 : (inner_limit > 400 ? 400 : inner_limit);
    tally = '{default: 0};

    for (int x = 0; x < COLUMNS; x++) begin
      kind = x % 8;
      if (kind < 3) begin

        // q probe, band 0 first
        exact = 0;
        if (probe.row_step != 0 && plan[x] >= 0) begin
          target = longint'(plan[x]) + 4 * probe.row_step * ((x / 8) % 2 == 0 ? 1 : -1);
          angle = phase_angle(target);
          radius = probe_radius(state, angle, real'(probe.modulation_threshold + 8) / GAIN);
          exact = find_band(state, angle, radius, EXACT, int'(target & 65535), 0, 0, 0, 0, steps[0][0], steps[0][1],
                            phase[0], modulation[0]);
          if (exact)
            tally[3]++;
        end else begin
          column = x + offset + 4 + below_random(state, width - 8);
          column = column < 2 ? 2 : (column > COLUMNS - 3 ? COLUMNS - 3 : column);
          target = 64 * longint'(reference[column] + below_random(state, reference[column + 1] - reference[column])) + 32;
        end
        if (!exact) begin
          angle = phase_angle(target);
          radius = probe_radius(state, angle, real'(probe.modulation_threshold + 8) / GAIN);
          void'(find_band(state, angle, radius, NEAR_BOUNDARY, int'(target & 65535), 0, 96, 0, 0, steps[0][0],
                          steps[0][1], phase[0], modulation[0]));
        end
        phi = target + circular(phase[0] - int'(target & 65535));
        plan[x] = int'(phi);

        // bands 1 and 2 of a consistent pixel
        target = (7 * phi) >> 3;
        angle = phase_angle(target);
        radius = probe_radius(state, angle, real'(probe.modulation_threshold + 8) / GAIN);
        void'(find_band(state, angle, radius, RESIDUAL0, int'(target & 65535), 0, inner_limit, phase[0], 0, steps[1][0],
                        steps[1][1], phase[1], modulation[1]));
        target = ((49 * phi) >> 6) + (15 * circular(phase[1] - int'(((7 * phi) >> 3) & 65535))) / 8;
        angle = phase_angle(target);
        radius = probe_radius(state, angle, real'(probe.modulation_threshold + 8) / GAIN);
        void'(find_band(state, angle, radius, RESIDUAL1, int'(target & 65535), 0, inner_limit, phase[0], phase[1],
                        steps[2][0], steps[2][1], phase[2], modulation[2]));
      end else if (kind < 6) begin

        // residual probe
        which = kind == 5 ? (x / 8) % 2 : kind - 3;
        sign = below_random(state, 2) == 0 ? 1 : -1;
        angle = below_random(state, 2) == 0 ? reachable_angle(state, 1300.0) : 2.0 * PI * unit_random(state);
        void'(find_band(state, angle, probe_radius(state, angle, 0.0), ANY, 0, 0, 0, 0, 0, steps[0][0], steps[0][1],
                        phase[0], modulation[0]));
        target = diagonal_phase(state, (7 * longint'(phase[0]) - (which == 0 ? sign * probe.residual_threshold : 0)) >>> 3);
        angle = phase_angle(target);
        void'(find_band(state, angle, probe_radius(state, angle, 0.0), RESIDUAL0, int'(target),
                        which == 0 ? probe.residual_threshold - 7 : 0,
                        which == 0 ? probe.residual_threshold + 8 : inner_limit, phase[0], 0, steps[1][0], steps[1][1],
                        phase[1], modulation[1]));
        target = diagonal_phase(state, ((which == 1 ? sign * probe.residual_threshold : 0) - 7 * longint'(phase[0])
                                        + 15 * longint'(phase[1])) >>> 3);
        angle = phase_angle(target);
        void'(find_band(state, angle, probe_radius(state, angle, 0.0), RESIDUAL1, int'(target),
                        which == 1 ? probe.residual_threshold - 7 : 0,
                        which == 1 ? probe.residual_threshold + 8 : inner_limit, phase[0], phase[1], steps[2][0],
                        steps[2][1], phase[2], modulation[2]));
        plan[x] = -1;
      end else begin

        // modulation probe, one band at the threshold or one below
        probe_band = (x / 8) % 3;
        boundary = probe.modulation_threshold - (x / 24) % 2;
        for (int f = 0; f < 3; f++) begin
          if (f == probe_band) begin
            radius = real'(boundary) / GAIN;
            angle = reachable_angle(state, radius + 2.0);
            void'(find_band(state, angle, radius, MODULATION, 0, boundary, boundary, 0, 0, steps[f][0], steps[f][1],
                            phase[f], modulation[f]));
          end else begin
            radius = real'(probe.modulation_threshold + 4) / GAIN;
            angle = reachable_angle(state, radius + 2.0);
            void'(find_band(state, angle, probe_radius(state, angle, radius), ANY, 0, 0, 0, 0, 0, steps[f][0],
                            steps[f][1], phase[f], modulation[f]));
          end
        end
        plan[x] = -1;
      end

      for (int f = 0; f < 3; f++) begin
        place_steps(pattern, state, x, f, steps[f][0], steps[f][1]);
        if (f < 2 && steps[f][0] * steps[f][0] + steps[f][1] * steps[f][1] >= 1244 * 1244)
          tally[4 + f]++;
      end

      // probe tally
      for (int p = 0; p < PATTERN_ROWS; p++)
        values[p] = pattern[p][x];
      pixel = pixel_phase(values, probe.modulation_threshold, probe.residual_threshold);
      window = window_search(reference, x, pixel.phase_abs >> 4, offset, width);
      if (kind < 3 && window.crossing && ((pixel.phase[0] + 1) & 63) <= 1)
        tally[0]++;
      if (magnitude(pixel.r0) >= probe.residual_threshold - 7 && magnitude(pixel.r0) <= probe.residual_threshold + 8
          || magnitude(pixel.r1) >= probe.residual_threshold - 7 && magnitude(pixel.r1) <= probe.residual_threshold + 8)
        tally[1]++;
      least = pixel.modulation[0];
      for (int f = 1; f < 3; f++)
        least = pixel.modulation[f] < least ? pixel.modulation[f] : least;
      if (least == probe.modulation_threshold - 1 || least == probe.modulation_threshold)
        tally[2]++;
    end
    pack_stack(reference, pattern, step_random(state), beats);
  endfunction

  // a break tag is only seen where the row-above check decides some pixel
  function automatic void expect_decisive_rows();
    if (rows_undecided > 1)
      fail($sformatf("bench: %0d rows give the same pixels with and without the row-above check", rows_undecided));
  endfunction

  // drain and final register check
  task automatic finish_run();
    int guard;
    logic [31:0] data;
    drive_idle();
    guard = 0;
    while ((row_active || ring_head != ring_tail) && guard < 3000) begin
      next_cycle();
      guard++;
    end
    if (row_active || ring_head != ring_tail)
      fail($sformatf("%0d rows were never sent", ring_tail - ring_head));
    wait_cycles(40);
    read_all_registers();
    axi_read(ADDR_ROW_COUNT, data);
    if (data != 32'(rows_sent - rows_since_reset_base))
      fail($sformatf("ROW_COUNT %0d, rows sent since the last core reset %0d", data, rows_sent - rows_since_reset_base));
    if (rows_sent != rows_expected)
      fail($sformatf("%0d rows sent, %0d complete stacks", rows_sent, rows_expected));
    wait_cycles(8);
    $display("rows %0d sent, %0d lost to a core reset, %0d with and %0d without the row-above check",
             rows_sent, rows_lost, rows_with_check, rows_without_check);
    $display("pixels: %0d ambiguous, %0d without crossing, %0d low modulation, %0d inconsistent",
             ambiguous_pixels, no_crossing_pixels, low_modulation_pixels, inconsistent_pixels);
    if (rows_sent > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    if (errors > 0)
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // runs
  task automatic run_workload();
    stack_beats_t next_beats;
    int rows;
    rows = 10;
    power_on();
    read_config();
    read_all_registers();
    scene_stack(0, 1.5, source_beats);
    fork
      begin
        for (int row = 0; row < rows; row++) begin
          if (row > 0)
            source_beats = next_beats;
          send_range(0, STACK_BEATS, row == 0 || row == 6);
        end
      end
      begin
        for (int row = 1; row < rows; row++) begin
          wait_beat(20);
          scene_stack(row % 6, 1.5, next_beats);
          wait_beat(1200);
          axi_check(row % 2 == 0 ? ADDR_AMBIGUOUS_COUNT : ADDR_INCONSISTENT_COUNT);
          axi_check(ADDR_ROW_COUNT);
          while (source_beat > 100)
            next_cycle();
        end
      end
    join
    $display("FIGURE row_cycles %0d", row_cycles_max);
    if (row_cycles_max != STACK_BEATS)
      fail($sformatf("row period %0d cycles, not %0d", row_cycles_max, STACK_BEATS));
  endtask

  task automatic run_stalls();
    power_on();
    read_config();
    ready_percent = 60;
    for (int row = 0; row < 5; row++) begin
      scene_stack(row, 2.0, source_beats);
      case (row)
        0: begin gap_percent = 10; gap_longest = 2; end
        1: begin gap_percent = 50; gap_longest = 1; end
        2: begin gap_percent = 3; gap_longest = 60; end
        3: begin gap_percent = 25; gap_longest = 8; end
        default: begin gap_percent = 1; gap_longest = 3; end
      endcase
      fork
        send_stack(row == 0);
        begin
          wait_beat(500);
          axi_check(ADDR_STATUS);
          axi_check(ADDR_INCONSISTENT_COUNT);
          axi_check(ADDR_ID);
        end
      join
      if (row == 2)
        wait_cycles(1500);
    end
    gap_percent = 0;
  endtask

  task automatic run_framing();
    power_on();
    read_config();

    // a frame start, then a beat without stack_first and a run of them
    scene_stack(0, 1.0, source_beats);
    send_stack(1);
    send_raw(0, 0);
    repeat (5) send_raw(0, 1);
    axi_check(ADDR_FRAMING_ERROR_COUNT);

    // stack_first one beat early, then a whole stack from that beat
    scene_stack(1, 1.0, source_beats);
    send_raw(1, 1);
    send_stack(0);
    scene_stack(2, 1.0, source_beats);
    send_stack(0);

    // stack_first in place of beat 2307
    scene_stack(3, 1.0, source_beats);
    send_range(0, STACK_BEATS - 1, 0);
    send_stack(0);
    axi_check(ADDR_STATUS);
    axi_check(ADDR_FRAMING_ERROR_COUNT);

    // errors while the previous row is decoded
    scene_stack(4, 1.0, source_beats);
    send_stack(0);
    send_raw(0, 0);
    scene_stack(5, 1.0, source_beats);
    send_stack(0);
    scene_stack(0, 1.0, source_beats);
    send_stack(0);
    wait_cycles(400);
    send_raw(0, 1);
    scene_stack(1, 1.0, source_beats);
    send_range(0, 700, 1);
    send_raw(1, 0);
    send_range(1, STACK_BEATS, 0);
    axi_write(ADDR_STATUS, 1);
    axi_check(ADDR_STATUS);
    scene_stack(2, 1.0, source_beats);
    send_stack(0);
    wait_cycles(30);
    axi_check(ADDR_STATUS);
    expect_decisive_rows();
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    power_on();
    read_config();
    axi_write(ADDR_RESIDUAL_THRESHOLD, 3000);
    axi_write(ADDR_MODULATION_THRESHOLD, 45);
    scene_stack(0, 1.5, source_beats);
    send_stack(1);
    scene_stack(1, 1.5, source_beats);
    send_stack(0);

    // core reset at pixel 300 of row 1, in mid-stack
    scene_stack(2, 1.5, source_beats);
    send_range(0, 330, 0);
    core_rst_n = 0;
    next_cycle();

    // a mid-frame stack and a register write wait through the reset
    scene_stack(3, 1.5, source_beats);
    fork
      begin
        wait_cycles(5);
        core_rst_n = 1;
      end
      send_stack(0);
      begin
        axi_check(ADDR_ROW_COUNT);
        axi_write(ADDR_MODULATION_THRESHOLD, 50);
        wait (core_rst_n);
        next_cycle();
        axi_check(ADDR_STATUS);
        axi_check(ADDR_MODULATION_THRESHOLD);
        axi_check(ADDR_RESIDUAL_THRESHOLD);
      end
    join
    scene_stack(4, 1.5, source_beats);
    send_stack(0);

    // a one-cycle pulse in mid-stack, with the next beat 0 offered through it
    scene_stack(5, 1.5, source_beats);
    send_range(0, 900, 0);
    core_rst_n = 0;
    next_cycle();
    core_rst_n = 1;
    scene_stack(0, 1.5, source_beats);
    send_stack(0);

    // reset just after a stack completed
    scene_stack(1, 1.5, source_beats);
    send_stack(0);
    wait_cycles(6);
    core_rst_n = 0;
    wait_cycles(5);
    core_rst_n = 1;
    scene_stack(2, 1.5, source_beats);
    send_stack(0);
    scene_stack(3, 1.5, source_beats);
    send_stack(0);

    // one-cycle resets from one to six edges after a last beat, across the decode start
    for (int offset = 0; offset < 6; offset++) begin
      scene_stack(offset, 1.5, source_beats);
      send_stack(0);
      wait_cycles(offset);
      core_rst_n = 0;
      next_cycle();
      core_rst_n = 1;
    end
    scene_stack(4, 1.5, source_beats);
    send_stack(0);
    axi_read(ADDR_MODULATION_THRESHOLD, data);
    if (data != 50)
      fail("a core reset changed a threshold");
    expect_decisive_rows();
  endtask

  task automatic run_ctrl_reset();
    logic [31:0] data;
    int guard;
    power_on();
    read_config();
    axi_write(ADDR_MODULATION_THRESHOLD, 20);
    axi_write(ADDR_RESIDUAL_THRESHOLD, 2000);
    axi_write(ADDR_ROW_THRESHOLD, 1000);
    write_offset(-(width / 2) + 3);
    scene_stack(0, 1.5, source_beats);
    send_stack(1);
    send_raw(0, 0);
    scene_stack(1, 1.5, source_beats);
    send_stack(0);

    // control reset in mid-row with a write response and read data waiting
    scene_stack(2, 1.5, source_beats);
    fork
      send_stack(0);
      begin
        wait_beat(400);
        next_fabric();
        ready_percent = 0;
        s_axil_bready = 0;
        s_axil_rready = 0;
        s_axil_awaddr = ADDR_ID;
        s_axil_wdata = 32'h1234;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1;
        s_axil_wvalid = 1;
        s_axil_araddr = ADDR_ROW_THRESHOLD;
        s_axil_arvalid = 1;
        next_fabric();
        axi_idle_write();
        axi_idle_read();
        next_fabric();
        next_fabric();
        ctrl_rst_n = 0;
        repeat (2) next_fabric();
        s_axil_bready = 1;
        s_axil_rready = 1;
        repeat (2) next_fabric();
        ctrl_rst_n = 1;
        next_fabric();

        // write and read in the first control cycle after reset
        ready_percent = 100;
        fork
          axi_write(ADDR_ROW_THRESHOLD, 2048);
          axi_check(ADDR_DISPARITY_OFFSET);
        join
        axi_check(ADDR_STATUS);
        axi_check(ADDR_FRAMING_ERROR_COUNT);
      end
    join
    scene_stack(3, 1.5, source_beats);
    send_stack(0);

    // both resets together, then an access on each port in the first cycle
    scene_stack(4, 1.5, source_beats);
    send_range(0, 1200, 0);
    next_fabric();
    core_rst_n = 0;
    ctrl_rst_n = 0;
    repeat (2) next_fabric();
    core_rst_n = 1;
    ctrl_rst_n = 1;
    next_fabric();
    scene_stack(5, 1.5, source_beats);
    fork
      send_stack(0);
      axi_write(ADDR_MODULATION_THRESHOLD, 60);
      axi_check(ADDR_STATUS);
    join
    scene_stack(0, 1.5, source_beats);
    send_stack(0);
    expect_decisive_rows();
  endtask

  // address and data apart or together, with responses held back
  task automatic apart_writes();
    logic [11:0] targets [6] = '{ADDR_MODULATION_THRESHOLD, ADDR_RESIDUAL_THRESHOLD, ADDR_ROW_THRESHOLD,
                                 ADDR_DISPARITY_OFFSET, ADDR_STATUS, ADDR_ROW_COUNT};
    int leads [10] = '{1, 3, -1, -4, 0, 2, -2, 6, 0, -1};
    int counts_before [4];
    int guard;
    logic [11:0] target;
    ready_percent = 100;
    s_axil_bready = 0;
    s_axil_rready = 0;
    for (int i = 0; i < 10; i++) begin
      write_lead = leads[i];
      response_wait = (i % 3) * 3;
      target = targets[i % 6];
      axi_write(target, 32'(random_next()), 4'(1 + random_below(15)));
      axi_check(target);
      axi_check(targets[(i + 1) % 4]);
    end
    write_lead = 0;
    response_wait = 0;
    read_all_registers();

    // a second address waits while the first write lacks its data and then its response
    counts_before = '{address_transfers, data_transfers, writes_done, responses_taken};
    align_fabric();
    s_axil_bready = 0;
    s_axil_awaddr = ADDR_MODULATION_THRESHOLD;
    s_axil_awvalid = 1;
    next_fabric();
    if (!address_accepted)
      fail("an address alone is not taken at once");
    s_axil_awaddr = ADDR_ROW_THRESHOLD;
    repeat (3) next_fabric();
    s_axil_wdata = 32'h0000_0B1D;
    s_axil_wstrb = 4'b0011;
    s_axil_wvalid = 1;
    next_fabric();
    if (!write_accepted)
      fail("the data does not complete a held address");
    s_axil_wdata = 32'h0007_A5C3;
    s_axil_wstrb = 4'b0111;
    repeat (4) next_fabric();
    s_axil_bready = 1;
    guard = 0;
    do begin
      next_fabric();
      guard++;
    end while (!write_accepted && guard < 10);
    axi_idle_write();
    repeat (2) next_fabric();
    s_axil_bready = 0;
    if (address_transfers - counts_before[0] != 2 || data_transfers - counts_before[1] != 2 || writes_done - counts_before[2] != 2
        || responses_taken - counts_before[3] != 2)
      fail($sformatf("two writes took %0d address, %0d data and %0d response handshakes for %0d writes",
                     address_transfers - counts_before[0], data_transfers - counts_before[1], responses_taken - counts_before[3],
                     writes_done - counts_before[2]));
    axi_check(ADDR_MODULATION_THRESHOLD);
    axi_check(ADDR_ROW_THRESHOLD);

    // data held while a read of its register goes by, then a read taken with the completing address
    s_axil_bready = 1;
    s_axil_rready = 1;
    s_axil_wdata = 32'h0000_0321;
    s_axil_wstrb = 4'b0011;
    s_axil_wvalid = 1;
    next_fabric();
    axi_idle_data();
    axi_check(ADDR_RESIDUAL_THRESHOLD);
    s_axil_rready = 1;
    counts_before[0] = same_edge_accesses;
    s_axil_awaddr = ADDR_RESIDUAL_THRESHOLD;
    s_axil_awvalid = 1;
    s_axil_araddr = ADDR_RESIDUAL_THRESHOLD;
    s_axil_arvalid = 1;
    next_fabric();
    axi_idle_write();
    axi_idle_read();
    repeat (3) next_fabric();
    if (same_edge_accesses != counts_before[0] + 1)
      fail("a read and the address that completes a write were not taken at one edge");
    axi_check(ADDR_RESIDUAL_THRESHOLD);

    // a held address and held data are dropped by a one-cycle control reset
    for (int half = 0; half < 2; half++) begin
      if (half == 0) begin
        s_axil_awaddr = ADDR_MODULATION_THRESHOLD;
        s_axil_awvalid = 1;
      end else begin
        s_axil_wdata = 32'h0000_0FFF;
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1;
      end
      next_fabric();
      axi_idle_write();
      next_fabric();
      ctrl_rst_n = 0;
      next_fabric();
      ctrl_rst_n = 1;
      next_fabric();
      fork
        axi_write(ADDR_ROW_THRESHOLD, 32'h0000_1234 + half);
        axi_check(ADDR_MODULATION_THRESHOLD);
      join
    end
    read_all_registers();
    s_axil_bready = 0;
    if (apart_count < 10)
      fail($sformatf("bench: only %0d writes had their address and data apart", apart_count));
  endtask

  task automatic run_registers();
    logic [31:0] data;
    int guard;
    power_on();
    read_config();
    ready_percent = 50;

    // every register, unmapped and read-only writes
    axi_write(ADDR_ID, 32'hFFFF_FFFF);
    axi_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    axi_write(ADDR_ROW_COUNT, 32'hFFFF_FFFF);
    axi_write(ADDR_FRAMING_ERROR_COUNT, 32'hFFFF_FFFF);
    axi_write(12'h410, 32'hFFFF_FFFF);
    axi_write(12'h028, 32'hFFFF_FFFF);
    read_all_registers();
    axi_check(12'h410);
    axi_check(12'h81C);

    // byte strobes
    axi_write(ADDR_MODULATION_THRESHOLD, 32'hFFFF_FFFF, 4'b0010);
    axi_check(ADDR_MODULATION_THRESHOLD);
    axi_write(ADDR_ROW_THRESHOLD, 32'hA5C3_9E71, 4'b0101);
    axi_check(ADDR_ROW_THRESHOLD);
    axi_write(ADDR_ROW_THRESHOLD, 32'h5A3C_61E8, 4'b0010);
    axi_check(ADDR_ROW_THRESHOLD);
    axi_write(ADDR_RESIDUAL_THRESHOLD, 32'hFFFF_FFFF, 4'b1100);
    axi_check(ADDR_RESIDUAL_THRESHOLD);
    axi_write(ADDR_DISPARITY_OFFSET, 32'hFFFF_FF00, 4'b1110);
    axi_check(ADDR_DISPARITY_OFFSET);
    axi_write(ADDR_MODULATION_THRESHOLD, 32);
    axi_write(ADDR_RESIDUAL_THRESHOLD, 4096);
    axi_write(ADDR_ROW_THRESHOLD, 2048);

    // read and write taken together
    ready_percent = 100;
    fork
      axi_write(ADDR_ROW_THRESHOLD, 1500);
      axi_check(ADDR_ROW_THRESHOLD);
    join
    fork
      axi_write(ADDR_MODULATION_THRESHOLD, 40);
      axi_check(ADDR_MODULATION_THRESHOLD);
    join
    axi_check(ADDR_ROW_THRESHOLD);
    if (same_edge_accesses < 2)
      fail("a read and a write offered together were not taken at one edge");

    // a second write waits for the first response
    s_axil_bready = 0;
    s_axil_awaddr = ADDR_RESIDUAL_THRESHOLD;
    s_axil_wdata = 3000;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    next_fabric();
    s_axil_wdata = 3500;
    repeat (3) next_fabric();
    s_axil_bready = 1;
    guard = 0;
    do begin
      next_fabric();
      guard++;
    end while (!write_accepted && guard < 10);
    axi_idle_write();
    next_fabric();
    next_fabric();
    s_axil_bready = 0;
    axi_check(ADDR_RESIDUAL_THRESHOLD);
    apart_writes();
    axi_write(ADDR_MODULATION_THRESHOLD, 32);
    axi_write(ADDR_RESIDUAL_THRESHOLD, 4096);
    axi_write(ADDR_ROW_THRESHOLD, 2048);
    write_offset(-(width / 2));
    ready_percent = 50;

    // new settings in mid-row, from the next row on
    for (int row = 0; row < 6; row++) begin
      scene_stack(row, 2.0, source_beats);
      fork
        send_stack(row == 0);
        begin
          wait_beat(600);
          case (row)
            0: begin
              axi_write(ADDR_MODULATION_THRESHOLD, 130);
              axi_write(ADDR_RESIDUAL_THRESHOLD, 900);
              axi_write(ADDR_ROW_THRESHOLD, 300);
              write_offset(-(width / 2) + 4);
            end
            1: begin
              axi_write(ADDR_MODULATION_THRESHOLD, 32'h0000_0000, 4'b0001);
              axi_write(ADDR_RESIDUAL_THRESHOLD, 32'h0000_7FFF);
              axi_write(ADDR_ROW_THRESHOLD, 32'h000F_FFFF);
              write_offset(-(width / 2) - 5);
            end
            // thresholds among typical modulations, residuals and row steps, where one step of error flips flags
            2: begin
              axi_write(ADDR_MODULATION_THRESHOLD, 800);
              axi_write(ADDR_ROW_THRESHOLD, 24);
              write_offset(0);
            end
            3: begin
              axi_write(ADDR_MODULATION_THRESHOLD, 0);
              axi_write(ADDR_RESIDUAL_THRESHOLD, 1000);
              axi_write(ADDR_ROW_THRESHOLD, 60);
              write_offset(-width);
            end
            4: begin
              axi_write(ADDR_MODULATION_THRESHOLD, 32'h0000_0FFF);
              axi_write(ADDR_RESIDUAL_THRESHOLD, 0);
              axi_write(ADDR_ROW_THRESHOLD, 0);
              write_offset(-(width / 2));
            end
            default: ;
          endcase
          read_all_registers();
        end
      join
    end
  endtask

  task automatic run_window();
    int offsets [7];
    power_on();
    read_config();
    offsets = '{-(width / 2), -(width / 2), 0, -width, -1, 127, -128};
    axi_write(ADDR_ROW_THRESHOLD, 2500);
    for (int row = 0; row < 7; row++) begin
      window_stack(offsets[row], row, source_beats);
      fork
        send_stack(row == 0);
        begin
          wait_beat(800);
          if (row > 0)
            write_offset(offsets[row]);
        end
      join
    end
    $display("window index 0: %0d, 1: %0d, 2: %0d, W-1: %0d, W/2: %0d pixels",
             window_hits[0], window_hits[1], window_hits[2], window_hits[3], window_hits[4]);
    if (window_hits[0] < 20 || window_hits[1] < 20 || window_hits[2] < 20 || window_hits[3] < 20)
      fail("bench: the directed rows miss a window index");
    if (ambiguous_pixels < 20 || no_crossing_pixels < 20 || low_modulation_pixels < 20 || inconsistent_pixels < 20)
      fail("bench: the directed rows miss a pixel class");
  endtask

  // a STATUS clear meets a framing error at a swept offset of core edges
  task automatic run_status();
    logic [31:0] data;
    int ambiguous_left;
    int inconsistent_left;
    int ambiguous_made;
    int inconsistent_made;
    longint offer_edge;
    longint accept_edge;
    longint error_edge;
    int delay;
    int pinned;
    power_on();
    read_config();
    ready_percent = 100;
    s_axil_bready = 1;
    s_axil_rready = 1;

    // strobes and reserved bits
    send_raw(0, 0);
    wait_cycles(20);
    axi_write(ADDR_STATUS, 32'h0000_0001, 4'b1110);
    axi_check(ADDR_STATUS);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFE);
    axi_check(ADDR_STATUS);
    fork
      axi_write(ADDR_STATUS, 32'h0000_0001);
      axi_check(ADDR_STATUS);
    join
    axi_check(ADDR_STATUS);
    if (same_edge_accesses < 1)
      fail("a STATUS read and clear offered together were not taken at one edge");
    send_raw(1, 0);

    // the clear is offered after a fabric edge and taken at the next one
    for (int offset = -12; offset <= 3; offset++) begin
      axi_write(ADDR_STATUS, 1);
      wait_cycles(24);
      next_fabric();
      offer_edge = edge_count + 30;
      accept_edge = offer_edge + 2;
      error_edge = accept_edge + 1 + offset;
      fork
        begin
          wait_until_edge(error_edge - 1);
          send_raw(1, 0);
        end
        begin
          wait_until_edge(offer_edge);
          axi_write(ADDR_STATUS, 1);
        end
        begin
          wait_until_edge(accept_edge);
          axi_check(ADDR_STATUS);
          axi_check(ADDR_FRAMING_ERROR_COUNT);
        end
      join
      wait_cycles(30);
      axi_check(ADDR_STATUS);
    end
    pinned = 0;
    for (int i = 0; i < CANDIDATES; i++)
      if (status_candidates[i]) begin
        pinned++;
        delay = i + FIRST_DELAY;
      end
    if (pinned != 1)
      fail($sformatf("bench: the sweep leaves %0d candidate STATUS delays", pinned));
    else
      $display("a framing error shows in STATUS %0d core edges after its beat", delay);

    // sixteen-bit wrap of FRAMING_ERROR_COUNT
    drive_beat(random_next(), 1, 0);
    repeat (65536) begin
      next_cycle();
      stack_data = random_next();
    end
    drive_idle();
    wait_cycles(20);
    axi_check(ADDR_FRAMING_ERROR_COUNT);

    // a whole stack after all that, decoded without the row-above check
    scene_stack(0, 1.5, source_beats);
    send_stack(0);
    scene_stack(1, 1.5, source_beats);
    send_stack(0);

    // carry into the upper halves of AMBIGUOUS_COUNT and INCONSISTENT_COUNT
    // Each count is brought to 65535 exactly at the end of a row, so that the carry waits through the gap
    // before the next row's first event.
    wait_cycles(1200);
    axi_write(ADDR_ROW_THRESHOLD, 32'h000F_FFFF);
    ambiguous_left = 65535 - ambiguous_events.size();
    inconsistent_left = 65535 - inconsistent_events.size();
    while (ambiguous_left > 0 || inconsistent_left > 0) begin
      counter_stack(ambiguous_left < COLUMNS ? ambiguous_left : COLUMNS,
                    inconsistent_left < COLUMNS ? inconsistent_left : COLUMNS, regs.residual_threshold,
                    ambiguous_made, inconsistent_made, source_beats);
      ambiguous_left -= ambiguous_made;
      inconsistent_left -= inconsistent_made;
      send_stack(0);
    end
    if (ambiguous_left != 0 || inconsistent_left != 0)
      fail($sformatf("bench: the counter rows end %0d ambiguous and %0d inconsistent pixels past 65535",
                     -ambiguous_left, -inconsistent_left));
    counter_stack(COLUMNS, COLUMNS, regs.residual_threshold, ambiguous_made, inconsistent_made, source_beats);
    send_stack(0);
  endtask

  // a mid-frame stack and a read wait through the power-on reset
  task automatic run_poweron_midframe();
    drive_idle();
    axi_idle_write();
    axi_idle_read();
    scene_stack(2, 1.5, source_beats);
    fork
      begin
        repeat (6) next_fabric();
        core_rst_n = 1;
        ctrl_rst_n = 1;
      end
      send_stack(0);
      begin
        repeat (4) next_fabric();
        read_config();
      end
    join
    scene_stack(3, 1.5, source_beats);
    send_stack(0);
    scene_stack(4, 1.5, source_beats);
    send_stack(0);
    scene_stack(0, 1.5, source_beats);
    send_stack(1);
    scene_stack(1, 1.5, source_beats);
    send_stack(0);
    expect_decisive_rows();
  endtask

  // thresholds at the probes
  task automatic run_precision();
    probe_settings_t probes [6];
    int plan [COLUMNS];
    reference_row_t reference;
    int tally [6];
    power_on();
    read_config();
    probes = '{'{300, 600, 20'hFFFFF, 0}, '{300, 1200, 160, 160}, '{1000, 1500, 20'hFFFFF, 0},
               '{1000, 2150, 47, 48}, '{40, 300, 20'hFFFFF, 0}, '{40, 900, 16, 16}};
    for (int x = 0; x < COLUMNS; x++)
      plan[x] = -1;
    for (int row = 0; row < 6; row++) begin
      build_precision(width, -(width / 2), probes[row], random_state, plan, reference, tally, source_beats);
      $display("precision row %0d: %0d q, %0d residual, %0d modulation and %0d row-above probes, %0d and %0d full-scale pixels in bands 0 and 1",
               row, tally[0], tally[1], tally[2], tally[3], tally[4], tally[5]);
      if (tally[0] < 150 || tally[1] < 150 || tally[2] < 100 || (probes[row].row_step != 0 && tally[3] < 80)
          || tally[4] < 100 || tally[5] < 100)
        fail($sformatf("bench: precision row %0d has too few probes", row));
      fork
        send_stack(row == 0);
        begin
          if (row > 0)
            wait_beat(600);
          axi_write(ADDR_RESIDUAL_THRESHOLD, probes[row].residual_threshold);
          axi_write(ADDR_MODULATION_THRESHOLD, probes[row].modulation_threshold);
          axi_write(ADDR_ROW_THRESHOLD, probes[row].row_threshold);
        end
      join
    end
  endtask

  task automatic run_random();
    int kind;
    int rows;
    power_on();
    read_config();
    ready_percent = 70;
    rows = 0;
    while (rows < 8) begin
      kind = random_below(100);
      gap_percent = random_below(3) == 0 ? random_below(30) : 0;
      gap_longest = 1 + random_below(6);
      scene_stack(random_below(6), 1.0 + random_unit() * 2.0, source_beats);
      if (kind < 60) begin
        fork
          send_stack(random_below(4) == 0);
          begin
            wait_beat(300 + random_below(800));
            case (random_below(6))
              0: axi_write(ADDR_MODULATION_THRESHOLD, random_below(1000));
              1: axi_write(ADDR_RESIDUAL_THRESHOLD, 50 + random_below(2000));
              2: axi_write(ADDR_ROW_THRESHOLD, 10 + random_below(3000));
              3: write_offset(random_below(width + width / 2) - width);
              4: axi_check(ADDR_INCONSISTENT_COUNT);
              default: axi_check(ADDR_STATUS);
            endcase
          end
        join
        rows++;
      end else if (kind < 75) begin
        send_range(0, 1 + random_below(STACK_BEATS - 1), 0);
        if (random_below(2) == 0)
          send_raw(0, 0);
      end else if (kind < 85) begin
        send_range(0, 200 + random_below(2000), 0);
        core_rst_n = 0;
        wait_cycles(1 + random_below(6));
        core_rst_n = 1;
      end else if (kind < 95) begin
        fork
          send_stack(0);
          begin
            wait_beat(400 + random_below(700));
            next_fabric();
            ctrl_rst_n = 0;
            repeat (1 + random_below(3)) next_fabric();
            ctrl_rst_n = 1;
            next_fabric();
            axi_check(ADDR_MODULATION_THRESHOLD);
          end
        join
        rows++;
      end else begin
        axi_write(ADDR_STATUS, 1);
        axi_check(ADDR_FRAMING_ERROR_COUNT);
      end
    end
    gap_percent = 0;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    framer_reset(framer);
    for (int x = 0; x < COLUMNS; x++) begin
      above_phase[x] = 0;
      above_valid[x] = 0;
    end
    regs = ctrl_reset_values(32);
  end

  // one process per run keeps each one small
  initial begin
    next_cycle();
    case (test_name)
      "workload", "stalls", "framing", "core_reset", "ctrl_reset", "registers", "window", "status",
      "poweron_midframe", "random", "precision": ;
      default: fail($sformatf("bench: no test %s", test_name));
    endcase
  end

  initial begin
    next_cycle();
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    next_cycle();
    if (test_name == "stalls") begin
      run_stalls();
      finish_run();
    end
  end

  initial begin
    next_cycle();
    if (test_name == "framing") begin
      run_framing();
      finish_run();
    end
  end

  initial begin
    next_cycle();
    if (test_name == "core_reset") begin
      run_core_reset();
      finish_run();
    end
  end

  initial begin
    next_cycle();
    if (test_name == "ctrl_reset") begin
      run_ctrl_reset();
      finish_run();
    end
  end

  initial begin
    next_cycle();
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin
    next_cycle();
    if (test_name == "window") begin
      run_window();
      finish_run();
    end
  end

  initial begin
    next_cycle();
    if (test_name == "status") begin
      run_status();
      finish_run();
    end
  end

  initial begin
    next_cycle();
    if (test_name == "poweron_midframe") begin
      run_poweron_midframe();
      finish_run();
    end
  end

  initial begin
    next_cycle();
    if (test_name == "precision") begin
      run_precision();
      finish_run();
    end
  end

  initial begin
    next_cycle();
    if (test_name == "random") begin
      run_random();
      finish_run();
    end
  end

endmodule
