module comp_port (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        port_block,

  // compositor, east
  input  logic        comp_line_start,
  input  logic        comp_frame_start,
  output logic        comp_pixel_valid,
  output logic [35:0] comp_pixel,

  // accepted line start at E2 and E3
  output logic        line_accepted,
  output logic        line_frame,
  output logic        row_start,
  output logic        row_frame,

  // row in progress, and the strip read window
  output logic        row_active,
  output logic        read_window,

  // filtered pixel at E13
  input  logic        pixel_valid,
  input  logic [35:0] pixel,

  output logic [15:0] ignored_line_starts
);

  localparam logic [12:0] LINE_GAP = 13'd4096;
  localparam logic [12:0] LAST_READ = 13'd2053;
  localparam logic [12:0] LAST_SEND = 13'd2063;

  logic        line_in;
  logic        frame_in;
  logic        reset_last;
  logic        accept;
  logic        ignore;
  logic [12:0] since_line;
  logic        sending;
  logic        accepted_e1;
  logic        frame_e1;

  logic        valid_e14;
  logic        valid_e15;
  logic [35:0] pixel_e14;
  logic [35:0] pixel_e15;
  logic        valid_out;

  // port registers, E0
  // port_block acts only on the D inputs of the port and output registers, so
  // row_active, which opens the configuration copy's gate, never sees it.
  always_ff @(posedge clk) begin
    line_in <= comp_line_start && !port_block;
    frame_in <= comp_frame_start;
  end

  // A line start sampled on the edge that releases core_reset still belongs
  // to the reset, so the port stays blocked for one more cycle.
  always_ff @(posedge clk) begin
    reset_last <= core_reset;
  end

  // A row lasts 2,064 cycles, so the 4,096-cycle spacing also turns away
  // every line start during a row.
  assign accept = line_in && !reset_last && since_line == LINE_GAP;
  assign ignore = line_in && !reset_last && since_line != LINE_GAP;
  assign row_active = accept || sending;

  // cycles since the accepted line start, held at the spacing
  always_ff @(posedge clk) begin
    if (core_reset) begin
      since_line <= LINE_GAP;
      sending <= 1'b0;
      read_window <= 1'b0;
    end else begin
      if (accept) begin
        since_line <= 13'd1;
      end else if (since_line != LINE_GAP) begin
        since_line <= since_line + 13'd1;
      end
      if (accept) begin
        sending <= 1'b1;
      end else if (since_line == LAST_SEND) begin
        sending <= 1'b0;
      end
      if (accept) begin
        read_window <= 1'b1;
      end else if (since_line == LAST_READ) begin
        read_window <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ignored_line_starts <= '0;
    end else if (ignore && ignored_line_starts != '1) begin
      ignored_line_starts <= ignored_line_starts + 16'd1;
    end
  end

  // E1 to E3, towards the spine
  always_ff @(posedge clk) begin
    if (core_reset) begin
      accepted_e1 <= 1'b0;
      frame_e1 <= 1'b0;
      line_accepted <= 1'b0;
      line_frame <= 1'b0;
      row_start <= 1'b0;
      row_frame <= 1'b0;
    end else begin
      accepted_e1 <= accept;
      frame_e1 <= accept && frame_in;
      line_accepted <= accepted_e1;
      line_frame <= frame_e1;
      row_start <= line_accepted;
      row_frame <= line_frame;
    end
  end

  // E14 and E15, towards the east edge
  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_e14 <= 1'b0;
      valid_e15 <= 1'b0;
    end else begin
      valid_e14 <= pixel_valid;
      valid_e15 <= valid_e14;
    end
  end

  always_ff @(posedge clk) begin
    pixel_e14 <= pixel;
    pixel_e15 <= pixel_e14;
  end

  // The output registers drive the pins with no logic after them, because the
  // compositor leaves too little of the cycle for a gate. A core reset clears
  // the valid at the first edge after its assertion.
  always_ff @(posedge clk) begin
    valid_out <= valid_e15 && !port_block;
    comp_pixel <= pixel_e15;
  end

  assign comp_pixel_valid = valid_out;

endmodule
