module gather #(
  parameter int STRIP_ROWS = 20
) (
  input  logic                         clk,
  input  logic                         core_reset,

  // sample at E5
  input  logic                         sample_valid,
  input  logic                         sample_border,
  input  logic [7:0]                   weight_x,
  input  logic [7:0]                   weight_y,
  input  logic [STRIP_ROWS/2-1:0]      top_group,
  input  logic [STRIP_ROWS/2-1:0]      bottom_group,
  input  logic                         top_half,
  input  logic                         bottom_half,
  input  logic [9:0]                   even_word,
  input  logic [9:0]                   odd_word,
  input  logic                         left_odd,
  input  logic                         right_odd,

  // strip reads
  output logic [STRIP_ROWS-1:0]        read_enable,
  output logic [STRIP_ROWS-1:0][10:0]  read_address,
  input  logic [STRIP_ROWS-1:0][35:0]  read_data,

  // window register, E8
  output logic                         window_valid,
  output logic                         window_border,
  output logic [7:0]                   window_weight_x,
  output logic [7:0]                   window_weight_y,
  output logic [35:0]                  top_left,
  output logic [35:0]                  top_right,
  output logic [35:0]                  bottom_left,
  output logic [35:0]                  bottom_right
);

  localparam int GROUPS = STRIP_ROWS / 2;

  logic [1:0]        valid_stage;
  logic [1:0]        border_stage;
  logic [1:0][7:0]   weight_x_stage;
  logic [1:0][7:0]   weight_y_stage;
  logic [1:0][GROUPS-1:0] top_stage;
  logic [1:0][GROUPS-1:0] bottom_stage;
  logic [1:0]        left_odd_stage;
  logic [1:0]        right_odd_stage;

  logic [35:0]       top_even;
  logic [35:0]       top_odd;
  logic [35:0]       bottom_even;
  logic [35:0]       bottom_odd;

  // macro addresses: rows by group, columns by parity
  for (genvar m = 0; m < STRIP_ROWS; m++) begin : g_read
    assign read_enable[m] = top_group[m / 2] || bottom_group[m / 2];
    assign read_address[m] = {top_group[m / 2] ? top_half : bottom_half, (m % 2 == 1) ? odd_word : even_word};
  end

  // selects follow the read through E6 and E7
  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[0], sample_valid};
    end
  end

  always_ff @(posedge clk) begin
    border_stage <= {border_stage[0], sample_border};
    weight_x_stage <= {weight_x_stage[0], weight_x};
    weight_y_stage <= {weight_y_stage[0], weight_y};
    top_stage <= {top_stage[0], top_group};
    bottom_stage <= {bottom_stage[0], bottom_group};
    left_odd_stage <= {left_odd_stage[0], left_odd};
    right_odd_stage <= {right_odd_stage[0], right_odd};
  end

  // This is the macro read path. The selects are one-hot, so each output bit
  // is a flat AND-OR of the ten macros of one parity, and only the parity
  // swap follows before the window register.
  always_comb begin
    top_even = '0;
    top_odd = '0;
    bottom_even = '0;
    bottom_odd = '0;
    for (int g = 0; g < GROUPS; g++) begin
      top_even = top_even | ({36{top_stage[1][g]}} & read_data[2 * g]);
      top_odd = top_odd | ({36{top_stage[1][g]}} & read_data[2 * g + 1]);
      bottom_even = bottom_even | ({36{bottom_stage[1][g]}} & read_data[2 * g]);
      bottom_odd = bottom_odd | ({36{bottom_stage[1][g]}} & read_data[2 * g + 1]);
    end
  end

  // window register, never behind a clock gate
  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= valid_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    window_border <= border_stage[1];
    window_weight_x <= weight_x_stage[1];
    window_weight_y <= weight_y_stage[1];
    top_left <= left_odd_stage[1] ? top_odd : top_even;
    top_right <= right_odd_stage[1] ? top_odd : top_even;
    bottom_left <= left_odd_stage[1] ? bottom_odd : bottom_even;
    bottom_right <= right_odd_stage[1] ? bottom_odd : bottom_even;
  end

endmodule
