--- a/rtl/coord_gen.sv
+++ b/rtl/coord_gen.sv
@@ -25,6 +25,7 @@
   // slice events to slice setup
   output logic        slice_deadline,
   output logic        slice_switch,
+  output logic        single_row_switch,
 
   // source coordinates, from E4
   output logic        coord_valid,
@@ -145,6 +146,16 @@
     end
   end
 
+  // the switch of a one-row last slice, which comes after slice 0's deadline
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      single_row_switch <= 1'b0;
+    end else begin
+      single_row_switch <= coord_valid & (send_count == SWITCH_COUNT) & (prepared_row[3:0] == 4'd0)
+        & ({1'b0, prepared_row} + 12'd1 == cfg_disp_rows);
+    end
+  end
+
   // coordinate pipeline, held while its first coordinate waits at the end
   assign held = divide_valid;
   assign advance = coord_valid | ~held;
--- a/rtl/reproj.sv
+++ b/rtl/reproj.sv
@@ -121,6 +121,7 @@
   // slices and homography
   logic                          slice_deadline;
   logic                          slice_switch;
+  logic                          single_row_switch;
   logic [39:0]                   h00;
   logic [39:0]                   h01;
   logic [39:0]                   h02;
@@ -370,6 +371,7 @@
     .cfg_plane_z          (cfg_plane_z),
     .slice_deadline       (slice_deadline),
     .slice_switch         (slice_switch),
+    .single_row_switch    (single_row_switch),
     .h00                  (h00),
     .h01                  (h01),
     .h02                  (h02),
@@ -425,6 +427,7 @@
     .h22              (h22),
     .slice_deadline   (slice_deadline),
     .slice_switch     (slice_switch),
+    .single_row_switch (single_row_switch),
     .coord_valid      (coord_valid),
     .coord_border     (coord_border),
     .coord_far        (coord_far),
--- a/rtl/slice_setup.sv
+++ b/rtl/slice_setup.sv
@@ -24,6 +24,7 @@
   // slice events from the coordinate generator
   input  logic        slice_deadline,
   input  logic        slice_switch,
+  input  logic        single_row_switch,
 
   // active homography
   output logic [39:0] h00,
@@ -174,6 +175,9 @@
   setup_state_t            setup_state;
   logic                    after_deadline;
   logic                    waiting;
+  logic                    waiting_for_last;
+  logic                    deadline_cleared;
+  logic                    wait_ended;
   logic                    late_completion;
   logic                    waiting_next;
   logic                    setup_start;
@@ -300,9 +304,14 @@
   end
 
   // deadline, switch and replacement
-  assign late_completion = pose_complete & (after_deadline | slice_deadline) & ~slice_switch;
-  assign waiting_next = late_completion | (waiting & ~slice_switch);
-  assign setup_start = (pose_complete & ~late_completion) | (slice_switch & waiting);
+  // A one-row last slice switches after the deadline of slice 0, which stays
+  // pending through that switch. Only a pose that was already waiting when
+  // slice 0's deadline came ends its wait there.
+  assign deadline_cleared = slice_switch & ~single_row_switch;
+  assign wait_ended = slice_switch & (~single_row_switch | waiting_for_last);
+  assign late_completion = pose_complete & (after_deadline | slice_deadline) & ~deadline_cleared;
+  assign waiting_next = late_completion | (waiting & ~wait_ended);
+  assign setup_start = (pose_complete & ~late_completion) | (wait_ended & waiting);
   assign switch_in = slice_switch & (setup_state == SETUP_DONE);
   assign late_pose = slice_switch & (setup_state != SETUP_DONE);
   assign replaced_pose = setup_start & ((setup_state == SETUP_RUN) | ((setup_state == SETUP_DONE) & ~switch_in));
@@ -311,10 +320,12 @@
     if (core_reset) begin
       after_deadline <= 1'b0;
       waiting <= 1'b0;
+      waiting_for_last <= 1'b0;
       ready <= 1'b0;
     end else begin
-      after_deadline <= (after_deadline | slice_deadline) & ~slice_switch;
+      after_deadline <= (after_deadline | slice_deadline) & ~deadline_cleared;
       waiting <= waiting_next;
+      waiting_for_last <= (waiting_for_last | (slice_deadline & after_deadline & waiting)) & ~slice_switch;
       ready <= ~waiting_next;
     end
   end
--- a/rtl/strip_drain.sv
+++ b/rtl/strip_drain.sv
@@ -58,10 +58,18 @@
   logic [35:0]  b_pixel;
   logic         b_start;
   logic         b_ready;
+  logic [4:0]   b_slot;
+  logic         b_lap;
+  logic         c_in_head;
+  logic         c_start;
+  logic         c_ready;
+  logic         b_single;
   logic         exhausted;
   logic [2:0]   consumed_end;
   logic         carry;
   logic         head_done;
+  logic         pair_in_row;
+  logic         head_leaving;
   logic [9:0]   pair_now;
   logic         a_half;
   logic [4:0]   a_group;
@@ -109,13 +117,25 @@
   assign b_in_head = 3'(position) + 3'd1 < 3'(head.count);
   assign b_pixel = !b_in_head ? next.pixel[0] : position == 2'd0 ? head.pixel[1] : head.pixel[2];
   assign b_start = !b_in_head ? next.start[0] : position == 2'd0 ? head.start[1] : head.start[2];
+  assign b_slot = !b_in_head ? next.slot[0] : position == 2'd0 ? head.slot[1] : head.slot[2];
+  assign b_lap = !b_in_head ? next.lap[0] : position == 2'd0 ? head.lap[1] : head.lap[2];
   assign b_ready = b_in_head || next_valid;
 
+  // c is the pixel after b
+  assign c_in_head = 3'(position) + 3'd2 < 3'(head.count);
+  assign c_start = c_in_head ? head.start[2] : b_in_head ? next.start[0] : next.start[1];
+  assign c_ready = c_in_head || (next_valid && (b_in_head || next.count >= 2'd2));
+  assign b_single = b_start && c_ready && c_start;
+
   // An odd-length row leaves its last pixel waiting for the next word, which
   // tells whether b still belongs to the row. Valid rows never wait here.
   assign exhausted = 2'(position) == head.count;
   assign write = head_valid && !exhausted && b_ready && !window;
-  assign write_pair = write && !b_start;
+
+  // A row of one pixel is written as the odd pixel of the pair, beside the
+  // end of the row before it. Both rows have an odd length, so neither is ever
+  // served, and rows of one pixel drain at 1.5 pixels a cycle.
+  assign write_pair = write && (!b_start || b_single);
 
   // A pair that ends in the first pixel of the next word moves that word to
   // the head with one pixel taken. A word of one pixel is then exhausted and
@@ -201,18 +221,28 @@
   end
 
   // A read is issued only if its word finds room when it arrives two edges
-  // later, counting the word already on its way.
-  assign held_after = 2'(head_valid && !head_done) + 2'(next_valid) + 2'(read_valid);
+  // later, counting the word already on its way. The read decision leaves
+  // the pair of a row of one pixel out, to keep the look-ahead of c off the
+  // staging read path, so a head that only such a pair ends delays the read
+  // by a cycle.
+  assign pair_in_row = write && !b_start;
+  assign head_leaving = head_valid && (exhausted || (write && 3'(position) + (pair_in_row ? 3'd2 : 3'd1) >= 3'(head.count)));
+  assign held_after = 2'(head_valid && !head_leaving) + 2'(next_valid) + 2'(read_valid);
   assign pop = pop_ready && held_after <= 2'd1;
 
-  // slot tags
+  // slot tags, of a's row and of a row of one pixel in b
   always_ff @(posedge clk) begin
     if (core_reset) begin
       tag_complete <= '0;
-    end else if (write && a_start) begin
-      tag_complete[a_slot] <= 1'b0;
-    end else if (write_pair && pair_now == LAST_PAIR) begin
-      tag_complete[a_slot] <= 1'b1;
+    end else begin
+      if (write && a_start) begin
+        tag_complete[a_slot] <= 1'b0;
+      end else if (write_pair && !b_start && pair_now == LAST_PAIR) begin
+        tag_complete[a_slot] <= 1'b1;
+      end
+      if (write_pair && b_start) begin
+        tag_complete[b_slot] <= 1'b0;
+      end
     end
   end
 
@@ -220,6 +250,9 @@
     if (write && a_start) begin
       tag_lap[a_slot] <= a_lap;
     end
+    if (write_pair && b_start) begin
+      tag_lap[b_slot] <= b_lap;
+    end
   end
 
 endmodule
