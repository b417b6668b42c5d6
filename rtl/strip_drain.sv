module strip_drain #(
  parameter int STRIP_ROWS = 20
) (
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         scan_en,
  input  logic                         read_window,

  // staging reads
  input  logic                         pop_ready,
  output logic                         pop,
  input  logic                         read_valid,
  input  logic [127:0]                 read_word,

  // strip writes
  output logic                         write,
  output logic                         write_pair,
  output logic [STRIP_ROWS/2-1:0]      write_group,
  output logic [10:0]                  write_address,
  output logic [35:0]                  even_pixel,
  output logic [35:0]                  odd_pixel,

  // slot tags
  output logic [STRIP_ROWS-1:0]        tag_lap,
  output logic [STRIP_ROWS-1:0]        tag_complete
);

  localparam int GROUPS = STRIP_ROWS / 2;
  localparam logic [4:0] LAST_SLOT = 5'(STRIP_ROWS - 1);
  localparam logic [9:0] LAST_PAIR = 10'd1023;

  typedef struct packed {
    logic [2:0]       lap;
    logic [2:0][4:0]  slot;
    logic [2:0]       start;
    logic [1:0]       count;
    logic [2:0][35:0] pixel;
  } entry_t;

  logic         window;

  entry_t       arriving;
  logic [4:0]   second_slot;
  logic         second_lap;
  logic [8:0]   unused_bits;
  entry_t       head;
  entry_t       next;
  logic         head_valid;
  logic         next_valid;
  logic [1:0]   position;
  logic [9:0]   pair;

  logic [35:0]  a_pixel;
  logic         a_start;
  logic [4:0]   a_slot;
  logic         a_lap;
  logic         b_in_head;
  logic [35:0]  b_pixel;
  logic         b_start;
  logic         b_ready;
  logic         exhausted;
  logic [2:0]   consumed_end;
  logic         carry;
  logic         head_done;
  logic [9:0]   pair_now;
  logic         a_half;
  logic [4:0]   a_group;

  logic         head_load;
  logic         head_from_read;
  logic         next_from_read;
  logic [1:0]   held_after;
  logic         head_clk;
  logic         next_clk;

  function automatic logic [4:0] slot_after(input logic [4:0] slot, input logic advance);
    if (!advance) begin
      return slot;
    end
    return (slot == LAST_SLOT) ? 5'd0 : slot + 5'd1;
  endfunction

  // the strip is written only outside read windows
  always_ff @(posedge clk) begin
    if (core_reset) begin
      window <= 1'b0;
    end else begin
      window <= read_window;
    end
  end

  // word layout: pixels, count, row starts, then the slot and lap of lane 0,
  // and spare bits written zero
  assign unused_bits = read_word[127:119];
  assign arriving.pixel = read_word[107:0];
  assign arriving.count = read_word[109:108];
  assign arriving.start = read_word[112:110];
  assign second_slot = slot_after(read_word[117:113], read_word[111]);
  assign second_lap = read_word[118] ^ (read_word[111] && read_word[117:113] == LAST_SLOT);
  assign arriving.slot = {slot_after(second_slot, read_word[112]), second_slot, read_word[117:113]};
  assign arriving.lap = {second_lap ^ (read_word[112] && second_slot == LAST_SLOT), second_lap, read_word[118]};

  // pixel a always sits at an even column, b is the next pixel in the stream
  // a word has three lanes, so lane code 3 never occurs and reads lane 2
  assign a_pixel = position == 2'd0 ? head.pixel[0] : position == 2'd1 ? head.pixel[1] : head.pixel[2];
  assign a_start = position == 2'd0 ? head.start[0] : position == 2'd1 ? head.start[1] : head.start[2];
  assign a_slot = position == 2'd0 ? head.slot[0] : position == 2'd1 ? head.slot[1] : head.slot[2];
  assign a_lap = position == 2'd0 ? head.lap[0] : position == 2'd1 ? head.lap[1] : head.lap[2];
  assign b_in_head = 3'(position) + 3'd1 < 3'(head.count);
  assign b_pixel = !b_in_head ? next.pixel[0] : position == 2'd0 ? head.pixel[1] : head.pixel[2];
  assign b_start = !b_in_head ? next.start[0] : position == 2'd0 ? head.start[1] : head.start[2];
  assign b_ready = b_in_head || next_valid;

  // An odd-length row leaves its last pixel waiting for the next word, which
  // tells whether b still belongs to the row. Valid rows never wait here.
  assign exhausted = 2'(position) == head.count;
  assign write = head_valid && !exhausted && b_ready && !window;
  assign write_pair = write && !b_start;

  // A pair that ends in the first pixel of the next word moves that word to
  // the head with one pixel taken. A word of one pixel is then exhausted and
  // leaves in the following cycle, which keeps the head load select on a
  // register.
  assign consumed_end = 3'(position) + (write_pair ? 3'd2 : 3'd1);
  assign carry = consumed_end > 3'(head.count);
  assign head_done = head_valid && (exhausted || (write && consumed_end >= 3'(head.count)));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      position <= '0;
    end else if (head_done) begin
      position <= 2'(write && carry);
    end else if (write) begin
      position <= consumed_end[1:0];
    end
  end

  // strip address of the pair
  assign pair_now = a_start ? 10'd0 : pair;
  assign a_half = a_slot >= 5'(GROUPS);
  assign a_group = a_half ? a_slot - 5'(GROUPS) : a_slot;

  always_ff @(posedge clk) begin
    if (write) begin
      pair <= a_start ? 10'd1 : pair + 10'd1;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign write_group[g] = a_group == 5'(g);
  end

  assign write_address = {a_half, pair_now};
  assign even_pixel = a_pixel;
  assign odd_pixel = b_pixel;

  // word queue, where the next word always moves up when the head leaves
  assign head_from_read = read_valid && (!head_valid || (head_done && !next_valid));
  assign head_load = (head_done && next_valid) || head_from_read;
  assign next_from_read = read_valid && !head_from_read;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid && !head_done) || head_load;
      next_valid <= (next_valid && !head_done) || next_from_read;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || core_reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_from_read || core_reset),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= next_valid ? next : arriving;
  end

  always_ff @(posedge next_clk) begin
    next <= arriving;
  end

  // A read is issued only if its word finds room when it arrives two edges
  // later, counting the word already on its way.
  assign held_after = 2'(head_valid && !head_done) + 2'(next_valid) + 2'(read_valid);
  assign pop = pop_ready && held_after <= 2'd1;

  // slot tags
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_complete <= '0;
    end else if (write && a_start) begin
      tag_complete[a_slot] <= 1'b0;
    end else if (write_pair && pair_now == LAST_PAIR) begin
      tag_complete[a_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write && a_start) begin
      tag_lap[a_slot] <= a_lap;
    end
  end

endmodule
