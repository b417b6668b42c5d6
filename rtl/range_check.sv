module range_check #(
  parameter int STRIP_ROWS = 20
) (
  input  logic                        clk,
  input  logic                        core_reset,
  input  logic [11:0]                 cfg_cam_rows,

  // accepted line start at E2, and its row start at E3
  input  logic                        line_accepted,
  input  logic                        line_frame,
  input  logic                        row_start,

  // camera rows from the ingest
  input  logic                        row_ended,
  input  logic                        frame_started,
  input  logic                        frame_seen,
  input  logic [11:0]                 frame_rows_ended,
  input  logic                        newest_aged,
  input  logic [4:0]                  newest_slot,
  input  logic                        newest_lap,
  input  logic [STRIP_ROWS-3:0]       ended_valid,

  // slot tags from the drain
  input  logic [STRIP_ROWS-1:0]       tag_lap,
  input  logic [STRIP_ROWS-1:0]       tag_complete,

  // source position at E4
  input  logic                        coord_valid,
  input  logic                        coord_border,
  input  logic                        coord_far,
  input  logic [20:0]                 coord_x,
  input  logic [20:0]                 coord_y,

  // sample at E5
  output logic                        sample_valid,
  output logic                        sample_border,
  output logic [7:0]                  weight_x,
  output logic [7:0]                  weight_y,
  output logic [STRIP_ROWS/2-1:0]     top_group,
  output logic [STRIP_ROWS/2-1:0]     bottom_group,
  output logic                        top_half,
  output logic                        bottom_half,
  output logic [9:0]                  even_word,
  output logic [9:0]                  odd_word,
  output logic                        left_odd,
  output logic                        right_odd,

  output logic [31:0]                 miss_count
);

  localparam int GROUPS = STRIP_ROWS / 2;
  localparam int SERVED_ROWS = STRIP_ROWS - 3;
  localparam logic [4:0] LAST_SLOT = 5'(STRIP_ROWS - 1);

  logic                  seen_row_ended;
  logic                  seen_frame_started;
  logic                  seen_frame;
  logic [11:0]           seen_frame_rows;
  logic                  seen_aged;
  logic [4:0]            seen_slot;
  logic                  seen_lap;
  logic [STRIP_ROWS-3:0] seen_valid;

  logic                  binding;
  logic                  bound_valid;
  logic [11:0]           bound_rows;
  logic [11:0]           bound_rows_next;
  logic                  bound_closed;
  logic [11:0]           frame_rows;

  logic                  snap_aged;
  logic [4:0]            snap_slot;
  logic                  snap_lap;
  logic [STRIP_ROWS-3:0] snap_valid;

  logic [13:0]           newest_depth;
  logic [4:0]            newest_slot_now;
  logic [14:0]           first_depth;
  logic [4:0]            first_allowed;
  logic                  newest_lap_now;
  logic [31:0]           complete_by_slot;
  logic [31:0]           lap_by_slot;
  logic [31:0]           rule_ok;
  logic [31:0]           written;
  logic [31:0]           row_ok;
  logic [31:0]           single_ok_next;
  logic [31:0]           pair_ok_next;

  logic [13:0]           newest_rows;
  logic [4:0]            window_slot;
  logic [31:0]           single_ok;
  logic [31:0]           pair_ok;

  logic [11:0]           cam_rows_last;
  logic                  x_inside;
  logic                  y_inside;
  logic                  y_clamp;
  logic [10:0]           x0;
  logic [14:0]           depth;
  logic                  rows_served;
  logic                  served;
  logic [5:0]            slot_difference;
  logic [4:0]            slot_top;
  logic                  half_top;
  logic [4:0]            group_top;
  logic [GROUPS-1:0]     top_onehot;
  logic                  sample_miss;
  logic                  miss_full;

  // camera row events, transported to the spine
  always_ff @(posedge clk) begin
    if (core_reset) begin
      seen_row_ended <= 1'b0;
      seen_frame_started <= 1'b0;
    end else begin
      seen_row_ended <= row_ended;
      seen_frame_started <= frame_started;
    end
  end

  always_ff @(posedge clk) begin
    seen_frame <= frame_seen;
    seen_frame_rows <= frame_rows_ended;
    seen_aged <= newest_aged;
    seen_slot <= newest_slot;
    seen_lap <= newest_lap;
    seen_valid <= ended_valid;
  end

  // Bound camera frame. A display frame binds to the camera frame in
  // progress, and the rows counted here run on past the end of that frame,
  // which frame_rows records.
  assign binding = line_accepted && line_frame;
  assign bound_rows_next = (seen_row_ended && bound_rows != '1) ? bound_rows + 12'd1 : bound_rows;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bound_valid <= 1'b0;
      bound_rows <= '0;
      bound_closed <= 1'b0;
      frame_rows <= '0;
    end else if (binding) begin
      bound_valid <= seen_frame;
      bound_rows <= seen_frame_rows;
      bound_closed <= 1'b0;
    end else begin
      bound_rows <= bound_rows_next;
      if (seen_frame_started && !bound_closed) begin
        bound_closed <= 1'b1;
        frame_rows <= bound_rows_next;
      end
    end
  end

  // snapshot of the camera rows as they stood at E0
  always_ff @(posedge clk) begin
    if (line_accepted) begin
      snap_aged <= seen_aged;
      snap_slot <= seen_slot;
      snap_lap <= seen_lap;
      snap_valid <= seen_valid;
    end
  end

  // newest served row N and the served rows by depth d below it
  assign newest_depth = {2'b00, bound_rows} - (snap_aged ? 14'd1 : 14'd2);
  assign newest_slot_now = (snap_aged || snap_slot != 5'd0) ? snap_slot - 5'(!snap_aged) : LAST_SLOT;
  assign first_depth = {newest_depth[13], newest_depth} - {3'b000, frame_rows} + 15'd1;
  assign first_allowed = !bound_closed || first_depth[14] ? 5'd0 : first_depth[13:5] != '0 ? 5'd31 : first_depth[4:0];

  // A row is served only once the drain has written all of it. The drain
  // stops before the read window, so the slot tags are final by E3.
  assign newest_lap_now = snap_lap ^ (!snap_aged && snap_slot == 5'd0);

  // slot codes past the strip read as never written
  assign complete_by_slot = 32'(tag_complete);
  assign lap_by_slot = 32'(tag_lap);

  always_comb begin
    rule_ok = '0;
    written = '0;
    for (int d = 0; d < SERVED_ROWS; d++) begin
      logic [5:0] difference;
      logic [4:0] slot;
      difference = {1'b0, newest_slot_now} - 6'(d);
      slot = difference[5] ? difference[4:0] + 5'(STRIP_ROWS) : difference[4:0];
      rule_ok[d] = bound_valid && (snap_aged ? snap_valid[d] : snap_valid[d + 1]) && 5'(d) >= first_allowed;
      written[d] = complete_by_slot[slot] && lap_by_slot[slot] == (newest_lap_now ^ difference[5]);
    end
    row_ok = rule_ok & written;
    single_ok_next = row_ok;
    pair_ok_next = {row_ok[30:0], 1'b0} & row_ok;
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      newest_rows <= newest_depth;
      window_slot <= newest_slot_now;
      single_ok <= single_ok_next;
      pair_ok <= pair_ok_next;
    end
  end

  // once row R - 1 is 3,072 cycles old, every row that the rule serves must
  // already be complete in the strip
  always_ff @(posedge clk) begin
    if (row_start && snap_aged && !core_reset) begin
      a_served_rows_written : assert ((rule_ok & ~written) == '0);
    end
  end

  // sample position
  always_ff @(posedge clk) begin
    cam_rows_last <= cfg_cam_rows - 12'd1;
  end

  assign x_inside = !coord_x[20] && !coord_x[19];
  assign x0 = coord_x[18:8];
  assign y_inside = !coord_y[20] && coord_y[19:8] <= cam_rows_last;
  assign y_clamp = coord_y[19:8] == cam_rows_last;

  // served rows
  assign depth = {newest_rows[13], newest_rows} - {3'b000, coord_y[19:8]};
  assign rows_served = depth[14:5] == '0 && (y_clamp ? single_ok[depth[4:0]] : pair_ok[depth[4:0]]);
  assign served = coord_valid && !coord_border && !coord_far && x_inside && y_inside && rows_served;

  // slot of the top row and its macro group
  assign slot_difference = {1'b0, window_slot} - {1'b0, depth[4:0]};
  assign slot_top = slot_difference[5] ? slot_difference[4:0] + 5'(STRIP_ROWS) : slot_difference[4:0];
  assign half_top = slot_top >= 5'(GROUPS);
  assign group_top = half_top ? slot_top - 5'(GROUPS) : slot_top;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign top_onehot[g] = served && group_top == 5'(g);
  end

  // sample register, E5
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sample_valid <= 1'b0;
      sample_miss <= 1'b0;
    end else begin
      sample_valid <= coord_valid;
      sample_miss <= coord_valid && !coord_border && !served;
    end
  end

  always_ff @(posedge clk) begin
    sample_border <= !served;
    weight_x <= coord_x[7:0];
    weight_y <= coord_y[7:0];
    top_group <= top_onehot;
    bottom_group <= y_clamp ? top_onehot : {top_onehot[GROUPS-2:0], top_onehot[GROUPS-1]};
    top_half <= half_top;
    bottom_half <= y_clamp ? half_top : half_top ^ (group_top == 5'(GROUPS - 1));
    even_word <= x0[10:1] + 10'(x0[0]);
    odd_word <= x0[10:1];
    left_odd <= x0[0];
    right_odd <= !x0[0] || x0 == 11'd2047;
  end

  // misses, counted at E6, with the saturation held in a flag of its own to
  // keep the 32-bit compare out of the increment path
  always_ff @(posedge clk) begin
    if (core_reset) begin
      miss_count <= '0;
      miss_full <= 1'b0;
    end else if (sample_miss && !miss_full) begin
      miss_count <= miss_count + 32'd1;
      miss_full <= miss_count == 32'hffff_fffe;
    end
  end

endmodule
