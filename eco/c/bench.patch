--- a/design.json
+++ b/design.json
@@ -31,12 +31,12 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload",
-                 "+test=stalls +seed=2 +then=eco_b_clear",
+                 "+test=stalls +seed=2 +then=eco_b_clear,eco_c_clear",
                  "+test=framing +then=eco_a_unusable",
                  "+test=core_reset +then=eco_a_pixel0",
-                 "+test=ctrl_reset +then=eco_b_resets",
-                 "+test=registers +then=eco_b_set",
-                 "+test=window +then=eco_a_nearest",
+                 "+test=ctrl_reset +then=eco_b_resets,eco_c_resets",
+                 "+test=registers +then=eco_b_set,eco_c_set",
+                 "+test=window +then=eco_a_nearest,eco_c_flag",
                  "+test=status",
                  "+test=poweron_midframe",
                  "+test=precision +then=eco_a_edges",
--- a/tb/sld_model_pkg.sv
+++ b/tb/sld_model_pkg.sv
@@ -196,6 +196,7 @@
   endfunction
 
   // previous carries the selected index from pixel to pixel, and is -1 after a pixel that gives none
+  // A pixel that the previous one steered is not flagged ambiguous, whichever crossing it takes.
   function automatic depth_pixel_t depth_pixel(input reference_row_t reference, input int column,
                                                input pixel_phase_t phase, input bit consistent,
                                                input int offset, input int width, inout int previous);
@@ -220,7 +221,7 @@
     pixel.flags[0] = !phase.modulated;
     pixel.flags[1] = !consistent;
     pixel.flags[2] = !window.crossing;
-    pixel.flags[3] = window.crossing && window.jh != window.j1;
+    pixel.flags[3] = window.crossing && window.jh != window.j1 && previous < 0;
     previous = phase.modulated && consistent && window.crossing ? selected : -1;
     return pixel;
   endfunction
@@ -421,4 +422,16 @@
     return address == ADDR_STATUS && strobe[0] && data[1];
   endfunction
 
+  // STATUS.AMBIGUOUS is set by a pixel sent with flag 3
+  function automatic bit ambiguity_event(input logic [3:0] flags);
+    /* verilator no_inline_task */
+    return flags[3];
+  endfunction
+
+  function automatic bit clears_ambiguous(input logic [11:0] address, input logic [31:0] data,
+                                         input logic [3:0] strobe);
+    /* verilator no_inline_task */
+    return address == ADDR_STATUS && strobe[0] && data[2];
+  endfunction
+
 endpackage
--- a/tb/sld_decoder_tb.sv
+++ b/tb/sld_decoder_tb.sv
@@ -248,6 +248,10 @@
   bit [CANDIDATES-1:0] inconsistent_candidates = '1;
   bit [CANDIDATES-1:0] inconsistency_candidates = '1;
   bit inconsistency_values [CANDIDATES];
+  longint ambiguity_events [$];
+  longint ambiguity_clears [$];
+  bit [CANDIDATES-1:0] ambiguity_candidates = '1;
+  bit ambiguity_values [CANDIDATES];
 
   // read and write channels of the model slave
   bit address_held = 0;
@@ -365,6 +369,31 @@
       inconsistency_candidates = keep;
   endfunction
 
+  // STATUS.AMBIGUOUS by the same rule
+  function automatic bit ambiguity_value(input longint last_edge, input int delay);
+    int e;
+    longint cleared;
+    cleared = -1;
+    foreach (ambiguity_clears[c])
+      if (ambiguity_clears[c] <= last_edge)
+        cleared = ambiguity_clears[c];
+    e = ambiguity_events.size() - 1;
+    while (e >= 0 && ambiguity_events[e] + delay > last_edge)
+      e--;
+    return e >= 0 && ambiguity_events[e] + delay >= cleared;
+  endfunction
+
+  function automatic void check_ambiguity(input logic seen);
+    bit [CANDIDATES-1:0] keep;
+    keep = 0;
+    for (int i = 0; i < CANDIDATES; i++)
+      keep[i] = ambiguity_candidates[i] && ambiguity_values[i] === seen;
+    if (keep == 0)
+      fail($sformatf("STATUS.AMBIGUOUS reads %b against the model", seen));
+    else
+      ambiguity_candidates = keep;
+  endfunction
+
   // a read taken at control edge read_at sees the core registers after the core edge before it
   function automatic logic [31:0] core_read(input logic [11:0] address, input longint read_at, input int delay);
     longint horizon;
@@ -406,6 +435,8 @@
     status_clears.delete();
     inconsistency_events.delete();
     inconsistency_clears.delete();
+    ambiguity_events.delete();
+    ambiguity_clears.delete();
   endfunction
 
   function automatic void note_regs_change();
@@ -539,6 +570,8 @@
             inconsistent_events.push_back(t);
           if (inconsistency_event(want.flags))
             inconsistency_events.push_back(t);
+          if (ambiguity_event(want.flags))
+            ambiguity_events.push_back(t);
           pixel_index++;
           if (pixel_index == COLUMNS) begin
             latency = t - expected_last_edge[slot];
@@ -668,10 +701,12 @@
             have = candidates_of(read_address);
             keep = 0;
             for (int i = 0; i < CANDIDATES; i++)
-              keep[i] = have[i] && read_values[i] === (read_address == ADDR_STATUS ? s_axil_rdata & ~32'h2
+              keep[i] = have[i] && read_values[i] === (read_address == ADDR_STATUS ? s_axil_rdata & ~32'h6
                                                                                  : s_axil_rdata);
-            if (read_address == ADDR_STATUS)
+            if (read_address == ADDR_STATUS) begin
               check_inconsistency(s_axil_rdata[1]);
+              check_ambiguity(s_axil_rdata[2]);
+            end
             if (keep == 0) begin
               for (int i = 0; i < CANDIDATES; i++)
                 if (have[i]) begin
@@ -722,8 +757,10 @@
       else
         read_values[0] = ctrl_read(regs, s_axil_araddr, width);
       if (s_axil_araddr == ADDR_STATUS)
-        for (int i = 0; i < CANDIDATES; i++)
+        for (int i = 0; i < CANDIDATES; i++) begin
           inconsistency_values[i] = inconsistency_value(t - 1, i + FIRST_DELAY);
+          ambiguity_values[i] = ambiguity_value(t - 1, i + FIRST_DELAY);
+        end
     end
     if (address_now) begin
       address_accepted = 1;
@@ -754,6 +791,8 @@
         status_clears.push_back(t + 1);
       if (clears_inconsistent(address, data, strobe))
         inconsistency_clears.push_back(t + 1);
+      if (clears_ambiguous(address, data, strobe))
+        ambiguity_clears.push_back(t + 1);
     end else if (address_now) begin
       address_held = 1;
       held_address = s_axil_awaddr;
@@ -1264,17 +1303,21 @@
 
   // a reference of period four columns, over which pixels 0 to ambiguous - 1 see several crossings and the
   // rest none, since their q is 65535. Pixels 0 to inconsistent - 1 have band 1 skewed far off.
+  // A pixel counts as ambiguous only when the model flags it, since a pixel that the previous one steers is not.
   function automatic void counter_stack(input int ambiguous, input int inconsistent, input int residual_threshold,
-                                        output int ambiguous_made, output int inconsistent_made,
-                                        output stack_beats_t beats);
+                                        input int modulation_threshold, output int ambiguous_made,
+                                        output int inconsistent_made, output stack_beats_t beats);
     reference_row_t reference;
     pattern_stack_t pattern;
     int unsigned values [PATTERN_ROWS];
     pixel_phase_t pixel;
-    window_result_t window;
+    depth_pixel_t depth;
     real fraction;
+    int previous;
+    int steered;
     ambiguous_made = 0;
     inconsistent_made = 0;
+    previous = -1;
     for (int c = 0; c < COLUMNS; c++)
       reference[c] = 21845 * (c % 4);
     for (int x = 0; x < COLUMNS; x++) begin
@@ -1284,12 +1327,14 @@
                    x < inconsistent ? 1.2 : 0.0);
         for (int p = 0; p < PATTERN_ROWS; p++)
           values[p] = pattern[p][x];
-        pixel = pixel_phase(values, 0, residual_threshold);
-        window = window_search(reference, x, pixel.phase_abs >> 4, -(width / 2), width);
-        if ((window.crossing && window.jh != window.j1) == (x < ambiguous))
+        pixel = pixel_phase(values, modulation_threshold, residual_threshold);
+        steered = previous;
+        depth = depth_pixel(reference, x, pixel, pixel.residual_ok, -(width / 2), width, steered);
+        if (depth.flags[3] == (x < ambiguous))
           break;
       end
-      if (window.crossing && window.jh != window.j1)
+      previous = steered;
+      if (depth.flags[3])
         ambiguous_made++;
       if (!pixel.residual_ok)
         inconsistent_made++;
@@ -2231,15 +2276,17 @@
 
     // carry into the upper halves of AMBIGUOUS_COUNT and INCONSISTENT_COUNT
     // Each count is brought to 65535 exactly at the end of a row, so that the carry waits through the gap
-    // before the next row's first event.
+    // before the next row's first event. Every pixel is made dim, so that none steers the next one and each
+    // pixel with several crossings is flagged.
     wait_cycles(1200);
     axi_write(ADDR_ROW_THRESHOLD, 32'h000F_FFFF);
+    axi_write(ADDR_MODULATION_THRESHOLD, 32'h0000_0FFF);
     ambiguous_left = 65535 - ambiguous_events.size();
     inconsistent_left = 65535 - inconsistent_events.size();
     while (ambiguous_left > 0 || inconsistent_left > 0) begin
       counter_stack(ambiguous_left < COLUMNS ? ambiguous_left : COLUMNS,
                     inconsistent_left < COLUMNS ? inconsistent_left : COLUMNS, regs.residual_threshold,
-                    ambiguous_made, inconsistent_made, source_beats);
+                    regs.modulation_threshold, ambiguous_made, inconsistent_made, source_beats);
       ambiguous_left -= ambiguous_made;
       inconsistent_left -= inconsistent_made;
       send_stack(0);
@@ -2247,7 +2294,8 @@
     if (ambiguous_left != 0 || inconsistent_left != 0)
       fail($sformatf("bench: the counter rows end %0d ambiguous and %0d inconsistent pixels past 65535",
                      -ambiguous_left, -inconsistent_left));
-    counter_stack(COLUMNS, COLUMNS, regs.residual_threshold, ambiguous_made, inconsistent_made, source_beats);
+    counter_stack(COLUMNS, COLUMNS, regs.residual_threshold, regs.modulation_threshold, ambiguous_made,
+                  inconsistent_made, source_beats);
     send_stack(0);
   endtask
 
@@ -2390,7 +2438,8 @@
     case (test_name)
       "workload", "stalls", "framing", "core_reset", "ctrl_reset", "registers", "window", "status",
       "poweron_midframe", "random", "precision", "eco_a_nearest", "eco_a_pixel0", "eco_a_unusable",
-      "eco_a_edges", "eco_b_set", "eco_b_clear", "eco_b_resets": ;
+      "eco_a_edges", "eco_b_set", "eco_b_clear", "eco_b_resets", "eco_c_flag", "eco_c_set", "eco_c_clear",
+      "eco_c_resets": ;
       default: fail($sformatf("bench: no test %s", test_name));
     endcase
   end
@@ -2514,18 +2563,22 @@
     int column;
     logic [15:0] disparity;
     logic [3:0] flags;
+    logic [3:0] flags_known;
   } pixel_check_t;
 
   directed_pixel_t directed_pixels [$];
   directed_scenario_t directed_scenarios [$];
   int directed_offset = 0;
   int directed_next = 0;
+  bit directed_quiet = 0;
   int directed_rows = 0;
   phase_row_t directed_phase;
   pixel_check_t pixel_checks [$];
   int checked_row = -1;
   int checked_column = 0;
   int checks_passed = 0;
+  int directed_flagged = 0;
+  int directed_steered = 0;
 
   function automatic int wrap(input int value, input int period);
     return ((value % period) + period) % period;
@@ -2607,9 +2660,10 @@
   endfunction
 
   // build the row, check that every directed pixel came out as aimed, and give its expected output
+  // Quiet filler pixels have no crossing, so that only directed pixels can be flagged ambiguous.
   function automatic void directed_row(input directed_pixel_t pixels [$], input directed_scenario_t scenes [$],
                                        input int offset, input int width, input ctrl_regs_t regs, input int row,
-                                       inout phase_row_t phase, output pixel_check_t checks [$],
+                                       input bit quiet, inout phase_row_t phase, output pixel_check_t checks [$],
                                        output stack_beats_t beats, output string problem);
     /* verilator no_inline_task */
     reference_row_t reference;
@@ -2632,6 +2686,7 @@
     real target;
     bit fits;
     bit built;
+    bit steered;
     problem = "";
     checks.delete();
 
@@ -2642,7 +2697,7 @@
       owner[c] = -1;
     end
     for (int x = 0; x < COLUMNS; x++) begin
-      target = x % 9 == 4 ? SAW_BASE / 2 : SAW_BASE + (x * 7919) % SAW_SPAN;
+      target = x % 9 == 4 || quiet ? SAW_BASE / 2 : SAW_BASE + (x * 7919) % SAW_SPAN;
       fill_pixel(pattern, state, x, (target + 0.5) / 65536.0, 512.0, 300.0, 0.0, 0.0);
     end
 
@@ -2705,9 +2760,17 @@
         problem = $sformatf("bench: directed pixel %0d of row %0d cannot be built", aimed.column, row);
 
       // expected output from the aimed index, apart from the model
+      // A pixel is steered when the pixel before it is a usable directed one. Flag 3 after a filler that is
+      // not quiet is left to the model, because the filler is not aimed.
+      steered = 0;
+      check.flags_known = 4'b1111;
+      if (i > 0 && pixels[i - 1].column == aimed.column - 1)
+        steered = pixels[i - 1].lowest >= 0 && !pixels[i - 1].dim && !pixels[i - 1].skewed && !pixels[i - 1].moved;
+      else if (aimed.column > 0 && !quiet && aimed.lowest >= 0 && aimed.highest != aimed.lowest)
+        check.flags_known = 4'b0111;
       check.row = row;
       check.column = aimed.column;
-      check.flags = {aimed.lowest >= 0 && aimed.highest != aimed.lowest, aimed.lowest < 0,
+      check.flags = {aimed.lowest >= 0 && aimed.highest != aimed.lowest && !steered, aimed.lowest < 0,
                      aimed.skewed || aimed.moved, aimed.dim};
       check.disparity = 0;
       if (aimed.lowest >= 0) begin
@@ -2732,12 +2795,18 @@
   function automatic void build_directed(output stack_beats_t beats);
     pixel_check_t checks [$];
     string problem;
-    directed_row(directed_pixels, directed_scenarios, directed_offset, width, regs, directed_rows, directed_phase,
-                 checks, beats, problem);
+    directed_row(directed_pixels, directed_scenarios, directed_offset, width, regs, directed_rows, directed_quiet,
+                 directed_phase, checks, beats, problem);
     if (problem != "")
       fail(problem);
-    foreach (checks[i])
+    foreach (checks[i]) begin
       pixel_checks.push_back(checks[i]);
+      if (checks[i].flags_known[3] && checks[i].flags[3])
+        directed_flagged++;
+      if (checks[i].flags_known[3] && !checks[i].flags[3] && directed_pixels[i].lowest >= 0
+          && directed_pixels[i].highest != directed_pixels[i].lowest)
+        directed_steered++;
+    end
     directed_rows++;
   endfunction
 
@@ -2755,7 +2824,8 @@
       end
       if (pixel_checks.size() > 0 && pixel_checks[0].row == checked_row
           && pixel_checks[0].column == checked_column) begin
-        if (depth_disparity !== pixel_checks[0].disparity || depth_flags !== pixel_checks[0].flags)
+        if (depth_disparity !== pixel_checks[0].disparity
+            || (depth_flags & pixel_checks[0].flags_known) !== (pixel_checks[0].flags & pixel_checks[0].flags_known))
           fail($sformatf("directed row %0d pixel %0d: disparity %h flags %b, expected %h %b", checked_row,
                          checked_column, depth_disparity, depth_flags, pixel_checks[0].disparity,
                          pixel_checks[0].flags));
@@ -2777,6 +2847,9 @@
     response_wait = 0;
     checked_row = -1;
     directed_rows = 0;
+    directed_quiet = 0;
+    directed_flagged = 0;
+    directed_steered = 0;
     pixel_checks.delete();
     axi_write(ADDR_MODULATION_THRESHOLD, 600);
   endtask
@@ -2957,6 +3030,10 @@
       "eco_b_set": directed_request = 5;
       "eco_b_clear": directed_request = 6;
       "eco_b_resets": directed_request = 7;
+      "eco_c_flag": directed_request = 10;
+      "eco_c_set": directed_request = 11;
+      "eco_c_clear": directed_request = 13;
+      "eco_c_resets": directed_request = 14;
       default: fail($sformatf("bench: no directed run %s", name));
     endcase
     wait (directed_request == 0);
@@ -3337,4 +3414,412 @@
     directed_request = 0;
   end
 
+  // ECO C, ambiguous status
+  task automatic expect_status(input logic [2:0] value, input string when);
+    logic [31:0] data;
+    axi_read(ADDR_STATUS, data);
+    if (data[2:0] !== value)
+      fail($sformatf("STATUS reads %b %s, expected %b", data[2:0], when, value));
+  endtask
+
+  // an ambiguous pixel after a quiet filler, so that nothing steers it
+  function automatic void flagged_at(input int column);
+    scenario_at(column, 12, "0 12 0");
+  endfunction
+
+  // one pixel of every flag pattern with flag 3 low, ambiguous ones steered to either crossing among them
+  function automatic void steered_scenarios();
+    scenario(12, "11 11 11, 0 12 12, 1 13 13, 7 19 7");
+    scenario(12, "8 8 8, 2 14 2, 11 11 11 dim, none, none dim, none skewed, none dim skewed");
+    scenario(12, "11 11 11, 0 12 12 dim, 11 11 11 skewed");
+    scenario(12, "11 11 11, 0 12 12 skewed, 11 11 11 dim skewed");
+    scenario(12, "11 11 11, 0 12 12 dim skewed");
+  endfunction
+
+  task automatic send_quiet_row(input bit frame);
+    build_directed(source_beats);
+    send_directed(frame);
+    drain_rows();
+  endtask
+
+  // flag 3 is high only where the previous pixel gives no index to follow
+  task automatic run_eco_c_flag();
+    logic [31:0] data;
+    directed_begin();
+    directed_quiet = 1;
+    axi_write(ADDR_ROW_THRESHOLD, 32'h000F_FFFF);
+    for (int row = 0; row < 2; row++) begin
+      directed_start(row == 0 ? -10 : 0);
+      if (row == 0) begin
+
+        // steered to the highest or the lowest crossing, halfway included
+        scenario(12, "11 11 11, 0 12 12, 1 13 13, 7 19 7, 0 12 12, 6 18 6, 0 12 0, 7 19 7, 1 13 1");
+        scenario(12, "8 8 8, 2 14 2");
+        scenario(19, "5 5 5, 0 19 0");
+        scenario(19, "14 14 14, 0 19 19, 0 19 19");
+        scenario(9, "8 17 8, 2 11 11, 0 18 18, 1 19 19, 8 17 17, 0 18 18");
+
+        // steered pixels that are themselves unusable, then the pixel after them
+        scenario(12, "11 11 11, 0 12 12 dim, 1 13 1");
+        scenario(12, "11 11 11, 0 12 12 skewed, 1 13 1");
+        scenario(12, "11 11 11, 0 12 12 dim skewed, 1 13 1");
+
+        // left to the default after a pixel without a crossing, saturated or failing the residual check
+        scenario(12, "0 12 0, 1 13 1");
+        scenario(12, "11 11 11 dim, 0 12 0");
+        scenario(12, "11 11 11 skewed, 0 12 0 dim");
+        scenario(12, "none, 0 12 0 skewed");
+        scenario(12, "none dim, 0 12 0 dim skewed");
+
+        // pixel 1023 leaves a usable index 7 for the next row to ignore
+        scenario_at(1018, 12, "11 11 11, 0 12 12, 0 12 12, 5 5 5, 6 6 6, 7 7 7");
+      end else
+        scenario_at(0, 12, "0 12 0, 1 13 1, 11 11 11, 0 12 12");
+      build_directed(source_beats);
+      send_directed(row == 0);
+      wait_until_edge(last_completion_edge + LATENCY - (COLUMNS - 1) + 200);
+      axi_check(ADDR_AMBIGUOUS_COUNT);
+      axi_check(ADDR_STATUS);
+      drain_rows();
+      axi_check(ADDR_AMBIGUOUS_COUNT);
+    end
+
+    // a pixel that fails only the row-above check, on the same pixels one row apart
+    axi_write(ADDR_ROW_THRESHOLD, 2048);
+    for (int row = 0; row < 2; row++) begin
+      directed_start(-10);
+      scenario(12, row == 0 ? "11 11 11, 11 11 11, 0 12 12" : "11 11 11, 11 11 11 moved, 0 12 0");
+      scenario(12, row == 0 ? "11 11 11, 0 12 12, 1 13 13" : "11 11 11, 0 12 12 moved, 1 13 1");
+      send_quiet_row(row == 0);
+    end
+
+    // only the pixels flagged by hand are counted, since the quiet fillers have no crossing
+    axi_read(ADDR_AMBIGUOUS_COUNT, data);
+    $display("%0d steered ambiguous pixels sent with flag 3 low, %0d with flag 3 high", directed_steered,
+             directed_flagged);
+    if (data !== 32'(directed_flagged))
+      fail($sformatf("AMBIGUOUS_COUNT reads %0d after %0d flagged pixels", data, directed_flagged));
+    if (directed_steered < 20 || directed_flagged < 8)
+      fail("bench: too few steered or flagged pixels");
+    expect_status(3'b110, "after the flagged rows");
+
+    // pixel 0 after a core reset at pixel 600, which cuts off usable pixels in flight that would steer it
+    for (int row = 0; row < 2; row++) begin
+      directed_start(0);
+      if (row == 0) begin
+        scenario_at(596, 12, "11 11 11, 0 12 12, 11 11 11");
+        scenario_at(619, 10, level_six_run(619, 40));
+      end else
+        scenario_at(0, 10, "0 10 0, 9 19 9");
+      build_directed(source_beats);
+      if (row == 0)
+        drop_checks_after(601);
+      send_directed(1);
+      if (row == 0) begin
+        wait_until_edge(last_completion_edge + LATENCY - (COLUMNS - 1) + 600);
+        core_rst_n = 0;
+        wait_cycles(3);
+        core_rst_n = 1;
+        directed_flagged = 0;
+      end
+    end
+    drain_rows();
+    axi_read(ADDR_AMBIGUOUS_COUNT, data);
+    if (data !== 32'(directed_flagged))
+      fail($sformatf("AMBIGUOUS_COUNT reads %0d after a core reset and %0d flagged pixels", data, directed_flagged));
+    expect_status(3'b100, "after pixel 0 of the row after a core reset");
+    directed_end();
+  endtask
+
+  // every pattern with flag 3 high sets STATUS.AMBIGUOUS, and none with it low
+  task automatic run_eco_c_set();
+    directed_begin();
+    directed_quiet = 1;
+    axi_write(ADDR_ROW_THRESHOLD, 32'h000F_FFFF);
+    expect_status(3'b000, "after reset");
+
+    directed_start(-10);
+    steered_scenarios();
+    send_quiet_row(1);
+    expect_status(3'b010, "after a row without a flagged pixel");
+    axi_write(ADDR_STATUS, 32'h0000_0002);
+    expect_status(3'b000, "after a clear of bit 1");
+
+    // pixel 0, then after a pixel without a crossing, saturated or inconsistent, and flagged with each
+    for (int pattern = 0; pattern < 7; pattern++) begin
+      directed_start(pattern == 0 ? 0 : -10);
+      case (pattern)
+        0: scenario_at(0, 12, "0 12 0, 11 11 11");
+        1: scenario(12, "none, 0 12 0");
+        2: scenario(12, "11 11 11 dim, 0 12 0");
+        3: scenario(12, "11 11 11 skewed, 0 12 0");
+        4: scenario(12, "none, 0 12 0 dim");
+        5: scenario(12, "none, 0 12 0 skewed");
+        default: scenario(12, "none, 0 12 0 dim skewed");
+      endcase
+      steered_scenarios();
+      send_quiet_row(0);
+      expect_status(3'b110, $sformatf("after flag pattern %0d", pattern));
+      axi_write(ADDR_STATUS, 32'h0000_0006);
+      expect_status(3'b000, "after a clear of bits 1 and 2");
+    end
+  endtask
+
+  task automatic run_eco_c_set_more();
+
+    // only a write of 1 to bit 2 of STATUS with byte strobe 0 clears it
+    directed_start(-10);
+    flagged_at(300);
+    send_quiet_row(0);
+    expect_status(3'b100, "after a flagged pixel");
+    axi_write(ADDR_STATUS, 32'h0000_0004, 4'b1110);
+    expect_status(3'b100, "after a write without its strobe");
+    axi_write(ADDR_STATUS, 32'h0000_0003);
+    expect_status(3'b100, "after a write of 1 to bits 0 and 1");
+    axi_write(ADDR_STATUS, 32'hFFFF_FFFB);
+    expect_status(3'b100, "after a write of 0 to it");
+
+    // bit 2 written elsewhere, D0 again with its value of -10
+    axi_write(ADDR_DISPARITY_OFFSET, 32'h0000_00F6);
+    axi_write(ADDR_ROW_COUNT, 32'hFFFF_FFFF);
+    axi_write(ADDR_AMBIGUOUS_COUNT, 32'hFFFF_FFFF);
+    axi_write(12'h024, 32'hFFFF_FFFF);
+    axi_write(12'h820, 32'hFFFF_FFFF);
+    expect_status(3'b100, "after writes of bit 2 to other addresses");
+    axi_write(ADDR_STATUS, 32'h0000_0004, 4'b0001);
+    expect_status(3'b000, "after a clear");
+
+    // the three bits apart and together
+    send_raw(0, 0);
+    wait_cycles(20);
+    expect_status(3'b001, "after a framing error");
+    directed_start(-10);
+    scenario(12, "none, 0 12 0 skewed");
+    send_quiet_row(1);
+    expect_status(3'b111, "with all three events");
+    axi_write(ADDR_STATUS, 32'h0000_0004);
+    expect_status(3'b011, "after a clear of bit 2");
+    directed_start(-10);
+    scenario(12, "none, 0 12 0 dim");
+    send_quiet_row(0);
+    expect_status(3'b111, "after a flagged dim pixel");
+    axi_write(ADDR_STATUS, 32'h0000_0003);
+    expect_status(3'b100, "after a clear of bits 0 and 1");
+    send_raw(0, 0);
+    directed_start(-10);
+    scenario(12, "11 11 11 skewed, 0 12 0");
+    send_quiet_row(1);
+    expect_status(3'b111, "with all three events again");
+    axi_write(ADDR_STATUS, 32'h0000_0007);
+    expect_status(3'b000, "after a clear of all three bits");
+    directed_end();
+  endtask
+
+  // a clear meets a flagged pixel at 16 offsets of core edges, as for STATUS.INCONSISTENT
+  task automatic run_eco_c_clear();
+    int offsets [2][$];
+    int outcome [16];
+    int columns [6];
+    int parity;
+    int offset;
+    int pinned;
+    int delay;
+    longint pixel_edge;
+    longint offer_edge;
+    string pattern;
+    logic [31:0] data;
+    directed_begin();
+    directed_quiet = 1;
+    next_fabric();
+    parity = int'(edge_count % 2);
+    for (int o = -12; o <= 3; o++)
+      offsets[wrap(o, 2)].push_back(o);
+
+    for (int row = 0; row < 3; row++) begin
+      directed_start(-10);
+      for (int i = 0; i < (row < 2 ? 6 : 4); i++) begin
+        columns[i] = 60 + 150 * i + i % 2;
+        flagged_at(columns[i]);
+      end
+      build_directed(source_beats);
+      send_directed(1);
+      for (int i = 0; i < (row < 2 ? 6 : 4); i++) begin
+        pixel_edge = last_completion_edge + LATENCY - (COLUMNS - 1) + columns[i];
+        if (offsets[wrap(int'(pixel_edge) - 3 - parity, 2)].size() == 0) begin
+          fail("bench: the clear sweep runs out of offsets of one parity");
+          break;
+        end
+        offset = offsets[wrap(int'(pixel_edge) - 3 - parity, 2)].pop_front();
+        offer_edge = pixel_edge - 3 - offset;
+        wait_until_edge(offer_edge - 40);
+        axi_write(ADDR_STATUS, 32'h0000_0004);
+        fork
+          begin
+            wait_until_edge(offer_edge);
+            axi_write(ADDR_STATUS, 32'h0000_0004);
+          end
+          begin
+            wait_until_edge(offer_edge + 2);
+            axi_check(ADDR_STATUS);
+          end
+        join
+        wait_cycles(30);
+        axi_read(ADDR_STATUS, data);
+        outcome[offset + 12] = data[2];
+      end
+    end
+
+    // cleared while the pixel came first, set by a pixel at the clearing edge or later
+    pattern = "";
+    for (int o = 0; o < 16; o++)
+      pattern = {pattern, outcome[o] ? "1" : "0"};
+    $display("STATUS.AMBIGUOUS after a clear at offsets -12 to 3 from its pixel: %s", pattern);
+    if (pattern != "0000000000001111")
+      fail($sformatf("STATUS.AMBIGUOUS against a clear gives %s, not 0000000000001111", pattern));
+    pinned = 0;
+    for (int i = 0; i < CANDIDATES; i++)
+      if (ambiguity_candidates[i]) begin
+        pinned++;
+        delay = i + FIRST_DELAY;
+      end
+    if (pinned != 1)
+      fail($sformatf("bench: the sweep leaves %0d candidate STATUS.AMBIGUOUS delays", pinned));
+    else begin
+      $display("a pixel shows in STATUS.AMBIGUOUS %0d core edges after it is sent", delay);
+      if (delay != 0)
+        fail("STATUS.AMBIGUOUS is not set in the core cycle after its pixel is sent");
+    end
+
+    // a clear while the decoder idles with its clock gates closed
+    directed_start(-10);
+    flagged_at(500);
+    send_quiet_row(1);
+    wait_cycles(2000);
+    expect_status(3'b100, "after an idle wait");
+    axi_write(ADDR_STATUS, 32'h0000_0004);
+    expect_status(3'b000, "after a clear in idle");
+    directed_end();
+  endtask
+
+  // the bit keeps its value through a control reset and is cleared by a core reset
+  task automatic run_eco_c_resets();
+    logic [31:0] data;
+    directed_begin();
+    directed_quiet = 1;
+    axi_write(ADDR_ROW_THRESHOLD, 32'h000F_FFFF);
+    directed_start(-10);
+    flagged_at(100);
+    send_quiet_row(1);
+    expect_status(3'b100, "before a control reset");
+
+    // control reset in idle, then a read and a clear in the first control cycle
+    next_fabric();
+    ctrl_rst_n = 0;
+    repeat (2) next_fabric();
+    ctrl_rst_n = 1;
+    next_fabric();
+    fork
+      axi_read(ADDR_STATUS, data);
+      axi_write(ADDR_STATUS, 32'h0000_0004);
+    join
+    if (data[2] !== 1'b1)
+      fail("STATUS.AMBIGUOUS is lost in a control reset");
+    expect_status(3'b000, "after a clear in the first control cycle");
+    axi_write(ADDR_MODULATION_THRESHOLD, 600);
+    axi_write(ADDR_ROW_THRESHOLD, 32'h000F_FFFF);
+
+    // control reset in mid-row, while the bit is set and a flagged pixel leaves
+    directed_start(-10);
+    flagged_at(200);
+    flagged_at(500);
+    build_directed(source_beats);
+    send_directed(1);
+    wait_until_edge(last_completion_edge + LATENCY - (COLUMNS - 1) + 300);
+    expect_status(3'b100, "before a control reset in mid-row");
+    axi_write(ADDR_STATUS, 32'h0000_0004);
+    wait_until_edge(last_completion_edge + LATENCY - (COLUMNS - 1) + 450);
+    next_fabric();
+    ctrl_rst_n = 0;
+    wait_until_edge(last_completion_edge + LATENCY - (COLUMNS - 1) + 560);
+    next_fabric();
+    ctrl_rst_n = 1;
+    next_fabric();
+    fork
+      axi_read(ADDR_STATUS, data);
+      axi_write(ADDR_MODULATION_THRESHOLD, 600);
+    join
+    if (data[2] !== 1'b1)
+      fail("STATUS.AMBIGUOUS is not set by a pixel sent during a control reset");
+    axi_write(ADDR_ROW_THRESHOLD, 32'h000F_FFFF);
+    drain_rows();
+    axi_write(ADDR_STATUS, 32'h0000_0004);
+  endtask
+
+  // core reset at pixel 400, after one flagged pixel and before another
+  task automatic run_eco_c_resets_more();
+    directed_start(-10);
+    flagged_at(100);
+    flagged_at(800);
+    build_directed(source_beats);
+    drop_checks_after(400);
+    send_directed(1);
+    wait_until_edge(last_completion_edge + LATENCY - (COLUMNS - 1) + 400);
+    expect_status(3'b100, "before a core reset");
+    core_rst_n = 0;
+    wait_cycles(4);
+    core_rst_n = 1;
+    next_cycle();
+    expect_status(3'b000, "in the first cycle after a core reset");
+    wait_cycles(600);
+    expect_status(3'b000, "after the lost row");
+
+    // the next rows set it again only with a flagged pixel
+    directed_start(-10);
+    steered_scenarios();
+    send_quiet_row(0);
+    axi_write(ADDR_STATUS, 32'h0000_0002);
+    expect_status(3'b000, "after a row without a flagged pixel");
+    directed_start(-10);
+    flagged_at(300);
+    send_quiet_row(0);
+    expect_status(3'b100, "after a flagged pixel");
+    directed_end();
+  endtask
+
+  initial forever begin
+    wait (directed_request == 10);
+    run_eco_c_flag();
+    directed_request = 0;
+  end
+
+  initial forever begin
+    wait (directed_request == 11);
+    run_eco_c_set();
+    directed_request = 12;
+  end
+
+  initial forever begin
+    wait (directed_request == 12);
+    run_eco_c_set_more();
+    directed_request = 0;
+  end
+
+  initial forever begin
+    wait (directed_request == 13);
+    run_eco_c_clear();
+    directed_request = 0;
+  end
+
+  initial forever begin
+    wait (directed_request == 14);
+    run_eco_c_resets();
+    directed_request = 15;
+  end
+
+  initial forever begin
+    wait (directed_request == 15);
+    run_eco_c_resets_more();
+    directed_request = 0;
+  end
+
 endmodule
