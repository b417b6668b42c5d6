module slice_setup (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        port_block,
  input  logic        scan_en,

  // pose port, north
  input  logic        pose_valid,
  input  logic        pose_last,
  input  logic [31:0] pose_data,
  output logic        pose_ready,

  // configuration copy
  input  logic [31:0] cfg_fx,
  input  logic [31:0] cfg_fy,
  input  logic [31:0] cfg_cx,
  input  logic [31:0] cfg_cy,
  input  logic [31:0] cfg_inv_fx,
  input  logic [31:0] cfg_inv_fy,
  input  logic [31:0] cfg_plane_x,
  input  logic [31:0] cfg_plane_y,
  input  logic [31:0] cfg_plane_z,

  // slice events from the coordinate generator
  input  logic        slice_deadline,
  input  logic        slice_switch,

  // active homography
  output logic [39:0] h00,
  output logic [39:0] h01,
  output logic [39:0] h02,
  output logic [39:0] h10,
  output logic [39:0] h11,
  output logic [39:0] h12,
  output logic [47:0] h20,
  output logic [47:0] h21,
  output logic [31:0] h22,

  // status
  output logic        setup_busy,
  output logic [15:0] late_pose_count,
  output logic [15:0] replaced_pose_count,
  output logic [15:0] discarded_pose_words
);

  // working slots: R in 0 to 8 (row major), t in 9 to 11
  localparam int SLOTS = 12;
  localparam int OPERATIONS = 35;
  localparam int LAST_PHASE = 5;

  // left operand sources beyond the slots
  localparam logic [3:0] LEFT_CX = 4'd12;
  localparam logic [3:0] LEFT_CY = 4'd13;

  // right operand sources
  localparam logic [3:0] RIGHT_PLANE_X = 4'd0;
  localparam logic [3:0] RIGHT_PLANE_Y = 4'd1;
  localparam logic [3:0] RIGHT_PLANE_Z = 4'd2;
  localparam logic [3:0] RIGHT_INV_FX = 4'd3;
  localparam logic [3:0] RIGHT_INV_FY = 4'd4;
  localparam logic [3:0] RIGHT_FX = 4'd5;
  localparam logic [3:0] RIGHT_FY = 4'd6;
  localparam logic [3:0] RIGHT_CX = 4'd7;
  localparam logic [3:0] RIGHT_CY = 4'd8;
  localparam logic [3:0] RIGHT_UCX = 4'd9;
  localparam logic [3:0] RIGHT_UCY = 4'd10;

  // base of the sum that a product enters
  localparam logic [1:0] BASE_ZERO = 2'd0;
  localparam logic [1:0] BASE_LAST = 2'd1;
  localparam logic [1:0] BASE_SLOT = 2'd2;
  localparam logic [1:0] BASE_QUARTER = 2'd3;

  // targets beyond the slots: the running sum alone, or the next homography
  localparam logic [4:0] TARGET_SUM = 5'd16;
  localparam logic [4:0] TARGET_NEXT = 5'd17;

  typedef struct packed {
    logic [3:0] left;
    logic [3:0] right;
    logic [4:0] shift;
    logic [1:0] base;
    logic       subtract;
    logic [4:0] target;
  } operation_t;

  typedef enum logic [1:0] {
    SETUP_IDLE,
    SETUP_RUN,
    SETUP_DONE
  } setup_state_t;

  function automatic operation_t step(
    input logic [3:0] left,
    input logic [3:0] right,
    input logic [4:0] shift,
    input logic [1:0] base,
    input logic       subtract,
    input logic [4:0] target
  );
    step = '{left: left, right: right, shift: shift, base: base, subtract: subtract, target: target};
  endfunction

  // H = K (R - t n^T) K^-1, in order of dependence
  function automatic operation_t program_step(input logic [5:0] index);
    case (index)
      // M[i][j] = (R[i][j] >>> 2) - mul(t[i], n[j], 20)
      6'd0: program_step = step(4'd9, RIGHT_PLANE_X, 5'd20, BASE_QUARTER, 1'b1, 5'd0);
      6'd1: program_step = step(4'd9, RIGHT_PLANE_Y, 5'd20, BASE_QUARTER, 1'b1, 5'd1);
      6'd2: program_step = step(4'd9, RIGHT_PLANE_Z, 5'd20, BASE_QUARTER, 1'b1, 5'd2);
      6'd3: program_step = step(4'd10, RIGHT_PLANE_X, 5'd20, BASE_QUARTER, 1'b1, 5'd3);
      6'd4: program_step = step(4'd10, RIGHT_PLANE_Y, 5'd20, BASE_QUARTER, 1'b1, 5'd4);
      6'd5: program_step = step(4'd10, RIGHT_PLANE_Z, 5'd20, BASE_QUARTER, 1'b1, 5'd5);
      6'd6: program_step = step(4'd11, RIGHT_PLANE_X, 5'd20, BASE_QUARTER, 1'b1, 5'd6);
      6'd7: program_step = step(4'd11, RIGHT_PLANE_Y, 5'd20, BASE_QUARTER, 1'b1, 5'd7);
      6'd8: program_step = step(4'd11, RIGHT_PLANE_Z, 5'd20, BASE_QUARTER, 1'b1, 5'd8);

      // UCX and UCY over t[0] and t[1]
      6'd9: program_step = step(LEFT_CX, RIGHT_INV_FX, 5'd28, BASE_ZERO, 1'b0, 5'd9);
      6'd10: program_step = step(LEFT_CY, RIGHT_INV_FY, 5'd28, BASE_ZERO, 1'b0, 5'd10);

      // A[i] over M[i][2]
      6'd11: program_step = step(4'd0, RIGHT_UCX, 5'd26, BASE_SLOT, 1'b1, 5'd2);
      6'd12: program_step = step(4'd1, RIGHT_UCY, 5'd26, BASE_LAST, 1'b1, 5'd2);
      6'd13: program_step = step(4'd3, RIGHT_UCX, 5'd26, BASE_SLOT, 1'b1, 5'd5);
      6'd14: program_step = step(4'd4, RIGHT_UCY, 5'd26, BASE_LAST, 1'b1, 5'd5);
      6'd15: program_step = step(4'd6, RIGHT_UCX, 5'd26, BASE_SLOT, 1'b1, 5'd8);
      6'd16: program_step = step(4'd7, RIGHT_UCY, 5'd26, BASE_LAST, 1'b1, 5'd8);

      // B0[j] over M[0][j], B1[j] over M[1][j]
      6'd17: program_step = step(4'd0, RIGHT_FX, 5'd28, BASE_ZERO, 1'b0, 5'd0);
      6'd18: program_step = step(4'd6, RIGHT_CX, 5'd28, BASE_LAST, 1'b0, 5'd0);
      6'd19: program_step = step(4'd3, RIGHT_FY, 5'd28, BASE_ZERO, 1'b0, 5'd3);
      6'd20: program_step = step(4'd6, RIGHT_CY, 5'd28, BASE_LAST, 1'b0, 5'd3);
      6'd21: program_step = step(4'd1, RIGHT_FX, 5'd28, BASE_ZERO, 1'b0, 5'd1);
      6'd22: program_step = step(4'd7, RIGHT_CX, 5'd28, BASE_LAST, 1'b0, 5'd1);
      6'd23: program_step = step(4'd4, RIGHT_FY, 5'd28, BASE_ZERO, 1'b0, 5'd4);
      6'd24: program_step = step(4'd7, RIGHT_CY, 5'd28, BASE_LAST, 1'b0, 5'd4);

      // H00, H01, H10, H11
      6'd25: program_step = step(4'd0, RIGHT_INV_FX, 5'd22, BASE_ZERO, 1'b0, TARGET_NEXT);
      6'd26: program_step = step(4'd1, RIGHT_INV_FY, 5'd22, BASE_ZERO, 1'b0, TARGET_NEXT);
      6'd27: program_step = step(4'd3, RIGHT_INV_FX, 5'd22, BASE_ZERO, 1'b0, TARGET_NEXT);
      6'd28: program_step = step(4'd4, RIGHT_INV_FY, 5'd22, BASE_ZERO, 1'b0, TARGET_NEXT);

      // H02, H12
      6'd29: program_step = step(4'd2, RIGHT_FX, 5'd28, BASE_ZERO, 1'b0, TARGET_SUM);
      6'd30: program_step = step(4'd8, RIGHT_CX, 5'd28, BASE_LAST, 1'b0, TARGET_NEXT);
      6'd31: program_step = step(4'd5, RIGHT_FY, 5'd28, BASE_ZERO, 1'b0, TARGET_SUM);
      6'd32: program_step = step(4'd8, RIGHT_CY, 5'd28, BASE_LAST, 1'b0, TARGET_NEXT);

      // H20, H21
      6'd33: program_step = step(4'd6, RIGHT_INV_FX, 5'd16, BASE_ZERO, 1'b0, TARGET_NEXT);
      default: program_step = step(4'd7, RIGHT_INV_FY, 5'd16, BASE_ZERO, 1'b0, TARGET_NEXT);
    endcase
  endfunction

  logic                    accept;
  logic                    ready;
  logic [31:0]             word;
  logic                    word_new;

  logic [3:0]              word_count;
  logic                    discarding;
  logic                    pose_complete;
  logic [3:0]              discard_step;
  logic [3:0]              discard_taken;
  logic [16:0]             discard_sum;

  logic                    buffer_enable;
  logic                    buffer_clk;
  logic [SLOTS-1:0][31:0]  pose_buffer;

  setup_state_t            setup_state;
  logic                    after_deadline;
  logic                    waiting;
  logic                    late_completion;
  logic                    waiting_next;
  logic                    setup_start;
  logic                    setup_finish;
  logic                    switch_in;
  logic                    late_pose;
  logic                    replaced_pose;
  logic                    replaced_taken;

  logic                    setup_enable;
  logic                    setup_clk;
  logic                    load_wait;
  logic                    loading;
  logic [5:0]              operation_index;
  logic [2:0]              operation_phase;
  operation_t              operation;
  logic                    issuing;
  logic                    writing;
  logic [3:0]              left_select;
  logic [31:0]             left_operand;
  logic [31:0]             right_operand;
  logic [47:0]             product;
  logic [47:0]             base;
  logic [47:0]             sum;
  logic [47:0]             last_sum;
  logic [SLOTS-1:0][31:0]  slot;

  logic [39:0]             next_h00;
  logic [39:0]             next_h01;
  logic [39:0]             next_h02;
  logic [39:0]             next_h10;
  logic [39:0]             next_h11;
  logic [39:0]             next_h12;
  logic [47:0]             next_h20;
  logic [47:0]             next_h21;
  logic                    next_enable;
  logic                    next_clk;

  logic                    active_enable;
  logic                    active_clk;

  // port registers
  // pose_ready falls with port_block at once, but the core's own acceptance
  // leaves port_block out, so no gate enable or control register sees its
  // asynchronous edge. The two differ only in the two cycles before
  // core_reset, which clears all that those cycles touched.
  assign pose_ready = ready & ~port_block;
  assign accept = pose_valid & ready;

  always_ff @(posedge clk) begin
    word <= pose_data;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_new <= 1'b0;
    end else begin
      word_new <= accept;
    end
  end

  // framing, decoded at the accepting edge so that a late pose drops pose_ready there
  always_comb begin
    pose_complete = 1'b0;
    discard_step = 4'd0;
    if (accept) begin
      if (discarding) begin
        discard_step = 4'd1;
      end else if (pose_last && word_count == 4'd11) begin
        pose_complete = 1'b1;
      end else if (pose_last || word_count == 4'd11) begin
        discard_step = word_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_count <= 4'd0;
      discarding <= 1'b1;
    end else if (accept) begin
      if (discarding) begin
        discarding <= ~pose_last;
      end else if (pose_last) begin
        word_count <= 4'd0;
      end else if (word_count == 4'd11) begin
        word_count <= 4'd0;
        discarding <= 1'b1;
      end else begin
        word_count <= word_count + 4'd1;
      end
    end
  end

  assign discard_sum = {1'b0, discarded_pose_words} + {13'd0, discard_taken};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      discard_taken <= 4'd0;
      discarded_pose_words <= 16'd0;
    end else begin
      discard_taken <= discard_step;
      if (discard_sum[16]) begin
        discarded_pose_words <= 16'hffff;
      end else begin
        discarded_pose_words <= discard_sum[15:0];
      end
    end
  end

  // input pose buffer, shifted one word at a time
  // a waiting pose holds pose_ready low, so nothing shifts it out
  assign buffer_enable = word_new | core_reset;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    pose_buffer <= {word, pose_buffer[SLOTS-1:1]};
  end

  // deadline, switch and replacement
  assign late_completion = pose_complete & (after_deadline | slice_deadline) & ~slice_switch;
  assign waiting_next = late_completion | (waiting & ~slice_switch);
  assign setup_start = (pose_complete & ~late_completion) | (slice_switch & waiting);
  assign switch_in = slice_switch & (setup_state == SETUP_DONE);
  assign late_pose = slice_switch & (setup_state != SETUP_DONE);
  assign replaced_pose = setup_start & ((setup_state == SETUP_RUN) | ((setup_state == SETUP_DONE) & ~switch_in));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      after_deadline <= 1'b0;
      waiting <= 1'b0;
      ready <= 1'b0;
    end else begin
      after_deadline <= (after_deadline | slice_deadline) & ~slice_switch;
      waiting <= waiting_next;
      ready <= ~waiting_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      setup_state <= SETUP_IDLE;
    end else if (setup_start) begin
      setup_state <= SETUP_RUN;
    end else if (setup_finish) begin
      setup_state <= SETUP_DONE;
    end else if (switch_in) begin
      setup_state <= SETUP_IDLE;
    end
  end

  assign setup_busy = (setup_state == SETUP_RUN);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      late_pose_count <= 16'd0;
    end else if (late_pose && late_pose_count != 16'hffff) begin
      late_pose_count <= late_pose_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      replaced_taken <= 1'b0;
      replaced_pose_count <= 16'd0;
    end else begin
      replaced_taken <= replaced_pose;
      if (replaced_taken && replaced_pose_count != 16'hffff) begin
        replaced_pose_count <= replaced_pose_count + 16'd1;
      end
    end
  end

  // operation sequencer
  assign setup_enable = setup_busy | setup_start | core_reset;

  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_enable),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  assign operation = program_step(operation_index);
  assign issuing = (operation_phase == 3'd0);
  assign writing = (operation_phase == 3'(LAST_PHASE));
  assign setup_finish = writing & (operation_index == 6'(OPERATIONS - 1));

  always_ff @(posedge setup_clk) begin
    if (core_reset) begin
      load_wait <= 1'b0;
      loading <= 1'b0;
      operation_index <= 6'd0;
      operation_phase <= 3'd0;
    end else if (setup_start) begin
      load_wait <= 1'b1;
      loading <= 1'b0;
      operation_index <= 6'd0;
      operation_phase <= 3'd0;
    end else if (load_wait) begin
      load_wait <= 1'b0;
      loading <= 1'b1;
    end else if (loading) begin
      loading <= 1'b0;
    end else if (writing) begin
      operation_index <= operation_index + 6'd1;
      operation_phase <= 3'd0;
    end else begin
      operation_phase <= operation_phase + 3'd1;
    end
  end

  // operands
  // outside the issue phase the left selector reads the target slot, for the base
  assign left_select = issuing ? operation.left : operation.target[3:0];

  always_comb begin
    case (left_select)
      4'd0: left_operand = slot[0];
      4'd1: left_operand = slot[1];
      4'd2: left_operand = slot[2];
      4'd3: left_operand = slot[3];
      4'd4: left_operand = slot[4];
      4'd5: left_operand = slot[5];
      4'd6: left_operand = slot[6];
      4'd7: left_operand = slot[7];
      4'd8: left_operand = slot[8];
      4'd9: left_operand = slot[9];
      4'd10: left_operand = slot[10];
      4'd11: left_operand = slot[11];
      LEFT_CX: left_operand = cfg_cx;
      default: left_operand = cfg_cy;
    endcase
  end

  always_comb begin
    case (operation.right)
      RIGHT_PLANE_X: right_operand = cfg_plane_x;
      RIGHT_PLANE_Y: right_operand = cfg_plane_y;
      RIGHT_PLANE_Z: right_operand = cfg_plane_z;
      RIGHT_INV_FX: right_operand = cfg_inv_fx;
      RIGHT_INV_FY: right_operand = cfg_inv_fy;
      RIGHT_FX: right_operand = cfg_fx;
      RIGHT_FY: right_operand = cfg_fy;
      RIGHT_CX: right_operand = cfg_cx;
      RIGHT_CY: right_operand = cfg_cy;
      RIGHT_UCX: right_operand = slot[9];
      default: right_operand = slot[10];
    endcase
  end

  setup_mult u_mult (
    .clk          (setup_clk),
    .multiplicand (left_operand),
    .multiplier   (right_operand),
    .shift        (operation.shift),
    .product      (product)
  );

  // base, taken the cycle before the product arrives
  always_ff @(posedge setup_clk) begin
    case (operation.base)
      BASE_ZERO: base <= 48'd0;
      BASE_LAST: base <= last_sum;
      BASE_SLOT: base <= 48'($signed(left_operand));
      default: base <= 48'($signed(left_operand) >>> 2);
    endcase
  end

  assign sum = operation.subtract ? base - product : base + product;

  always_ff @(posedge setup_clk) begin
    if (writing) begin
      last_sum <= sum;
    end
  end

  // working slots
  always_ff @(posedge setup_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (loading) begin
        slot[i] <= pose_buffer[i];
      end else if (writing && operation.target == 5'(i)) begin
        slot[i] <= sum[31:0];
      end
    end
  end

  // next homography, a chain that takes the eight results in program order
  assign next_enable = (writing & (operation.target == TARGET_NEXT)) | core_reset;

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_enable),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_h00 <= next_h01;
    next_h01 <= next_h10;
    next_h10 <= next_h11;
    next_h11 <= next_h02;
    next_h02 <= next_h12;
    next_h12 <= next_h20[39:0];
    next_h20 <= next_h21;
    next_h21 <= sum;
  end

  // active homography, the identity after a core reset
  assign active_enable = switch_in | core_reset;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (core_reset) begin
      h00 <= 40'h01_0000_0000;
      h01 <= 40'd0;
      h02 <= 40'd0;
      h10 <= 40'd0;
      h11 <= 40'h01_0000_0000;
      h12 <= 40'd0;
      h20 <= 48'd0;
      h21 <= 48'd0;
      h22 <= 32'h1000_0000;
    end else begin
      h00 <= next_h00;
      h01 <= next_h01;
      h02 <= next_h02;
      h10 <= next_h10;
      h11 <= next_h11;
      h12 <= next_h12;
      h20 <= next_h20;
      h21 <= next_h21;
      // H22 is A[2], which stays in slot 8 until the next pose is loaded
      h22 <= slot[8];
    end
  end

endmodule
