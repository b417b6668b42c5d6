--- a/model/reproj_model.sv
+++ b/model/reproj_model.sv
@@ -225,6 +225,13 @@
     int misses;
     bit [35:0] pixel[COLUMNS];
     bit known[COLUMNS];
+
+    // source of each pixel, for the bench's tally of sample classes
+    int cam_rows;
+    bit border[COLUMNS];
+    bit far[COLUMNS];
+    int x8[COLUMNS];
+    int y8[COLUMNS];
   endclass
 
   class camera_row;
@@ -1143,6 +1150,7 @@
       for (int u = 0; u < COLUMNS; u++) begin
         row.pixel[u] = core_cfg.border;
         row.known[u] = known;
+        row.border[u] = 1;
       end
     endfunction
 
@@ -1154,6 +1162,7 @@
       int cam_rows;
       int x8;
       int y8;
+      int xc;
       int x0;
       int y0;
       int x1;
@@ -1182,12 +1191,19 @@
       border_known = values_known && cfg_sure(MASK_BORDER);
       misses_known = values_known;
       row.misses = 0;
+      row.cam_rows = cam_rows;
 
       for (int u = 0; u < COLUMNS; u++) begin
         project(current_h, u, v, x8, y8, far);
-        x0 = x8 >>> 8;
+        row.far[u] = far;
+        row.x8[u] = x8;
+        row.y8[u] = y8;
+
+        // columns left and right of the image repeat its edge column
+        xc = x8 < 0 ? 0 : (x8 > (COLUMNS - 1) * 256 ? (COLUMNS - 1) * 256 : x8);
+        x0 = xc >>> 8;
         y0 = y8 >>> 8;
-        miss = far || x8 < 0 || y8 < 0 || x0 > COLUMNS - 1 || y0 > cam_rows - 1;
+        miss = far || y8 < 0 || y0 > cam_rows - 1;
         s0 = 0;
         s1 = 0;
         if (!miss) begin
@@ -1197,6 +1213,7 @@
           s1 = served_state(base + y1, newest, bound_frame);
           miss = s0 == 0 || s1 == 0;
         end
+        row.border[u] = miss;
         if (miss) begin
           row.misses++;
           row.pixel[u] = core_cfg.border;
@@ -1209,7 +1226,7 @@
           r0 = slots[(base + y0) % CAMERA_SLOTS];
           r1 = slots[(base + y1) % CAMERA_SLOTS];
           row.pixel[u] = bilinear(r0.pixel[x0], r0.pixel[x1], r1.pixel[x0], r1.pixel[x1],
-                                  x8 & 255, y8 & 255);
+                                  xc & 255, y8 & 255);
           row.known[u] = values_known;
         end
       end
--- a/tb/reproj_tb_pkg.sv
+++ b/tb/reproj_tb_pkg.sv
@@ -54,16 +54,34 @@
                      -quarter_x * (1 << 12), -quarter_y * (1 << 12), 0);
   endfunction
 
-  // small roll and tilt in units of 2^-16 radian, plus a shift
-  function automatic pose_t turn_pose(int roll, int tilt, int quarter_x, int quarter_y);
+  // small roll, tilt and yaw in units of 2^-16 radian, plus a shift
+  function automatic pose_t head_pose(int roll, int tilt, int yaw, int quarter_x, int quarter_y);
     int one;
     int r;
     int t;
+    int y;
     one = 1 << 30;
     r = roll * (1 << 14);
     t = tilt * (1 << 14);
-    return make_pose(one, -r, 0, r, one, -t, 0, t, one,
+    y = yaw * (1 << 14);
+    return make_pose(one, -r, y, r, one, -t, -y, t, one,
                      -quarter_x * (1 << 12), -quarter_y * (1 << 12), 0);
   endfunction
 
+  function automatic pose_t turn_pose(int roll, int tilt, int quarter_x, int quarter_y);
+    return head_pose(roll, tilt, 0, quarter_x, quarter_y);
+  endfunction
+
+  // The plane is one metre ahead, so a translation of tz towards it scales the
+  // source about the principal point by 1 / (1 - tz). The scale is in units
+  // of 2^-16, and quarter_y moves the source down at fx = fy = 1,024.
+  function automatic pose_t zoom_pose(int scale, int quarter_y);
+    int one;
+    longint tz;
+    one = 1 << 30;
+    tz = (longint'(1) << 24) - (longint'(1) << 40) / scale;
+    return make_pose(one, 0, 0, 0, one, 0, 0, 0, one,
+                     0, int'(-(longint'(quarter_y) << 28) / scale), int'(tz));
+  endfunction
+
 endpackage
--- a/tb/reproj_tb.sv
+++ b/tb/reproj_tb.sv
@@ -86,6 +86,24 @@
   longint rows_cut;
   longint status_checks;
 
+  // checked pixels by the side of the image that their source lies on, and
+  // border pixels also by cause
+  localparam int SIDE_INSIDE = 0;
+  localparam int SIDE_LEFT = 1;
+  localparam int SIDE_RIGHT = 2;
+  localparam int CAUSE_FAR = 0;
+  localparam int CAUSE_ROWS = 1;
+  localparam int CAUSE_UNSERVED = 2;
+  localparam int CAUSE_SYNC = 3;
+
+  typedef struct {
+    longint served[3];
+    longint border[4][3];
+    longint corner[4];
+  } tally_t;
+
+  tally_t tally;
+
   // own generators, so a run repeats in either simulator
   logic [63:0] random_state;
 
@@ -110,6 +128,17 @@
     return low + int'(random_word() % unsigned'(high - low + 1));
   endfunction
 
+  // head turns of the random runs, drawn apart so that the rest of each
+  // seed's plan stays as it was before the column clamp
+  logic [63:0] turn_state;
+
+  function automatic int turn_range(int low, int high);
+    turn_state = turn_state ^ (turn_state << 13);
+    turn_state = turn_state ^ (turn_state >> 7);
+    turn_state = turn_state ^ (turn_state << 17);
+    return low + int'(turn_state[47:16] % unsigned'(high - low + 1));
+  endfunction
+
   function automatic void report(string text);
     errors++;
     if (error_reports < 40) begin
@@ -207,6 +236,7 @@
     half_period_ns = period_ns / 2.0;
     random_state = 64'h2545_f491_4f6c_dd1d ^ (64'(unsigned'(seed)) * 64'h9e37_79b9_7f4a_7c15);
     noise_state = random_state ^ 64'h5bd1_e995_1234_5678;
+    turn_state = random_state ^ 64'h27d4_eb2f_1656_67c5;
     void'(random_word());
     ring_phase_ns = 0.1 + real'(random_word() % 4900) / 1000.0;
 
@@ -221,6 +251,7 @@
     pixels_unknown = 0;
     rows_cut = 0;
     status_checks = 0;
+    tally = '{default: 0};
     row_first_edge = -1;
     row_pixels = 0;
     row_mismatches = 0;
@@ -369,9 +400,55 @@
         errors++;
     end else begin
       pixels_checked++;
+      tally_pixel(row, u);
     end
   endtask
 
+  // corners are numbered top left, top right, bottom left, bottom right
+  function automatic void tally_pixel(reproj_row row, int u);
+    int side;
+    int column;
+    int y0;
+    if (row.sync_error) begin
+      tally.border[CAUSE_SYNC][SIDE_INSIDE]++;
+      return;
+    end
+    side = row.x8[u] < 0 ? SIDE_LEFT : (row.x8[u] >= COLUMNS * 256 ? SIDE_RIGHT : SIDE_INSIDE);
+    y0 = row.y8[u] >>> 8;
+    if (row.border[u]) begin
+      if (row.far[u])
+        tally.border[CAUSE_FAR][SIDE_INSIDE]++;
+      else if (row.y8[u] < 0 || y0 > row.cam_rows - 1)
+        tally.border[CAUSE_ROWS][side]++;
+      else
+        tally.border[CAUSE_UNSERVED][side]++;
+      return;
+    end
+    tally.served[side]++;
+    column = side == SIDE_LEFT ? 0 : (side == SIDE_RIGHT ? COLUMNS - 1 : row.x8[u] >>> 8);
+    if ((column == 0 || column == COLUMNS - 1) && (y0 == 0 || y0 == row.cam_rows - 1))
+      tally.corner[(y0 == 0 ? 0 : 2) + (column == 0 ? 0 : 1)]++;
+  endfunction
+
+  function automatic longint border_total(tally_t counts);
+    longint total;
+    total = 0;
+    foreach (counts.border[cause, side])
+      total += counts.border[cause][side];
+    return total;
+  endfunction
+
+  // a directed case fails when none of the pixels that it exists for was checked
+  function automatic void expect_pixels(string what, longint count);
+    $display("checked %s: %0d", what, count);
+    if (count == 0)
+      report($sformatf("no %s were checked", what));
+  endfunction
+
+  function automatic void expect_border(string what, tally_t mark);
+    expect_pixels($sformatf("border pixels, %s", what), border_total(tally) - border_total(mark));
+  endfunction
+
   function automatic void finish_row(reproj_row row, bit dropped);
     last_row_ring_cycle = ring_cycle;
     if (dropped)
@@ -645,11 +722,13 @@
     pose_plan.push_back('{final_edge, words[11], 1'b1});
   endfunction
 
-  // a pose that waits for a switch after the last line start is left waiting
+  // A pose that waits for a switch after the last line start is left waiting.
+  // comp_line_start is read as well, because the model may take the last line
+  // start after this task has resumed on the same edge.
   task automatic wait_traffic_done();
     longint limit;
     while (camera_plan.size() > 0 || camera_active || line_plan.size() > 0 || line_hold > 0 ||
-           expected_rows.size() > 0)
+           comp_line_start === 1'b1 || expected_rows.size() > 0)
       @(posedge clk);
     limit = cycle + 2 * LINE_GAP;
     while (pose_plan.size() > 0 && cycle < limit)
@@ -681,6 +760,14 @@
     total = errors + model.errors + model.stimulus_errors;
     $display("rows %0d whole, %0d cut by reset; pixels %0d checked, %0d not predicted; status reads %0d",
              rows_seen, rows_cut, pixels_checked, pixels_unknown, status_checks);
+    $display("served pixels inside %0d, left %0d, right %0d; corners %0d %0d %0d %0d",
+             tally.served[SIDE_INSIDE], tally.served[SIDE_LEFT], tally.served[SIDE_RIGHT],
+             tally.corner[0], tally.corner[1], tally.corner[2], tally.corner[3]);
+    $display("border pixels far %0d; off the rows inside %0d, left %0d, right %0d; unserved inside %0d, left %0d, right %0d; sync error rows %0d",
+             tally.border[CAUSE_FAR][SIDE_INSIDE], tally.border[CAUSE_ROWS][SIDE_INSIDE],
+             tally.border[CAUSE_ROWS][SIDE_LEFT], tally.border[CAUSE_ROWS][SIDE_RIGHT],
+             tally.border[CAUSE_UNSERVED][SIDE_INSIDE], tally.border[CAUSE_UNSERVED][SIDE_LEFT],
+             tally.border[CAUSE_UNSERVED][SIDE_RIGHT], tally.border[CAUSE_SYNC][SIDE_INSIDE]);
     $display("errors: bench %0d, model %0d, stimulus %0d", errors, model.errors, model.stimulus_errors);
     if (total == 0)
       $display("BENCH PASS");
@@ -774,6 +861,12 @@
     end
     if (pixels_unknown != 0)
       report($sformatf("%0d pixels could not be predicted", pixels_unknown));
+    expect_pixels("pixels at the top left corner", tally.corner[0]);
+    expect_pixels("pixels at the top right corner", tally.corner[1]);
+    expect_pixels("pixels at the bottom left corner", tally.corner[2]);
+    expect_pixels("pixels at the bottom right corner", tally.corner[3]);
+    if (tally.served[SIDE_LEFT] + tally.served[SIDE_RIGHT] + border_total(tally) != 0)
+      report("the identity pose took samples from outside the image");
   endtask
 
   // misses and border fill
@@ -782,8 +875,11 @@
     longint camera_first;
     longint display_first;
     pose_t far_right;
+    pose_t zoom;
     int one;
     longint misses_before;
+    tally_t mark;
+    tally_t slice_mark;
 
     one = 1 << 30;
     setting = small_config(20, 32, 36'habc_123_456);
@@ -799,15 +895,90 @@
     far_right = make_pose(one, -(40 << 14), 0, 40 << 14, one, 0, -(3 << 29), 0, one, 0, 0, 0);
     plan_pose(line_edge(display_first, 6) + 100, far_right, 11);
     plan_pose(line_edge(display_first, 20) + 100, shift_pose(0, 160), 11);
+
+    // left of the image, and above the served window or the image itself
     plan_pose(line_edge(display_first, 38) + 100, turn_pose(-80, 0, -2700, -80), 11);
 
     // identity for the next frame
     plan_pose(line_edge(display_first, 50) + 100, identity_pose(), 11);
+
+    wait_edge(line_edge(display_first, 16));
+    mark = tally;
+    wait_edge(line_edge(display_first, 32));
+    expect_pixels("border pixels of far samples",
+                  tally.border[CAUSE_FAR][SIDE_INSIDE] - mark.border[CAUSE_FAR][SIDE_INSIDE]);
+    mark = tally;
+    wait_edge(line_edge(display_first, 48));
+    expect_pixels("border pixels below the image",
+                  tally.border[CAUSE_ROWS][SIDE_INSIDE] - mark.border[CAUSE_ROWS][SIDE_INSIDE]);
+    mark = tally;
+    wait_edge(line_edge(display_first, 64));
+    expect_pixels("border pixels left of the image on rows not served or above it",
+                  tally.border[CAUSE_UNSERVED][SIDE_LEFT] + tally.border[CAUSE_ROWS][SIDE_LEFT] -
+                  mark.border[CAUSE_UNSERVED][SIDE_LEFT] - mark.border[CAUSE_ROWS][SIDE_LEFT]);
     wait_traffic_done();
     if (model.st.miss_count == 0)
       report("no misses were expected, so border fill went unchecked");
     read_status("after the border frames", 1'b1);
 
+    // Columns left and right of the image repeat the edge column. The source
+    // is scaled by 1.05 about the principal point in frames 0 and 1, which
+    // takes about 50 columns past each edge and reaches the corners at rows 1
+    // and 19, and is then moved two rows down. Frames 2 and 3 turn the head
+    // from left to right.
+    setting = small_config(20, 20, 36'h5e5_e5e_5e5);
+    configure(setting);
+    camera_first = cycle + 64;
+    display_first = camera_first + 3 * LINE_GAP + 1000;
+    void'(plan_camera_frames(camera_first, 4, 20));
+    plan_camera_rows(camera_first + 80 * LINE_GAP, next_camera_frame, 0, 4, 1'b1);
+    next_camera_frame++;
+    plan_lines(display_first, 0, 80, 20, LINE_GAP);
+
+    zoom = zoom_pose(68813, 0);
+    plan_pose(line_edge(display_first, 6) + 100, zoom, 11);
+    plan_pose(line_edge(display_first, 16) + 100, zoom, 11);
+    plan_pose(line_edge(display_first, 26) + 100, zoom_pose(68813, 8), 11);
+    plan_pose(line_edge(display_first, 36) + 100, head_pose(0, 0, -19661, 0, 0), 11);
+    plan_pose(line_edge(display_first, 46) + 100, head_pose(0, 0, -6554, 0, 0), 11);
+    plan_pose(line_edge(display_first, 56) + 100, head_pose(0, 0, 6554, 0, 0), 11);
+    plan_pose(line_edge(display_first, 66) + 100, head_pose(0, 0, 19661, 0, 0), 11);
+    plan_pose(line_edge(display_first, 76) + 100, identity_pose(), 11);
+
+    wait_edge(line_edge(display_first, 16));
+    mark = tally;
+    wait_edge(line_edge(display_first, 36));
+    expect_pixels("pixels left of the image on served rows",
+                  tally.served[SIDE_LEFT] - mark.served[SIDE_LEFT]);
+    expect_pixels("pixels right of the image on served rows",
+                  tally.served[SIDE_RIGHT] - mark.served[SIDE_RIGHT]);
+    expect_pixels("pixels at the top left corner", tally.corner[0] - mark.corner[0]);
+    expect_pixels("pixels at the top right corner", tally.corner[1] - mark.corner[1]);
+    expect_pixels("pixels at the bottom left corner", tally.corner[2] - mark.corner[2]);
+    expect_pixels("pixels at the bottom right corner", tally.corner[3] - mark.corner[3]);
+    expect_pixels("border pixels left of the image above it",
+                  tally.border[CAUSE_ROWS][SIDE_LEFT] - mark.border[CAUSE_ROWS][SIDE_LEFT]);
+    slice_mark = tally;
+    wait_edge(line_edge(display_first, 40));
+    expect_pixels("border pixels left of the image on rows not served",
+                  tally.border[CAUSE_UNSERVED][SIDE_LEFT] - slice_mark.border[CAUSE_UNSERVED][SIDE_LEFT]);
+    expect_pixels("border pixels right of the image on rows not served",
+                  tally.border[CAUSE_UNSERVED][SIDE_RIGHT] - slice_mark.border[CAUSE_UNSERVED][SIDE_RIGHT]);
+    expect_pixels("border pixels left of the image below it",
+                  tally.border[CAUSE_ROWS][SIDE_LEFT] - slice_mark.border[CAUSE_ROWS][SIDE_LEFT]);
+    expect_pixels("border pixels right of the image below it",
+                  tally.border[CAUSE_ROWS][SIDE_RIGHT] - slice_mark.border[CAUSE_ROWS][SIDE_RIGHT]);
+    mark = tally;
+    wait_edge(line_edge(display_first, 60));
+    expect_pixels("pixels left of the image in the turn to the left",
+                  tally.served[SIDE_LEFT] - mark.served[SIDE_LEFT]);
+    mark = tally;
+    wait_edge(line_edge(display_first, 80));
+    expect_pixels("pixels right of the image in the turn to the right",
+                  tally.served[SIDE_RIGHT] - mark.served[SIDE_RIGHT]);
+    wait_traffic_done();
+    read_status("after the clamped frames", 1'b1);
+
     // Camera rows 4,097 cycles apart put the newest ended row 3,072, 3,071, 3,070 and
     // 3,069 cycles before four line starts, so only the first serves it.
     camera_first = cycle + 64;
@@ -816,10 +987,12 @@
     next_camera_frame++;
     plan_lines(camera_first + (LINE_GAP + 1) + 4094 + 3072, 0, 4, 32, LINE_GAP);
     misses_before = model.st.miss_count;
+    mark = tally;
     wait_traffic_done();
     if (model.st.miss_count - misses_before != 3 * COLUMNS)
       report($sformatf("the model expects %0d misses at the 3,072-cycle boundary, not three rows",
                        model.st.miss_count - misses_before));
+    expect_border("at the served-row boundary", mark);
     read_status("after the served-row boundary", 1'b1);
   endtask
 
@@ -877,12 +1050,16 @@
     longint taken_start;
     longint release_edge;
     real length_ns;
+    tally_t mark;
+    tally_t loop_mark;
 
     setting = small_config(20, 20, 36'h123_456_789);
     configure(setting);
 
     // rst_n at each word position, with line starts held across the release
+    loop_mark = tally;
     for (int k = 0; k <= 12; k++) begin
+      mark = tally;
       taken_start = pose_words_taken;
       plan_pose(cycle + 4, shift_pose(k, -k), 11);
       @(negedge clk);
@@ -899,8 +1076,11 @@
       plan_pose(cycle + 1, shift_pose(-k, 2), 11);
       plan_pose(cycle + 20, shift_pose(k, 1), 11);
       wait_traffic_done();
+      if (border_total(tally) == border_total(mark))
+        report($sformatf("no border pixels were checked in the row after rst_n at pose word %0d", k));
       read_status($sformatf("after rst_n at pose word %0d", k), 1'b1);
     end
+    expect_border("in the rows after rst_n during a pose", loop_mark);
 
     // pose_last on the sixth word, then twelve words without it
     plan_pose(cycle + 4, shift_pose(1, 1), 5);
@@ -921,9 +1101,11 @@
     @(negedge clk);
     #(period_ns * 0.2);
     core_reset(60.0);
+    mark = tally;
     plan_pose(cycle + 1, shift_pose(5, -3), 11);
     plan_pose(cycle + 30, turn_pose(30, 0, 6, -5), 11);
     wait_traffic_done();
+    expect_border("after rst_n in mid-traffic", mark);
     read_status("after rst_n in mid-traffic", 1'b1);
   endtask
 
@@ -934,7 +1116,9 @@
     longint at;
     int row;
     status_t seen;
+    tally_t mark;
 
+    mark = tally;
     setting = small_config(20, 20, 36'h555_aaa_555);
     configure(setting);
     frame_edge[0] = cycle + 64;
@@ -977,6 +1161,8 @@
     plan_pose(frame_edge[0] + 3 * LINE_GAP + 1000 + 8 * LINE_GAP, turn_pose(448, 0, 0, -32), 11);
 
     wait_edge(frame_edge[1] - 100);
+    expect_pixels("border pixels of rows not served in the frame with row errors",
+                  tally.border[CAUSE_UNSERVED][SIDE_INSIDE] - mark.border[CAUSE_UNSERVED][SIDE_INSIDE]);
     read_status("after the frame with row errors", 1'b1);
     wait_edge(frame_edge[2] + 4 * LINE_GAP);
     read_status("after staging overflow", 1'b0);
@@ -996,6 +1182,7 @@
     longint display_first;
     longint line_at;
     longint unknown_before;
+    tally_t mark;
 
     read_status("after reset", 1'b1);
 
@@ -1030,8 +1217,10 @@
     ring_pulse_update();
     ring_read('0, 1'b1);
     wait_cycles(2000);
+    mark = tally;
     line_plan.push_back('{cycle + 5, 1'b1, 1});
     wait_traffic_done();
+    expect_border("in the row after shifting from the first ring cycle", mark);
 
     // ring_rst_n in mid-traffic, with R5 of the core's copy at E0 of a line start
     configure(first);
@@ -1050,10 +1239,12 @@
     read_status("after ring_rst_n in mid-traffic", 1'b1);
 
     // line starts 4,095 and 4,096 cycles after an accepted one
+    mark = tally;
     line_plan.push_back('{cycle + 10, 1'b1, 1});
     line_plan.push_back('{cycle + 10 + LINE_GAP - 1, 1'b0, 1});
     line_plan.push_back('{cycle + 10 + LINE_GAP, 1'b0, 1});
     wait_traffic_done();
+    expect_border("in the rows at the line-start spacing", mark);
 
     // ring_update together with a shift, then with a capture, is not taken
     fourth = small_config(24, 20, 36'h444_555_666);
@@ -1122,10 +1313,14 @@
     longint display_first;
     longint done_edge;
     int one;
+    int late_border;
+    tally_t mark;
+    reproj_row row;
 
     one = 1 << 30;
 
     // update during rst_n
+    mark = tally;
     setting = small_config(20, 20, 36'h321_654_987);
     fork
       core_reset(7000.0);
@@ -1137,9 +1332,11 @@
     wait_cycles(2000);
     line_plan.push_back('{cycle + 5, 1'b1, 1});
     wait_traffic_done();
+    expect_border("after the update during rst_n", mark);
 
     // updates around the release of rst_n
     for (int k = 0; k < 7; k++) begin
+      mark = tally;
       next = small_config(20, 20, 36'(64'h100_200_300 * (k + 1)));
       ring_shift_frame({{STATUS_FIELD_BITS{1'b0}}, next}, 0);
       core_reset(60.0 + real'(random_range(0, 9)));
@@ -1148,6 +1345,7 @@
       wait_cycles(1500);
       line_plan.push_back('{cycle + 5, 1'b1, 1});
       wait_traffic_done();
+      expect_border($sformatf("after the update on ring edge %0d after rst_n", k), mark);
     end
 
     // updates during slice setup and during a row
@@ -1159,9 +1357,10 @@
     void'(plan_camera_frames(camera_first, 2, 20));
     plan_lines(display_first, 0, 36, 20, LINE_GAP);
 
+    // the source of rows 16 to 19 leaves the served rows right of column 800 or so
     done_edge = line_edge(display_first, 6) + 2400;
     plan_pose_ending(done_edge, make_pose(one, -(60 << 14), 0, 60 << 14, one, -(20 << 14), 0, 20 << 14, one,
-                                          -(24 << 12), 4 << 12, 0));
+                                          -(24 << 12), -(6 << 12), 0));
     next = setting;
     next.fx = 32'd900 << 16;
     next.inv_fx = 32'(64'h40_0000_0000 / 900);
@@ -1180,7 +1379,18 @@
     wait_edge(line_edge(display_first, 17) + 600);
     ring_pulse_update();
 
+    // The update reaches the core while row 17 is sent, so the border pixels
+    // of its second half show a load during the row.
+    row = expected_rows[expected_rows.size() - 1];
+    late_border = 0;
+    for (int u = COLUMNS / 2; u < COLUMNS; u++)
+      if (row.border[u] && row.known[u])
+        late_border++;
+    if (row.display_row != 17)
+      report($sformatf("display row %0d was sent during the update, not row 17", row.display_row));
+
     wait_traffic_done();
+    expect_pixels("border pixels in the second half of row 17", late_border);
     read_status("after updates during setup and rows", 1'b1);
   endtask
 
@@ -1194,8 +1404,11 @@
     longint last_line;
     longint unknown_before;
     string kind_name;
+    tally_t mark;
+    tally_t step_mark;
 
     steps = 52;
+    mark = tally;
     setting = small_config(20, 16, 36'h010_020_030);
     configure(setting);
     last_line = -LINE_GAP;
@@ -1245,6 +1458,7 @@
         @(posedge clk);
       wait_cycles(20);
       unknown_before = pixels_unknown;
+      step_mark = tally;
       line_plan.push_back('{(kind == 1 && last_line + LINE_GAP + 8 > cycle + 5) ? last_line + LINE_GAP + 8 : cycle + 5,
                             1'b1, 1});
       wait_traffic_done();
@@ -1252,9 +1466,13 @@
       if (pixels_unknown != unknown_before)
         report($sformatf("sweep step %0d (%s at %0.1f ns from the update) left the border unpredicted",
                          step, kind_name, offset_ns));
+      if (border_total(tally) - border_total(step_mark) != COLUMNS)
+        report($sformatf("sweep step %0d checked %0d border pixels, not a row", step,
+                         border_total(tally) - border_total(step_mark)));
       $display("sweep step %0d: %s at %0.1f ns from the update, border %h", step, kind_name, offset_ns,
                model.core_cfg.border);
     end
+    expect_border("in the sweep", mark);
     read_status("after the sweep", 1'b1);
   endtask
 
@@ -1275,6 +1493,8 @@
     int draw;
     int roll;
     int tilt;
+    int yaw;
+    int pan_x;
     int shift_x;
     int shift_y;
     int last_at;
@@ -1341,7 +1561,9 @@
       shift_x = random_range(-12, 12);
       shift_y = random_range(-12, 0);
       last_at = random_range(0, 19) == 0 ? random_range(0, 10) : 11;
-      plan_pose(at, turn_pose(roll, tilt, shift_x, shift_y), last_at);
+      yaw = turn_range(-8000, 8000);
+      pan_x = turn_range(-1600, 1600);
+      plan_pose(at, head_pose(roll, tilt, yaw, shift_x + pan_x, shift_y), last_at);
     end
     pose_plan.sort() with (item.edge_at);
 
