// Unit testbench of line_window: tags, guard, relock acceptance, clock loss and resets
`timescale 1ns / 1ps

module line_window_tb;

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  logic [1:0] det_clk = '0;
  logic [1:0] det_rst = '1;
  logic [1:0] event_valid = '0;
  asm_pkg::line_event_t [1:0] line_event;
  logic [1:0] relock_request = '0;
  logic [1:0][31:0] relock_line = '0;
  logic [1:0] relock_ack, relock_accept, window_reset;
  logic [1:0] group_up, clock_present, restart_request;
  logic [1:0] restart_done = '0;
  logic [1:0][31:0] writing_line, ended_line;
  logic [1:0][31:0][31:0] tag;
  logic [1:0][31:0][7:0] readable;
  logic [1:0][31:0][31:0] stage;
  logic [15:0] line_failed;

  line_window dut (
    .core_clk, .core_rst, .det_clk, .det_rst, .event_valid, .line_event,
    .relock_request, .relock_line, .relock_ack, .relock_accept, .window_reset,
    .group_up, .clock_present, .restart_request, .restart_done, .writing_line, .ended_line,
    .tag, .readable, .stage, .line_failed
  );

  logic [1:0] clock_running = '1;

  always #5.55 core_clk = ~core_clk;
  always #6.25 if (clock_running[0]) det_clk[0] = ~det_clk[0];
  always #6.27 if (clock_running[1]) det_clk[1] = ~det_clk[1];

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Expected window of each group
  bit          model_up [2];
  logic [31:0] model_writing [2];
  logic [7:0]  model_pass [2][logic [31:0]];
  logic [31:0] model_stage [2][logic [31:0]];
  int          failed_count [16];
  int          expected_failed [16];

  always @(posedge core_clk)
    for (int b = 0; b < 16; b++) failed_count[b] += int'(line_failed[b]);

  // Receiver side
  task automatic send(input int g, input asm_pkg::line_event_kind_t kind, input logic [31:0] line,
                      input logic [7:0] pass, input logic [31:0] position);
    @(posedge det_clk[g]);
    event_valid[g] <= 1'b1;
    line_event[g] <= '{kind: kind, line: line, crc_pass: pass, stage: position};
    @(posedge det_clk[g]);
    event_valid[g] <= 1'b0;
  endtask

  task automatic relock(input int g, input logic [31:0] line, output bit accepted);
    int wait_cycles = 0;
    @(posedge det_clk[g]);
    while (relock_ack[g]) @(posedge det_clk[g]);
    relock_line[g] <= line;
    relock_request[g] <= 1'b1;
    do begin
      @(posedge det_clk[g]);
      if (++wait_cycles > 200) begin
        fail($sformatf("group %0d: no answer to the relock request", g));
        break;
      end
    end while (!relock_ack[g]);
    accepted = relock_accept[g];
    relock_request[g] <= 1'b0;
    while (relock_ack[g]) @(posedge det_clk[g]);
  endtask

  task automatic relock_expect(input int g, input logic [31:0] line, input bit expected);
    bit accepted;
    relock(g, line, accepted);
    if (accepted != expected)
      fail($sformatf("group %0d relock at %0h: accept %b, expected %b", g, line, accepted, expected));
    if (accepted) begin
      model_up[g] = 1'b1;
      model_writing[g] = line;
      model_pass[g].delete();
    end
  endtask

  // Lines first to first + count - 1, each start followed by the end of the line before
  task automatic lines(input int g, input logic [31:0] first, input int count, input int fail_every);
    for (int i = 0; i < count; i++) begin
      logic [31:0] line = first + 32'(i);
      logic [7:0] pass = 8'hFF;
      logic [31:0] position = $urandom;
      send(g, asm_pkg::EVENT_START, line, '0, '0);
      model_writing[g] = line;
      if (i > 0) begin
        if (fail_every != 0 && (line - 1) % fail_every == 0) pass = 8'($urandom) & 8'h7F;
        repeat ($urandom_range(2, 20)) @(posedge det_clk[g]);
        send(g, asm_pkg::EVENT_END, line - 1, pass, position);
        model_pass[g][line - 1] = pass;
        model_stage[g][line - 1] = position;
        for (int l = 0; l < 8; l++) expected_failed[8 * g + l] += int'(!pass[l]);
      end
      repeat ($urandom_range(2, 30)) @(posedge det_clk[g]);
    end
  endtask

  task automatic settle();
    repeat (12) @(posedge core_clk);
  endtask

  task automatic check_window(input int g, input string where);
    if (group_up[g] != model_up[g]) fail($sformatf("%s: group %0d up %b", where, g, group_up[g]));
    if (model_up[g] && writing_line[g] != model_writing[g])
      fail($sformatf("%s: group %0d writing %0h, expected %0h", where, g, writing_line[g], model_writing[g]));
    for (int s = 0; s < 32; s++) begin
      logic [31:0] line = model_writing[g] - 32'((model_writing[g] - 32'(s)) % 32);
      logic [7:0] expected = '0;
      if (model_up[g] && line != model_writing[g] && model_writing[g] - line <= 30
          && model_pass[g].exists(line)) begin
        expected = model_pass[g][line];
        if (tag[g][s] != line) fail($sformatf("%s: group %0d slot %0d tag %0h, expected %0h",
                                              where, g, s, tag[g][s], line));
        if (stage[g][s] != model_stage[g][line])
          fail($sformatf("%s: group %0d slot %0d stage", where, g, s));
      end
      if (readable[g][s] != expected)
        fail($sformatf("%s: group %0d slot %0d readable %b, expected %b", where, g, s,
                       readable[g][s], expected));
    end
  endtask

  // The accept bit must be settled whenever the acknowledge is seen
  logic [1:0] ack_last = '0;
  for (genvar g = 0; g < 2; g++) begin : g_accept_check
    logic accept_last;
    always @(posedge det_clk[g]) begin
      if (relock_ack[g] && !ack_last[g] && relock_accept[g] != accept_last)
        fail($sformatf("group %0d accept changed with the acknowledge", g));
      ack_last[g] <= relock_ack[g];
      accept_last <= dut.g_group[g].accept;
    end
  end

  initial begin
    bit accepted;
    line_event = '0;
    repeat (10) @(posedge core_clk);
    core_rst <= 1'b0;
    det_rst <= '0;
    repeat (20) @(posedge core_clk);
    if (group_up != 2'b00) fail("a group is up after reset");

    // Power on: A is the reference, B joins within the allowance
    relock_expect(0, 32'd12_000, 1'b1);
    relock_expect(1, 32'd12_002, 1'b1);
    fork
      lines(0, 32'd12_001, 45, 7);
      lines(1, 32'd12_003, 45, 11);
    join
    settle();
    check_window(0, "steady");
    check_window(1, "steady");
    for (int b = 0; b < 16; b++)
      if (failed_count[b] != expected_failed[b])
        fail($sformatf("beamlet %0d: %0d failed lines counted, expected %0d", b, failed_count[b],
                       expected_failed[b]));

    // B goes down, A goes on
    send(1, asm_pkg::EVENT_DOWN, '0, '0, '0);
    model_up[1] = 1'b0;
    lines(0, 32'd12_046, 3, 0);
    settle();
    check_window(0, "B down");
    check_window(1, "B down");

    // B restarted its count: refused, and stays down
    relock_expect(1, 32'd5, 1'b0);
    relock_expect(1, 32'd8, 1'b0);
    settle();
    check_window(1, "B refused");

    // B relocks near A, which is writing 12,048
    relock_expect(1, 32'd12_050, 1'b1);
    settle();
    if (group_up[1]) fail("B up before its first start event");
    fork
      lines(0, 32'd12_049, 5, 0);
      lines(1, 32'd12_051, 5, 0);
    join
    settle();
    check_window(0, "B back");
    check_window(1, "B back");

    // Both down, then both ask at once far apart: only the first is taken
    send(0, asm_pkg::EVENT_DOWN, '0, '0, '0);
    send(1, asm_pkg::EVENT_DOWN, '0, '0, '0);
    model_up[0] = 1'b0;
    model_up[1] = 1'b0;
    settle();
    begin
      bit accepted_a, accepted_b;
      fork
        relock(0, 32'd20_000, accepted_a);
        relock(1, 32'd30_000, accepted_b);
      join
      if (accepted_a == accepted_b)
        fail($sformatf("far apart relocks: accepts %b %b, expected exactly one", accepted_a, accepted_b));
      if (accepted_a) begin
        model_up[0] = 1'b1;
        model_writing[0] = 32'd20_000;
        model_pass[0].delete();
        relock_expect(1, 32'd20_001, 1'b1);
      end else begin
        model_up[1] = 1'b1;
        model_writing[1] = 32'd30_000;
        model_pass[1].delete();
        send(1, asm_pkg::EVENT_DOWN, '0, '0, '0);
        model_up[1] = 1'b0;
        settle();
        relock_expect(0, 32'd20_000, 1'b1);
        relock_expect(1, 32'd20_001, 1'b1);
      end
    end
    fork
      lines(0, 32'd20_001, 4, 0);
      lines(1, 32'd20_002, 4, 0);
    join
    settle();
    check_window(0, "together");
    check_window(1, "together");

    // B loses its clock: down within the monitor time, restart when it returns
    clock_running[1] = 1'b0;
    repeat (80) @(posedge core_clk);
    model_up[1] = 1'b0;
    check_window(1, "clock lost");
    if (clock_present[1]) fail("clock loss not seen");
    if (restart_request[1]) fail("restart requested without a clock");
    check_window(0, "B clock lost");
    clock_running[1] = 1'b1;
    repeat (30) @(posedge core_clk);
    if (!restart_request[1]) fail("no restart request after the clock returned");

    // A stale event from before the loss is dropped
    send(1, asm_pkg::EVENT_START, 32'd20_006, '0, '0);
    settle();
    check_window(1, "stale event");
    det_rst[1] <= 1'b1;
    repeat (10) @(posedge core_clk);
    det_rst[1] <= 1'b0;
    repeat (10) @(posedge core_clk);
    if (!restart_request[1]) fail("restart request dropped before done");

    // Four-phase end: the request falls on done, and no new one while done is high
    restart_done[1] <= 1'b1;
    repeat (3) @(posedge core_clk);
    if (restart_request[1]) fail("restart request held after done");
    repeat (10) @(posedge core_clk);
    if (restart_request[1]) fail("restart request raised again while done is high");
    restart_done[1] <= 1'b0;
    repeat (5) @(posedge core_clk);
    if (restart_request[1]) fail("second restart request without a clock loss");
    relock_expect(1, 32'd20_006, 1'b1);
    lines(1, 32'd20_007, 3, 0);
    settle();
    check_window(1, "after restart");

    // Det reset of A while its answer is high
    fork
      begin
        @(posedge det_clk[0]);
        relock_line[0] <= 32'd20_010;
        relock_request[0] <= 1'b1;
      end
    join
    send(0, asm_pkg::EVENT_DOWN, '0, '0, '0);
    model_up[0] = 1'b0;
    wait (relock_ack[0]);
    det_rst[0] <= 1'b1;
    relock_request[0] <= 1'b0;
    repeat (10) @(posedge core_clk);
    if (relock_ack[0]) fail("acknowledge survived the det reset");
    det_rst[0] <= 1'b0;
    repeat (10) @(posedge core_clk);
    if (group_up[0] || dut.state[0] != dut.DOWN) fail("A not down after its det reset");
    relock_expect(0, 32'd20_011, 1'b1);
    lines(0, 32'd20_012, 3, 0);
    settle();
    check_window(0, "after det reset");

    // Core reset: both receivers are sent back to their search
    core_rst <= 1'b1;
    repeat (3) @(posedge core_clk);
    if (window_reset != 2'b11) fail("core reset not seen on the det side");
    core_rst <= 1'b0;
    model_up[0] = 1'b0;
    model_up[1] = 1'b0;
    settle();
    check_window(0, "core reset");
    check_window(1, "core reset");
    if (window_reset != 2'b00) fail("window reset held");
    relock_expect(1, 32'd20_020, 1'b1);
    relock_expect(0, 32'd20_019, 1'b1);
    fork
      lines(0, 32'd20_020, 35, 5);
      lines(1, 32'd20_021, 35, 0);
    join
    settle();
    check_window(0, "end");
    check_window(1, "end");
    for (int b = 0; b < 16; b++)
      if (failed_count[b] != expected_failed[b])
        fail($sformatf("beamlet %0d: %0d failed lines counted, expected %0d", b, failed_count[b],
                       expected_failed[b]));

    $display("line_window_tb: %0d errors", errors);
    if (errors != 0) $fatal(1, "line_window_tb FAILED");
    $display("line_window_tb PASSED");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "line_window_tb FAILED: timeout");
  end

endmodule
