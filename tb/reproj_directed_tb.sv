`timescale 1ns/1ps

module reproj_directed_tb;

  import reproj_model_pkg::*;
  import reproj_tb_pkg::*;

  localparam int SEED = 1;
  localparam int FRAME_ROWS = 16;
  localparam int SLICES = 5;
  localparam longint SMALL_W = longint'(1) <<< 31;

  // small-W coverage
  localparam int SMALL_W_MINIMUM = 100000;
  localparam int PER_K_MINIMUM = 500;

  // below k = 23 a source position is either x8 = y8 = 0 or off the image,
  // so a wrong scale there cannot show at the ports
  localparam int LOWEST_K = 23;

  // staging overflow
  localparam int BURST_PIXELS = 1800;
  localparam int BURST_DELAY = 40;
  localparam int STAGING_WORDS = 512;
  localparam int DRAIN_WORDS = 2;
  localparam int LANES = 3;
  localparam int LEGAL_ROWS = 4;

  // run options
  string test_name;
  real period_ns;
  real half_period_ns;
  real ring_phase_ns;
  real clk_toggle_ns;
  real ring_toggle_ns;

  // ports
  logic clk;
  logic rst_n;
  logic isp_valid;
  logic isp_row_start;
  logic isp_frame_start;
  logic [35:0] isp_pixel;
  logic pose_valid;
  logic pose_last;
  logic [31:0] pose_data;
  logic pose_ready;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in;
  logic ring_shift;
  logic ring_update;
  logic ring_capture;
  logic ring_out;
  logic comp_line_start;
  logic comp_frame_start;
  logic comp_pixel_valid;
  logic [35:0] comp_pixel;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  reproj dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .isp_valid        (isp_valid),
    .isp_row_start    (isp_row_start),
    .isp_frame_start  (isp_frame_start),
    .isp_pixel        (isp_pixel),
    .pose_valid       (pose_valid),
    .pose_last        (pose_last),
    .pose_data        (pose_data),
    .pose_ready       (pose_ready),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in          (ring_in),
    .ring_shift       (ring_shift),
    .ring_update      (ring_update),
    .ring_capture     (ring_capture),
    .ring_out         (ring_out),
    .comp_line_start  (comp_line_start),
    .comp_frame_start (comp_frame_start),
    .comp_pixel_valid (comp_pixel_valid),
    .comp_pixel       (comp_pixel),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  reproj_model model;

  // bench results
  int errors;
  int error_reports;
  longint cycle;
  longint ring_cycle;
  longint rows_seen;
  longint pixels_checked;
  longint pixels_unknown;
  int row_mismatches;

  // per display frame
  int display_frame;
  bit [35:0] border_colour;
  bit slice_posed[SLICES];
  homography_t slice_h[SLICES];
  longint frame_compared[SLICES];
  longint frame_real[SLICES];
  longint frame_small_w[SLICES];
  longint frame_w_low[SLICES];
  longint frame_w_high[SLICES];
  longint frame_wrong[SLICES];
  longint frame_line_cycle[SLICES];
  longint small_w_compared;
  longint compared_at_k[64];
  longint wrong_at_k[64];

  // idle data
  logic [63:0] noise_state;

  function automatic int unsigned noise_word();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state[47:16];
  endfunction

  // counts an error and tells whether it may still be printed
  function automatic bit new_error();
    errors++;
    if (error_reports >= 40)
      return 1'b0;
    error_reports++;
    return 1'b1;
  endfunction

  function automatic int top_bit(longint value);
    for (int b = 62; b >= 0; b--)
      if (value[b])
        return b;
    return -1;
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    clk_toggle_ns = 0.0;
    wait (half_period_ns > 0.0);
    forever begin
      #(half_period_ns);
      clk = ~clk;
      clk_toggle_ns = $realtime;
    end
  end

  initial begin
    ring_clk = 1'b0;
    ring_toggle_ns = 0.0;
    wait (ring_phase_ns > 0.0);
    #(ring_phase_ns);
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
      ring_toggle_ns = $realtime;
    end
  end

  // traffic plans, in clk edges
  typedef struct {
    longint edge_at;
    int frame;
    int row;
    bit frame_start;
    bit row_start;
    int count;
    int spacing;
  } camera_command_t;

  typedef struct {
    longint edge_at;
    bit frame_start;
    int hold;
  } line_command_t;

  typedef struct {
    longint edge_at;
    logic [31:0] data;
    bit last;
  } pose_command_t;

  camera_command_t camera_plan[$];
  line_command_t line_plan[$];
  pose_command_t pose_plan[$];
  bit pose_taken;
  bit pose_presenting;
  camera_command_t camera_now;
  bit camera_active;
  int camera_x;
  int camera_wait;
  line_command_t line_now;
  int line_hold;

  // expected output rows, oldest first
  reproj_row expected_rows[$];
  int expected_frames[$];

  int next_camera_frame;
  longint watchdog_edges;
  longint ring_release_cycle;
  longint last_row_ring_cycle;

  // ring
  logic [FRAME_BITS-1:0] ring_read_frame;
  bit ring_status_checked;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    half_period_ns = period_ns / 2.0;
    noise_state = 64'h5bd1_e995_1234_5678;
    ring_phase_ns = 3.3;

    errors = 0;
    error_reports = 0;
    cycle = 0;
    ring_cycle = 0;
    rows_seen = 0;
    pixels_checked = 0;
    pixels_unknown = 0;
    row_mismatches = 0;
    display_frame = -1;
    border_colour = '0;
    small_w_compared = 0;
    foreach (slice_posed[f]) begin
      slice_posed[f] = 1'b0;
      frame_compared[f] = 0;
      frame_real[f] = 0;
      frame_small_w[f] = 0;
      frame_w_low[f] = -1;
      frame_w_high[f] = -1;
      frame_wrong[f] = 0;
      frame_line_cycle[f] = -1;
    end
    foreach (compared_at_k[k]) begin
      compared_at_k[k] = 0;
      wrong_at_k[k] = 0;
    end
    pose_taken = 1'b0;
    camera_active = 1'b0;
    line_hold = 0;
    pose_presenting = 1'b0;
    ring_status_checked = 1'b0;
    next_camera_frame = 0;
    watchdog_edges = 0;
    ring_release_cycle = 0;
    last_row_ring_cycle = 0;

    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    isp_valid = 1'b0;
    isp_row_start = 1'b0;
    isp_frame_start = 1'b0;
    isp_pixel = '0;
    pose_valid = 1'b0;
    pose_last = 1'b0;
    pose_data = '0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    comp_line_start = 1'b0;
    comp_frame_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    model = new(20);

    // resets fall after time zero, so every process sees the edge
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // model and output checks
  always @(posedge clk) begin
    reproj_row row;
    cycle++;
    pose_taken = pose_valid && pose_ready;
    model.clk_edge(rst_n, ring_rst_n, isp_valid, isp_row_start, isp_frame_start, isp_pixel,
                   pose_valid, pose_last, pose_data, pose_ready, comp_line_start, comp_frame_start);
    if (model.cycle != cycle && new_error())
      $display("ERROR at clk edge %0d (%0t): bench and model count clk edges differently", cycle, $time);
    while (model.rows_pending() > 0) begin
      row = model.next_row();
      if (row.display_row == 0) begin
        display_frame++;
        if (display_frame < SLICES)
          frame_line_cycle[display_frame] = row.line_cycle;
      end
      if (display_frame >= 0 && display_frame < SLICES && slice_posed[display_frame] &&
          model.homography_in_use() != slice_h[display_frame] && new_error())
        $display("ERROR at clk edge %0d (%0t): display row %0d of display frame %0d does not use the frame's pose",
                 cycle, $time, row.display_row, display_frame);
      expected_rows.push_back(row);
      expected_frames.push_back(display_frame);
    end
    check_output();
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    model.ring_edge(ring_rst_n, rst_n, ring_in, ring_shift, ring_update, ring_capture, ring_out);
  end

  // pixel u is driven from E16 + u and sampled at E17 + u
  task automatic check_output();
    reproj_row row;
    longint first;
    int u;
    bit expected_valid;

    expected_valid = 1'b0;
    u = -1;
    while (expected_rows.size() > 0) begin
      row = expected_rows[0];
      first = row.line_cycle + LINE_LATENCY + 1;
      if (cycle < first + COLUMNS)
        break;
      last_row_ring_cycle = ring_cycle;
      rows_seen++;
      void'(expected_rows.pop_front());
      void'(expected_frames.pop_front());
    end
    if (expected_rows.size() > 0) begin
      row = expected_rows[0];
      first = row.line_cycle + LINE_LATENCY + 1;
      if (cycle >= first) begin
        expected_valid = 1'b1;
        u = int'(cycle - first);
      end
    end

    // start-up value before the first clk edge
    if (cycle == 1 && !expected_valid)
      return;
    if (comp_pixel_valid !== expected_valid) begin
      if (!new_error())
        return;
      if (expected_valid)
        $display("ERROR at clk edge %0d (%0t): comp_pixel_valid is %b, expected pixel %0d of display row %0d (line start at edge %0d)",
                 cycle, $time, comp_pixel_valid, u, row.display_row, row.line_cycle);
      else
        $display("ERROR at clk edge %0d (%0t): comp_pixel_valid is %b with no row due", cycle, $time, comp_pixel_valid);
      return;
    end
    if (!expected_valid)
      return;

    if (u == 0)
      row_mismatches = 0;
    if (!row.known[u]) begin
      pixels_unknown++;
      return;
    end
    pixels_checked++;
    count_sample(expected_frames[0], u, row, comp_pixel !== 36'(row.pixel[u]));
    if (comp_pixel !== 36'(row.pixel[u])) begin
      row_mismatches++;
      if (row_mismatches <= 3) begin
        if (new_error())
          $display("ERROR at clk edge %0d (%0t): display row %0d (line start at edge %0d) pixel %0d is %h, expected %h",
                   cycle, $time, row.display_row, row.line_cycle, u, comp_pixel, row.pixel[u]);
      end else begin
        errors++;
      end
    end
  endtask

  // W of a compared pixel, from the frame's planned pose
  function automatic void count_sample(int frame, int u, reproj_row row, bit wrong);
    homography_t h;
    longint w;
    int k;
    if (frame < 0 || frame >= SLICES)
      return;
    frame_compared[frame]++;
    if (wrong)
      frame_wrong[frame]++;
    if (row.pixel[u] == border_colour)
      return;
    frame_real[frame]++;
    if (!slice_posed[frame])
      return;
    h = slice_h[frame];
    w = h.h20 * u + h.h21 * row.display_row + (h.h22 <<< 22);
    if (frame_w_low[frame] < 0 || w < frame_w_low[frame])
      frame_w_low[frame] = w;
    if (w > frame_w_high[frame])
      frame_w_high[frame] = w;
    if (w <= 0 || w >= SMALL_W)
      return;
    k = top_bit(w);
    frame_small_w[frame]++;
    small_w_compared++;
    compared_at_k[k]++;
    if (wrong)
      wrong_at_k[k]++;
  endfunction

  // camera driver
  always @(negedge clk) begin
    isp_valid = 1'b0;
    isp_row_start = 1'b0;
    isp_frame_start = 1'b0;
    isp_pixel = 36'(noise_word());
    if (!camera_active && camera_plan.size() > 0 && camera_plan[0].edge_at <= cycle + 1) begin
      camera_now = camera_plan.pop_front();
      camera_active = 1'b1;
      camera_x = 0;
      camera_wait = 0;
    end
    if (camera_active) begin
      if (camera_wait > 0) begin
        camera_wait--;
      end else begin
        isp_valid = 1'b1;
        isp_pixel = camera_pixel(SEED, camera_now.frame, camera_now.row, camera_x);
        isp_row_start = (camera_x == 0) && camera_now.row_start;
        isp_frame_start = (camera_x == 0) && camera_now.frame_start;
        camera_x++;
        camera_wait = camera_now.spacing - 1;
        if (camera_x == camera_now.count)
          camera_active = 1'b0;
      end
    end
  end

  // compositor driver
  always @(negedge clk) begin
    comp_line_start = 1'b0;
    comp_frame_start = 1'b0;
    if (line_hold == 0 && line_plan.size() > 0 && line_plan[0].edge_at <= cycle + 1) begin
      line_now = line_plan.pop_front();
      line_hold = line_now.hold;
    end
    if (line_hold > 0) begin
      comp_line_start = 1'b1;
      comp_frame_start = line_now.frame_start;
      line_hold--;
    end
  end

  // pose sender, which holds a word until it is taken
  always @(negedge clk) begin
    if (pose_presenting && pose_taken) begin
      void'(pose_plan.pop_front());
      pose_presenting = 1'b0;
    end
    pose_taken = 1'b0;
    if (!pose_presenting && pose_plan.size() > 0 && pose_plan[0].edge_at <= cycle + 1)
      pose_presenting = 1'b1;
    pose_valid = pose_presenting;
    pose_data = pose_presenting ? pose_plan[0].data : 32'(noise_word());
    pose_last = pose_presenting ? pose_plan[0].last : 1'b0;
  end

  // waits
  task automatic wait_edge(longint target);
    @(negedge clk);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    wait_edge(cycle + count);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // keeps asynchronous pin changes off both clocks' edges, so the model and the design agree
  task automatic clear_of_edges();
    real clk_since;
    real ring_since;
    for (int tries = 0; tries < 8; tries++) begin
      clk_since = $realtime - clk_toggle_ns;
      ring_since = $realtime - ring_toggle_ns;
      if (clk_since > 0.03 && clk_since < half_period_ns - 0.03 && ring_since > 0.03 && ring_since < 4.97)
        break;
      #0.061;
    end
  endtask

  // register ring host
  task automatic ring_shift_frame(logic [FRAME_BITS-1:0] frame_in);
    for (int i = 0; i < FRAME_BITS; i++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = frame_in[i];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_write(config_t value);
    ring_shift_frame({{STATUS_FIELD_BITS{1'b0}}, value});
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // capture, then shift out bit 0 first and put the frame back in
  task automatic ring_read();
    while (ring_rst_n !== 1'b1 || ring_cycle < ring_release_cycle + 5)
      @(negedge ring_clk);
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_status_checked = &model.frame_known[FRAME_BITS-1:CONFIG_BITS];
    for (int i = 0; i < FRAME_BITS; i++) begin
      ring_read_frame[i] = ring_out;
      ring_in = ring_out;
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic configure(config_t value);
    longint limit;
    wait_ring(6);
    ring_write(value);
    limit = cycle + 200000;
    while (!model.config_settled() && cycle < limit)
      @(posedge clk);
    if (!model.config_settled() && new_error())
      $display("ERROR at clk edge %0d (%0t): configuration never settled in the model", cycle, $time);
  endtask

  // misses are complete when a row's last pixel has left, so status waits 40 ring periods after it
  function automatic bit status_quiet();
    return expected_rows.size() == 0 && ring_cycle > last_row_ring_cycle + 40 &&
           model.status_settled() && !model.core_in_reset();
  endfunction

  task automatic read_status(string label, bit must_check, output status_t seen);
    longint limit;
    string known;
    limit = cycle + 400000;
    while (!status_quiet() && cycle < limit)
      @(posedge clk);
    ring_read();
    seen = frame_status(ring_read_frame);
    if (ring_status_checked)
      known = "predicted";
    else
      known = "not predicted";
    $display("status %s at clk edge %0d, %s: misses %0d, late %0d, replaced %0d, discarded %0d, sync errors %0d, ignored %0d, dropped %0d, invalid %0d",
             label, cycle, known, seen.miss_count,
             seen.late_pose_count, seen.replaced_pose_count, seen.discarded_pose_words,
             seen.sync_error_count, seen.ignored_line_starts, seen.dropped_pixels, seen.invalid_rows);
    if (must_check && !ring_status_checked && new_error())
      $display("ERROR at clk edge %0d (%0t): status %s could not be predicted, so it was not checked",
               cycle, $time, label);
  endtask

  // traffic plans
  function automatic void plan_camera_rows(longint first_edge, int frame, int first_row, int rows,
                                           bit frame_start_first);
    for (int r = 0; r < rows; r++)
      camera_plan.push_back('{first_edge + longint'(r) * LINE_GAP, frame, first_row + r,
                              frame_start_first && r == 0, 1'b1, COLUMNS, 2});
  endfunction

  function automatic void plan_lines(longint first_edge, int rows, int disp_rows);
    for (int v = 0; v < rows; v++)
      line_plan.push_back('{first_edge + longint'(v) * LINE_GAP, (v % disp_rows) == 0, 1});
  endfunction

  function automatic longint line_edge(longint first_edge, int row);
    return first_edge + longint'(row) * LINE_GAP;
  endfunction

  function automatic void plan_pose(longint first_edge, pose_t words);
    for (int i = 0; i < POSE_WORDS; i++)
      pose_plan.push_back('{first_edge + i, words[i], i == POSE_WORDS - 1});
  endfunction

  task automatic wait_traffic_done();
    longint limit;
    while (camera_plan.size() > 0 || camera_active || line_plan.size() > 0 || line_hold > 0 ||
           expected_rows.size() > 0)
      @(posedge clk);
    limit = cycle + 2 * LINE_GAP;
    while (pose_plan.size() > 0 && cycle < limit)
      @(posedge clk);
    if (pose_plan.size() > 0 && new_error())
      $display("ERROR at clk edge %0d (%0t): pose words left unsent", cycle, $time);
    wait_cycles(40);
  endtask

  task automatic start_run();
    #120.0;
    clear_of_edges();
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
    #10.0;
    clear_of_edges();
    rst_n = 1'b1;
    wait_ring(6);

    // a lone word with pose_last ends the discard that follows a reset
    pose_plan.push_back('{cycle + 1, 32'd0, 1'b1});
  endtask

  task automatic finish_run();
    int total;
    wait_traffic_done();
    total = errors + model.errors + model.stimulus_errors;
    $display("rows %0d; pixels %0d checked, %0d not predicted", rows_seen, pixels_checked, pixels_unknown);
    $display("errors: bench %0d, model %0d, stimulus %0d", errors, model.errors, model.stimulus_errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  always @(posedge clk) begin
    if (watchdog_edges > 0 && cycle > watchdog_edges) begin
      $display("watchdog: run still going at clk edge %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    #2ms;
    $display("watchdog: simulated time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

  // denominators below 2^31, one pose per display frame of one slice
  task automatic test_small_w();
    config_t setting;
    pose_t poses[SLICES];
    longint camera_first;
    longint display_first;
    status_t seen;

    setting = small_config(FRAME_ROWS, FRAME_ROWS, 36'h5a5_a5a_5a5);
    border_colour = setting.border;
    configure(setting);

    // r is scaled far below one to keep w small, and r02 and r12 move the
    // source by a few steps of X >>> 16 and Y >>> 16 to keep it on the image

    // w = 3 * 2^29 at every pixel
    poses[1] = make_pose(1536, 0, 0, 0, 1648, 12, 0, 0, 1536, 0, 0, 0);
    // w = 2^20 (u + 40), k from 25 to 31 along a row
    poses[2] = make_pose(188, 0, 132, 0, 48, 12, 1024, 0, 1064, 0, 0, 0);
    // w = 2^14 (u + 768), k from 23 to 25
    poses[3] = make_pose(24, 0, 40, 0, 188, 0, 16, 0, 28, 0, 0, 0);
    // w = 2^12 (u + 523264), crossing 2^31 at u = 1024
    poses[4] = make_pose(2048, 0, 16, 0, 2048, 16, 4, 0, 2048, 0, 0, 0);
    for (int f = 1; f < SLICES; f++) begin
      slice_h[f] = homography(poses[f], setting);
      slice_posed[f] = 1'b1;
      $display("display frame %0d: W = %0d u + %0d v + %0d", f, slice_h[f].h20, slice_h[f].h21,
               slice_h[f].h22 <<< 22);
    end

    // frame 0 keeps the identity of the reset
    camera_first = cycle + 64;
    display_first = camera_first + 3 * LINE_GAP + 1000;
    for (int f = 0; f < SLICES; f++) begin
      plan_camera_rows(camera_first + longint'(f) * FRAME_ROWS * LINE_GAP, next_camera_frame, 0, FRAME_ROWS, 1'b1);
      next_camera_frame++;
    end
    plan_lines(display_first, SLICES * FRAME_ROWS, FRAME_ROWS);
    for (int f = 1; f < SLICES; f++)
      plan_pose(line_edge(display_first, (f - 1) * FRAME_ROWS + 4) + 100, poses[f]);

    wait_traffic_done();
    read_status("after the small-W frames", 1'b1, seen);

    for (int f = 0; f < SLICES; f++)
      if (slice_posed[f])
        $display("display frame %0d: %0d pixels compared, %0d wrong, %0d camera pixels, %0d with W below 2^31, W from %0d to %0d",
                 f, frame_compared[f], frame_wrong[f], frame_real[f], frame_small_w[f], frame_w_low[f],
                 frame_w_high[f]);
      else
        $display("display frame %0d: %0d pixels compared, %0d wrong, identity homography", f, frame_compared[f],
                 frame_wrong[f]);
    for (int k = 20; k < 31; k++)
      $display("k = %0d: %0d camera pixels compared, %0d wrong", k, compared_at_k[k], wrong_at_k[k]);
    $display("camera pixels compared with W below 2^31: %0d, at least %0d needed", small_w_compared,
             SMALL_W_MINIMUM);
    if (small_w_compared < SMALL_W_MINIMUM && new_error())
      $display("ERROR at clk edge %0d (%0t): only %0d camera pixels with W below 2^31 were compared, %0d needed",
               cycle, $time, small_w_compared, SMALL_W_MINIMUM);
    for (int k = LOWEST_K; k < 31; k++)
      if (compared_at_k[k] < PER_K_MINIMUM && new_error())
        $display("ERROR at clk edge %0d (%0t): only %0d camera pixels with k = %0d were compared, %0d needed",
                 cycle, $time, compared_at_k[k], k, PER_K_MINIMUM);
  endtask

  function automatic void check_staging_counts(status_t seen, int expected_dropped, int expected_invalid);
    if (seen.dropped_pixels != 16'(expected_dropped) && new_error())
      $display("ERROR at clk edge %0d (%0t): dropped_pixels is %0d, expected %0d", cycle, $time,
               seen.dropped_pixels, expected_dropped);
    if (seen.invalid_rows != 16'(expected_invalid) && new_error())
      $display("ERROR at clk edge %0d (%0t): invalid_rows is %0d, expected %0d", cycle, $time,
               seen.invalid_rows, expected_invalid);
  endfunction

  // staging FIFO filled by one row at a pixel per cycle
  task automatic test_staging_full();
    config_t setting;
    longint display_first;
    longint burst_first;
    int expected_dropped;
    status_t seen;

    setting = small_config(FRAME_ROWS, FRAME_ROWS, 36'h0f0_1e1_2d2);
    border_colour = setting.border;
    configure(setting);

    // the burst lies inside the read window of line start 0 (E1 to E2054), in
    // which the drain writes nothing. the drain stops reading at two words and
    // staging fills with 512 more, so (512 + 2) * 3 pixels of the row are kept
    // and every later pixel would open a new word and is dropped.
    display_first = cycle + 100;
    burst_first = display_first + BURST_DELAY;
    expected_dropped = BURST_PIXELS - (STAGING_WORDS + DRAIN_WORDS) * LANES;
    plan_lines(display_first, FRAME_ROWS + LEGAL_ROWS, FRAME_ROWS);
    camera_plan.push_back('{burst_first, next_camera_frame, 0, 1'b1, 1'b1, BURST_PIXELS, 1});
    next_camera_frame++;

    // legal rows for the next display frame, long after staging has drained
    plan_camera_rows(line_edge(display_first, FRAME_ROWS) - 3 * LINE_GAP - 1000, next_camera_frame, 0,
                     LEGAL_ROWS + 2, 1'b1);
    next_camera_frame++;

    // the burst row is counted once, at its first dropped pixel
    wait_edge(burst_first + BURST_PIXELS);
    if ((frame_line_cycle[0] < 0 || burst_first < frame_line_cycle[0] + 2 ||
         burst_first + BURST_PIXELS > frame_line_cycle[0] + 2054) && new_error())
      $display("ERROR at clk edge %0d (%0t): the burst from clk edge %0d is not inside the read window of the line start at edge %0d",
               cycle, $time, burst_first, frame_line_cycle[0]);
    wait_ring(40);
    read_status("after the burst", 1'b0, seen);
    check_staging_counts(seen, expected_dropped, 1);

    wait_traffic_done();
    read_status("after the legal rows", 1'b0, seen);
    check_staging_counts(seen, expected_dropped, 1);

    $display("burst of %0d pixels from clk edge %0d, %0d dropped expected", BURST_PIXELS, burst_first,
             expected_dropped);
    $display("legal rows: %0d pixels compared, %0d of them camera pixels", frame_compared[1], frame_real[1]);
    if (frame_real[1] < LEGAL_ROWS * COLUMNS && new_error())
      $display("ERROR at clk edge %0d (%0t): only %0d camera pixels of the legal rows were compared, %0d expected",
               cycle, $time, frame_real[1], LEGAL_ROWS * COLUMNS);
  endtask

  initial begin
    wait (model != null);
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    start_run();
    case (test_name)
      "small_w": begin
        watchdog_edges = 500000;
        test_small_w();
      end
      "staging_full": begin
        watchdog_edges = 200000;
        test_staging_full();
      end
      default: begin
        if (new_error())
          $display("ERROR at clk edge %0d (%0t): no test named '%s'", cycle, $time, test_name);
      end
    endcase
    finish_run();
  end

endmodule
