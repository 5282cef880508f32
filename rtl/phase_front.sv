module phase_front (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [39:0] in_steps,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [15:0] out_phase,
  output logic [11:0] out_modulation,
  output logic        busy
);

  typedef struct packed {
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic        [15:0] z;
  } vector_t;

  localparam int STAGES = 7;

  function automatic logic [15:0] angle(input int i);
    case (i)
      0:       angle = 16'd8192;
      1:       angle = 16'd4836;
      2:       angle = 16'd2555;
      3:       angle = 16'd1297;
      4:       angle = 16'd651;
      5:       angle = 16'd326;
      6:       angle = 16'd163;
      7:       angle = 16'd81;
      8:       angle = 16'd41;
      9:       angle = 16'd20;
      10:      angle = 16'd10;
      11:      angle = 16'd5;
      12:      angle = 16'd3;
      13:      angle = 16'd1;
      14:      angle = 16'd1;
      default: angle = 16'd0;
    endcase
  endfunction

  function automatic vector_t rotate(input vector_t v, input int i);
    vector_t r;
    if (!v.y[15]) begin
      r.x = v.x + (v.y >>> i);
      r.y = v.y - (v.x >>> i);
      r.z = v.z + angle(i);
    end else begin
      r.x = v.x - (v.y >>> i);
      r.y = v.y + (v.x >>> i);
      r.z = v.z - angle(i);
    end
    return r;
  endfunction

  // the shifted operands of iterations 10 to 15 have few bits left, so the
  // last two stages take three iterations each
  function automatic int first_iteration(input int stage);
    case (stage)
      0:       first_iteration = 0;
      1:       first_iteration = 2;
      2:       first_iteration = 4;
      3:       first_iteration = 6;
      4:       first_iteration = 8;
      5:       first_iteration = 10;
      6:       first_iteration = 13;
      default: first_iteration = 16;
    endcase
  endfunction

  // step differences and quadrant pre-rotation
  logic [9:0]  step0;
  logic [9:0]  step1;
  logic [9:0]  step2;
  logic [9:0]  step3;
  logic        a_negative;
  logic [9:0]  a_magnitude;
  logic [10:0] b_rotated;
  logic        start_negative;
  logic [9:0]  start_magnitude;
  logic [10:0] start_rotated;
  vector_t     start;
  logic        start_valid;
  logic        start_first;
  logic        start_last;

  assign {step3, step2, step1, step0} = in_steps;
  assign a_negative = step0 < step2;
  assign a_magnitude = a_negative ? step2 - step0 : step0 - step2;
  assign b_rotated = a_negative ? {1'b0, step1} - {1'b0, step3} : {1'b0, step3} - {1'b0, step1};

  always_ff @(posedge clk) begin
    start_negative <= a_negative;
    start_magnitude <= a_magnitude;
    start_rotated <= b_rotated;
    start_first <= in_first;
    start_last <= in_last;
  end

  assign start.x = {4'd0, start_magnitude, 2'd0};
  assign start.y = {{3{start_rotated[10]}}, start_rotated, 2'd0};
  assign start.z = {start_negative, 15'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= in_valid;
    end
  end

  // cordic vectoring
  vector_t stage_vector [1:STAGES-1];
  logic    stage_valid [1:STAGES];
  logic    stage_first [1:STAGES];
  logic    stage_last [1:STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : cordic
    localparam int FIRST = first_iteration(s);
    localparam int NEXT = first_iteration(s + 1);

    vector_t previous_vector;
    vector_t rotated;
    logic    previous_valid;
    logic    previous_first;
    logic    previous_last;

    if (s == 0) begin : from_start
      assign previous_vector = start;
      assign previous_valid = start_valid;
      assign previous_first = start_first;
      assign previous_last = start_last;
    end else begin : from_stage
      assign previous_vector = stage_vector[s];
      assign previous_valid = stage_valid[s];
      assign previous_first = stage_first[s];
      assign previous_last = stage_last[s];
    end

    always_comb begin
      rotated = previous_vector;
      for (int i = FIRST; i < NEXT; i++) begin
        rotated = rotate(rotated, i);
      end
    end

    if (s < STAGES - 1) begin : middle
      always_ff @(posedge clk) begin
        stage_vector[s+1] <= rotated;
      end
    end else begin : output_stage
      logic signed [13:0] magnitude;

      assign magnitude = 14'(rotated.x >>> 2);

      always_ff @(posedge clk) begin
        out_phase <= rotated.z;
        out_modulation <= magnitude > 14'sd4095 ? 12'd4095 : magnitude[11:0];
      end
    end

    always_ff @(posedge clk) begin
      stage_first[s+1] <= previous_first;
      stage_last[s+1] <= previous_last;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[s+1] <= 1'b0;
      end else begin
        stage_valid[s+1] <= previous_valid;
      end
    end
  end

  assign out_valid = stage_valid[STAGES];
  assign out_first = stage_first[STAGES];
  assign out_last = stage_last[STAGES];

  always_comb begin
    busy = start_valid;
    for (int s = 1; s <= STAGES; s++) begin
      busy = busy | stage_valid[s];
    end
  end

endmodule
