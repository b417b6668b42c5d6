package reproj_model_pkg;

  // image and port rules
  localparam int COLUMNS = 2048;
  localparam int LINE_GAP = 4096;
  localparam int SERVE_AGE = 3072;
  localparam int SLICE_ROWS = 16;
  localparam int POSE_WORDS = 12;
  localparam int LINE_LATENCY = 16;
  localparam int LATENCY_MAX = 30;
  localparam int FRAME_BITS = 492;
  localparam int CONFIG_BITS = 348;

  // a domain is in reset at every edge that samples its pin low and at the
  // four edges after release (two synchronizer flops, two plain flops)
  localparam int RESET_EDGES = 4;
  localparam int MIN_RESET_CLK_EDGES = 63;
  localparam int MIN_RESET_RING_EDGES = 5;

  // fixed by the coordinate generator
  localparam int SWITCH_OFFSET = 2052;
  localparam int PREPARE_CYCLES = 25;

  // bounds that decide only what can be predicted, never a value
  localparam int SETUP_MAX_CYCLES = 1500;
  localparam int CONFIG_ARRIVAL_RING_EDGES = 16;
  localparam int STATUS_SETTLE_RING_EDGES = 40;
  localparam int STAGING_QUIET_CYCLES = 8192;
  localparam int CAMERA_SLOTS = 64;

  // counters in ring order
  localparam int MISS = 0;
  localparam int LATE = 1;
  localparam int REPLACED = 2;
  localparam int DISCARDED = 3;
  localparam int SYNC_ERROR = 4;
  localparam int IGNORED = 5;
  localparam int DROPPED = 6;
  localparam int INVALID = 7;

  typedef struct packed {
    bit [35:0] border;
    bit [11:0] disp_rows;
    bit [11:0] cam_rows;
    bit [31:0] plane_z;
    bit [31:0] plane_y;
    bit [31:0] plane_x;
    bit [31:0] inv_fy;
    bit [31:0] inv_fx;
    bit [31:0] cy;
    bit [31:0] cx;
    bit [31:0] fy;
    bit [31:0] fx;
  } config_t;

  typedef struct packed {
    bit [15:0] invalid_rows;
    bit [15:0] dropped_pixels;
    bit [15:0] ignored_line_starts;
    bit [15:0] sync_error_count;
    bit [15:0] discarded_pose_words;
    bit [15:0] replaced_pose_count;
    bit [15:0] late_pose_count;
    bit [31:0] miss_count;
  } status_t;

  typedef struct packed {
    longint h00;
    longint h01;
    longint h02;
    longint h10;
    longint h11;
    longint h12;
    longint h20;
    longint h21;
    longint h22;
  } homography_t;

  // word i of a pose is pose[i]
  typedef bit [POSE_WORDS-1:0][31:0] pose_t;

  // field masks over the configuration
  localparam bit [CONFIG_BITS-1:0] MASK_GEOMETRY = {60'd0, {288{1'b1}}};
  localparam bit [CONFIG_BITS-1:0] MASK_CAM_ROWS = {48'd0, 12'hfff, 288'd0};
  localparam bit [CONFIG_BITS-1:0] MASK_BORDER = {36'hfffffffff, 312'd0};

  function automatic config_t default_config();
    config_t c;
    c.fx = 32'd1024 << 16;
    c.fy = 32'd1024 << 16;
    c.cx = 32'd1024 << 16;
    c.cy = 32'd540 << 16;
    c.inv_fx = 32'd1 << 28;
    c.inv_fy = 32'd1 << 28;
    c.plane_x = 0;
    c.plane_y = 0;
    c.plane_z = 0;
    c.cam_rows = 12'd1080;
    c.disp_rows = 12'd1080;
    c.border = 0;
    return c;
  endfunction

  function automatic bit [FRAME_BITS-1:0] ring_frame(config_t c, status_t s);
    return {s, c};
  endfunction

  function automatic status_t frame_status(bit [FRAME_BITS-1:0] frame);
    return frame[FRAME_BITS-1:CONFIG_BITS];
  endfunction

  function automatic config_t frame_config(bit [FRAME_BITS-1:0] frame);
    return frame[CONFIG_BITS-1:0];
  endfunction

  function automatic pose_t identity_pose();
    pose_t p;
    p = '0;
    p[0] = 32'd1 << 30;
    p[4] = 32'd1 << 30;
    p[8] = 32'd1 << 30;
    return p;
  endfunction

  function automatic homography_t identity_homography();
    homography_t h;
    h = '0;
    h.h00 = longint'(1) <<< 32;
    h.h11 = longint'(1) <<< 32;
    h.h22 = longint'(1) <<< 28;
    return h;
  endfunction

  function automatic longint wrap(longint value, int width);
    longint shifted;
    if (width >= 64)
      return value;
    shifted = value <<< (64 - width);
    return shifted >>> (64 - width);
  endfunction

  function automatic longint mul(longint a, longint b, int shift, int width);
    return wrap((a * b) >>> shift, width);
  endfunction

  function automatic homography_t homography(pose_t pose, config_t c);
    homography_t h;
    longint rot[3][3];
    longint tr[3];
    longint n[3];
    longint m[3][3];
    longint a[3];
    longint b0[2];
    longint b1[2];
    longint fx;
    longint fy;
    longint cx;
    longint cy;
    longint inv_fx;
    longint inv_fy;
    longint ucx;
    longint ucy;

    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++)
        rot[i][j] = wrap(longint'(pose[3 * i + j]), 32);
      tr[i] = wrap(longint'(pose[9 + i]), 32);
    end
    n[0] = wrap(longint'(c.plane_x), 32);
    n[1] = wrap(longint'(c.plane_y), 32);
    n[2] = wrap(longint'(c.plane_z), 32);
    fx = wrap(longint'(c.fx), 32);
    fy = wrap(longint'(c.fy), 32);
    cx = wrap(longint'(c.cx), 32);
    cy = wrap(longint'(c.cy), 32);
    inv_fx = wrap(longint'(c.inv_fx), 32);
    inv_fy = wrap(longint'(c.inv_fy), 32);

    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++)
        m[i][j] = wrap((rot[i][j] >>> 2) - mul(tr[i], n[j], 20, 32), 32);

    ucx = mul(cx, inv_fx, 28, 32);
    ucy = mul(cy, inv_fy, 28, 32);

    for (int i = 0; i < 3; i++)
      a[i] = wrap(m[i][2] - mul(m[i][0], ucx, 26, 32) - mul(m[i][1], ucy, 26, 32), 32);

    for (int j = 0; j < 2; j++) begin
      b0[j] = wrap(mul(fx, m[0][j], 28, 32) + mul(cx, m[2][j], 28, 32), 32);
      b1[j] = wrap(mul(fy, m[1][j], 28, 32) + mul(cy, m[2][j], 28, 32), 32);
    end

    h.h00 = mul(b0[0], inv_fx, 22, 40);
    h.h01 = mul(b0[1], inv_fy, 22, 40);
    h.h10 = mul(b1[0], inv_fx, 22, 40);
    h.h11 = mul(b1[1], inv_fy, 22, 40);
    h.h02 = wrap(mul(fx, a[0], 28, 40) + mul(cx, a[2], 28, 40), 40);
    h.h12 = wrap(mul(fy, a[1], 28, 40) + mul(cy, a[2], 28, 40), 40);
    h.h20 = mul(m[2][0], inv_fx, 16, 48);
    h.h21 = mul(m[2][1], inv_fy, 16, 48);
    h.h22 = a[2];
    return h;
  endfunction

  function automatic bit [35:0] bilinear(bit [35:0] p00, bit [35:0] p01, bit [35:0] p10,
                                         bit [35:0] p11, int wx, int wy);
    bit [35:0] result;
    longint top;
    longint bottom;
    for (int c = 0; c < 3; c++) begin
      top = longint'(p00[12*c +: 12]) * (256 - wx) + longint'(p01[12*c +: 12]) * wx;
      bottom = longint'(p10[12*c +: 12]) * (256 - wx) + longint'(p11[12*c +: 12]) * wx;
      result[12*c +: 12] = 12'((top * (256 - wy) + bottom * wy + 32768) >> 16);
    end
    return result;
  endfunction

  // one expected display row, in the order the line starts were accepted
  class reproj_row;
    longint line_cycle;
    int display_row;
    bit sync_error;
    bit cut;
    int misses;
    bit [35:0] pixel[COLUMNS];
    bit known[COLUMNS];
  endclass

  class camera_row;
    longint index;
    int frame;
    int count;
    longint end_cycle;
    bit extra;
    longint extra_cycle;
    bit invalid_counted;
    bit unsure;
    bit [35:0] pixel[COLUMNS];
  endclass

  class reproj_model;

    int strip_rows;
    longint seed[64];

    // checking results
    int errors;
    int stimulus_errors;

    // edge counts
    longint cycle;
    longint ring_cycle;

    // expected rows not yet taken by the bench
    reproj_row rows[$];

    // resets
    int core_high_run;
    int core_low_run;
    bit core_was_reset_edge;
    bit core_reset_ok;
    int cfg_high_run;
    int cfg_low_run;
    int ring_high_run;
    int ring_low_run;
    int ring_rst_low_clk;
    int ring_core_high_run;

    // configuration
    config_t ring_cfg;
    bit ring_cfg_known;
    config_t core_cfg;
    bit core_cfg_known;
    config_t cfg_candidates[$];
    int arrival_count;
    bit arrived;
    int free_ring_edges;

    // ring frame
    bit [FRAME_BITS-1:0] frame;
    bit [FRAME_BITS-1:0] frame_known;

    // counters
    status_t st;
    bit [7:0] exact;
    int status_stable;
    longint misses_open_until;

    // camera side
    camera_row slots[CAMERA_SLOTS];
    bit frame_seen;
    longint rows_started;
    longint rows_ended;
    int frames_started;
    longint frame_base[$];
    longint last_pixel_cycle;
    longint staging_unsure_until;

    // display side
    bit [11:0] display_v;
    int prepared_row;
    int prepared_options[$];
    longint prepared_ready;
    bit begin_pending;
    longint begin_cycle;
    bit deadline_pending;
    longint deadline_cycle;
    bit deadline_nominal;
    bit deadline_certain;
    bit deadline_passed;
    bit deadline_sure;
    bit line_seen;
    longint last_line_cycle;
    int bound_frame;
    bit seq_sure;
    longint row_busy_until;
    reproj_row in_flight[$];

    // pose side
    pose_t words;
    int word_count;
    bit discarding;
    bit waiting;
    bit waiting_sure;
    pose_t waiting_pose;
    bit setup_sure;
    bit unswitched;
    longint setup_start;
    homography_t unswitched_h;
    bit unswitched_sure;
    homography_t current_h;
    bit h_sure;
    longint setup_busy_until;

    function new(int strip_rows = 20);
      this.strip_rows = strip_rows;
      foreach (seed[i])
        seed[i] = (longint'(1) <<< 46) / ((longint'(1) <<< 23) + i * (longint'(1) <<< 17) + (longint'(1) <<< 16));
      foreach (slots[i])
        slots[i] = new();
      cycle = 0;
      ring_cycle = 0;
      errors = 0;
      stimulus_errors = 0;
      core_high_run = 0;
      core_low_run = 0;
      core_reset_ok = 0;
      core_was_reset_edge = 1;
      cfg_high_run = 0;
      cfg_low_run = 0;
      ring_high_run = 0;
      ring_low_run = 0;
      ring_rst_low_clk = 0;
      ring_core_high_run = 0;
      ring_cfg = default_config();
      ring_cfg_known = 0;
      core_cfg = default_config();
      core_cfg_known = 0;
      frame = '0;
      frame_known = '0;
      status_stable = 0;
      free_ring_edges = 0;
      clear_core();
      exact = '0;
      seq_sure = 0;
      h_sure = 0;
    endfunction

    // arithmetic

    function void project(homography_t h, int u, int v, output int x8, output int y8, output bit far);
      longint x;
      longint y;
      longint w;
      longint m;
      longint r0;
      longint r1;
      longint r2;
      longint e0;
      longint e1;
      longint xs;
      longint ys;
      longint xr;
      longint yr;
      int k;

      x = wrap(h.h00 * u + h.h01 * v + (h.h02 <<< 16), 56);
      y = wrap(h.h10 * u + h.h11 * v + (h.h12 <<< 16), 56);
      w = wrap(h.h20 * u + h.h21 * v + (h.h22 <<< 22), 64);
      x8 = 0;
      y8 = 0;
      far = 1;
      if (w <= 0)
        return;

      k = 62;
      while (k > 0 && w[k] == 1'b0)
        k--;
      if (k < 20)
        return;

      if (k >= 23)
        m = w >> (k - 23);
      else
        m = w << (23 - k);
      r0 = seed[m[22:17]];
      e0 = ((longint'(1) <<< 47) - m * r0) >> 22;
      r1 = (r0 * e0) >> 24;
      e1 = ((longint'(1) <<< 47) - m * r1) >> 22;
      r2 = (r1 * e1) >> 24;

      xs = x >>> 16;
      ys = y >>> 16;
      if (xs < -(longint'(1) <<< 31) || xs >= (longint'(1) <<< 31))
        return;
      if (ys < -(longint'(1) <<< 31) || ys >= (longint'(1) <<< 31))
        return;

      xr = (xs * r2 + (longint'(1) <<< (k - 20))) >>> (k - 19);
      yr = (ys * r2 + (longint'(1) <<< (k - 20))) >>> (k - 19);
      if (xr < -(longint'(1) <<< 20) || xr >= (longint'(1) <<< 20))
        return;
      if (yr < -(longint'(1) <<< 20) || yr >= (longint'(1) <<< 20))
        return;
      x8 = int'(xr);
      y8 = int'(yr);
      far = 0;
    endfunction

    // queries for the bench

    function int rows_pending();
      return rows.size();
    endfunction

    function reproj_row next_row();
      reproj_row r;
      r = rows.pop_front();
      return r;
    endfunction

    function status_t status();
      return st;
    endfunction

    function bit [7:0] status_exact();
      return exact;
    endfunction

    // compares a status read from the ring with the expected counters
    function int check_status(status_t seen);
      int mismatches;
      status_t expected;
      bit [15:0] seen_field;
      bit [15:0] expected_field;
      string names[8];
      names = '{"miss_count", "late_pose_count", "replaced_pose_count", "discarded_pose_words",
                "sync_error_count", "ignored_line_starts", "dropped_pixels", "invalid_rows"};
      expected = st;
      mismatches = 0;
      if (exact[MISS] && seen.miss_count != expected.miss_count) begin
        mismatches++;
        fail($sformatf("miss_count is %0d, expected %0d", seen.miss_count, expected.miss_count));
      end
      for (int i = 1; i < 8; i++) begin
        seen_field = seen[32 + 16 * (i - 1) +: 16];
        expected_field = expected[32 + 16 * (i - 1) +: 16];
        if (exact[i] && seen_field != expected_field) begin
          mismatches++;
          fail($sformatf("%s is %0d, expected %0d", names[i], seen_field, expected_field));
        end
      end
      return mismatches;
    endfunction

    function bit status_settled();
      return status_stable >= STATUS_SETTLE_RING_EDGES;
    endfunction

    function bit core_in_reset();
      return core_high_run <= RESET_EDGES;
    endfunction

    // for the next clk edge, if rst_n stays high
    function bit pose_ready_expected();
      return core_high_run > RESET_EDGES && !waiting;
    endfunction

    function bit ring_out_known();
      return frame_known[0];
    endfunction

    function bit ring_out_expected();
      return frame[0];
    endfunction

    function config_t ring_config();
      return ring_cfg;
    endfunction

    // the model's own bounds on rows and setups, so free here means surely free
    function bit core_free();
      return core_high_run > RESET_EDGES && cycle >= row_busy_until && cycle >= setup_busy_until;
    endfunction

    function bit config_settled();
      return ring_cfg_known && core_cfg_known && cfg_candidates.size() == 0 && core_cfg == ring_cfg;
    endfunction

    function homography_t homography_in_use();
      return current_h;
    endfunction

    // bookkeeping

    function void fail(string text);
      errors++;
      $display("model: error at clk edge %0d: %s", cycle, text);
    endfunction

    function void stimulus(string text);
      stimulus_errors++;
      $display("model: stimulus outside the specification at clk edge %0d: %s", cycle, text);
    endfunction

    function void count(int which, int amount = 1);
      longint value;
      longint limit;
      status_t previous;
      previous = st;
      limit = (which == MISS) ? 64'hffffffff : 64'hffff;
      case (which)
        MISS: value = st.miss_count;
        LATE: value = st.late_pose_count;
        REPLACED: value = st.replaced_pose_count;
        DISCARDED: value = st.discarded_pose_words;
        SYNC_ERROR: value = st.sync_error_count;
        IGNORED: value = st.ignored_line_starts;
        DROPPED: value = st.dropped_pixels;
        default: value = st.invalid_rows;
      endcase
      value = value + amount;
      if (value > limit)
        value = limit;
      case (which)
        MISS: st.miss_count = 32'(value);
        LATE: st.late_pose_count = 16'(value);
        REPLACED: st.replaced_pose_count = 16'(value);
        DISCARDED: st.discarded_pose_words = 16'(value);
        SYNC_ERROR: st.sync_error_count = 16'(value);
        IGNORED: st.ignored_line_starts = 16'(value);
        DROPPED: st.dropped_pixels = 16'(value);
        default: st.invalid_rows = 16'(value);
      endcase
      if (st != previous)
        status_stable = 0;
    endfunction

    function bit cfg_sure(bit [CONFIG_BITS-1:0] mask);
      if (!core_cfg_known)
        return 0;
      foreach (cfg_candidates[i])
        if (((cfg_candidates[i] ^ core_cfg) & mask) != 0)
          return 0;
      return 1;
    endfunction

    function void clear_core();
      st = '0;
      status_stable = 0;
      misses_open_until = 0;
      rows_started = 0;
      rows_ended = 0;
      frames_started = 0;
      frame_base.delete();
      frame_seen = 0;
      last_pixel_cycle = -10;
      staging_unsure_until = 0;
      foreach (slots[i])
        slots[i].index = -1;
      display_v = 12'hfff;
      prepared_row = 0;
      prepared_options = '{0};
      prepared_ready = 0;
      begin_pending = 0;
      deadline_pending = 0;
      deadline_passed = 0;
      deadline_sure = 1;
      line_seen = 0;
      bound_frame = -1;
      row_busy_until = 0;
      word_count = 0;
      discarding = 1;
      waiting = 0;
      waiting_sure = 1;
      setup_sure = 1;
      unswitched = 0;
      current_h = identity_homography();
      setup_busy_until = 0;
    endfunction

    // ring_clk edge, with the values sampled at it

    function void ring_edge(bit ring_rst_n, bit rst_n, bit ring_in, bit ring_shift,
                            bit ring_update, bit ring_capture, bit ring_out);
      bit in_reset;
      ring_cycle++;

      if (frame_known[0] && ring_out !== frame[0])
        fail($sformatf("ring_out is %0d, expected %0d", ring_out, frame[0]));

      if (ring_rst_n) begin
        if (ring_low_run > 0 && ring_low_run < MIN_RESET_RING_EDGES)
          stimulus($sformatf("ring_rst_n low for %0d ring_clk edges", ring_low_run));
        ring_low_run = 0;
        ring_high_run++;
      end else begin
        ring_low_run++;
        ring_high_run = 0;
      end
      in_reset = ring_high_run <= RESET_EDGES;

      if (rst_n)
        ring_core_high_run++;
      else
        ring_core_high_run = 0;

      // The model adds a row's misses at E0, but the core counts them up to
      // the row's last pixel, so the settle time starts only there.
      if (cycle < misses_open_until)
        status_stable = 0;
      else
        status_stable++;

      if (core_free())
        free_ring_edges++;
      else
        free_ring_edges = 0;

      // the frame captures the defaults and a zero status in reset, known
      // once the pin is high again
      if (in_reset) begin
        ring_cfg = default_config();
        ring_cfg_known = 1;
        frame = ring_frame(ring_cfg, '0);
        frame_known = {FRAME_BITS{ring_rst_n}};
        arrival_count = 0;
        arrived = 0;
        status_stable = 0;
        return;
      end

      if (ring_shift) begin
        frame = {ring_in, frame[FRAME_BITS-1:1]};
        frame_known = {1'b1, frame_known[FRAME_BITS-1:1]};
      end else if (ring_capture) begin
        frame = ring_frame(ring_cfg, st);
        frame_known[CONFIG_BITS-1:0] = {CONFIG_BITS{ring_cfg_known}};
        frame_known[FRAME_BITS-1:CONFIG_BITS] = {(FRAME_BITS - CONFIG_BITS){exact == 8'hff && status_settled() && core_high_run > RESET_EDGES}};
      end else if (ring_update) begin
        if (frame_known[CONFIG_BITS-1:0] != {CONFIG_BITS{1'b1}})
          stimulus("ring_update with configuration bits that were never shifted in");
        ring_cfg = frame[CONFIG_BITS-1:0];
        cfg_candidates.push_back(ring_cfg);
        arrival_count = 0;
        arrived = 0;
      end

      if (cfg_candidates.size() != 0 && ring_core_high_run > RESET_EDGES) begin
        arrival_count++;
        if (arrival_count >= CONFIG_ARRIVAL_RING_EDGES)
          arrived = 1;
      end else if (ring_core_high_run <= RESET_EDGES) begin
        arrival_count = 0;
      end
    endfunction

    // clk edge, with the values sampled at it

    function void clk_edge(bit rst_n, bit ring_rst_n,
                           bit isp_valid, bit isp_row_start, bit isp_frame_start, bit [35:0] isp_pixel,
                           bit pose_valid, bit pose_last, bit [31:0] pose_data, bit pose_ready,
                           bit comp_line_start, bit comp_frame_start);
      bit core_reset;
      bit cfg_reset;
      bit ready_expected;
      cycle++;

      // pose_ready as driven before this edge
      ready_expected = pose_ready_expected() && rst_n;
      if (!rst_n && pose_ready !== 1'b0)
        fail("pose_ready high while rst_n is asserted");
      else if (rst_n && core_reset_ok && waiting_sure && pose_ready !== ready_expected)
        fail($sformatf("pose_ready is %0d, expected %0d", pose_ready, ready_expected));

      // core reset
      if (rst_n) begin
        if (core_low_run > 0) begin
          core_reset_ok = core_low_run >= MIN_RESET_CLK_EDGES;
          if (!core_reset_ok)
            stimulus($sformatf("rst_n low for %0d clk edges", core_low_run));
        end
        core_low_run = 0;
        core_high_run++;
      end else begin
        core_low_run++;
        core_high_run = 0;
      end
      core_reset = core_high_run <= RESET_EDGES;

      // configuration copy reset by ring_rst_n
      if (ring_rst_n) begin
        if (cfg_low_run > 0 && cfg_low_run < MIN_RESET_CLK_EDGES)
          stimulus($sformatf("ring_rst_n low for %0d clk edges", cfg_low_run));
        cfg_low_run = 0;
        cfg_high_run++;
      end else begin
        cfg_low_run++;
        cfg_high_run = 0;
      end
      cfg_reset = cfg_high_run <= RESET_EDGES;

      if (cfg_reset) begin
        core_cfg_known = 0;
        cfg_candidates.delete();
        undefine_running();
      end else if (cfg_high_run == RESET_EDGES + 1) begin
        core_cfg = default_config();
        core_cfg_known = 1;
      end

      if (core_reset) begin
        if (!core_was_reset_edge) begin
          foreach (in_flight[i])
            if (in_flight[i].line_cycle + LATENCY_MAX + COLUMNS >= cycle)
              in_flight[i].cut = 1;
          in_flight.delete();
        end
        clear_core();
        core_was_reset_edge = 1;
        return;
      end

      // first edge out of reset: row 0 begins
      if (core_was_reset_edge) begin
        core_was_reset_edge = 0;
        exact = core_reset_ok ? 8'hff : 8'h00;
        seq_sure = core_reset_ok;
        h_sure = core_reset_ok;
        deadline_sure = core_reset_ok;
        waiting_sure = core_reset_ok;
        setup_sure = core_reset_ok;
        status_stable = 0;
        begin_pending = 1;
        begin_cycle = cycle;
        prepared_row = 0;
        prepared_options = '{0};
        prepared_ready = cycle + PREPARE_CYCLES;
      end

      settle_config();

      if (deadline_pending && cycle == deadline_cycle) begin
        deadline_pending = 0;
        if (!deadline_certain && !deadline_passed)
          deadline_sure = 0;
        if (deadline_nominal)
          deadline_passed = 1;
      end

      if (begin_pending && cycle == begin_cycle) begin
        begin_pending = 0;
        begin_row();
      end

      if (pose_valid && pose_ready)
        pose_word(pose_data, pose_last);

      if (isp_valid)
        camera_pixel(isp_pixel, isp_row_start, isp_frame_start);

      if (comp_line_start)
        line_start(comp_frame_start);

      while (in_flight.size() != 0 && in_flight[0].line_cycle + LATENCY_MAX + COLUMNS < cycle)
        void'(in_flight.pop_front());
    endfunction

    // rows and setups that run while the core's copy is reset have undefined results
    function void undefine_running();
      foreach (in_flight[i]) begin
        if (cycle > in_flight[i].line_cycle + LINE_LATENCY + COLUMNS)
          continue;
        for (int u = 0; u < COLUMNS; u++)
          in_flight[i].known[u] = 0;
        if (!in_flight[i].sync_error) begin
          exact[MISS] = 0;
          if (misses_open_until < in_flight[i].line_cycle + LINE_LATENCY + COLUMNS)
            misses_open_until = in_flight[i].line_cycle + LINE_LATENCY + COLUMNS;
        end
      end
      if (unswitched && cycle < setup_busy_until)
        unswitched_sure = 0;
    endfunction

    // configuration transfer

    // A busy core may load an older snapshot at its first free edge and the
    // newest some ring periods later, so the copy is taken as the newest only
    // after the bound has passed both since the update and since the core
    // was last busy. Until then every candidate is possible.
    function void settle_config();
      if (cfg_candidates.size() == 0 || !arrived || !core_cfg_known)
        return;
      if (!core_free() || free_ring_edges < CONFIG_ARRIVAL_RING_EDGES)
        return;
      core_cfg = cfg_candidates[cfg_candidates.size() - 1];
      cfg_candidates.delete();
      arrived = 0;
      arrival_count = 0;
    endfunction

    // pose port and slices

    function void pose_word(bit [31:0] data, bit last);
      if (discarding) begin
        count(DISCARDED);
        if (last)
          discarding = 0;
        return;
      end
      words[word_count] = data;
      if (last && word_count == POSE_WORDS - 1) begin
        word_count = 0;
        pose_complete(words);
      end else if (last) begin
        count(DISCARDED, word_count + 1);
        word_count = 0;
      end else if (word_count == POSE_WORDS - 1) begin
        count(DISCARDED, POSE_WORDS);
        word_count = 0;
        discarding = 1;
      end else begin
        word_count++;
      end
    endfunction

    function void pose_complete(pose_t pose);
      if (waiting && waiting_sure) begin
        fail("pose accepted while pose_ready had to be low");
        count(REPLACED);
      end else if (waiting) begin
        // the port took the word, so the earlier pose did not wait
        waiting = 0;
        setup_sure = 0;
        exact[REPLACED] = 0;
      end

      // a pose completed while the deadline is open to doubt may wait or start now
      if (!deadline_sure) begin
        setup_sure = 0;
        exact[REPLACED] = 0;
        setup_busy_until = cycle + SETUP_MAX_CYCLES;
      end
      waiting_sure = deadline_sure;

      if (deadline_passed) begin
        waiting = 1;
        waiting_pose = pose;
      end else begin
        start_setup(pose, deadline_sure);
      end
    endfunction

    function void start_setup(pose_t pose, bit timing_sure);
      if (unswitched)
        count(REPLACED);
      if (!setup_sure)
        exact[REPLACED] = 0;
      unswitched = 1;
      setup_start = cycle;
      setup_busy_until = cycle + SETUP_MAX_CYCLES;
      setup_sure = timing_sure;
      unswitched_h = homography(pose, core_cfg);
      unswitched_sure = cfg_sure(MASK_GEOMETRY);
    endfunction

    // slice switch as the prepared row begins
    function void begin_row();
      bit take;
      bit sure;
      take = prepared_row % SLICE_ROWS == 0;
      sure = seq_sure;
      foreach (prepared_options[i])
        if ((prepared_options[i] % SLICE_ROWS == 0) != take)
          sure = 0;
      if (!sure)
        doubt_switch();
      if (take)
        switch_slice(sure);
    endfunction

    // what differs between a switch that is taken and one that is not
    function void doubt_switch();
      exact[LATE] = 0;
      if (unswitched || !setup_sure) begin
        h_sure = 0;
        setup_sure = 0;
      end
      if (deadline_passed)
        deadline_sure = 0;
      if (waiting || !waiting_sure) begin
        waiting_sure = 0;
        setup_sure = 0;
        exact[REPLACED] = 0;
        setup_busy_until = cycle + SETUP_MAX_CYCLES;
      end
    endfunction

    function void switch_slice(bit sure);
      bit finished;
      finished = 0;
      if (unswitched) begin
        finished = cycle - setup_start >= SETUP_MAX_CYCLES;
        if (!finished) begin
          h_sure = 0;
          exact[LATE] = 0;
          exact[REPLACED] = 0;
        end
      end
      if (!setup_sure) begin
        h_sure = 0;
        exact[LATE] = 0;
        exact[REPLACED] = 0;
      end
      if (finished) begin
        current_h = unswitched_h;
        h_sure = unswitched_sure && setup_sure;
        unswitched = 0;
      end else begin
        count(LATE);
      end
      deadline_passed = 0;

      // a pose that may have waited starts setup now, or did at its completion
      if (!waiting_sure) begin
        setup_sure = 0;
        exact[REPLACED] = 0;
        setup_busy_until = cycle + SETUP_MAX_CYCLES;
      end
      if (waiting) begin
        waiting = 0;
        start_setup(waiting_pose, sure && waiting_sure);
      end
      if (sure) begin
        deadline_sure = 1;
        waiting_sure = 1;
      end
    endfunction

    // camera stream

    function void camera_pixel(bit [35:0] pixel, bit row_start, bit frame_start);
      camera_row row;

      if (frame_start) begin
        frame_seen = 1;
        frames_started++;
        frame_base.push_back(rows_started);
      end
      if (!frame_seen)
        return;

      if (cycle - last_pixel_cycle < 2) begin
        staging_unsure_until = cycle + STAGING_QUIET_CYCLES;
        exact[DROPPED] = 0;
        exact[INVALID] = 0;
      end
      last_pixel_cycle = cycle;

      if (frame_start || row_start) begin
        if (rows_started > 0) begin
          row = slots[(rows_started - 1) % CAMERA_SLOTS];
          if (row.count < COLUMNS) begin
            row.end_cycle = cycle;
            rows_ended++;
            if (!row.invalid_counted) begin
              row.invalid_counted = 1;
              count(INVALID);
            end
          end
        end
        row = slots[rows_started % CAMERA_SLOTS];
        row.index = rows_started;
        row.frame = frames_started - 1;
        row.count = 0;
        row.end_cycle = -1;
        row.extra = 0;
        row.invalid_counted = 0;
        row.unsure = 0;
        rows_started++;
      end

      row = slots[(rows_started - 1) % CAMERA_SLOTS];
      if (cycle < staging_unsure_until)
        row.unsure = 1;
      if (row.count < COLUMNS) begin
        row.pixel[row.count] = pixel;
        row.count++;
        if (row.count == COLUMNS) begin
          row.end_cycle = cycle;
          rows_ended++;
        end
      end else if (!row.extra) begin
        row.extra = 1;
        row.extra_cycle = cycle;
        if (!row.invalid_counted) begin
          row.invalid_counted = 1;
          count(INVALID);
        end
      end
    endfunction

    // 0 not served, 1 served, 2 unknown
    function int served_state(longint index, longint newest, int frame_id);
      camera_row row;
      if (frame_id < 0 || index < 0 || index > newest || index < newest - (strip_rows - 4))
        return 0;
      row = slots[index % CAMERA_SLOTS];
      if (row.index != index || row.frame != frame_id)
        return 0;
      if (row.count != COLUMNS || (row.extra && row.extra_cycle <= cycle))
        return 0;
      if (row.unsure)
        return 2;
      // A row younger than the serve age may still sit in staging and is
      // served only if the drain has finished it, which the ports do not show.
      if (cycle - row.end_cycle < SERVE_AGE)
        return 2;
      return 1;
    endfunction

    // compositor line starts

    function int following_row(int answered, int disp_rows);
      return (answered + 1 >= disp_rows) ? 0 : answered + 1;
    endfunction

    function void line_start(bit frame_start);
      reproj_row row;
      int answered;
      int prepared;
      bit sync_error;
      bit sync_sure;
      bit match;
      bit differ;
      bit armed;
      bit armed_sure;
      bit listed;

      if (line_seen && cycle - last_line_cycle < LINE_GAP) begin
        count(IGNORED);
        return;
      end
      line_seen = 1;
      last_line_cycle = cycle;
      row_busy_until = cycle + LATENCY_MAX + COLUMNS + 1;

      // sync error against every row that may be prepared
      answered = frame_start ? 0 : int'(12'(display_v + 12'd1));
      sync_error = answered != prepared_row || cycle < prepared_ready;
      sync_sure = 1;
      if (cycle >= prepared_ready) begin
        match = 0;
        differ = 0;
        foreach (prepared_options[i])
          if (prepared_options[i] == answered)
            match = 1;
          else
            differ = 1;
        sync_sure = seq_sure && !(match && differ);
      end
      if (!sync_sure) begin
        exact[SYNC_ERROR] = 0;
        exact[MISS] = 0;
        misses_open_until = cycle + LINE_LATENCY + COLUMNS;
      end
      display_v = 12'(answered);

      if (frame_start)
        bound_frame = frames_started - 1;

      row = new();
      row.line_cycle = cycle;
      row.display_row = answered;
      row.sync_error = sync_error;
      row.cut = 0;
      if (sync_error) begin
        count(SYNC_ERROR);
        fill_border_row(row, sync_sure);
      end else begin
        fill_row(row, answered, sync_sure);
      end
      rows.push_back(row);
      in_flight.push_back(row);

      // The next row and the deadline follow from the answered row and
      // disp_rows, so they are known again once every disp_rows that the
      // copy may hold gives the same result, even after a doubtful row.
      prepared_row = following_row(answered, core_cfg.disp_rows);
      armed = following_row(prepared_row, core_cfg.disp_rows) % SLICE_ROWS == 0;
      prepared_options = '{prepared_row};
      seq_sure = core_cfg_known;
      armed_sure = core_cfg_known;
      foreach (cfg_candidates[i]) begin
        prepared = following_row(answered, cfg_candidates[i].disp_rows);
        listed = 0;
        foreach (prepared_options[j])
          if (prepared_options[j] == prepared)
            listed = 1;
        if (!listed)
          prepared_options.push_back(prepared);
        if ((following_row(prepared, cfg_candidates[i].disp_rows) % SLICE_ROWS == 0) != armed)
          armed_sure = 0;
      end

      prepared_ready = cycle + SWITCH_OFFSET + PREPARE_CYCLES;
      begin_pending = 1;
      begin_cycle = cycle + SWITCH_OFFSET;
      if (armed || !armed_sure) begin
        deadline_pending = 1;
        deadline_cycle = cycle + 3;
        deadline_nominal = armed;
        deadline_certain = armed_sure;
      end
    endfunction

    function void fill_border_row(reproj_row row, bit sync_sure);
      bit known;
      known = sync_sure && cfg_sure(MASK_BORDER);
      row.misses = 0;
      for (int u = 0; u < COLUMNS; u++) begin
        row.pixel[u] = core_cfg.border;
        row.known[u] = known;
      end
    endfunction

    function void fill_row(reproj_row row, int v, bit sync_sure);
      longint newest;
      longint ended;
      longint base;
      longint end_cycle;
      int cam_rows;
      int x8;
      int y8;
      int x0;
      int y0;
      int x1;
      int y1;
      int s0;
      int s1;
      bit far;
      bit miss;
      bit border_known;
      bit values_known;
      bit misses_known;
      camera_row r0;
      camera_row r1;

      ended = rows_ended;
      if (ended == 0) begin
        newest = -1;
      end else begin
        end_cycle = slots[(ended - 1) % CAMERA_SLOTS].end_cycle;
        newest = (cycle - end_cycle >= SERVE_AGE) ? ended - 1 : ended - 2;
      end
      base = (bound_frame >= 0) ? frame_base[bound_frame] : 0;
      cam_rows = core_cfg.cam_rows;

      values_known = sync_sure && h_sure && cfg_sure(MASK_CAM_ROWS);
      border_known = values_known && cfg_sure(MASK_BORDER);
      misses_known = values_known;
      row.misses = 0;

      for (int u = 0; u < COLUMNS; u++) begin
        project(current_h, u, v, x8, y8, far);
        x0 = x8 >>> 8;
        y0 = y8 >>> 8;
        miss = far || x8 < 0 || y8 < 0 || x0 > COLUMNS - 1 || y0 > cam_rows - 1;
        s0 = 0;
        s1 = 0;
        if (!miss) begin
          x1 = (x0 + 1 > COLUMNS - 1) ? COLUMNS - 1 : x0 + 1;
          y1 = (y0 + 1 > cam_rows - 1) ? cam_rows - 1 : y0 + 1;
          s0 = served_state(base + y0, newest, bound_frame);
          s1 = served_state(base + y1, newest, bound_frame);
          miss = s0 == 0 || s1 == 0;
        end
        if (miss) begin
          row.misses++;
          row.pixel[u] = core_cfg.border;
          row.known[u] = border_known;
        end else if (s0 == 2 || s1 == 2) begin
          misses_known = 0;
          row.pixel[u] = '0;
          row.known[u] = 0;
        end else begin
          r0 = slots[(base + y0) % CAMERA_SLOTS];
          r1 = slots[(base + y1) % CAMERA_SLOTS];
          row.pixel[u] = bilinear(r0.pixel[x0], r0.pixel[x1], r1.pixel[x0], r1.pixel[x1],
                                  x8 & 255, y8 & 255);
          row.known[u] = values_known;
        end
      end
      if (!misses_known)
        exact[MISS] = 0;
      count(MISS, row.misses);
      if (row.misses != 0 || !misses_known)
        misses_open_until = cycle + LINE_LATENCY + COLUMNS;
    endfunction

  endclass

endpackage
