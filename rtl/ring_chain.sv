module ring_chain
  import reproj_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_reset,
  input  logic                   ring_block,
  input  logic                   scan_en,

  input  logic                   ring_in,
  input  logic                   ring_shift,
  input  logic                   ring_capture,
  input  logic                   ring_update,
  output logic                   ring_out,

  output logic [CONFIG_BITS-1:0] configuration,
  output logic                   update_pending,
  input  logic                   config_start,
  input  logic                   config_done,

  input  logic                   status_load,
  input  logic [STATUS_BITS-1:0] status_hold
);

  logic                   shift_op;
  logic                   update_request;
  logic                   update_op;
  logic                   config_default;
  logic                   frame_enable;
  logic                   config_enable;
  logic                   status_enable;
  logic                   frame_clk;
  logic                   config_clk;
  logic                   status_clk;
  logic [RING_BITS-1:0]   frame;
  logic [STATUS_BITS-1:0] status_copy;
  logic                   transfer_current;

  // host operations, ignored in reset
  // ring_block stops them from the first edge that samples ring_rst_n low,
  // two edges before ring_reset. It acts only on D inputs, and a blocked
  // shift or capture lets the frame capture, so the gates see ring_reset alone.
  assign shift_op = ring_shift && !ring_block && !ring_reset;
  assign update_request = ring_update && !ring_shift && !ring_capture;
  assign update_op = update_request && !ring_block && !ring_reset;

  // shift frame
  // the frame captures while the ring is in reset, so that ring_out is known
  // from the first cycle after it and no hold path is needed behind the gate.
  assign frame_enable = ring_shift || ring_capture || ring_reset;

  clock_gate u_frame_gate (
    .clk         (ring_clk),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (shift_op) begin
      frame <= {ring_in, frame[RING_BITS-1:1]};
    end else begin
      frame <= {status_copy, configuration};
    end
  end

  assign ring_out = frame[0];

  // configuration registers
  // A blocked update loads the defaults, which the reset two edges later
  // loads anyway.
  assign config_enable = update_request || ring_reset;
  assign config_default = ring_reset || ring_block;

  clock_gate u_config_gate (
    .clk         (ring_clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (config_default) begin
      configuration <= CONFIG_DEFAULT;
    end else begin
      configuration <= frame[CONFIG_BITS-1:0];
    end
  end

  // status copy
  assign status_enable = status_load || ring_reset;

  clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (ring_reset) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_hold;
    end
  end

  // update pending
  // a transfer clears the flag only if no update came after its snapshot was
  // taken, so a configuration written during a transfer is sent again.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      update_pending <= 1'b0;
      transfer_current <= 1'b0;
    end else if (update_op) begin
      update_pending <= 1'b1;
      transfer_current <= 1'b0;
    end else if (config_start) begin
      transfer_current <= 1'b1;
    end else if (config_done && transfer_current) begin
      update_pending <= 1'b0;
    end
  end

endmodule
