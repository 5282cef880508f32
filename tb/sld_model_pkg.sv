package sld_model_pkg;

  localparam int COLUMNS = 1024;
  localparam int PATTERN_ROWS = 12;
  localparam int REFERENCE_BEATS = 256;
  localparam int PATTERN_BEATS = 171;
  localparam int STACK_BEATS = REFERENCE_BEATS + PATTERN_ROWS * PATTERN_BEATS;

  localparam int CORDIC_ANGLE [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81,
                                       41, 20, 10, 5, 3, 1, 1, 0};

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_MODULATION_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_RESIDUAL_THRESHOLD = 12'h014;
  localparam logic [11:0] ADDR_ROW_THRESHOLD = 12'h018;
  localparam logic [11:0] ADDR_DISPARITY_OFFSET = 12'h01C;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_ROW_COUNT = 12'h030;
  localparam logic [11:0] ADDR_FRAMING_ERROR_COUNT = 12'h034;
  localparam logic [11:0] ADDR_AMBIGUOUS_COUNT = 12'h038;
  localparam logic [11:0] ADDR_INCONSISTENT_COUNT = 12'h03C;

  localparam logic [31:0] ID_VALUE = 32'h534C_4401;
  localparam logic [31:0] MODULATION_MASK = 32'h0000_0FFF;
  localparam logic [31:0] RESIDUAL_MASK = 32'h0000_7FFF;
  localparam logic [31:0] ROW_MASK = 32'h000F_FFFF;
  localparam logic [31:0] OFFSET_MASK = 32'h0000_00FF;

  typedef int unsigned reference_row_t [COLUMNS];
  typedef int unsigned pattern_stack_t [PATTERN_ROWS][COLUMNS];
  typedef int unsigned phase_row_t [COLUMNS];
  typedef bit flag_row_t [COLUMNS];
  typedef logic [63:0] stack_beats_t [STACK_BEATS];

  typedef struct {
    bit check_above;
    int unsigned modulation_threshold;
    int unsigned residual_threshold;
    int unsigned row_threshold;
    int disparity_offset;
    int window_columns;
  } row_settings_t;

  typedef struct {
    logic [15:0] disparity;
    logic [3:0] flags;
  } depth_pixel_t;

  typedef depth_pixel_t depth_row_t [COLUMNS];

  typedef struct {
    int phase [3];
    int modulation [3];
    int r1;
    int r0;
    int unsigned phase_abs;
    bit modulated;
    bit residual_ok;
  } pixel_phase_t;

  typedef struct {
    int j1;
    int jh;
    bit crossing;
  } window_result_t;

  typedef struct {
    logic [31:0] modulation_threshold;
    logic [31:0] residual_threshold;
    logic [31:0] row_threshold;
    logic [31:0] disparity_offset;
  } ctrl_regs_t;

  typedef struct {
    bit in_stack;
    int count;
    bit frame;
    bit discarding;
    bit break_pending;
  } framer_t;

  typedef struct {
    bit error;
    bit start;
    bit complete;
    bit frame;
    bit check_above;
  } framer_event_t;

  function automatic int s16(input longint value);
    /* verilator no_inline_task */
    longint wrapped;
    wrapped = value & 64'hFFFF;
    return int'(wrapped >= 32768 ? wrapped - 65536 : wrapped);
  endfunction

  function automatic int magnitude(input int value);
    /* verilator no_inline_task */
    return value < 0 ? -value : value;
  endfunction

  // wrapped phase and modulation of one frequency
  function automatic void cordic(input int a, input int b, output int phase, output int modulation);
    /* verilator no_inline_task */
    int x;
    int y;
    int z;
    int x_next;
    int y_next;
    if (a < 0) begin
      x = -4 * a;
      y = -4 * b;
      z = 32768;
    end else begin
      x = 4 * a;
      y = 4 * b;
      z = 0;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = (z + CORDIC_ANGLE[i]) & 65535;
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = (z - CORDIC_ANGLE[i]) & 65535;
      end
      x = x_next;
      y = y_next;
      if (x > 32767 || x < -32768 || y > 32767 || y < -32768)
        $fatal(1, "model: cordic leaves 16 bits at a=%0d b=%0d", a, b);
    end
    phase = z;
    modulation = (x >>> 2) > 4095 ? 4095 : (x >>> 2);
  endfunction

  // heterodyne unwrapping and residual checks of one pixel
  function automatic pixel_phase_t pixel_phase(input int unsigned values [PATTERN_ROWS],
                                               input int unsigned modulation_threshold,
                                               input int unsigned residual_threshold);
    /* verilator no_inline_task */
    pixel_phase_t result;
    int d01;
    int d12;
    int c;
    int u1;
    int u0;
    for (int f = 0; f < 3; f++)
      cordic(int'(values[4 * f]) - int'(values[4 * f + 2]), int'(values[4 * f + 3]) - int'(values[4 * f + 1]),
             result.phase[f], result.modulation[f]);
    d01 = (result.phase[0] - result.phase[1]) & 65535;
    d12 = (result.phase[1] - result.phase[2]) & 65535;
    c = (d01 - d12) & 65535;
    result.r1 = s16(8 * c - d01);
    u1 = (8 * c - result.r1) & ((1 << 19) - 1);
    result.r0 = s16(8 * u1 - result.phase[0]);
    u0 = (8 * u1 - result.r0) & ((1 << 22) - 1);
    result.phase_abs = u0 >> 2;
    result.modulated = 1;
    for (int f = 0; f < 3; f++)
      if (result.modulation[f] < modulation_threshold)
        result.modulated = 0;
    result.residual_ok = magnitude(result.r1) <= residual_threshold && magnitude(result.r0) <= residual_threshold;
    return result;
  endfunction

  // crossing search of one pixel
  function automatic window_result_t window_search(input reference_row_t reference, input int column,
                                                   input int unsigned q, input int offset, input int width);
    /* verilator no_inline_task */
    window_result_t result;
    int here;
    result.crossing = 0;
    result.j1 = 0;
    result.jh = 0;
    for (int j = 0; j < width; j++) begin
      here = column + offset + j;
      if (here >= 0 && here + 1 <= COLUMNS - 1)
        if (reference[here] <= q && reference[here + 1] > q) begin
          if (!result.crossing)
            result.j1 = j;
          result.jh = j;
          result.crossing = 1;
        end
    end
    return result;
  endfunction

  function automatic depth_pixel_t depth_pixel(input reference_row_t reference, input int column,
                                               input pixel_phase_t phase, input bit consistent,
                                               input int offset, input int width);
    /* verilator no_inline_task */
    depth_pixel_t pixel;
    window_result_t window;
    int unsigned q;
    int unsigned low;
    int unsigned high;
    int fraction;
    q = phase.phase_abs >> 4;
    window = window_search(reference, column, q, offset, width);
    pixel.disparity = 0;
    if (window.crossing) begin
      low = reference[column + offset + window.j1];
      high = reference[column + offset + window.j1 + 1];
      fraction = int'((256 * longint'(q - low)) / longint'(high - low));
      pixel.disparity = 16'((256 * (offset + window.j1) + fraction) & 65535);
    end
    pixel.flags[0] = !phase.modulated;
    pixel.flags[1] = !consistent;
    pixel.flags[2] = !window.crossing;
    pixel.flags[3] = window.crossing && window.jh != window.j1;
    return pixel;
  endfunction

  // one row: depth pixels and the phases that the next row checks against
  function automatic void decode_row(input reference_row_t reference, input pattern_stack_t pattern,
                                     input row_settings_t settings,
                                     input phase_row_t above_phase, input flag_row_t above_valid,
                                     output depth_row_t depth, output phase_row_t phase, output flag_row_t valid);
    /* verilator no_inline_task */
    pixel_phase_t pixel;
    int unsigned values [PATTERN_ROWS];
    bit above_ok;
    int step;
    for (int x = 0; x < COLUMNS; x++) begin
      for (int p = 0; p < PATTERN_ROWS; p++)
        values[p] = pattern[p][x];
      pixel = pixel_phase(values, settings.modulation_threshold, settings.residual_threshold);
      step = int'(pixel.phase_abs) - int'(above_phase[x]);
      above_ok = !settings.check_above || !above_valid[x] || magnitude(step) <= settings.row_threshold;
      depth[x] = depth_pixel(reference, x, pixel, pixel.residual_ok && above_ok,
                             settings.disparity_offset, settings.window_columns);
      phase[x] = pixel.phase_abs;
      valid[x] = pixel.modulated && pixel.residual_ok;
    end
  endfunction

  // stack layout on the link
  function automatic void unpack_stack(input stack_beats_t beats, output reference_row_t reference,
                                       output pattern_stack_t pattern);
    /* verilator no_inline_task */
    int beat;
    for (int k = 0; k < REFERENCE_BEATS; k++)
      for (int i = 0; i < 4; i++)
        reference[4 * k + i] = beats[k][16 * i +: 16];
    for (int p = 0; p < PATTERN_ROWS; p++)
      for (int m = 0; m < PATTERN_BEATS; m++) begin
        beat = REFERENCE_BEATS + PATTERN_BEATS * p + m;
        for (int i = 0; i < 6; i++)
          if (6 * m + i < COLUMNS)
            pattern[p][6 * m + i] = beats[beat][10 * i +: 10];
      end
  endfunction

  // ignored bits take the filler so that the block is seen to ignore them
  function automatic void pack_stack(input reference_row_t reference, input pattern_stack_t pattern,
                                     input logic [63:0] filler, output stack_beats_t beats);
    /* verilator no_inline_task */
    int beat;
    for (int k = 0; k < REFERENCE_BEATS; k++)
      for (int i = 0; i < 4; i++)
        beats[k][16 * i +: 16] = 16'(reference[4 * k + i]);
    for (int p = 0; p < PATTERN_ROWS; p++)
      for (int m = 0; m < PATTERN_BEATS; m++) begin
        beat = REFERENCE_BEATS + PATTERN_BEATS * p + m;
        beats[beat] = filler ^ (64'(beat) << 44);
        for (int i = 0; i < 6; i++)
          if (6 * m + i < COLUMNS)
            beats[beat][10 * i +: 10] = 10'(pattern[p][6 * m + i]);
      end
  endfunction

  // beat counting and framing
  function automatic void framer_reset(inout framer_t framer);
    /* verilator no_inline_task */
    framer.in_stack = 0;
    framer.count = 0;
    framer.frame = 0;
    framer.discarding = 0;
    framer.break_pending = 1;
  endfunction

  function automatic framer_event_t framer_beat(inout framer_t framer, input bit first, input bit frame);
    /* verilator no_inline_task */
    framer_event_t event_out;
    event_out = '{default: 0};
    if (first) begin
      if (framer.in_stack) begin
        event_out.error = 1;
        framer.break_pending = 1;
      end
      event_out.start = 1;
      framer.in_stack = 1;
      framer.count = 1;
      framer.frame = frame;
      framer.discarding = 0;
    end else if (framer.in_stack) begin
      framer.count++;
      if (framer.count == STACK_BEATS) begin
        event_out.complete = 1;
        event_out.frame = framer.frame;
        event_out.check_above = !framer.frame && !framer.break_pending;
        framer.break_pending = 0;
        framer.in_stack = 0;
      end
    end else if (!framer.discarding) begin
      event_out.error = 1;
      framer.break_pending = 1;
      framer.discarding = 1;
    end
    return event_out;
  endfunction

  // control registers
  function automatic ctrl_regs_t ctrl_reset_values(input int width);
    /* verilator no_inline_task */
    ctrl_regs_t regs;
    regs.modulation_threshold = 32;
    regs.residual_threshold = 4096;
    regs.row_threshold = 2048;
    regs.disparity_offset = 32'(-(width / 2)) & OFFSET_MASK;
    return regs;
  endfunction

  function automatic logic [31:0] merge_strobes(input logic [31:0] old_value, input logic [31:0] data,
                                                input logic [3:0] strobe, input logic [31:0] mask);
    /* verilator no_inline_task */
    logic [31:0] value;
    value = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        value[8 * b +: 8] = data[8 * b +: 8];
    return value & mask;
  endfunction

  // returns whether the write clears STATUS.FRAMING_ERROR
  function automatic bit ctrl_write(inout ctrl_regs_t regs, input logic [11:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe);
    /* verilator no_inline_task */
    case (address)
      ADDR_MODULATION_THRESHOLD:
        regs.modulation_threshold = merge_strobes(regs.modulation_threshold, data, strobe, MODULATION_MASK);
      ADDR_RESIDUAL_THRESHOLD:
        regs.residual_threshold = merge_strobes(regs.residual_threshold, data, strobe, RESIDUAL_MASK);
      ADDR_ROW_THRESHOLD:
        regs.row_threshold = merge_strobes(regs.row_threshold, data, strobe, ROW_MASK);
      ADDR_DISPARITY_OFFSET:
        regs.disparity_offset = merge_strobes(regs.disparity_offset, data, strobe, OFFSET_MASK);
      default: ;
    endcase
    return address == ADDR_STATUS && strobe[0] && data[0];
  endfunction

  function automatic bit core_register(input logic [11:0] address);
    /* verilator no_inline_task */
    return address == ADDR_STATUS || address == ADDR_ROW_COUNT || address == ADDR_FRAMING_ERROR_COUNT
        || address == ADDR_AMBIGUOUS_COUNT || address == ADDR_INCONSISTENT_COUNT;
  endfunction

  // read value of every register but STATUS and the counters
  function automatic logic [31:0] ctrl_read(input ctrl_regs_t regs, input logic [11:0] address, input int width);
    /* verilator no_inline_task */
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_CONFIG: return 32'(width) & 32'h7F;
      ADDR_MODULATION_THRESHOLD: return regs.modulation_threshold;
      ADDR_RESIDUAL_THRESHOLD: return regs.residual_threshold;
      ADDR_ROW_THRESHOLD: return regs.row_threshold;
      ADDR_DISPARITY_OFFSET: return regs.disparity_offset;
      default: return 0;
    endcase
  endfunction

  function automatic int signed_offset(input logic [31:0] disparity_offset);
    /* verilator no_inline_task */
    return int'($signed(disparity_offset[7:0]));
  endfunction

  function automatic row_settings_t settings_from(input ctrl_regs_t regs, input bit check_above, input int width);
    /* verilator no_inline_task */
    row_settings_t settings;
    settings.check_above = check_above;
    settings.modulation_threshold = regs.modulation_threshold;
    settings.residual_threshold = regs.residual_threshold;
    settings.row_threshold = regs.row_threshold;
    settings.disparity_offset = signed_offset(regs.disparity_offset);
    settings.window_columns = width;
    return settings;
  endfunction

  // sticky status, where a new error at the clearing edge wins
  function automatic bit status_next(input bit status, input bit clear, input bit error);
    /* verilator no_inline_task */
    return error ? 1'b1 : (clear ? 1'b0 : status);
  endfunction

endpackage
