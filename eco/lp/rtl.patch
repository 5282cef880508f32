diff -ru a/rtl/decode_sequencer.sv b/rtl/decode_sequencer.sv
--- a/rtl/decode_sequencer.sv
+++ b/rtl/decode_sequencer.sv
@@ -1,6 +1,7 @@
 module decode_sequencer (
   input  logic        clk,
   input  logic        rst,
+  input  logic        test_enable,
   input  logic        stack_complete,
   input  logic        complete_half,
   input  logic        complete_frame,
@@ -42,6 +43,8 @@
   logic [2:0] read_phase;
   logic       select_start;
   logic [9:0] select_pixel;
+  logic       settings_enable;
+  logic       settings_clk;
 
   // half ownership
   assign start = ~row_active & full[next_half];
@@ -73,7 +76,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // settings gate, over the registers that load only at these events
+  assign settings_enable = start | reading | select_start | select_valid | stack_complete;
+
+  clock_gate settings_clock_gate (
+    .clk         (clk),
+    .enable      (settings_enable),
+    .test_enable (test_enable),
+    .gated_clk   (settings_clk)
+  );
+
+  always_ff @(posedge settings_clk) begin
     if (stack_complete) begin
       frame_tag[complete_half] <= complete_frame;
       break_tag[complete_half] <= complete_break;
@@ -81,7 +94,7 @@
   end
 
   // row settings, copied at decode start
-  always_ff @(posedge clk) begin
+  always_ff @(posedge settings_clk) begin
     if (start) begin
       row_half <= next_half;
       row_frame <= frame_tag[next_half];
@@ -115,7 +128,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge settings_clk) begin
     if (start) begin
       read_phase <= 3'd0;
       read_odd <= 1'b0;
@@ -146,7 +159,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge settings_clk) begin
     if (select_start) begin
       select_pixel <= 10'd0;
       select_index <= 3'd0;
diff -ru a/rtl/depth_output.sv b/rtl/depth_output.sv
--- a/rtl/depth_output.sv
+++ b/rtl/depth_output.sv
@@ -1,6 +1,7 @@
 module depth_output (
   input  logic        clk,
   input  logic        rst,
+  input  logic        test_enable,
   input  logic        in_valid,
   input  logic        in_first,
   input  logic        in_last,
@@ -27,7 +28,22 @@
   logic [15:0] marked_disparity;
   logic [3:0]  marked_flags;
 
-  always_ff @(posedge clk) begin
+  // unit gate
+  // The output registers are zero whenever depth_valid is low, so closing the
+  // gate once both stages are empty keeps them as they would be.
+  logic depth_enable;
+  logic depth_clk;
+
+  assign depth_enable = rst | in_valid | marked_valid | depth_valid;
+
+  clock_gate depth_clock_gate (
+    .clk         (clk),
+    .enable      (depth_enable),
+    .test_enable (test_enable),
+    .gated_clk   (depth_clk)
+  );
+
+  always_ff @(posedge depth_clk) begin
     marked_first <= in_first;
     marked_last <= in_last;
     marked_frame <= in_first & row_frame;
@@ -35,7 +51,7 @@
     marked_flags <= in_flags;
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge depth_clk) begin
     if (rst) begin
       marked_valid <= 1'b0;
     end else begin
@@ -47,7 +63,7 @@
 
   // row_done and the event pulses repeat depth_last and two flags from
   // registers of their own, so the port registers can sit at the east edge
-  always_ff @(posedge clk) begin
+  always_ff @(posedge depth_clk) begin
     if (rst | !marked_valid) begin
       depth_valid <= 1'b0;
       depth_first <= 1'b0;
diff -ru a/rtl/phase_unwrap.sv b/rtl/phase_unwrap.sv
--- a/rtl/phase_unwrap.sv
+++ b/rtl/phase_unwrap.sv
@@ -1,6 +1,7 @@
 module phase_unwrap (
   input  logic        clk,
   input  logic        rst,
+  input  logic        test_enable,
   input  logic        in_valid,
   input  logic        in_first,
   input  logic        in_last,
@@ -22,6 +23,9 @@
   output logic        out_inconsistent
 );
 
+  logic        unwrap_enable;
+  logic        unwrap_clk;
+
   // input slice
   logic [15:0] slice_phase0;
   logic [15:0] slice_phase1;
@@ -43,7 +47,7 @@
   assign input_slot = in_first ? 2'd0 : next_slot;
   assign read_request = in_valid & check_above & (input_slot == 2'd0);
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unwrap_clk) begin
     if (rst) begin
       next_slot <= 2'd0;
       read_word <= 9'd0;
@@ -57,7 +61,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unwrap_clk) begin
     slice_phase0 <= in_phase0;
     slice_phase1 <= in_phase1;
     slice_phase2 <= in_phase2;
@@ -95,7 +99,7 @@
   logic        step_last;
   logic [1:0]  step_slot;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unwrap_clk) begin
     step_beat <= beat;
     step_residual1 <= residual1;
     step_residual0 <= residual0;
@@ -131,7 +135,7 @@
   logic        absolute_last;
   logic [1:0]  absolute_slot;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unwrap_clk) begin
     absolute_phase <= unwrapped0;
     absolute_residual_ok <= residual_ok;
     absolute_modulated <= step_modulated;
@@ -163,7 +167,7 @@
 
   // the macro output holds word k until word k + 1 is read three columns later,
   // so a capture on every edge keeps word k while its columns are checked
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unwrap_clk) begin
     above_word <= buffer_read_data[62:0];
   end
 
@@ -172,7 +176,7 @@
   assign write_request = absolute_valid & (absolute_slot == 2'd2 | absolute_last);
   assign entry = {absolute_modulated & absolute_residual_ok, absolute_phase};
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unwrap_clk) begin
     if (rst) begin
       buffer_enable <= 1'b0;
       buffer_write <= 1'b0;
@@ -188,7 +192,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unwrap_clk) begin
     buffer_address <= write_request ? write_word : (in_first ? 9'd0 : read_word);
     if (absolute_valid) begin
       case (absolute_slot)
@@ -225,7 +229,7 @@
   logic        checked_first;
   logic        checked_last;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unwrap_clk) begin
     checked_phase <= absolute_phase;
     checked_close <= close_above;
     checked_valid_above <= above[20];
@@ -240,7 +244,7 @@
 
   assign above_ok = !check_above | !checked_valid_above | checked_close;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unwrap_clk) begin
     out_phase <= checked_phase;
     out_low_modulation <= !checked_modulated;
     out_inconsistent <= !(checked_residual_ok & above_ok);
@@ -248,7 +252,7 @@
     out_last <= checked_last;
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unwrap_clk) begin
     if (rst) begin
       slice_valid <= 1'b0;
       step_valid <= 1'b0;
@@ -264,10 +268,23 @@
     end
   end
 
+  // unit gate
+  // It is open while a pixel is in the pipeline, the row buffer is accessed,
+  // or the unit is in reset. The row buffer itself stays on the free-running
+  // clock, because its clock draws no power in a cycle without an access.
+  assign unwrap_enable = rst | in_valid | slice_valid | step_valid | absolute_valid | checked_valid | out_valid | buffer_enable;
+
+  clock_gate unwrap_clock_gate (
+    .clk         (clk),
+    .enable      (unwrap_enable),
+    .test_enable (test_enable),
+    .gated_clk   (unwrap_clk)
+  );
+
   // reads start with column 3k entering the slice and writes with column 3k + 2
   // leaving the unwrap, so they never share a cycle, not even across rows that
   // follow without a gap
-  always_ff @(posedge clk) begin
+  always_ff @(posedge unwrap_clk) begin
     if (!rst) begin
       assert (!(read_request & write_request));
     end
diff -ru a/rtl/sld_decoder.sv b/rtl/sld_decoder.sv
--- a/rtl/sld_decoder.sv
+++ b/rtl/sld_decoder.sv
@@ -167,6 +167,7 @@
     .clk                 (writer_clk),
     .rst                 (core_reset),
     .rst_next            (core_reset_next),
+    .test_enable         (scan_en),
     .stack_data          (stack_data),
     .stack_valid         (stack_valid),
     .stack_first         (stack_first),
@@ -192,6 +193,7 @@
   decode_sequencer sequencer (
     .clk                      (core_clk),
     .rst                      (core_reset),
+    .test_enable              (scan_en),
     .stack_complete           (stack_complete),
     .complete_half            (complete_half),
     .complete_frame           (complete_frame),
@@ -224,6 +226,7 @@
   stack_store store (
     .clk           (core_clk),
     .rst           (core_reset),
+    .test_enable   (scan_en),
     .write_enable  (store_write_enable),
     .write_address (store_write_address),
     .write_data    (store_write_data),
@@ -273,6 +276,7 @@
   phase_unwrap unwrap (
     .clk                  (core_clk),
     .rst                  (core_reset),
+    .test_enable          (scan_en),
     .in_valid             (front_valid[0]),
     .in_first             (front_first[0]),
     .in_last              (front_last[0]),
@@ -337,6 +341,7 @@
   depth_output depth (
     .clk                (core_clk),
     .rst                (core_reset),
+    .test_enable        (scan_en),
     .in_valid           (match_valid),
     .in_first           (match_first),
     .in_last            (match_last),
@@ -359,6 +364,7 @@
   status_counters status (
     .clk                 (core_clk),
     .rst                 (core_reset),
+    .test_enable         (scan_en),
     .ctrl_clk_phase      (ctrl_clk_phase),
     .status_clear        (status_clear),
     .framing_error_event (framing_error_event),
diff -ru a/rtl/stack_store.sv b/rtl/stack_store.sv
--- a/rtl/stack_store.sv
+++ b/rtl/stack_store.sv
@@ -1,6 +1,7 @@
 module stack_store (
   input  logic                  clk,
   input  logic                  rst,
+  input  logic                  test_enable,
   input  logic [1:0][5:0]       write_enable,
   input  logic [2:0][8:0]       write_address,
   input  logic [2:0][63:0]      write_data,
@@ -26,6 +27,9 @@
   logic [2:0]            pixel_valid;
   logic [2:0]            pixel_first;
   logic [2:0]            pixel_last;
+  logic [1:0]            hold_clk;
+  logic                  select_clk;
+  logic                  select_enable;
 
   function automatic logic [9:0] pixel_of(input logic [59:0] word, input logic [2:0] index);
     case (index)
@@ -85,22 +89,48 @@
   // hold registers, bits 63 to 60 of a beat are never used
   // only the half select and the load enable may sit between A_DOUT and
   // these flops, because the macro read alone takes 6.4 to 6.6 ns
-  always_ff @(posedge clk) begin
-    for (int row = 0; row < 12; row++) begin
+  // The gate of each row parity opens in every cycle in which the load
+  // expression can differ from the register, so the registers keep their
+  // values cycle for cycle.
+  for (genvar parity = 0; parity < 2; parity++) begin : g_hold_gate
+    logic hold_enable;
+
+    assign hold_enable = ~keep[parity] | capture[parity][0] | capture[parity][1];
+
+    clock_gate hold_clock_gate (
+      .clk         (clk),
+      .enable      (hold_enable),
+      .test_enable (test_enable),
+      .gated_clk   (hold_clk[parity])
+    );
+  end
+
+  for (genvar row = 0; row < 12; row++) begin : g_hold
+    always_ff @(posedge hold_clk[row % 2]) begin
       hold[row] <= ({60{capture[row % 2][0]}} & read_data[0][row / 2][59:0]) | ({60{capture[row % 2][1]}} & read_data[1][row / 2][59:0]) | ({60{keep[row % 2]}} & hold[row]);
     end
   end
 
+  // select gate, open while a pixel is in the two select stages and in reset
+  assign select_enable = rst | select_valid | (|pixel_valid) | (|band_valid);
+
+  clock_gate select_clock_gate (
+    .clk         (clk),
+    .enable      (select_enable),
+    .test_enable (test_enable),
+    .gated_clk   (select_clk)
+  );
+
   // pixel select
   // even rows are captured a cycle ahead of odd rows, and are selected a
   // cycle early and then delayed by one register
-  always_ff @(posedge clk) begin
+  always_ff @(posedge select_clk) begin
     for (int row = 0; row < 12; row += 2) begin
       even_pixel[row / 2] <= pixel_of(hold[row], select_index);
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge select_clk) begin
     for (int band = 0; band < 3; band++) begin
       odd_index[band] <= select_index;
       pixel_first[band] <= select_first;
@@ -108,7 +138,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge select_clk) begin
     for (int band = 0; band < 3; band++) begin
       if (rst) begin
         pixel_valid[band] <= 1'b0;
@@ -120,7 +150,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge select_clk) begin
     for (int band = 0; band < 3; band++) begin
       band_first[band] <= pixel_first[band];
       band_last[band] <= pixel_last[band];
diff -ru a/rtl/stack_writer.sv b/rtl/stack_writer.sv
--- a/rtl/stack_writer.sv
+++ b/rtl/stack_writer.sv
@@ -2,6 +2,7 @@
   input  logic                  clk,
   input  logic                  rst,
   input  logic                  rst_next,
+  input  logic                  test_enable,
   input  logic [63:0]           stack_data,
   input  logic                  stack_valid,
   input  logic                  stack_first,
@@ -217,16 +218,32 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int band = 0; band < 3; band++) begin
-      if (write_valid & write_pattern & (write_row[3:2] == band[1:0])) begin
-        store_write_address[band] <= {write_row[0], write_word};
-        store_write_data[band] <= write_data;
-      end
+  // each band's bus and the two reference stages have a gate that opens on
+  // their own load enable, so a bus moves only when its band is written
+  for (genvar band = 0; band < 3; band++) begin : g_band_bus
+    logic bus_enable;
+    logic bus_clk;
+
+    assign bus_enable = write_valid & write_pattern & (write_row[3:2] == band[1:0]);
+
+    clock_gate bus_clock_gate (
+      .clk         (clk),
+      .enable      (bus_enable),
+      .test_enable (test_enable),
+      .gated_clk   (bus_clk)
+    );
+
+    always_ff @(posedge bus_clk) begin
+      store_write_address[band] <= {write_row[0], write_word};
+      store_write_data[band] <= write_data;
     end
   end
 
   // reference write bus, registered at both ends
+  logic ref_slice_enable;
+  logic ref_slice_clk;
+  logic ref_write_clk;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       ref_slice_valid <= 1'b0;
@@ -237,17 +254,32 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (write_valid & ~write_pattern) begin
-      ref_slice_half <= write_half;
-      ref_slice_address <= write_ref_address;
-      ref_slice_data <= write_data;
-    end
-    if (ref_slice_valid) begin
-      ref_write_half <= ref_slice_half;
-      ref_write_address <= ref_slice_address;
-      ref_write_data <= ref_slice_data;
-    end
+  assign ref_slice_enable = write_valid & ~write_pattern;
+
+  clock_gate ref_slice_clock_gate (
+    .clk         (clk),
+    .enable      (ref_slice_enable),
+    .test_enable (test_enable),
+    .gated_clk   (ref_slice_clk)
+  );
+
+  clock_gate ref_write_clock_gate (
+    .clk         (clk),
+    .enable      (ref_slice_valid),
+    .test_enable (test_enable),
+    .gated_clk   (ref_write_clk)
+  );
+
+  always_ff @(posedge ref_slice_clk) begin
+    ref_slice_half <= write_half;
+    ref_slice_address <= write_ref_address;
+    ref_slice_data <= write_data;
+  end
+
+  always_ff @(posedge ref_write_clk) begin
+    ref_write_half <= ref_slice_half;
+    ref_write_address <= ref_slice_address;
+    ref_write_data <= ref_slice_data;
   end
 
   // stack complete, aligned with the write-bus slice
diff -ru a/rtl/status_counters.sv b/rtl/status_counters.sv
--- a/rtl/status_counters.sv
+++ b/rtl/status_counters.sv
@@ -1,6 +1,7 @@
 module status_counters (
   input  logic        clk,
   input  logic        rst,
+  input  logic        test_enable,
   input  logic        ctrl_clk_phase,
   input  logic        status_clear,
   input  logic        framing_error_event,
@@ -50,7 +51,20 @@
 
   assign count_event = {inconsistent_event, ambiguous_event, row_done};
 
-  always_ff @(posedge clk) begin
+  // counter gate, open on an event and in reset
+  logic counter_enable;
+  logic counter_clk;
+
+  assign counter_enable = rst | (|count_event) | framing_error_event;
+
+  clock_gate counter_clock_gate (
+    .clk         (clk),
+    .enable      (counter_enable),
+    .test_enable (test_enable),
+    .gated_clk   (counter_clk)
+  );
+
+  always_ff @(posedge counter_clk) begin
     for (int counter = 0; counter < 3; counter++) begin
       if (rst) begin
         count_low[counter] <= 16'd0;
@@ -70,7 +84,7 @@
   assign ambiguous_count = {count_high[1], count_low[1]};
   assign inconsistent_count = {count_high[2], count_low[2]};
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge counter_clk) begin
     if (rst) begin
       framing_error_count <= 16'd0;
     end else if (framing_error_event) begin
