// Received frame FIFO, eth_rx to sys, in one EBR. Both sides must be reset
// together. The read side shows its first word without a request. The write
// level is registered twice, so it trails the writes by up to three words.
module host_frame_fifo #(
  parameter int WIDTH = 9,
  parameter int DEPTH_LOG2 = 11
) (
  input  logic                  write_clk,
  input  logic                  write_rst,
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic [DEPTH_LOG2:0]   write_level,

  input  logic                  read_clk,
  input  logic                  read_rst,
  output logic                  read_valid,
  output logic [WIDTH-1:0]      read_data,
  input  logic                  read_ready
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [DEPTH_LOG2:0] write_bin, write_gray, read_bin, read_gray;
  logic [DEPTH_LOG2:0] write_gray_sync, read_gray_sync;
  logic [DEPTH_LOG2:0] read_bin_at_write;
  logic                stored_empty, fetch;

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
    if (write_enable) storage[write_bin[DEPTH_LOG2-1:0]] <= write_data;
  end

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_bin  <= write_bin + 1'b1;
      write_gray <= to_gray(write_bin + 1'b1);
    end
  end

  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) u_read_to_write (
    .clk(write_clk), .rst(write_rst), .d(read_gray), .q(read_gray_sync)
  );

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      read_bin_at_write <= '0;
      write_level       <= '0;
    end else begin
      read_bin_at_write <= from_gray(read_gray_sync);
      write_level       <= write_bin - read_bin_at_write;
    end
  end

  // Read side, the EBR output register is the output word
  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) u_write_to_read (
    .clk(read_clk), .rst(read_rst), .d(write_gray), .q(write_gray_sync)
  );

  assign stored_empty = (write_gray_sync == read_gray);
  assign fetch        = !stored_empty && (!read_valid || read_ready);

  always_ff @(posedge read_clk) begin
    if (fetch) read_data <= storage[read_bin[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_bin   <= '0;
      read_gray  <= '0;
      read_valid <= 1'b0;
    end else begin
      if (fetch) begin
        read_bin  <= read_bin + 1'b1;
        read_gray <= to_gray(read_bin + 1'b1);
      end
      if (fetch)           read_valid <= 1'b1;
      else if (read_ready) read_valid <= 1'b0;
    end
  end

endmodule
