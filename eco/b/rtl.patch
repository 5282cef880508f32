--- a/rtl/depth_output.sv
+++ b/rtl/depth_output.sv
@@ -15,7 +15,8 @@
   output logic [3:0]  depth_flags,
   output logic        row_done,
   output logic        ambiguous_event,
-  output logic        inconsistent_event
+  output logic        inconsistent_event,
+  output logic        modulated_inconsistent_event
 );
 
   // flags and row markers
@@ -57,6 +58,7 @@
       row_done <= 1'b0;
       ambiguous_event <= 1'b0;
       inconsistent_event <= 1'b0;
+      modulated_inconsistent_event <= 1'b0;
     end else begin
       depth_valid <= 1'b1;
       depth_first <= marked_first;
@@ -67,6 +69,7 @@
       row_done <= marked_last;
       ambiguous_event <= marked_flags[3];
       inconsistent_event <= marked_flags[1];
+      modulated_inconsistent_event <= marked_flags[1] & ~marked_flags[0];
     end
   end
 
--- a/rtl/status_counters.sv
+++ b/rtl/status_counters.sv
@@ -7,7 +7,10 @@
   input  logic        row_done,
   input  logic        ambiguous_event,
   input  logic        inconsistent_event,
+  input  logic        inconsistency_clear,
+  input  logic        modulated_inconsistent_event,
   output logic        framing_error,
+  output logic        inconsistency,
   output logic [31:0] row_count,
   output logic [15:0] framing_error_count,
   output logic [31:0] ambiguous_count,
@@ -27,6 +30,16 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      inconsistency <= 1'b0;
+    end else if (modulated_inconsistent_event) begin
+      inconsistency <= 1'b1;
+    end else if (inconsistency_clear & ~ctrl_clk_phase) begin
+      inconsistency <= 1'b0;
+    end
+  end
+
   // event counters
   // each 32-bit count is two halves with a registered carry, which keeps the
   // increment to 16 bits and still shows every count in the cycle after its event
--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -22,6 +22,7 @@
   output logic        s_axil_rvalid,
   input  logic        s_axil_rready,
   input  logic        status_framing_error,
+  input  logic        status_inconsistency,
   input  logic [31:0] row_count,
   input  logic [15:0] framing_error_count,
   input  logic [31:0] ambiguous_count,
@@ -30,7 +31,8 @@
   output logic [14:0] residual_threshold,
   output logic [19:0] row_threshold,
   output logic [7:0]  disparity_offset,
-  output logic        status_clear
+  output logic        status_clear,
+  output logic        status_inconsistency_clear
 );
 
   localparam logic [11:0] ID_ADDRESS = 12'h000;
@@ -140,7 +142,7 @@
       RESIDUAL_ADDRESS: read_value[14:0] = residual_threshold;
       ROW_ADDRESS: read_value[19:0] = row_threshold;
       OFFSET_ADDRESS: read_value[7:0] = disparity_offset;
-      STATUS_ADDRESS: read_value[0] = status_framing_error;
+      STATUS_ADDRESS: read_value[1:0] = {status_inconsistency, status_framing_error};
       ROW_COUNT_ADDRESS: read_value = row_count;
       FRAMING_COUNT_ADDRESS: read_value[15:0] = framing_error_count;
       AMBIGUOUS_COUNT_ADDRESS: read_value = ambiguous_count;
@@ -157,8 +159,10 @@
       row_threshold <= ROW_RESET;
       disparity_offset <= OFFSET_RESET;
       status_clear <= 1'b0;
+      status_inconsistency_clear <= 1'b0;
     end else begin
       status_clear <= write_now & (write_address == STATUS_ADDRESS) & write_strobe[0] & write_data[0];
+      status_inconsistency_clear <= write_now & (write_address == STATUS_ADDRESS) & write_strobe[0] & write_data[1];
       if (write_now) begin
         case (write_address)
           MODULATION_ADDRESS: begin
--- a/rtl/sld_decoder.sv
+++ b/rtl/sld_decoder.sv
@@ -116,6 +116,9 @@
   logic        inconsistent_event;
   logic        status_clear;
   logic        status_framing_error;
+  logic        modulated_inconsistent_event;
+  logic        status_inconsistency;
+  logic        status_inconsistency_clear;
   logic [31:0] row_count;
   logic [15:0] framing_error_count;
   logic [31:0] ambiguous_count;
@@ -348,7 +351,8 @@
     .depth_flags        (depth_flags),
     .row_done           (row_done),
     .ambiguous_event    (ambiguous_event),
-    .inconsistent_event (inconsistent_event)
+    .inconsistent_event (inconsistent_event),
+    .modulated_inconsistent_event (modulated_inconsistent_event)
   );
 
   // status and counters, on the free-running clock
@@ -361,7 +365,10 @@
     .row_done            (row_done),
     .ambiguous_event     (ambiguous_event),
     .inconsistent_event  (inconsistent_event),
+    .inconsistency_clear (status_inconsistency_clear),
+    .modulated_inconsistent_event (modulated_inconsistent_event),
     .framing_error       (status_framing_error),
+    .inconsistency       (status_inconsistency),
     .row_count           (row_count),
     .framing_error_count (framing_error_count),
     .ambiguous_count     (ambiguous_count),
@@ -393,6 +400,7 @@
     .s_axil_rvalid        (s_axil_rvalid),
     .s_axil_rready        (s_axil_rready),
     .status_framing_error (status_framing_error),
+    .status_inconsistency (status_inconsistency),
     .row_count            (row_count),
     .framing_error_count  (framing_error_count),
     .ambiguous_count      (ambiguous_count),
@@ -401,7 +409,8 @@
     .residual_threshold   (residual_threshold),
     .row_threshold        (row_threshold),
     .disparity_offset     (disparity_offset),
-    .status_clear         (status_clear)
+    .status_clear         (status_clear),
+    .status_inconsistency_clear (status_inconsistency_clear)
   );
 
   // checks where the writer and the decoder meet
