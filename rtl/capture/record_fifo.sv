// Dual-clock record FIFO in one EBR with Gray-coded pointers and a
// show-ahead output register behind the EBR, whose own clock-to-output is too
// slow to feed logic directly. Both sides must be reset together.
module record_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [WIDTH-1:0] storage [1 << DEPTH_LOG2];

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] b);
    return b ^ (b >> 1);
  endfunction

  // Write side
  logic [DEPTH_LOG2:0] write_bin, write_gray, read_gray, read_gray_sync, write_gray_sync;
  logic [DEPTH_LOG2:0] read_bin;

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

  // Full and empty compare the Gray pointers as they are, which keeps the
  // Gray-to-binary chain out of the fetch and write enables
  assign full = write_gray == {~read_gray_sync[DEPTH_LOG2 -: 2], read_gray_sync[DEPTH_LOG2-2:0]};

  // Read side: EBR output, then the head register
  logic             empty, fetch, move, ram_valid;
  logic [WIDTH-1:0] ram_data;

  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) u_write_to_read (
    .clk(read_clk), .rst(read_rst), .d(write_gray), .q(write_gray_sync)
  );

  assign empty = write_gray_sync == read_gray;
  assign move  = ram_valid && (!head_valid || pop);
  assign fetch = !empty && (!ram_valid || move);

  always_ff @(posedge read_clk) begin
    if (fetch) ram_data <= storage[read_bin[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge read_clk) begin
    if (move) head_data <= ram_data;
  end

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_bin   <= '0;
      read_gray  <= '0;
      ram_valid  <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (fetch) begin
        read_bin  <= read_bin + 1'b1;
        read_gray <= to_gray(read_bin + 1'b1);
      end
      if (fetch)     ram_valid <= 1'b1;
      else if (move) ram_valid <= 1'b0;
      if (move)     head_valid <= 1'b1;
      else if (pop) head_valid <= 1'b0;
    end
  end

endmodule
