--- a/model/reproj_model.sv
+++ b/model/reproj_model.sv
@@ -330,6 +330,7 @@
     bit discarding;
     bit waiting;
     bit waiting_sure;
+    bit waiting_for_last;
     pose_t waiting_pose;
     bit setup_sure;
     bit unswitched;
@@ -601,6 +602,7 @@
       discarding = 1;
       waiting = 0;
       waiting_sure = 1;
+      waiting_for_last = 0;
       setup_sure = 1;
       unswitched = 0;
       current_h = identity_homography();
@@ -772,8 +774,16 @@
         deadline_pending = 0;
         if (!deadline_certain && !deadline_passed)
           deadline_sure = 0;
-        if (deadline_nominal)
+        if (!deadline_certain && deadline_passed && waiting)
+          doubt_wait();
+
+        // A pose still waiting when the next deadline comes ends its wait at
+        // the next switch, even at a one-row last slice's.
+        if (deadline_nominal) begin
+          if (deadline_passed && waiting)
+            waiting_for_last = 1;
           deadline_passed = 1;
+        end
       end
 
       if (begin_pending && cycle == begin_cycle) begin
@@ -917,16 +927,46 @@
       end
       if (deadline_passed)
         deadline_sure = 0;
-      if (waiting || !waiting_sure) begin
-        waiting_sure = 0;
-        setup_sure = 0;
-        exact[REPLACED] = 0;
-        setup_busy_until = cycle + SETUP_MAX_CYCLES;
-      end
+      if (waiting || !waiting_sure)
+        doubt_wait();
+    endfunction
+
+    function void doubt_wait();
+      waiting_sure = 0;
+      setup_sure = 0;
+      exact[REPLACED] = 0;
+      setup_busy_until = cycle + SETUP_MAX_CYCLES;
+    endfunction
+
+    function bit one_row_slice(int row, bit [11:0] disp_rows);
+      return row % SLICE_ROWS == 0 && row + 1 == int'(disp_rows);
     endfunction
 
     function void switch_slice(bit sure);
       bit finished;
+      bit single;
+      bit single_sure;
+
+      // A pose that missed a deadline waits for the next switch.
+      // A one-row last slice switches after slice 0's deadline, which stays
+      // pending through that switch.
+      single = one_row_slice(prepared_row, core_cfg.disp_rows);
+      single_sure = core_cfg_known;
+      foreach (prepared_options[i]) begin
+        if (one_row_slice(prepared_options[i], core_cfg.disp_rows) != single)
+          single_sure = 0;
+        foreach (cfg_candidates[j])
+          if (one_row_slice(prepared_options[i], cfg_candidates[j].disp_rows) != single)
+            single_sure = 0;
+      end
+      single_sure = single_sure || (!deadline_passed && !waiting);
+      if (!single_sure) begin
+        if (deadline_passed)
+          deadline_sure = 0;
+        if (waiting)
+          doubt_wait();
+      end
+
       finished = 0;
       if (unswitched) begin
         finished = cycle - setup_start >= SETUP_MAX_CYCLES;
@@ -948,7 +988,8 @@
       end else begin
         count(LATE);
       end
-      deadline_passed = 0;
+      if (!single)
+        deadline_passed = 0;
 
       // a pose that may have waited starts setup now, or did at its completion
       if (!waiting_sure) begin
@@ -956,11 +997,12 @@
         exact[REPLACED] = 0;
         setup_busy_until = cycle + SETUP_MAX_CYCLES;
       end
-      if (waiting) begin
+      if (waiting && (!single || waiting_for_last)) begin
         waiting = 0;
         start_setup(waiting_pose, sure && waiting_sure);
       end
-      if (sure) begin
+      waiting_for_last = 0;
+      if (sure && single_sure) begin
         deadline_sure = 1;
         waiting_sure = 1;
       end
--- a/tb/reproj_tb.sv
+++ b/tb/reproj_tb.sv
@@ -220,8 +220,28 @@
   longint last_row_ring_cycle;
   longint reset_fall_cycle;
 
+  // rows that must show camera pixels shifted by whole columns
+  typedef struct {
+    longint line_cycle;
+    int frame;
+    int row;
+    int shift;
+    string label;
+  } camera_check_t;
+
+  camera_check_t camera_checks[$];
+  longint camera_checked;
+  int camera_row_wrong;
+
+  // pose_ready of a pose that must wait up to a given switch edge
+  longint wait_switch;
+  longint wait_last_word;
+  longint wait_low;
+  logic wait_ready_after;
+
   // ring
   logic [FRAME_BITS-1:0] ring_read_frame;
+  longint capture_edge;
   bit ring_status_checked;
   bit [FRAME_BITS-1:0] expected_frame;
   bit [FRAME_BITS-1:0] expected_known;
@@ -266,6 +286,10 @@
     reset_fall_cycle = -1;
     ring_release_cycle = 0;
     last_row_ring_cycle = 0;
+    camera_checked = 0;
+    camera_row_wrong = 0;
+    wait_switch = 0;
+    capture_edge = 0;
 
     rst_n = 1'bx;
     ring_rst_n = 1'bx;
@@ -301,6 +325,8 @@
     pose_taken = pose_valid && pose_ready;
     if (pose_taken)
       pose_words_taken++;
+    if (wait_switch > 0)
+      watch_wait();
     model.clk_edge(rst_n, ring_rst_n, isp_valid, isp_row_start, isp_frame_start, isp_pixel,
                    pose_valid, pose_last, pose_data, pose_ready, comp_line_start, comp_frame_start);
     if (model.cycle != cycle)
@@ -311,6 +337,8 @@
       expected_drop_edge.push_back(0);
     end
     check_output();
+    if (camera_checks.size() > 0)
+      check_camera_pixel();
   end
 
   always @(posedge ring_clk) begin
@@ -457,6 +485,61 @@
       rows_seen++;
   endfunction
 
+  // the outcome of a directed case is printed even after 40 reports
+  function automatic void report_case(string text);
+    errors++;
+    $display("ERROR at clk edge %0d (%0t): %s", cycle, $time, text);
+  endfunction
+
+  // pixel u of the row is camera column u + shift, where that lies in the image
+  function automatic void check_camera_pixel();
+    camera_check_t expected;
+    longint first;
+    int u;
+    int x;
+    bit [35:0] value;
+
+    expected = camera_checks[0];
+    first = expected.line_cycle + LINE_LATENCY + 1;
+    if (cycle < first)
+      return;
+    u = int'(cycle - first);
+    x = u + expected.shift;
+    if (x >= 0 && x < COLUMNS) begin
+      value = camera_pixel(seed, expected.frame, expected.row, x);
+      camera_checked++;
+      if (comp_pixel_valid !== 1'b1 || comp_pixel !== value) begin
+        if (camera_row_wrong == 0)
+          report($sformatf("%s: pixel %0d of the row at line start %0d is %h (valid %b), camera frame %0d row %0d column %0d is %h",
+                           expected.label, u, expected.line_cycle, comp_pixel, comp_pixel_valid,
+                           expected.frame, expected.row, x, value));
+        else
+          errors++;
+        camera_row_wrong++;
+      end
+    end
+    if (u == COLUMNS - 1) begin
+      if (camera_row_wrong > 0)
+        $display("%s: %0d pixels of the row at line start %0d differ from camera frame %0d row %0d",
+                 expected.label, camera_row_wrong, expected.line_cycle, expected.frame, expected.row);
+      camera_row_wrong = 0;
+      void'(camera_checks.pop_front());
+    end
+  endfunction
+
+  function automatic void watch_wait();
+    if (wait_last_word < 0) begin
+      if (pose_taken && pose_last)
+        wait_last_word = cycle;
+    end else if (cycle <= wait_switch) begin
+      if (pose_ready === 1'b0)
+        wait_low++;
+    end else if (cycle == wait_switch + 1) begin
+      wait_ready_after = pose_ready;
+      wait_switch = 0;
+    end
+  endfunction
+
   // camera driver
   always @(negedge clk) begin
     isp_valid = 1'b0;
@@ -637,6 +720,7 @@
     ring_capture = 1'b1;
     @(negedge ring_clk);
     ring_capture = 1'b0;
+    capture_edge = cycle;
     ring_status_checked = &model.frame_known[FRAME_BITS-1:CONFIG_BITS];
     expected_frame = model.frame;
     expected_known = model.frame_known;
@@ -1040,6 +1124,131 @@
 
     wait_traffic_done();
     read_status("after the slice frames", 1'b1);
+
+    one_row_last_slice(17, 4);
+    one_row_last_slice(33, 1);
+  endtask
+
+  // poses after slice 0's deadline with a one-row last slice
+  task automatic one_row_last_slice(int disp_rows, int cases);
+    config_t setting;
+    longint camera_first;
+    longint display_first;
+    longint frame_gap;
+    longint frame_line[5];
+    longint completion[4];
+    longint release_edge[4];
+    longint last_switch;
+    longint slice0_switch;
+    longint before_edge;
+    int from_row[4];
+    int late_step[4];
+    int first_frame;
+    int shift[5];
+    string label;
+    string case_name[4];
+    string release_name[4];
+    status_t earlier;
+    status_t later;
+
+    setting = small_config(disp_rows + 2, disp_rows, 36'h0a0_a0a_0a0);
+    configure(setting);
+    label = $sformatf("one-row last slice of %0d rows", disp_rows);
+
+    // display frames one camera frame apart, so the display keeps its lag
+    camera_first = cycle + 64;
+    display_first = camera_first + 3 * LINE_GAP + 1000;
+    frame_gap = longint'(disp_rows + 2) * LINE_GAP;
+    first_frame = next_camera_frame;
+    foreach (frame_line[f])
+      frame_line[f] = display_first + f * frame_gap;
+    for (int f = 0; f <= cases; f++) begin
+      plan_camera_rows(camera_first + f * frame_gap, next_camera_frame, 0, disp_rows + 2, 1'b1);
+      next_camera_frame++;
+      plan_lines(frame_line[f], 0, disp_rows, disp_rows, LINE_GAP);
+    end
+
+    // whole-column shifts, a new one for each pose
+    shift[0] = 3;
+    shift[1] = -2;
+    shift[2] = 5;
+    shift[3] = -4;
+    shift[4] = 1;
+    plan_pose(line_edge(frame_line[0], 3) + 100, shift_pose(4 * shift[0], 0), 11);
+
+    // three poses that miss slice 0's deadline, then one that misses only the last slice's
+    case_name[0] = "before the last slice's switch";
+    case_name[1] = "after the last slice's switch";
+    case_name[2] = "before slice 0's switch";
+    case_name[3] = "before slice 0's deadline";
+    from_row[0] = disp_rows - 2;
+    from_row[1] = disp_rows - 2;
+    from_row[2] = disp_rows - 1;
+    from_row[3] = disp_rows - 3;
+    completion[0] = line_edge(frame_line[0], disp_rows - 2) + 1000;
+    completion[1] = line_edge(frame_line[1], disp_rows - 2) + SWITCH_OFFSET + 300;
+    completion[2] = line_edge(frame_line[2], disp_rows - 1) + SWITCH_OFFSET - 1000;
+    completion[3] = line_edge(frame_line[3], disp_rows - 3) + 1000;
+    for (int k = 0; k < cases; k++) begin
+      plan_pose_ending(completion[k], shift_pose(4 * shift[k + 1], 0));
+      release_name[k] = k < 3 ? "slice 0's switch" : "the last slice's switch";
+      release_edge[k] = line_edge(frame_line[k], k < 3 ? disp_rows - 1 : disp_rows - 2) + SWITCH_OFFSET;
+      late_step[k] = k < 3 ? 1 : 0;
+    end
+
+    // slice 0 shows the pose before a late one, the later slices the new one
+    for (int v = 16; v < disp_rows; v++)
+      camera_checks.push_back('{line_edge(frame_line[0], v), first_frame, v, shift[0], label});
+    for (int f = 1; f <= cases; f++)
+      for (int v = 0; v < disp_rows; v++)
+        camera_checks.push_back('{line_edge(frame_line[f], v), first_frame + f, v,
+                                  v < 16 && late_step[f - 1] == 1 ? shift[f - 1] : shift[f], label});
+
+    for (int k = 0; k < cases; k++) begin
+      last_switch = line_edge(frame_line[k], disp_rows - 2) + SWITCH_OFFSET;
+      slice0_switch = line_edge(frame_line[k], disp_rows - 1) + SWITCH_OFFSET;
+      wait_edge(line_edge(frame_line[k], disp_rows - 3));
+      wait_last_word = -1;
+      wait_low = 0;
+      wait_ready_after = 1'bx;
+      wait_switch = release_edge[k];
+
+      // late_pose_count on either side of slice 0's switch
+      wait_edge(last_switch + 1);
+      read_status($sformatf("%s before slice 0's switch", label), 1'b1);
+      earlier = frame_status(ring_read_frame);
+      before_edge = capture_edge;
+      wait_edge(slice0_switch + 2);
+      read_status($sformatf("%s after slice 0's switch", label), 1'b1);
+      later = frame_status(ring_read_frame);
+
+      $display("%s, pose %s: twelfth word at E0 of row %0d + %0d, pose_ready low at %0d of %0d edges up to %s and %b at the edge after; late_pose_count %0d at edge %0d and %0d at edge %0d",
+               label, case_name[k], from_row[k], wait_last_word - line_edge(frame_line[k], from_row[k]),
+               wait_low, release_edge[k] - wait_last_word, release_name[k], wait_ready_after,
+               earlier.late_pose_count, before_edge, later.late_pose_count, capture_edge);
+      if (wait_last_word != completion[k])
+        report_case($sformatf("%s, pose %s: twelfth word accepted at edge %0d, not %0d", label, case_name[k],
+                              wait_last_word, completion[k]));
+      if (wait_low != release_edge[k] - completion[k])
+        report_case($sformatf("%s, pose %s: pose_ready low at %0d of the %0d edges from the one after the twelfth word up to %s",
+                              label, case_name[k], wait_low, release_edge[k] - completion[k], release_name[k]));
+      if (wait_ready_after !== 1'b1)
+        report_case($sformatf("%s, pose %s: pose_ready is %b at the edge after %s", label, case_name[k],
+                              wait_ready_after, release_name[k]));
+      if (before_edge <= last_switch || before_edge >= slice0_switch || capture_edge <= slice0_switch ||
+          capture_edge >= line_edge(frame_line[k + 1], 15) + SWITCH_OFFSET)
+        report_case($sformatf("%s, pose %s: status captured at edges %0d and %0d, not on either side of slice 0's switch at %0d",
+                              label, case_name[k], before_edge, capture_edge, slice0_switch));
+      if (later.late_pose_count != earlier.late_pose_count + late_step[k])
+        report_case($sformatf("%s, pose %s: late_pose_count went from %0d to %0d at slice 0's switch", label,
+                              case_name[k], earlier.late_pose_count, later.late_pose_count));
+    end
+
+    wait_traffic_done();
+    if (camera_checks.size() != 0)
+      report_case($sformatf("%s: %0d rows were never compared with the camera", label, camera_checks.size()));
+    expect_pixels($sformatf("pixels equal to the shifted camera rows, %s", label), camera_checked);
+    camera_checked = 0;
   endtask
 
   // core reset and pose framing
@@ -1170,6 +1379,67 @@
     if (seen.dropped_pixels == 0)
       report("no pixel was dropped at a full staging FIFO");
     wait_traffic_done();
+
+    one_pixel_rows();
+  endtask
+
+  // rows of one pixel at the legal rate, then a frame of full rows
+  task automatic one_pixel_rows();
+    config_t setting;
+    longint camera_first;
+    longint line_first;
+    longint bound_line;
+    int rows;
+    int full_frame;
+    string label;
+    status_t earlier;
+    status_t later;
+
+    // rst_n clears the counts of the overrun, so the model follows every counter again
+    label = "one-pixel rows";
+    core_reset(70.0);
+    wait_cycles(40);
+    setting = small_config(40, 16, 36'h3c3_c3c_3c3);
+    configure(setting);
+
+    camera_first = cycle + 64;
+    line_first = camera_first + 51;
+    rows = int'((line_first + 109 * LINE_GAP - 11 - camera_first) / 2) + 1;
+    for (int r = 0; r < rows; r++)
+      camera_plan.push_back('{camera_first + 2 * r, next_camera_frame, r, r == 0, 1'b1, 1, 2});
+    next_camera_frame++;
+    full_frame = next_camera_frame;
+    plan_camera_rows(camera_first + 2 * rows, next_camera_frame, 0, 24, 1'b1);
+    next_camera_frame++;
+
+    // eight display frames, the last bound to the full rows
+    plan_lines(line_first, 0, 128, 16, LINE_GAP);
+    bound_line = line_edge(line_first, 112);
+    for (int v = 0; v < 16; v++)
+      camera_checks.push_back('{line_edge(bound_line, v), full_frame, v, 0, label});
+
+    wait_edge(line_edge(line_first, 111) + 1);
+    read_status("after the rows of one pixel", 1'b1);
+    earlier = frame_status(ring_read_frame);
+    if (capture_edge >= bound_line)
+      report_case($sformatf("%s: status captured at edge %0d, after the line start of the full frame at %0d", label,
+                       capture_edge, bound_line));
+    wait_traffic_done();
+    read_status("after the frame that follows rows of one pixel", 1'b1);
+    later = frame_status(ring_read_frame);
+
+    $display("%s: %0d rows of one pixel, the last %0d cycles before a line start; dropped_pixels %0d after them and %0d after the full frame; misses %0d in its 16 display rows",
+             label, rows, line_edge(line_first, 109) - (camera_first + 2 * (rows - 1)), earlier.dropped_pixels,
+             later.dropped_pixels, later.miss_count - earlier.miss_count);
+    if (earlier.dropped_pixels != 0 || later.dropped_pixels != 0)
+      report_case($sformatf("%s: %0d pixels dropped at one pixel every two cycles", label, later.dropped_pixels));
+    if (later.miss_count != earlier.miss_count)
+      report_case($sformatf("%s: %0d misses in the display frame of the full rows", label,
+                       later.miss_count - earlier.miss_count));
+    if (camera_checks.size() != 0)
+      report_case($sformatf("%s: %0d rows were never compared with the camera", label, camera_checks.size()));
+    expect_pixels("pixels equal to the camera rows after rows of one pixel", camera_checked);
+    camera_checked = 0;
   endtask
 
   // register ring
