module bilinear (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic [35:0] cfg_border,

  // window at E8
  input  logic        window_valid,
  input  logic        window_border,
  input  logic [7:0]  window_weight_x,
  input  logic [7:0]  window_weight_y,
  input  logic [35:0] top_left,
  input  logic [35:0] top_right,
  input  logic [35:0] bottom_left,
  input  logic [35:0] bottom_right,

  // filtered pixel at E13
  output logic        pixel_valid,
  output logic [35:0] pixel
);

  logic [4:0] valid_stage;
  logic [4:0] stage_enable;
  logic [4:0] stage_clk;

  // The weights are split into nibbles, so that each multiply spans two
  // stages: the low nibble product with the difference, the high nibble
  // product with the sum.

  // E9: horizontal differences and low products
  logic [2:0][11:0]       left_top;
  logic [2:0][11:0]       left_bottom;
  logic [2:0][12:0]       top_step;
  logic [2:0][12:0]       bottom_step;
  logic [2:0][16:0]       top_low;
  logic [2:0][16:0]       bottom_low;
  logic [3:0]             weight_x_high;
  logic [7:0]             weight_y_e9;
  logic                   border_e9;

  // E10: horizontal blends, top = p00 (256 - wx) + p01 wx
  logic [2:0][19:0]       top_blend;
  logic [2:0][19:0]       bottom_blend;
  logic [7:0]             weight_y_e10;
  logic                   border_e10;

  // E11: vertical difference and low product
  logic [2:0][19:0]       top_e11;
  logic [2:0][20:0]       vertical_step;
  logic [2:0][24:0]       vertical_low;
  logic [3:0]             weight_y_high;
  logic                   border_e11;

  // E12: rounded vertical blend
  logic [2:0][11:0]       blend;
  logic                   border_e12;

  // stage gates open on the valid of the stage before
  assign stage_enable = {valid_stage[3:0], window_valid} | {5{core_reset}};

  for (genvar s = 0; s < 5; s++) begin : g_stage
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[3:0], window_valid};
    end
  end

  assign pixel_valid = valid_stage[4];

  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic [12:0] top_difference;
    logic [12:0] bottom_difference;
    logic [16:0] top_low_product;
    logic [16:0] bottom_low_product;
    logic [15:0] top_high_product;
    logic [15:0] bottom_high_product;
    logic [20:0] vertical_difference;
    logic [24:0] vertical_low_product;
    logic [23:0] vertical_high_product;

    assign top_difference = {1'b0, top_right[12 * c +: 12]} - {1'b0, top_left[12 * c +: 12]};
    assign bottom_difference = {1'b0, bottom_right[12 * c +: 12]} - {1'b0, bottom_left[12 * c +: 12]};
    assign top_low_product = $signed(top_difference) * $signed({1'b0, window_weight_x[3:0]});
    assign bottom_low_product = $signed(bottom_difference) * $signed({1'b0, window_weight_x[3:0]});

    always_ff @(posedge stage_clk[0]) begin
      left_top[c] <= top_left[12 * c +: 12];
      left_bottom[c] <= bottom_left[12 * c +: 12];
      top_step[c] <= top_difference;
      bottom_step[c] <= bottom_difference;
      top_low[c] <= top_low_product;
      bottom_low[c] <= bottom_low_product;
    end

    // products are kept modulo the width of the sum, which holds the exact value
    assign top_high_product = $signed(top_step[c]) * $signed({1'b0, weight_x_high});
    assign bottom_high_product = $signed(bottom_step[c]) * $signed({1'b0, weight_x_high});

    always_ff @(posedge stage_clk[1]) begin
      top_blend[c] <= {left_top[c], 8'd0} + 20'($signed(top_low[c])) + {top_high_product, 4'd0};
      bottom_blend[c] <= {left_bottom[c], 8'd0} + 20'($signed(bottom_low[c])) + {bottom_high_product, 4'd0};
    end

    assign vertical_difference = {1'b0, bottom_blend[c]} - {1'b0, top_blend[c]};
    assign vertical_low_product = $signed(vertical_difference) * $signed({1'b0, weight_y_e10[3:0]});

    always_ff @(posedge stage_clk[2]) begin
      top_e11[c] <= top_blend[c];
      vertical_step[c] <= vertical_difference;
      vertical_low[c] <= vertical_low_product;
    end

    assign vertical_high_product = $signed(vertical_step[c]) * $signed({1'b0, weight_y_high});

    always_ff @(posedge stage_clk[3]) begin
      blend[c] <= 12'(({top_e11[c], 8'd0} + 28'($signed(vertical_low[c])) + {vertical_high_product, 4'd0} + 28'd32768) >> 16);
    end

    always_ff @(posedge stage_clk[4]) begin
      pixel[12 * c +: 12] <= border_e12 ? cfg_border[12 * c +: 12] : blend[c];
    end
  end

  // weights and border flag along the stages
  always_ff @(posedge stage_clk[0]) begin
    weight_x_high <= window_weight_x[7:4];
    weight_y_e9 <= window_weight_y;
    border_e9 <= window_border;
  end

  always_ff @(posedge stage_clk[1]) begin
    weight_y_e10 <= weight_y_e9;
    border_e10 <= border_e9;
  end

  always_ff @(posedge stage_clk[2]) begin
    weight_y_high <= weight_y_e10[7:4];
    border_e11 <= border_e10;
  end

  always_ff @(posedge stage_clk[3]) begin
    border_e12 <= border_e11;
  end

endmodule
