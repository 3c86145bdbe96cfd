// Statistics and link health, served as core registers 0x0300 to 0x0331 and
// the histogram bins at 0x1000. Every value the host reads lives in core: the
// counters are core registers fed by pulses and by Gray-coded running counts
// from the det domains, and the bins are read on the core port of their EBRs.
// A histogram run clears all bins from core, then lets each group count its
// lines, and ends when every group has finished or is down.
module statistics (
  input  logic                      core_clk,
  input  logic                      core_rst,
  input  logic [1:0]                det_clk,
  input  logic [1:0]                det_rst,

  input  logic [1:0]                sample_valid,
  input  logic [1:0][7:0]           sample_index,
  input  logic [1:0][7:0][7:0]      sample_raw,
  input  logic [1:0][7:0][7:0]      early_raw,
  input  logic [1:0][7:0]           sample_saturated,
  input  logic [1:0]                header_error,

  input  logic [1:0]                group_up,
  input  logic [1:0]                group_down,
  input  logic [1:0]                relock_accepted,
  input  logic [15:0]               line_failed,

  input  logic [1:0]                row_left_out,
  input  logic [1:0]                row_sent,
  input  logic                      row_invalid,
  input  logic [1:0]                row_not_sent,
  input  logic                      row_skipped,
  input  logic                      span_row,
  input  logic                      row_done,
  input  logic [15:0]               row_cycles,

  input  logic                      reg_req,
  input  asm_pkg::reg_request_t     reg_request,
  output logic                      reg_ack,
  output asm_pkg::reg_reply_t       reg_reply,

  output logic                      hist_running,
  output logic                      hist_done
);

  localparam int LANES     = asm_pkg::GROUP_LANES;
  localparam int COUNTERS  = 47;          // 0x0300 to 0x032E
  localparam int DELTA     = 6;

  localparam logic [15:0] REG_COUNTERS     = 16'h0300;
  localparam logic [15:0] REG_WORST_ROW    = 16'h032F;
  localparam logic [15:0] REG_STAT_CLEAR   = 16'h0330;
  localparam logic [15:0] REG_HIST_CONTROL = 16'h0331;

  localparam logic [31:0] CODE_REFUSED = 32'd1;
  localparam logic [31:0] CODE_ADDRESS = 32'd2;

  // Det side running counts
  logic [15:0][DELTA-1:0]           saturated_delta;
  logic [1:0][DELTA-1:0]            header_delta;

  for (genvar g = 0; g < 2; g++) begin : g_group_counts
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      count_crossing #(.WIDTH(DELTA)) u_saturated (
        .det_clk(det_clk[g]), .increment(sample_valid[g] && sample_saturated[g][l]),
        .core_clk(core_clk), .core_rst(core_rst), .delta(saturated_delta[LANES * g + l])
      );
    end

    count_crossing #(.WIDTH(DELTA)) u_header (
      .det_clk(det_clk[g]), .increment(header_error[g]),
      .core_clk(core_clk), .core_rst(core_rst), .delta(header_delta[g])
    );
  end

  asm_pkg::reg_request_t request_q;

  // Event inputs, registered
  logic [15:0] failed_q;
  logic [1:0]  down_q, relock_q, left_out_q, sent_q, not_sent_q;
  logic        invalid_q, skipped_q, span_q, row_done_q;
  logic [15:0] row_cycles_q;

  always_ff @(posedge core_clk) begin
    failed_q     <= line_failed;
    down_q       <= group_down;
    relock_q     <= relock_accepted;
    left_out_q   <= row_left_out;
    sent_q       <= row_sent;
    invalid_q    <= row_invalid;
    not_sent_q   <= row_not_sent;
    skipped_q    <= row_skipped;
    span_q       <= span_row;
    row_done_q   <= row_done;
    row_cycles_q <= row_cycles;
  end

  // Amount added to each counter this cycle, indexed by address offset
  logic [COUNTERS-1:0][DELTA-1:0] amount;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      amount[b]      = DELTA'(failed_q[b]);
      amount[16 + b] = saturated_delta[b];
    end
    for (int g = 0; g < 2; g++) begin
      amount[32 + g] = header_delta[g];
      amount[34 + g] = DELTA'(down_q[g]);
      amount[36 + g] = DELTA'(relock_q[g]);
      amount[38 + g] = DELTA'(left_out_q[g]);
      amount[40 + g] = DELTA'(sent_q[g]);
      amount[43 + g] = DELTA'(not_sent_q[g]);
    end
    amount[42] = DELTA'(invalid_q);
    amount[45] = DELTA'(skipped_q);
    amount[46] = DELTA'(span_q);
  end

  // Counters and worst row
  logic        stat_clear;
  logic        count_read_start, count_read_done;
  logic [31:0] count_value;
  logic [15:0] worst_row;

  counter_store #(.COUNT(COUNTERS), .AMOUNT(DELTA)) u_counters (
    .clk(core_clk), .rst(core_rst), .clear(stat_clear), .amount(amount),
    .read_start(count_read_start), .read_index(request_q.addr[5:0]),
    .read_done(count_read_done), .read_value(count_value)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst || stat_clear)              worst_row <= '0;
    else if (row_done_q && row_cycles_q > worst_row) worst_row <= row_cycles_q;
  end

  // Histogram control
  typedef enum logic [1:0] {
    HIST_IDLE,
    HIST_CLEAR,   // zeroing the bins from the core port
    HIST_RUN
  } hist_state_t;

  hist_state_t      hist_state;
  logic [9:0]       hist_lines;
  logic             hist_start;
  logic [7:0]       clear_address;
  logic [1:0]       run;
  logic [1:0]       finished, finished_seen;

  for (genvar g = 0; g < 2; g++) begin : g_finished_sync
    sync_bit u_finished (.clk(core_clk), .rst(core_rst), .d(finished[g]), .q(finished_seen[g]));
  end

  always_ff @(posedge core_clk) begin
    case (hist_state)
      HIST_IDLE: begin
        if (hist_start) begin
          hist_state    <= HIST_CLEAR;
          clear_address <= '0;
          hist_done     <= 1'b0;
        end
      end

      // The finished levels of the last run must have fallen before the new
      // one starts, or a group would be taken as done at once.
      HIST_CLEAR: begin
        if (clear_address != 8'd255) begin
          clear_address <= clear_address + 8'd1;
        end else if (finished_seen == 2'b00) begin
          hist_state <= HIST_RUN;
          run        <= group_up;
        end
      end

      HIST_RUN: begin
        for (int g = 0; g < 2; g++) begin
          if (finished_seen[g] || !group_up[g]) run[g] <= 1'b0;
        end
        if (run == 2'b00) begin
          hist_state <= HIST_IDLE;
          hist_done  <= 1'b1;
        end
      end

      default: hist_state <= HIST_IDLE;
    endcase

    if (core_rst) begin
      hist_state    <= HIST_IDLE;
      hist_done     <= 1'b0;
      run           <= 2'b00;
      clear_address <= '0;
    end
  end

  assign hist_running = hist_state != HIST_IDLE;

  // Histogram memories
  logic [7:0]                     bin_address;
  logic [15:0][17:0]              bin_q;

  assign bin_address = hist_state == HIST_CLEAR ? clear_address : request_q.addr[7:0];

  for (genvar g = 0; g < 2; g++) begin : g_histogram
    histogram_group u_group (
      .det_clk(det_clk[g]),
      .det_rst(det_rst[g]),
      .run(run[g]),
      .lines(hist_lines),
      .finished(finished[g]),
      .sample_valid(sample_valid[g]),
      .sample_index(sample_index[g]),
      .sample_raw(sample_raw[g]),
      .early_raw(early_raw[g]),
      .core_clk(core_clk),
      .read_address(bin_address),
      .read_clear(hist_state == HIST_CLEAR),
      .read_q(bin_q[LANES * g +: LANES])
    );
  end

  // Register slave
  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    COLLECT,    // EBR output captured
    PICK,
    COUNT_WAIT, // counter visit
    REPLY,
    ACK
  } slave_state_t;

  slave_state_t     state;
  logic             is_counter, is_worst, is_clear, is_control, is_bin;
  logic             refused;
  logic [15:0][17:0] bin_capture;
  logic [17:0]      bin_value;
  logic [31:0]      result;
  logic             result_error;
  logic [1:0]       source;

  localparam logic [1:0] SOURCE_FIXED   = 2'd0;
  localparam logic [1:0] SOURCE_COUNTER = 2'd1;
  localparam logic [1:0] SOURCE_BIN     = 2'd2;

  // Request decode, taken with the request so that the select cycle starts
  // from flops
  typedef struct packed {
    logic counter, worst, clear, control, bin, no_lines;
  } request_kind_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic request_kind_t kind_of(input asm_pkg::reg_request_t request);
    request_kind_t kind;
    kind.counter  = request.addr >= REG_COUNTERS && request.addr < REG_WORST_ROW;
    kind.worst    = request.addr == REG_WORST_ROW;
    kind.clear    = request.addr == REG_STAT_CLEAR;
    kind.control  = request.addr == REG_HIST_CONTROL;
    kind.bin      = request.addr[15:12] == 4'h1;
    kind.no_lines = request.wdata[9:0] == 10'd0;
    return kind;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  request_kind_t kind;

  always_comb begin
    is_counter = kind.counter;
    is_worst   = kind.worst;
    is_clear   = kind.clear;
    is_control = kind.control;
    is_bin     = kind.bin;

    refused = request_q.write ? (is_counter || is_worst || is_bin ||
                                 (is_control && (hist_running || kind.no_lines)))
                              : is_bin && hist_running;
  end

  always_ff @(posedge core_clk) begin
    stat_clear       <= 1'b0;
    hist_start       <= 1'b0;
    count_read_start <= 1'b0;

    case (state)
      IDLE: begin
        if (reg_req) begin
          request_q <= reg_request;
          kind      <= kind_of(reg_request);
          state     <= SELECT;
        end
      end

      SELECT: begin
        result_error <= 1'b1;
        result       <= CODE_ADDRESS;
        source       <= SOURCE_FIXED;
        state        <= COLLECT;

        if (refused) begin
          result <= CODE_REFUSED;
        end else if (is_counter) begin
          result_error     <= 1'b0;
          source           <= SOURCE_COUNTER;
          count_read_start <= 1'b1;
          state            <= COUNT_WAIT;
        end else if (is_bin) begin
          result_error <= 1'b0;
          source       <= SOURCE_BIN;
        end else if (is_worst || is_clear || is_control) begin
          result_error <= 1'b0;
          result       <= request_q.write ? '0 :
                          is_worst        ? 32'(worst_row) :
                          is_control      ? 32'(hist_lines) : '0;
        end

        if (request_q.write && is_clear) stat_clear <= 1'b1;
        if (request_q.write && is_control && !refused) begin
          hist_lines <= request_q.wdata[9:0];
          hist_start <= request_q.wdata[31];
        end
      end

      COLLECT: begin
        bin_capture <= bin_q;
        state       <= PICK;
      end

      PICK: begin
        bin_value <= bin_capture[request_q.addr[11:8]];
        state     <= REPLY;
      end

      COUNT_WAIT: if (count_read_done) state <= REPLY;

      REPLY: begin
        reg_ack         <= 1'b1;
        reg_reply.error <= result_error;
        reg_reply.rdata <= source == SOURCE_COUNTER ? count_value :
                           source == SOURCE_BIN     ? 32'(bin_value) : result;
        state           <= ACK;
      end

      default: begin
        reg_ack <= 1'b0;
        state   <= IDLE;
      end
    endcase

    if (core_rst) begin
      state            <= IDLE;
      reg_ack          <= 1'b0;
      reg_reply        <= '0;
      request_q        <= '0;
      kind             <= kind_of('0);
      hist_lines       <= 10'd1;
      stat_clear       <= 1'b0;
      hist_start       <= 1'b0;
      count_read_start <= 1'b0;
    end
  end

endmodule
