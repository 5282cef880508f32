module stack_store (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0][5:0]       write_enable,
  input  logic [2:0][8:0]       write_address,
  input  logic [2:0][63:0]      write_data,
  input  logic [1:0]            read_enable,
  input  logic                  read_odd,
  input  logic [7:0]            read_group,
  input  logic                  select_valid,
  input  logic                  select_first,
  input  logic                  select_last,
  input  logic [2:0]            select_index,
  output logic [2:0]            band_valid,
  output logic [2:0]            band_first,
  output logic [2:0]            band_last,
  output logic [2:0][39:0]      band_steps
);

  logic [1:0][5:0][63:0] read_data;
  logic [1:0][1:0]       capture;
  logic [1:0]            keep;
  logic [11:0][59:0]     hold;
  logic [5:0][9:0]       even_pixel;
  logic [2:0][2:0]       odd_index;
  logic [2:0]            pixel_valid;
  logic [2:0]            pixel_first;
  logic [2:0]            pixel_last;

  function automatic logic [9:0] pixel_of(input logic [59:0] word, input logic [2:0] index);
    case (index)
      3'd0: pixel_of = word[9:0];
      3'd1: pixel_of = word[19:10];
      3'd2: pixel_of = word[29:20];
      3'd3: pixel_of = word[39:30];
      3'd4: pixel_of = word[49:40];
      default: pixel_of = word[59:50];
    endcase
  endfunction

  // macros, SRAM (half, i) holds pattern rows 2i and 2i + 1 of that half
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar macro = 0; macro < 6; macro++) begin : g_macro
      logic       enable;
      logic [8:0] address;

      assign enable = write_enable[half][macro] | read_enable[half];
      assign address = write_enable[half][macro] ? write_address[macro / 2] : {read_odd, read_group};

      sram_512x64 memory (
        .clk        (clk),
        .enable     (enable),
        .write      (write_enable[half][macro]),
        .address    (address),
        .write_data (write_data[macro / 2]),
        .read_data  (read_data[half][macro])
      );

      always_ff @(posedge clk) begin
        if (!rst) begin
          assert (!(write_enable[half][macro] && read_enable[half]));
        end
      end
    end
  end

  // capture selects, one-hot by row parity and half
  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int half = 0; half < 2; half++) begin
        if (rst) begin
          capture[parity][half] <= 1'b0;
        end else begin
          capture[parity][half] <= read_enable[half] & (read_odd == parity[0]);
        end
      end
      if (rst) begin
        keep[parity] <= 1'b1;
      end else begin
        keep[parity] <= ~(|read_enable & (read_odd == parity[0]));
      end
    end
  end

  // hold registers, bits 63 to 60 of a beat are never used
  // only the half select and the load enable may sit between A_DOUT and
  // these flops, because the macro read alone takes 6.4 to 6.6 ns
  always_ff @(posedge clk) begin
    for (int row = 0; row < 12; row++) begin
      hold[row] <= ({60{capture[row % 2][0]}} & read_data[0][row / 2][59:0]) | ({60{capture[row % 2][1]}} & read_data[1][row / 2][59:0]) | ({60{keep[row % 2]}} & hold[row]);
    end
  end

  // pixel select
  // even rows are captured a cycle ahead of odd rows, and are selected a
  // cycle early and then delayed by one register
  always_ff @(posedge clk) begin
    for (int row = 0; row < 12; row += 2) begin
      even_pixel[row / 2] <= pixel_of(hold[row], select_index);
    end
  end

  always_ff @(posedge clk) begin
    for (int band = 0; band < 3; band++) begin
      odd_index[band] <= select_index;
      pixel_first[band] <= select_first;
      pixel_last[band] <= select_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int band = 0; band < 3; band++) begin
      if (rst) begin
        pixel_valid[band] <= 1'b0;
        band_valid[band] <= 1'b0;
      end else begin
        pixel_valid[band] <= select_valid;
        band_valid[band] <= pixel_valid[band];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int band = 0; band < 3; band++) begin
      band_first[band] <= pixel_first[band];
      band_last[band] <= pixel_last[band];
      band_steps[band][9:0] <= even_pixel[2 * band];
      band_steps[band][19:10] <= pixel_of(hold[4 * band + 1], odd_index[band]);
      band_steps[band][29:20] <= even_pixel[2 * band + 1];
      band_steps[band][39:30] <= pixel_of(hold[4 * band + 3], odd_index[band]);
    end
  end

endmodule
