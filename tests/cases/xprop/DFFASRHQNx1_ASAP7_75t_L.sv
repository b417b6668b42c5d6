module DFFASRHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  // set and clear left unconnected, so the reset pins never reach the synchronizers
  always_ff @(posedge CLK) begin
    QN <= !D;
  end

endmodule
