module strip_buffer #(
  parameter int STRIP_ROWS = 20
) (
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          scan_en,

  // reads from the gather stage, E5
  input  logic [STRIP_ROWS-1:0]         read_enable,
  input  logic [STRIP_ROWS-1:0][10:0]   read_address,

  // writes from the drain
  input  logic                          write,
  input  logic                          write_pair,
  input  logic [STRIP_ROWS/2-1:0]       write_group,
  input  logic [10:0]                   write_address,
  input  logic [35:0]                   even_pixel,
  input  logic [35:0]                   odd_pixel,

  // read data after E7
  output logic [STRIP_ROWS-1:0][35:0]   read_data
);

  logic        data_clk;
  logic [35:0] even_data;
  logic [35:0] odd_data;

  // write data, shared by the macros of one parity
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write || core_reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    even_data <= even_pixel;
    odd_data <= odd_pixel;
  end

  // Each macro has its own address and control registers, which are placed
  // beside its pins. Reads and writes never fall in the same cycle.
  for (genvar m = 0; m < STRIP_ROWS; m++) begin : g_bank
    logic        write_here;
    logic        enable;
    logic        write_enable;
    logic [10:0] address;
    logic [2:0]  unused_bits;

    assign write_here = write && write_group[m / 2] && (m % 2 == 0 || write_pair);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        enable <= 1'b0;
        write_enable <= 1'b0;
      end else begin
        enable <= read_enable[m] || write_here;
        write_enable <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      address <= write ? write_address : read_address[m];
    end

    sram_strip u_ram (
      .clk        (clk),
      .enable     (enable),
      .write      (write_enable),
      .address    (address),
      .write_data ({3'b000, (m % 2 == 0) ? even_data : odd_data}),
      .read_data  ({unused_bits, read_data[m]})
    );
  end

endmodule
