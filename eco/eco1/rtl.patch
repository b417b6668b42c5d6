--- a/rtl/range_check.sv
+++ b/rtl/range_check.sv
@@ -92,7 +92,7 @@
   logic [31:0]           pair_ok;
 
   logic [11:0]           cam_rows_last;
-  logic                  x_inside;
+  logic [18:0]           x_clamped;
   logic                  y_inside;
   logic                  y_clamp;
   logic [10:0]           x0;
@@ -214,15 +214,16 @@
     cam_rows_last <= cfg_cam_rows - 12'd1;
   end
 
-  assign x_inside = !coord_x[20] && !coord_x[19];
-  assign x0 = coord_x[18:8];
+  // columns left and right of the image repeat its edge column
+  assign x_clamped = coord_x[20] ? 19'd0 : coord_x[19] ? {11'd2047, 8'd0} : coord_x[18:0];
+  assign x0 = x_clamped[18:8];
   assign y_inside = !coord_y[20] && coord_y[19:8] <= cam_rows_last;
   assign y_clamp = coord_y[19:8] == cam_rows_last;
 
   // served rows
   assign depth = {newest_rows[13], newest_rows} - {3'b000, coord_y[19:8]};
   assign rows_served = depth[14:5] == '0 && (y_clamp ? single_ok[depth[4:0]] : pair_ok[depth[4:0]]);
-  assign served = coord_valid && !coord_border && !coord_far && x_inside && y_inside && rows_served;
+  assign served = coord_valid && !coord_border && !coord_far && y_inside && rows_served;
 
   // slot of the top row and its macro group
   assign slot_difference = {1'b0, window_slot} - {1'b0, depth[4:0]};
@@ -247,7 +248,7 @@
 
   always_ff @(posedge clk) begin
     sample_border <= !served;
-    weight_x <= coord_x[7:0];
+    weight_x <= x_clamped[7:0];
     weight_y <= coord_y[7:0];
     top_group <= top_onehot;
     bottom_group <= y_clamp ? top_onehot : {top_onehot[GROUPS-2:0], top_onehot[GROUPS-1]};
