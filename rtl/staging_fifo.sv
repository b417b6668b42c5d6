module staging_fifo (
  input  logic         clk,
  input  logic         core_reset,

  // writes from the packer
  input  logic         push,
  input  logic [127:0] push_word,

  // reads by the drain
  output logic         pop_ready,
  input  logic         pop,
  output logic         read_valid,
  output logic [127:0] read_word
);

  logic [9:0]   write_pointer;
  logic [9:0]   read_pointer;
  logic         read_bank;
  logic [127:0] bank_data [2];

  // Word k sits in bank k mod 2. A write and a read that meet on one bank
  // cannot share its single port, so the read waits a cycle.
  assign pop_ready = (write_pointer != read_pointer) && !(push && write_pointer[0] == read_pointer[0]);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 10'(push);
      read_pointer <= read_pointer + 10'(pop);
      read_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_pointer[0];
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       write_here;
    logic       read_here;
    logic [7:0] address;

    assign write_here = push && write_pointer[0] == 1'(b);
    assign read_here = pop && read_pointer[0] == 1'(b);
    assign address = write_here ? write_pointer[8:1] : read_pointer[8:1];

    sram_staging u_ram (
      .clk        (clk),
      .enable     (write_here || read_here),
      .write      (write_here),
      .address    (address),
      .write_data (push_word),
      .read_data  (bank_data[b])
    );
  end

  assign read_word = read_bank ? bank_data[1] : bank_data[0];

endmodule
