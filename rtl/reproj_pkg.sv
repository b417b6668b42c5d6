package reproj_pkg;

  // image and pixel
  localparam int PIXEL_BITS = 36;
  localparam int CHANNEL_BITS = 12;
  localparam int COLUMNS = 2048;
  localparam int COLUMN_BITS = 11;
  localparam int ROW_BITS = 12;

  // source position, eight fractional bits
  localparam int COORD_BITS = 21;

  // status counters in ring order
  localparam int STATUS_BITS = 144;

endpackage
