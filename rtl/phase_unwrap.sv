module phase_unwrap (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [15:0] in_phase0,
  input  logic [15:0] in_phase1,
  input  logic [15:0] in_phase2,
  input  logic [11:0] in_modulation0,
  input  logic [11:0] in_modulation1,
  input  logic [11:0] in_modulation2,
  input  logic        check_above,
  input  logic [11:0] modulation_threshold,
  input  logic [14:0] residual_threshold,
  input  logic [19:0] row_threshold,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [19:0] out_phase,
  output logic        out_low_modulation,
  output logic        out_inconsistent
);

  // input slice
  logic [15:0] slice_phase0;
  logic [15:0] slice_phase1;
  logic [15:0] slice_phase2;
  logic [11:0] slice_modulation0;
  logic [11:0] slice_modulation1;
  logic [11:0] slice_modulation2;
  logic        slice_valid;
  logic        slice_first;
  logic        slice_last;
  logic [1:0]  slice_slot;

  // column of the arriving pixel within its buffer word
  logic [1:0]  input_slot;
  logic [1:0]  next_slot;
  logic [8:0]  read_word;
  logic        read_request;

  assign input_slot = in_first ? 2'd0 : next_slot;
  assign read_request = in_valid & check_above & (input_slot == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot <= 2'd0;
      read_word <= 9'd0;
    end else if (in_valid) begin
      next_slot <= input_slot == 2'd2 ? 2'd0 : input_slot + 2'd1;
      if (in_first) begin
        read_word <= 9'd1;
      end else if (input_slot == 2'd0) begin
        read_word <= read_word + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    slice_phase0 <= in_phase0;
    slice_phase1 <= in_phase1;
    slice_phase2 <= in_phase2;
    slice_modulation0 <= in_modulation0;
    slice_modulation1 <= in_modulation1;
    slice_modulation2 <= in_modulation2;
    slice_first <= in_first;
    slice_last <= in_last;
    slice_slot <= input_slot;
  end

  // heterodyne differences and rounding residuals
  logic [15:0] d01;
  logic [15:0] d12;
  logic [15:0] beat;
  logic [15:0] residual1;
  logic [15:0] residual0;
  logic        modulated;

  assign d01 = slice_phase0 - slice_phase1;
  assign d12 = slice_phase1 - slice_phase2;
  assign beat = d01 - d12;
  assign residual1 = {beat[12:0], 3'd0} - d01;
  assign residual0 = {d01[12:0], 3'd0} - slice_phase0;
  assign modulated = slice_modulation0 >= modulation_threshold
                   & slice_modulation1 >= modulation_threshold
                   & slice_modulation2 >= modulation_threshold;

  logic [15:0] step_beat;
  logic [15:0] step_residual1;
  logic [15:0] step_residual0;
  logic        step_modulated;
  logic        step_valid;
  logic        step_first;
  logic        step_last;
  logic [1:0]  step_slot;

  always_ff @(posedge clk) begin
    step_beat <= beat;
    step_residual1 <= residual1;
    step_residual0 <= residual0;
    step_modulated <= modulated;
    step_first <= slice_first;
    step_last <= slice_last;
    step_slot <= slice_slot;
  end

  // fringe order and residual check
  logic [18:0]        unwrapped1;
  logic [19:0]        unwrapped0;
  logic signed [16:0] wide_residual1;
  logic signed [16:0] wide_residual0;
  logic signed [16:0] residual_limit;
  logic               residual_ok;

  assign unwrapped1 = {step_beat, 3'd0} - {{3{step_residual1[15]}}, step_residual1};
  assign unwrapped0 = 20'(({unwrapped1, 3'd0} - {{6{step_residual0[15]}}, step_residual0}) >> 2);
  assign wide_residual1 = {step_residual1[15], step_residual1};
  assign wide_residual0 = {step_residual0[15], step_residual0};
  assign residual_limit = {2'b00, residual_threshold};
  assign residual_ok = wide_residual1 <= residual_limit
                     & wide_residual1 >= -residual_limit
                     & wide_residual0 <= residual_limit
                     & wide_residual0 >= -residual_limit;

  logic [19:0] absolute_phase;
  logic        absolute_residual_ok;
  logic        absolute_modulated;
  logic        absolute_valid;
  logic        absolute_first;
  logic        absolute_last;
  logic [1:0]  absolute_slot;

  always_ff @(posedge clk) begin
    absolute_phase <= unwrapped0;
    absolute_residual_ok <= residual_ok;
    absolute_modulated <= step_modulated;
    absolute_first <= step_first;
    absolute_last <= step_last;
    absolute_slot <= step_slot;
  end

  // previous-row buffer
  logic [63:0] buffer_read_data;
  logic [62:0] above_word;
  logic        unused_read_bit;
  logic        buffer_enable;
  logic        buffer_write;
  logic [8:0]  buffer_address;
  logic [62:0] buffer_write_data;
  logic [8:0]  write_word;
  logic        write_request;
  logic [20:0] entry;

  sram_512x64 previous_row (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (buffer_write),
    .address    (buffer_address),
    .write_data ({1'b0, buffer_write_data}),
    .read_data  (buffer_read_data)
  );

  // the macro output holds word k until word k + 1 is read three columns later,
  // so a capture on every edge keeps word k while its columns are checked
  always_ff @(posedge clk) begin
    above_word <= buffer_read_data[62:0];
  end

  assign unused_read_bit = buffer_read_data[63];

  assign write_request = absolute_valid & (absolute_slot == 2'd2 | absolute_last);
  assign entry = {absolute_modulated & absolute_residual_ok, absolute_phase};

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_enable <= 1'b0;
      buffer_write <= 1'b0;
      write_word <= 9'd0;
    end else begin
      buffer_enable <= read_request | write_request;
      buffer_write <= write_request;
      if (absolute_valid & absolute_first) begin
        write_word <= 9'd0;
      end else if (write_request) begin
        write_word <= write_word + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    buffer_address <= write_request ? write_word : (in_first ? 9'd0 : read_word);
    if (absolute_valid) begin
      case (absolute_slot)
        2'd0:    buffer_write_data[20:0] <= entry;
        2'd1:    buffer_write_data[41:21] <= entry;
        default: buffer_write_data[62:42] <= entry;
      endcase
    end
  end

  // row-above check
  logic [20:0] above;
  logic [20:0] difference;
  logic        close_above;

  always_comb begin
    case (absolute_slot)
      2'd0:    above = above_word[20:0];
      2'd1:    above = above_word[41:21];
      default: above = above_word[62:42];
    endcase
  end

  assign difference = {1'b0, absolute_phase} - {1'b0, above[19:0]};
  assign close_above = $signed(difference) <= $signed({1'b0, row_threshold})
                & $signed(difference) >= -$signed({1'b0, row_threshold});

  logic [19:0] checked_phase;
  logic        checked_close;
  logic        checked_valid_above;
  logic        checked_residual_ok;
  logic        checked_modulated;
  logic        checked_valid;
  logic        checked_first;
  logic        checked_last;

  always_ff @(posedge clk) begin
    checked_phase <= absolute_phase;
    checked_close <= close_above;
    checked_valid_above <= above[20];
    checked_residual_ok <= absolute_residual_ok;
    checked_modulated <= absolute_modulated;
    checked_first <= absolute_first;
    checked_last <= absolute_last;
  end

  // flags and output register
  logic above_ok;

  assign above_ok = !check_above | !checked_valid_above | checked_close;

  always_ff @(posedge clk) begin
    out_phase <= checked_phase;
    out_low_modulation <= !checked_modulated;
    out_inconsistent <= !(checked_residual_ok & above_ok);
    out_first <= checked_first;
    out_last <= checked_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_valid <= 1'b0;
      step_valid <= 1'b0;
      absolute_valid <= 1'b0;
      checked_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      slice_valid <= in_valid;
      step_valid <= slice_valid;
      absolute_valid <= step_valid;
      checked_valid <= absolute_valid;
      out_valid <= checked_valid;
    end
  end

  // reads start with column 3k entering the slice and writes with column 3k + 2
  // leaving the unwrap, so they never share a cycle, not even across rows that
  // follow without a gap
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_request & write_request));
    end
  end

endmodule
