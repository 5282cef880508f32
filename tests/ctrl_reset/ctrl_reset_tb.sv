module ctrl_reset_tb;

  localparam real PERIOD_NS = 8.62;
  localparam real SAMPLE_NS = 2.0;
  localparam real WATCHDOG_NS = 100000.0;
  localparam int START_EDGES = 4;
  localparam int WAIT_LIMIT = 16;
  localparam logic [11:0] MODULATION_THRESHOLD = 12'h010;
  localparam logic [31:0] MODULATION_RESET = 32'd32;
  localparam logic [31:0] MODULATION_MASK = 32'h0000_0FFF;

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

  // clocks
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = !core_clk;
    end
  end

  always @(posedge core_clk) begin
    #(PERIOD_NS / 4.0);
    ctrl_clk_phase = !ctrl_clk_phase;
  end

  // slave outputs as seen after the last control edge
  logic awready_seen;
  logic wready_seen;
  logic arready_seen;
  logic bvalid_seen;
  logic rvalid_seen;
  logic [1:0] bresp_seen;
  logic [1:0] rresp_seen;
  logic [31:0] rdata_seen;

  // handshakes at the last control edge
  bit address_taken;
  bit data_taken;
  bit read_taken;
  bit response_taken;
  bit read_data_taken;
  logic [1:0] response_code;
  logic [1:0] read_code;
  logic [31:0] read_data;

  // bookkeeping of the master
  int edge_number = 0;
  int reset_age = -1;
  int first_reset_edge = 0;
  bit address_in = 0;
  bit data_in = 0;
  int writes_open = 0;
  int reads_open = 0;
  string case_name = "start";
  int errors = 0;
  int case_errors = 0;
  bit unknown_reported = 0;

  function automatic void fail(input string text);
    $display("FAIL %s: %s", case_name, text);
    errors++;
    case_errors++;
  endfunction

  function automatic string edge_text();
    if (first_reset_edge > 0 && edge_number >= first_reset_edge && edge_number - first_reset_edge < 8)
      return $sformatf("control edge %0d (E%0d)", edge_number, edge_number - first_reset_edge + 1);
    return $sformatf("control edge %0d", edge_number);
  endfunction

  function automatic void expect_output(input string name, input logic value, input logic wanted, input string why);
    if (value !== wanted)
      fail($sformatf("%s is %b after %s, %s", name, value, edge_text(), why));
  endfunction

  // One control edge. Handshakes are judged from the inputs as driven and the outputs as sampled in the cycle
  // before the edge, the outputs after it are sampled SAMPLE_NS later, and the caller drives the next cycle's
  // inputs from there on.
  task automatic tick();
    bit response_held;
    bit read_data_held;
    logic [31:0] held_data;

    do @(posedge core_clk); while (ctrl_clk_phase !== 1'b1);
    edge_number++;

    address_taken = s_axil_awvalid && awready_seen === 1'b1;
    data_taken = s_axil_wvalid && wready_seen === 1'b1;
    read_taken = s_axil_arvalid && arready_seen === 1'b1;
    response_taken = s_axil_bready && bvalid_seen === 1'b1;
    read_data_taken = s_axil_rready && rvalid_seen === 1'b1;
    response_code = bresp_seen;
    read_code = rresp_seen;
    read_data = rdata_seen;
    response_held = bvalid_seen === 1'b1 && !s_axil_bready;
    read_data_held = rvalid_seen === 1'b1 && !s_axil_rready;
    held_data = rdata_seen;

    // responses taken
    if (response_taken) begin
      if (writes_open == 0)
        fail($sformatf("s_axil_bvalid: a write response is taken at %s with no write outstanding", edge_text()));
      else
        writes_open--;
    end
    if (read_data_taken) begin
      if (reads_open == 0)
        fail($sformatf("s_axil_rvalid: read data 0x%08h is taken at %s with no read outstanding", read_data,
                       edge_text()));
      else
        reads_open--;
    end

    // requests accepted
    if (address_taken)
      address_in = 1;
    if (data_taken)
      data_in = 1;
    if (address_in && data_in) begin
      writes_open++;
      address_in = 0;
      data_in = 0;
    end
    if (read_taken)
      reads_open++;

    // a control reset drops whatever is outstanding
    if (ctrl_rst_n === 1'b0) begin
      if (reset_age != 0)
        first_reset_edge = edge_number;
      reset_age = 0;
      address_in = 0;
      data_in = 0;
      writes_open = 0;
      reads_open = 0;
    end else if (reset_age >= 0) begin
      reset_age++;
    end

    #(SAMPLE_NS);
    awready_seen = s_axil_awready;
    wready_seen = s_axil_wready;
    arready_seen = s_axil_arready;
    bvalid_seen = s_axil_bvalid;
    rvalid_seen = s_axil_rvalid;
    bresp_seen = s_axil_bresp;
    rresp_seen = s_axil_rresp;
    rdata_seen = s_axil_rdata;

    // every edge from the first reset on
    if (reset_age < 0)
      return;
    if (reset_age == 0) begin
      expect_output("s_axil_awready", awready_seen, 1'b0, "which samples ctrl_rst_n low");
      expect_output("s_axil_wready", wready_seen, 1'b0, "which samples ctrl_rst_n low");
      expect_output("s_axil_arready", arready_seen, 1'b0, "which samples ctrl_rst_n low");
      expect_output("s_axil_bvalid", bvalid_seen, 1'b0, "which samples ctrl_rst_n low");
      expect_output("s_axil_rvalid", rvalid_seen, 1'b0, "which samples ctrl_rst_n low");
    end else if (reset_age == 1) begin
      expect_output("s_axil_awready", awready_seen, 1'b1, "which releases the internal control reset");
      expect_output("s_axil_wready", wready_seen, 1'b1, "which releases the internal control reset");
      expect_output("s_axil_arready", arready_seen, 1'b1, "which releases the internal control reset");
      expect_output("s_axil_bvalid", bvalid_seen, 1'b0, "which releases the internal control reset");
      expect_output("s_axil_rvalid", rvalid_seen, 1'b0, "which releases the internal control reset");
    end else begin
      if (response_held && bvalid_seen !== 1'b1)
        fail($sformatf("s_axil_bvalid falls at %s before the response is taken", edge_text()));
      if (read_data_held && (rvalid_seen !== 1'b1 || rdata_seen !== held_data))
        fail($sformatf("s_axil_rvalid or s_axil_rdata changes at %s before the data is taken", edge_text()));
    end
    if ($isunknown({awready_seen, wready_seen, arready_seen, bvalid_seen, rvalid_seen}) && !unknown_reported) begin
      fail($sformatf("slave handshake output unknown after %s, reported once a case", edge_text()));
      unknown_reported = 1;
    end
  endtask

  task automatic idle(input int edges);
    repeat (edges) tick();
  endtask

  // both resets held, then released together
  task automatic start(input string name);
    case_name = name;
    case_errors = 0;
    unknown_reported = 0;
    first_reset_edge = 0;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_bready = 0;
    s_axil_rready = 0;
    core_rst_n = 0;
    ctrl_rst_n = 0;
    idle(START_EDGES);
    core_rst_n = 1;
    ctrl_rst_n = 1;
    idle(3);
  endtask

  // Write address, write data and read address to one register, on the channels given, offered together. With
  // at_once set, every channel must be accepted at the next control edge.
  task automatic request(input bit write_address, input bit write_data, input bit read, input logic [11:0] address,
                         input logic [31:0] data, input bit at_once);
    int waited = 0;
    s_axil_awaddr = address;
    s_axil_awvalid = write_address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = write_data;
    s_axil_araddr = address;
    s_axil_arvalid = read;
    while (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid) begin
      tick();
      if (address_taken)
        s_axil_awvalid = 0;
      if (data_taken)
        s_axil_wvalid = 0;
      if (read_taken)
        s_axil_arvalid = 0;
      if (at_once && (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid)) begin
        fail($sformatf("request to 0x%03h not accepted at %s:%s%s%s", address, edge_text(),
                       s_axil_awvalid ? " address" : "", s_axil_wvalid ? " data" : "", s_axil_arvalid ? " read" : ""));
        break;
      end
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("request to 0x%03h not accepted after %0d control edges", address, waited));
        break;
      end
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
  endtask

  // take the responses of the outstanding requests with both readies high
  task automatic responses(input bit write, input bit read, input logic [31:0] expected);
    bit write_done = !write;
    bit read_done = !read;
    int waited = 0;
    s_axil_bready = 1;
    s_axil_rready = 1;
    while (!(write_done && read_done)) begin
      tick();
      if (response_taken) begin
        write_done = 1;
        if (response_code !== 2'b00)
          fail($sformatf("write response %b at %s, OKAY expected", response_code, edge_text()));
      end
      if (read_data_taken) begin
        read_done = 1;
        if (read_code !== 2'b00)
          fail($sformatf("read response %b at %s, OKAY expected", read_code, edge_text()));
        if (read_data !== expected)
          fail($sformatf("read data 0x%08h at %s, 0x%08h expected", read_data, edge_text(), expected));
      end
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("%s not answered after %0d control edges",
                       write_done ? "read" : read_done ? "write" : "write and read", waited));
        break;
      end
    end
  endtask

  // a write response left waiting with s_axil_bready low
  task automatic leave_write_response(input logic [31:0] data);
    s_axil_bready = 0;
    request(1, 1, 0, MODULATION_THRESHOLD, data, 1);
    tick();
    if (bvalid_seen !== 1'b1)
      fail($sformatf("s_axil_bvalid is %b after %s, the cycle after the write", bvalid_seen, edge_text()));
    idle(2);
  endtask

  // read data left waiting with s_axil_rready low
  task automatic leave_read_data(input logic [31:0] expected);
    s_axil_rready = 0;
    request(0, 0, 1, MODULATION_THRESHOLD, 0, 1);
    tick();
    if (rvalid_seen !== 1'b1 || rdata_seen !== expected)
      fail($sformatf("s_axil_rvalid %b with data 0x%08h after %s, 1 with 0x%08h expected", rvalid_seen, rdata_seen,
                     edge_text(), expected));
    idle(2);
  endtask

  // Control reset of the given length in control cycles. The master raises both readies in the first reset cycle
  // (ready_late clear), so a response offered before E1 may be taken at E1, or only after E1 (ready_late set),
  // which is the master that would take a stale response at E2.
  task automatic control_reset(input int cycles, input bit ready_late);
    ctrl_rst_n = 0;
    if (!ready_late) begin
      s_axil_bready = 1;
      s_axil_rready = 1;
    end
    tick();
    s_axil_bready = 1;
    s_axil_rready = 1;
    repeat (cycles - 1) tick();
    ctrl_rst_n = 1;
    tick();
  endtask

  // After the reset, a write and a read of the same register offered together in the first cycle. The read
  // returns the reset value, and a second read returns the new one.
  task automatic first_requests(input logic [31:0] data);
    request(1, 1, 1, MODULATION_THRESHOLD, data, 1);
    responses(1, 1, MODULATION_RESET);
    request(0, 0, 1, MODULATION_THRESHOLD, 0, 0);
    responses(0, 1, data & MODULATION_MASK);
  endtask

  function automatic void report(input string text);
    $display("%s: %s", text, case_errors == 0 ? "pass" : $sformatf("%0d failures", case_errors));
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("no verdict after %0.0f ns", WATCHDOG_NS));
    $display("CTRL-RESET FAIL");
    $fatal(1, "ctrl_reset_tb: watchdog");
  end

  initial begin
    for (int ready_late = 0; ready_late < 2; ready_late++) begin
      start($sformatf("write response waiting, readies %s", ready_late ? "after E1" : "at E1"));
      leave_write_response(32'h0000_05A5);
      control_reset(1, ready_late);
      first_requests(32'h0000_00C3);
      report(case_name);

      start($sformatf("read data waiting, readies %s", ready_late ? "after E1" : "at E1"));
      s_axil_bready = 1;
      request(1, 1, 0, MODULATION_THRESHOLD, 32'h0000_02AA, 1);
      responses(1, 0, 0);
      leave_read_data(32'h0000_02AA);
      control_reset(1, ready_late);
      first_requests(32'h0000_0F0F);
      report(case_name);
    end

    // Half a write held by the slave across the reset. The other half, offered alone in the first cycle after
    // the reset, must wait for a new partner and not complete the dropped write.
    for (int address_first = 0; address_first < 2; address_first++) begin
      start($sformatf("write %s held alone", address_first ? "address" : "data"));
      s_axil_bready = 1;
      request(address_first, !address_first, 0, MODULATION_THRESHOLD, 32'h0000_0456, 1);
      idle(2);
      control_reset(1, 1);
      request(!address_first, address_first, 0, MODULATION_THRESHOLD, 32'h0000_0789, 1);
      idle(4);
      if (bvalid_seen !== 1'b0)
        fail($sformatf("a write completes at %s from a half accepted before the reset", edge_text()));
      request(address_first, !address_first, 0, MODULATION_THRESHOLD, 32'h0000_0789, 1);
      responses(1, 0, 0);
      request(0, 0, 1, MODULATION_THRESHOLD, 0, 0);
      responses(0, 1, 32'h0000_0789);
      report(case_name);
    end

    start("both waiting, reset of two control cycles");
    leave_write_response(32'h0000_0777);
    leave_read_data(32'h0000_0777);
    control_reset(2, 1);
    first_requests(32'h0000_0123);
    report(case_name);

    if (errors == 0) begin
      $display("CTRL-RESET PASS");
      $finish;
    end
    $display("CTRL-RESET FAIL");
    $fatal(1, "ctrl_reset_tb: %0d failures", errors);
  end

endmodule
