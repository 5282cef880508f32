module stack_store (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic [1:0][5:0]       write_enable,
  input  logic [2:0][8:0]       write_address,
  input  logic [2:0][63:0]      write_data,
  input  logic [1:0]            read_enable,
  input  logic [1:0]            read_row,
  input  logic [7:0]            read_group,
  input  logic                  select_valid,
  input  logic                  select_first,
  input  logic                  select_last,
  input  logic                  select_held,
  input  logic [2:0]            select_index,
  output logic [2:0]            band_valid,
  output logic [2:0]            band_first,
  output logic [2:0]            band_last,
  output logic [2:0][39:0]      band_steps
);

  logic [1:0][2:0][63:0] read_data;
  logic [3:0][1:0]       capture;
  logic [3:0]            keep;
  logic [11:0][59:0]     hold;
  logic [2:0][1:0][59:0] held;
  logic [3:0]            hold_clk;
  logic [2:0][1:0]       held_clk;
  logic [2:0][1:0]       held_load;

  logic [2:0][1:0][2:0]  stage_index;
  logic [2:0]            stage_held;
  logic [2:0][2:0]       stage_valid;
  logic [2:0][2:0]       stage_first;
  logic [2:0][2:0]       stage_last;
  logic [2:0][9:0]       row0_pixel;
  logic [2:0][9:0]       row0_delay;
  logic [2:0][9:0]       row0_delay2;
  logic [2:0][9:0]       row1_pixel;
  logic [2:0][9:0]       row1_delay;
  logic [2:0][9:0]       row2_pixel;
  logic [2:0][2:0]       row3_index;
  logic                  select_clk;
  logic                  select_enable;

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

  // macros, SRAM (half, band) holds pattern rows 4 band to 4 band + 3 of that half
  // The writer's enables name the row pair (2i, 2i + 1) and its address the row's low bit, so the pair's high bit
  // comes from which of the band's two enables is set.
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar band = 0; band < 3; band++) begin : g_band
      logic       write;
      logic       enable;
      logic [9:0] address;

      assign write = write_enable[half][2 * band] | write_enable[half][2 * band + 1];
      assign enable = write | read_enable[half];
      assign address = write ? {write_enable[half][2 * band + 1], write_address[band]} : {read_row, read_group};

      sram_1024x64 memory (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data[band]),
        .read_data  (read_data[half][band])
      );

      always_ff @(posedge clk) begin
        if (!rst) begin
          assert (!(write && read_enable[half]));
        end
      end
    end
  end

  // capture selects, one-hot by row of the band and half
  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int half = 0; half < 2; half++) begin
        if (rst) begin
          capture[row][half] <= 1'b0;
        end else begin
          capture[row][half] <= read_enable[half] & (read_row == row[1:0]);
        end
      end
      if (rst) begin
        keep[row] <= 1'b1;
      end else begin
        keep[row] <= ~(|read_enable & (read_row == row[1:0]));
      end
    end
  end

  // hold registers, bits 63 to 60 of a beat are never used
  // only the half select and the load enable may sit between A_DOUT and
  // these flops, because the macro read alone takes 7.3 to 7.6 ns
  // The gate of each row opens in every cycle in which the load expression
  // can differ from the register.
  for (genvar row = 0; row < 4; row++) begin : g_hold_gate
    logic hold_enable;

    assign hold_enable = ~keep[row] | capture[row][0] | capture[row][1];

    clock_gate hold_clock_gate (
      .clk         (clk),
      .enable      (hold_enable),
      .test_enable (test_enable),
      .gated_clk   (hold_clk[row])
    );
  end

  for (genvar row = 0; row < 12; row++) begin : g_hold
    always_ff @(posedge hold_clk[row % 4]) begin
      hold[row] <= ({60{capture[row % 4][0]}} & read_data[0][row / 4][59:0]) | ({60{capture[row % 4][1]}} & read_data[1][row / 4][59:0]) | ({60{keep[row % 4]}} & hold[row]);
    end
  end

  // held words, the first word of rows 0 and 1 of each band as the writer writes it
  // A row's first pixels are selected before the macro can give these two words, since the macro of band 2 is
  // written up to the swap. The next stack writes them again no earlier than 256 beats after it starts.
  for (genvar band = 0; band < 3; band++) begin : g_held
    for (genvar row = 0; row < 2; row++) begin : g_row
      assign held_load[band][row] = (write_enable[0][2 * band] | write_enable[1][2 * band]) & (write_address[band] == {row[0], 8'd0});

      clock_gate held_clock_gate (
        .clk         (clk),
        .enable      (held_load[band][row]),
        .test_enable (test_enable),
        .gated_clk   (held_clk[band][row])
      );

      always_ff @(posedge held_clk[band][row]) begin
        held[band][row] <= write_data[band][59:0];
      end
    end
  end

  // select gate, open while a pixel is in the select stages and in reset
  assign select_enable = rst | select_valid | (|stage_valid) | (|band_valid);

  clock_gate select_clock_gate (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  // pixel select
  // The four rows of a band are read in four successive cycles, so row r is
  // selected 3 - r cycles ahead of the band's output and delayed to meet it.
  // In the first group of a row, rows 0 and 1 come from the held words.
  always_ff @(posedge select_clk) begin
    for (int band = 0; band < 3; band++) begin
      if (rst) begin
        stage_valid[band] <= 3'b000;
        band_valid[band] <= 1'b0;
      end else begin
        stage_valid[band] <= {stage_valid[band][1:0], select_valid};
        band_valid[band] <= stage_valid[band][2];
      end
    end
  end

  always_ff @(posedge select_clk) begin
    for (int band = 0; band < 3; band++) begin
      stage_index[band][0] <= select_index;
      stage_index[band][1] <= stage_index[band][0];
      stage_held[band] <= select_held;
      stage_first[band] <= {stage_first[band][1:0], select_first};
      stage_last[band] <= {stage_last[band][1:0], select_last};
      band_first[band] <= stage_first[band][2];
      band_last[band] <= stage_last[band][2];
    end
  end

  always_ff @(posedge select_clk) begin
    for (int band = 0; band < 3; band++) begin
      row0_pixel[band] <= pixel_of(select_held ? held[band][0] : hold[4 * band], select_index);
      row0_delay[band] <= row0_pixel[band];
      row0_delay2[band] <= row0_delay[band];
      row1_pixel[band] <= pixel_of(stage_held[band] ? held[band][1] : hold[4 * band + 1], stage_index[band][0]);
      row1_delay[band] <= row1_pixel[band];
      row2_pixel[band] <= pixel_of(hold[4 * band + 2], stage_index[band][1]);
      row3_index[band] <= stage_index[band][1];
    end
  end

  always_ff @(posedge select_clk) begin
    for (int band = 0; band < 3; band++) begin
      band_steps[band][9:0] <= row0_delay2[band];
      band_steps[band][19:10] <= row1_delay[band];
      band_steps[band][29:20] <= row2_pixel[band];
      band_steps[band][39:30] <= pixel_of(hold[4 * band + 3], row3_index[band]);
    end
  end

  // a held word never changes while a row's first group is selected from it
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int band = 0; band < 3; band++) begin
        assert (!(held_load[band][0] && select_valid && select_held));
        assert (!(held_load[band][1] && stage_valid[band][0] && stage_held[band]));
      end
    end
  end

endmodule
