module decode_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        stack_complete,
  input  logic        complete_half,
  input  logic        complete_frame,
  input  logic        complete_break,
  input  logic        row_done,
  input  logic [11:0] modulation_threshold,
  input  logic [14:0] residual_threshold,
  input  logic [19:0] row_threshold,
  input  logic [7:0]  disparity_offset,
  output logic [1:0]  half_free,
  output logic        row_start,
  output logic        row_active,
  output logic        row_half,
  output logic        row_frame,
  output logic        check_above,
  output logic [11:0] row_modulation_threshold,
  output logic [14:0] row_residual_threshold,
  output logic [19:0] row_row_threshold,
  output logic [7:0]  row_disparity_offset,
  output logic [1:0]  read_enable,
  output logic [1:0]  read_row,
  output logic [7:0]  read_group,
  output logic        select_valid,
  output logic        select_first,
  output logic        select_last,
  output logic        select_held,
  output logic [2:0]  select_index
);

  localparam logic [7:0] LAST_GROUP = 8'd170;
  localparam logic [9:0] LAST_PIXEL = 10'd1023;

  logic [1:0] full;
  logic [1:0] frame_tag;
  logic [1:0] break_tag;
  logic       next_half;
  logic       start;

  logic       reading;
  logic [2:0] read_phase;
  logic [2:0] next_phase;
  logic [9:0] select_pixel;
  logic       settings_enable;
  logic       settings_clk;

  // half ownership
  assign start = ~row_active & full[next_half];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_free[half] = ~full[half] & ~(row_active & (row_half == half[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 2'b00;
      next_half <= 1'b0;
      row_active <= 1'b0;
      row_start <= 1'b0;
    end else begin
      row_start <= start;
      if (stack_complete) begin
        full[complete_half] <= 1'b1;
      end
      if (start) begin
        full[next_half] <= 1'b0;
        next_half <= ~next_half;
        row_active <= 1'b1;
      end else if (row_done) begin
        row_active <= 1'b0;
      end
    end
  end

  // settings gate, over the registers that load only at these events
  assign settings_enable = start | reading | select_valid | stack_complete;

  clock_gate settings_clock_gate (
    .clk         (clk),
    .enable      (settings_enable),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (stack_complete) begin
      frame_tag[complete_half] <= complete_frame;
      break_tag[complete_half] <= complete_break;
    end
  end

  // row settings, copied at decode start
  always_ff @(posedge settings_clk) begin
    if (start) begin
      row_half <= next_half;
      row_frame <= frame_tag[next_half];
      check_above <= ~frame_tag[next_half] & ~break_tag[next_half];
      row_modulation_threshold <= modulation_threshold;
      row_residual_threshold <= residual_threshold;
      row_row_threshold <= row_threshold;
      row_disparity_offset <= disparity_offset;
    end
  end

  // reads, four per macro every six pixels, row r of the band in phase r
  // The first group starts at row 2, because rows 0 and 1 of it are held words.
  assign next_phase = (read_phase == 3'd5) ? 3'd0 : read_phase + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_enable <= 2'b00;
    end else if (start) begin
      reading <= 1'b1;
      read_enable <= next_half ? 2'b10 : 2'b01;
    end else if (reading) begin
      if ((read_phase == 3'd3) && (read_group == LAST_GROUP)) begin
        reading <= 1'b0;
        read_enable <= 2'b00;
      end else if (next_phase < 3'd4) begin
        read_enable <= row_half ? 2'b10 : 2'b01;
      end else begin
        read_enable <= 2'b00;
      end
    end
  end

  always_ff @(posedge settings_clk) begin
    if (start) begin
      read_phase <= 3'd2;
      read_row <= 2'd2;
      read_group <= 8'd0;
    end else if (reading) begin
      read_phase <= next_phase;
      read_row <= next_phase[1:0];
      if (read_phase == 3'd5) begin
        read_group <= read_group + 8'd1;
      end
    end
  end

  // pixel select, from the decode start, four cycles ahead of the bands
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      if (start) begin
        select_valid <= 1'b1;
      end else if (select_last) begin
        select_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge settings_clk) begin
    if (start) begin
      select_pixel <= 10'd0;
      select_index <= 3'd0;
      select_first <= 1'b1;
      select_last <= 1'b0;
      select_held <= 1'b1;
    end else if (select_valid) begin
      select_pixel <= select_pixel + 10'd1;
      select_index <= (select_index == 3'd5) ? 3'd0 : select_index + 3'd1;
      select_first <= 1'b0;
      select_last <= select_pixel == LAST_PIXEL - 10'd1;
      if (select_index == 3'd5) begin
        select_held <= 1'b0;
      end
    end
  end

  // a stack never lands on a half that is full or being decoded
  always_ff @(posedge clk) begin
    if (!rst && stack_complete) begin
      assert (!full[complete_half] && !(row_active && row_half == complete_half));
    end
  end

endmodule
