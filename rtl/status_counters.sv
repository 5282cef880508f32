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
  // each 32-bit count is two halves with a registered carry, which keeps the
  // increment to 16 bits and still shows every count in the cycle after its event
  logic [2:0]       count_event;
  logic [2:0][15:0] count_low;
  logic [2:0][15:0] count_high;
  logic [2:0]       count_low_full;

  assign count_event = {inconsistent_event, ambiguous_event, row_done};

  always_ff @(posedge clk) begin
    for (int counter = 0; counter < 3; counter++) begin
      if (rst) begin
        count_low[counter] <= 16'd0;
        count_high[counter] <= 16'd0;
        count_low_full[counter] <= 1'b0;
      end else if (count_event[counter]) begin
        count_low[counter] <= count_low[counter] + 16'd1;
        count_low_full[counter] <= count_low[counter] == 16'hFFFE;
        if (count_low_full[counter]) begin
          count_high[counter] <= count_high[counter] + 16'd1;
        end
      end
    end
  end

  assign row_count = {count_high[0], count_low[0]};
  assign ambiguous_count = {count_high[1], count_low[1]};
  assign inconsistent_count = {count_high[2], count_low[2]};

  always_ff @(posedge clk) begin
    if (rst) begin
      framing_error_count <= 16'd0;
    end else if (framing_error_event) begin
      framing_error_count <= framing_error_count + 16'd1;
    end
  end

endmodule
