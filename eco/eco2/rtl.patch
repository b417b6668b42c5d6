--- a/rtl/gather.sv
+++ b/rtl/gather.sv
@@ -22,6 +22,8 @@
   output logic [STRIP_ROWS-1:0]        read_enable,
   output logic [STRIP_ROWS-1:0][10:0]  read_address,
   input  logic [STRIP_ROWS-1:0][35:0]  read_data,
+  input  logic [STRIP_ROWS-1:0]        bank_enable,
+  input  logic [STRIP_ROWS-1:0]        bank_write,
 
   // window register, E8
   output logic                         window_valid,
@@ -75,6 +77,26 @@
     right_odd_stage <= {right_odd_stage[0], right_odd};
   end
 
+  // A macro's read data is valid only in the cycle after an edge at which
+  // the macro was enabled. A gated macro holds its last word otherwise, so a
+  // select one cycle late would still pass every testbench run.
+  for (genvar m = 0; m < STRIP_ROWS; m++) begin : g_check
+    always_ff @(posedge clk) begin
+      if (valid_stage[1] && (top_stage[1][m / 2] || bottom_stage[1][m / 2])) begin
+        a_read_bank_enabled : assert ($past(bank_enable[m]));
+      end
+    end
+
+    // The converse: a macro enabled at an edge without a write reads a word,
+    // and the gather must select that word in the next cycle. An enable held
+    // on without an access only costs power, and no port shows it.
+    always_ff @(posedge clk) begin
+      if (!core_reset && $past(bank_enable[m]) && !$past(bank_write[m])) begin
+        a_enabled_bank_read : assert (valid_stage[1] && (top_stage[1][m / 2] || bottom_stage[1][m / 2]));
+      end
+    end
+  end
+
   // This is the macro read path. The selects are one-hot, so each output bit
   // is a flat AND-OR of the ten macros of one parity, and only the parity
   // swap follows before the window register.
--- /dev/null
+++ b/rtl/macro_clock_gate.sv
@@ -0,0 +1,17 @@
+module macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  // The gate drives one 25 fF macro clock pin. Drive 8 keeps that edge
+  // within the clock pin slew limit, which drive 2 misses at TT.
+  ICGx8DC_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
--- a/rtl/reproj.sv
+++ b/rtl/reproj.sv
@@ -105,6 +105,8 @@
   logic [STRIP_ROWS-1:0]         read_enable;
   logic [STRIP_ROWS-1:0][10:0]   read_address;
   logic [STRIP_ROWS-1:0][35:0]   read_data;
+  logic [STRIP_ROWS-1:0]         bank_enable;
+  logic [STRIP_ROWS-1:0]         bank_write;
   logic                          window_valid;
   logic                          window_border;
   logic [7:0]                    window_weight_x;
@@ -298,6 +300,7 @@
   staging_fifo u_staging (
     .clk        (clk),
     .core_reset (core_reset),
+    .scan_en    (scan_en),
     .push       (stage_push),
     .push_word  (stage_word),
     .pop_ready  (pop_ready),
@@ -341,7 +344,9 @@
     .write_address (write_address),
     .even_pixel    (even_pixel),
     .odd_pixel     (odd_pixel),
-    .read_data     (read_data)
+    .read_data     (read_data),
+    .bank_enable   (bank_enable),
+    .bank_write    (bank_write)
   );
 
   // pose and slice setup
@@ -487,6 +492,8 @@
     .read_enable     (read_enable),
     .read_address    (read_address),
     .read_data       (read_data),
+    .bank_enable     (bank_enable),
+    .bank_write      (bank_write),
     .window_valid    (window_valid),
     .window_border   (window_border),
     .window_weight_x (window_weight_x),
--- a/rtl/sram_staging.sv
+++ b/rtl/sram_staging.sv
@@ -1,5 +1,6 @@
 module sram_staging (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
@@ -7,8 +8,18 @@
   output logic [127:0] read_data
 );
 
+  logic macro_clk;
+
+  // gate and ce_in share one net
+  macro_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
@@ -16,4 +27,12 @@
     .rd_out  (read_data)
   );
 
+  // While clk is high the macro clock must follow the enable sampled at its
+  // edge. The check runs on the clock levels and reports at the end of the
+  // time step, because the gated edge comes after the clk edge in the same
+  // step and enable changes after both.
+  always @(clk or macro_clk) begin
+    a_clock_follows_enable : assert final (!clk || $isunknown(enable || scan_en) || macro_clk == (enable || scan_en));
+  end
+
 endmodule
--- a/rtl/sram_strip.sv
+++ b/rtl/sram_strip.sv
@@ -1,5 +1,6 @@
 module sram_strip (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [10:0] address,
@@ -7,8 +8,18 @@
   output logic [38:0] read_data
 );
 
+  logic macro_clk;
+
+  // gate and ce_in share one net
+  macro_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_2048x39 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
@@ -16,4 +27,12 @@
     .rd_out  (read_data)
   );
 
+  // While clk is high the macro clock must follow the enable sampled at its
+  // edge. The check runs on the clock levels and reports at the end of the
+  // time step, because the gated edge comes after the clk edge in the same
+  // step and enable changes after both.
+  always @(clk or macro_clk) begin
+    a_clock_follows_enable : assert final (!clk || $isunknown(enable || scan_en) || macro_clk == (enable || scan_en));
+  end
+
 endmodule
--- a/rtl/staging_fifo.sv
+++ b/rtl/staging_fifo.sv
@@ -1,6 +1,7 @@
 module staging_fifo (
   input  logic         clk,
   input  logic         core_reset,
+  input  logic         scan_en,
 
   // writes from the packer
   input  logic         push,
@@ -49,6 +50,7 @@
 
     sram_staging u_ram (
       .clk        (clk),
+      .scan_en    (scan_en),
       .enable     (write_here || read_here),
       .write      (write_here),
       .address    (address),
--- a/rtl/strip_buffer.sv
+++ b/rtl/strip_buffer.sv
@@ -18,7 +18,11 @@
   input  logic [35:0]                   odd_pixel,
 
   // read data after E7
-  output logic [STRIP_ROWS-1:0][35:0]   read_data
+  output logic [STRIP_ROWS-1:0][35:0]   read_data,
+
+  // macro enables and write enables, for the gather's read checks
+  output logic [STRIP_ROWS-1:0]         bank_enable,
+  output logic [STRIP_ROWS-1:0]         bank_write
 );
 
   logic        data_clk;
@@ -63,8 +67,12 @@
       address <= write ? write_address : read_address[m];
     end
 
+    assign bank_enable[m] = enable;
+    assign bank_write[m] = write_enable;
+
     sram_strip u_ram (
       .clk        (clk),
+      .scan_en    (scan_en),
       .enable     (enable),
       .write      (write_enable),
       .address    (address),
--- a/rtl/strip_drain.sv
+++ b/rtl/strip_drain.sv
@@ -183,6 +183,15 @@
     .gated_clk   (next_clk)
   );
 
+  // A staging word is taken only in the cycle of its read_valid. A gated
+  // macro holds its last word, so a word taken a cycle late would still pass
+  // every testbench run. The loads of the open gates in reset are discarded.
+  always_ff @(posedge clk) begin
+    if (!core_reset && (next_from_read || (head_load && !next_valid))) begin
+      a_word_with_valid : assert (read_valid);
+    end
+  end
+
   always_ff @(posedge head_clk) begin
     head <= next_valid ? next : arriving;
   end
