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
@@ -298,6 +298,7 @@
   staging_fifo u_staging (
     .clk        (clk),
     .core_reset (core_reset),
+    .scan_en    (scan_en),
     .push       (stage_push),
     .push_word  (stage_word),
     .pop_ready  (pop_ready),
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
@@ -16,4 +27,5 @@
     .rd_out  (read_data)
   );
 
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
@@ -16,4 +27,5 @@
     .rd_out  (read_data)
   );
 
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
@@ -65,6 +65,7 @@
 
     sram_strip u_ram (
       .clk        (clk),
+      .scan_en    (scan_en),
       .enable     (enable),
       .write      (write_enable),
       .address    (address),
