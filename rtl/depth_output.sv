module depth_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [15:0] in_disparity,
  input  logic [3:0]  in_flags,
  input  logic        row_frame,
  output logic        depth_valid,
  output logic        depth_first,
  output logic        depth_last,
  output logic        depth_frame,
  output logic [15:0] depth_disparity,
  output logic [3:0]  depth_flags,
  output logic        row_done,
  output logic        ambiguous_event,
  output logic        inconsistent_event
);

  // flags and row markers
  logic        marked_valid;
  logic        marked_first;
  logic        marked_last;
  logic        marked_frame;
  logic [15:0] marked_disparity;
  logic [3:0]  marked_flags;

  always_ff @(posedge clk) begin
    marked_first <= in_first;
    marked_last <= in_last;
    marked_frame <= in_first & row_frame;
    marked_disparity <= in_disparity;
    marked_flags <= in_flags;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marked_valid <= 1'b0;
    end else begin
      marked_valid <= in_valid;
    end
  end

  // output registers, held at zero between pixels and in reset

  // row_done and the event pulses repeat depth_last and two flags from
  // registers of their own, so the port registers can sit at the east edge
  always_ff @(posedge clk) begin
    if (rst | !marked_valid) begin
      depth_valid <= 1'b0;
      depth_first <= 1'b0;
      depth_last <= 1'b0;
      depth_frame <= 1'b0;
      depth_disparity <= 16'd0;
      depth_flags <= 4'd0;
      row_done <= 1'b0;
      ambiguous_event <= 1'b0;
      inconsistent_event <= 1'b0;
    end else begin
      depth_valid <= 1'b1;
      depth_first <= marked_first;
      depth_last <= marked_last;
      depth_frame <= marked_frame;
      depth_disparity <= marked_disparity;
      depth_flags <= marked_flags;
      row_done <= marked_last;
      ambiguous_event <= marked_flags[3];
      inconsistent_event <= marked_flags[1];
    end
  end

endmodule
