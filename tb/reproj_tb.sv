`timescale 1ns/1ps

module reproj_tb;

  import reproj_model_pkg::*;
  import reproj_tb_pkg::*;

  // run options
  string test_name;
  int seed;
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

  // figures
  longint worst_latency;
  longint worst_span;
  longint rows_seen;
  longint pixels_checked;
  longint pixels_unknown;
  longint rows_cut;
  longint status_checks;

  // own generators, so a run repeats in either simulator
  logic [63:0] random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  // idle data
  logic [63:0] noise_state;

  function automatic int unsigned noise_word();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  function automatic void report(string text);
    errors++;
    if (error_reports < 40) begin
      error_reports++;
      $display("ERROR at clk edge %0d (%0t): %s", cycle, $time, text);
    end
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
  longint expected_drop_edge[$];
  longint row_first_edge;
  int row_pixels;
  int row_mismatches;

  int next_camera_frame;
  longint watchdog_edges;
  longint pose_words_taken;
  longint ring_release_cycle;
  longint last_row_ring_cycle;
  longint reset_fall_cycle;

  // ring
  logic [FRAME_BITS-1:0] ring_read_frame;
  bit ring_status_checked;
  bit [FRAME_BITS-1:0] expected_frame;
  bit [FRAME_BITS-1:0] expected_known;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    half_period_ns = period_ns / 2.0;
    random_state = 64'h2545_f491_4f6c_dd1d ^ (64'(unsigned'(seed)) * 64'h9e37_79b9_7f4a_7c15);
    noise_state = random_state ^ 64'h5bd1_e995_1234_5678;
    void'(random_word());
    ring_phase_ns = 0.1 + real'(random_word() % 4900) / 1000.0;

    errors = 0;
    error_reports = 0;
    cycle = 0;
    ring_cycle = 0;
    worst_latency = 0;
    worst_span = 0;
    rows_seen = 0;
    pixels_checked = 0;
    pixels_unknown = 0;
    rows_cut = 0;
    status_checks = 0;
    row_first_edge = -1;
    row_pixels = 0;
    row_mismatches = 0;
    pose_taken = 1'b0;
    camera_active = 1'b0;
    line_hold = 0;
    pose_presenting = 1'b0;
    ring_status_checked = 1'b0;
    next_camera_frame = 0;
    watchdog_edges = 0;
    pose_words_taken = 0;
    reset_fall_cycle = -1;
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
    if (pose_taken)
      pose_words_taken++;
    model.clk_edge(rst_n, ring_rst_n, isp_valid, isp_row_start, isp_frame_start, isp_pixel,
                   pose_valid, pose_last, pose_data, pose_ready, comp_line_start, comp_frame_start);
    if (model.cycle != cycle)
      report("bench and model count clk edges differently");
    while (model.rows_pending() > 0) begin
      row = model.next_row();
      expected_rows.push_back(row);
      expected_drop_edge.push_back(0);
    end
    check_output();
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    model.ring_edge(ring_rst_n, rst_n, ring_in, ring_shift, ring_update, ring_capture, ring_out);
  end

  // pose_ready falls at once with rst_n, comp_pixel_valid at the next clk edge
  always @(negedge rst_n) begin
    reset_fall_cycle = cycle;
    foreach (expected_drop_edge[i])
      if (expected_drop_edge[i] == 0)
        expected_drop_edge[i] = cycle + 2;
    #0.001;
    if (pose_ready !== 1'b0)
      report("pose_ready not low at once when rst_n is asserted");
  end

  always @(negedge clk) begin
    if (rst_n === 1'b0 && pose_ready !== 1'b0)
      report("pose_ready high while rst_n is asserted");
    if (rst_n === 1'b0 && cycle > reset_fall_cycle && comp_pixel_valid !== 1'b0)
      report("comp_pixel_valid high after the first clk edge of a core reset");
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
      if (cycle < first + COLUMNS && (expected_drop_edge[0] == 0 || cycle < expected_drop_edge[0]))
        break;
      finish_row(row, expected_drop_edge[0] != 0);
      void'(expected_rows.pop_front());
      void'(expected_drop_edge.pop_front());
    end
    if (expected_rows.size() > 0) begin
      row = expected_rows[0];
      first = row.line_cycle + LINE_LATENCY + 1;
      if (cycle >= first && (expected_drop_edge[0] == 0 || cycle < expected_drop_edge[0])) begin
        expected_valid = 1'b1;
        u = int'(cycle - first);
      end
    end

    // start-up value before the first clk edge
    if (cycle == 1 && !expected_valid)
      return;
    if (comp_pixel_valid !== expected_valid) begin
      if (expected_valid)
        report($sformatf("comp_pixel_valid is %b, expected pixel %0d of display row %0d (line start at edge %0d)",
                         comp_pixel_valid, u, row.display_row, row.line_cycle));
      else
        report($sformatf("comp_pixel_valid is %b with no row due", comp_pixel_valid));
      return;
    end
    if (!expected_valid)
      return;

    if (u == 0) begin
      row_first_edge = cycle;
      row_pixels = 0;
      row_mismatches = 0;
      if (cycle - 1 - row.line_cycle > worst_latency)
        worst_latency = cycle - 1 - row.line_cycle;
    end
    row_pixels++;
    if (u == COLUMNS - 1 && cycle - row_first_edge + 1 > worst_span)
      worst_span = cycle - row_first_edge + 1;

    if (!row.known[u]) begin
      pixels_unknown++;
    end else if (comp_pixel !== 36'(row.pixel[u])) begin
      row_mismatches++;
      if (row_mismatches <= 3)
        report($sformatf("display row %0d (line start at edge %0d) pixel %0d is %h, expected %h%s",
                         row.display_row, row.line_cycle, u, comp_pixel, row.pixel[u],
                         row.sync_error ? " (sync error row)" : ""));
      else
        errors++;
    end else begin
      pixels_checked++;
    end
  endtask

  function automatic void finish_row(reproj_row row, bit dropped);
    last_row_ring_cycle = ring_cycle;
    if (dropped)
      rows_cut++;
    else
      rows_seen++;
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
        isp_pixel = camera_pixel(seed, camera_now.frame, camera_now.row, camera_x);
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

  // resets
  task automatic core_reset(real length_ns);
    clear_of_edges();
    rst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(real length_ns);
    clear_of_edges();
    ring_rst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
  endtask

  task automatic both_reset(real length_ns, real skew_ns);
    clear_of_edges();
    rst_n = 1'b0;
    if (skew_ns > 0.0)
      #(skew_ns);
    clear_of_edges();
    ring_rst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    rst_n = 1'b1;
    if (skew_ns > 0.0)
      #(skew_ns);
    clear_of_edges();
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
  endtask

  // register ring host
  task automatic ring_shift_frame(logic [FRAME_BITS-1:0] frame_in, int padding);
    for (int i = 0; i < padding + FRAME_BITS; i++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = (i < padding) ? 1'b0 : frame_in[i - padding];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_pulse_update();
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic ring_write(config_t value);
    ring_shift_frame({{STATUS_FIELD_BITS{1'b0}}, value}, 0);
    ring_pulse_update();
  endtask

  // ring fields that differ from the capture
  function automatic void describe_frame_difference(logic [FRAME_BITS-1:0] seen, bit [FRAME_BITS-1:0] expected,
                                                    bit [FRAME_BITS-1:0] known);
    string names[20];
    int bounds[21];
    bit [FRAME_BITS-1:0] wrong;
    names = '{"fx", "fy", "cx", "cy", "inv_fx", "inv_fy", "plane_x", "plane_y", "plane_z", "cam_rows",
              "disp_rows", "border", "miss_count", "late_pose_count", "replaced_pose_count",
              "discarded_pose_words", "sync_error_count", "ignored_line_starts", "dropped_pixels",
              "invalid_rows"};
    bounds = '{0, 32, 64, 96, 128, 160, 192, 224, 256, 288, 300, 312, 348, 380, 396, 412, 428, 444, 460,
               476, 492};
    wrong = (seen ^ expected) & known;
    for (int f = 0; f < 20; f++) begin
      logic [63:0] seen_field;
      logic [63:0] expected_field;
      if (wrong[bounds[f] +: 1] === 1'b0 && (wrong >> bounds[f]) << (FRAME_BITS - (bounds[f + 1] - bounds[f])) == '0)
        continue;
      seen_field = '0;
      expected_field = '0;
      for (int b = bounds[f]; b < bounds[f + 1]; b++) begin
        seen_field[b - bounds[f]] = seen[b];
        expected_field[b - bounds[f]] = expected[b];
      end
      $display("ring field %s read as %0h, captured value expected %0h", names[f], seen_field, expected_field);
    end
  endfunction

  // capture, then shift out bit 0 first while frame_in goes in
  task automatic ring_read(logic [FRAME_BITS-1:0] frame_in, bit recirculate);
    while (ring_rst_n !== 1'b1 || ring_cycle < ring_release_cycle + 5)
      @(negedge ring_clk);
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_status_checked = &model.frame_known[FRAME_BITS-1:CONFIG_BITS];
    expected_frame = model.frame;
    expected_known = model.frame_known;
    for (int i = 0; i < FRAME_BITS; i++) begin
      ring_read_frame[i] = ring_out;
      ring_in = recirculate ? ring_out : frame_in[i];
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    describe_frame_difference(ring_read_frame, expected_frame, expected_known);
  endtask

  task automatic configure(config_t value);
    longint limit;
    wait_ring(6);
    ring_write(value);
    limit = cycle + 200000;
    while (!model.config_settled() && cycle < limit)
      @(posedge clk);
    if (!model.config_settled())
      report("configuration never settled in the model");
  endtask

  // misses are complete when a row's last pixel has left, so status waits 40 ring periods after it
  function automatic bit status_quiet();
    return expected_rows.size() == 0 && ring_cycle > last_row_ring_cycle + 40 &&
           model.status_settled() && !model.core_in_reset();
  endfunction

  task automatic read_status(string label, bit must_check);
    status_t seen;
    longint limit;
    limit = cycle + 400000;
    while (!status_quiet() && cycle < limit)
      @(posedge clk);
    ring_read('0, 1'b1);
    seen = frame_status(ring_read_frame);
    status_checks++;
    $display("status %s at clk edge %0d: misses %0d, late %0d, replaced %0d, discarded %0d, sync errors %0d, ignored %0d, dropped %0d, invalid %0d%s",
             label, cycle, seen.miss_count, seen.late_pose_count, seen.replaced_pose_count,
             seen.discarded_pose_words, seen.sync_error_count, seen.ignored_line_starts,
             seen.dropped_pixels, seen.invalid_rows, ring_status_checked ? "" : " (not predicted)");
    if (must_check && !ring_status_checked)
      report($sformatf("status %s could not be predicted, so it was not checked", label));
  endtask

  // traffic plans
  function automatic void plan_camera_rows(longint first_edge, int frame, int first_row, int rows,
                                           bit frame_start_first);
    for (int r = 0; r < rows; r++)
      camera_plan.push_back('{first_edge + longint'(r) * LINE_GAP, frame, first_row + r,
                              frame_start_first && r == 0, 1'b1, COLUMNS, 2});
  endfunction

  function automatic longint plan_camera_frames(longint first_edge, int frames, int rows);
    for (int f = 0; f < frames; f++) begin
      plan_camera_rows(first_edge + longint'(f) * rows * LINE_GAP, next_camera_frame, 0, rows, 1'b1);
      next_camera_frame++;
    end
    return first_edge + longint'(frames) * rows * LINE_GAP;
  endfunction

  function automatic void plan_lines(longint first_edge, int first_row, int rows, int disp_rows, int gap);
    for (int v = 0; v < rows; v++)
      line_plan.push_back('{first_edge + longint'(v) * gap, ((first_row + v) % disp_rows) == 0, 1});
  endfunction

  function automatic longint line_edge(longint first_edge, int row);
    return first_edge + longint'(row) * LINE_GAP;
  endfunction

  function automatic void plan_pose(longint first_edge, pose_t words, int last_at);
    for (int i = 0; i < 12; i++)
      pose_plan.push_back('{first_edge + i, words[i], i == last_at});
  endfunction

  // last word exactly at final_edge
  function automatic void plan_pose_ending(longint final_edge, pose_t words);
    for (int i = 0; i < 11; i++)
      pose_plan.push_back('{final_edge - 40 + i, words[i], 1'b0});
    pose_plan.push_back('{final_edge, words[11], 1'b1});
  endfunction

  // a pose that waits for a switch after the last line start is left waiting
  task automatic wait_traffic_done();
    longint limit;
    while (camera_plan.size() > 0 || camera_active || line_plan.size() > 0 || line_hold > 0 ||
           expected_rows.size() > 0)
      @(posedge clk);
    limit = cycle + 2 * LINE_GAP;
    while (pose_plan.size() > 0 && cycle < limit)
      @(posedge clk);
    if (pose_plan.size() > 0 && pose_ready !== 1'b0)
      report("pose words left with pose_ready high");
    pose_plan.delete();
    wait_cycles(40);
  endtask

  task automatic start_run();
    next_camera_frame = 0;
    #(100.0 + real'(random_range(0, 40)));
    clear_of_edges();
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
    #(real'(random_range(0, 20)));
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
    $display("rows %0d whole, %0d cut by reset; pixels %0d checked, %0d not predicted; status reads %0d",
             rows_seen, rows_cut, pixels_checked, pixels_unknown, status_checks);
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
    #20ms;
    $display("watchdog: simulated time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

  // sustained workload
  task automatic test_workload();
    config_t setting;
    longint camera_first;
    longint display_first;
    int rows;
    pose_t poses[4];

    // intrinsics and plane with fractional values, so every multiplier bit takes part
    rows = 24;
    setting = small_config(rows, rows, 36'h3a5_c96_0f1);
    setting.fx = 32'((1000 << 16) + 20480);
    setting.fy = 32'((1012 << 16) + 49152);
    setting.inv_fx = 32'((64'd1 << 54) / 64'(setting.fx));
    setting.inv_fy = 32'((64'd1 << 54) / 64'(setting.fy));
    setting.cx = 32'((1023 << 16) + 39321);
    setting.cy = 32'((18 << 16) + 24248);
    setting.plane_x = 32'd33554;
    setting.plane_y = -32'sd16777;
    setting.plane_z = 32'd15938355;
    configure(setting);

    camera_first = cycle + 64;
    display_first = camera_first + 3 * LINE_GAP + 1000;
    void'(plan_camera_frames(camera_first, 2, rows));
    plan_camera_rows(camera_first + 2 * rows * LINE_GAP, next_camera_frame, 0, 4, 1'b1);
    plan_lines(display_first, 0, 2 * rows, rows, LINE_GAP);

    // one pose per slice
    poses[0] = turn_pose(24, 0, 3, -5);
    poses[1] = turn_pose(-16, 8, -2, -3);
    poses[2] = turn_pose(40, -8, 5, -6);
    poses[3] = turn_pose(-32, 4, 1, -2);
    plan_pose(line_edge(display_first, 8) + 100, poses[0], 11);
    plan_pose(line_edge(display_first, 18) + 100, poses[1], 11);
    plan_pose(line_edge(display_first, rows + 8) + 100, poses[2], 11);
    plan_pose(line_edge(display_first, rows + 18) + 100, poses[3], 11);

    wait_traffic_done();
    read_status("after the workload", 1'b1);
    $display("FIGURE line_latency_cycles %0d", worst_latency);
    $display("FIGURE row_span_cycles %0d", worst_span);
  endtask

  // identity pose over whole frames
  task automatic test_identity();
    config_t setting;
    longint camera_first;
    longint display_first;
    int heights[2];

    heights[0] = 20;
    heights[1] = 23;
    foreach (heights[h]) begin
      setting = small_config(heights[h], heights[h], 36'hfff_000_fff);
      configure(setting);
      camera_first = cycle + 64;
      display_first = camera_first + 3 * LINE_GAP + 1000 + h * 2000;
      void'(plan_camera_frames(camera_first, h == 0 ? 2 : 1, heights[h]));
      plan_camera_rows(camera_first + (h == 0 ? 2 : 1) * heights[h] * LINE_GAP, next_camera_frame, 0, 4, 1'b1);
      next_camera_frame++;
      plan_lines(display_first, 0, (h == 0 ? 2 : 1) * heights[h], heights[h], LINE_GAP);
      wait_traffic_done();
      if (model.st.miss_count != 0)
        report($sformatf("the model expects %0d misses with the identity pose", model.st.miss_count));
      read_status($sformatf("after frames of %0d rows", heights[h]), 1'b1);
    end
    if (pixels_unknown != 0)
      report($sformatf("%0d pixels could not be predicted", pixels_unknown));
  endtask

  // misses and border fill
  task automatic test_border();
    config_t setting;
    longint camera_first;
    longint display_first;
    pose_t far_right;
    int one;
    longint misses_before;

    one = 1 << 30;
    setting = small_config(20, 32, 36'habc_123_456);
    configure(setting);
    camera_first = cycle + 64;
    display_first = camera_first + 3 * LINE_GAP + 1000;
    void'(plan_camera_frames(camera_first, 3, 20));
    plan_camera_rows(camera_first + 60 * LINE_GAP, next_camera_frame, 0, 8, 1'b1);
    next_camera_frame++;
    plan_lines(display_first, 0, 64, 32, LINE_GAP);

    // W reaches zero near column 1,707
    far_right = make_pose(one, -(40 << 14), 0, 40 << 14, one, 0, -(3 << 29), 0, one, 0, 0, 0);
    plan_pose(line_edge(display_first, 6) + 100, far_right, 11);
    plan_pose(line_edge(display_first, 20) + 100, shift_pose(0, 160), 11);
    plan_pose(line_edge(display_first, 38) + 100, turn_pose(-80, 0, -2700, -80), 11);

    // identity for the next frame
    plan_pose(line_edge(display_first, 50) + 100, identity_pose(), 11);
    wait_traffic_done();
    if (model.st.miss_count == 0)
      report("no misses were expected, so border fill went unchecked");
    read_status("after the border frames", 1'b1);

    // Camera rows 4,097 cycles apart put the newest ended row 3,072, 3,071, 3,070 and
    // 3,069 cycles before four line starts, so only the first serves it.
    camera_first = cycle + 64;
    for (int r = 0; r < 7; r++)
      camera_plan.push_back('{camera_first + longint'(r) * (LINE_GAP + 1), next_camera_frame, r, r == 0, 1'b1, COLUMNS, 2});
    next_camera_frame++;
    plan_lines(camera_first + (LINE_GAP + 1) + 4094 + 3072, 0, 4, 32, LINE_GAP);
    misses_before = model.st.miss_count;
    wait_traffic_done();
    if (model.st.miss_count - misses_before != 3 * COLUMNS)
      report($sformatf("the model expects %0d misses at the 3,072-cycle boundary, not three rows",
                       model.st.miss_count - misses_before));
    read_status("after the served-row boundary", 1'b1);
  endtask

  // poses per slice and at the deadlines
  task automatic test_slices();
    config_t setting;
    longint camera_first;
    longint display_first;
    int rows;
    int late_before;

    rows = 36;
    setting = small_config(rows, rows, 36'h0f0_f0f_0f0);
    configure(setting);
    camera_first = cycle + 64;
    display_first = camera_first + 3 * LINE_GAP + 1000;
    void'(plan_camera_frames(camera_first, 2, rows));
    plan_camera_rows(camera_first + 2 * rows * LINE_GAP, next_camera_frame, 0, 6, 1'b1);
    next_camera_frame++;
    plan_lines(display_first, 0, 2 * rows + 2, rows, LINE_GAP);

    // two poses for slice 16, three for slice 32
    plan_pose(line_edge(display_first, 3) + 100, shift_pose(3, -4), 11);
    plan_pose(line_edge(display_first, 12) + 100, shift_pose(-5, -6), 11);
    plan_pose(line_edge(display_first, 17) + 100, shift_pose(7, -3), 11);
    plan_pose(line_edge(display_first, 22) + 100, shift_pose(-1, -9), 11);
    plan_pose(line_edge(display_first, 29) + 100, shift_pose(2, -5), 11);

    // at E2 of the deadline of the next slice 0
    plan_pose_ending(line_edge(display_first, 34) + 2, shift_pose(-6, -2));

    // at E3 and E4 of a deadline, so each waits, the last one across the frame wrap
    plan_pose_ending(line_edge(display_first, rows + 14) + 3, shift_pose(9, -7));
    plan_pose_ending(line_edge(display_first, rows + 30) + 4, shift_pose(-3, -1));
    plan_pose_ending(line_edge(display_first, rows + 34) + 3, shift_pose(4, -6));

    // no late pose in the first frame
    wait_edge(line_edge(display_first, 1));
    late_before = model.st.late_pose_count;
    wait_edge(line_edge(display_first, rows + 1));
    if (model.st.late_pose_count != late_before)
      report($sformatf("the model counts %0d late poses in a frame with a pose for every slice",
                       model.st.late_pose_count - late_before));
    read_status("after the first frame of 36 rows", 1'b0);

    wait_traffic_done();
    read_status("after the slice frames", 1'b1);
  endtask

  // core reset and pose framing
  task automatic test_core_reset();
    config_t setting;
    longint camera_first;
    longint display_first;
    longint taken_start;
    longint release_edge;
    real length_ns;

    setting = small_config(20, 20, 36'h123_456_789);
    configure(setting);

    // rst_n at each word position, with line starts held across the release
    for (int k = 0; k <= 12; k++) begin
      taken_start = pose_words_taken;
      plan_pose(cycle + 4, shift_pose(k, -k), 11);
      @(negedge clk);
      while (pose_words_taken < taken_start + k)
        @(negedge clk);
      if (k == 12)
        repeat (3) @(negedge clk);
      #(period_ns * 0.3);
      length_ns = 60.0 + real'(random_range(0, 40));
      release_edge = cycle + longint'(length_ns / period_ns);
      line_plan.push_back('{release_edge - 2, 1'b1, 12});
      core_reset(length_ns);
      wait_cycles(40);
      plan_pose(cycle + 1, shift_pose(-k, 2), 11);
      plan_pose(cycle + 20, shift_pose(k, 1), 11);
      wait_traffic_done();
      read_status($sformatf("after rst_n at pose word %0d", k), 1'b1);
    end

    // pose_last on the sixth word, then twelve words without it
    plan_pose(cycle + 4, shift_pose(1, 1), 5);
    plan_pose(cycle + 30, shift_pose(2, 2), 12);
    plan_pose(cycle + 60, shift_pose(3, 3), 11);
    plan_pose(cycle + 90, shift_pose(4, 4), 11);
    wait_traffic_done();
    read_status("after misplaced pose_last", 1'b1);

    // rst_n in mid-traffic
    camera_first = cycle + 64;
    display_first = camera_first + 3 * LINE_GAP + 1000;
    void'(plan_camera_frames(camera_first, 2, 20));
    plan_camera_rows(camera_first + 40 * LINE_GAP, next_camera_frame, 0, 4, 1'b1);
    next_camera_frame++;
    plan_lines(display_first, 0, 40, 20, LINE_GAP);
    wait_edge(line_edge(display_first, 10) + 700);
    @(negedge clk);
    #(period_ns * 0.2);
    core_reset(60.0);
    plan_pose(cycle + 1, shift_pose(5, -3), 11);
    plan_pose(cycle + 30, turn_pose(30, 0, 6, -5), 11);
    wait_traffic_done();
    read_status("after rst_n in mid-traffic", 1'b1);
  endtask

  // camera row errors and staging overflow
  task automatic test_camera_errors();
    config_t setting;
    longint frame_edge[3];
    longint at;
    int row;
    status_t seen;

    setting = small_config(20, 20, 36'h555_aaa_555);
    configure(setting);
    frame_edge[0] = cycle + 64;
    frame_edge[1] = frame_edge[0] + 22 * LINE_GAP;
    frame_edge[2] = frame_edge[1] + 22 * LINE_GAP;

    // short, long and back-to-back rows
    at = frame_edge[0];
    row = 0;
    for (int r = 0; r < 26; r++) begin
      camera_command_t command;
      command = '{at, next_camera_frame, r, r == 0, 1'b1, COLUMNS, 2};
      if (r == 3)
        command.count = 1000;
      else if (r == 5)
        command.count = COLUMNS + 2;
      else if (r >= 6 && r <= 15)
        command.count = 2;
      camera_plan.push_back(command);
      at += longint'(command.count) * 2;
    end
    next_camera_frame++;

    // four rows at a pixel per cycle
    at = frame_edge[1];
    for (int r = 0; r < 20; r++) begin
      camera_plan.push_back('{at, next_camera_frame, r, r == 0, 1'b1, COLUMNS, r < 4 ? 1 : 2});
      at += (r < 4) ? COLUMNS : 2 * COLUMNS;
    end
    next_camera_frame++;

    // clean rows
    plan_camera_rows(frame_edge[2], next_camera_frame, 0, 20, 1'b1);
    next_camera_frame++;

    for (int f = 0; f < 3; f++)
      plan_lines(frame_edge[f] + 3 * LINE_GAP + 1000, 0, 20, 20, LINE_GAP);

    // from slice 16 on, a roll and a lift that read every depth of the served window
    plan_pose(frame_edge[0] + 3 * LINE_GAP + 1000 + 8 * LINE_GAP, turn_pose(448, 0, 0, -32), 11);

    wait_edge(frame_edge[1] - 100);
    read_status("after the frame with row errors", 1'b1);
    wait_edge(frame_edge[2] + 4 * LINE_GAP);
    read_status("after staging overflow", 1'b0);
    seen = frame_status(ring_read_frame);
    if (seen.dropped_pixels == 0)
      report("no pixel was dropped at a full staging FIFO");
    wait_traffic_done();
  endtask

  // register ring
  task automatic test_ring();
    config_t first;
    config_t second;
    config_t third;
    config_t fourth;
    longint camera_first;
    longint display_first;
    longint line_at;
    longint unknown_before;

    read_status("after reset", 1'b1);

    first = small_config(20, 20, 36'h9ab_cde_f01);
    first.fx = 32'd1100 << 16;
    first.inv_fx = 32'(64'h40_0000_0000 / 1100);
    configure(first);
    ring_read('0, 1'b1);

    // host operations during ring_rst_n
    second = small_config(24, 24, 36'h111_222_333);
    fork
      ring_reset(6000.0);
      begin
        wait_ring(2);
        ring_write(second);
        ring_pulse_update();
        @(negedge ring_clk);
        ring_capture = 1'b1;
        @(negedge ring_clk);
        ring_capture = 1'b0;
      end
    join
    ring_read('0, 1'b1);
    if (model.ring_config() != default_config())
      report("the model kept a configuration written during ring_rst_n");

    // shifting from the first cycle after ring_rst_n
    third = small_config(20, 20, 36'h0aa_0bb_0cc);
    ring_reset(60.0);
    ring_shift_frame({{STATUS_FIELD_BITS{1'b0}}, third}, 8);
    ring_pulse_update();
    ring_read('0, 1'b1);
    wait_cycles(2000);
    line_plan.push_back('{cycle + 5, 1'b1, 1});
    wait_traffic_done();

    // ring_rst_n in mid-traffic, with R5 of the core's copy at E0 of a line start
    configure(first);
    camera_first = cycle + 64;
    display_first = camera_first + 3 * LINE_GAP + 1000;
    void'(plan_camera_frames(camera_first, 2, 20));
    plan_lines(display_first, 0, 30, 20, LINE_GAP);
    line_at = line_edge(display_first, 6);
    wait_edge(line_at - 69);
    #(period_ns * 0.3);
    ring_reset(64.0 * period_ns);
    plan_pose(cycle + 1, shift_pose(2, -2), 11);
    wait_edge(line_edge(display_first, 9));
    configure(first);
    wait_traffic_done();
    read_status("after ring_rst_n in mid-traffic", 1'b1);

    // line starts 4,095 and 4,096 cycles after an accepted one
    line_plan.push_back('{cycle + 10, 1'b1, 1});
    line_plan.push_back('{cycle + 10 + LINE_GAP - 1, 1'b0, 1});
    line_plan.push_back('{cycle + 10 + LINE_GAP, 1'b0, 1});
    wait_traffic_done();

    // ring_update together with a shift, then with a capture, is not taken
    fourth = small_config(24, 20, 36'h444_555_666);
    for (int i = 0; i < FRAME_BITS; i++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = i < CONFIG_BITS ? fourth[i] : 1'b0;
      ring_update = i == FRAME_BITS - 1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_update = 1'b0;
    ring_read('0, 1'b1);
    if (model.ring_config() != first)
      report("the model took an update that came with a shift or a capture");

    // saturating counters
    line_plan.push_back('{cycle + 10, 1'b0, 70000});
    for (int i = 0; i < 70000; i++)
      pose_plan.push_back('{cycle + 10, 32'(i), 1'b0});
    wait_traffic_done();
    read_status("after saturating line starts and pose words", 1'b1);

    // ring_rst_n in the middle of a row, which leaves that row undefined and
    // the later rows on the defaults; the miss count is unknown from here on
    camera_first = cycle + 64;
    display_first = camera_first + 3 * LINE_GAP + 1000;
    void'(plan_camera_frames(camera_first, 2, 20));
    plan_lines(display_first, 0, 30, 20, LINE_GAP);
    wait_edge(line_edge(display_first, 3) + 1000);
    unknown_before = pixels_unknown;
    #(period_ns * 0.3);
    ring_reset(64.0 * period_ns);
    wait_edge(line_edge(display_first, 4));
    if (pixels_unknown == unknown_before)
      report("the row cut by ring_rst_n was predicted");
    unknown_before = pixels_unknown;

    // The first configuration again, still in transfer at the line start of
    // row 19, which then prepares row 0 or row 20. The frame start after it
    // may be a sync error, and every row after that is known again.
    wait_edge(line_edge(display_first, 17));
    ring_shift_frame({{STATUS_FIELD_BITS{1'b0}}, first}, 0);
    wait_edge(line_edge(display_first, 19) - 60);
    ring_pulse_update();
    wait_edge(line_edge(display_first, 19));
    if (pixels_unknown != unknown_before)
      report($sformatf("%0d pixels on the defaults after ring_rst_n were not predicted",
                       pixels_unknown - unknown_before));
    wait_edge(line_edge(display_first, 21));
    unknown_before = pixels_unknown;
    wait_traffic_done();
    if (pixels_unknown != unknown_before)
      report($sformatf("%0d pixels after the frame start that follows the update were not predicted",
                       pixels_unknown - unknown_before));
  endtask

  // configuration updates
  task automatic test_config_update();
    config_t setting;
    config_t next;
    longint camera_first;
    longint display_first;
    longint done_edge;
    int one;

    one = 1 << 30;

    // update during rst_n
    setting = small_config(20, 20, 36'h321_654_987);
    fork
      core_reset(7000.0);
      begin
        wait_cycles(10);
        ring_write(setting);
      end
    join
    wait_cycles(2000);
    line_plan.push_back('{cycle + 5, 1'b1, 1});
    wait_traffic_done();

    // updates around the release of rst_n
    for (int k = 0; k < 7; k++) begin
      next = small_config(20, 20, 36'(64'h100_200_300 * (k + 1)));
      ring_shift_frame({{STATUS_FIELD_BITS{1'b0}}, next}, 0);
      core_reset(60.0 + real'(random_range(0, 9)));
      wait_ring(k);
      ring_pulse_update();
      wait_cycles(1500);
      line_plan.push_back('{cycle + 5, 1'b1, 1});
      wait_traffic_done();
    end

    // updates during slice setup and during a row
    pose_plan.push_back('{cycle + 1, 32'd0, 1'b1});
    setting = small_config(20, 20, 36'h7e7_e7e_7e7);
    configure(setting);
    camera_first = cycle + 64;
    display_first = camera_first + 3 * LINE_GAP + 1000;
    void'(plan_camera_frames(camera_first, 2, 20));
    plan_lines(display_first, 0, 36, 20, LINE_GAP);

    done_edge = line_edge(display_first, 6) + 2400;
    plan_pose_ending(done_edge, make_pose(one, -(60 << 14), 0, 60 << 14, one, -(20 << 14), 0, 20 << 14, one,
                                          -(24 << 12), 4 << 12, 0));
    next = setting;
    next.fx = 32'd900 << 16;
    next.inv_fx = 32'(64'h40_0000_0000 / 900);
    next.cx = 32'd1000 << 16;
    next.border = 36'h0c0_0c0_0c0;
    wait_edge(done_edge - 6000);
    ring_shift_frame({{STATUS_FIELD_BITS{1'b0}}, next}, 0);
    wait_edge(done_edge);
    ring_pulse_update();

    plan_pose(line_edge(display_first, 16) + 2300, turn_pose(-20, 10, 16, -6), 11);
    next.border = 36'hd0d_0d0_d0d;
    next.cy = 32'd11 << 16;
    wait_edge(line_edge(display_first, 17) - 6000);
    ring_shift_frame({{STATUS_FIELD_BITS{1'b0}}, next}, 0);
    wait_edge(line_edge(display_first, 17) + 600);
    ring_pulse_update();

    wait_traffic_done();
    read_status("after updates during setup and rows", 1'b1);
  endtask

  // minimum resets across the transfers
  task automatic test_reset_sweep();
    config_t setting;
    int steps;
    int kind;
    real offset_ns;
    real phase_ns;
    longint last_line;
    longint unknown_before;
    string kind_name;

    steps = 52;
    setting = small_config(20, 16, 36'h010_020_030);
    configure(setting);
    last_line = -LINE_GAP;
    phase_ns = real'(random_range(0, 99)) / 10.0;

    for (int step = 0; step < steps; step++) begin
      // rst_n in steps of about three clk cycles, the others in steps of about a ring period
      if (step < 32) begin
        kind = 0;
        offset_ns = -12.0 + phase_ns * 0.3 + real'(step) * 2.9;
      end else begin
        kind = step < 42 ? 1 : 2;
        offset_ns = -12.0 + phase_ns + real'((step - 32) % 10) * 9.1;
      end
      kind_name = kind == 0 ? "rst_n" : (kind == 1 ? "ring_rst_n" : "both");
      setting = small_config(20, 16, 36'(64'h111_0000_0001 * (step + 2)));

      // status of the step before, next frame in
      while (!status_quiet())
        @(posedge clk);
      ring_read({{STATUS_FIELD_BITS{1'b0}}, setting}, 1'b0);
      status_checks++;
      if (!ring_status_checked)
        report($sformatf("status before sweep step %0d was not predicted", step));

      // update sampled 15 ns after this edge
      @(negedge ring_clk);
      fork
        begin
          #10.0;
          ring_update = 1'b1;
          #10.0;
          ring_update = 1'b0;
        end
        begin
          #(15.0 + offset_ns);
          case (kind)
            0: core_reset(60.0);
            1: ring_reset(60.0);
            default: both_reset(60.0, 0.0);
          endcase
        end
      join

      // border row
      while (!model.config_settled())
        @(posedge clk);
      wait_cycles(20);
      unknown_before = pixels_unknown;
      line_plan.push_back('{(kind == 1 && last_line + LINE_GAP + 8 > cycle + 5) ? last_line + LINE_GAP + 8 : cycle + 5,
                            1'b1, 1});
      wait_traffic_done();
      last_line = cycle;
      if (pixels_unknown != unknown_before)
        report($sformatf("sweep step %0d (%s at %0.1f ns from the update) left the border unpredicted",
                         step, kind_name, offset_ns));
      $display("sweep step %0d: %s at %0.1f ns from the update, border %h", step, kind_name, offset_ns,
               model.core_cfg.border);
    end
    read_status("after the sweep", 1'b1);
  endtask

  // random traffic
  task automatic test_random();
    config_t setting;
    longint camera_at;
    longint line_at;
    longint end_edge;
    int cam_rows;
    int disp_rows;
    int camera_row;
    int display_row;
    int choice;
    int frames;
    longint reset_at;
    longint at;
    int draw;
    int roll;
    int tilt;
    int shift_x;
    int shift_y;
    int last_at;

    cam_rows = random_range(16, 28);
    disp_rows = random_range(16, 24);
    setting = small_config(cam_rows, disp_rows, 36'(random_word()) ^ 36'h5a5_000_000);
    // one draw per statement, because argument order differs between simulators
    draw = random_range(900, 1150);
    setting.fx = 32'((draw << 16) + random_range(0, 65535));
    draw = random_range(900, 1150);
    setting.fy = 32'((draw << 16) + random_range(0, 65535));
    setting.inv_fx = 32'((64'd1 << 54) / 64'(setting.fx));
    setting.inv_fy = 32'((64'd1 << 54) / 64'(setting.fy));
    draw = random_range(-30, 30);
    setting.cx = 32'(((1024 + draw) << 16) + random_range(0, 65535));
    draw = random_range(4, 36);
    setting.cy = 32'((draw << 16) + random_range(0, 65535));
    setting.plane_x = 32'(random_range(-200000, 200000));
    setting.plane_y = 32'(random_range(-200000, 200000));
    setting.plane_z = 32'((1 << 24) + random_range(-3000000, 3000000));
    configure(setting);
    $display("random: cam_rows %0d, disp_rows %0d", cam_rows, disp_rows);

    // camera rows
    camera_at = cycle + 64;
    end_edge = camera_at + 44 * LINE_GAP;
    camera_row = 0;
    while (camera_at < end_edge) begin
      camera_command_t command;
      command = '{camera_at, next_camera_frame, camera_row, camera_row == 0, 1'b1, COLUMNS, 2};
      choice = random_range(0, 99);
      if (choice < 4)
        command.count = random_range(1, COLUMNS - 1);
      else if (choice < 6)
        command.count = COLUMNS + random_range(1, 3);
      camera_plan.push_back(command);
      camera_at += longint'(command.count) * 2 + random_range(0, 300);
      camera_row++;
      if (camera_row == cam_rows) begin
        camera_row = 0;
        next_camera_frame++;
      end
    end

    // line starts, some early, some with a wrong frame flag
    line_at = cycle + 64 + 3 * LINE_GAP + random_range(0, 2000);
    display_row = 0;
    while (line_at < end_edge) begin
      choice = random_range(0, 99);
      line_plan.push_back('{line_at, choice < 2 ? display_row != 0 : display_row == 0, 1});
      if (choice >= 2 && choice < 5)
        line_plan.push_back('{line_at + random_range(1, 4000), 1'b0, 1});
      line_at += LINE_GAP + random_range(0, 400);
      display_row = (display_row + 1) % disp_rows;
    end

    // poses
    for (int p = 0; p < 10; p++) begin
      at = cycle + 100 + longint'(random_range(0, 38)) * LINE_GAP;
      at += random_range(0, LINE_GAP);
      roll = random_range(-40, 40);
      tilt = random_range(-10, 10);
      shift_x = random_range(-12, 12);
      shift_y = random_range(-12, 0);
      last_at = random_range(0, 19) == 0 ? random_range(0, 10) : 11;
      plan_pose(at, turn_pose(roll, tilt, shift_x, shift_y), last_at);
    end
    pose_plan.sort() with (item.edge_at);

    // Rows that overlap a reset of the core's configuration are undefined, so
    // ring_rst_n comes between rows and the display pauses until the ring is written.
    frames = random_range(0, 2);
    reset_at = cycle + 64 + longint'(random_range(12, 30)) * LINE_GAP;
    foreach (line_plan[i])
      if (line_plan[i].edge_at >= reset_at) begin
        reset_at = line_plan[i].edge_at + (frames == 0 ? random_range(0, 4000) : 2100 + random_range(0, 1800));
        break;
      end
    wait_edge(reset_at);
    #(period_ns * 0.25);
    $display("random: %s at clk edge %0d", frames == 0 ? "rst_n" : (frames == 1 ? "ring_rst_n" : "both resets"), cycle);
    if (frames != 0)
      while (line_plan.size() > 0 && line_plan[0].edge_at < cycle + 9000)
        void'(line_plan.pop_front());
    case (frames)
      0: core_reset(60.0 + real'(random_range(0, 30)));
      1: ring_reset(60.0 + real'(random_range(0, 30)));
      default: both_reset(60.0, real'(random_range(0, 20)));
    endcase

    if (frames == 0) begin
      at = cycle + random_range(2, 40);
      line_plan.push_back('{at, random_range(0, 1) == 1, 1});
      line_plan.sort() with (item.edge_at);
    end
    at = cycle + random_range(1, 8);
    shift_x = random_range(-8, 8);
    shift_y = random_range(-8, 0);
    plan_pose(at, shift_pose(shift_x, shift_y), 11);
    pose_plan.sort() with (item.edge_at);
    if (frames != 0)
      configure(setting);

    wait_traffic_done();
    read_status("after random traffic", 1'b1);
  endtask

  initial begin
    wait (model != null);
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    watchdog_edges = 2000000;
    start_run();
    case (test_name)
      "workload": test_workload();
      "identity": test_identity();
      "border": test_border();
      "slices": test_slices();
      "core_reset": test_core_reset();
      "camera_errors": test_camera_errors();
      "ring": test_ring();
      "config_update": test_config_update();
      "reset_sweep": test_reset_sweep();
      "random": test_random();
      default: report($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
