--- a/design.json
+++ b/design.json
@@ -31,11 +31,11 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload",
-                 "+test=stalls +seed=2",
+                 "+test=stalls +seed=2 +then=eco_b_clear",
                  "+test=framing +then=eco_a_unusable",
                  "+test=core_reset +then=eco_a_pixel0",
-                 "+test=ctrl_reset",
-                 "+test=registers",
+                 "+test=ctrl_reset +then=eco_b_resets",
+                 "+test=registers +then=eco_b_set",
                  "+test=window +then=eco_a_nearest",
                  "+test=status",
                  "+test=poweron_midframe",
--- a/tb/sld_model_pkg.sv
+++ b/tb/sld_model_pkg.sv
@@ -409,4 +409,16 @@
     return error ? 1'b1 : (clear ? 1'b0 : status);
   endfunction
 
+  // STATUS.INCONSISTENT is set by a pixel sent modulated but inconsistent
+  function automatic bit inconsistency_event(input logic [3:0] flags);
+    /* verilator no_inline_task */
+    return !flags[0] && flags[1];
+  endfunction
+
+  function automatic bit clears_inconsistent(input logic [11:0] address, input logic [31:0] data,
+                                             input logic [3:0] strobe);
+    /* verilator no_inline_task */
+    return address == ADDR_STATUS && strobe[0] && data[1];
+  endfunction
+
 endpackage
--- a/tb/sld_decoder_tb.sv
+++ b/tb/sld_decoder_tb.sv
@@ -239,11 +239,15 @@
   longint ambiguous_events [$];
   longint inconsistent_events [$];
   longint status_clears [$];
+  longint inconsistency_events [$];
+  longint inconsistency_clears [$];
   bit [CANDIDATES-1:0] status_candidates = '1;
   bit [CANDIDATES-1:0] framing_candidates = '1;
   bit [CANDIDATES-1:0] row_candidates = '1;
   bit [CANDIDATES-1:0] ambiguous_candidates = '1;
   bit [CANDIDATES-1:0] inconsistent_candidates = '1;
+  bit [CANDIDATES-1:0] inconsistency_candidates = '1;
+  bit inconsistency_values [CANDIDATES];
 
   // read and write channels of the model slave
   bit address_held = 0;
@@ -335,6 +339,32 @@
     return status;
   endfunction
 
+  // STATUS.INCONSISTENT after core edge last_edge, when a pixel shows delay edges after it is sent
+  // The latest pixel decides, and it sets the bit unless a later clear came first.
+  function automatic bit inconsistency_value(input longint last_edge, input int delay);
+    int e;
+    longint cleared;
+    cleared = -1;
+    foreach (inconsistency_clears[c])
+      if (inconsistency_clears[c] <= last_edge)
+        cleared = inconsistency_clears[c];
+    e = inconsistency_events.size() - 1;
+    while (e >= 0 && inconsistency_events[e] + delay > last_edge)
+      e--;
+    return e >= 0 && inconsistency_events[e] + delay >= cleared;
+  endfunction
+
+  function automatic void check_inconsistency(input logic seen);
+    bit [CANDIDATES-1:0] keep;
+    keep = 0;
+    for (int i = 0; i < CANDIDATES; i++)
+      keep[i] = inconsistency_candidates[i] && inconsistency_values[i] === seen;
+    if (keep == 0)
+      fail($sformatf("STATUS.INCONSISTENT reads %b against the model", seen));
+    else
+      inconsistency_candidates = keep;
+  endfunction
+
   // a read taken at control edge read_at sees the core registers after the core edge before it
   function automatic logic [31:0] core_read(input logic [11:0] address, input longint read_at, input int delay);
     longint horizon;
@@ -374,6 +404,8 @@
     ambiguous_events.delete();
     inconsistent_events.delete();
     status_clears.delete();
+    inconsistency_events.delete();
+    inconsistency_clears.delete();
   endfunction
 
   function automatic void note_regs_change();
@@ -505,6 +537,8 @@
             ambiguous_events.push_back(t);
           if (want.flags[1])
             inconsistent_events.push_back(t);
+          if (inconsistency_event(want.flags))
+            inconsistency_events.push_back(t);
           pixel_index++;
           if (pixel_index == COLUMNS) begin
             latency = t - expected_last_edge[slot];
@@ -634,7 +668,10 @@
             have = candidates_of(read_address);
             keep = 0;
             for (int i = 0; i < CANDIDATES; i++)
-              keep[i] = have[i] && read_values[i] === s_axil_rdata;
+              keep[i] = have[i] && read_values[i] === (read_address == ADDR_STATUS ? s_axil_rdata & ~32'h2
+                                                                                 : s_axil_rdata);
+            if (read_address == ADDR_STATUS)
+              check_inconsistency(s_axil_rdata[1]);
             if (keep == 0) begin
               for (int i = 0; i < CANDIDATES; i++)
                 if (have[i]) begin
@@ -684,6 +721,9 @@
           read_values[i] = core_read(s_axil_araddr, t, i + FIRST_DELAY);
       else
         read_values[0] = ctrl_read(regs, s_axil_araddr, width);
+      if (s_axil_araddr == ADDR_STATUS)
+        for (int i = 0; i < CANDIDATES; i++)
+          inconsistency_values[i] = inconsistency_value(t - 1, i + FIRST_DELAY);
     end
     if (address_now) begin
       address_accepted = 1;
@@ -712,6 +752,8 @@
       clear = ctrl_write(regs, address, data, strobe);
       if (clear)
         status_clears.push_back(t + 1);
+      if (clears_inconsistent(address, data, strobe))
+        inconsistency_clears.push_back(t + 1);
     end else if (address_now) begin
       address_held = 1;
       held_address = s_axil_awaddr;
@@ -2348,7 +2390,7 @@
     case (test_name)
       "workload", "stalls", "framing", "core_reset", "ctrl_reset", "registers", "window", "status",
       "poweron_midframe", "random", "precision", "eco_a_nearest", "eco_a_pixel0", "eco_a_unusable",
-      "eco_a_edges": ;
+      "eco_a_edges", "eco_b_set", "eco_b_clear", "eco_b_resets": ;
       default: fail($sformatf("bench: no test %s", test_name));
     endcase
   end
@@ -2912,6 +2954,9 @@
       "eco_a_pixel0": directed_request = 2;
       "eco_a_unusable": directed_request = 3;
       "eco_a_edges": directed_request = 4;
+      "eco_b_set": directed_request = 5;
+      "eco_b_clear": directed_request = 6;
+      "eco_b_resets": directed_request = 7;
       default: fail($sformatf("bench: no directed run %s", name));
     endcase
     wait (directed_request == 0);
@@ -2975,4 +3020,321 @@
     end
   end
 
+  // ECO B, inconsistency status
+  task automatic expect_inconsistent(input bit value, input string when);
+    logic [31:0] data;
+    axi_read(ADDR_STATUS, data);
+    if (data[1] !== value)
+      fail($sformatf("STATUS.INCONSISTENT reads %b %s, expected %b", data[1], when, value));
+  endtask
+
+  // one pixel of every flag pattern that must leave the bit alone
+  function automatic void quiet_scenarios();
+    scenario(12, {"11 11 11, 0 12 12, none, 11 11 11 dim, 11 11 11 dim skewed, none dim, none dim skewed, ",
+                  "0 12 0 dim, 1 13 1 dim skewed"});
+  endfunction
+
+  // a pixel that is modulated but fails the fringe-order check
+  function automatic void inconsistent_at(input int column);
+    scenario_at(column, 12, "11 11 11 skewed");
+  endfunction
+
+  task automatic run_eco_b_set();
+    logic [31:0] data;
+    directed_begin();
+    expect_inconsistent(0, "after reset");
+
+    // no other flag pattern sets the bit
+    directed_start(-10);
+    quiet_scenarios();
+    scenario(12, "11 11 11");
+    build_directed(source_beats);
+    send_directed(1);
+    drain_rows();
+    expect_inconsistent(0, "after a row without a modulated inconsistent pixel");
+
+    // a failed residual check sets it
+    directed_start(-10);
+    quiet_scenarios();
+    scenario(12, "11 11 11");
+    inconsistent_at(700);
+    build_directed(source_beats);
+    send_directed(1);
+    drain_rows();
+    expect_inconsistent(1, "after a residual failure");
+
+    // only a write of 1 to bit 1 with its byte strobe clears it
+    axi_write(ADDR_STATUS, 32'h0000_0002, 4'b1110);
+    expect_inconsistent(1, "after a write without its strobe");
+    axi_write(ADDR_STATUS, 32'h0000_0001);
+    expect_inconsistent(1, "after a clear of bit 0");
+    axi_write(ADDR_STATUS, 32'hFFFF_FFFD);
+    expect_inconsistent(1, "after a write of 0 to it");
+
+    // bit 1 written elsewhere, D0 again with its value of -10
+    axi_write(ADDR_DISPARITY_OFFSET, 32'h0000_00F6);
+    expect_inconsistent(1, "after a write of DISPARITY_OFFSET");
+    axi_write(ADDR_ROW_COUNT, 32'hFFFF_FFFF);
+    expect_inconsistent(1, "after a write of ROW_COUNT");
+    axi_write(12'h024, 32'hFFFF_FFFF);
+    expect_inconsistent(1, "after a write to an unlisted address");
+    axi_write(ADDR_STATUS, 32'h0000_0002);
+    expect_inconsistent(0, "after a clear");
+  endtask
+
+  task automatic run_eco_b_set_more();
+    logic [31:0] data;
+
+    // a failed row-above check sets it
+    directed_start(-10);
+    quiet_scenarios();
+    scenario(12, "11 11 11 moved");
+    scenario_at(700, 12, "11 11 11");
+    build_directed(source_beats);
+    send_directed(0);
+    drain_rows();
+    expect_inconsistent(1, "after a row-above failure");
+    axi_write(ADDR_STATUS, 32'h0000_0002);
+    expect_inconsistent(0, "after a clear");
+
+    // inconsistent without a crossing, and inconsistent and ambiguous
+    for (int row = 0; row < 2; row++) begin
+      directed_start(-10);
+      quiet_scenarios();
+      scenario_at(600, 12, row == 0 ? "none skewed" : "11 11 11, 0 12 12 skewed");
+      build_directed(source_beats);
+      send_directed(1);
+      drain_rows();
+      expect_inconsistent(1, row == 0 ? "after an inconsistent pixel without crossing"
+                                      : "after an inconsistent ambiguous pixel");
+      axi_write(ADDR_STATUS, 32'h0000_0002);
+    end
+
+    // bit 0 and bit 1 apart
+    send_raw(0, 0);
+    wait_cycles(20);
+    axi_read(ADDR_STATUS, data);
+    if (data[1:0] !== 2'b01)
+      fail($sformatf("STATUS reads %b after a framing error alone", data[1:0]));
+    directed_start(-10);
+    inconsistent_at(300);
+    build_directed(source_beats);
+    send_directed(1);
+    drain_rows();
+    axi_read(ADDR_STATUS, data);
+    if (data[1:0] !== 2'b11)
+      fail($sformatf("STATUS reads %b with both events", data[1:0]));
+    axi_write(ADDR_STATUS, 32'h0000_0002);
+    axi_read(ADDR_STATUS, data);
+    if (data[1:0] !== 2'b01)
+      fail($sformatf("STATUS reads %b after a clear of bit 1", data[1:0]));
+    axi_write(ADDR_STATUS, 32'h0000_0003);
+    expect_inconsistent(0, "after a clear of both bits");
+    directed_end();
+  endtask
+
+  // a clear meets a pixel at 16 offsets of core edges, each pixel timed from its row's last beat
+  task automatic run_eco_b_clear();
+    int offsets [2][$];
+    int outcome [16];
+    int columns [6];
+    int parity;
+    int offset;
+    int steps;
+    int pinned;
+    int delay;
+    longint pixel_edge;
+    longint offer_edge;
+    string pattern;
+    logic [31:0] data;
+    directed_begin();
+    next_fabric();
+    parity = int'(edge_count % 2);
+    for (int o = -12; o <= 3; o++)
+      offsets[wrap(o, 2)].push_back(o);
+
+    for (int row = 0; row < 3; row++) begin
+      directed_start(-10);
+      for (int i = 0; i < (row < 2 ? 6 : 4); i++) begin
+        columns[i] = 60 + 150 * i + i % 2;
+        inconsistent_at(columns[i]);
+      end
+      build_directed(source_beats);
+      send_directed(1);
+      for (int i = 0; i < (row < 2 ? 6 : 4); i++) begin
+
+        // the write is offered at a fabric edge, taken two core edges later and clears at the next one
+        pixel_edge = last_completion_edge + LATENCY - (COLUMNS - 1) + columns[i];
+        if (offsets[wrap(int'(pixel_edge) - 3 - parity, 2)].size() == 0) begin
+          fail("bench: the clear sweep runs out of offsets of one parity");
+          break;
+        end
+        offset = offsets[wrap(int'(pixel_edge) - 3 - parity, 2)].pop_front();
+        offer_edge = pixel_edge - 3 - offset;
+        wait_until_edge(offer_edge - 40);
+        axi_write(ADDR_STATUS, 32'h0000_0002);
+        fork
+          begin
+            wait_until_edge(offer_edge);
+            axi_write(ADDR_STATUS, 32'h0000_0002);
+          end
+          begin
+            wait_until_edge(offer_edge + 2);
+            axi_check(ADDR_STATUS);
+          end
+        join
+        wait_cycles(30);
+        axi_read(ADDR_STATUS, data);
+        outcome[offset + 12] = data[1];
+      end
+    end
+
+    // cleared while the pixel came first, then set from one offset on
+    pattern = "";
+    steps = 0;
+    for (int o = 0; o < 16; o++) begin
+      pattern = {pattern, outcome[o] ? "1" : "0"};
+      if (o > 0 && outcome[o] != outcome[o - 1])
+        steps++;
+    end
+    $display("STATUS.INCONSISTENT after a clear at offsets -12 to 3 from its pixel: %s", pattern);
+    if (steps != 1 || outcome[0] != 0)
+      fail($sformatf("STATUS.INCONSISTENT against a clear gives %s, not one step from 0 to 1", pattern));
+    pinned = 0;
+    for (int i = 0; i < CANDIDATES; i++)
+      if (inconsistency_candidates[i]) begin
+        pinned++;
+        delay = i + FIRST_DELAY;
+      end
+    if (pinned != 1)
+      fail($sformatf("bench: the sweep leaves %0d candidate STATUS.INCONSISTENT delays", pinned));
+    else
+      $display("a pixel shows in STATUS.INCONSISTENT %0d core edges after it is sent", delay);
+
+    // a clear while the decoder idles with its clock gates closed
+    directed_start(-10);
+    inconsistent_at(500);
+    build_directed(source_beats);
+    send_directed(1);
+    drain_rows();
+    wait_cycles(2000);
+    expect_inconsistent(1, "after an idle wait");
+    axi_write(ADDR_STATUS, 32'h0000_0002);
+    expect_inconsistent(0, "after a clear in idle");
+    directed_end();
+  endtask
+
+  // the bit keeps its value through a control reset and is cleared by a core reset
+  task automatic run_eco_b_resets();
+    logic [31:0] data;
+    directed_begin();
+    directed_start(-10);
+    inconsistent_at(100);
+    build_directed(source_beats);
+    send_directed(1);
+    drain_rows();
+    expect_inconsistent(1, "before a control reset");
+
+    // control reset in idle, then a read and a write in the first control cycle
+    next_fabric();
+    ctrl_rst_n = 0;
+    repeat (2) next_fabric();
+    ctrl_rst_n = 1;
+    next_fabric();
+    fork
+      axi_read(ADDR_STATUS, data);
+      axi_write(ADDR_MODULATION_THRESHOLD, 600);
+    join
+    if (data[1] !== 1'b1)
+      fail("STATUS.INCONSISTENT is lost in a control reset");
+    axi_write(ADDR_STATUS, 32'h0000_0002);
+    expect_inconsistent(0, "after a clear");
+
+    // the pixel leaves while the control domain is in reset
+    directed_start(-10);
+    inconsistent_at(500);
+    build_directed(source_beats);
+    send_directed(1);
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
+    if (data[1] !== 1'b1)
+      fail("STATUS.INCONSISTENT is not set by a pixel sent during a control reset");
+    drain_rows();
+    axi_write(ADDR_STATUS, 32'h0000_0002);
+  endtask
+
+  // core reset at pixel 400, after one inconsistent pixel and before another
+  task automatic run_eco_b_resets_more();
+    directed_start(-10);
+    inconsistent_at(100);
+    inconsistent_at(800);
+    build_directed(source_beats);
+    drop_checks_after(400);
+    send_directed(1);
+    wait_until_edge(last_completion_edge + LATENCY - (COLUMNS - 1) + 400);
+    expect_inconsistent(1, "before a core reset");
+    core_rst_n = 0;
+    wait_cycles(4);
+    core_rst_n = 1;
+    next_cycle();
+    expect_inconsistent(0, "in the first cycle after a core reset");
+    wait_cycles(600);
+    expect_inconsistent(0, "after the lost row");
+
+    // the next rows set it again only with a modulated inconsistent pixel
+    directed_start(-10);
+    quiet_scenarios();
+    build_directed(source_beats);
+    send_directed(0);
+    drain_rows();
+    expect_inconsistent(0, "after a row without a modulated inconsistent pixel");
+    directed_start(-10);
+    inconsistent_at(300);
+    build_directed(source_beats);
+    send_directed(0);
+    drain_rows();
+    expect_inconsistent(1, "after a residual failure");
+    directed_end();
+  endtask
+
+  // the longer runs go on in a second process
+  initial forever begin
+    wait (directed_request == 5);
+    run_eco_b_set();
+    directed_request = 8;
+  end
+
+  initial forever begin
+    wait (directed_request == 8);
+    run_eco_b_set_more();
+    directed_request = 0;
+  end
+
+  initial forever begin
+    wait (directed_request == 6);
+    run_eco_b_clear();
+    directed_request = 0;
+  end
+
+  initial forever begin
+    wait (directed_request == 7);
+    run_eco_b_resets();
+    directed_request = 9;
+  end
+
+  initial forever begin
+    wait (directed_request == 9);
+    run_eco_b_resets_more();
+    directed_request = 0;
+  end
+
 endmodule
