module setup_mult (
  input  logic        clk,

  // operands and shift, taken every cycle
  input  logic [31:0] multiplicand,
  input  logic [31:0] multiplier,
  input  logic [4:0]  shift,

  // (multiplicand * multiplier) >>> shift, four cycles after the operands are taken
  output logic [47:0] product
);

  logic [31:0]       a;
  logic [31:0]       b;
  logic [4:0]        shift_taken;

  logic [3:0][39:0]  partial;
  logic [4:0]        shift_partial;

  logic [47:0]       pair_low;
  logic [47:0]       pair_high;
  logic [4:0]        shift_pair;

  logic [63:0]       full;
  logic [4:0]        shift_full;

  // operand registers
  always_ff @(posedge clk) begin
    a <= multiplicand;
    b <= multiplier;
    shift_taken <= shift;
  end

  // a times each byte of b, the top byte signed
  always_ff @(posedge clk) begin
    partial[0] <= 40'($signed(a) * $signed({1'b0, b[7:0]}));
    partial[1] <= 40'($signed(a) * $signed({1'b0, b[15:8]}));
    partial[2] <= 40'($signed(a) * $signed({1'b0, b[23:16]}));
    partial[3] <= 40'($signed(a) * $signed(b[31:24]));
    shift_partial <= shift_taken;
  end

  // pairs of bytes
  always_ff @(posedge clk) begin
    pair_low <= 48'($signed(partial[0])) + {partial[1], 8'd0};
    pair_high <= 48'($signed(partial[2])) + {partial[3], 8'd0};
    shift_pair <= shift_partial;
  end

  // full 64-bit product
  always_ff @(posedge clk) begin
    full <= 64'($signed(pair_low)) + {pair_high, 16'd0};
    shift_full <= shift_pair;
  end

  // arithmetic shift, cut to 48 bits
  always_ff @(posedge clk) begin
    product <= 48'($signed(full) >>> shift_full);
  end

endmodule
