module sld_decoder #(
  parameter int WINDOW_COLUMNS = 20
) (
  input  logic        core_clk,
  input  logic        ctrl_clk_phase,
  input  logic        core_rst_n,
  input  logic        ctrl_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [63:0] stack_data,
  input  logic        stack_valid,
  input  logic        stack_first,
  input  logic        stack_frame,
  output logic        stack_ready,
  output logic        depth_valid,
  output logic [15:0] depth_disparity,
  output logic [3:0]  depth_flags,
  output logic        depth_first,
  output logic        depth_last,
  output logic        depth_frame,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready
);

  // clocks and resets
  logic ctrl_clk;
  logic writer_clk;
  logic correspondence_clk;
  logic [2:0] front_clk;

  logic core_reset_next;
  logic core_reset;
  logic ctrl_reset_next;
  logic ctrl_reset;

  // stack writer
  logic             writer_enable;
  logic             writer_active;
  logic [1:0]       half_free;
  logic [1:0][5:0]  store_write_enable;
  logic [2:0][8:0]  store_write_address;
  logic [2:0][63:0] store_write_data;
  logic             ref_write_enable;
  logic             ref_write_half;
  logic [7:0]       ref_write_address;
  logic [63:0]      ref_write_data;
  logic             stack_complete;
  logic             complete_half;
  logic             complete_frame;
  logic             complete_break;
  logic             framing_error_event;

  // sequencer
  logic        row_start;
  logic        row_active;
  logic        row_half;
  logic        row_frame;
  logic        check_above;
  logic [11:0] row_modulation_threshold;
  logic [14:0] row_residual_threshold;
  logic [19:0] row_row_threshold;
  logic [7:0]  row_disparity_offset;
  logic [1:0]  read_enable;
  logic [1:0]  read_row;
  logic [7:0]  read_group;
  logic        select_valid;
  logic        select_first;
  logic        select_last;
  logic        select_held;
  logic [2:0]  select_index;

  // stack store and phase front
  logic [2:0]       band_valid;
  logic [2:0]       band_first;
  logic [2:0]       band_last;
  logic [2:0][39:0] band_steps;
  logic [2:0]       front_valid;
  logic [2:0]       front_first;
  logic [2:0]       front_last;
  logic [2:0][15:0] front_phase;
  logic [2:0][11:0] front_modulation;
  logic [2:0]       front_busy;

  // unwrapper and correspondence
  logic        unwrap_valid;
  logic        unwrap_first;
  logic        unwrap_last;
  logic [19:0] unwrap_phase;
  logic        unwrap_low_modulation;
  logic        unwrap_inconsistent;
  logic        match_valid;
  logic        match_first;
  logic        match_last;
  logic [15:0] match_disparity;
  logic [3:0]  match_flags;
  logic        correspondence_busy;

  // depth output and status
  logic        row_done;
  logic        ambiguous_event;
  logic        inconsistent_event;
  logic        status_clear;
  logic        status_framing_error;
  logic        modulated_inconsistent_event;
  logic        status_inconsistency;
  logic        status_inconsistency_clear;
  logic [31:0] row_count;
  logic [15:0] framing_error_count;
  logic [31:0] ambiguous_count;
  logic [31:0] inconsistent_count;
  logic [11:0] modulation_threshold;
  logic [14:0] residual_threshold;
  logic [19:0] row_threshold;
  logic [7:0]  disparity_offset;

  assign scan_out = 8'd0;

  // control clock, rising with the fabric clock
  clock_gate ctrl_clock_gate (
    .clk         (core_clk),
    .enable      (ctrl_clk_phase),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  // reset registers
  assign core_reset_next = ~core_rst_n;

  always_ff @(posedge core_clk) begin
    core_reset <= core_reset_next;
  end

  assign ctrl_reset_next = ~ctrl_rst_n;

  always_ff @(posedge ctrl_clk) begin
    ctrl_reset <= ctrl_reset_next;
  end

  // stack writer
  // the port reset opens the gate, because stack_ready must fall at the edge
  // that raises the registered reset even while the link is idle
  assign writer_enable = stack_valid | writer_active | core_reset | core_reset_next;

  clock_gate writer_clock_gate (
    .clk         (core_clk),
    .enable      (writer_enable),
    .test_enable (scan_en),
    .gated_clk   (writer_clk)
  );

  stack_writer writer (
    .clk                 (writer_clk),
    .rst                 (core_reset),
    .rst_next            (core_reset_next),
    .test_enable         (scan_en),
    .stack_data          (stack_data),
    .stack_valid         (stack_valid),
    .stack_first         (stack_first),
    .stack_frame         (stack_frame),
    .stack_ready         (stack_ready),
    .half_free           (half_free),
    .store_write_enable  (store_write_enable),
    .store_write_address (store_write_address),
    .store_write_data    (store_write_data),
    .ref_write_enable    (ref_write_enable),
    .ref_write_half      (ref_write_half),
    .ref_write_address   (ref_write_address),
    .ref_write_data      (ref_write_data),
    .stack_complete      (stack_complete),
    .complete_half       (complete_half),
    .complete_frame      (complete_frame),
    .complete_break      (complete_break),
    .framing_error       (framing_error_event),
    .active              (writer_active)
  );

  // sequencer
  decode_sequencer sequencer (
    .clk                      (core_clk),
    .rst                      (core_reset),
    .test_enable              (scan_en),
    .stack_complete           (stack_complete),
    .complete_half            (complete_half),
    .complete_frame           (complete_frame),
    .complete_break           (complete_break),
    .row_done                 (row_done),
    .modulation_threshold     (modulation_threshold),
    .residual_threshold       (residual_threshold),
    .row_threshold            (row_threshold),
    .disparity_offset         (disparity_offset),
    .half_free                (half_free),
    .row_start                (row_start),
    .row_active               (row_active),
    .row_half                 (row_half),
    .row_frame                (row_frame),
    .check_above              (check_above),
    .row_modulation_threshold (row_modulation_threshold),
    .row_residual_threshold   (row_residual_threshold),
    .row_row_threshold        (row_row_threshold),
    .row_disparity_offset     (row_disparity_offset),
    .read_enable              (read_enable),
    .read_row                 (read_row),
    .read_group               (read_group),
    .select_valid             (select_valid),
    .select_first             (select_first),
    .select_last              (select_last),
    .select_held              (select_held),
    .select_index             (select_index)
  );

  // stack store
  stack_store store (
    .clk           (core_clk),
    .rst           (core_reset),
    .test_enable   (scan_en),
    .write_enable  (store_write_enable),
    .write_address (store_write_address),
    .write_data    (store_write_data),
    .read_enable   (read_enable),
    .read_row      (read_row),
    .read_group    (read_group),
    .select_valid  (select_valid),
    .select_first  (select_first),
    .select_last   (select_last),
    .select_held   (select_held),
    .select_index  (select_index),
    .band_valid    (band_valid),
    .band_first    (band_first),
    .band_last     (band_last),
    .band_steps    (band_steps)
  );

  // phase front, one band per fringe frequency
  for (genvar band = 0; band < 3; band++) begin : g_band
    logic front_enable;

    assign front_enable = band_valid[band] | front_busy[band] | front_valid[band] | core_reset;

    clock_gate front_clock_gate (
      .clk         (core_clk),
      .enable      (front_enable),
      .test_enable (scan_en),
      .gated_clk   (front_clk[band])
    );

    phase_front front (
      .clk            (front_clk[band]),
      .rst            (core_reset),
      .in_valid       (band_valid[band]),
      .in_first       (band_first[band]),
      .in_last        (band_last[band]),
      .in_steps       (band_steps[band]),
      .out_valid      (front_valid[band]),
      .out_first      (front_first[band]),
      .out_last       (front_last[band]),
      .out_phase      (front_phase[band]),
      .out_modulation (front_modulation[band]),
      .busy           (front_busy[band])
    );
  end

  // unwrapper
  phase_unwrap unwrap (
    .clk                  (core_clk),
    .rst                  (core_reset),
    .test_enable          (scan_en),
    .in_valid             (front_valid[0]),
    .in_first             (front_first[0]),
    .in_last              (front_last[0]),
    .in_phase0            (front_phase[0]),
    .in_phase1            (front_phase[1]),
    .in_phase2            (front_phase[2]),
    .in_modulation0       (front_modulation[0]),
    .in_modulation1       (front_modulation[1]),
    .in_modulation2       (front_modulation[2]),
    .check_above          (check_above),
    .modulation_threshold (row_modulation_threshold),
    .residual_threshold   (row_residual_threshold),
    .row_threshold        (row_row_threshold),
    .out_valid            (unwrap_valid),
    .out_first            (unwrap_first),
    .out_last             (unwrap_last),
    .out_phase            (unwrap_phase),
    .out_low_modulation   (unwrap_low_modulation),
    .out_inconsistent     (unwrap_inconsistent)
  );

  // correspondence
  // the reference buffer sits behind this gate and its writes open it too
  logic correspondence_enable;

  assign correspondence_enable = row_start | unwrap_valid | correspondence_busy | match_valid | ref_write_enable | core_reset;

  clock_gate correspondence_clock_gate (
    .clk         (core_clk),
    .enable      (correspondence_enable),
    .test_enable (scan_en),
    .gated_clk   (correspondence_clk)
  );

  correspondence #(
    .WINDOW_COLUMNS (WINDOW_COLUMNS)
  ) match (
    .clk               (correspondence_clk),
    .rst               (core_reset),
    .ref_write_enable  (ref_write_enable),
    .ref_write_half    (ref_write_half),
    .ref_write_address (ref_write_address),
    .ref_write_data    (ref_write_data),
    .row_start         (row_start),
    .row_half          (row_half),
    .disparity_offset  (row_disparity_offset),
    .in_valid          (unwrap_valid),
    .in_first          (unwrap_first),
    .in_last           (unwrap_last),
    .in_phase          (unwrap_phase),
    .in_low_modulation (unwrap_low_modulation),
    .in_inconsistent   (unwrap_inconsistent),
    .out_valid         (match_valid),
    .out_first         (match_first),
    .out_last          (match_last),
    .out_disparity     (match_disparity),
    .out_flags         (match_flags),
    .busy              (correspondence_busy)
  );

  // depth output
  depth_output depth (
    .clk                (core_clk),
    .rst                (core_reset),
    .test_enable        (scan_en),
    .in_valid           (match_valid),
    .in_first           (match_first),
    .in_last            (match_last),
    .in_disparity       (match_disparity),
    .in_flags           (match_flags),
    .row_frame          (row_frame),
    .depth_valid        (depth_valid),
    .depth_first        (depth_first),
    .depth_last         (depth_last),
    .depth_frame        (depth_frame),
    .depth_disparity    (depth_disparity),
    .depth_flags        (depth_flags),
    .row_done           (row_done),
    .ambiguous_event    (ambiguous_event),
    .inconsistent_event (inconsistent_event),
    .modulated_inconsistent_event (modulated_inconsistent_event)
  );

  // status and counters, on the free-running clock
  status_counters status (
    .clk                 (core_clk),
    .rst                 (core_reset),
    .test_enable         (scan_en),
    .ctrl_clk_phase      (ctrl_clk_phase),
    .status_clear        (status_clear),
    .framing_error_event (framing_error_event),
    .row_done            (row_done),
    .ambiguous_event     (ambiguous_event),
    .inconsistent_event  (inconsistent_event),
    .inconsistency_clear (status_inconsistency_clear),
    .modulated_inconsistent_event (modulated_inconsistent_event),
    .framing_error       (status_framing_error),
    .inconsistency       (status_inconsistency),
    .row_count           (row_count),
    .framing_error_count (framing_error_count),
    .ambiguous_count     (ambiguous_count),
    .inconsistent_count  (inconsistent_count)
  );

  // control registers
  ctrl_regs #(
    .WINDOW_COLUMNS (WINDOW_COLUMNS)
  ) registers (
    .clk                  (ctrl_clk),
    .rst                  (ctrl_reset),
    .rst_next             (ctrl_reset_next),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .status_framing_error (status_framing_error),
    .status_inconsistency (status_inconsistency),
    .row_count            (row_count),
    .framing_error_count  (framing_error_count),
    .ambiguous_count      (ambiguous_count),
    .inconsistent_count   (inconsistent_count),
    .modulation_threshold (modulation_threshold),
    .residual_threshold   (residual_threshold),
    .row_threshold        (row_threshold),
    .disparity_offset     (disparity_offset),
    .status_clear         (status_clear),
    .status_inconsistency_clear (status_inconsistency_clear)
  );

  // checks where the writer and the decoder meet
  // the reference buffer of the half being decoded is never written, and the
  // writer fills only a half that the sequencer holds free. The reset port is
  // tested too, since the registered reset is still unknown at the first edge.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && !core_reset) begin
      assert (!(ref_write_enable && row_active && (ref_write_half == row_half)));
      assert (!(|store_write_enable[0]) || half_free[0]);
      assert (!(|store_write_enable[1]) || half_free[1]);
    end
  end

  // the three bands stay in step
  always_ff @(posedge core_clk) begin
    if (core_rst_n && !core_reset) begin
      assert (front_valid[1] == front_valid[0] && front_valid[2] == front_valid[0]);
      assert (!front_valid[0] || (front_first[1] == front_first[0] && front_first[2] == front_first[0]));
      assert (!front_valid[0] || (front_last[1] == front_last[0] && front_last[2] == front_last[0]));
    end
  end

endmodule
