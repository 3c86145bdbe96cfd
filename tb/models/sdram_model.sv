// Behavioural 256 Mbit x16 SDR SDRAM (4 banks of 8,192 rows of 512 words),
// -7E timing. Commands are checked against the initialization sequence, the
// bank states and the minimum command spacings, and the inputs against setup
// and hold around each clock edge. Read data follow CAS latency 2 or 3 from
// the mode register: a word becomes valid tAC after its launching edge and
// stays until tOH after the next one. Between the two the model drives the
// inverted word, so a capture outside the window reads wrong data in a
// two-state simulator. Each REFRESH refreshes the next row of every bank, and
// a row not refreshed within the retention time is flagged as a missed
// refresh. Every fault is reported as "SDRAM model: <kind>: <detail>" and
// counted in error_count.
`timescale 1ns / 1ps

module sdram_model (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [1:0]  dqm,
  input  logic [15:0] dq_in,
  output logic [15:0] dq_out,
  output logic        dq_drive
);

  // -7E figures
  realtime T_AC  = 5.4;
  realtime T_OH  = 3.0;
  realtime T_IS  = 1.5;
  realtime T_IH  = 0.8;
  realtime T_RCD = 15.0;
  realtime T_RP  = 15.0;
  realtime T_RAS = 37.0;
  realtime T_RAS_MAX = 120_000.0;
  realtime T_RC  = 60.0;
  realtime T_RRD = 14.0;
  realtime T_RFC = 66.0;
  realtime T_WR  = 14.0;
  realtime T_POWER_UP = 100_000.0;
  int      T_MRD_CLOCKS = 2;

  // Refresh check, both can be scaled by plusargs for short runs at the same
  // rate (rows / retention)
  int      refresh_rows = 8192;
  realtime retention    = 64_000_000.0;

  int error_count = 0;
  int refresh_count = 0;
  int command_count = 0;

  function automatic void fault(input string kind, input string detail);
    $display("SDRAM model: %s: %s (at %0t)", kind, detail, $realtime);
    error_count++;
  endfunction

  // Memory
  logic [15:0] memory [int unsigned];

  function automatic logic [15:0] peek(input int unsigned word_address);
    return memory.exists(word_address) ? memory[word_address] : 16'h0000;
  endfunction

  function automatic int unsigned word_address(input logic [1:0] b, input logic [12:0] r,
                                               input logic [8:0] c);
    return {8'd0, r, b, c};
  endfunction

  function automatic void store(input int unsigned address);
    logic [15:0] old;
    old = peek(address);
    memory[address] = {dqm[1] ? old[15:8] : dq_in[15:8], dqm[0] ? old[7:0] : dq_in[7:0]};
  endfunction

  // Input setup and hold
  realtime last_edge = -100.0, last_change = -100.0;
  logic    data_sampled = 1'b0;

  always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
    last_change = $realtime;
    if ($realtime - last_edge < T_IH && $realtime > T_IH)
      fault("hold", "command or address changed too soon after the clock edge");
  end

  realtime last_data_change = -100.0;
  always @(dq_in) begin
    last_data_change = $realtime;
    if (data_sampled && $realtime - last_edge < T_IH)
      fault("hold", "write data changed too soon after the clock edge");
  end

  // State
  typedef enum int { POWER_UP, PRECHARGED, REFRESHED, READY } init_state_t;

  init_state_t init_state = POWER_UP;
  logic        initialized;

  assign initialized = init_state == READY;
  int          init_refreshes = 0;
  int          cas_latency = 3;
  logic [3:0]  bank_active = '0;
  logic [12:0] bank_row [4];
  realtime     bank_activated [4];
  realtime     bank_precharged [4];
  realtime     bank_last_write [4];
  realtime     last_activate = -1000.0, last_refresh = -1000.0;
  longint      cycle = 0, mode_cycle = -100;
  realtime     row_refreshed [];
  int          refresh_row = 0;

  // Bursts
  int          write_left = 0;
  logic [1:0]  write_bank;
  logic [12:0] write_row;
  logic [8:0]  write_column;
  int          write_index;

  typedef struct {
    longint     first_cycle;
    logic [1:0] bank;
    logic [12:0] row;
    logic [8:0] column;
  } read_burst_t;

  read_burst_t reads [$];

  initial begin
    int value;
    if ($value$plusargs("sdram_refresh_rows=%d", value)) refresh_rows = value;
    if ($value$plusargs("sdram_retention_us=%d", value)) retention = real'(value) * 1000.0;
    row_refreshed = new[refresh_rows];
    for (int b = 0; b < 4; b++) begin
      bank_activated[b]  = -1000.0;
      bank_precharged[b] = -1000.0;
      bank_last_write[b] = -1000.0;
    end
    dq_out   = '0;
    dq_drive = 1'b0;
  end

  // Scale the refresh check to fewer rows and a shorter retention
  function automatic void scale_refresh_check(input int rows, input realtime new_retention);
    refresh_rows  = rows;
    retention     = new_retention;
    row_refreshed = new[rows];
    foreach (row_refreshed[i]) row_refreshed[i] = $realtime;
    refresh_row = 0;
  endfunction

  function automatic string name(input logic [3:0] command);
    case (command)
      4'b0011: return "ACTIVE";
      4'b0101: return "READ";
      4'b0100: return "WRITE";
      4'b0010: return "PRECHARGE";
      4'b0001: return "REFRESH";
      4'b0000: return "LOAD MODE";
      default: return "NOP";
    endcase
  endfunction

  task automatic since(input string what, input realtime start, input realtime minimum);
    if ($realtime - start < minimum - 0.001)
      fault("timing", $sformatf("%s after %.1f ns, needs %.1f ns", what, $realtime - start, minimum));
  endtask

  task automatic precharge_bank(input int b);
    if (bank_active[b]) begin
      since($sformatf("PRECHARGE of bank %0d after ACTIVE (tRAS)", b), bank_activated[b], T_RAS);
      since($sformatf("PRECHARGE of bank %0d after write data (tWR)", b), bank_last_write[b], T_WR);
    end
    if (write_left > 0 && write_bank == 2'(b)) write_left = 0;
    bank_active[b]     = 1'b0;
    bank_precharged[b] = $realtime;
  endtask

  always @(posedge clk) begin
    logic [3:0] command;
    int b;

    cycle++;
    command = cs_n ? 4'b0111 : {1'b0, ras_n, cas_n, we_n};
    if (!cke) command = 4'b0111;
    b = int'(ba);

    data_sampled = write_left > 0 || command == 4'b0100;
    if ($realtime - last_change < T_IS)
      fault("setup", "command or address changed too close before the clock edge");
    if (data_sampled && $realtime - last_data_change < T_IS)
      fault("setup", "write data changed too close before the clock edge");
    last_edge = $realtime;

    // Write data of a burst in progress
    if (write_left > 0 && !(command inside {4'b0101, 4'b0100})) begin
      store(word_address(write_bank, write_row, {write_column[8:3], 3'(write_column[2:0] + 3'(write_index))}));
      bank_last_write[write_bank] = $realtime;
      write_index++;
      write_left--;
    end

    if (command != 4'b0111) begin
      command_count++;
      if (init_state == POWER_UP && $realtime < T_POWER_UP)
        fault("initialization", $sformatf("%s before the power-up wait", name(command)));
      since($sformatf("%s after REFRESH (tRFC)", name(command)), last_refresh, T_RFC);
      if (cycle - mode_cycle < longint'(T_MRD_CLOCKS))
        fault("timing", $sformatf("%s too soon after LOAD MODE (tMRD)", name(command)));
    end

    // Open rows have an upper limit
    for (int i = 0; i < 4; i++) begin
      if (bank_active[i] && $realtime - bank_activated[i] > T_RAS_MAX)
        fault("timing", $sformatf("bank %0d open longer than tRAS max", i));
    end

    // Refresh retention of the next row in turn, which is the oldest
    if (init_state == READY && $realtime - row_refreshed[refresh_row] > retention) begin
      fault("missed refresh", $sformatf("row %0d not refreshed for %.1f us", refresh_row,
                                         ($realtime - row_refreshed[refresh_row]) / 1000.0));
      row_refreshed[refresh_row] = $realtime;
    end

    case (command)
      4'b0011: begin
        if (init_state != READY) fault("initialization", "ACTIVE before the mode register is set");
        if (bank_active[b]) fault("state", $sformatf("ACTIVE to bank %0d with a row open", b));
        since($sformatf("ACTIVE of bank %0d after PRECHARGE (tRP)", b), bank_precharged[b], T_RP);
        since($sformatf("ACTIVE of bank %0d after ACTIVE (tRC)", b), bank_activated[b], T_RC);
        since("ACTIVE after ACTIVE of another bank (tRRD)", last_activate, T_RRD);
        bank_active[b]    = 1'b1;
        bank_row[b]       = a;
        bank_activated[b] = $realtime;
        last_activate     = $realtime;
      end

      4'b0101, 4'b0100: begin
        if (!bank_active[b]) begin
          fault("closed row", $sformatf("%s to bank %0d with no row open", name(command), b));
        end else begin
          since($sformatf("%s of bank %0d after ACTIVE (tRCD)", name(command), b), bank_activated[b], T_RCD);
          if (a[10]) fault("state", "auto precharge is not supported by this model");
          if (command == 4'b0100) begin
            write_left   = 8;
            write_bank   = ba;
            write_row    = bank_row[b];
            write_column = a[8:0];
            write_index  = 0;
            store(word_address(ba, bank_row[b], a[8:0]));
            bank_last_write[b] = $realtime;
            write_index = 1;
            write_left  = 7;
          end else begin
            write_left = 0;
            reads.push_back('{cycle + longint'(cas_latency) - 1, ba, bank_row[b], a[8:0]});
          end
        end
      end

      4'b0010: begin
        if (a[10]) for (int i = 0; i < 4; i++) precharge_bank(i);
        else       precharge_bank(b);
        if (init_state == POWER_UP && a[10]) init_state = PRECHARGED;
      end

      4'b0001: begin
        if (bank_active != '0) fault("state", "REFRESH with a row open");
        for (int i = 0; i < 4; i++) since("REFRESH after PRECHARGE (tRP)", bank_precharged[i], T_RP);
        since("REFRESH after ACTIVE (tRC)", last_activate, T_RC);
        last_refresh = $realtime;
        refresh_count++;
        if (init_state == READY) begin
          row_refreshed[refresh_row] = $realtime;
          refresh_row = (refresh_row + 1) % refresh_rows;
        end else if (init_state == PRECHARGED) begin
          init_refreshes++;
          if (init_refreshes >= 2) init_state = REFRESHED;
        end
      end

      4'b0000: begin
        if (bank_active != '0) fault("state", "LOAD MODE with a row open");
        if (init_state == POWER_UP || init_state == PRECHARGED)
          fault("initialization", "LOAD MODE before the precharge and two refreshes");
        if (a[2:0] != 3'b011 || a[3]) fault("mode", "only sequential bursts of 8 are modelled");
        if (!(a[6:4] inside {3'd2, 3'd3})) fault("mode", "CAS latency must be 2 or 3");
        cas_latency = int'(a[6:4]);
        mode_cycle  = cycle;
        if (init_state == REFRESHED) begin
          init_state = READY;
          foreach (row_refreshed[i]) row_refreshed[i] = $realtime;
        end
      end

      default: ;
    endcase

    // Read data: the word due at the next edge is launched from this one
    drive_read_word();
  end

  // A word launched from this edge replaces the previous one after tOH
  // and is valid after tAC.
  task automatic drive_read_word();
    logic [15:0] value;
    logic        launch;
    launch = 1'b0;
    while (reads.size() > 0 && cycle - reads[0].first_cycle >= 8) void'(reads.pop_front());
    if (reads.size() > 0 && cycle >= reads[0].first_cycle) begin
      int k;
      // A later READ cuts the burst before it
      if (reads.size() > 1 && cycle >= reads[1].first_cycle) void'(reads.pop_front());
      k = int'(cycle - reads[0].first_cycle);
      value  = peek(word_address(reads[0].bank, reads[0].row,
                                 {reads[0].column[8:3], 3'(reads[0].column[2:0] + 3'(k))}));
      launch = 1'b1;
    end
    fork
      begin
        logic [15:0] word;
        logic        on;
        word = value;
        on   = launch;
        #(T_OH);
        if (on) begin
          dq_out   = ~word;
          dq_drive = 1'b1;
          #(T_AC - T_OH);
          dq_out   = word;
        end else begin
          dq_drive = 1'b0;
        end
      end
    join_none
  endtask

endmodule
