--- a/design.json
+++ b/design.json
@@ -30,9 +30,18 @@
     "data": [],
     "seconds": 40,
     "timescale": "1ns/1ps",
-    "plusargs": ["+test=workload", "+test=stalls +seed=2", "+test=framing", "+test=core_reset",
-                 "+test=ctrl_reset", "+test=registers", "+test=window", "+test=status",
-                 "+test=poweron_midframe", "+test=precision", "+test=random +seed=1", "+test=random +seed=2"]
+    "plusargs": ["+test=workload",
+                 "+test=stalls +seed=2",
+                 "+test=framing +then=eco_a_unusable",
+                 "+test=core_reset +then=eco_a_pixel0",
+                 "+test=ctrl_reset",
+                 "+test=registers",
+                 "+test=window +then=eco_a_nearest",
+                 "+test=status",
+                 "+test=poweron_midframe",
+                 "+test=precision +then=eco_a_edges",
+                 "+test=random +seed=1",
+                 "+test=random +seed=2"]
   },
   "spec": "doc/specification.rst",
   "model": "tb/sld_model_pkg.sv",
--- a/tb/sld_model_pkg.sv
+++ b/tb/sld_model_pkg.sv
@@ -189,9 +189,16 @@
     return result;
   endfunction
 
+  // of several crossings, the one nearest the index that the previous pixel selected, or -1 for none
+  function automatic int nearest_crossing(input window_result_t window, input int previous);
+    /* verilator no_inline_task */
+    return previous >= 0 && 2 * previous > window.j1 + window.jh ? window.jh : window.j1;
+  endfunction
+
+  // previous carries the selected index from pixel to pixel, and is -1 after a pixel that gives none
   function automatic depth_pixel_t depth_pixel(input reference_row_t reference, input int column,
                                                input pixel_phase_t phase, input bit consistent,
-                                               input int offset, input int width);
+                                               input int offset, input int width, inout int previous);
     /* verilator no_inline_task */
     depth_pixel_t pixel;
     window_result_t window;
@@ -199,19 +206,22 @@
     int unsigned low;
     int unsigned high;
     int fraction;
+    int selected;
     q = phase.phase_abs >> 4;
     window = window_search(reference, column, q, offset, width);
+    selected = nearest_crossing(window, previous);
     pixel.disparity = 0;
     if (window.crossing) begin
-      low = reference[column + offset + window.j1];
-      high = reference[column + offset + window.j1 + 1];
+      low = reference[column + offset + selected];
+      high = reference[column + offset + selected + 1];
       fraction = int'((256 * longint'(q - low)) / longint'(high - low));
-      pixel.disparity = 16'((256 * (offset + window.j1) + fraction) & 65535);
+      pixel.disparity = 16'((256 * (offset + selected) + fraction) & 65535);
     end
     pixel.flags[0] = !phase.modulated;
     pixel.flags[1] = !consistent;
     pixel.flags[2] = !window.crossing;
     pixel.flags[3] = window.crossing && window.jh != window.j1;
+    previous = phase.modulated && consistent && window.crossing ? selected : -1;
     return pixel;
   endfunction
 
@@ -225,6 +235,8 @@
     int unsigned values [PATTERN_ROWS];
     bit above_ok;
     int step;
+    int previous;
+    previous = -1;
     for (int x = 0; x < COLUMNS; x++) begin
       for (int p = 0; p < PATTERN_ROWS; p++)
         values[p] = pattern[p][x];
@@ -232,7 +244,7 @@
       step = int'(pixel.phase_abs) - int'(above_phase[x]);
       above_ok = !settings.check_above || !above_valid[x] || magnitude(step) <= settings.row_threshold;
       depth[x] = depth_pixel(reference, x, pixel, pixel.residual_ok && above_ok,
-                             settings.disparity_offset, settings.window_columns);
+                             settings.disparity_offset, settings.window_columns, previous);
       phase[x] = pixel.phase_abs;
       valid[x] = pixel.modulated && pixel.residual_ok;
     end
--- a/tb/sld_decoder_tb.sv
+++ b/tb/sld_decoder_tb.sv
@@ -1546,6 +1546,7 @@
   task automatic finish_run();
     int guard;
     logic [31:0] data;
+    run_followers();
     drive_idle();
     guard = 0;
     while ((row_active || ring_head != ring_tail) && guard < 3000) begin
@@ -2346,7 +2347,8 @@
     next_cycle();
     case (test_name)
       "workload", "stalls", "framing", "core_reset", "ctrl_reset", "registers", "window", "status",
-      "poweron_midframe", "random", "precision": ;
+      "poweron_midframe", "random", "precision", "eco_a_nearest", "eco_a_pixel0", "eco_a_unusable",
+      "eco_a_edges": ;
       default: fail($sformatf("bench: no test %s", test_name));
     endcase
   end
@@ -2438,5 +2440,539 @@
       finish_run();
     end
   end
+
+  // directed rows for the engineering changes
+  // A row is a sawtooth reference with directed scenarios in it. Each scenario has its own period, so that a
+  // pixel's q picks one sawtooth level and crosses it once every period columns.
+  localparam int SAW_BASE = 4000;
+  localparam int SAW_SPAN = 56000;
+  localparam int FILLER_PERIOD = 12;
+  localparam int DIRECTED_WIDTH = 20;
+
+  // a pixel's wanted crossings (lowest and highest index, -1 for none), the index it must select, and what
+  // spoils it: a low modulation, a skewed band 1 that fails the residual check, or a phase moved from the row above
+  typedef struct {
+    int column;
+    int lowest;
+    int highest;
+    int selected;
+    bit dim;
+    bit skewed;
+    bit moved;
+  } directed_pixel_t;
+
+  typedef struct {
+    int first;
+    int last;
+    int period;
+  } directed_scenario_t;
+
+  typedef struct {
+    int row;
+    int column;
+    logic [15:0] disparity;
+    logic [3:0] flags;
+  } pixel_check_t;
+
+  directed_pixel_t directed_pixels [$];
+  directed_scenario_t directed_scenarios [$];
+  int directed_offset = 0;
+  int directed_next = 0;
+  int directed_rows = 0;
+  phase_row_t directed_phase;
+  pixel_check_t pixel_checks [$];
+  int checked_row = -1;
+  int checked_column = 0;
+  int checks_passed = 0;
+
+  function automatic int wrap(input int value, input int period);
+    return ((value % period) + period) % period;
+  endfunction
+
+  function automatic void directed_start(input int offset);
+    directed_pixels.delete();
+    directed_scenarios.delete();
+    directed_offset = offset;
+    directed_next = offset < 0 ? 2 - offset : 2;
+  endfunction
+
+  // a scenario's pixels as text, for example "none, 11 11 11, 0 12 12 dim": the lowest and the highest crossing
+  // index and the index to select, or none, then what spoils the pixel
+  function automatic void plan_scenario(inout directed_scenario_t scenes [$], inout directed_pixel_t pixels [$],
+                                        input int first, input int period, input string text, output string problem);
+    /* verilator no_inline_task */
+    directed_scenario_t scene;
+    directed_pixel_t pixel;
+    string words [$];
+    string word;
+    int column;
+    int next;
+    problem = "";
+    word = "";
+    column = first;
+    for (int i = 0; i <= text.len(); i++)
+      if (i < text.len() && text[i] != " " && text[i] != ",")
+        word = {word, text.substr(i, i)};
+      else begin
+        if (word.len() > 0)
+          words.push_back(word);
+        word = "";
+        if (i == text.len() || text[i] == ",") begin
+          pixel.column = column;
+          pixel.lowest = -1;
+          pixel.highest = -1;
+          pixel.selected = -1;
+          pixel.dim = 0;
+          pixel.skewed = 0;
+          pixel.moved = 0;
+          next = 1;
+          if (words.size() >= 3 && words[0] != "none") begin
+            pixel.lowest = words[0].atoi();
+            pixel.highest = words[1].atoi();
+            pixel.selected = words[2].atoi();
+            next = 3;
+          end else if (words.size() == 0 || words[0] != "none")
+            problem = $sformatf("bench: no pixel in \"%s\"", text);
+          for (int w = next; w < words.size(); w++)
+            case (words[w])
+              "dim": pixel.dim = 1;
+              "skewed": pixel.skewed = 1;
+              "moved": pixel.moved = 1;
+              default: problem = $sformatf("bench: %s in \"%s\"", words[w], text);
+            endcase
+          pixels.push_back(pixel);
+          words.delete();
+          column++;
+        end
+      end
+    scene.first = first;
+    scene.last = column - 1;
+    scene.period = period;
+    scenes.push_back(scene);
+  endfunction
+
+  function automatic void scenario_at(input int first, input int period, input string text);
+    string problem;
+    plan_scenario(directed_scenarios, directed_pixels, first, period, text, problem);
+    if (problem != "")
+      fail(problem);
+    directed_next = directed_scenarios[directed_scenarios.size() - 1].last + width + 2;
+  endfunction
+
+  // the next scenario clear of the windows of the last one
+  function automatic void scenario(input int period, input string text);
+    scenario_at(directed_next, period, text);
+  endfunction
+
+  // build the row, check that every directed pixel came out as aimed, and give its expected output
+  function automatic void directed_row(input directed_pixel_t pixels [$], input directed_scenario_t scenes [$],
+                                       input int offset, input int width, input ctrl_regs_t regs, input int row,
+                                       inout phase_row_t phase, output pixel_check_t checks [$],
+                                       output stack_beats_t beats, output string problem);
+    /* verilator no_inline_task */
+    reference_row_t reference;
+    pattern_stack_t pattern;
+    int unsigned values [PATTERN_ROWS];
+    int owner [COLUMNS];
+    longint unsigned state;
+    pixel_phase_t pixel;
+    window_result_t window;
+    directed_pixel_t aimed;
+    directed_scenario_t scene;
+    pixel_check_t check;
+    int low;
+    int high;
+    int start;
+    int column;
+    int last_column;
+    int unsigned q;
+    real position;
+    real target;
+    bit fits;
+    bit built;
+    problem = "";
+    checks.delete();
+
+    // filler reference and pixels, set by the column alone so that a row can be built again
+    state = 64'h2545_F491_4F6C_DD1D;
+    for (int c = 0; c < COLUMNS; c++) begin
+      reference[c] = SAW_BASE + SAW_SPAN / FILLER_PERIOD * (c % FILLER_PERIOD);
+      owner[c] = -1;
+    end
+    for (int x = 0; x < COLUMNS; x++) begin
+      target = x % 9 == 4 ? SAW_BASE / 2 : SAW_BASE + (x * 7919) % SAW_SPAN;
+      fill_pixel(pattern, state, x, (target + 0.5) / 65536.0, 512.0, 300.0, 0.0, 0.0);
+    end
+
+    // scenario references, each started where no aimed pixel falls on the level that never crosses
+    last_column = -1;
+    foreach (scenes[s]) begin
+      scene = scenes[s];
+      if (scene.first <= last_column)
+        problem = $sformatf("bench: directed scenario at %0d is out of order", scene.first);
+      last_column = scene.last;
+      low = scene.first + offset;
+      high = scene.last + offset + width;
+      low = low < 0 ? 0 : low;
+      high = high > COLUMNS - 1 ? COLUMNS - 1 : high;
+      start = -1;
+      for (int t = 0; t < scene.period && start < 0; t++) begin
+        fits = 1;
+        foreach (pixels[i])
+          if (pixels[i].column >= scene.first && pixels[i].column <= scene.last && pixels[i].lowest >= 0
+              && wrap(pixels[i].column + offset + pixels[i].lowest - t, scene.period) == scene.period - 1)
+            fits = 0;
+        if (fits)
+          start = t;
+      end
+      if (start < 0)
+        problem = $sformatf("bench: directed scenario at %0d has no sawtooth phase", scene.first);
+      for (int c = low; c <= high; c++) begin
+        if (owner[c] >= 0)
+          problem = $sformatf("bench: directed scenarios at %0d and %0d overlap", scenes[owner[c]].first,
+                              scene.first);
+        owner[c] = s;
+        reference[c] = SAW_BASE + SAW_SPAN / scene.period * wrap(c - start, scene.period);
+      end
+    end
+
+    // aimed pixels, tried at several places within their level
+    foreach (pixels[i]) begin
+      aimed = pixels[i];
+      built = 0;
+      for (int attempt = 0; attempt < 24 && !built; attempt++) begin
+        position = 0.2 + 0.6 * real'((aimed.column * 5 + attempt * 7) % 13) / 12.0;
+        if (aimed.lowest >= 0) begin
+          column = aimed.column + offset + aimed.lowest;
+          target = real'(reference[column]) + position * real'(reference[column + 1] - reference[column]);
+        end else
+          target = SAW_BASE / 2 + 16 * attempt;
+        fill_pixel(pattern, state, aimed.column, (target + 0.5) / 65536.0, aimed.dim ? 900.0 : 512.0,
+                   aimed.dim ? 150.0 : 300.0, 0.0, aimed.skewed ? 0.08 : 0.0);
+        for (int p = 0; p < PATTERN_ROWS; p++)
+          values[p] = pattern[p][aimed.column];
+        pixel = pixel_phase(values, regs.modulation_threshold, regs.residual_threshold);
+        window = window_search(reference, aimed.column, pixel.phase_abs >> 4, offset, width);
+        built = pixel.modulated == !aimed.dim && pixel.residual_ok == !aimed.skewed
+                && (!aimed.moved || magnitude(int'(pixel.phase_abs) - int'(phase[aimed.column]))
+                                    > int'(regs.row_threshold))
+                && window.crossing == (aimed.lowest >= 0)
+                && (!window.crossing || window.j1 == aimed.lowest && window.jh == aimed.highest);
+      end
+      if (!built)
+        problem = $sformatf("bench: directed pixel %0d of row %0d cannot be built", aimed.column, row);
+
+      // expected output from the aimed index, apart from the model
+      check.row = row;
+      check.column = aimed.column;
+      check.flags = {aimed.lowest >= 0 && aimed.highest != aimed.lowest, aimed.lowest < 0,
+                     aimed.skewed || aimed.moved, aimed.dim};
+      check.disparity = 0;
+      if (aimed.lowest >= 0) begin
+        q = pixel.phase_abs >> 4;
+        column = aimed.column + offset + aimed.selected;
+        check.disparity = 16'((256 * (offset + aimed.selected)
+                               + int'(256 * (q - reference[column]) / (reference[column + 1] - reference[column])))
+                              & 65535);
+      end
+      checks.push_back(check);
+    end
+
+    for (int x = 0; x < COLUMNS; x++) begin
+      for (int p = 0; p < PATTERN_ROWS; p++)
+        values[p] = pattern[p][x];
+      pixel = pixel_phase(values, 0, 32767);
+      phase[x] = pixel.phase_abs;
+    end
+    pack_stack(reference, pattern, 64'hC3A5_0F1E_96B4_7D28 ^ longint'(row), beats);
+  endfunction
+
+  function automatic void build_directed(output stack_beats_t beats);
+    pixel_check_t checks [$];
+    string problem;
+    directed_row(directed_pixels, directed_scenarios, directed_offset, width, regs, directed_rows, directed_phase,
+                 checks, beats, problem);
+    if (problem != "")
+      fail(problem);
+    foreach (checks[i])
+      pixel_checks.push_back(checks[i]);
+    directed_rows++;
+  endfunction
+
+  // directed pixels against their expectations
+  always @(negedge core_clk)
+    if (depth_valid === 1'b1) begin
+      if (depth_first === 1'b1) begin
+        checked_row++;
+        checked_column = 0;
+      end
+      while (pixel_checks.size() > 0 && (pixel_checks[0].row < checked_row
+             || pixel_checks[0].row == checked_row && pixel_checks[0].column < checked_column)) begin
+        fail($sformatf("directed row %0d pixel %0d was never sent", pixel_checks[0].row, pixel_checks[0].column));
+        void'(pixel_checks.pop_front());
+      end
+      if (pixel_checks.size() > 0 && pixel_checks[0].row == checked_row
+          && pixel_checks[0].column == checked_column) begin
+        if (depth_disparity !== pixel_checks[0].disparity || depth_flags !== pixel_checks[0].flags)
+          fail($sformatf("directed row %0d pixel %0d: disparity %h flags %b, expected %h %b", checked_row,
+                         checked_column, depth_disparity, depth_flags, pixel_checks[0].disparity,
+                         pixel_checks[0].flags));
+        else
+          checks_passed++;
+        void'(pixel_checks.pop_front());
+      end
+      checked_column++;
+    end
+
+  task automatic directed_begin();
+    power_on();
+    read_config();
+    if (width != DIRECTED_WIDTH)
+      fail($sformatf("bench: the directed rows are laid out for a window of %0d columns", DIRECTED_WIDTH));
+    ready_percent = 100;
+    gap_percent = 0;
+    write_lead = 0;
+    response_wait = 0;
+    checked_row = -1;
+    directed_rows = 0;
+    pixel_checks.delete();
+    axi_write(ADDR_MODULATION_THRESHOLD, 600);
+  endtask
+
+  // the offset is written in mid-stack, so that it takes effect at this row's decode start
+  task automatic send_directed(input bit frame);
+    fork
+      send_stack(frame);
+      begin
+        wait_beat(600);
+        if (directed_offset != signed_offset(regs.disparity_offset))
+          write_offset(directed_offset);
+      end
+    join
+  endtask
+
+  task automatic drain_rows();
+    int guard;
+    drive_idle();
+    guard = 0;
+    while ((row_active || ring_head != ring_tail) && guard < 3000) begin
+      next_cycle();
+      guard++;
+    end
+    wait_cycles(40);
+  endtask
+
+  task automatic directed_end();
+    drain_rows();
+    if (pixel_checks.size() > 0)
+      fail($sformatf("%0d directed pixels were never sent", pixel_checks.size()));
+    $display("%0d directed pixels as expected", checks_passed);
+  endtask
+
+  function automatic void drop_checks_after(input int column);
+    pixel_check_t kept [$];
+    foreach (pixel_checks[i])
+      if (pixel_checks[i].row != directed_rows - 1 || pixel_checks[i].column <= column)
+        kept.push_back(pixel_checks[i]);
+    pixel_checks = kept;
+  endfunction
+
+  // ECO A, nearest crossing
+  task automatic run_eco_a_nearest();
+    directed_begin();
+    axi_write(ADDR_ROW_THRESHOLD, 32'h000F_FFFF);
+    for (int row = 0; row < 2; row++) begin
+      directed_start(row == 0 ? -10 : -2);
+
+      // previous index nearer the highest or the lowest crossing, or halfway
+      scenario(12, "11 11 11, 0 12 12");
+      scenario(12, "8 8 8, 7 19 7");
+      scenario(12, "11 11 11, 7 19 7");
+      scenario(12, "8 8 8, 0 12 12");
+      scenario(12, "8 8 8, 2 14 2");
+      scenario(12, "11 11 11, 5 17 5");
+      scenario(12, "8 8 8, 1 13 13");
+      scenario(12, "8 8 8, 3 15 3");
+
+      // a run of ambiguous pixels after a good one
+      scenario(12, "11 11 11, 0 12 12, 1 13 13, 7 19 7, 0 12 12, 6 18 6, 0 12 0, 7 19 7, 1 13 1");
+
+      // three crossings, where only the lowest and the highest are candidates
+      scenario(9, "none, 8 17 8, 2 11 11, 0 18 18, 1 19 19, 8 17 17, 0 18 18");
+      scenario(8, "none, 3 19 3, 7 15 7, 1 17 1, 4 12 4, 0 16 0");
+
+      build_directed(source_beats);
+      send_directed(row == 0);
+    end
+    directed_end();
+  endtask
+
+  // pixels between sawtooth levels 6 and 7 of period 10, each with crossings at index and index + 10
+  function automatic string level_six_run(input int first, input int count);
+    string text;
+    int index;
+    text = "";
+    for (int c = first; c < first + count; c++) begin
+      index = wrap(6 - c, 10);
+      text = {text, c == first ? "" : ", ", $sformatf("%0d %0d %0d", index, index + 10, index)};
+    end
+    return text;
+  endfunction
+
+  // pixel 0 follows no pixel: not the last of the row before, nor one cut off by a core reset
+  task automatic run_eco_a_pixel0();
+    directed_begin();
+    axi_write(ADDR_ROW_THRESHOLD, 32'h000F_FFFF);
+    for (int row = 0; row < 5; row++) begin
+      directed_start(row == 1 ? -20 : 0);
+      if (row == 1)
+        scenario_at(1019, 24, "19 19 19, 19 19 19, 19 19 19, 19 19 19, 19 19 19");
+      else if (row == 4)
+        scenario_at(0, 10, "0 10 0, 9 19 9");
+      else
+        scenario_at(0, 12, "2 14 2, 1 13 1, 11 11 11, 0 12 12");
+
+      // The pixels still in flight at the core reset pass the window just ahead of the next row's pixel 0. Each
+      // is usable there with crossings at 6 and 16, so a pixel 0 that followed one would take index 10, not 0.
+      if (row == 3) begin
+        scenario_at(596, 12, "11 11 11, 0 12 12, 11 11 11");
+        scenario_at(619, 10, level_six_run(619, 40));
+      end
+      build_directed(source_beats);
+      if (row == 3)
+        drop_checks_after(601);
+      send_directed(row == 0);
+
+      // core reset while pixel 600 leaves
+      if (row == 3) begin
+        wait_until_edge(last_completion_edge + LATENCY - (COLUMNS - 1) + 600);
+        core_rst_n = 0;
+        wait_cycles(3);
+        core_rst_n = 1;
+      end
+    end
+    directed_end();
+  endtask
+
+  // a pixel that is not modulated, not consistent or has no crossing gives no index to follow
+  task automatic run_eco_a_unusable();
+    directed_begin();
+    for (int row = 0; row < 2; row++) begin
+      directed_start(-10);
+
+      // pixel 99 saturated and crossing at 16, pixel 100 crossing at 5 and 14
+      scenario_at(96, 9, "none, 8 17 8, 3 12 12, 7 16 16 dim, 5 14 5");
+
+      scenario(12, "11 11 11, 11 11 11 dim, 0 12 0");
+      scenario(12, "11 11 11, 11 11 11 skewed, 0 12 0");
+      scenario(12, "11 11 11, 11 11 11 dim skewed, 0 12 0");
+      scenario(12, "11 11 11, none, 0 12 0");
+      scenario(12, row == 1 ? "11 11 11, 11 11 11 moved, 0 12 0" : "11 11 11, 11 11 11, 0 12 12");
+      scenario(12, "10 10 10 dim, 11 11 11, 0 12 12");
+      scenario(12, "11 11 11, 0 12 12, 1 13 13 dim, 0 12 0, 1 13 1");
+      scenario(12, "11 11 11, 0 12 12, 0 12 12 skewed, 1 13 1");
+
+      // the second row is checked against the first, and only the moved pixel fails that check
+      build_directed(source_beats);
+      send_directed(row == 0);
+    end
+    directed_end();
+  endtask
+
+  // window ends, the first column of a row and the last
+  task automatic run_eco_a_edges();
+    directed_begin();
+    axi_write(ADDR_ROW_THRESHOLD, 32'h000F_FFFF);
+    for (int row = 0; row < 2; row++) begin
+      directed_start(-16);
+      scenario_at(0, 8, row == 0
+                  ? "16 16 16, 15 15 15, 14 14 14, 13 13 13, 16 16 16, 11 19 19, 10 18 18, none, 8 16 8, 7 15 7, 6 14 6, 5 13 5, 4 12 4"
+                  : "16 16 16, 15 15 15, 14 14 14, 13 13 13, 12 12 12, 11 19 11, 10 18 10");
+      scenario(19, "10 10 10, 0 19 19, 0 19 19");
+      scenario(19, "9 9 9, 0 19 0, 0 19 0");
+
+      // the last column closes a crossing at index 19 of pixel 1019, and opens none beyond it
+      scenario_at(1015, 9, row == 0
+                  ? "none, 8 17 8, 2 11 11, 0 18 18, 1 19 19, 0 18 18, 8 17 17, 7 16 16, 6 15 15"
+                  : "none, 8 17 8, 2 11 11, 0 18 18, 1 19 19, 0 18 18, 8 17 17, 8 8 8, 7 7 7");
+      build_directed(source_beats);
+      send_directed(row == 0);
+    end
+    directed_end();
+  endtask
+
+  // Each directed run has a process of its own, started by number, because a run inlined into the process of
+  // every main run makes the compiled bench too large to build.
+  int directed_request = 0;
+
+  task automatic run_directed(input string name);
+    $display("directed run %s", name);
+    case (name)
+      "eco_a_nearest": directed_request = 1;
+      "eco_a_pixel0": directed_request = 2;
+      "eco_a_unusable": directed_request = 3;
+      "eco_a_edges": directed_request = 4;
+      default: fail($sformatf("bench: no directed run %s", name));
+    endcase
+    wait (directed_request == 0);
+  endtask
+
+  initial forever begin
+    wait (directed_request == 1);
+    run_eco_a_nearest();
+    directed_request = 0;
+  end
+
+  initial forever begin
+    wait (directed_request == 2);
+    run_eco_a_pixel0();
+    directed_request = 0;
+  end
+
+  initial forever begin
+    wait (directed_request == 3);
+    run_eco_a_unusable();
+    directed_request = 0;
+  end
+
+  initial forever begin
+    wait (directed_request == 4);
+    run_eco_a_edges();
+    directed_request = 0;
+  end
+
+  // directed runs named by +then follow the main run in the same simulation, after a drain and a power-on reset
+  bit follow_request = 0;
+  bit follow_done = 0;
+
+  task automatic run_followers();
+    follow_request = 1;
+    wait (follow_done);
+  endtask
+
+  initial begin
+    string names;
+    int from;
+    wait (follow_request);
+    if ($value$plusargs("then=%s", names)) begin
+      from = 0;
+      for (int i = 0; i <= names.len(); i++)
+        if (i == names.len() || names[i] == ",") begin
+          drain_rows();
+          run_directed(names.substr(from, i - 1));
+          drain_rows();
+          from = i + 1;
+        end
+    end
+    follow_done = 1;
+  end
+
+  initial begin
+    next_cycle();
+    if (test_name.len() > 4 && test_name.substr(0, 3) == "eco_") begin
+      run_directed(test_name);
+      finish_run();
+    end
+  end
 
 endmodule
