`timescale 1ns/1ps

module xcheck_tb;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic pose_ready;
  logic ring_out;
  logic comp_pixel_valid;
  logic [35:0] comp_pixel;
  logic [7:0] scan_out;
  int unknown;
  int checks;

  reproj dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .isp_valid        (1'b0),
    .isp_row_start    (1'b0),
    .isp_frame_start  (1'b0),
    .isp_pixel        (36'd0),
    .pose_valid       (1'b0),
    .pose_last        (1'b0),
    .pose_data        (32'd0),
    .pose_ready       (pose_ready),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in          (1'b0),
    .ring_shift       (1'b0),
    .ring_update      (1'b0),
    .ring_capture     (1'b0),
    .ring_out         (ring_out),
    .comp_line_start  (1'b0),
    .comp_frame_start (1'b0),
    .comp_pixel_valid (comp_pixel_valid),
    .comp_pixel       (comp_pixel),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.4715 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // both resets from an unknown state, at the minimum length
  initial begin
    unknown = 0;
    checks = 0;
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    #3.1;
    if (!$isunknown({pose_ready, comp_pixel_valid, ring_out}))
      $display("note: the outputs were known before the reset");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #60.2;
    ring_rst_n = 1'b1;
    #2.3;
    rst_n = 1'b1;
    #400.0;
    if (checks == 0)
      $error("no output was checked");
    if (unknown == 0)
      $display("XCHECK PASS: %0d samples of the control outputs, none unknown", checks);
    else
      $display("XCHECK FAIL: %0d unknown control outputs", unknown);
    $finish;
  end

  // pose_ready is forced low by the reset pin, so it is checked from the first low
  always @(negedge clk) begin
    if (rst_n === 1'b0 || $realtime > 80.0) begin
      checks++;
      if ($isunknown(pose_ready)) begin
        unknown++;
        $error("pose_ready unknown at %0.3f ns", $realtime);
      end
    end
    if ($realtime > 80.0) begin
      if ($isunknown(comp_pixel_valid)) begin
        unknown++;
        $error("comp_pixel_valid unknown at %0.3f ns", $realtime);
      end
      if ($isunknown(scan_out)) begin
        unknown++;
        $error("scan_out unknown at %0.3f ns", $realtime);
      end
    end
  end

  always @(negedge ring_clk) begin
    if ($realtime > 120.0) begin
      checks++;
      if ($isunknown(ring_out)) begin
        unknown++;
        $error("ring_out unknown at %0.3f ns", $realtime);
      end
    end
  end

endmodule
