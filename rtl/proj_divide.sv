module proj_divide (
  input  logic        clk,
  input  logic        clear,

  // denominator of a new sample
  input  logic        in_valid,
  input  logic [63:0] w,

  // X >>> 16 and Y >>> 16 of the sample whose w entered twelve cycles earlier
  input  logic [39:0] x,
  input  logic [39:0] y,

  // source position, eight fractional bits
  output logic        out_valid,
  output logic        out_far,
  output logic [20:0] out_x8,
  output logic [20:0] out_y8
);

  localparam int STAGES = 16;

  // seed T[i] = floor(2^46 / (2^23 + i * 2^17 + 2^16))
  function automatic logic [63:0][22:0] seed_table();
    for (int i = 0; i < 64; i++) begin
      seed_table[i] = 23'((64'd1 << 46) / (64'd8388608 + 64'(i) * 64'd131072 + 64'd65536));
    end
  endfunction

  localparam logic [63:0][22:0] SEED = seed_table();

  logic [STAGES-1:0] valid;

  logic [54:0]       shift_32;
  logic [38:0]       shift_16;
  logic [38:0]       normal_1;
  logic [1:0]        zeros_1;
  logic              far_1;

  logic [30:0]       shift_8;
  logic [26:0]       shift_4;
  logic [24:0]       shift_2;
  logic [24:0]       normal_2;
  logic [4:0]        zeros_2;
  logic              far_2;

  logic [22:0]       m_2;
  logic [5:0]        zeros_all;
  logic [22:0]       m_3;
  logic [22:0]       r0_3;
  logic [5:0]        scale_3;
  logic              far_3;

  logic [23:0]       m_full_3;
  logic [31:0]       m_r0_0_4;
  logic [31:0]       m_r0_1_4;
  logic [23:0]       m_r0_2_4;
  logic [22:0]       m_4;
  logic [22:0]       r0_4;
  logic [5:0]        scale_4;
  logic              far_4;

  logic [17:0]       g_4;
  logic [17:0]       g_5;
  logic [22:0]       m_5;
  logic [22:0]       r0_5;
  logic [5:0]        scale_5;
  logic              far_5;

  logic [2:0][28:0]  r0_g_6;
  logic [22:0]       m_6;
  logic [22:0]       r0_6;
  logic [5:0]        scale_6;
  logic              far_6;

  logic [16:0]       r0_g_high_6;
  logic [16:0]       r0_g_high_7;
  logic [22:0]       m_7;
  logic [22:0]       r0_7;
  logic [5:0]        scale_7;
  logic              far_7;

  logic [22:0]       r1_8;
  logic [22:0]       m_8;
  logic [5:0]        scale_8;
  logic              far_8;

  logic [23:0]       m_full_8;
  logic [31:0]       m_r1_0_9;
  logic [23:0]       m_r1_1_9;
  logic [15:0]       m_r1_2_9;
  logic [22:0]       r1_9;
  logic [5:0]        scale_9;
  logic              far_9;

  logic [9:0]        f_9;
  logic [9:0]        f_10;
  logic [22:0]       r1_10;
  logic [5:0]        scale_10;
  logic              far_10;

  logic [27:0]       r1_f_low_11;
  logic [27:0]       r1_f_high_11;
  logic [22:0]       r1_11;
  logic [5:0]        scale_11;
  logic              far_11;

  logic [22:0]       r2_11;
  logic [22:0]       r2_12;
  logic [5:0]        scale_12;
  logic              far_12;

  logic              x_wide;
  logic              y_wide;
  logic [2:0][39:0]  x_part_13;
  logic [2:0][39:0]  y_part_13;
  logic [5:0]        scale_13;
  logic              far_13;

  logic [55:0]       x_sum_14;
  logic [55:0]       y_sum_14;
  logic [5:0]        scale_14;
  logic              far_14;

  logic [55:0]       x_shifted;
  logic [55:0]       y_shifted;
  logic [22:0]       x_half_15;
  logic [22:0]       y_half_15;
  logic              far_15;

  logic [22:0]       x_rounded;
  logic [22:0]       y_rounded;

  // sample valid per stage
  always_ff @(posedge clk) begin
    if (clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid[STAGES-1];

  // 1: far test, normalization of W by 32 and 16
  assign shift_32 = (w[62:31] == '0) ? {w[30:0], 24'd0} : w[62:8];
  assign shift_16 = (shift_32[54:39] == '0) ? shift_32[38:0] : shift_32[54:16];

  always_ff @(posedge clk) begin
    normal_1 <= shift_16;
    zeros_1 <= {w[62:31] == '0, shift_32[54:39] == '0};
    far_1 <= w[63] | (w[62:20] == '0);
  end

  // 2: by 8, 4 and 2
  assign shift_8 = (normal_1[38:31] == '0) ? normal_1[30:0] : normal_1[38:8];
  assign shift_4 = (shift_8[30:27] == '0) ? shift_8[26:0] : shift_8[30:4];
  assign shift_2 = (shift_4[26:25] == '0) ? shift_4[24:0] : shift_4[26:2];

  always_ff @(posedge clk) begin
    normal_2 <= shift_2;
    zeros_2 <= {zeros_1, normal_1[38:31] == '0, shift_8[30:27] == '0, shift_4[26:25] == '0};
    far_2 <= far_1;
  end

  // 3: by 1, m with its leading one dropped, seed r0 and scale k - 20
  assign m_2 = normal_2[24] ? normal_2[23:1] : normal_2[22:0];
  assign zeros_all = {zeros_2, ~normal_2[24]};

  always_ff @(posedge clk) begin
    m_3 <= m_2;
    r0_3 <= SEED[m_2[22:17]];
    scale_3 <= 6'd42 - zeros_all;
    far_3 <= far_2;
  end

  // 4: m * r0 by bytes of r0, as far as the low 40 bits need
  assign m_full_3 = {1'b1, m_3};

  always_ff @(posedge clk) begin
    m_r0_0_4 <= m_full_3 * r0_3[7:0];
    m_r0_1_4 <= m_full_3 * r0_3[15:8];
    m_r0_2_4 <= 24'(m_full_3 * r0_3[22:16]);
    m_4 <= m_3;
    r0_4 <= r0_3;
    scale_4 <= scale_3;
    far_4 <= far_3;
  end

  // 5: e0 = 2^24 + g; 2^46 - m * r0 lies within +-2^39 for every m, so its low 40 bits give g
  assign g_4 = 18'((40'd0 - {8'd0, m_r0_0_4} - {m_r0_1_4, 8'd0} - {m_r0_2_4, 16'd0}) >> 22);

  always_ff @(posedge clk) begin
    g_5 <= g_4;
    m_5 <= m_4;
    r0_5 <= r0_4;
    scale_5 <= scale_4;
    far_5 <= far_4;
  end

  // 6: r0 * g in three parts of g, the top one signed
  always_ff @(posedge clk) begin
    r0_g_6[0] <= r0_5 * g_5[5:0];
    r0_g_6[1] <= r0_5 * g_5[11:6];
    r0_g_6[2] <= 29'($signed({1'b0, r0_5}) * $signed(g_5[17:12]));
    m_6 <= m_5;
    r0_6 <= r0_5;
    scale_6 <= scale_5;
    far_6 <= far_5;
  end

  // 7: (r0 * g) >>> 24
  assign r0_g_high_6 = 17'($signed({r0_g_6[2], 12'd0} + {6'd0, r0_g_6[1], 6'd0} + {12'd0, r0_g_6[0]}) >>> 24);

  always_ff @(posedge clk) begin
    r0_g_high_7 <= r0_g_high_6;
    m_7 <= m_6;
    r0_7 <= r0_6;
    scale_7 <= scale_6;
    far_7 <= far_6;
  end

  // 8: r1 = (r0 * 2^24 + r0 * g) >> 24
  always_ff @(posedge clk) begin
    r1_8 <= r0_7 + 23'($signed(r0_g_high_7));
    m_8 <= m_7;
    scale_8 <= scale_7;
    far_8 <= far_7;
  end

  // 9: m * r1 by bytes of r1, as far as the low 32 bits need
  assign m_full_8 = {1'b1, m_8};

  always_ff @(posedge clk) begin
    m_r1_0_9 <= 32'(m_full_8 * r1_8[7:0]);
    m_r1_1_9 <= 24'(m_full_8 * r1_8[15:8]);
    m_r1_2_9 <= 16'(m_full_8 * r1_8[22:16]);
    r1_9 <= r1_8;
    scale_9 <= scale_8;
    far_9 <= far_8;
  end

  // 10: e1 = 2^24 + f; 2^46 - m * r1 lies in [0, 2^32) for every m, so its low 32 bits give f
  assign f_9 = 10'((32'd0 - m_r1_0_9 - {m_r1_1_9, 8'd0} - {m_r1_2_9, 16'd0}) >> 22);

  always_ff @(posedge clk) begin
    f_10 <= f_9;
    r1_10 <= r1_9;
    scale_10 <= scale_9;
    far_10 <= far_9;
  end

  // 11: r1 * f in two halves of f
  always_ff @(posedge clk) begin
    r1_f_low_11 <= r1_10 * f_10[4:0];
    r1_f_high_11 <= r1_10 * f_10[9:5];
    r1_11 <= r1_10;
    scale_11 <= scale_10;
    far_11 <= far_10;
  end

  // 12: r2 = (r1 * 2^24 + r1 * f) >> 24
  assign r2_11 = 23'(({r1_11, 24'd0} + {19'd0, r1_f_low_11} + {14'd0, r1_f_high_11, 5'd0}) >> 24);

  always_ff @(posedge clk) begin
    r2_12 <= r2_11;
    scale_12 <= scale_11;
    far_12 <= far_11;
  end

  // 13: Xs * r2 and Ys * r2 by bytes of r2; Xs and Ys must fit 32 bits
  assign x_wide = (x[39:31] != '0) & (x[39:31] != '1);
  assign y_wide = (y[39:31] != '0) & (y[39:31] != '1);

  always_ff @(posedge clk) begin
    x_part_13[0] <= 40'($signed(x[31:0]) * $signed({1'b0, r2_12[7:0]}));
    x_part_13[1] <= 40'($signed(x[31:0]) * $signed({1'b0, r2_12[15:8]}));
    x_part_13[2] <= 40'($signed(x[31:0]) * $signed({1'b0, r2_12[22:16]}));
    y_part_13[0] <= 40'($signed(y[31:0]) * $signed({1'b0, r2_12[7:0]}));
    y_part_13[1] <= 40'($signed(y[31:0]) * $signed({1'b0, r2_12[15:8]}));
    y_part_13[2] <= 40'($signed(y[31:0]) * $signed({1'b0, r2_12[22:16]}));
    scale_13 <= scale_12;
    far_13 <= far_12 | x_wide | y_wide;
  end

  // 14: the products
  always_ff @(posedge clk) begin
    x_sum_14 <= 56'($signed(x_part_13[0])) + 56'($signed({x_part_13[1], 8'd0})) + {x_part_13[2], 16'd0};
    y_sum_14 <= 56'($signed(y_part_13[0])) + 56'($signed({y_part_13[1], 8'd0})) + {y_part_13[2], 16'd0};
    scale_14 <= scale_13;
    far_14 <= far_13;
  end

  // 15: shift by k - 20; the result must fit 23 bits
  assign x_shifted = $signed(x_sum_14) >>> scale_14;
  assign y_shifted = $signed(y_sum_14) >>> scale_14;

  always_ff @(posedge clk) begin
    x_half_15 <= x_shifted[22:0];
    y_half_15 <= y_shifted[22:0];
    far_15 <= far_14 | ((x_shifted[55:22] != '0) & (x_shifted[55:22] != '1)) | ((y_shifted[55:22] != '0) & (y_shifted[55:22] != '1));
  end

  // 16: round to x8 = (Q + 1) >>> 1, which must fit 21 bits
  assign x_rounded = 23'((24'($signed(x_half_15)) + 24'd1) >> 1);
  assign y_rounded = 23'((24'($signed(y_half_15)) + 24'd1) >> 1);

  always_ff @(posedge clk) begin
    out_x8 <= x_rounded[20:0];
    out_y8 <= y_rounded[20:0];
    out_far <= far_15 | ((x_rounded[22:20] != '0) & (x_rounded[22:20] != '1)) | ((y_rounded[22:20] != '0) & (y_rounded[22:20] != '1));
  end

endmodule
