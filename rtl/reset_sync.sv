module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_qn;
  logic second_qn;

  // first stage holds QN high in reset and learns 0 after release
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  // second stage is cleared to QN low in reset, so QN is the released reset
  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (second_qn)
  );

  assign rst_n_sync = test_mode ? rst_n : second_qn;

endmodule
