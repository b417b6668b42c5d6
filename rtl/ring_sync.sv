module ring_sync
  import reproj_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   cfg_reset,
  input  logic                   scan_en,
  input  logic                   setup_busy,
  input  logic                   row_active,
  input  logic [STATUS_BITS-1:0] status,

  output logic [31:0]            cfg_fx,
  output logic [31:0]            cfg_fy,
  output logic [31:0]            cfg_cx,
  output logic [31:0]            cfg_cy,
  output logic [31:0]            cfg_inv_fx,
  output logic [31:0]            cfg_inv_fy,
  output logic [31:0]            cfg_plane_x,
  output logic [31:0]            cfg_plane_y,
  output logic [31:0]            cfg_plane_z,
  output logic [11:0]            cfg_cam_rows,
  output logic [11:0]            cfg_disp_rows,
  output logic [35:0]            cfg_border,

  input  logic                   ring_clk,
  input  logic                   ring_reset,
  input  logic                   ring_core_reset,
  input  logic [CONFIG_BITS-1:0] configuration,
  input  logic                   update_pending,
  output logic                   config_start,
  output logic                   config_done,
  output logic                   status_load,
  output logic [STATUS_BITS-1:0] status_hold
);

  logic                   ring_side_reset;
  logic                   core_side_reset;

  logic                   config_request;
  logic                   config_request_seen;
  logic                   config_ack;
  logic                   config_ack_seen;
  logic                   config_load;
  logic                   snapshot_enable;
  logic                   copy_enable;
  logic                   snapshot_clk;
  logic                   copy_clk;
  logic [CONFIG_BITS-1:0] snapshot;
  logic [CONFIG_BITS-1:0] config_copy;

  logic                   status_request;
  logic                   status_request_seen;
  logic                   status_ack;
  logic                   status_ack_seen;
  logic                   status_snap;

  // each side idles while either domain is in reset
  assign ring_side_reset = ring_reset || ring_core_reset;
  assign core_side_reset = core_reset || cfg_reset;

  // configuration, ring side
  assign config_start = update_pending && !config_request && !config_ack_seen && !ring_side_reset;
  assign config_done = config_request && config_ack_seen && !ring_side_reset;

  always_ff @(posedge ring_clk) begin
    if (ring_side_reset) begin
      config_request <= 1'b0;
    end else if (config_start) begin
      config_request <= 1'b1;
    end else if (config_done) begin
      config_request <= 1'b0;
    end
  end

  // the snapshot stays still from the rising request until the acknowledge
  // is seen, because the core samples it without a synchronizer.
  assign snapshot_enable = config_start || ring_reset;

  clock_gate u_snapshot_gate (
    .clk         (ring_clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= configuration;
  end

  bit_sync u_config_ack_sync (
    .clk      (ring_clk),
    .async_in (config_ack),
    .sync_out (config_ack_seen)
  );

  // configuration, core side
  bit_sync u_config_request_sync (
    .clk      (clk),
    .async_in (config_request),
    .sync_out (config_request_seen)
  );

  assign config_load = config_request_seen && !config_ack && !setup_busy && !row_active && !core_side_reset;

  always_ff @(posedge clk) begin
    if (core_side_reset) begin
      config_ack <= 1'b0;
    end else if (config_load) begin
      config_ack <= 1'b1;
    end else if (!config_request_seen) begin
      config_ack <= 1'b0;
    end
  end

  // the copy survives rst_n and returns to the defaults on ring_rst_n alone
  assign copy_enable = config_load || cfg_reset;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (cfg_reset) begin
      config_copy <= CONFIG_DEFAULT;
    end else begin
      config_copy <= snapshot;
    end
  end

  assign cfg_fx = config_copy[31:0];
  assign cfg_fy = config_copy[63:32];
  assign cfg_cx = config_copy[95:64];
  assign cfg_cy = config_copy[127:96];
  assign cfg_inv_fx = config_copy[159:128];
  assign cfg_inv_fy = config_copy[191:160];
  assign cfg_plane_x = config_copy[223:192];
  assign cfg_plane_y = config_copy[255:224];
  assign cfg_plane_z = config_copy[287:256];
  assign cfg_cam_rows = config_copy[299:288];
  assign cfg_disp_rows = config_copy[311:300];
  assign cfg_border = config_copy[347:312];

  // status, core side
  // the hold register has no reset and no gate, so it keeps still through a
  // core reset while the ring may still be sampling it.
  assign status_snap = !status_request && !status_ack_seen && !core_side_reset;

  always_ff @(posedge clk) begin
    if (core_side_reset) begin
      status_request <= 1'b0;
    end else if (status_snap) begin
      status_request <= 1'b1;
    end else if (status_ack_seen) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_snap) begin
      status_hold <= status;
    end
  end

  bit_sync u_status_ack_sync (
    .clk      (clk),
    .async_in (status_ack),
    .sync_out (status_ack_seen)
  );

  // status, ring side
  bit_sync u_status_request_sync (
    .clk      (ring_clk),
    .async_in (status_request),
    .sync_out (status_request_seen)
  );

  assign status_load = status_request_seen && !status_ack && !ring_side_reset;

  always_ff @(posedge ring_clk) begin
    if (ring_side_reset) begin
      status_ack <= 1'b0;
    end else if (status_load) begin
      status_ack <= 1'b1;
    end else if (!status_request_seen) begin
      status_ack <= 1'b0;
    end
  end

endmodule
