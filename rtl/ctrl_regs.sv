module ctrl_regs #(
  parameter int WINDOW_COLUMNS = 20
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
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
  input  logic        s_axil_rready,
  input  logic        status_framing_error,
  input  logic [31:0] row_count,
  input  logic [15:0] framing_error_count,
  input  logic [31:0] ambiguous_count,
  input  logic [31:0] inconsistent_count,
  output logic [11:0] modulation_threshold,
  output logic [14:0] residual_threshold,
  output logic [19:0] row_threshold,
  output logic [7:0]  disparity_offset,
  output logic        status_clear
);

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h004;
  localparam logic [11:0] MODULATION_ADDRESS = 12'h010;
  localparam logic [11:0] RESIDUAL_ADDRESS = 12'h014;
  localparam logic [11:0] ROW_ADDRESS = 12'h018;
  localparam logic [11:0] OFFSET_ADDRESS = 12'h01C;
  localparam logic [11:0] STATUS_ADDRESS = 12'h020;
  localparam logic [11:0] ROW_COUNT_ADDRESS = 12'h030;
  localparam logic [11:0] FRAMING_COUNT_ADDRESS = 12'h034;
  localparam logic [11:0] AMBIGUOUS_COUNT_ADDRESS = 12'h038;
  localparam logic [11:0] INCONSISTENT_COUNT_ADDRESS = 12'h03C;

  localparam logic [31:0] BLOCK_ID = 32'h534C_4401;
  localparam logic [11:0] MODULATION_RESET = 12'd32;
  localparam logic [14:0] RESIDUAL_RESET = 15'd4096;
  localparam logic [19:0] ROW_RESET = 20'd2048;
  localparam logic [7:0]  OFFSET_RESET = 8'(-(WINDOW_COLUMNS / 2));
  localparam logic [6:0]  WINDOW_WIDTH = 7'(WINDOW_COLUMNS);

  logic        write_now;
  logic        read_now;
  logic        address_taken;
  logic        data_taken;
  logic        address_held;
  logic        address_pending;
  logic        data_pending;
  logic        data_held;
  logic [11:0] held_address;
  logic [19:0] held_data;
  logic [2:0]  held_strobe;
  logic        address_ready_next;
  logic        data_ready_next;
  logic [11:0] write_address;
  logic [19:0] write_data;
  logic [2:0]  write_strobe;
  logic        response_waits;
  logic        data_waits;
  logic [31:0] read_value;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // write channels
  // the readies are registers that stay high while nothing waits, because a
  // ready made from the valids would be a path through the block from port to
  // port. An address or data beat that comes alone is held until its partner.
  assign address_taken = s_axil_awvalid & s_axil_awready;
  assign data_taken = s_axil_wvalid & s_axil_wready;
  assign write_now = (address_taken | address_held) & (data_taken | data_held);
  assign write_address = address_held ? held_address : s_axil_awaddr;
  assign write_data = data_held ? held_data : s_axil_wdata[19:0];
  assign write_strobe = data_held ? held_strobe : s_axil_wstrb[2:0];
  assign response_waits = ~rst & (write_now | (s_axil_bvalid & ~s_axil_bready));
  assign address_pending = ~rst & (address_taken | address_held) & ~write_now;
  assign data_pending = ~rst & (data_taken | data_held) & ~write_now;
  assign address_ready_next = ~response_waits & ~address_pending;
  assign data_ready_next = ~response_waits & ~data_pending;

  always_ff @(posedge clk) begin
    address_held <= address_pending;
    data_held <= data_pending;
  end

  always_ff @(posedge clk) begin
    if (address_taken) begin
      held_address <= s_axil_awaddr;
    end
    if (data_taken) begin
      held_data <= s_axil_wdata[19:0];
      held_strobe <= s_axil_wstrb[2:0];
    end
  end

  // read channel
  assign read_now = s_axil_arvalid & s_axil_arready;
  assign data_waits = ~rst & (read_now | (s_axil_rvalid & ~s_axil_rready));

  // The port reset clears the readies and the response valids at the first
  // edge that samples it, one edge before the registered reset, as AXI4 asks
  // of a slave during reset.
  always_ff @(posedge clk) begin
    s_axil_awready <= ~rst_next & address_ready_next;
    s_axil_wready <= ~rst_next & data_ready_next;
    s_axil_arready <= ~rst_next & ~data_waits;
  end

  always_ff @(posedge clk) begin
    if (rst | rst_next) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= 32'd0;
    end else begin
      s_axil_bvalid <= response_waits;
      s_axil_rvalid <= data_waits;
      if (read_now) begin
        s_axil_rdata <= read_value;
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (s_axil_araddr)
      ID_ADDRESS: read_value = BLOCK_ID;
      CONFIG_ADDRESS: read_value[6:0] = WINDOW_WIDTH;
      MODULATION_ADDRESS: read_value[11:0] = modulation_threshold;
      RESIDUAL_ADDRESS: read_value[14:0] = residual_threshold;
      ROW_ADDRESS: read_value[19:0] = row_threshold;
      OFFSET_ADDRESS: read_value[7:0] = disparity_offset;
      STATUS_ADDRESS: read_value[0] = status_framing_error;
      ROW_COUNT_ADDRESS: read_value = row_count;
      FRAMING_COUNT_ADDRESS: read_value[15:0] = framing_error_count;
      AMBIGUOUS_COUNT_ADDRESS: read_value = ambiguous_count;
      INCONSISTENT_COUNT_ADDRESS: read_value = inconsistent_count;
      default: read_value = 32'd0;
    endcase
  end

  // registers, written at the edge that completes the handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      modulation_threshold <= MODULATION_RESET;
      residual_threshold <= RESIDUAL_RESET;
      row_threshold <= ROW_RESET;
      disparity_offset <= OFFSET_RESET;
      status_clear <= 1'b0;
    end else begin
      status_clear <= write_now & (write_address == STATUS_ADDRESS) & write_strobe[0] & write_data[0];
      if (write_now) begin
        case (write_address)
          MODULATION_ADDRESS: begin
            if (write_strobe[0]) begin
              modulation_threshold[7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              modulation_threshold[11:8] <= write_data[11:8];
            end
          end
          RESIDUAL_ADDRESS: begin
            if (write_strobe[0]) begin
              residual_threshold[7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              residual_threshold[14:8] <= write_data[14:8];
            end
          end
          ROW_ADDRESS: begin
            if (write_strobe[0]) begin
              row_threshold[7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              row_threshold[15:8] <= write_data[15:8];
            end
            if (write_strobe[2]) begin
              row_threshold[19:16] <= write_data[19:16];
            end
          end
          OFFSET_ADDRESS: begin
            if (write_strobe[0]) begin
              disparity_offset <= write_data[7:0];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
