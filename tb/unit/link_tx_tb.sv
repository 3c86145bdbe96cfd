// Self-checking unit testbench of the comparator link transmitter
`timescale 1ns / 1ps

module link_tx_tb;

  import asm_pkg::*;

  localparam int PACKET_LEN = 653;

  // Clocks
  logic core_clk = 1'b0, link_clk = 1'b0;
  always #5.5555 core_clk = ~core_clk;
  always #4.1667 link_clk = ~link_clk;

  // Resets as clock_reset makes them: one level, released on each side
  logic pair_reset = 1'b1;
  logic core_rst = 1'b1;
  logic write_rst, link_rst;
  reset_sync u_write_reset (.clk(core_clk), .rst_in(pair_reset), .rst_out(write_rst));
  reset_sync u_link_reset (.clk(link_clk), .rst_in(pair_reset), .rst_out(link_rst));

  // Device
  logic        quad_valid = 1'b0, quad_start = 1'b0, header_valid = 1'b0;
  logic [31:0] quad_data = '0;
  row_header_t header = '0;
  logic        link_ready;
  logic [2:0]  row_credits;
  logic        packet_sent;
  logic [23:0] word;
  logic [3:0]  frame;

  link_tx #(.LINK(1'b1)) dut (
    .core_clk(core_clk), .core_rst(core_rst), .write_rst(write_rst),
    .quad_valid(quad_valid), .quad_start(quad_start), .quad_data(quad_data),
    .header_valid(header_valid), .header(header),
    .link_ready(link_ready), .row_credits(row_credits), .packet_sent(packet_sent),
    .link_clk(link_clk), .link_rst(link_rst), .word(word), .frame(frame)
  );

  // Reference CRC-16/CCITT-FALSE, one bit at a time
  function automatic logic [15:0] crc_bits(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] c;
    logic        feedback;
    c = crc;
    for (int i = 7; i >= 0; i--) begin
      feedback = c[15] ^ data[i];
      c = c << 1;
      if (feedback) c = c ^ 16'h1021;
    end
    return c;
  endfunction

  // Expected link words, 653 per packet, {frame, word}
  logic [27:0] expected [$];
  int errors = 0;
  int packets_seen = 0;
  int packets_expected = 0;

  task automatic fail(input string what);
    errors++;
    $display("%0t ERROR %s", $realtime, what);
  endtask

  // Pixels of the row being driven
  logic [7:0] pixels [1920];

  // Build the expected packet of one row from its header and pixels
  task automatic expect_row(input row_header_t h);
    logic [7:0]  bytes [36];
    logic [15:0] crc;
    for (int i = 0; i < 36; i++) bytes[i] = 8'd0;
    bytes[0] = {7'd1, 1'b1};
    bytes[1] = h.flags;
    {bytes[2], bytes[3]} = h.sid;
    {bytes[4], bytes[5], bytes[6], bytes[7]} = h.row;
    {bytes[8], bytes[9], bytes[10], bytes[11]} = h.column_origin;
    {bytes[12], bytes[13], bytes[14], bytes[15]} = h.first;
    {bytes[16], bytes[17], bytes[18], bytes[19]} = h.last;
    {bytes[20], bytes[21], bytes[22], bytes[23]} = h.stage;
    {bytes[24], bytes[25]} = h.mask;
    crc = 16'hFFFF;
    for (int i = 0; i < 32; i++) crc = crc_bits(crc, bytes[i]);
    {bytes[32], bytes[33]} = crc;
    for (int w = 0; w < 12; w++)
      expected.push_back({(w == 0) ? 4'hC : 4'h4, bytes[3*w], bytes[3*w+1], bytes[3*w+2]});
    crc = 16'hFFFF;
    for (int w = 0; w < 640; w++) begin
      expected.push_back({4'h4, pixels[3*w], pixels[3*w+1], pixels[3*w+2]});
      for (int k = 0; k < 3; k++) crc = crc_bits(crc, pixels[3*w+k]);
    end
    expected.push_back({4'h6, crc, 8'h00});
    packets_expected++;
  endtask

  // Link decoder
  int   position = -1;   // word within the packet, -1 between packets
  int   idle_words = 1;
  logic [27:0] want;

  logic [1:0] link_rst_history = 2'b11;

  // The output stage follows the framer a cycle later, so the words of the
  // first two edges of a reset still belong to the packet and the link must
  // be idle from the third on
  always @(posedge link_clk) begin
    link_rst_history <= {link_rst_history[0], link_rst};
    if (link_rst && &link_rst_history) begin
      position   <= -1;
      idle_words <= 1;
      if (frame != 4'h0 || word != '0) fail("link not idle in reset");
    end else if (position < 0) begin
      if (frame == 4'hC) begin
        if (idle_words < 1) fail("no idle word between packets");
        if (expected.size() < PACKET_LEN) fail("unexpected packet");
        else begin
          want = expected.pop_front();
          if ({frame, word} !== want) fail($sformatf("word 0: got %h want %h", {frame, word}, want));
        end
        position <= 1;
      end else begin
        if (frame != 4'h0 || word != '0) fail($sformatf("bad idle word %h %h", frame, word));
        idle_words <= idle_words + 1;
      end
    end else begin
      if (expected.size() > 0) begin
        want = expected.pop_front();
        if ({frame, word} !== want)
          fail($sformatf("word %0d: got %h want %h", position, {frame, word}, want));
      end
      if (position == PACKET_LEN - 1) begin
        position   <= -1;
        idle_words <= 0;
        packets_seen++;
      end else begin
        position <= position + 1;
      end
    end
  end

  // Credit and ready checks. Ready is a synchronized copy of the reset and
  // lags it by two edges.
  logic [1:0] write_rst_history = '0;
  int         packets_counted = 0;

  always @(posedge core_clk) begin
    if (row_credits > 3'd4) fail("more than four row credits");
    if (write_rst && &write_rst_history && link_ready) fail("link_ready high in reset");
    write_rst_history <= {write_rst_history[0], write_rst};
    if (packet_sent) packets_counted++;
  end

  // Core-side driver
  int unsigned seed = 32'd12345;
  int          row_index = 0;

  function automatic logic [7:0] random_byte();
    seed = seed * 32'd1103515245 + 32'd12345;
    return seed[23:16];
  endfunction

  // One row: quads_sent quads, then the header (unless orphaned). The driver
  // changes its outputs on falling edges of core_clk and is called on one. A
  // row is expected when the link counted it and no reset came inside it.
  task automatic send_row(input int quads_sent, input logic [7:0] flags, input int quads_claimed,
                          input bit wait_credit, input bit send_header, input int reset_at,
                          input int gap_every, output bit taken, input bit corrupt_marker = 1'b0);
    row_header_t h;
    bit          reset_seen, credit_visible;
    logic [2:0]  started_before;

    if (wait_credit) begin
      while (!link_ready || row_credits == 3'd0) @(negedge core_clk);
    end
    credit_visible = link_ready && row_credits != 3'd0;
    started_before = dut.rows_started;
    reset_seen     = 1'b0;

    for (int i = 0; i < 1920; i++) pixels[i] = (i < 4 * quads_sent) ? random_byte() : 8'd0;

    for (int q = 0; q < quads_sent; q++) begin
      if (q == reset_at) begin
        pair_reset = 1'b1;
        reset_seen = 1'b1;
      end
      if (q == reset_at + 20) pair_reset = 1'b0;
      quad_valid = 1'b1;
      quad_start = (q == 0);
      quad_data  = {pixels[4*q], pixels[4*q+1], pixels[4*q+2], pixels[4*q+3]};
      if (q == 0 && corrupt_marker) force dut.u_row_fifo.write_data = {1'b0, quad_data};
      @(negedge core_clk);
      if (q == 0 && corrupt_marker) release dut.u_row_fifo.write_data;
      quad_valid = 1'b0;
      quad_start = 1'b0;
      if (gap_every != 0 && q % gap_every == gap_every - 1) @(negedge core_clk);
    end

    h               = '0;
    h.flags         = flags;
    h.sid           = 16'h5A01;
    h.row           = 32'(row_index);
    h.column_origin = -32'sd3;
    h.first         = 32'd1000 + 32'(row_index);
    h.last          = 32'd1020 + 32'(row_index);
    h.stage         = 32'hDEAD0000 + 32'(row_index);
    h.mask          = flags[FLAG_INVALID] ? 16'hFFFF : 16'h0000;
    h.quads_written = 9'(quads_claimed);
    row_index++;

    if (send_header) begin
      header_valid = 1'b1;
      header       = h;
      @(negedge core_clk);
      header_valid = 1'b0;
    end

    // A credit the core could see must be honoured. One freed since then
    // may be used too.
    taken = (dut.rows_started != started_before) && !reset_seen;
    if (credit_visible && !reset_seen && send_header && !taken)
      fail($sformatf("row %0d refused with a credit (%0d quads)", row_index - 1, quads_sent));

    if (taken && send_header) begin
      if (flags[FLAG_INVALID] || quads_sent != 480 || quads_claimed != quads_sent ||
          corrupt_marker) begin
        for (int i = 0; i < 1920; i++) pixels[i] = 8'd0;
        h.flags[FLAG_INVALID] = 1'b1;
        if (!(flags[FLAG_INVALID] && quads_claimed == quads_sent) || corrupt_marker) begin
          h.flags[FLAG_FLAGGED] = 1'b1;
          h.mask                = 16'hFFFF;
        end
      end
      expect_row(h);
    end
  endtask

  task automatic drain(input int max_cycles);
    for (int i = 0; i < max_cycles && expected.size() != 0; i++) @(posedge link_clk);
    if (expected.size() != 0) fail($sformatf("%0d expected words never sent", expected.size()));
    @(negedge core_clk);
  endtask

  bit taken;

  initial begin
    if (crc_bits(crc_bits(crc_bits(crc_bits(crc_bits(crc_bits(crc_bits(crc_bits(crc_bits(
          16'hFFFF, "1"), "2"), "3"), "4"), "5"), "6"), "7"), "8"), "9") != 16'h29B1)
      fail("reference CRC check value");

    repeat (10) @(negedge core_clk);
    pair_reset = 1'b0;
    core_rst   = 1'b0;
    repeat (10) @(negedge core_clk);

    // Full rows at full rate, then with gaps, waiting for credits
    for (int r = 0; r < 6; r++) send_row(480, 8'h00, 480, 1, 1, -1, 0, taken);
    for (int r = 0; r < 2; r++) send_row(480, 8'h20, 480, 1, 1, -1, 3, taken);

    // INVALID rows with some quads and with none
    send_row(100, 8'h21, 100, 1, 1, -1, 0, taken);
    send_row(0, 8'h21, 0, 1, 1, -1, 0, taken);

    // A short row, or a full one with a wrong count, under a valid header
    // goes out INVALID
    send_row(479, 8'h00, 480, 1, 1, -1, 0, taken);
    send_row(480, 8'h00, 479, 1, 1, -1, 0, taken);

    // A row whose first word lost its marker goes out INVALID, the next one
    // intact
    send_row(480, 8'h00, 480, 1, 1, -1, 0, taken, 1'b1);
    send_row(480, 8'h00, 480, 1, 1, -1, 0, taken);

    // An orphaned row is dropped and the next row is intact
    send_row(50, 8'h00, 50, 1, 0, -1, 0, taken);
    send_row(480, 8'h00, 480, 1, 1, -1, 0, taken);
    drain(20000);

    // Rows without a credit are not sent
    for (int r = 0; r < 6; r++) send_row(480, 8'h00, 480, 0, 1, -1, 0, taken);
    drain(40000);

    // Reset of the link pair in mid-row while a packet is on the wire, then a
    // row starting on the first cycle after the core side leaves reset
    send_row(480, 8'h00, 480, 1, 1, -1, 0, taken);
    send_row(480, 8'h00, 480, 1, 1, 200, 0, taken);
    if (taken) fail("row cut by a reset was counted");
    packets_expected -= (expected.size() + PACKET_LEN - 1) / PACKET_LEN;
    expected.delete();
    while (write_rst) @(negedge core_clk);
    send_row(480, 8'h00, 480, 0, 1, -1, 0, taken);
    if (!taken) fail("row in the first cycle after reset not taken");
    send_row(480, 8'h00, 480, 1, 1, -1, 0, taken);
    drain(20000);

    repeat (100) @(posedge link_clk);
    if (packets_seen == 0) fail("no packets");
    $display("link_tx_tb: %0d packets checked, %0d expected, %0d counted as sent, %0d errors",
             packets_seen, packets_expected, packets_counted, errors);
    if (packets_seen < packets_expected) fail("packets missing");
    if (packets_counted != packets_seen) fail("sent count differs from the packets on the wire");
    if (errors != 0) $fatal(1, "link_tx_tb FAILED");
    $display("link_tx_tb PASSED");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "link_tx_tb timed out");
  end

endmodule
