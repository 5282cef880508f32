module correspondence #(
  parameter int WINDOW_COLUMNS = 20
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              ref_write_enable,
  input  logic              ref_write_half,
  input  logic [7:0]        ref_write_address,
  input  logic [63:0]       ref_write_data,
  input  logic              row_start,
  input  logic              row_half,
  input  logic signed [7:0] disparity_offset,
  input  logic              in_valid,
  input  logic              in_first,
  input  logic              in_last,
  input  logic [19:0]       in_phase,
  input  logic              in_low_modulation,
  input  logic              in_inconsistent,
  output logic              out_valid,
  output logic              out_first,
  output logic              out_last,
  output logic [15:0]       out_disparity,
  output logic [3:0]        out_flags,
  output logic              busy
);

  localparam int W = WINDOW_COLUMNS;
  localparam int INDEX_BITS = $clog2(W);
  localparam int GROUPS = (W + 7) / 8;

  // the select runs three cycles after the compare, so the window keeps three
  // columns behind position 0 for it
  localparam int LAG = 3;

  // words the preload shifts in, four columns at a time, to fill positions 0 to W
  localparam int LOADS = (W + 4) / 4;

  typedef enum logic [1:0] {
    IDLE,
    PRELOAD,
    READY,
    RUN
  } state_t;

  state_t state;

  // reference buffer
  logic [63:0] reference_data [2];
  logic        read_request;
  logic        read_half;
  logic [7:0]  read_address;

  for (genvar h = 0; h < 2; h++) begin : reference
    logic write_here;

    assign write_here = ref_write_enable & (ref_write_half == 1'(h));

    sram_256x64 buffer (
      .clk        (clk),
      .enable     (write_here | (read_request & (read_half == 1'(h)))),
      .write      (write_here),
      .address    (write_here ? ref_write_address : read_address),
      .write_data (ref_write_data),
      .read_data  (reference_data[h])
    );
  end

  // preload sequence and column stream

  // The preload reads one word a cycle from the word of D0 on and shifts the
  // window four columns a cycle, taking them from the last two words through a
  // funnel aligned to D0 + W. The window is complete span + 4 cycles after
  // row_start, and the stream is left with the next two words for the slide.
  logic [1:0]         offset_low;
  logic [1:0]         funnel_offset;
  logic [4:0]         span;
  logic [2:0]         funnel_start;
  logic [4:0]         preload_count;
  logic               preload_done;
  logic               advance;
  logic               load;
  logic               slide;
  logic               issue;
  logic signed [9:0]  next_read;
  logic signed [9:0]  issue_word;
  logic [2:0]         stream_pointer;
  logic [1:0]         tail;
  logic signed [11:0] top_column;
  logic [15:0]        current_word [1:3];
  logic [15:0]        next_word [4];
  logic [15:0]        stream [8];
  logic [63:0]        fetched;

  // span is the number of words that hold columns D0 to D0 + W, and the funnel
  // start is the stream column that lands on position W - 3 in the last load
  assign offset_low = disparity_offset[1:0];
  assign span = 5'((32'(offset_low) + W) / 4 + 1);
  assign funnel_offset = offset_low + 2'(W);
  assign funnel_start = {1'b0, funnel_offset} + 3'd1;

  assign preload_done = state == PRELOAD && preload_count == span + 5'd2;
  assign load = state == PRELOAD && preload_count >= span - 5'(LOADS) + 5'd3;
  assign slide = in_valid & (state == RUN | state == READY & in_first) | tail != 2'd0;
  assign advance = state == PRELOAD && preload_count >= 5'd2 || slide && stream_pointer == 3'd4;
  assign issue = state == PRELOAD && preload_count <= span + 5'd1 || slide && stream_pointer == 3'd4;
  assign issue_word = state == PRELOAD && preload_count == 5'd0 ? 10'(disparity_offset >>> 2) : next_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      preload_count <= 5'd0;
      tail <= 2'd0;
      read_request <= 1'b0;
    end else begin
      read_request <= issue & (issue_word[9:8] == 2'b00);
      if (row_start) begin
        state <= PRELOAD;
        preload_count <= 5'd0;
        tail <= 2'd0;
      end else begin
        if (state == PRELOAD) begin
          preload_count <= preload_count + 5'd1;
        end
        if (preload_done) begin
          state <= READY;
        end
        if (state == READY && in_valid && in_first) begin
          state <= RUN;
        end
        if (state == RUN && in_valid && in_last) begin
          tail <= 2'd2;
          state <= IDLE;
        end
        if (tail != 2'd0) begin
          tail <= tail - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= issue_word[7:0];
      read_half <= row_half;
      next_read <= issue_word + 10'sd1;
    end
  end

  assign fetched = read_half ? reference_data[1] : reference_data[0];

  // the pointers never reach 0; entry 0 repeats entry 1 so that every index is in range
  assign stream[0] = current_word[1];
  assign stream[1] = current_word[1];
  assign stream[2] = current_word[2];
  assign stream[3] = current_word[3];
  assign stream[4] = next_word[0];
  assign stream[5] = next_word[1];
  assign stream[6] = next_word[2];
  assign stream[7] = next_word[3];

  always_ff @(posedge clk) begin
    if (advance) begin
      current_word[1] <= next_word[1];
      current_word[2] <= next_word[2];
      current_word[3] <= next_word[3];
      for (int k = 0; k < 4; k++) begin
        next_word[k] <= fetched[16*k +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == PRELOAD && preload_count == 5'd0) begin
      top_column <= 12'(disparity_offset) + 12'(W - 4 * LOADS);
    end else if (load) begin
      top_column <= top_column + 12'sd4;
    end else if (slide) begin
      top_column <= top_column + 12'sd1;
    end
    if (preload_done) begin
      stream_pointer <= funnel_start;
    end else if (slide) begin
      stream_pointer <= stream_pointer == 3'd4 ? 3'd1 : stream_pointer + 3'd1;
    end
  end

  // reference window, positions -LAG to W at indexes 0 to W + LAG
  logic [15:0] window_value [W+LAG+1];
  logic        window_inside [LAG:W+LAG];
  logic [15:0] funnel [4];
  logic        funnel_inside [4];

  for (genvar k = 0; k < 4; k++) begin : funnel_column
    logic signed [11:0] column;

    always_comb begin
      case (funnel_offset)
        2'd0: funnel[k] = stream[k+1];
        2'd1: funnel[k] = stream[k+2];
        2'd2: funnel[k] = stream[k+3];
        default: funnel[k] = stream[k+4];
      endcase
    end
    assign column = top_column + 12'(k + 1);
    assign funnel_inside[k] = column >= 12'sd0 && column <= 12'sd1023;
  end

  for (genvar i = 0; i <= W + LAG; i++) begin : position
    if (i <= W + LAG - 4) begin : shifted
      always_ff @(posedge clk) begin
        if (load) begin
          window_value[i] <= window_value[i+4];
        end else if (slide) begin
          window_value[i] <= window_value[i+1];
        end
      end
    end else if (i < W + LAG) begin : loaded
      always_ff @(posedge clk) begin
        if (load) begin
          window_value[i] <= funnel[i-W-LAG+3];
        end else if (slide) begin
          window_value[i] <= window_value[i+1];
        end
      end
    end else begin : top
      always_ff @(posedge clk) begin
        if (load) begin
          window_value[i] <= funnel[3];
        end else if (slide) begin
          window_value[i] <= stream[stream_pointer];
        end
      end
    end

    if (i >= LAG && i <= W + LAG - 4) begin : shifted_inside
      always_ff @(posedge clk) begin
        if (load) begin
          window_inside[i] <= window_inside[i+4];
        end else if (slide) begin
          window_inside[i] <= window_inside[i+1];
        end
      end
    end else if (i >= LAG && i < W + LAG) begin : loaded_inside
      always_ff @(posedge clk) begin
        if (load) begin
          window_inside[i] <= funnel_inside[i-W-LAG+3];
        end else if (slide) begin
          window_inside[i] <= window_inside[i+1];
        end
      end
    end else if (i == W + LAG) begin : top_inside
      always_ff @(posedge clk) begin
        if (load) begin
          window_inside[i] <= funnel_inside[3];
        end else if (slide) begin
          window_inside[i] <= funnel_inside[0];
        end
      end
    end
  end

  // compare
  logic [15:0] phase;
  logic        unused_phase_bits;
  logic [W:0]  below;
  logic [W:0]  above;
  logic [W-1:0] crossing;

  assign phase = in_phase[19:4];
  assign unused_phase_bits = ^in_phase[3:0];

  always_comb begin
    for (int j = 0; j <= W; j++) begin
      below[j] = window_inside[j+LAG] & (window_value[j+LAG] <= phase);
      above[j] = window_inside[j+LAG] & (window_value[j+LAG] > phase);
    end
    for (int j = 0; j < W; j++) begin
      crossing[j] = below[j] & above[j+1];
    end
  end

  logic [W-1:0] compare_crossing;
  logic [15:0]  compare_phase;
  logic [1:0]   compare_flags;
  logic         compare_valid;
  logic         compare_first;
  logic         compare_last;

  always_ff @(posedge clk) begin
    compare_crossing <= crossing;
    compare_phase <= phase;
    compare_flags <= {in_inconsistent, in_low_modulation};
    compare_first <= in_first;
    compare_last <= in_last;
  end

  // crossing encode, first within groups of eight
  logic [8*GROUPS-1:0] padded;
  logic [GROUPS-1:0]   group_any;
  logic [2:0]          group_low [GROUPS];
  logic [2:0]          group_high [GROUPS];

  assign padded = (8*GROUPS)'(compare_crossing);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = padded[8*g +: 8] != 8'd0;
      group_low[g] = 3'd0;
      group_high[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (padded[8*g+b]) begin
          group_low[g] = 3'(b);
        end
      end
      for (int b = 0; b < 8; b++) begin
        if (padded[8*g+b]) begin
          group_high[g] = 3'(b);
        end
      end
    end
  end

  logic [GROUPS-1:0] encode_any;
  logic [2:0]        encode_low [GROUPS];
  logic [2:0]        encode_high [GROUPS];
  logic [15:0]       encode_phase;
  logic [1:0]        encode_flags;
  logic              encode_valid;
  logic              encode_first;
  logic              encode_last;

  always_ff @(posedge clk) begin
    encode_any <= group_any;
    encode_low <= group_low;
    encode_high <= group_high;
    encode_phase <= compare_phase;
    encode_flags <= compare_flags;
    encode_first <= compare_first;
    encode_last <= compare_last;
  end

  // crossing encode across groups
  logic [INDEX_BITS-1:0] lowest;
  logic [INDEX_BITS-1:0] highest;

  always_comb begin
    lowest = '0;
    highest = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (encode_any[g]) begin
        lowest = INDEX_BITS'(8 * g + 32'(encode_low[g]));
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (encode_any[g]) begin
        highest = INDEX_BITS'(8 * g + 32'(encode_high[g]));
      end
    end
  end

  logic [INDEX_BITS-1:0] index_low;
  logic                  index_found;
  logic                  index_ambiguous;
  logic [15:0]           index_phase;
  logic [1:0]            index_flags;
  logic                  index_valid;
  logic                  index_first;
  logic                  index_last;

  always_ff @(posedge clk) begin
    index_low <= lowest;
    index_found <= encode_any != '0;
    index_ambiguous <= lowest != highest;
    index_phase <= encode_phase;
    index_flags <= encode_flags;
    index_first <= encode_first;
    index_last <= encode_last;
  end

  // operand select, after the window has slid LAG columns past the compare,
  // so column c(j1) is now at index j1
  logic [15:0] select_low;
  logic [15:0] select_high;
  logic [15:0] operand_low;
  logic [15:0] operand_high;
  logic [15:0] operand_phase;
  logic [7:0]  operand_integer;
  logic        operand_found;
  logic        operand_ambiguous;
  logic [1:0]  operand_flags;
  logic        operand_valid;
  logic        operand_first;
  logic        operand_last;

  // the index is below W for every pixel, and any other value selects zero
  always_comb begin
    select_low = '0;
    select_high = '0;
    for (int j = 0; j < W; j++) begin
      select_low |= {16{index_low == INDEX_BITS'(j)}} & window_value[j];
      select_high |= {16{index_low == INDEX_BITS'(j)}} & window_value[j+1];
    end
  end

  always_ff @(posedge clk) begin
    operand_low <= select_low;
    operand_high <= select_high;
    operand_integer <= disparity_offset + 8'(index_low);
    operand_phase <= index_phase;
    operand_found <= index_found;
    operand_ambiguous <= index_ambiguous;
    operand_flags <= index_flags;
    operand_first <= index_first;
    operand_last <= index_last;
  end

  // interpolation by restoring division, eight quotient bits over three stages
  function automatic logic [16:0] divide_step(input logic [15:0] remainder, input logic [15:0] divisor);
    logic [17:0] trial;
    trial = {1'b0, remainder, 1'b0} - {2'b00, divisor};
    if ($signed(trial) < 0) begin
      return {1'b0, remainder[14:0], 1'b0};
    end
    return {1'b1, trial[15:0]};
  endfunction

  logic [15:0] numerator;
  logic [15:0] denominator;
  logic [15:0] first_remainder;
  logic [1:0]  first_quotient;

  assign numerator = operand_phase - operand_low;
  assign denominator = operand_high - operand_low;

  always_comb begin
    first_remainder = numerator;
    for (int k = 1; k >= 0; k--) begin
      {first_quotient[k], first_remainder} = divide_step(first_remainder, denominator);
    end
  end

  logic [15:0] divide1_remainder;
  logic [15:0] divide1_divisor;
  logic [1:0]  divide1_quotient;
  logic [7:0]  divide1_integer;
  logic        divide1_found;
  logic        divide1_ambiguous;
  logic [1:0]  divide1_flags;
  logic        divide1_valid;
  logic        divide1_first;
  logic        divide1_last;

  always_ff @(posedge clk) begin
    divide1_remainder <= first_remainder;
    divide1_divisor <= denominator;
    divide1_quotient <= first_quotient;
    divide1_integer <= operand_integer;
    divide1_found <= operand_found;
    divide1_ambiguous <= operand_ambiguous;
    divide1_flags <= operand_flags;
    divide1_first <= operand_first;
    divide1_last <= operand_last;
  end

  logic [15:0] second_remainder;
  logic [2:0]  second_quotient;

  always_comb begin
    second_remainder = divide1_remainder;
    for (int k = 2; k >= 0; k--) begin
      {second_quotient[k], second_remainder} = divide_step(second_remainder, divide1_divisor);
    end
  end

  logic [15:0] divide2_remainder;
  logic [15:0] divide2_divisor;
  logic [4:0]  divide2_quotient;
  logic [7:0]  divide2_integer;
  logic        divide2_found;
  logic        divide2_ambiguous;
  logic [1:0]  divide2_flags;
  logic        divide2_valid;
  logic        divide2_first;
  logic        divide2_last;

  always_ff @(posedge clk) begin
    divide2_remainder <= second_remainder;
    divide2_divisor <= divide1_divisor;
    divide2_quotient <= {divide1_quotient, second_quotient};
    divide2_integer <= divide1_integer;
    divide2_found <= divide1_found;
    divide2_ambiguous <= divide1_ambiguous;
    divide2_flags <= divide1_flags;
    divide2_first <= divide1_first;
    divide2_last <= divide1_last;
  end

  logic [15:0] third_remainder;
  logic [2:0]  third_quotient;

  always_comb begin
    third_remainder = divide2_remainder;
    for (int k = 2; k >= 0; k--) begin
      {third_quotient[k], third_remainder} = divide_step(third_remainder, divide2_divisor);
    end
  end

  always_ff @(posedge clk) begin
    out_disparity <= divide2_found ? {divide2_integer, divide2_quotient, third_quotient} : 16'd0;
    out_flags <= {divide2_found & divide2_ambiguous, !divide2_found, divide2_flags};
    out_first <= divide2_first;
    out_last <= divide2_last;
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      encode_valid <= 1'b0;
      index_valid <= 1'b0;
      operand_valid <= 1'b0;
      divide1_valid <= 1'b0;
      divide2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      compare_valid <= in_valid;
      encode_valid <= compare_valid;
      index_valid <= encode_valid;
      operand_valid <= index_valid;
      divide1_valid <= operand_valid;
      divide2_valid <= divide1_valid;
      out_valid <= divide2_valid;
    end
  end

  // the reference SRAMs sit behind this unit's clock gate, so a write keeps it open
  assign busy = state != IDLE
              | tail != 2'd0
              | compare_valid
              | encode_valid
              | index_valid
              | operand_valid
              | divide1_valid
              | divide2_valid
              | out_valid
              | ref_write_enable;

  // pixel 0 needs the whole window, which is ready by row_start + 17 only for
  // W up to 48, and the taps of the select need pixels without gaps
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid & in_first) || state == READY);
      assert (!(state == RUN) || in_valid);
      assert (!(ref_write_enable & read_request & (ref_write_half == read_half)));
    end
  end

endmodule
