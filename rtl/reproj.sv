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

  import reproj_pkg::*;

  logic core_rst_n_sync;
  logic cfg_rst_n_sync;
  logic ring_rst_n_sync;
  logic ring_core_rst_n_sync;
  logic core_reset_stage;
  logic cfg_reset_stage;
  logic ring_reset_stage;
  logic ring_core_reset_stage;
  logic core_reset;
  logic cfg_reset;
  logic ring_reset;
  logic ring_core_reset;
  logic port_block;
  logic ring_block;

  // camera path
  logic                          stage_push;
  logic [127:0]                  stage_word;
  logic                          stage_pop;
  logic                          pop_ready;
  logic                          read_valid;
  logic [127:0]                  read_word;
  logic                          row_ended;
  logic                          frame_started;
  logic                          frame_seen;
  logic [11:0]                   frame_rows_ended;
  logic                          newest_aged;
  logic [4:0]                    newest_slot;
  logic                          newest_lap;
  logic [STRIP_ROWS-3:0]         ended_valid;
  logic                          strip_write;
  logic                          write_pair;
  logic [STRIP_ROWS/2-1:0]       write_group;
  logic [10:0]                   write_address;
  logic [35:0]                   even_pixel;
  logic [35:0]                   odd_pixel;
  logic [STRIP_ROWS-1:0]         tag_lap;
  logic [STRIP_ROWS-1:0]         tag_complete;

  // display path
  logic                          line_accepted;
  logic                          line_frame;
  logic                          row_start;
  logic                          row_frame;
  logic                          read_window;
  logic                          coord_valid;
  logic                          coord_border;
  logic                          coord_far;
  logic [20:0]                   coord_x;
  logic [20:0]                   coord_y;
  logic                          sample_valid;
  logic                          sample_border;
  logic [7:0]                    weight_x;
  logic [7:0]                    weight_y;
  logic [STRIP_ROWS/2-1:0]       top_group;
  logic [STRIP_ROWS/2-1:0]       bottom_group;
  logic                          top_half;
  logic                          bottom_half;
  logic [9:0]                    even_word;
  logic [9:0]                    odd_word;
  logic                          left_odd;
  logic                          right_odd;
  logic [STRIP_ROWS-1:0]         read_enable;
  logic [STRIP_ROWS-1:0][10:0]   read_address;
  logic [STRIP_ROWS-1:0][35:0]   read_data;
  logic                          window_valid;
  logic                          window_border;
  logic [7:0]                    window_weight_x;
  logic [7:0]                    window_weight_y;
  logic [35:0]                   top_left;
  logic [35:0]                   top_right;
  logic [35:0]                   bottom_left;
  logic [35:0]                   bottom_right;
  logic                          pixel_valid;
  logic [35:0]                   pixel;

  // slices and homography
  logic                          slice_deadline;
  logic                          slice_switch;
  logic [39:0]                   h00;
  logic [39:0]                   h01;
  logic [39:0]                   h02;
  logic [39:0]                   h10;
  logic [39:0]                   h11;
  logic [39:0]                   h12;
  logic [47:0]                   h20;
  logic [47:0]                   h21;
  logic [31:0]                   h22;

  // counters
  logic [31:0]                   miss_count;
  logic [15:0]                   late_pose_count;
  logic [15:0]                   replaced_pose_count;
  logic [15:0]                   discarded_pose_words;
  logic [15:0]                   sync_error_count;
  logic [15:0]                   ignored_line_starts;
  logic [15:0]                   dropped_pixels;
  logic [15:0]                   invalid_rows;

  // register ring
  logic [CONFIG_BITS-1:0] configuration;
  logic                   update_pending;
  logic                   config_start;
  logic                   config_done;
  logic                   status_load;
  logic [STATUS_BITS-1:0] status_hold;
  logic [STATUS_BITS-1:0] status;
  logic                   setup_busy;
  logic                   row_active;

  logic [31:0] cfg_fx;
  logic [31:0] cfg_fy;
  logic [31:0] cfg_cx;
  logic [31:0] cfg_cy;
  logic [31:0] cfg_inv_fx;
  logic [31:0] cfg_inv_fy;
  logic [31:0] cfg_plane_x;
  logic [31:0] cfg_plane_y;
  logic [31:0] cfg_plane_z;
  logic [11:0] cfg_cam_rows;
  logic [11:0] cfg_disp_rows;
  logic [35:0] cfg_border;

  // reset synchronizers
  reset_sync u_core_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  reset_sync u_cfg_rst_sync (
    .clk        (clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (cfg_rst_n_sync)
  );

  reset_sync u_ring_rst_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_rst_n_sync)
  );

  reset_sync u_ring_core_rst_sync (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_core_rst_n_sync)
  );

  // the ports are blocked straight from the synchronizer, while control logic
  // takes its reset two flops later and so never on an asynchronous edge.
  assign port_block = !core_rst_n_sync;

  always_ff @(posedge clk) begin
    core_reset_stage <= !core_rst_n_sync;
    core_reset <= core_reset_stage;
  end

  always_ff @(posedge clk) begin
    cfg_reset_stage <= !cfg_rst_n_sync;
    cfg_reset <= cfg_reset_stage;
  end

  assign ring_block = !ring_rst_n_sync;

  always_ff @(posedge ring_clk) begin
    ring_reset_stage <= !ring_rst_n_sync;
    ring_reset <= ring_reset_stage;
  end

  always_ff @(posedge ring_clk) begin
    ring_core_reset_stage <= !ring_core_rst_n_sync;
    ring_core_reset <= ring_core_reset_stage;
  end

  // register ring
  ring_chain u_ring (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_block     (ring_block),
    .scan_en        (scan_en),
    .ring_in        (ring_in),
    .ring_shift     (ring_shift),
    .ring_capture   (ring_capture),
    .ring_update    (ring_update),
    .ring_out       (ring_out),
    .configuration  (configuration),
    .update_pending (update_pending),
    .config_start   (config_start),
    .config_done    (config_done),
    .status_load    (status_load),
    .status_hold    (status_hold)
  );

  ring_sync u_ring_sync (
    .clk             (clk),
    .core_reset      (core_reset),
    .cfg_reset       (cfg_reset),
    .scan_en         (scan_en),
    .setup_busy      (setup_busy),
    .row_active      (row_active),
    .status          (status),
    .cfg_fx          (cfg_fx),
    .cfg_fy          (cfg_fy),
    .cfg_cx          (cfg_cx),
    .cfg_cy          (cfg_cy),
    .cfg_inv_fx      (cfg_inv_fx),
    .cfg_inv_fy      (cfg_inv_fy),
    .cfg_plane_x     (cfg_plane_x),
    .cfg_plane_y     (cfg_plane_y),
    .cfg_plane_z     (cfg_plane_z),
    .cfg_cam_rows    (cfg_cam_rows),
    .cfg_disp_rows   (cfg_disp_rows),
    .cfg_border      (cfg_border),
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_core_reset (ring_core_reset),
    .configuration   (configuration),
    .update_pending  (update_pending),
    .config_start    (config_start),
    .config_done     (config_done),
    .status_load     (status_load),
    .status_hold     (status_hold)
  );

  // camera ingest and strip
  isp_ingest #(
    .STRIP_ROWS (STRIP_ROWS)
  ) u_ingest (
    .clk              (clk),
    .core_reset       (core_reset),
    .port_block       (port_block),
    .scan_en          (scan_en),
    .isp_valid        (isp_valid),
    .isp_row_start    (isp_row_start),
    .isp_frame_start  (isp_frame_start),
    .isp_pixel        (isp_pixel),
    .stage_push       (stage_push),
    .stage_word       (stage_word),
    .stage_pop        (stage_pop),
    .row_ended        (row_ended),
    .frame_started    (frame_started),
    .frame_seen       (frame_seen),
    .frame_rows_ended (frame_rows_ended),
    .newest_aged      (newest_aged),
    .newest_slot      (newest_slot),
    .newest_lap       (newest_lap),
    .ended_valid      (ended_valid),
    .dropped_pixels   (dropped_pixels),
    .invalid_rows     (invalid_rows)
  );

  staging_fifo u_staging (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (stage_push),
    .push_word  (stage_word),
    .pop_ready  (pop_ready),
    .pop        (stage_pop),
    .read_valid (read_valid),
    .read_word  (read_word)
  );

  strip_drain #(
    .STRIP_ROWS (STRIP_ROWS)
  ) u_drain (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .read_window   (read_window),
    .pop_ready     (pop_ready),
    .pop           (stage_pop),
    .read_valid    (read_valid),
    .read_word     (read_word),
    .write         (strip_write),
    .write_pair    (write_pair),
    .write_group   (write_group),
    .write_address (write_address),
    .even_pixel    (even_pixel),
    .odd_pixel     (odd_pixel),
    .tag_lap       (tag_lap),
    .tag_complete  (tag_complete)
  );

  strip_buffer #(
    .STRIP_ROWS (STRIP_ROWS)
  ) u_strip (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write         (strip_write),
    .write_pair    (write_pair),
    .write_group   (write_group),
    .write_address (write_address),
    .even_pixel    (even_pixel),
    .odd_pixel     (odd_pixel),
    .read_data     (read_data)
  );

  // pose and slice setup
  slice_setup u_setup (
    .clk                  (clk),
    .core_reset           (core_reset),
    .port_block           (port_block),
    .scan_en              (scan_en),
    .pose_valid           (pose_valid),
    .pose_last            (pose_last),
    .pose_data            (pose_data),
    .pose_ready           (pose_ready),
    .cfg_fx               (cfg_fx),
    .cfg_fy               (cfg_fy),
    .cfg_cx               (cfg_cx),
    .cfg_cy               (cfg_cy),
    .cfg_inv_fx           (cfg_inv_fx),
    .cfg_inv_fy           (cfg_inv_fy),
    .cfg_plane_x          (cfg_plane_x),
    .cfg_plane_y          (cfg_plane_y),
    .cfg_plane_z          (cfg_plane_z),
    .slice_deadline       (slice_deadline),
    .slice_switch         (slice_switch),
    .h00                  (h00),
    .h01                  (h01),
    .h02                  (h02),
    .h10                  (h10),
    .h11                  (h11),
    .h12                  (h12),
    .h20                  (h20),
    .h21                  (h21),
    .h22                  (h22),
    .setup_busy           (setup_busy),
    .late_pose_count      (late_pose_count),
    .replaced_pose_count  (replaced_pose_count),
    .discarded_pose_words (discarded_pose_words)
  );

  // display row path
  comp_port u_comp (
    .clk                 (clk),
    .core_reset          (core_reset),
    .port_block          (port_block),
    .comp_line_start     (comp_line_start),
    .comp_frame_start    (comp_frame_start),
    .comp_pixel_valid    (comp_pixel_valid),
    .comp_pixel          (comp_pixel),
    .line_accepted       (line_accepted),
    .line_frame          (line_frame),
    .row_start           (row_start),
    .row_frame           (row_frame),
    .row_active          (row_active),
    .read_window         (read_window),
    .pixel_valid         (pixel_valid),
    .pixel               (pixel),
    .ignored_line_starts (ignored_line_starts)
  );

  coord_gen u_coord (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .line_accepted    (line_accepted),
    .line_frame       (line_frame),
    .row_start        (row_start),
    .row_frame        (row_frame),
    .cfg_disp_rows    (cfg_disp_rows),
    .h00              (h00),
    .h01              (h01),
    .h02              (h02),
    .h10              (h10),
    .h11              (h11),
    .h12              (h12),
    .h20              (h20),
    .h21              (h21),
    .h22              (h22),
    .slice_deadline   (slice_deadline),
    .slice_switch     (slice_switch),
    .coord_valid      (coord_valid),
    .coord_border     (coord_border),
    .coord_far        (coord_far),
    .coord_x          (coord_x),
    .coord_y          (coord_y),
    .sync_error_count (sync_error_count)
  );

  range_check #(
    .STRIP_ROWS (STRIP_ROWS)
  ) u_range (
    .clk              (clk),
    .core_reset       (core_reset),
    .cfg_cam_rows     (cfg_cam_rows),
    .line_accepted    (line_accepted),
    .line_frame       (line_frame),
    .row_start        (row_start),
    .row_ended        (row_ended),
    .frame_started    (frame_started),
    .frame_seen       (frame_seen),
    .frame_rows_ended (frame_rows_ended),
    .newest_aged      (newest_aged),
    .newest_slot      (newest_slot),
    .newest_lap       (newest_lap),
    .ended_valid      (ended_valid),
    .tag_lap          (tag_lap),
    .tag_complete     (tag_complete),
    .coord_valid      (coord_valid),
    .coord_border     (coord_border),
    .coord_far        (coord_far),
    .coord_x          (coord_x),
    .coord_y          (coord_y),
    .sample_valid     (sample_valid),
    .sample_border    (sample_border),
    .weight_x         (weight_x),
    .weight_y         (weight_y),
    .top_group        (top_group),
    .bottom_group     (bottom_group),
    .top_half         (top_half),
    .bottom_half      (bottom_half),
    .even_word        (even_word),
    .odd_word         (odd_word),
    .left_odd         (left_odd),
    .right_odd        (right_odd),
    .miss_count       (miss_count)
  );

  gather #(
    .STRIP_ROWS (STRIP_ROWS)
  ) u_gather (
    .clk             (clk),
    .core_reset      (core_reset),
    .sample_valid    (sample_valid),
    .sample_border   (sample_border),
    .weight_x        (weight_x),
    .weight_y        (weight_y),
    .top_group       (top_group),
    .bottom_group    (bottom_group),
    .top_half        (top_half),
    .bottom_half     (bottom_half),
    .even_word       (even_word),
    .odd_word        (odd_word),
    .left_odd        (left_odd),
    .right_odd       (right_odd),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .window_valid    (window_valid),
    .window_border   (window_border),
    .window_weight_x (window_weight_x),
    .window_weight_y (window_weight_y),
    .top_left        (top_left),
    .top_right       (top_right),
    .bottom_left     (bottom_left),
    .bottom_right    (bottom_right)
  );

  bilinear u_filter (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .cfg_border      (cfg_border),
    .window_valid    (window_valid),
    .window_border   (window_border),
    .window_weight_x (window_weight_x),
    .window_weight_y (window_weight_y),
    .top_left        (top_left),
    .top_right       (top_right),
    .bottom_left     (bottom_left),
    .bottom_right    (bottom_right),
    .pixel_valid     (pixel_valid),
    .pixel           (pixel)
  );

  // status fields in ring order
  assign status = {
    invalid_rows,
    dropped_pixels,
    ignored_line_starts,
    sync_error_count,
    discarded_pose_words,
    replaced_pose_count,
    late_pose_count,
    miss_count
  };

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
