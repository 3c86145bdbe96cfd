// Dual-clock FIFO with Gray-coded pointers. Both sides must be reset
// together, because a side held in reset alone loses the pointer pairing.
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic [DEPTH_LOG2:0] write_level,

  input  logic             read_clk,
  input  logic             read_rst,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             empty,
  output logic [DEPTH_LOG2:0] read_level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [DEPTH_LOG2:0] write_bin, write_gray, read_bin, read_gray;
  logic [DEPTH_LOG2:0] write_gray_sync, read_gray_sync;
  logic [DEPTH_LOG2:0] read_bin_at_write, write_bin_at_read;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] g);
    logic [DEPTH_LOG2:0] b;
    b[DEPTH_LOG2] = g[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // Write side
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

  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) u_read_to_write (
    .clk(write_clk), .rst(write_rst), .d(read_gray), .q(read_gray_sync)
  );

  assign read_bin_at_write = from_gray(read_gray_sync);
  assign write_level = write_bin - read_bin_at_write;
  assign full = write_level[DEPTH_LOG2];

  // Read side
  assign read_data = storage[read_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (read_enable && !empty) begin
      read_bin  <= read_bin + 1'b1;
      read_gray <= to_gray(read_bin + 1'b1);
    end
  end

  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) u_write_to_read (
    .clk(read_clk), .rst(read_rst), .d(write_gray), .q(write_gray_sync)
  );

  assign write_bin_at_read = from_gray(write_gray_sync);
  assign read_level = write_bin_at_read - read_bin;
  assign empty = (read_level == '0);

endmodule
