// SDRAM read data capture on sdram_rd and its FIFO into sys. Every DQ pin is
// sampled in its input register on each sdram_rd edge. The READ tag from the
// controller is taken on the falling sdram_rd edge, which comes 5 ns after the
// sys edge that launched it, and is then delayed until the burst's first word
// sits in the input register. The eight words of the burst go into a small
// FIFO of distributed RAM, which the sys side empties every cycle.
module sdram_read_capture #(
  parameter int TAG_DELAY = 3
) (
  input  logic        sdram_rd_clk,
  input  logic        capture_rst,
  input  logic [15:0] dq_in,

  input  logic        sys_clk,
  input  logic        sys_side_rst,
  input  logic        read_tag,
  output logic        word_valid,
  output logic [15:0] word
);

  // The tag crosses between two outputs of one PLL with a fixed phase, so a
  // half cycle on the falling edge replaces a synchronizer. Its routed delay
  // is checked against the 5 ns budget of the SDRAM interface budget.
  logic tag_fall;

  always_ff @(negedge sdram_rd_clk) begin
    tag_fall <= read_tag;
  end

  logic [TAG_DELAY:0] tag_pipe;
  (* syn_useioff *) logic [15:0] dq_q;
  logic [2:0]  words_left;
  logic        capture_write;

  always_ff @(posedge sdram_rd_clk) begin
    dq_q <= dq_in;
  end

  always_ff @(posedge sdram_rd_clk) begin
    if (capture_rst) begin
      tag_pipe   <= '0;
      words_left <= '0;
    end else begin
      tag_pipe <= {tag_pipe[TAG_DELAY-1:0], tag_fall};
      if (tag_pipe[TAG_DELAY])  words_left <= 3'd7;
      else if (words_left != 0) words_left <= words_left - 3'd1;
    end
  end

  assign capture_write = !capture_rst && (tag_pipe[TAG_DELAY] || words_left != '0);

  // Crossing into sys
  logic empty;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(16), .DEPTH_LOG2(4)) u_fifo (
    .write_clk(sdram_rd_clk), .write_rst(capture_rst),
    .write_enable(capture_write), .write_data(dq_q), .full(), .write_level(),
    .read_clk(sys_clk), .read_rst(sys_side_rst),
    .read_enable(!empty), .read_data(word), .empty(empty), .read_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign word_valid = !empty;

endmodule
