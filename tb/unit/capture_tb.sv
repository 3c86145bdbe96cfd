// Self-checking unit testbench of the raw capture unit with the SDRAM model
`timescale 1ns / 1ps

// Transport delay set at run time, so board delays can exceed a pulse width
module transport_delay #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  input  realtime          delay,
  output logic [WIDTH-1:0] q
);

  realtime          times [$];
  logic [WIDTH-1:0] values [$];
  event             pushed;

  initial q = '0;

  always @(d) begin
    times.push_back($realtime + delay);
    values.push_back(d);
    ->pushed;
  end

  initial forever begin
    if (times.size() == 0) begin
      @(pushed);
    end else begin
      if (times[0] > $realtime) #(times[0] - $realtime);
      q = values[0];
      void'(times.pop_front());
      void'(values.pop_front());
    end
  end

endmodule

module capture_tb;

  import asm_pkg::*;
  import capture_pkg::*;

  parameter int REFRESH_INTERVAL = 960;

  // Board and clock figures, overridable for the corner runs
  realtime read_phase = 1.0;     // sdram_rd after sys
  realtime board_out  = 2.5;     // sys edge to SDRAM pin, clock and commands alike
  realtime board_in   = 2.1;     // SDRAM pin to the input register
  realtime dq_route   = 3.0;     // write data route to the pad, beyond board_out

  // Bad inputs that each check must catch
  string inject = "";

  int errors = 0;
  int checks = 0;

  // With a bad input the first failure ends the run
  bit stop_at_first = 1'b0;

  task automatic fail(input string what);
    errors++;
    $display("%0t ERROR %s", $realtime, what);
    if (stop_at_first) $fatal(1, "RESULT capture: FAIL at the first error");
  endtask

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) fail(what);
  endtask

  // Clocks
  logic sys_clk = 1'b0, sdram_rd_clk;
  logic [1:0] det_clk = '0;

  always #4.0 sys_clk = ~sys_clk;
  transport_delay u_read_clock (.d(sys_clk), .delay(read_phase), .q(sdram_rd_clk));
  always #6.25 det_clk[0] = ~det_clk[0];
  always #6.2506 det_clk[1] = ~det_clk[1];

  // Resets, held by the testbench and synchronized like clock_reset does it
  logic sys_hold = 1'b1, sdram_rd_hold = 1'b1;
  logic [1:0] det_hold = '1;
  logic sys_rst, sdram_rd_rst;
  logic [1:0] det_rst;

  reset_sync u_sys_reset (.clk(sys_clk), .rst_in(sys_hold), .rst_out(sys_rst));
  reset_sync u_rd_reset (.clk(sdram_rd_clk), .rst_in(sys_hold || sdram_rd_hold), .rst_out(sdram_rd_rst));
  reset_sync u_det_a_reset (.clk(det_clk[0]), .rst_in(det_hold[0]), .rst_out(det_rst[0]));
  reset_sync u_det_b_reset (.clk(det_clk[1]), .rst_in(det_hold[1]), .rst_out(det_rst[1]));

  // Receiver ports
  logic [1:0]            sample_valid = '0;
  logic [1:0][7:0]       sample_index = '0;
  logic [1:0][7:0][7:0]  sample_raw = '0;
  logic [1:0]            event_valid = '0;
  line_event_t [1:0]     line_event = '0;
  logic [1:0][7:0][15:0] event_crc = '0;
  logic [1:0][7:0]       event_crc_match = '0;
  logic [1:0]            event_index_assumed = '0;
  logic [1:0]            locked = '0;
  logic                  trigger_in = 1'b0;

  // Register and readout ports
  logic         capture_req = 1'b0, capture_ack;
  reg_request_t capture_request = '0;
  reg_reply_t   capture_reply;

  logic        readout_request = 1'b0, readout_slot = 1'b0;
  logic [15:0] readout_first = '0;
  logic [2:0]  readout_count = '0;
  logic        readout_accept, readout_refuse;
  logic        record_valid, record_end, record_abort, record_ready = 1'b0;
  logic [7:0]  record_data;
  logic        sdram_ready, capture_active, capture_done;

  // SDRAM pins
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba, sdram_dqm;
  logic [12:0] sdram_a;
  logic [15:0] sdram_dq_out, sdram_dq_tristate, sdram_dq_in;

  capture_unit #(.REFRESH_INTERVAL(REFRESH_INTERVAL)) dut (
    .sys_clk(sys_clk), .sys_rst(sys_rst), .sdram_rd_clk(sdram_rd_clk), .sdram_rd_rst(sdram_rd_rst),
    .det_clk(det_clk), .det_rst(det_rst),
    .sample_valid(sample_valid), .sample_index(sample_index), .sample_raw(sample_raw),
    .event_valid(event_valid), .line_event(line_event), .event_crc(event_crc),
    .event_crc_match(event_crc_match), .event_index_assumed(event_index_assumed),
    .locked(locked), .trigger_in(trigger_in),
    .capture_req(capture_req), .capture_request(capture_request),
    .capture_ack(capture_ack), .capture_reply(capture_reply),
    .readout_request(readout_request), .readout_slot(readout_slot),
    .readout_first(readout_first), .readout_count(readout_count),
    .readout_accept(readout_accept), .readout_refuse(readout_refuse),
    .record_valid(record_valid), .record_data(record_data), .record_end(record_end),
    .record_abort(record_abort), .record_ready(record_ready),
    .sdram_ready(sdram_ready), .capture_active(capture_active), .capture_done(capture_done),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm),
    .sdram_dq_out(sdram_dq_out), .sdram_dq_tristate(sdram_dq_tristate), .sdram_dq_in(sdram_dq_in)
  );

  // Board: clock, commands and write data reach the SDRAM board_out after
  // their sys edge, read data reach the input register board_in after the
  // SDRAM pin. The testbench can replace a command to feed the model's
  // checks a bad sequence.
  logic        model_clk;
  logic [21:0] pin_command, chosen_command, model_command;
  logic [15:0] model_dq_in, model_dq_out;
  logic        model_dq_drive, fpga_drive_at_model;
  logic        inject_active = 1'b0;
  logic [21:0] inject_command = '0;
  logic        block_refresh = 1'b0;

  assign pin_command = {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                        sdram_ba, sdram_a, sdram_dqm};

  always_comb begin
    chosen_command = inject_active ? inject_command : pin_command;
    // A blocked REFRESH becomes a NOP
    if (block_refresh && chosen_command[20:17] == 4'b0001) chosen_command[20:17] = 4'b0111;
  end

  logic fpga_drive;
  assign fpga_drive = !sdram_dq_tristate[0];

  transport_delay u_clock_out (.d(sdram_clk), .delay(board_out), .q(model_clk));
  transport_delay #(.WIDTH(22)) u_command_out (.d(chosen_command), .delay(board_out), .q(model_command));
  realtime data_out;
  assign data_out = board_out + dq_route;
  transport_delay #(.WIDTH(16)) u_data_out (.d(sdram_dq_out), .delay(data_out), .q(model_dq_in));
  transport_delay u_drive_out (.d(fpga_drive), .delay(data_out), .q(fpga_drive_at_model));

  logic [15:0] pin_dq;
  assign pin_dq = model_dq_drive ? model_dq_out : model_dq_in;
  transport_delay #(.WIDTH(16)) u_data_in (.d(pin_dq), .delay(board_in), .q(sdram_dq_in));

  sdram_model u_sdram (
    .clk(model_clk), .cke(model_command[21]), .cs_n(model_command[20]),
    .ras_n(model_command[19]), .cas_n(model_command[18]), .we_n(model_command[17]),
    .ba(model_command[16:15]), .a(model_command[14:2]), .dqm(model_command[1:0]),
    .dq_in(model_dq_in), .dq_out(model_dq_out), .dq_drive(model_dq_drive)
  );

  always @(u_sdram.error_count) begin
    if (stop_at_first && u_sdram.error_count != 0) $fatal(1, "RESULT capture: FAIL, SDRAM model fault");
  end

  // Bus contention at the SDRAM pins
  always @(posedge model_clk) begin
    if (model_dq_drive && fpga_drive_at_model) fail("both ends drive DQ");
  end

  // Refresh spacing seen at the SDRAM
  realtime last_refresh_seen = 0.0, longest_refresh_gap = 0.0;
  bit      refresh_gap_open = 1'b0;
  int      refreshes_seen = 0;

  always @(posedge model_clk) begin
    if (model_command[21] && model_command[20:17] == 4'b0001 && u_sdram.init_state == u_sdram.READY) begin
      if (refresh_gap_open && $realtime - last_refresh_seen > longest_refresh_gap)
        longest_refresh_gap = $realtime - last_refresh_seen;
      last_refresh_seen = $realtime;
      refresh_gap_open  = 1'b1;
      refreshes_seen++;
    end
  end

  // Detector content, a function of beamlet, line and pixel
  function automatic logic [7:0] pixel(input int beamlet, input int line, input int k);
    int unsigned h;
    h = (line * 2654435761) ^ (beamlet * 40503) ^ (k * 97);
    h = h ^ (h >> 13);
    return 8'(h + k);
  endfunction

  function automatic logic [31:0] stage(input int line);
    return 32'(line) * 32'd7 + 32'h0010_0000;
  endfunction

  function automatic logic [15:0] line_crc(input int beamlet, input int line);
    logic [15:0] c;
    c = 16'hFFFF;
    for (int k = 0; k < 256; k++) c = crc16_byte(c, pixel(beamlet, line, k));
    return c;
  endfunction

  // Some lines carry a failed CRC or an assumed index, so the flags are exercised
  function automatic bit crc_matches(input int line);
    return line % 5 != 3;
  endfunction

  function automatic bit index_assumed(input int line);
    return line % 7 == 2;
  endfunction

  function automatic logic [15:0] received_crc(input int beamlet, input int line);
    return crc_matches(line) ? line_crc(beamlet, line) : line_crc(beamlet, line) ^ 16'h00FF;
  endfunction

  // Expected record
  typedef logic [7:0] record_t [272];

  function automatic record_t expected_record(input int beamlet, input int line, input bit first);
    record_t r;
    logic [15:0] c;
    r[0] = 8'h52;
    r[1] = 8'h43;
    r[2] = 8'(beamlet);
    r[3] = {5'd0, first, index_assumed(line), crc_matches(line)};
    {r[4], r[5], r[6], r[7]}   = 32'(line);
    {r[8], r[9], r[10], r[11]} = stage(line);
    {r[12], r[13]}             = received_crc(beamlet, line);
    c = 16'hFFFF;
    for (int i = 0; i < 14; i++) c = crc16_byte(c, r[i]);
    {r[14], r[15]} = c;
    for (int k = 0; k < 256; k++) r[16 + k] = pixel(beamlet, line, k);
    return r;
  endfunction

  // Receiver model, one per group, with the event and sample timing of the
  // receiver: START at the line start, pixel k at 8 + 2k cycles, END of the
  // previous line at 70 cycles once the next header has been checked.
  localparam int LINE_CYCLES = 512;

  int  line_base [2] = '{1000, 2300};
  bit  lose_request [2] = '{0, 0};
  int  relock_delay [2] = '{0, 0};
  int  current_line [2];
  int  lines_written [2] = '{0, 0};

  task automatic drive_group(input int g);
    longint t;
    bit     up;
    int     first_written;
    bit     written [4];
    int     relock_at;
    t  = 0;
    up = 1'b0;
    first_written = 1 << 30;
    relock_at = line_base[g] + 2;
    for (int i = 0; i < 4; i++) written[i] = 1'b0;

    forever begin
      int line, position, pixel_line, pixel_offset;
      @(negedge det_clk[g]);
      sample_valid[g] = 1'b0;
      event_valid[g]  = 1'b0;

      line     = line_base[g] + int'(t / LINE_CYCLES);
      position = int'(t % LINE_CYCLES);
      current_line[g] = line;

      // Loss or reset
      if (det_rst[g] || lose_request[g]) begin
        if (up && lose_request[g] && !det_rst[g]) begin
          event_valid[g]     = 1'b1;
          line_event[g].kind = EVENT_DOWN;
        end
        up = 1'b0;
        locked[g] = 1'b0;
        for (int i = 0; i < 4; i++) written[i] = 1'b0;
        lose_request[g] = 1'b0;
        relock_at = line + relock_delay[g];
      end

      // Relock accepted mid-line, writing from the next line
      if (!up && !det_rst[g] && line >= relock_at && position == 40) begin
        up = 1'b1;
        locked[g] = 1'b1;
        first_written = line + 1;
      end

      if (position == 0) begin
        written[line % 4] = up && line >= first_written;
        if (written[line % 4]) begin
          event_valid[g]      = 1'b1;
          line_event[g].kind  = EVENT_START;
          line_event[g].line  = 32'(line);
        end
      end

      if (position == 70 && up && written[(line - 1) % 4]) begin
        event_valid[g]          = 1'b1;
        line_event[g].kind      = EVENT_END;
        line_event[g].line      = 32'(line - 1);
        line_event[g].stage     = stage(line - 1);
        line_event[g].crc_pass  = '0;
        event_index_assumed[g]  = index_assumed(line - 1);
        for (int lane = 0; lane < 8; lane++) begin
          event_crc[g][lane]       = received_crc(8 * g + lane, line - 1);
          event_crc_match[g][lane] = crc_matches(line - 1);
        end
        lines_written[g]++;
      end

      // Pixels, continuous from line to line
      pixel_line   = line_base[g] + int'((t - 8) / LINE_CYCLES);
      pixel_offset = int'((t - 8) % LINE_CYCLES);
      if (t >= 8 && pixel_offset % 2 == 0 && up && written[pixel_line % 4]) begin
        sample_valid[g] = 1'b1;
        sample_index[g] = 8'(pixel_offset / 2);
        for (int lane = 0; lane < 8; lane++)
          sample_raw[g][lane] = pixel(8 * g + lane, pixel_line, pixel_offset / 2);
      end

      t++;
    end
  endtask

  // Register master, driven and sampled on the falling sys edge
  task automatic register_access(input bit write, input logic [15:0] address,
                                 input logic [31:0] wdata, output logic [31:0] rdata,
                                 output bit error);
    @(negedge sys_clk);
    capture_req     = 1'b1;
    capture_request = '{write: write, addr: address, wdata: wdata};
    do @(negedge sys_clk); while (!capture_ack);
    rdata = capture_reply.rdata;
    error = capture_reply.error;
    capture_req = 1'b0;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] wdata,
                                input bit expect_error, input logic [31:0] expect_code);
    logic [31:0] rdata;
    bit error;
    register_access(1'b1, address, wdata, rdata, error);
    check(error == expect_error && (!error || rdata == expect_code),
          $sformatf("write 0x%04h = %0d gave error %0d code %0d", address, wdata, error, rdata));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    bit error;
    register_access(1'b0, address, 32'd0, value, error);
    check(!error, $sformatf("read 0x%04h gave an error", address));
  endtask

  // Readout master with random gaps in record_ready. The result counts whole
  // records and reports a refusal (-1) or an abort.
  logic [7:0] received [$];
  int         received_records;
  bit         received_abort;

  task automatic readout(input bit slot, input int first, input int count, output int result,
                         input int stop_after_bytes = -1);
    received.delete();
    received_records = 0;
    received_abort   = 1'b0;
    @(negedge sys_clk);
    readout_request = 1'b1;
    readout_slot    = slot;
    readout_first   = 16'(first);
    readout_count   = 3'(count);
    do @(negedge sys_clk); while (!readout_accept && !readout_refuse);
    readout_request = 1'b0;
    if (readout_refuse) begin
      result = -1;
      return;
    end
    forever begin
      if (stop_after_bytes >= 0 && received.size() == stop_after_bytes) begin
        record_ready = 1'b0;
        result = 0;
        return;
      end
      record_ready = ($urandom % 5) != 0;
      if (record_valid && record_ready) begin
        if (record_abort) begin
          received_abort = 1'b1;
          @(negedge sys_clk);
          break;
        end
        received.push_back(record_data);
        if (record_end) received_records++;
        if (record_end && received_records == count) begin
          @(negedge sys_clk);
          break;
        end
      end
      @(negedge sys_clk);
    end
    record_ready = 1'b0;
    result = received_records;
  endtask

  // Continue a readout left with stop_after_bytes
  task automatic readout_continue(input int count, output int result);
    forever begin
      @(negedge sys_clk);
      record_ready = ($urandom % 5) != 0;
      if (record_valid && record_ready) begin
        if (record_abort) begin
          received_abort = 1'b1;
          break;
        end
        received.push_back(record_data);
        if (record_end) received_records++;
        if (record_end && received_records == count) break;
      end
    end
    @(negedge sys_clk);
    record_ready = 1'b0;
    result = received_records;
  endtask

  // Check received records byte for byte. Lines must rise by one from
  // record to record, except across an allowed gap.
  int last_line_checked;
  int record_lines [2][int];
  int checked_slot;

  task automatic check_records(input int beamlet, input int first_record, input int count,
                               input int expected_first_line, input bit allow_gap);
    int line;
    check(received.size() == 272 * count,
          $sformatf("beamlet %0d: %0d bytes for %0d records", beamlet, received.size(), count));
    for (int n = 0; n < count && 272 * (n + 1) <= received.size(); n++) begin
      record_t want;
      int base, mismatches;
      base = 272 * n;
      line = int'({received[base + 4], received[base + 5], received[base + 6], received[base + 7]});
      if (expected_first_line >= 0 && n == 0) begin
        check(line == expected_first_line,
              $sformatf("beamlet %0d record %0d: line %0d, expected %0d", beamlet, first_record, line,
                        expected_first_line));
      end else if (n > 0) begin
        check(line == last_line_checked + 1 || allow_gap && line > last_line_checked + 1,
              $sformatf("beamlet %0d record %0d: line %0d after line %0d", beamlet, first_record + n,
                        line, last_line_checked));
      end
      last_line_checked = line;
      record_lines[checked_slot][first_record + n] = line;
      want = expected_record(beamlet, line, first_record + n == 0);
      if (inject == "readout" && n == 0) want[100] = ~want[100];
      mismatches = 0;
      for (int i = 0; i < 272; i++) begin
        if (received[base + i] !== want[i]) begin
          if (mismatches < 4)
            $display("  byte %0d: read 0x%02h, expected 0x%02h", i, received[base + i], want[i]);
          mismatches++;
        end
      end
      check(mismatches == 0, $sformatf("beamlet %0d record %0d (line %0d): %0d bytes differ",
                                       beamlet, first_record + n, line, mismatches));
    end
  endtask

  // Read a whole slot in readouts of up to five records and check it
  task automatic read_slot(input bit slot, input int beamlet, input int count,
                           input int expected_first_line, input bit allow_gap);
    int result;
    for (int first = 0; first < count; first += 5) begin
      int n;
      n = count - first < 5 ? count - first : 5;
      readout(slot, first, n, result);
      checked_slot = slot;
      check(result == n, $sformatf("readout of slot %0d from %0d gave %0d records", slot, first, result));
      check_records(beamlet, first, n, first == 0 ? expected_first_line : -1, allow_gap);
    end
  endtask

  task automatic wait_done(input int timeout_us);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + real'(timeout_us) * 1000.0;
    do begin
      #(1000.0);
      register_read(16'h0803, status);
    end while (status[1:0] != 2'd3 && $realtime < limit);
    check(status[1:0] == 2'd3, "capture did not finish");
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value,
                                 input string what);
    logic [31:0] rdata;
    register_read(address, rdata);
    check(rdata == value, $sformatf("%s: read %0d, expected %0d", what, rdata, value));
  endtask

  // Model faults fed on purpose: a READ to a closed bank, a READ too soon
  // after ACTIVE, and refreshes held back.
  task automatic inject_commands();
    wait (sdram_ready);
    #(20_000.0);
    @(posedge sys_clk);
    // Just after a refresh every bank is closed
    wait (dut.u_controller.issue_refresh);
    repeat (12) @(posedge sys_clk);
    if (inject == "closed_row") begin
      inject_command = {1'b1, 4'b0101, 2'd1, 13'd0, 2'b00};
      inject_active  = 1'b1;
      @(posedge sys_clk);
      inject_active  = 1'b0;
    end else if (inject == "tRCD") begin
      inject_command = {1'b1, 4'b0011, 2'd2, 13'd5, 2'b00};
      inject_active  = 1'b1;
      @(posedge sys_clk);
      inject_command = {1'b1, 4'b0101, 2'd2, 13'd0, 2'b00};
      @(posedge sys_clk);
      inject_command = {1'b1, 4'b0111, 2'd0, 13'd0, 2'b00};
      repeat (8) @(posedge sys_clk);
      inject_command = {1'b1, 4'b0010, 2'd2, 13'd0, 2'b00};
      @(posedge sys_clk);
      inject_active  = 1'b0;
    end else if (inject == "refresh") begin
      u_sdram.scale_refresh_check(256, 2_000_000.0);
      block_refresh = 1'b1;
    end
  endtask

  // Bus use at the SDRAM pins while a full-depth capture runs
  bit     measuring = 1'b0;
  longint bus_cycles = 0, write_commands = 0, active_commands = 0, precharge_commands = 0;
  longint refresh_commands = 0;
  realtime first_write = -1.0, last_write = 0.0;

  always @(posedge model_clk) begin
    if (measuring) begin
      bus_cycles++;
      if (model_command[21] && model_command[20:17] == 4'b0100) begin
        write_commands++;
        if (first_write < 0.0) first_write = $realtime;
        last_write = $realtime;
      end
      if (model_command[21] && model_command[20:17] == 4'b0011) active_commands++;
      if (model_command[21] && model_command[20:17] == 4'b0010) precharge_commands++;
      if (model_command[21] && model_command[20:17] == 4'b0001) refresh_commands++;
    end
  end

  // Two beamlets of two groups for the whole depth at the 6.4 us line
  // period, with the first and last records of each slot read back
  task automatic full_depth(input int lines);
    realtime started, ended;
    real seconds, written_rate, data_share;
    longint written_words;
    int result, first_line;
    logic [31:0] status;

    register_write(16'h0800, 32'h0000_1C13, 1'b0, 32'd0);    // slot 0 beamlet 3, slot 1 beamlet 12
    register_write(16'h0801, 32'(lines), 1'b0, 32'd0);
    register_write(16'h0802, 32'd2, 1'b0, 32'd0);
    started   = $realtime;
    measuring = 1'b1;
    do begin
      #(100_000.0);
      register_read(16'h0803, status);
    end while (status[1:0] != 2'd3 && $realtime - started < real'(lines) * 6400.0 * 1.1 + 1.0e6);
    measuring = 1'b0;
    ended = $realtime;
    check(status == 32'd3, $sformatf("full depth: status 0x%0h, expected done without overflow or stop", status));
    expect_register(16'h0804, 32'(lines), "CAPTURE_COUNT_0 full depth");
    expect_register(16'h0805, 32'(lines), "CAPTURE_COUNT_1 full depth");

    for (int slot = 0; slot < 2; slot++) begin
      int beamlet;
      beamlet = slot == 0 ? 3 : 12;
      readout(slot[0], 0, 5, result);
      check(result == 5, $sformatf("full depth: first records of slot %0d", slot));
      checked_slot = slot;
      check_records(beamlet, 0, 5, -1, 1'b0);
      first_line = record_lines[slot][0];
      readout(slot[0], lines - 5, 5, result);
      check(result == 5, $sformatf("full depth: last records of slot %0d", slot));
      check_records(beamlet, lines - 5, 5, -1, 1'b0);
      check(record_lines[slot][lines - 1] - first_line == lines - 1,
            $sformatf("full depth: slot %0d spans lines %0d to %0d, so records were dropped", slot,
                      first_line, record_lines[slot][lines - 1]));
      $display("%0t full depth: slot %0d beamlet %0d, records 0 to %0d hold lines %0d to %0d", $realtime, slot,
               beamlet, lines - 1, first_line, record_lines[slot][lines - 1]);
    end

    // Bursts of 8, rate from the first WRITE to the last
    written_words = write_commands * 8;
    seconds       = (last_write - first_write) * 1.0e-9;
    written_rate  = real'(written_words) * 2.0 / seconds * 1.0e-6;
    data_share    = real'(written_words) / real'(bus_cycles);
    $display("full depth: %0d lines per slot written in %.3f ms, %0d bus cycles, %0d WRITE, %0d ACTIVE, %0d PRECHARGE, %0d REFRESH",
             lines, seconds * 1.0e3, bus_cycles, write_commands, active_commands, precharge_commands,
             refresh_commands);
    $display("full depth: %0d words written, %.2f MB/s, write data on DQ in %.1f %% of cycles",
             written_words, written_rate, 100.0 * data_share);
    $display("full depth: %.2f MB/s against 80 MB/s of pixels and 175 MB/s usable at 125 MHz",
             written_rate);
    check(written_words == longint'(lines) * 2 * 136,
          $sformatf("full depth: %0d words written, expected %0d", written_words, longint'(lines) * 2 * 136));
    check(written_rate < 175.0, "full depth: write rate above the usable 175 MB/s");
  endtask

  // Test sequence
  string phase_text;
  int first_line_a, first_line_b, result, gaps;
  int cut_lines [2];
  int old_lines [5];
  int full_lines;
  logic [31:0] value;

  initial begin
    void'($value$plusargs("inject=%s", inject));
    stop_at_first = inject != "" || $test$plusargs("stop_at_first");
    if ($test$plusargs("board_min")) begin
      board_out = 1.5;
      board_in  = 1.8;
      dq_route  = 1.0;
    end
    if ($test$plusargs("board_max")) begin
      board_out = 3.6;
      board_in  = 2.5;
      dq_route  = 5.0;
    end
    if ($value$plusargs("read_phase=%s", phase_text)) read_phase = phase_text.atoreal();
    if ($value$plusargs("dq_route=%s", phase_text)) dq_route = phase_text.atoreal();
    $display("capture_tb: sdram_rd phase %.2f ns, board out %.2f ns, in %.2f ns, write data route %.2f ns, inject '%s'",
             read_phase, board_out, board_in, dq_route, inject);

    fork
      drive_group(0);
      drive_group(1);
    join_none

    if (inject != "" && inject != "readout") begin
      fork
        inject_commands();
      join_none
    end

    // Power-up
    #(100.0);
    sys_hold      = 1'b0;
    sdram_rd_hold = 1'b0;
    #(200.0);
    det_hold = '0;
    wait (sdram_ready);
    $display("%0t SDRAM ready", $realtime);

    if ($value$plusargs("full_depth=%d", full_lines)) begin
      full_depth(full_lines);
      #(1000.0);
      check(u_sdram.error_count == 0, $sformatf("%0d SDRAM model faults", u_sdram.error_count));
      $display("RESULT capture full depth: %0d checks, %0d failures, %0d model faults, %0d refreshes",
               checks, errors, u_sdram.error_count, u_sdram.refresh_count);
      if (errors != 0) $fatal(1, "RESULT capture: FAIL");
      $display("RESULT capture: PASS");
      $finish;
    end

    // Registers
    expect_register(16'h0801, 32'd61_680, "CAPTURE_LINES after reset");
    expect_register(16'h0803, 32'd0, "CAPTURE_STATUS after reset");
    register_write(16'h0801, 32'd0, 1'b1, 32'd1);
    register_write(16'h0801, 32'd61_681, 1'b1, 32'd1);
    register_write(16'h0803, 32'd0, 1'b1, 32'd1);
    register_write(16'h0807, 32'd0, 1'b1, 32'd2);
    register_write(16'h0802, 32'd1, 1'b1, 32'd1);
    register_write(16'h0802, 32'd3, 1'b1, 32'd1);
    register_write(16'h0802, 32'd4, 1'b1, 32'd1);

    // Two beamlets in two groups, armed and triggered
    register_write(16'h0800, 32'h0000_1C13, 1'b0, 32'd0);    // slot 0 beamlet 3, slot 1 beamlet 12
    register_write(16'h0801, 32'd8, 1'b0, 32'd0);
    register_write(16'h0802, 32'd1, 1'b0, 32'd0);
    expect_register(16'h0803, 32'd1, "armed");
    register_write(16'h0800, 32'h0000_1C13, 1'b1, 32'd1);
    register_write(16'h0802, 32'd2, 1'b1, 32'd1);
    readout(1'b0, 0, 1, result);
    check(result == -1, "readout while armed not refused");
    #(3000.0);
    trigger_in = 1'b1;
    first_line_a = current_line[0] + 1;
    first_line_b = current_line[1] + 1;
    #(100.0);
    trigger_in = 1'b0;
    wait_done(200);
    expect_register(16'h0804, 32'd8, "CAPTURE_COUNT_0");
    expect_register(16'h0805, 32'd8, "CAPTURE_COUNT_1");
    expect_register(16'h0806, 32'd1, "TRIGGER_COUNT");
    expect_register(16'h0803, 32'd3, "done");
    read_slot(1'b0, 3, 8, -1, 1'b0);
    check(last_line_checked - 7 - first_line_a inside {[0:1]}, "slot 0 did not start at the trigger");
    read_slot(1'b1, 12, 8, -1, 1'b0);
    check(last_line_checked - 7 - first_line_b inside {[0:1]}, "slot 1 did not start at the trigger");
    $display("%0t two groups: done", $realtime);

    // Two beamlets of one group, started at once
    register_write(16'h0800, 32'h0000_1615, 1'b0, 32'd0);    // beamlets 5 and 6
    register_write(16'h0801, 32'd6, 1'b0, 32'd0);
    register_write(16'h0802, 32'd2, 1'b0, 32'd0);
    wait_done(200);
    read_slot(1'b0, 5, 6, -1, 1'b0);
    read_slot(1'b1, 6, 6, -1, 1'b0);
    $display("%0t one group: done", $realtime);

    // Relock of group A mid-record: a det reset at pixel 100, then a loss
    // without reset later. Only whole records may follow.
    register_write(16'h0800, 32'h0000_1912, 1'b0, 32'd0);    // beamlets 2 and 9
    register_write(16'h0801, 32'd12, 1'b0, 32'd0);
    register_write(16'h0802, 32'd2, 1'b0, 32'd0);
    #(3.0 * 6400.0);
    wait (dut.g_group[0].u_tap.g_slot[0].collecting);
    #(100 * 2 * 12.5);
    cut_lines[0] = dut.g_group[0].u_tap.g_slot[0].collect_line;
    relock_delay[0] = 2;
    det_hold[0] = 1'b1;
    #(200.0);
    det_hold[0] = 1'b0;
    #(5.0 * 6400.0);
    wait (dut.g_group[0].u_tap.g_slot[0].collecting);
    #(200 * 2 * 12.5);
    cut_lines[1] = dut.g_group[0].u_tap.g_slot[0].collect_line;
    lose_request[0] = 1'b1;
    wait_done(400);
    read_slot(1'b0, 2, 12, -1, 1'b1);
    gaps = 0;
    for (int n = 0; n < 12; n++) begin
      check(record_lines[0][n] != cut_lines[0] && record_lines[0][n] != cut_lines[1],
            $sformatf("record %0d holds line %0d, which was cut", n, record_lines[0][n]));
      if (n > 0 && record_lines[0][n] != record_lines[0][n - 1] + 1) gaps++;
    end
    check(gaps == 2, $sformatf("%0d gaps in the lines of beamlet 2, expected 2", gaps));
    for (int n = 0; n < 5; n++) old_lines[n] = record_lines[0][n];
    read_slot(1'b1, 9, 12, -1, 1'b0);
    $display("%0t relock: done", $realtime);

    // Capture start while a readout streams: the readout ends with the old
    // records, the capture then overwrites from record 0, and readouts are
    // refused until it is done.
    readout(1'b0, 0, 5, result, 2);
    register_write(16'h0801, 32'd5, 1'b0, 32'd0);
    register_write(16'h0802, 32'd2, 1'b0, 32'd0);
    expect_register(16'h0803, 32'd2, "running during the readout");
    // Long enough for a capture that did not wait to overwrite records 3
    // and 4, which are not yet in the readout buffer
    #(7.0 * 6400.0);
    readout_continue(5, result);
    check(result == 5, "readout cut by the capture start");
    checked_slot = 0;
    check_records(2, 0, 5, -1, 1'b1);
    for (int n = 0; n < 5; n++)
      check(record_lines[0][n] == old_lines[n], "readout during the start did not return the old records");
    readout(1'b1, 0, 1, result);
    check(result == -1, "readout while running not refused");
    wait_done(200);
    read_slot(1'b0, 2, 5, -1, 1'b0);
    check(record_lines[0][0] > old_lines[4], "record 0 not overwritten by the new capture");
    expect_register(16'h0804, 32'd5, "CAPTURE_COUNT_0 after the overwrite");
    $display("%0t capture during readout: done", $realtime);

    // Full write load with the refresh check at full rate over 256 rows
    if (inject != "refresh") u_sdram.scale_refresh_check(256, 2_000_000.0);
    register_write(16'h0800, 32'h0000_1E17, 1'b0, 32'd0);    // beamlets 7 and 14
    register_write(16'h0801, 32'd400, 1'b0, 32'd0);
    register_write(16'h0802, 32'd2, 1'b0, 32'd0);
    wait_done(3000);
    expect_register(16'h0803, 32'd3, "full load without overflow");
    expect_register(16'h0804, 32'd400, "CAPTURE_COUNT_0 full load");
    expect_register(16'h0805, 32'd400, "CAPTURE_COUNT_1 full load");
    readout(1'b0, 395, 5, result);
    check(result == 5, "full load readout");
    checked_slot = 0;
    check_records(7, 395, 5, -1, 1'b0);
    readout(1'b1, 0, 5, result);
    checked_slot = 1;
    check_records(14, 0, 5, -1, 1'b0);
    $display("%0t full load: %0d refreshes, longest gap %.0f ns", $realtime, refreshes_seen,
             longest_refresh_gap);
    check(longest_refresh_gap <= real'(REFRESH_INTERVAL + 16) * 8.0, "refresh gap too long");
    u_sdram.retention = 64_000_000.0;

    // sdram_rd reset during a readout ends it with an abort
    readout(1'b1, 0, 5, result, 300);
    sdram_rd_hold = 1'b1;
    readout_continue(5, result);
    check(received_abort && result == 1, $sformatf("sdram_rd reset: abort %0d after %0d records",
                                                   received_abort, result));
    readout(1'b1, 0, 1, result);
    check(result == 0 && received_abort, "readout during the sdram_rd reset not aborted");
    sdram_rd_hold = 1'b0;
    #(100.0);
    readout(1'b1, 0, 5, result);
    check_records(14, 0, 5, -1, 1'b0);

    // sys reset: counts cleared, SDRAM initialized again, records kept
    sys_hold = 1'b1;
    #(200.0);
    sys_hold = 1'b0;
    // A register access in the first cycle after the reset ends
    wait (!sys_rst);
    capture_req     = 1'b1;
    capture_request = '{write: 1'b0, addr: 16'h0801, wdata: 32'd0};
    do @(negedge sys_clk); while (!capture_ack);
    capture_req = 1'b0;
    check(!capture_reply.error && capture_reply.rdata == 32'd61_680,
          "CAPTURE_LINES in the first cycle after the sys reset");
    check(!sdram_ready, "SDRAM ready straight after a sys reset");
    wait (sdram_ready);
    expect_register(16'h0803, 32'd0, "status after the sys reset");
    expect_register(16'h0804, 32'd0, "count after the sys reset");
    readout(1'b0, 395, 5, result);
    check_records(7, 395, 5, -1, 1'b0);

    // Results
    #(1000.0);
    check(u_sdram.error_count == 0, $sformatf("%0d SDRAM model faults", u_sdram.error_count));
    $display("RESULT capture: %0d checks, %0d failures, %0d model faults, %0d refreshes",
             checks, errors, u_sdram.error_count, u_sdram.refresh_count);
    if (errors != 0) $fatal(1, "RESULT capture: FAIL");
    $display("RESULT capture: PASS");
    $finish;
  end

  initial begin
    realtime limit;
    limit = $value$plusargs("full_depth=%d", full_lines) ? real'(full_lines) * 6400.0 * 1.2 + 20_000_000.0
                                                         : 20_000_000.0;
    #(limit);
    $fatal(1, "RESULT capture: FAIL, time-out");
  end

endmodule
