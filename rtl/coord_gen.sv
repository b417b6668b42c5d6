module coord_gen (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // accepted line start at E2 and again at E3
  input  logic        line_accepted,
  input  logic        line_frame,
  input  logic        row_start,
  input  logic        row_frame,

  input  logic [11:0] cfg_disp_rows,

  // active homography from slice setup
  input  logic [39:0] h00,
  input  logic [39:0] h01,
  input  logic [39:0] h02,
  input  logic [39:0] h10,
  input  logic [39:0] h11,
  input  logic [39:0] h12,
  input  logic [47:0] h20,
  input  logic [47:0] h21,
  input  logic [31:0] h22,

  // slice events to slice setup
  output logic        slice_deadline,
  output logic        slice_switch,

  // source coordinates, from E4
  output logic        coord_valid,
  output logic        coord_border,
  output logic        coord_far,
  output logic [20:0] coord_x,
  output logic [20:0] coord_y,

  output logic [15:0] sync_error_count
);

  localparam int LAST_COLUMN = 2047;

  // the new homography loads at step 0 and W is built in steps 1 to 12; X and Y follow twelve
  // steps later, so that each sample meets its numerators at the twelfth stage of the divide
  localparam int HORNER_STEPS = 11;
  localparam int W_CONSTANT_STEP = 12;
  localparam int XY_FIRST_STEP = 13;
  localparam int XY_CONSTANT_STEP = 24;
  localparam logic [4:0] PREPARED = 5'd25;

  // slice_switch is high in the cycle before the switch edge, E0 + 2,052
  localparam logic [10:0] SWITCH_COUNT = 11'(LAST_COLUMN - 1);

  logic        advance;
  logic        pipe_enable;
  logic        pipe_clk;
  logic        held;

  logic [11:0] display_row;
  logic [10:0] prepared_row;
  logic [11:0] next_row;
  logic [11:0] answered_row;
  logic [12:0] following_row;
  logic        on_time;
  logic [12:0] deadline_row;
  logic        deadline_armed;
  logic [10:0] send_count;
  logic        prepare_start;

  logic [4:0]  prepare_step;
  logic [4:0]  step;
  logic        w_row_bit;
  logic        xy_row_bit;
  logic        issue_valid;
  logic [10:0] column;

  logic [63:0] w_numerator;
  logic [63:0] w_base;
  logic [63:0] w_addend;
  logic [55:0] x_numerator;
  logic [55:0] x_base;
  logic [55:0] x_addend;
  logic [55:0] y_numerator;
  logic [55:0] y_base;
  logic [55:0] y_addend;

  logic        divide_valid;

  // row answered by a line start
  assign next_row = display_row + 12'd1;
  assign answered_row = row_frame ? 12'd0 : next_row;
  assign following_row = {1'b0, answered_row} + 13'd1;
  assign on_time = held & (answered_row == {1'b0, prepared_row});

  always_ff @(posedge clk) begin
    if (core_reset) begin
      display_row <= 12'hfff;
      prepared_row <= 11'd0;
      coord_valid <= 1'b0;
      coord_border <= 1'b0;
      send_count <= 11'd0;
    end else if (row_start) begin
      display_row <= answered_row;
      prepared_row <= (following_row >= {1'b0, cfg_disp_rows}) ? 11'd0 : following_row[10:0];
      coord_valid <= 1'b1;
      coord_border <= ~on_time;
      send_count <= 11'd0;
    end else if (coord_valid) begin
      send_count <= send_count + 11'd1;
      if (send_count == 11'(LAST_COLUMN)) begin
        coord_valid <= 1'b0;
        coord_border <= 1'b0;
      end
    end
  end

  assign prepare_start = coord_valid & (send_count == 11'(LAST_COLUMN));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sync_error_count <= 16'd0;
    end else if (row_start && !on_time && sync_error_count != 16'hffff) begin
      sync_error_count <= sync_error_count + 16'd1;
    end
  end

  // deadline: the next row is two before a slice, or disp_rows - 2
  assign deadline_row = {1'b0, next_row} + 13'd2;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      deadline_armed <= 1'b0;
    end else begin
      deadline_armed <= (deadline_row == {1'b0, cfg_disp_rows}) | ((deadline_row[3:0] == 4'd0) & (deadline_row < {1'b0, cfg_disp_rows}));
    end
  end

  // taken from E2, so that a pose completed at the E3 edge already waits
  assign slice_deadline = line_accepted & ~line_frame & deadline_armed;

  // the switch of the first row after a core reset is its first edge out of reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      slice_switch <= 1'b1;
    end else begin
      slice_switch <= coord_valid & (send_count == SWITCH_COUNT) & (prepared_row[3:0] == 4'd0);
    end
  end

  // coordinate pipeline, held while its first coordinate waits at the end
  assign held = divide_valid;
  assign advance = coord_valid | ~held;
  assign pipe_enable = advance | core_reset;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // prepare sequence, restarted after reset and at the end of every row
  assign step = prepare_start ? 5'd0 : prepare_step;
  assign w_row_bit = 1'(prepared_row >> (5'(HORNER_STEPS) - step));
  assign xy_row_bit = 1'(prepared_row >> (5'(XY_CONSTANT_STEP - 1) - step));

  always_ff @(posedge pipe_clk) begin
    if (core_reset) begin
      prepare_step <= 5'd0;
    end else if (step != PREPARED) begin
      prepare_step <= step + 5'd1;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (core_reset || prepare_start) begin
      issue_valid <= 1'b0;
    end else if (step == 5'(W_CONSTANT_STEP)) begin
      issue_valid <= 1'b1;
    end else if (column == 11'(LAST_COLUMN)) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (core_reset || step == 5'(W_CONSTANT_STEP)) begin
      column <= 11'd0;
    end else begin
      column <= column + 11'd1;
    end
  end

  // numerators: Horner over the row, the constant term, then one step per column
  always_comb begin
    if (step != 5'd0 && step < 5'(W_CONSTANT_STEP)) begin
      w_base = (step == 5'd1) ? 64'd0 : {w_numerator[62:0], 1'b0};
      w_addend = w_row_bit ? 64'($signed(h21)) : 64'd0;
    end else if (step == 5'(W_CONSTANT_STEP)) begin
      w_base = w_numerator;
      w_addend = {{10{h22[31]}}, h22, 22'd0};
    end else begin
      w_base = w_numerator;
      w_addend = 64'($signed(h20));
    end
  end

  always_comb begin
    if (step >= 5'(XY_FIRST_STEP) && step < 5'(XY_CONSTANT_STEP)) begin
      x_base = (step == 5'(XY_FIRST_STEP)) ? 56'd0 : {x_numerator[54:0], 1'b0};
      y_base = (step == 5'(XY_FIRST_STEP)) ? 56'd0 : {y_numerator[54:0], 1'b0};
      x_addend = xy_row_bit ? 56'($signed(h01)) : 56'd0;
      y_addend = xy_row_bit ? 56'($signed(h11)) : 56'd0;
    end else if (step == 5'(XY_CONSTANT_STEP)) begin
      x_base = x_numerator;
      y_base = y_numerator;
      x_addend = {h02, 16'd0};
      y_addend = {h12, 16'd0};
    end else begin
      x_base = x_numerator;
      y_base = y_numerator;
      x_addend = 56'($signed(h00));
      y_addend = 56'($signed(h10));
    end
  end

  always_ff @(posedge pipe_clk) begin
    w_numerator <= w_base + w_addend;
    x_numerator <= x_base + x_addend;
    y_numerator <= y_base + y_addend;
  end

  // projective divide
  proj_divide u_divide (
    .clk       (pipe_clk),
    .clear     (core_reset | prepare_start),
    .in_valid  (issue_valid),
    .w         (w_numerator),
    .x         (x_numerator[55:16]),
    .y         (y_numerator[55:16]),
    .out_valid (divide_valid),
    .out_far   (coord_far),
    .out_x8    (coord_x),
    .out_y8    (coord_y)
  );

endmodule
