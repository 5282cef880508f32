--- a/rtl/correspondence.sv
+++ b/rtl/correspondence.sv
@@ -364,11 +364,12 @@
   // with a crossing, and never at pixel 0.
   logic [INDEX_BITS-1:0] previous_index;
   logic                  previous_usable;
+  logic                  steered;
   logic                  follow_highest;
   logic [INDEX_BITS-1:0] selected;
 
-  assign follow_highest = previous_usable & ~encode_first
-                        & ({previous_index, 1'b0} > {1'b0, lowest} + {1'b0, highest});
+  assign steered = previous_usable & ~encode_first;
+  assign follow_highest = steered & ({previous_index, 1'b0} > {1'b0, lowest} + {1'b0, highest});
   assign selected = follow_highest ? highest : lowest;
 
   always_ff @(posedge clk) begin
@@ -388,7 +389,7 @@
   always_ff @(posedge clk) begin
     index_low <= selected;
     index_found <= encode_any != '0;
-    index_ambiguous <= lowest != highest;
+    index_ambiguous <= lowest != highest && !steered;
     index_phase <= encode_phase;
     index_flags <= encode_flags;
     index_first <= encode_first;
--- a/rtl/status_counters.sv
+++ b/rtl/status_counters.sv
@@ -9,8 +9,10 @@
   input  logic        inconsistent_event,
   input  logic        inconsistency_clear,
   input  logic        modulated_inconsistent_event,
+  input  logic        ambiguous_clear,
   output logic        framing_error,
   output logic        inconsistency,
+  output logic        ambiguous,
   output logic [31:0] row_count,
   output logic [15:0] framing_error_count,
   output logic [31:0] ambiguous_count,
@@ -40,6 +42,16 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      ambiguous <= 1'b0;
+    end else if (ambiguous_event) begin
+      ambiguous <= 1'b1;
+    end else if (ambiguous_clear & ~ctrl_clk_phase) begin
+      ambiguous <= 1'b0;
+    end
+  end
+
   // event counters
   // each 32-bit count is two halves with a registered carry, which keeps the
   // increment to 16 bits and still shows every count in the cycle after its event
--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -23,6 +23,7 @@
   input  logic        s_axil_rready,
   input  logic        status_framing_error,
   input  logic        status_inconsistency,
+  input  logic        status_ambiguous,
   input  logic [31:0] row_count,
   input  logic [15:0] framing_error_count,
   input  logic [31:0] ambiguous_count,
@@ -32,7 +33,8 @@
   output logic [19:0] row_threshold,
   output logic [7:0]  disparity_offset,
   output logic        status_clear,
-  output logic        status_inconsistency_clear
+  output logic        status_inconsistency_clear,
+  output logic        status_ambiguous_clear
 );
 
   localparam logic [11:0] ID_ADDRESS = 12'h000;
@@ -142,7 +144,7 @@
       RESIDUAL_ADDRESS: read_value[14:0] = residual_threshold;
       ROW_ADDRESS: read_value[19:0] = row_threshold;
       OFFSET_ADDRESS: read_value[7:0] = disparity_offset;
-      STATUS_ADDRESS: read_value[1:0] = {status_inconsistency, status_framing_error};
+      STATUS_ADDRESS: read_value[2:0] = {status_ambiguous, status_inconsistency, status_framing_error};
       ROW_COUNT_ADDRESS: read_value = row_count;
       FRAMING_COUNT_ADDRESS: read_value[15:0] = framing_error_count;
       AMBIGUOUS_COUNT_ADDRESS: read_value = ambiguous_count;
@@ -160,9 +162,11 @@
       disparity_offset <= OFFSET_RESET;
       status_clear <= 1'b0;
       status_inconsistency_clear <= 1'b0;
+      status_ambiguous_clear <= 1'b0;
     end else begin
       status_clear <= write_now & (write_address == STATUS_ADDRESS) & write_strobe[0] & write_data[0];
       status_inconsistency_clear <= write_now & (write_address == STATUS_ADDRESS) & write_strobe[0] & write_data[1];
+      status_ambiguous_clear <= write_now & (write_address == STATUS_ADDRESS) & write_strobe[0] & write_data[2];
       if (write_now) begin
         case (write_address)
           MODULATION_ADDRESS: begin
--- a/rtl/sld_decoder.sv
+++ b/rtl/sld_decoder.sv
@@ -119,6 +119,8 @@
   logic        modulated_inconsistent_event;
   logic        status_inconsistency;
   logic        status_inconsistency_clear;
+  logic        status_ambiguous;
+  logic        status_ambiguous_clear;
   logic [31:0] row_count;
   logic [15:0] framing_error_count;
   logic [31:0] ambiguous_count;
@@ -367,8 +369,10 @@
     .inconsistent_event  (inconsistent_event),
     .inconsistency_clear (status_inconsistency_clear),
     .modulated_inconsistent_event (modulated_inconsistent_event),
+    .ambiguous_clear     (status_ambiguous_clear),
     .framing_error       (status_framing_error),
     .inconsistency       (status_inconsistency),
+    .ambiguous           (status_ambiguous),
     .row_count           (row_count),
     .framing_error_count (framing_error_count),
     .ambiguous_count     (ambiguous_count),
@@ -401,6 +405,7 @@
     .s_axil_rready        (s_axil_rready),
     .status_framing_error (status_framing_error),
     .status_inconsistency (status_inconsistency),
+    .status_ambiguous     (status_ambiguous),
     .row_count            (row_count),
     .framing_error_count  (framing_error_count),
     .ambiguous_count      (ambiguous_count),
@@ -410,7 +415,8 @@
     .row_threshold        (row_threshold),
     .disparity_offset     (disparity_offset),
     .status_clear         (status_clear),
-    .status_inconsistency_clear (status_inconsistency_clear)
+    .status_inconsistency_clear (status_inconsistency_clear),
+    .status_ambiguous_clear (status_ambiguous_clear)
   );
 
   // checks where the writer and the decoder meet
