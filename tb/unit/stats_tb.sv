// Statistics unit testbench, self-checking, Verilator --timing
`timescale 1ps / 1ps

module stats_tb;

  import asm_pkg::*;

  localparam int CORE_HALF   = 5556;
  localparam int LINE_PERIOD = 8_000_000;     // ps, one line start per group
  localparam int TIMEOUT     = 64;            // core cycles for one register access

  int det_half [2] = '{6250, 6100};

  // Clocks, det clocks can be stopped
  logic       core_clk = 1'b0;
  logic [1:0] det_clk  = 2'b00;
  logic [1:0] det_running = 2'b11;

  always #(CORE_HALF) core_clk = !core_clk;

  for (genvar g = 0; g < 2; g++) begin : g_det_clock
    always begin
      #(det_half[g]);
      if (det_running[g]) det_clk[g] = !det_clk[g];
    end
  end

  // DUT
  logic                 core_rst = 1'b1;
  logic [1:0]           det_rst  = 2'b11;
  logic [1:0]           sample_valid = '0;
  logic [1:0][7:0]      sample_index = '0;
  logic [1:0][7:0][7:0] sample_raw = '0;
  logic [1:0][7:0][7:0] early_raw = '0;
  logic [1:0][7:0]      sample_saturated = '0;
  logic [1:0]           header_error = '0;
  logic [1:0]           group_up = '0;
  logic [1:0]           group_down = '0;
  logic [1:0]           relock_accepted = '0;
  logic [15:0]          line_failed = '0;
  logic [1:0]           row_left_out = '0;
  logic [1:0]           row_sent = '0;
  logic                 row_invalid = 1'b0;
  logic [1:0]           row_not_sent = '0;
  logic                 row_skipped = 1'b0;
  logic                 span_row = 1'b0;
  logic                 row_done = 1'b0;
  logic [15:0]          row_cycles = '0;
  logic                 reg_req = 1'b0;
  reg_request_t         reg_request = '0;
  logic                 reg_ack;
  reg_reply_t           reg_reply;
  logic                 hist_running, hist_done;

  statistics dut (.*);

  // Checks, by name
  string bad = "";
  int    failures [string];
  int    passes   [string];

  function automatic void check(string name, logic condition, string message);
    if (!failures.exists(name)) failures[name] = 0;
    if (!passes.exists(name)) passes[name] = 0;
    if (condition) begin
      passes[name]++;
    end else begin
      failures[name]++;
      if (failures[name] <= 5) $display("FAIL %s: %s", name, message);
      if (name == bad) begin
        $display("RESULT stats: FAIL %s", name);
        $fatal(1);
      end
    end
  endfunction

  // Reference model
  int expected_bin [16][256];
  int expected_count [48];
  int saturated_events [16];
  int counted_lines [2];
  int count_from [2], count_to [2];
  int line_number [2] = '{0, 0};
  logic [1:0] model_counting = '0;

  function automatic void model_clear_bins();
    for (int b = 0; b < 16; b++)
      for (int v = 0; v < 256; v++) expected_bin[b][v] = 0;
  endfunction

  // Det side stimulus: lines of 256 samples, one every other det cycle,
  // started on a common line period so both groups' line numbers line up
  int   cut_line [2] = '{-1, -1};
  int   cut_length [2] = '{256, 256};
  int   header_error_every = 3;
  logic [1:0] sending = '0;
  logic [1:0] det_held = '0;
  int   extra_saturated_in_reset = 0;
  logic [7:0][7:0] line_raw [2][256];
  logic [7:0]      line_saturated [2][256];
  logic bad_pixel_done = 1'b0;

  task automatic send_line(int g);
    int number, length;
    number = line_number[g];
    line_number[g]++;
    length = number == cut_line[g] ? cut_length[g] : 256;
    sending[g] = 1'b1;
    for (int p = 0; p < 256; p++) begin
      for (int l = 0; l < 8; l++) begin
        line_raw[g][p][l]       = 8'($urandom_range(0, 255));
        if (p == 0) line_raw[g][p][l] = 8'd0;
        if (p == 1) line_raw[g][p][l] = 8'd255;
        line_saturated[g][p][l] = $urandom_range(0, 7) == 0 || line_raw[g][p][l] == 8'd255;
      end
    end

    // The raw pixels reach the early port one det cycle ahead of the sample
    @(negedge det_clk[g]);
    early_raw[g] = line_raw[g][0];
    for (int p = 0; p < length; p++) begin
      logic [7:0][7:0] raw;
      logic [7:0]      saturated;
      raw       = line_raw[g][p];
      saturated = line_saturated[g][p];
      @(negedge det_clk[g]);
      if (det_held[g]) break;
      sample_valid[g]     = 1'b1;
      sample_index[g]     = 8'(p);
      sample_raw[g]       = raw;
      sample_saturated[g] = saturated;

      // One pixel that the model records with a different value
      if (bad == "bins" && !bad_pixel_done && g == 0 && model_counting[0]
          && number == count_from[0] && p == 100) begin
        sample_raw[g][3] = raw[3] + 8'd1;
        bad_pixel_done = 1'b1;
      end

      // One saturation flag that the model does not see
      if (bad == "saturated" && !bad_pixel_done && g == 1 && number == 2 && p == 7) begin
        sample_saturated[g][5] = !saturated[5];
        bad_pixel_done = 1'b1;
      end

      // The model takes a pixel on the det edge that the design takes it on
      @(posedge det_clk[g]);
      for (int l = 0; l < 8; l++) begin
        if (saturated[l]) saturated_events[8 * g + l]++;
        if (model_counting[g] && number >= count_from[g] && number <= count_to[g])
          expected_bin[8 * g + l][raw[l]]++;
      end

      @(negedge det_clk[g]);
      sample_valid[g] = 1'b0;
      if (p < 255) early_raw[g] = line_raw[g][p + 1];
    end
    sample_valid[g] = 1'b0;

    // Header of the next line
    repeat (40) @(negedge det_clk[g]);
    if (!det_held[g] && number % header_error_every == 0) begin
      header_error[g] = 1'b1;
      expected_count[32 + g]++;
      @(negedge det_clk[g]);
      header_error[g] = 1'b0;
    end
    sending[g] = 1'b0;
  endtask

  logic [1:0] streaming = '0;
  event       period_start;

  initial begin
    forever begin
      #(LINE_PERIOD);
      -> period_start;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_stream
    initial begin
      forever begin
        @(period_start);
        if (streaming[g] && !det_held[g]) send_line(g);
      end
    end
  end

  // Register access from core, sampled and driven on the falling edge
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic error);
    int waited;
    waited = 0;
    @(negedge core_clk);
    reg_req     = 1'b1;
    reg_request = '{write: write, addr: address, wdata: data};
    do begin
      @(negedge core_clk);
      waited++;
    end while (!reg_ack && waited < TIMEOUT);
    check("hang", reg_ack, $sformatf("no answer to %s 0x%04h in %0d cycles",
                                     write ? "write" : "read", address, TIMEOUT));
    rdata   = reg_reply.rdata;
    error   = reg_reply.error;
    reg_req = 1'b0;
    @(negedge core_clk);
  endtask

  task automatic read_expect(string name, logic [15:0] address, logic [31:0] value, logic error);
    logic [31:0] rdata;
    logic        rerror;
    access(1'b0, address, '0, rdata, rerror);
    check(name, rerror == error && rdata == value,
          $sformatf("read 0x%04h gave error %0d data 0x%08h, expected error %0d data 0x%08h",
                    address, rerror, rdata, error, value));
  endtask

  task automatic write_expect(string name, logic [15:0] address, logic [31:0] data,
                              logic error, logic [31:0] value);
    logic [31:0] rdata;
    logic        rerror;
    access(1'b1, address, data, rdata, rerror);
    check(name, rerror == error && rdata == value,
          $sformatf("write 0x%04h gave error %0d data 0x%08h, expected error %0d data 0x%08h",
                    address, rerror, rdata, error, value));
  endtask

  // Core side events, one-cycle pulses
  task automatic pulse_events(int repeats);
    for (int i = 0; i < repeats; i++) begin
      @(negedge core_clk);
      for (int g = 0; g < 2; g++) begin
        group_down[g]      = $urandom_range(0, 3) == 0;
        relock_accepted[g] = $urandom_range(0, 3) == 0;
        row_left_out[g]    = $urandom_range(0, 1) == 0;
        row_sent[g]        = $urandom_range(0, 1) == 0;
        row_not_sent[g]    = $urandom_range(0, 5) == 0;
      end
      line_failed = 16'($urandom());
      row_invalid = $urandom_range(0, 2) == 0;
      row_skipped = $urandom_range(0, 4) == 0;
      span_row    = $urandom_range(0, 3) == 0;
      for (int b = 0; b < 16; b++) expected_count[b] += int'(line_failed[b]);
      for (int g = 0; g < 2; g++) begin
        expected_count[34 + g] += int'(group_down[g]);
        expected_count[36 + g] += int'(relock_accepted[g]);
        expected_count[38 + g] += int'(row_left_out[g]);
        expected_count[40 + g] += int'(row_sent[g]);
        expected_count[43 + g] += int'(row_not_sent[g]);
      end
      expected_count[42] += int'(row_invalid);
      expected_count[45] += int'(row_skipped);
      expected_count[46] += int'(span_row);
    end
    @(negedge core_clk);
    {group_down, relock_accepted, row_left_out, row_sent, row_not_sent} = '0;
    {line_failed, row_invalid, row_skipped, span_row} = '0;
  endtask

  task automatic row_finished(int cycles, logic counted);
    @(negedge core_clk);
    row_done   = counted;
    row_cycles = 16'(cycles);
    @(negedge core_clk);
    row_done   = 1'b0;
  endtask

  task automatic settle();
    repeat (20) @(negedge core_clk);
  endtask

  task automatic check_all_counters(string name);
    for (int b = 0; b < 16; b++) expected_count[16 + b] = saturated_events[b];
    for (int i = 0; i < 47; i++) begin
      string which;
      which = i >= 16 && i < 32 ? "saturated" : "counters";
      read_expect(name == "" ? which : name, 16'h0300 + 16'(i), 32'(expected_count[i]), 1'b0);
    end
  endtask

  task automatic check_bins(string name, int tolerance);
    logic [31:0] rdata;
    logic        rerror;
    int          group_total [2];
    group_total = '{0, 0};
    for (int b = 0; b < 16; b++)
      for (int v = 0; v < 256; v++) group_total[b / 8] += expected_bin[b][v];
    $display("%s: %0d and %0d pixels expected in groups A and B", name, group_total[0], group_total[1]);
    for (int b = 0; b < 16; b++) begin
      int total_read, total_expected;
      total_read = 0;
      total_expected = 0;
      for (int v = 0; v < 256; v++) begin
        access(1'b0, 16'h1000 + 16'(256 * b + v), '0, rdata, rerror);
        total_read += int'(rdata);
        total_expected += expected_bin[b][v];
        if (tolerance == 0)
          check(name, !rerror && rdata == 32'(expected_bin[b][v]),
                $sformatf("beamlet %0d bin %0d read %0d error %0d, expected %0d",
                          b, v, rdata, rerror, expected_bin[b][v]));
        else
          check(name, !rerror && rdata <= 32'(expected_bin[b][v]),
                $sformatf("beamlet %0d bin %0d read %0d error %0d, expected at most %0d",
                          b, v, rdata, rerror, expected_bin[b][v]));
      end
      if (tolerance != 0)
        check(name, total_read + tolerance >= total_expected,
              $sformatf("beamlet %0d counted %0d pixels, expected %0d less at most %0d",
                        b, total_read, total_expected, tolerance));
    end
  endtask

  // Starts an accumulation at the beginning of a line period, so every group
  // that is up counts the next lines after the one in progress
  task automatic start_accumulation(int lines, logic [1:0] counting);
    @(period_start);
    #(300_000);
    model_clear_bins();
    for (int g = 0; g < 2; g++) begin
      count_from[g] = line_number[g];
      count_to[g]   = line_number[g] + lines - 1;
    end
    model_counting = counting;
    write_expect("status", 16'h0331, (bad == "status" ? 32'h0 : 32'h8000_0000) | 32'(lines),
                 1'b0, '0);
    check("status", hist_running && !hist_done, "histogram not running after the start");
  endtask

  task automatic wait_done(string name, int limit_cycles);
    int waited;
    waited = 0;
    while (hist_running && waited < limit_cycles) begin
      @(negedge core_clk);
      waited++;
    end
    check(name, !hist_running && hist_done,
          $sformatf("accumulation not done after %0d core cycles", limit_cycles));
  endtask

  // Test sequence
  initial begin
    logic [31:0] rdata;
    logic        rerror;
    int          events_before;

    void'($value$plusargs("bad=%s", bad));
    for (int i = 0; i < 48; i++) expected_count[i] = 0;
    for (int b = 0; b < 16; b++) saturated_events[b] = 0;
    model_clear_bins();

    // Reset, then the first access in the first cycle after it
    repeat (10) @(negedge core_clk);
    det_rst = 2'b00;
    if (bad == "first_access") begin
      fork
        begin
          repeat (20) @(negedge core_clk);
          core_rst = 1'b0;
        end
      join_none
    end else begin
      core_rst = 1'b0;
    end
    reg_req     = 1'b1;
    reg_request = '{write: 1'b0, addr: 16'h0331, wdata: '0};
    begin
      int waited;
      waited = 0;
      do begin
        @(negedge core_clk);
        waited++;
      end while (!reg_ack && waited < 100);
      check("first_access", reg_ack && waited <= 6 && !reg_reply.error && reg_reply.rdata == 32'd1,
            $sformatf("first access after reset answered after %0d cycles with 0x%08h",
                      waited, reg_reply.rdata));
      reg_req = 1'b0;
      @(negedge core_clk);
    end
    wait (!core_rst);

    // Addresses and access types
    read_expect("address", bad == "address" ? 16'h0330 : 16'h0332, 32'd2, 1'b1);
    read_expect("address", 16'h03FF, 32'd2, 1'b1);
    read_expect("address", 16'h0200, 32'd2, 1'b1);
    read_expect("address", 16'h2000, 32'd2, 1'b1);
    read_expect("address", 16'h0330, 32'd0, 1'b0);
    read_expect("address", 16'h032F, 32'd0, 1'b0);
    write_expect("address", 16'h0305, 32'd7, 1'b1, 32'd1);
    write_expect("address", 16'h032F, 32'd7, 1'b1, 32'd1);
    write_expect("address", 16'h1005, 32'd7, 1'b1, 32'd1);
    write_expect("refused", 16'h0331, 32'h0000_0000, 1'b1, 32'd1);
    write_expect("refused", 16'h0331, 32'h8000_0000, 1'b1, 32'd1);
    check("status", !hist_running && !hist_done, "histogram running after a refused start");
    write_expect("address", 16'h0331, 32'd1000, 1'b0, 32'd0);
    read_expect("address", 16'h0331, 32'd1000, 1'b0);

    // Both groups down: the accumulation ends at once with cleared bins
    group_up = bad == "both_down" ? 2'b01 : 2'b00;
    start_accumulation(5, 2'b00);
    wait_done("both_down", 600);
    group_up = 2'b11;
    check_bins("both_down", 0);

    // Histograms of three lines of both groups, group A with a cut line
    streaming = 2'b11;
    cut_line[0]   = line_number[0] + 2;
    cut_length[0] = 77;
    start_accumulation(3, 2'b11);
    repeat (30) @(negedge core_clk);
    read_expect("refused", 16'h1000, 32'd1, 1'b1);
    write_expect("refused", 16'h0331, 32'd4, 1'b1, 32'd1);
    write_expect("refused", 16'h0331, 32'h8000_0004, 1'b1, 32'd1);
    read_expect("status", 16'h0331, 32'd3, 1'b0);
    fork
      pulse_events(200);
      begin
        repeat (3) begin
          @(period_start);
          #(2_000_000);
          if (bad == "refused") wait (!hist_running);
          read_expect("refused", 16'h1000 + 16'($urandom_range(0, 4095)), 32'd1, 1'b1);
        end
      end
    join
    wait_done("bins", 6 * LINE_PERIOD / (2 * CORE_HALF));
    streaming = 2'b00;
    wait (sending == 2'b00);
    check_bins("bins", 0);

    // Counters, then a counter read while saturations stream in
    settle();
    if (bad == "counters") begin
      @(negedge core_clk);
      line_failed[9] = 1'b1;
      @(negedge core_clk);
      line_failed[9] = 1'b0;
    end
    row_finished(300, 1'b1);
    row_finished(500, 1'b1);
    row_finished(200, 1'b1);
    row_finished(900, 1'b0);
    if (bad == "worst_row") row_finished(700, 1'b1);
    settle();
    check_all_counters("");
    read_expect("worst_row", 16'h032F, 32'd500, 1'b0);

    streaming = 2'b11;
    repeat (2) @(period_start);
    for (int i = 0; i < 40; i++) begin
      int low, high;
      repeat ($urandom_range(1, 30)) @(negedge core_clk);
      low = saturated_events[2];
      access(1'b0, 16'h0312, '0, rdata, rerror);
      high = saturated_events[2];
      if (bad == "read_during_update" && i == 20) rdata += 32'd3;
      check("read_during_update", !rerror && int'(rdata) <= high && int'(rdata) + 2 >= low,
            $sformatf("SATURATED 2 read %0d while the stream went from %0d to %0d", rdata, low, high));
    end

    // Clear in mid-traffic: afterwards no counter exceeds what came after it
    repeat (200) @(negedge core_clk);
    events_before = saturated_events[9];
    fork
      pulse_events(50);
      write_expect("clear_race", bad == "clear_race" ? 16'h0331 : 16'h0330, 32'd0,
                   bad == "clear_race", bad == "clear_race" ? 32'd1 : 32'd0);
    join
    access(1'b0, 16'h0319, '0, rdata, rerror);
    check("clear_race", !rerror && int'(rdata) <= saturated_events[9] - events_before + 2,
          $sformatf("SATURATED 9 read %0d after a clear, only %0d events since the clear began",
                    rdata, saturated_events[9] - events_before));
    access(1'b0, 16'h0328, '0, rdata, rerror);
    check("clear_race", !rerror && rdata <= 32'd50,
          $sformatf("ROWS_SENT A read %0d after a clear with at most 50 events since", rdata));
    streaming = 2'b00;
    wait (sending == 2'b00);
    settle();

    // Quiet clear
    if (bad != "clear") write_expect("clear", 16'h0330, 32'hFFFF_FFFF, 1'b0, '0);
    for (int i = 0; i < 48; i++) read_expect("clear", 16'h0300 + 16'(i), '0, 1'b0);
    for (int i = 0; i < 48; i++) expected_count[i] = 0;
    for (int b = 0; b < 16; b++) saturated_events[b] = 0;

    // Saturation at the maximum, with the store preset near it just after
    // the counter's own visit
    do @(negedge core_clk);
    while (!(dut.u_counters.visit_valid && dut.u_counters.visit_q == 6'd41));
    @(negedge core_clk);
    dut.u_counters.store[41] = bad == "maximum" ? 32'hFFFF_FF00 : 32'hFFFF_FFF0;
    dut.u_counters.zeroed[41] = 1'b0;
    for (int i = 0; i < 40; i++) begin
      @(negedge core_clk);
      row_sent[1] = 1'b1;
      @(negedge core_clk);
      row_sent[1] = 1'b0;
    end
    settle();
    read_expect("maximum", 16'h0329, 32'hFFFF_FFFF, 1'b0);
    write_expect("maximum", 16'h0330, 32'd1, 1'b0, '0);
    read_expect("maximum", 16'h0329, 32'd0, 1'b0);

    // Group A's clock stops between lines during an accumulation
    streaming = 2'b11;
    start_accumulation(4, 2'b11);
    repeat (2) @(period_start);
    wait (sending[0]);
    wait (!sending[0]);
    det_running[0] = 1'b0;
    det_held[0]    = 1'b1;
    count_to[0]    = line_number[0] - 1;
    repeat (20) @(negedge core_clk);
    read_expect("stopped_clock", 16'h1003, 32'd1, 1'b1);
    access(1'b0, 16'h0310, '0, rdata, rerror);
    check("stopped_clock", !rerror && rdata == 32'(saturated_events[0]),
          $sformatf("SATURATED 0 read %0d with the clock stopped, expected %0d",
                    rdata, saturated_events[0]));
    repeat (80) @(negedge core_clk);
    if (bad != "stopped_clock") group_up[0] = 1'b0;
    wait_done("stopped_clock", 5 * LINE_PERIOD / (2 * CORE_HALF));
    streaming = 2'b00;
    wait (sending[1] == 1'b0);
    check_bins("stopped_clock", 0);
    access(1'b0, 16'h0310, '0, rdata, rerror);
    check("stopped_clock", !rerror && rdata == 32'(saturated_events[0]),
          $sformatf("SATURATED 0 read %0d, expected %0d", rdata, saturated_events[0]));

    // Clock back through an edge clock restart, which resets the det domain
    det_rst[0] = 1'b1;
    det_running[0] = 1'b1;
    det_held[0] = 1'b0;
    repeat (20) @(negedge det_clk[0]);
    det_rst[0] = 1'b0;
    group_up[0] = 1'b1;

    // Group B's clock stops in mid-line: at most the pixel in flight is lost
    streaming = 2'b11;
    start_accumulation(3, 2'b11);
    repeat (2) @(period_start);
    wait (sending[1]);
    #(2_000_000);
    det_running[1] = 1'b0;
    det_held[1]    = 1'b1;
    repeat (100) @(negedge core_clk);
    group_up[1] = 1'b0;
    wait_done("stopped_clock", 4 * LINE_PERIOD / (2 * CORE_HALF));
    streaming = 2'b00;
    wait (sending[0] == 1'b0);
    check_bins("stopped_clock", 0);
    det_rst[1] = 1'b1;
    det_running[1] = 1'b1;
    det_held[1] = 1'b0;
    repeat (20) @(negedge det_clk[1]);
    det_rst[1] = 1'b0;
    group_up[1] = 1'b1;
    wait (sending == 2'b00);

    // Group B's det domain is reset in mid-line: the histograms keep what
    // they had, and no saturation seen before the reset is lost
    streaming = 2'b11;
    start_accumulation(3, 2'b11);
    repeat (2) @(period_start);
    wait (sending[1]);
    #(3_000_000);
    @(negedge det_clk[1]);
    det_rst[1]  = 1'b1;
    det_held[1] = 1'b1;
    if (bad == "det_reset") begin
      @(negedge det_clk[1]);
      sample_valid[1] = 1'b1;
      sample_saturated[1] = 8'hFF;
      @(negedge det_clk[1]);
      sample_valid[1] = 1'b0;
    end
    repeat (60) @(negedge core_clk);
    group_up[1] = 1'b0;
    wait_done("det_reset", 4 * LINE_PERIOD / (2 * CORE_HALF));
    streaming = 2'b00;
    wait (sending[0] == 1'b0);
    check_bins("det_reset", 0);
    for (int l = 0; l < 8; l++)
      read_expect("det_reset", 16'h0318 + 16'(l), 32'(saturated_events[8 + l]), 1'b0);
    det_rst[1]  = 1'b0;
    det_held[1] = 1'b0;
    group_up[1] = 1'b1;
    wait (sending == 2'b00);

    // Core reset during an accumulation clears the counters and stops it
    streaming = 2'b11;
    start_accumulation(5, 2'b11);
    fork
      pulse_events(100);
    join
    repeat (2) @(period_start);
    #(1_000_000);
    if (bad != "core_reset") begin
      @(negedge core_clk);
      core_rst = 1'b1;
      repeat (5) @(negedge core_clk);
      core_rst = 1'b0;
    end
    check("core_reset", !hist_running && !hist_done, "histogram still running after a core reset");
    for (int i = 0; i < 48; i++) begin
      if (i >= 16 && i < 32) continue;
      read_expect("core_reset", 16'h0300 + 16'(i), '0, 1'b0);
    end
    read_expect("core_reset", 16'h0331, 32'd1, 1'b0);
    streaming = 2'b00;
    wait (sending == 2'b00);
    settle();

    // A fresh accumulation after the core reset
    for (int i = 0; i < 48; i++) expected_count[i] = 0;
    for (int b = 0; b < 16; b++) saturated_events[b] = 0;
    write_expect("core_reset", 16'h0330, 32'd0, 1'b0, '0);
    streaming = 2'b11;
    start_accumulation(1, 2'b11);
    wait_done("core_reset", 4 * LINE_PERIOD / (2 * CORE_HALF));
    streaming = 2'b00;
    wait (sending == 2'b00);
    check_bins("core_reset", 0);
    settle();
    check_all_counters("core_reset");

    // Access while the core is held in reset: no answer, caught by the hang check
    if (bad == "hang") begin
      core_rst = 1'b1;
      access(1'b0, 16'h0300, '0, rdata, rerror);
      core_rst = 1'b0;
    end

    // Report
    begin
      int total_failures;
      string failed;
      total_failures = 0;
      failed = "";
      foreach (failures[name]) begin
        $display("check %-20s %6d passed %4d failed", name, passes[name], failures[name]);
        if (failures[name] != 0) begin
          total_failures += failures[name];
          failed = {failed, " ", name};
        end
      end
      if (total_failures == 0) begin
        $display("RESULT stats: PASS");
        $finish;
      end else begin
        $display("RESULT stats: FAIL%s", failed);
        $fatal(1);
      end
    end
  end

  // Overall time limit
  initial begin
    #(64'd400_000_000_000);
    $display("RESULT stats: FAIL timeout");
    $fatal(1);
  end

endmodule
