// Unit testbench of det_receiver: serialized lines with header, data and sync faults
`timescale 1ns / 1ps

module det_receiver_tb;

  localparam int LINES = 80;
  localparam int LANES = 8;
  localparam int RECOVERY = 8;

  // Fault plan, by line number in sending order
  localparam int HEADER_BAD_ONCE  = 8;
  localparam int STUCK_LINE       = 12;
  localparam int STUCK_LANE       = 3;
  localparam int INDEX_SKIP       = 16;
  localparam int HEADER_BAD_TWICE = 26;
  localparam int GARBAGE_LINE     = 36;
  localparam int SLIP_LINE        = 46;
  localparam int RESET_LINE       = 56;
  localparam int GAIN_LINE        = 66;
  localparam int EXPECTED_DOWNS   = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [8:0][3:0] nibble = '0;
  logic [7:0][15:0] gain;
  logic [7:0][9:0] offset;
  asm_pkg::line_write_t write;
  logic sample_valid;
  logic [7:0] sample_index;
  logic [7:0][7:0] sample_raw;
  logic [7:0] sample_saturated;
  logic event_valid;
  asm_pkg::line_event_t line_event;
  logic relock_request;
  logic [31:0] relock_line;
  logic relock_ack = 1'b0;
  logic relock_accept = 1'b0;
  logic window_reset = 1'b0;
  logic aligned, locked, header_error;

  det_receiver dut (
    .det_clk(clk), .det_rst(rst), .nibble,
    .gain, .offset,
    .write,
    .sample_valid, .sample_index, .sample_raw, .sample_saturated,
    .event_valid, .line_event,
    .relock_request, .relock_line, .relock_ack, .relock_accept, .window_reset,
    .aligned, .locked, .header_error
  );

  always #6.25 clk = ~clk;

  // Sent lines
  logic [31:0] line_index [LINES];
  logic [31:0] line_stage [LINES];
  bit          header_bad [LINES];
  byte unsigned wire_pixel [LINES][LANES][256];
  byte unsigned true_pixel [LINES][LANES][256];
  logic [7:0][15:0] gain_set [2];
  logic [7:0][9:0]  offset_set [2];
  int index_to_line [logic [31:0]];

  logic [8:0] stream [$];
  int bit_line [$];
  int gain_change_bit, reset_bit;

  function automatic logic [15:0] crc16(input logic [15:0] crc, input byte unsigned data);
    logic [15:0] c = crc;
    for (int i = 7; i >= 0; i--) c = {c[14:0], 1'b0} ^ ((c[15] ^ data[i]) ? 16'h1021 : 16'h0);
    return c;
  endfunction

  // One byte time on all nine lanes, frame lane in bit 8
  function automatic void push_bytes(input logic [8:0][7:0] value, input int line);
    for (int i = 7; i >= 0; i--) begin
      logic [8:0] bits;
      for (int lane = 0; lane < 9; lane++) bits[lane] = value[lane][i];
      stream.push_back(bits);
      bit_line.push_back(line);
    end
  endfunction

  function automatic void push_gap(int bytes);
    for (int k = 0; k < bytes; k++) push_bytes('0, -1);
  endfunction

  function automatic void build_stream();
    logic [31:0] index = 32'hFFFF_FFF0;
    logic [LANES-1:0][15:0] previous_crc = '0;

    for (int i = $urandom_range(1, 8); i > 0; i--) begin
      stream.push_back('0);
      bit_line.push_back(-1);
    end

    for (int n = 0; n < LINES; n++) begin
      byte unsigned header [32];
      logic [15:0] crc;
      int gap = $urandom_range(0, 3);

      if (n == INDEX_SKIP) index = index + 32'd4;
      line_index[n] = index;
      line_stage[n] = $urandom;
      header_bad[n] = n == HEADER_BAD_ONCE || n == HEADER_BAD_TWICE || n == HEADER_BAD_TWICE + 1;
      index_to_line[index] = n;

      for (int lane = 0; lane < LANES; lane++)
        for (int p = 0; p < 256; p++) begin
          int choice = $urandom_range(0, 15);
          true_pixel[n][lane][p] = choice == 0 ? 8'hFF : choice == 1 ? 8'h00 : 8'($urandom);
          wire_pixel[n][lane][p] = (n == STUCK_LINE && lane == STUCK_LANE) ? 8'hFF
                                   : true_pixel[n][lane][p];
        end

      // Gap, with the faults that live between lines
      if (n == GAIN_LINE) begin
        gain_change_bit = stream.size();
        gap = 12;
      end
      if (n == SLIP_LINE) begin
        stream.push_back('0);
        bit_line.push_back(-1);
      end
      push_gap(gap);
      if (n == GARBAGE_LINE) begin
        push_bytes({8'h55, 64'h0}, -1);
        push_gap(2);
      end

      // Header
      header = '{default: 8'h00};
      header[0] = 8'hF6; header[1] = 8'hF6; header[2] = 8'h28; header[3] = 8'h28;
      for (int i = 0; i < 4; i++) header[4 + i] = index[31 - 8 * i -: 8];
      for (int i = 0; i < 4; i++) header[8 + i] = line_stage[n][31 - 8 * i -: 8];
      for (int lane = 0; lane < LANES; lane++) begin
        header[14 + 2 * lane] = previous_crc[lane][15:8];
        header[15 + 2 * lane] = previous_crc[lane][7:0];
      end
      crc = 16'hFFFF;
      for (int i = 4; i < 30; i++) crc = crc16(crc, header[i]);
      if (header_bad[n]) crc = crc ^ 16'h0400;
      header[30] = crc[15:8];
      header[31] = crc[7:0];

      if (n == RESET_LINE) reset_bit = stream.size() + 8 * 100;

      for (int p = 0; p < 256; p++) begin
        logic [8:0][7:0] value;
        value[8] = p < 32 ? header[p] : 8'h00;
        for (int lane = 0; lane < LANES; lane++) value[lane] = wire_pixel[n][lane][p];
        push_bytes(value, n);
      end

      for (int lane = 0; lane < LANES; lane++) begin
        previous_crc[lane] = 16'hFFFF;
        for (int p = 0; p < 256; p++)
          previous_crc[lane] = crc16(previous_crc[lane], true_pixel[n][lane][p]);
      end
      index = index + 32'd1;
    end
    push_gap(40);
  endfunction

  function automatic logic [9:0] buffer_pixel(input byte unsigned p, input logic [15:0] g,
                                              input logic [9:0] o, output bit saturated);
    int value = ((int'(p) * int'(g) + 4096) >>> 13) + int'(signed'(o));
    saturated = value > 511 || value < 0 || p == 8'hFF;
    return value < 0 ? 10'd0 : value > 511 ? 10'd511 : 10'(value);
  endfunction

  // Core side of the relock handshake
  int sending_line = -1;
  int refuse_count = 0;
  int ack_delay = 0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  int  slot_line [32];
  bit  word_written [LINES][64];
  int  words_written [LINES];
  bit  started [LINES];
  bit  ended [LINES];
  int  sample_lines [$];
  int  sample_line = -1;
  int  downs = 0, accepts = 0, starts = 0, ends = 0, samples = 0, saturations = 0, refusals = 0;
  bit  refuse_next_after_garbage = 1'b1;
  bit  late_answer_due = 1'b1;
  bit  first_start_check = 1'b0;
  logic [31:0] first_start_due;

  function automatic void clear_slots();
    for (int s = 0; s < 32; s++) slot_line[s] = -1;
    sample_lines.delete();
  endfunction

  always @(posedge clk) begin
    if (relock_request && !relock_ack) begin
      // The first answer after the slip comes after the next line has started
      if (ack_delay == 0) ack_delay = (late_answer_due && sending_line > SLIP_LINE) ? 700 : $urandom_range(4, 24);
      else if (--ack_delay == 0) begin
        if (!(late_answer_due && sending_line > SLIP_LINE)
            && (!index_to_line.exists(relock_line) || index_to_line[relock_line] != sending_line))
          fail($sformatf("relock line %0h is not the line being sent", relock_line));
        relock_ack <= 1'b1;
        if (refuse_next_after_garbage && sending_line > GARBAGE_LINE) begin
          refuse_next_after_garbage = 1'b0;
          relock_accept <= 1'b0;
          refusals++;
        end else begin
          relock_accept <= 1'b1;
          accepts++;
          clear_slots();
          if (late_answer_due && sending_line > SLIP_LINE) late_answer_due = 1'b0;
          else begin
            first_start_check = 1'b1;
            first_start_due = relock_line + 1;
          end
        end
      end
    end else if (!relock_request && relock_ack) begin
      relock_ack <= 1'b0;
    end
    if (window_reset) begin
      relock_ack <= 1'b0;
      ack_delay = 0;
      clear_slots();
    end
  end

  // Checks of events, writes and samples
  always @(posedge clk) begin
    if (!rst && event_valid) begin
      case (line_event.kind)
        asm_pkg::EVENT_START: begin
          int n;
          starts++;
          // The start of the skipped line carries the index that was due
          if (!index_to_line.exists(line_event.line) && sending_line != INDEX_SKIP) begin
            fail($sformatf("start of unknown line %0h", line_event.line));
          end else begin
            n = index_to_line.exists(line_event.line) ? index_to_line[line_event.line] : sending_line;
            if (n != sending_line) fail($sformatf("start of line %0d while sending %0d", n, sending_line));
            if (first_start_check && line_event.line != first_start_due)
              fail($sformatf("first start after relock is %0h, expected %0h", line_event.line, first_start_due));
            first_start_check = 1'b0;
            if (started[n]) fail($sformatf("line %0d started twice", n));
            started[n] = 1'b1;
            slot_line[line_event.line[4:0]] = n;
            sample_lines.push_back(n);
          end
        end

        asm_pkg::EVENT_END: begin
          int n;
          logic [7:0] expected;
          ends++;
          if (!index_to_line.exists(line_event.line)) begin
            fail($sformatf("end of unknown line %0h", line_event.line));
          end else begin
            n = index_to_line[line_event.line];
            if (!started[n] || ended[n]) fail($sformatf("end of line %0d out of place", n));
            if (words_written[n] != 64)
              fail($sformatf("end of line %0d after %0d words", n, words_written[n]));
            if (n + 1 >= LINES || line_index[n + 1] != line_index[n] + 1)
              fail($sformatf("end of line %0d without a next line in sequence", n));
            for (int lane = 0; lane < LANES; lane++)
              expected[lane] = !header_bad[n] && !header_bad[n + 1]
                               && !(n == STUCK_LINE && lane == STUCK_LANE);
            if (line_event.crc_pass != expected)
              fail($sformatf("line %0d crc_pass %b, expected %b", n, line_event.crc_pass, expected));
            if (!header_bad[n] && line_event.stage != line_stage[n])
              fail($sformatf("line %0d stage %h, expected %h", n, line_event.stage, line_stage[n]));
            ended[n] = 1'b1;
          end
        end

        asm_pkg::EVENT_DOWN: begin
          downs++;
          clear_slots();
          $display("%0t: down while sending line %0d", $time, sending_line);
        end

        default: fail("unknown event kind");
      endcase
    end

    if (!rst && write.enable) begin
      automatic int n = slot_line[write.slot];
      if (n < 0) begin
        fail($sformatf("write to slot %0d with no line started", write.slot));
      end else begin
        automatic int set = n >= GAIN_LINE ? 1 : 0;
        if (word_written[n][write.word]) fail($sformatf("line %0d word %0d written twice", n, write.word));
        word_written[n][write.word] = 1'b1;
        words_written[n]++;
        for (int lane = 0; lane < LANES; lane++)
          for (int i = 0; i < 4; i++) begin
            bit saturated;
            automatic logic [9:0] expected = buffer_pixel(wire_pixel[n][lane][4 * write.word + i],
                                                gain_set[set][lane], offset_set[set][lane], saturated);
            if (write.data[lane][9 * i +: 9] != expected[8:0])
              fail($sformatf("line %0d lane %0d pixel %0d: %0d, expected %0d", n, lane,
                             4 * write.word + i, write.data[lane][9 * i +: 9], expected));
          end
      end
    end

    if (!rst && sample_valid) begin
      if (sample_index == 8'd0) sample_line = sample_lines.size() > 0 ? sample_lines.pop_front() : -1;
      if (sample_line < 0) begin
        fail("sample with no line started");
      end else begin
        automatic int set = sample_line >= GAIN_LINE ? 1 : 0;
        samples++;
        for (int lane = 0; lane < LANES; lane++) begin
          bit saturated;
          void'(buffer_pixel(wire_pixel[sample_line][lane][sample_index], gain_set[set][lane],
                             offset_set[set][lane], saturated));
          if (sample_raw[lane] != wire_pixel[sample_line][lane][sample_index])
            fail($sformatf("sample line %0d lane %0d pixel %0d raw mismatch", sample_line, lane, sample_index));
          if (sample_saturated[lane] != saturated)
            fail($sformatf("sample line %0d lane %0d pixel %0d saturation %b", sample_line, lane,
                           sample_index, sample_saturated[lane]));
          saturations += int'(saturated);
        end
      end
    end
  end

  // Stimulus
  initial begin
    int position = 0;

    gain_set[0][0] = 16'd16384;  offset_set[0][0] = 10'd0;
    gain_set[0][1] = 16'd65535;  offset_set[0][1] = 10'd0;
    gain_set[0][2] = 16'd16384;  offset_set[0][2] = -10'sd300;
    gain_set[0][3] = 16'd12000;  offset_set[0][3] = 10'd511;
    for (int lane = 4; lane < LANES; lane++) begin
      gain_set[0][lane] = 16'($urandom_range(8000, 40000));
      offset_set[0][lane] = 10'($urandom);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      gain_set[1][lane] = 16'($urandom_range(4000, 30000));
      offset_set[1][lane] = 10'($urandom);
    end
    gain = gain_set[0];
    offset = offset_set[0];
    clear_slots();
    build_stream();

    repeat (8) @(posedge clk);
    rst <= 1'b0;

    while (stream.size() >= 4) begin
      logic [8:0][3:0] next;
      @(posedge clk);
      for (int i = 3; i >= 0; i--) begin
        automatic logic [8:0] bits = stream.pop_front();
        for (int lane = 0; lane < 9; lane++) next[lane][i] = bits[lane];
      end
      nibble <= next;
      window_reset <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        automatic int line = bit_line.pop_front();
        if (line >= 0) sending_line = line;
        if (position == gain_change_bit) begin
          gain <= gain_set[1];
          offset <= offset_set[1];
        end
        if (position == reset_bit) window_reset <= 1'b1;
        position++;
      end
    end
    repeat (20) @(posedge clk);

    // Every line clear of a fault by RECOVERY lines must have been written and ended
    check_coverage();

    if (downs != EXPECTED_DOWNS) fail($sformatf("%0d down events, expected %0d", downs, EXPECTED_DOWNS));
    if (refusals != 1) fail("the refused relock did not happen");
    if (late_answer_due) fail("the late answer did not happen");
    if (accepts != EXPECTED_DOWNS + 2) fail($sformatf("%0d relocks, expected %0d", accepts, EXPECTED_DOWNS + 2));
    if (saturations == 0) fail("no saturated pixel seen");

    $display("det_receiver_tb: %0d starts, %0d ends, %0d downs, %0d samples, %0d saturated, %0d errors",
             starts, ends, downs, samples, saturations, errors);
    if (errors != 0) $fatal(1, "det_receiver_tb FAILED");
    $display("det_receiver_tb PASSED");
    $finish;
  end

  task automatic check_coverage();
    int faults [5] = '{INDEX_SKIP, HEADER_BAD_TWICE + 1, GARBAGE_LINE, SLIP_LINE, RESET_LINE};
    for (int n = 6; n < LINES - 1; n++) begin
      bit quiet = 1'b1;
      foreach (faults[k]) begin
        int window = faults[k] == GARBAGE_LINE || faults[k] == SLIP_LINE ? RECOVERY + 3 : RECOVERY;
        if (n >= faults[k] - 1 && n < faults[k] + window) quiet = 1'b0;
      end
      if (quiet && !ended[n]) fail($sformatf("line %0d was not written and ended", n));
    end
  endtask

endmodule
