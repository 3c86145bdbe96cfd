// Row engine testbench: behavioural line buffer and line window, a map engine
// stand-in that plays the plans and quads of a case, and two link models
// with row credits. Everything the links receive goes to a text file, which
// gather_cases.py checks.
module gather_row_tb;

  import asm_pkg::*;

  localparam int MAX_ROWS  = 64;
  localparam int MAX_LINES = 160;
  localparam int PACKET_CYCLES = 490;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // Case
  string case_dir, out_path;
  int    rows, lines, first_line, line_cycles, end_delay, skew_b;
  int    down_from [2] = '{-1, -1};
  int    down_to [2] = '{-1, -1};
  int    stall_row = -1, stall_quad = 0, stall_cycles = 0, stall_half = 0;
  int    link_down [4][3];
  int    link_down_count = 0;
  int    gap_percent = 5;

  logic [35:0]  line_words [MAX_LINES * 16 * 64];
  logic [79:0]  line_status [MAX_LINES];
  logic [146:0] plans [MAX_ROWS];
  logic [305:0] quad_words [MAX_ROWS * 960];

  // DUT
  logic                        plan_valid, plan_ready;
  row_plan_t                   plan;
  logic                        row_start, row_skip, row_flush;
  logic [1:0]                  quad_valid_in, quad_ready;
  quad_coord_t [1:0]           quad;
  logic [1:0][31:0][31:0]      slot_tag;
  logic [1:0][31:0][7:0]       slot_readable;
  logic [1:0][31:0][31:0]      slot_stage;
  logic [1:0][31:0]            line_writing, line_ended, ended_stage;
  logic [1:0]                  group_up;
  logic [15:0][3:0]            read_enable;
  logic [15:0][3:0][8:0]       read_address;
  logic [15:0][3:0][35:0]      read_data;
  logic [1:0]                  link_ready;
  logic [1:0][2:0]             link_row_credits;
  logic [1:0]                  quad_valid, quad_start;
  logic [1:0][31:0]            quad_data;
  logic [1:0]                  header_valid;
  row_header_t [1:0]           header;
  logic [1:0]                  row_lost;
  logic                        row_done;
  logic [15:0]                 row_cycles, worst_row, rows_skipped;
  logic [31:0]                 next_first;

  row_engine dut (.*);

  int now = 0;
  int errors = 0;
  always_ff @(posedge clk) now <= now + 1;

  // Line buffer, same read timing as the EBR banks with output register
  logic [35:0] banks [16][4][512];
  logic [15:0][3:0][35:0] read_word;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      for (int k = 0; k < 4; k++) begin
        if (read_enable[b][k]) read_word[b][k] <= banks[b][k][read_address[b][k]];
      end
    end
    read_data <= read_word;
  end

  // Line window. Line n of a group starts at n * line_cycles (group B later
  // by skew_b), its words are written at once, and it ends with its CRC
  // known end_delay cycles into the next line. Inputs of the DUT change on
  // the falling edge.
  task automatic start_line(input int g, input int n);
    int line, slot;
    line = first_line + n;
    slot = line % 32;
    for (int lane = 0; lane < 8; lane++) begin
      for (int word = 0; word < 64; word++) begin
        banks[8 * g + lane][{slot[0], word[0]}][{slot[4:1], word[5:1]}]
          = line_words[(n * 16 + 8 * g + lane) * 64 + word];
      end
    end
    slot_tag[g][slot]      = line;
    slot_readable[g][slot] = '0;
    slot_stage[g][slot]    = g == 0 ? line_status[n][63:32] : line_status[n][31:0];
    line_writing[g]        = line;
  endtask

  task automatic end_line(input int g, input int n);
    int line, slot;
    line = first_line + n;
    slot = line % 32;
    slot_readable[g][slot] = line_status[n][64 + 8 * g +: 8];
    line_ended[g]          = line;
    ended_stage[g]         = slot_stage[g][slot];
  endtask

  function automatic logic group_down(input int g, input int n);
    return first_line + n >= down_from[g] && first_line + n < down_to[g];
  endfunction

  always @(negedge clk) begin
    if (!rst) begin
      for (int g = 0; g < 2; g++) begin
        int t, n;
        t = now - (g == 1 ? skew_b : 0);
        if (t >= 0 && t % line_cycles == 0) begin
          n = t / line_cycles;
          if (n < lines) begin
            group_up[g] = !group_down(g, n);
            if (!group_down(g, n)) start_line(g, n);
          end
        end
        if (t >= 0 && t % line_cycles == end_delay) begin
          n = t / line_cycles - 1;
          if (n >= 0 && n < lines && !group_down(g, n)) end_line(g, n);
        end
      end
    end
  end

  // Map engine stand-in
  int  next_plan = 0;
  logic pending = 1'b0;
  int  pending_row;
  int  half_row [2];
  int  half_count [2];
  logic [1:0] half_active = '0;
  int  stall_left = 0;

  assign plan_valid = !rst && next_plan < rows && !pending;
  assign plan       = plans[next_plan < rows ? next_plan : 0];

  always_ff @(posedge clk) begin
    if (plan_valid && plan_ready) begin
      pending     <= 1'b1;
      pending_row <= next_plan;
      next_plan   <= next_plan + 1;
    end
    if (row_start) begin
      if (!pending) $fatal(1, "RESULT gather_row_tb: FAIL, row_start without an accepted plan");
      pending <= 1'b0;
      if (!row_skip) begin
        for (int h = 0; h < 2; h++) begin
          half_row[h]   <= pending_row;
          half_count[h] <= 0;
        end
        half_active <= 2'b11;
      end
    end
    for (int h = 0; h < 2; h++) begin
      if (quad_valid_in[h] && quad_ready[h]) begin
        half_count[h] <= half_count[h] + 1;
        if (half_count[h] == HALF_QUADS - 1) half_active[h] <= 1'b0;
        if (h == stall_half && half_row[h] == stall_row && half_count[h] == stall_quad)
          stall_left <= stall_cycles;
      end
    end
    if (stall_left > 0) stall_left <= stall_left - 1;
    if (row_flush) half_active <= 2'b00;
  end

  // Valid stays up until taken, with a gap now and then
  logic [1:0] offer;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst || row_flush) offer[h] <= 1'b0;
      else if (!offer[h] || quad_ready[h]) offer[h] <= ($urandom % 100) >= gap_percent;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_quads
    assign quad_valid_in[h] = half_active[h] && offer[h] && !row_start
                              && !(h == stall_half && stall_left > 0);
    assign quad[h] = quad_words[half_row[h] * 960 + h * 480 + (half_count[h] % 480)];
  end

  // Links: ready windows, row credits and a FIFO that drains a row every
  // PACKET_CYCLES once its header is in. Quads are kept until their header
  // comes, and a reset drops them as the link's FIFO would.
  int  rows_held [2];
  int  quads_held [2];
  int  row_quads [2][$];
  string held_quads [2][$];
  logic [1:0] writing;
  int  drain_timer [2];
  int  file;

  function automatic logic link_up(input int h, input int t);
    for (int i = 0; i < link_down_count; i++) begin
      if (link_down[i][0] == h && t >= link_down[i][1] && t < link_down[i][2]) return 1'b0;
    end
    return 1'b1;
  endfunction

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      link_ready[h]       = !rst && link_up(h, now);
      link_row_credits[h] = link_ready[h] ? 3'(4 - rows_held[h] - int'(writing[h])) : 3'd0;
    end
  end

  always @(negedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!link_ready[h]) begin
        rows_held[h]   = 0;
        quads_held[h]  = 0;
        writing[h]     = 1'b0;
        drain_timer[h] = 0;
        row_quads[h].delete();
        held_quads[h].delete();
      end else begin
        if (quad_valid[h]) begin
          quads_held[h]++;
          if (quad_start[h]) writing[h] = 1'b1;
          held_quads[h].push_back($sformatf("Q %0d %08x %0d", h, quad_data[h], quad_start[h]));
        end
        if (header_valid[h]) begin
          row_quads[h].push_back(int'(header[h].quads_written));
          rows_held[h]++;
          writing[h] = 1'b0;
          while (held_quads[h].size() > 0) $fdisplay(file, "%s", held_quads[h].pop_front());
          $fdisplay(file, "H %0d %02x %04x %08x %08x %08x %08x %08x %04x %03x", h,
                    header[h].flags, header[h].sid, header[h].row, header[h].column_origin,
                    header[h].first, header[h].last, header[h].stage, header[h].mask,
                    header[h].quads_written);
        end
        if (rows_held[h] > 0) begin
          drain_timer[h]++;
          if (drain_timer[h] >= PACKET_CYCLES) begin
            quads_held[h] -= row_quads[h].pop_front();
            rows_held[h]--;
            drain_timer[h] = 0;
          end
        end
        if (quads_held[h] > 4 * HALF_QUADS || rows_held[h] + int'(writing[h]) > 4) begin
          $display("ERROR link %0d FIFO overrun: %0d quads, %0d rows", h, quads_held[h],
                   rows_held[h]);
          errors++;
        end
      end
    end
  end

  // Rows done, and rows lost to a link reset
  int rows_done = 0;
  int lost [2] = '{0, 0};

  always @(posedge clk) begin
    for (int h = 0; h < 2; h++) if (row_lost[h]) lost[h]++;
  end

  always_ff @(posedge clk) begin
    if (dut.u_scheduler.state == 2'd0 && (dut.u_scheduler.go_start || dut.u_scheduler.go_skip))
      rows_done <= rows_done + 1;
    if (row_done) $fdisplay(file, "C %0d", row_cycles);
  end

  // Arm time: 576 cycles after group A's START of the row's last line, for
  // rows planned in time whose last line group A received
  logic armed_previous = 1'b0;

  always @(posedge clk) begin
    armed_previous <= dut.u_scheduler.queued_armed;
    if (dut.u_scheduler.queued_armed && !armed_previous && group_up[0]) begin
      int n, expected, age;
      n        = int'(dut.u_scheduler.queued.last) - first_line;
      expected = now - n * line_cycles - 576;
      age      = int'(dut.u_scheduler.queued_age);
      if (expected > -576 && !group_down(0, n) && (age < expected - 3 || age > expected + 3)) begin
        $display("ERROR row %0d armed with age %0d, expected %0d", dut.u_scheduler.queued.row,
                 age, expected);
        errors++;
      end
    end
  end

  // No row starts as a valid row after its start limit. A row that is ready
  // at the limit with the engine free is taken one cycle after it.
  always @(posedge clk) begin
    if (dut.u_scheduler.state == 2'd0 && dut.u_scheduler.go_start && !dut.u_scheduler.go_invalid
        && int'(dut.u_scheduler.queued_age) > dut.u_scheduler.START_LIMIT + 1) begin
      $display("ERROR row %0d started at age %0d, past the start limit", dut.u_scheduler.queued.row,
               dut.u_scheduler.queued_age);
      errors++;
    end
  end

  // Nothing starts once a row has passed its send limit, and a row is skipped
  // before its send limit only below a relocked group's first line
  always @(posedge clk) begin
    if (dut.u_scheduler.state == 2'd0 && dut.u_scheduler.queued_armed && !dut.u_scheduler.queued.empty
        && int'(dut.u_scheduler.queued_age) > dut.u_scheduler.SEND_LIMIT + 1) begin
      if (dut.u_scheduler.go_start) begin
        $display("ERROR row %0d started at age %0d, past the send limit", dut.u_scheduler.queued.row,
                 dut.u_scheduler.queued_age);
        errors++;
      end
    end
    if (dut.u_scheduler.state == 2'd0 && dut.u_scheduler.go_skip && dut.u_scheduler.queued_armed
        && int'(dut.u_scheduler.queued_age) < dut.u_scheduler.SEND_LIMIT
        && !(dut.u_scheduler.any_up && dut.u_scheduler.before_resume == 2'b11)) begin
      $display("ERROR row %0d skipped at age %0d, before the send limit", dut.u_scheduler.queued.row,
               dut.u_scheduler.queued_age);
      errors++;
    end
  end

  // Reported row time against the distance between the two row starts. The
  // time is reported when a row closes, and the next row's start must come
  // exactly then if that row was already waiting, and never earlier.
  int begin_previous = -1;
  int reported = -1;
  bit next_waiting;

  always @(posedge clk) begin
    if (row_done) begin
      reported     <= int'(row_cycles);
      next_waiting <= dut.u_scheduler.queued_valid && dut.u_scheduler.queued_settled[3]
                      && !dut.u_scheduler.queued.empty && dut.u_scheduler.ready
                      && dut.u_scheduler.credits_ok;
    end
    if (dut.u_scheduler.row_begin) begin
      if (reported >= 0 && begin_previous >= 0
          && (next_waiting ? now - begin_previous != reported : now - begin_previous < reported)) begin
        $display("ERROR row time %0d reported, %0d cycles between row starts%s", reported,
                 now - begin_previous, next_waiting ? " with the next row waiting" : "");
        errors++;
      end
      begin_previous <= now;
      reported       <= -1;
    end
  end

  // Shared beamlets never read by both halves at once
  int conflicts = 0;

  always @(posedge clk) begin
    if (!rst && dut.conflict) conflicts++;
    if (!rst && dut.half_read_enable[0][7] != '0 && dut.half_read_enable[1][0] != '0
        || dut.half_read_enable[0][8] != '0 && dut.half_read_enable[1][1] != '0) begin
      $display("ERROR both halves read a shared beamlet at %0d", now);
      errors++;
    end
  end

  initial begin
    string spec;
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case= given");
    if (!$value$plusargs("out=%s", out_path)) $fatal(1, "no +out= given");
    if (!$value$plusargs("rows=%d", rows)) $fatal(1, "no +rows= given");
    if (!$value$plusargs("lines=%d", lines)) $fatal(1, "no +lines= given");
    if (!$value$plusargs("first_line=%d", first_line)) $fatal(1, "no +first_line= given");
    if (!$value$plusargs("line_cycles=%d", line_cycles)) $fatal(1, "no +line_cycles= given");
    if (!$value$plusargs("end_delay=%d", end_delay)) $fatal(1, "no +end_delay= given");
    if (!$value$plusargs("skew_b=%d", skew_b)) $fatal(1, "no +skew_b= given");
    void'($value$plusargs("gap_percent=%d", gap_percent));
    void'($value$plusargs("down_a_from=%d", down_from[0]));
    void'($value$plusargs("down_a_to=%d", down_to[0]));
    void'($value$plusargs("down_b_from=%d", down_from[1]));
    void'($value$plusargs("down_b_to=%d", down_to[1]));
    void'($value$plusargs("stall_row=%d", stall_row));
    void'($value$plusargs("stall_quad=%d", stall_quad));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    void'($value$plusargs("stall_half=%d", stall_half));
    for (int i = 0; i < 4; i++) begin
      if ($value$plusargs($sformatf("link_down%0d=%%s", i), spec)) begin
        void'($sscanf(spec, "%d,%d,%d", link_down[i][0], link_down[i][1], link_down[i][2]));
        link_down_count = i + 1;
      end
    end
    if (rows > MAX_ROWS || lines > MAX_LINES) $fatal(1, "case too large");
    $readmemh({case_dir, "/lines.hex"}, line_words);
    $readmemh({case_dir, "/status.hex"}, line_status);
    $readmemh({case_dir, "/plans.hex"}, plans);
    $readmemh({case_dir, "/quads.hex"}, quad_words);
    file = $fopen(out_path, "w");

    slot_tag      = '0;
    slot_readable = '0;
    slot_stage    = '0;
    line_writing  = '0;
    line_ended    = '0;
    ended_stage   = '0;
    group_up      = '0;
    for (int g = 0; g < 2; g++) begin
      line_writing[g] = first_line - 1;
      line_ended[g]   = first_line - 2;
    end

    repeat (8) @(posedge clk);
    rst <= 1'b0;
    wait (rows_done == rows);
    wait (dut.u_scheduler.state == 2'd0);
    repeat (40) @(posedge clk);
    $fdisplay(file, "A %0d", conflicts);
    $fdisplay(file, "L %0d %0d", lost[0], lost[1]);
    $fdisplay(file, "S %0d", rows_skipped);
    $fclose(file);
    if (errors != 0) $fatal(1, "RESULT gather_row_tb: FAIL, %0d errors", errors);
    $display("RESULT gather_row_tb: %0d rows in %0d cycles", rows, now);
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "RESULT gather_row_tb: FAIL, time-out after %0d of %0d rows", rows_done, rows);
  end

endmodule
