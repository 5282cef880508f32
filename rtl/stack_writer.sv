module stack_writer (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_next,
  input  logic [63:0]           stack_data,
  input  logic                  stack_valid,
  input  logic                  stack_first,
  input  logic                  stack_frame,
  output logic                  stack_ready,
  input  logic [1:0]            half_free,
  output logic [1:0][5:0]       store_write_enable,
  output logic [2:0][8:0]       store_write_address,
  output logic [2:0][63:0]      store_write_data,
  output logic                  ref_write_enable,
  output logic                  ref_write_half,
  output logic [7:0]            ref_write_address,
  output logic [63:0]           ref_write_data,
  output logic                  stack_complete,
  output logic                  complete_half,
  output logic                  complete_frame,
  output logic                  complete_break,
  output logic                  framing_error,
  output logic                  active
);

  localparam logic [3:0] LAST_ROW = 4'd11;
  localparam logic [7:0] LAST_WORD = 8'd170;

  logic        in_valid;
  logic        in_first;
  logic        in_frame;
  logic [63:0] in_data;

  logic        in_stack;
  logic        discarding;
  logic        break_pending;
  logic        fill_half;
  logic        frame_flag;
  logic        pattern_section;
  logic [7:0]  ref_index;
  logic [3:0]  pattern_row;
  logic [7:0]  pattern_word;

  logic        beat_taken;
  logic        last_beat;
  logic        at_second_last;
  logic        at_last;
  logic        in_stack_after;
  logic        fill_half_after;
  logic        next_is_last;
  logic        ready_idle;
  logic        ready_continued;
  logic        early_first;
  logic        orphan_beat;
  logic        ready_next;

  logic        write_valid;
  logic        write_pattern;
  logic        write_half;
  logic [7:0]  write_ref_address;
  logic [3:0]  write_row;
  logic [7:0]  write_word;
  logic [63:0] write_data;
  logic        complete_pending;
  logic        complete_pending_half;
  logic        complete_pending_frame;
  logic        complete_pending_break;

  logic        ref_slice_valid;
  logic        ref_slice_half;
  logic [7:0]  ref_slice_address;
  logic [63:0] ref_slice_data;

  // link registers
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= stack_valid & stack_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_first <= stack_first;
    in_frame <= stack_frame;
    in_data <= stack_data;
  end

  // beat position and framing
  assign beat_taken = in_valid & (in_first | in_stack);
  assign last_beat = in_stack & ~in_first & at_last;
  assign early_first = in_valid & in_first & in_stack;
  assign orphan_beat = in_valid & ~in_first & ~in_stack & ~discarding;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_stack <= 1'b0;
      discarding <= 1'b0;
      break_pending <= 1'b1;
      fill_half <= 1'b0;
    end else if (in_valid) begin
      if (in_first) begin
        in_stack <= 1'b1;
        discarding <= 1'b0;
        if (in_stack) begin
          break_pending <= 1'b1;
        end
      end else if (in_stack) begin
        if (last_beat) begin
          in_stack <= 1'b0;
          fill_half <= ~fill_half;
          break_pending <= 1'b0;
        end
      end else begin
        discarding <= 1'b1;
        break_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & in_first) begin
      frame_flag <= in_frame;
      pattern_section <= 1'b0;
      ref_index <= 8'd1;
      pattern_row <= 4'd0;
      pattern_word <= 8'd0;
    end else if (in_valid & in_stack) begin
      if (!pattern_section) begin
        ref_index <= ref_index + 8'd1;
        if (ref_index == 8'd255) begin
          pattern_section <= 1'b1;
        end
      end else if (pattern_word == LAST_WORD) begin
        pattern_word <= 8'd0;
        pattern_row <= pattern_row + 4'd1;
      end else begin
        pattern_word <= pattern_word + 8'd1;
      end
    end
  end

  // flow control
  // ready is registered and decided for the beat after the one that may be
  // taken at this edge, and only a beat that starts a stack asks for a free half
  assign at_second_last = pattern_section & (pattern_row == LAST_ROW) & (pattern_word == LAST_WORD - 8'd1);
  assign at_last = pattern_section & (pattern_row == LAST_ROW) & (pattern_word == LAST_WORD);

  always_comb begin
    in_stack_after = in_stack;
    fill_half_after = fill_half;
    next_is_last = in_stack & at_last;
    if (in_valid & in_first) begin
      in_stack_after = 1'b1;
      next_is_last = 1'b0;
    end else if (in_valid & in_stack) begin
      next_is_last = at_second_last;
      if (at_last) begin
        in_stack_after = 1'b0;
        fill_half_after = ~fill_half;
        next_is_last = 1'b0;
      end
    end
  end

  assign ready_idle = in_stack_after | half_free[fill_half_after];
  assign ready_continued = next_is_last ? half_free[~fill_half_after] : ready_idle;

  always_comb begin
    if (stack_valid & stack_ready) begin
      ready_next = stack_first | ready_continued;
    end else begin
      ready_next = ready_idle;
    end
  end

  // the port reset moves ready at the same edges as the registered reset
  always_ff @(posedge clk) begin
    stack_ready <= ~rst_next & ready_next;
  end

  // writer stage
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      complete_pending <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      write_valid <= beat_taken;
      complete_pending <= in_valid & last_beat;
      framing_error <= early_first | orphan_beat;
    end
  end

  always_ff @(posedge clk) begin
    write_pattern <= ~in_first & pattern_section;
    write_half <= fill_half;
    write_ref_address <= in_first ? 8'd0 : ref_index;
    write_row <= pattern_row;
    write_word <= pattern_word;
    write_data <= in_data;
    complete_pending_half <= fill_half;
    complete_pending_frame <= frame_flag;
    complete_pending_break <= break_pending;
  end

  // write-bus slice, one per band
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int macro = 0; macro < 6; macro++) begin
        if (rst) begin
          store_write_enable[half][macro] <= 1'b0;
        end else begin
          store_write_enable[half][macro] <= write_valid & write_pattern & (write_half == half[0]) & (write_row[3:1] == macro[2:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int band = 0; band < 3; band++) begin
      if (write_valid & write_pattern & (write_row[3:2] == band[1:0])) begin
        store_write_address[band] <= {write_row[0], write_word};
        store_write_data[band] <= write_data;
      end
    end
  end

  // reference write bus, registered at both ends
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_slice_valid <= 1'b0;
      ref_write_enable <= 1'b0;
    end else begin
      ref_slice_valid <= write_valid & ~write_pattern;
      ref_write_enable <= ref_slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid & ~write_pattern) begin
      ref_slice_half <= write_half;
      ref_slice_address <= write_ref_address;
      ref_slice_data <= write_data;
    end
    if (ref_slice_valid) begin
      ref_write_half <= ref_slice_half;
      ref_write_address <= ref_slice_address;
      ref_write_data <= ref_slice_data;
    end
  end

  // stack complete, aligned with the write-bus slice
  always_ff @(posedge clk) begin
    if (rst) begin
      stack_complete <= 1'b0;
    end else begin
      stack_complete <= complete_pending;
    end
  end

  always_ff @(posedge clk) begin
    complete_half <= complete_pending_half;
    complete_frame <= complete_pending_frame;
    complete_break <= complete_pending_break;
  end

  // clock-gate enable
  assign active = in_valid | write_valid | complete_pending | framing_error | (|store_write_enable) | ref_slice_valid | ref_write_enable | stack_complete | ~stack_ready;

endmodule
