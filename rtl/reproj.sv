module reproj #(
  parameter int STRIP_ROWS = 20
) (
  input  logic        clk,
  input  logic        rst_n,

  // camera stream, west
  input  logic        isp_valid,
  input  logic        isp_row_start,
  input  logic        isp_frame_start,
  input  logic [35:0] isp_pixel,

  // pose port, north
  input  logic        pose_valid,
  input  logic        pose_last,
  input  logic [31:0] pose_data,
  output logic        pose_ready,

  // register ring, north
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  output logic        ring_out,

  // compositor, east
  input  logic        comp_line_start,
  input  logic        comp_frame_start,
  output logic        comp_pixel_valid,
  output logic [35:0] comp_pixel,

  // test, south
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
