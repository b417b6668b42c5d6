package reproj_tb_pkg;

  import reproj_model_pkg::*;

  localparam int STATUS_FIELD_BITS = FRAME_BITS - CONFIG_BITS;

  // small frames, plane one metre ahead
  function automatic config_t small_config(int cam_rows, int disp_rows, bit [35:0] border);
    config_t setting;
    setting = default_config();
    setting.cy = 32'((cam_rows * 65536) / 2);
    setting.plane_z = 32'd1 << 24;
    setting.cam_rows = 12'(cam_rows);
    setting.disp_rows = 12'(disp_rows);
    setting.border = border;
    return setting;
  endfunction

  // camera pixel, hashed so that shifts and swaps show
  function automatic bit [35:0] camera_pixel(int seed, int frame, int row, int column);
    bit [63:0] hash;
    hash = 64'h9e37_79b9_7f4a_7c15 ^ (64'(unsigned'(seed)) << 40);
    hash = hash ^ (64'(unsigned'(frame)) << 24) ^ (64'(unsigned'(row)) << 12) ^ 64'(unsigned'(column));
    hash = hash * 64'hbf58_476d_1ce4_e5b9;
    hash = hash ^ (hash >> 31);
    hash = hash * 64'h94d0_49bb_1331_11eb;
    hash = hash ^ (hash >> 29);
    return hash[35:0];
  endfunction

  // rotation in s30 and translation in s24 metres, row major
  function automatic pose_t make_pose(int r00, int r01, int r02, int r10, int r11, int r12,
                                      int r20, int r21, int r22, int t0, int t1, int t2);
    pose_t words;
    words[0] = r00;
    words[1] = r01;
    words[2] = r02;
    words[3] = r10;
    words[4] = r11;
    words[5] = r12;
    words[6] = r20;
    words[7] = r21;
    words[8] = r22;
    words[9] = t0;
    words[10] = t1;
    words[11] = t2;
    return words;
  endfunction

  // with the plane one metre ahead and fx = fy = 1,024, a translation of
  // -q * 2^12 moves the source by q quarter pixels
  function automatic pose_t shift_pose(int quarter_x, int quarter_y);
    return make_pose(1 << 30, 0, 0, 0, 1 << 30, 0, 0, 0, 1 << 30,
                     -quarter_x * (1 << 12), -quarter_y * (1 << 12), 0);
  endfunction

  // small roll and tilt in units of 2^-16 radian, plus a shift
  function automatic pose_t turn_pose(int roll, int tilt, int quarter_x, int quarter_y);
    int one;
    int r;
    int t;
    one = 1 << 30;
    r = roll * (1 << 14);
    t = tilt * (1 << 14);
    return make_pose(one, -r, 0, r, one, -t, 0, t, one,
                     -quarter_x * (1 << 12), -quarter_y * (1 << 12), 0);
  endfunction

endpackage
