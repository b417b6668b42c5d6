module isp_ingest #(
  parameter int STRIP_ROWS = 20
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  port_block,
  input  logic                  scan_en,

  // camera stream, west
  input  logic                  isp_valid,
  input  logic                  isp_row_start,
  input  logic                  isp_frame_start,
  input  logic [35:0]           isp_pixel,

  // staging words
  output logic                  stage_push,
  output logic [127:0]          stage_word,
  input  logic                  stage_pop,

  // camera rows, for the served-row rule
  output logic                  row_ended,
  output logic                  frame_started,
  output logic                  frame_seen,
  output logic [11:0]           frame_rows_ended,
  output logic                  newest_aged,
  output logic [4:0]            newest_slot,
  output logic                  newest_lap,
  output logic [STRIP_ROWS-3:0] ended_valid,

  // status
  output logic [15:0]           dropped_pixels,
  output logic [15:0]           invalid_rows
);

  localparam int AGE_ROWS = STRIP_ROWS - 2;
  localparam logic [11:0] LAST_COLUMN = 12'd2047;
  localparam logic [11:0] SERVE_AGE = 12'd3072;
  localparam logic [4:0] LAST_SLOT = 5'(STRIP_ROWS - 1);

  logic        valid_in;
  logic        row_start_in;
  logic        frame_start_in;
  logic [35:0] pixel_in;
  logic        reset_last;

  logic        accepted;
  logic        row_begin;
  logic        frame_begin;
  logic        row_short;
  logic        extra;
  logic        drop;
  logic        stored;
  logic        complete;
  logic        push_now;
  logic        row_bad_next;
  logic        closing_invalid;
  logic        newly_bad;
  logic        end_event;
  logic [1:0]  invalid_events;
  logic [16:0] invalid_sum;

  logic [11:0] column;
  logic        row_bad;
  logic [4:0]  slot;
  logic [4:0]  slot_next;
  logic        lap;
  logic        lap_next;
  logic [11:0] since_end;

  logic        start_pending;
  logic        word_start;
  logic [1:0]  lane;
  logic [9:0]  reserved;
  logic [1:0]  word_count;
  logic [4:0]  word_slot;
  logic        word_lap;
  logic [2:0]  lane_enable;
  logic [2:0]  lane_clk;

  // port registers
  // port_block acts only here, so the asynchronous assertion of rst_n never
  // reaches a clock-gate enable or a control register of the ingest.
  always_ff @(posedge clk) begin
    valid_in <= isp_valid && !port_block;
    row_start_in <= isp_row_start;
    frame_start_in <= isp_frame_start;
    pixel_in <= isp_pixel;
  end

  // A sample taken on the edge that releases core_reset still belongs to the
  // reset, so the port stays blocked for one more cycle.
  always_ff @(posedge clk) begin
    reset_last <= core_reset;
  end

  // acceptance
  assign accepted = valid_in && !reset_last && (frame_seen || frame_start_in);
  assign row_begin = accepted && (row_start_in || frame_start_in);
  assign frame_begin = accepted && frame_start_in;
  assign row_short = frame_seen && !column[11];
  assign extra = accepted && !row_begin && column[11];

  // A pixel that would open a new staging word is dropped while all 512 words
  // are held or reserved, which bit 9 of the count alone shows.
  assign drop = accepted && !extra && lane == 2'd0 && reserved[9];
  assign stored = accepted && !extra && !drop;
  assign complete = accepted && !row_begin && column == LAST_COLUMN;
  assign push_now = stored && (lane == 2'd2 || complete);

  // row validity
  assign row_bad_next = row_begin ? drop : (row_bad || drop || extra);
  assign end_event = (row_begin && row_short) || complete;
  assign closing_invalid = row_begin && row_short && !row_bad;
  assign newly_bad = row_begin ? drop : (!row_bad && (drop || extra));
  assign invalid_events = 2'(closing_invalid) + 2'(newly_bad);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      column <= '0;
      row_bad <= 1'b0;
    end else if (row_begin) begin
      column <= 12'd1;
      row_bad <= row_bad_next;
    end else if (accepted) begin
      column <= extra ? column : column + 12'd1;
      row_bad <= row_bad_next;
    end
  end

  // Slot of the running row count. The lap, r div STRIP_ROWS mod 2, goes
  // into the staging words so that the range check can tell a slot's row
  // from the one STRIP_ROWS rows before it.
  assign slot_next = (slot == LAST_SLOT) ? 5'd0 : slot + 5'd1;
  assign lap_next = lap ^ (slot == LAST_SLOT);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot <= LAST_SLOT;
      lap <= 1'b1;
    end else if (row_begin) begin
      slot <= slot_next;
      lap <= lap_next;
    end
  end

  // frames
  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_seen <= 1'b0;
      frame_started <= 1'b0;
    end else begin
      frame_seen <= frame_seen || frame_begin;
      frame_started <= frame_begin;
    end
  end

  // rows ended and the age of the newest
  always_ff @(posedge clk) begin
    if (core_reset) begin
      row_ended <= 1'b0;
      since_end <= '0;
      frame_rows_ended <= '0;
      ended_valid <= '0;
      newest_slot <= '0;
      newest_lap <= 1'b0;
    end else begin
      row_ended <= end_event;
      if (end_event) begin
        since_end <= '0;
      end else if (since_end != SERVE_AGE) begin
        since_end <= since_end + 12'd1;
      end
      if (frame_begin) begin
        frame_rows_ended <= '0;
      end else if (end_event && frame_rows_ended != '1) begin
        frame_rows_ended <= frame_rows_ended + 12'd1;
      end
      if (end_event) begin
        ended_valid <= {ended_valid[AGE_ROWS-2:0], complete && !row_bad_next};
        newest_slot <= slot;
        newest_lap <= lap;
      end else if (extra) begin
        ended_valid[0] <= 1'b0;
      end
    end
  end

  assign newest_aged = since_end == SERVE_AGE;

  // counters
  assign invalid_sum = {1'b0, invalid_rows} + 17'(invalid_events);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dropped_pixels <= '0;
      invalid_rows <= '0;
    end else begin
      if (drop && dropped_pixels != '1) begin
        dropped_pixels <= dropped_pixels + 16'd1;
      end
      invalid_rows <= invalid_sum[16] ? 16'hffff : invalid_sum[15:0];
    end
  end

  // The first stored pixel of a row carries its start, also when the true
  // first pixel was dropped, so the drain never runs a row past column 2047.
  assign word_start = row_begin || start_pending;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      start_pending <= 1'b0;
    end else if (row_begin) begin
      start_pending <= drop;
    end else if (stored) begin
      start_pending <= 1'b0;
    end
  end

  // staging word packer
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane <= '0;
      reserved <= '0;
      stage_push <= 1'b0;
    end else begin
      if (stored) begin
        lane <= push_now ? 2'd0 : lane + 2'd1;
      end
      reserved <= reserved + 10'(stored && lane == 2'd0) - 10'(stage_pop);
      stage_push <= push_now;
    end
  end

  always_ff @(posedge clk) begin
    if (stored) begin
      word_count <= lane + 2'd1;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_lane
    assign lane_enable[k] = (stored && lane == 2'(k)) || core_reset;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[k])
    );

    logic [35:0] pixel;
    logic        start;

    always_ff @(posedge lane_clk[k]) begin
      pixel <= pixel_in;
      start <= word_start;
    end
  end

  // the row tag belongs to the pixel in lane 0
  always_ff @(posedge lane_clk[0]) begin
    word_slot <= row_begin ? slot_next : slot;
    word_lap <= row_begin ? lap_next : lap;
  end

  assign stage_word = {9'd0, word_lap, word_slot, g_lane[2].start, g_lane[1].start, g_lane[0].start, word_count, g_lane[2].pixel, g_lane[1].pixel, g_lane[0].pixel};

endmodule
