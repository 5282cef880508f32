module reset_x_tb;

  localparam real PERIOD_NS = 8.62;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int AFTER_CYCLES = 100;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int SIGNALS = 16;
  localparam logic [11:0] MODULATION_THRESHOLD = 12'h010;
  localparam logic [31:0] WRITTEN = 32'h0000_0155;

  logic core_clk = 0;
  logic ctrl_clk_phase = 0;
  logic core_rst_n = 0;
  logic ctrl_rst_n = 0;
  logic [11:0] s_axil_awaddr = 0;
  logic s_axil_awvalid = 0;
  logic [31:0] s_axil_wdata = 0;
  logic [3:0] s_axil_wstrb = 0;
  logic s_axil_wvalid = 0;
  logic s_axil_bready = 0;
  logic [11:0] s_axil_araddr = 0;
  logic s_axil_arvalid = 0;
  logic s_axil_rready = 0;
  wire [7:0] scan_out;
  wire stack_ready;
  wire depth_valid;
  wire [15:0] depth_disparity;
  wire [3:0] depth_flags;
  wire depth_first;
  wire depth_last;
  wire depth_frame;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;

  sld_decoder dut (
    .core_clk        (core_clk),
    .ctrl_clk_phase  (ctrl_clk_phase),
    .core_rst_n      (core_rst_n),
    .ctrl_rst_n      (ctrl_rst_n),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .stack_data      (64'd0),
    .stack_valid     (1'b0),
    .stack_first     (1'b0),
    .stack_frame     (1'b0),
    .stack_ready     (stack_ready),
    .depth_valid     (depth_valid),
    .depth_disparity (depth_disparity),
    .depth_flags     (depth_flags),
    .depth_first     (depth_first),
    .depth_last      (depth_last),
    .depth_frame     (depth_frame),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready)
  );

  string names [SIGNALS] = '{"stack_ready", "depth_valid", "depth_first", "depth_last", "depth_frame",
                              "depth_flags", "depth_disparity", "s_axil_awready", "s_axil_wready", "s_axil_bresp",
                              "s_axil_bvalid", "s_axil_arready", "s_axil_rdata", "s_axil_rresp", "s_axil_rvalid",
                              "scan_out"};
  int first_unknown [SIGNALS];
  string first_value [SIGNALS];
  int unknown_cycles [SIGNALS];
  int cycle = 0;
  int checked = 0;
  bit checking = 0;
  int errors = 0;
  int released = 0;
  bit started = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = !core_clk;
    end
  end

  // ctrl_clk_phase is high in the core cycle that ends with a control clock edge
  always @(posedge core_clk) begin
    cycle++;
    #(PERIOD_NS / 4.0);
    ctrl_clk_phase = !ctrl_clk_phase;
  end

  function automatic logic [SIGNALS-1:0] unknown_now();
    return {$isunknown(scan_out), $isunknown(s_axil_rvalid), $isunknown(s_axil_rresp), $isunknown(s_axil_rdata),
            $isunknown(s_axil_arready), $isunknown(s_axil_bvalid), $isunknown(s_axil_bresp),
            $isunknown(s_axil_wready), $isunknown(s_axil_awready), $isunknown(depth_disparity),
            $isunknown(depth_flags), $isunknown(depth_frame), $isunknown(depth_last), $isunknown(depth_first),
            $isunknown(depth_valid), $isunknown(stack_ready)};
  endfunction

  function automatic string value_text(input int signal);
    case (signal)
      0: return $sformatf("%b", stack_ready);
      1: return $sformatf("%b", depth_valid);
      2: return $sformatf("%b", depth_first);
      3: return $sformatf("%b", depth_last);
      4: return $sformatf("%b", depth_frame);
      5: return $sformatf("%b", depth_flags);
      6: return $sformatf("%b", depth_disparity);
      7: return $sformatf("%b", s_axil_awready);
      8: return $sformatf("%b", s_axil_wready);
      9: return $sformatf("%b", s_axil_bresp);
      10: return $sformatf("%b", s_axil_bvalid);
      11: return $sformatf("%b", s_axil_arready);
      12: return $sformatf("%b", s_axil_rdata);
      13: return $sformatf("%b", s_axil_rresp);
      14: return $sformatf("%b", s_axil_rvalid);
      default: return $sformatf("%b", scan_out);
    endcase
  endfunction

  // outputs are read at each falling edge, half a cycle after they change
  always @(negedge core_clk) begin
    logic [SIGNALS-1:0] unknown;
    if (!started)
      $display("%0d of %0d outputs unknown at the first falling edge", $countones(unknown_now()), SIGNALS);
    started = 1;
    if (checking) begin
      checked++;
      unknown = unknown_now();
      for (int signal = 0; signal < SIGNALS; signal++) begin
        if (unknown[signal]) begin
          if (unknown_cycles[signal] == 0) begin
            first_unknown[signal] = cycle;
            first_value[signal] = value_text(signal);
          end
          unknown_cycles[signal]++;
        end
      end
    end
  end

  // control-domain steps: wait for the falling edge ahead of a control edge, sample, then drive after the edge
  task automatic control_edge();
    do @(negedge core_clk); while (ctrl_clk_phase !== 1'b1);
  endtask

  task automatic after_edge();
    @(posedge core_clk);
    #(PERIOD_NS / 4.0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 0;
    bit data_done = 0;
    int waited = 0;
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    s_axil_bready = 1;
    forever begin
      control_edge();
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        address_done = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_done = 1;
      if (address_done && data_done && s_axil_bvalid === 1'b1)
        break;
      if (++waited > HANDSHAKE_LIMIT) begin
        $display("write to 0x%03h not answered after %0d control cycles", address, waited);
        errors++;
        break;
      end
      after_edge();
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
    end
    after_edge();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit address_done = 0;
    int waited = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = 1;
    data = 'x;
    forever begin
      control_edge();
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        address_done = 1;
      if (address_done && s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        break;
      end
      if (++waited > HANDSHAKE_LIMIT) begin
        $display("read of 0x%03h not answered after %0d control cycles", address, waited);
        errors++;
        break;
      end
      after_edge();
      s_axil_arvalid = !address_done;
    end
    after_edge();
    s_axil_arvalid = 0;
    s_axil_rready = 0;
  endtask

  initial begin
    logic [31:0] data;
    int bad;

    // both resets from an unknown start, the outputs judged once the registered resets have acted
    repeat (SETTLE_CYCLES) after_edge();
    checking = 1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) after_edge();
    control_edge();
    after_edge();
    core_rst_n = 1;
    ctrl_rst_n = 1;
    released = cycle;

    // idle, one write and its read-back, idle
    repeat (IDLE_CYCLES) after_edge();
    axi_write(MODULATION_THRESHOLD, WRITTEN);
    axi_read(MODULATION_THRESHOLD, data);
    if (data !== (WRITTEN & 32'h0FFF)) begin
      $display("MODULATION_THRESHOLD reads 0x%08h after writing 0x%08h", data, WRITTEN);
      errors++;
    end
    repeat (AFTER_CYCLES) after_edge();

    // results
    bad = 0;
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown_cycles[signal] > 0) begin
        bad++;
        $display("%s unknown in %0d cycles, first at core cycle %0d as %s", names[signal], unknown_cycles[signal],
                 first_unknown[signal], first_value[signal]);
      end else begin
        $display("%s known", names[signal]);
      end
    end
    $display("%0d core cycles checked from cycle %0d, resets released after cycle %0d", checked, SETTLE_CYCLES,
             released);
    if (bad == 0 && errors == 0)
      $display("RESET-X PASS");
    else
      $display("RESET-X FAIL");
    $finish;
  end

endmodule
