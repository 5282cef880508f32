module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 16;
  localparam int LONGEST = 4096;
  localparam real PERIOD_NS = 40.0;

  logic core_clk = 0;
  logic ctrl_clk_phase = 0;
  logic core_rst_n = 1;
  logic ctrl_rst_n = 1;
  logic scan_en = 1;
  logic [7:0] scan_in = 0;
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
    .scan_en         (scan_en),
    .scan_in         (scan_in),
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
    .s_axil_awaddr   (12'd0),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (32'd0),
    .s_axil_wstrb    (4'd0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (1'b0),
    .s_axil_araddr   (12'd0),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (1'b0)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][LONGEST + MARGIN];
  int size [CHAINS];
  int errors [CHAINS];
  int seen [CHAINS];
  int seed = 1;
  int edges = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin
    int bad;
    int index;
    string verdict;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // chain lengths from the netlist trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain])
          || length[chain] < 1 || length[chain] > LONGEST) begin
        $display("SCAN FAIL: no usable +chain_length%0d", chain);
        $finish;
      end
      void'($value$plusargs($sformatf("chain_invert%0d=%%d", chain), invert[chain]));
    end

    // a walking one through zeros, then random bits
    for (int chain = 0; chain < CHAINS; chain++) begin
      size[chain] = length[chain] + MARGIN;
      for (int bit_index = 0; bit_index < size[chain]; bit_index++)
        pattern[chain][bit_index] = bit_index < MARGIN ? bit_index == 0 : $urandom_range(1);
      if (size[chain] + length[chain] > edges)
        edges = size[chain] + length[chain];
    end

    // Bit k enters at edge k + 1 and is due at scan_out after edge k + length, which is read a quarter
    // period later.
    #(PERIOD_NS / 4.0);
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = edge_index < size[chain] ? pattern[chain][edge_index] : 1'b0;
      @(posedge core_clk);
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = edge_index + 1 - length[chain];
        if (index >= 0 && index < size[chain]) begin
          seen[chain]++;
          if (scan_out[chain] !== (pattern[chain][index] ^ invert[chain])) begin
            if (errors[chain] < 3)
              $display("chain %0d: bit %0d reads %b after %0d edges, %b expected", chain, index, scan_out[chain],
                       length[chain], pattern[chain][index] ^ invert[chain]);
            errors[chain]++;
          end
        end
      end
    end

    // results
    bad = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      verdict = errors[chain] == 0 && seen[chain] == size[chain] ? "pass" : "FAIL";
      if (verdict != "pass")
        bad++;
      $display("chain %0d length %0d bits %0d errors %0d %s", chain, length[chain], seen[chain], errors[chain],
               verdict);
    end
    if (bad == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
