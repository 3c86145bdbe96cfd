// Dual-clock row FIFO in block RAM with a first-word-fall-through head
//
// The storage is read through a registered port so that it maps onto EBR,
// and the RAM output is copied into a fabric head register, because the EBR
// clock-to-out alone takes half a link cycle. The head refills on the cycle
// after a pop while words remain, so a pop every cycle is sustained. Both
// sides must be reset together.
//
// The far pointer is decoded into a register on each side, so full and
// available are one cycle late. Both err on the safe side: full rises two
// words early, and available never counts a word that is not there.
module link_row_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH_LOG2 = 11
) (
  input  logic                  write_clk,
  input  logic                  write_rst,
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  full,

  input  logic                  read_clk,
  input  logic                  read_rst,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [DEPTH_LOG2:0]   available
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] storage [DEPTH];

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] b);
    return b ^ (b >> 1);
  endfunction

  // Each bit is its own parity of the upper Gray bits, so synthesis builds a
  // tree per bit rather than the chain that b[i] = b[i+1] ^ g[i] gives
  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] g);
    logic [DEPTH_LOG2:0] b;
    for (int i = 0; i <= DEPTH_LOG2; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  // Write side
  logic [DEPTH_LOG2:0] write_bin, write_gray, read_gray_sync;
  logic [DEPTH_LOG2:0] read_bin_at_write, write_level;

  always_ff @(posedge write_clk) begin
    if (write_enable && !full) storage[write_bin[DEPTH_LOG2-1:0]] <= write_data;
  end

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_enable && !full) begin
      write_bin  <= write_bin + 1'b1;
      write_gray <= to_gray(write_bin + 1'b1);
    end
  end

  logic [DEPTH_LOG2:0] read_gray;

  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) u_read_to_write (
    .clk(write_clk), .rst(write_rst), .d(read_gray), .q(read_gray_sync)
  );

  assign write_level = write_bin - read_bin_at_write;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      read_bin_at_write <= '0;
      full              <= 1'b0;
    end else begin
      read_bin_at_write <= from_gray(read_gray_sync);
      full              <= write_level >= (DEPTH_LOG2 + 1)'(DEPTH - 2);
    end
  end

  // Read side
  logic [DEPTH_LOG2:0] read_bin, write_gray_sync, write_bin_at_read;
  logic [WIDTH-1:0]    ram_data;
  logic                ram_valid, ram_read, head_load;

  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) u_write_to_read (
    .clk(read_clk), .rst(read_rst), .d(write_gray), .q(write_gray_sync)
  );

  assign head_load = ram_valid && (!head_valid || pop);
  assign ram_read  = (write_bin_at_read != read_bin) && (!ram_valid || head_load);

  always_ff @(posedge read_clk) begin
    if (ram_read) ram_data <= storage[read_bin[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge read_clk) begin
    if (head_load) head_data <= ram_data;
  end

  // Moving a word between the RAM, its output and the head leaves the count
  // unchanged, so only a pop lowers it. The words held are the words written
  // less the words popped, and both differences for this cycle's pop are
  // formed from registers, so the pop only selects between them.
  logic [DEPTH_LOG2:0] popped, popped_next, held, held_after_pop;

  assign held           = write_bin_at_read - popped;
  assign held_after_pop = write_bin_at_read - popped_next;

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_bin          <= '0;
      read_gray         <= '0;
      ram_valid         <= 1'b0;
      head_valid        <= 1'b0;
      write_bin_at_read <= '0;
      available         <= '0;
      popped            <= '0;
      popped_next       <= (DEPTH_LOG2 + 1)'(1);
    end else begin
      if (ram_read) begin
        read_bin  <= read_bin + 1'b1;
        read_gray <= to_gray(read_bin + 1'b1);
      end
      if (ram_read)       ram_valid <= 1'b1;
      else if (head_load) ram_valid <= 1'b0;
      if (head_load)      head_valid <= 1'b1;
      else if (pop)       head_valid <= 1'b0;
      write_bin_at_read <= from_gray(write_gray_sync);
      available         <= pop ? held_after_pop : held;
      if (pop && head_valid) begin
        popped      <= popped_next;
        popped_next <= popped_next + 1'b1;
      end
    end
  end

endmodule
