--- a/rtl/correspondence.sv
+++ b/rtl/correspondence.sv
@@ -358,6 +358,24 @@
     end
   end
 
+  // nearest crossing
+  // The previous pixel's selection k moves with the window, so it names the
+  // same disparity here. It steers only after a modulated, consistent pixel
+  // with a crossing, and never at pixel 0.
+  logic [INDEX_BITS-1:0] previous_index;
+  logic                  previous_usable;
+  logic                  follow_highest;
+  logic [INDEX_BITS-1:0] selected;
+
+  assign follow_highest = previous_usable & ~encode_first
+                        & ({previous_index, 1'b0} > {1'b0, lowest} + {1'b0, highest});
+  assign selected = follow_highest ? highest : lowest;
+
+  always_ff @(posedge clk) begin
+    previous_index <= selected;
+    previous_usable <= encode_any != '0 && encode_flags == 2'b00;
+  end
+
   logic [INDEX_BITS-1:0] index_low;
   logic                  index_found;
   logic                  index_ambiguous;
@@ -368,7 +386,7 @@
   logic                  index_last;
 
   always_ff @(posedge clk) begin
-    index_low <= lowest;
+    index_low <= selected;
     index_found <= encode_any != '0;
     index_ambiguous <= lowest != highest;
     index_phase <= encode_phase;
