module status_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        ctrl_clk_phase,
  input  logic        status_clear,
  input  logic        framing_error_event,
  input  logic        row_done,
  input  logic        ambiguous_event,
  input  logic        inconsistent_event,
  output logic        framing_error,
  output logic [31:0] row_count,
  output logic [15:0] framing_error_count,
  output logic [31:0] ambiguous_count,
  output logic [31:0] inconsistent_count
);

  // sticky status
  // the clear strobe spans two core cycles and is taken only in the one where
  // ctrl_clk_phase is low, the first after the accepting control edge
  always_ff @(posedge clk) begin
    if (rst) begin
      framing_error <= 1'b0;
    end else if (framing_error_event) begin
      framing_error <= 1'b1;
    end else if (status_clear & ~ctrl_clk_phase) begin
      framing_error <= 1'b0;
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      row_count <= 32'd0;
      framing_error_count <= 16'd0;
      ambiguous_count <= 32'd0;
      inconsistent_count <= 32'd0;
    end else begin
      if (row_done) begin
        row_count <= row_count + 32'd1;
      end
      if (framing_error_event) begin
        framing_error_count <= framing_error_count + 16'd1;
      end
      if (ambiguous_event) begin
        ambiguous_count <= ambiguous_count + 32'd1;
      end
      if (inconsistent_event) begin
        inconsistent_count <= inconsistent_count + 32'd1;
      end
    end
  end

endmodule
