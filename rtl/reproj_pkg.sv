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

  // register ring
  localparam int RING_BITS = 492;
  localparam int CONFIG_BITS = 348;

  // configuration after ring_rst_n, border down to fx
  localparam logic [CONFIG_BITS-1:0] CONFIG_DEFAULT = {
    36'd0,
    12'd1080,
    12'd1080,
    32'd0,
    32'd0,
    32'd0,
    32'h1000_0000,
    32'h1000_0000,
    32'h021c_0000,
    32'h0400_0000,
    32'h0400_0000,
    32'h0400_0000
  };

endpackage
