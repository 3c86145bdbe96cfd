// Line window control of both detector groups. Line events from each receiver
// cross into core through a small FIFO and keep, per slot, the line index, the
// readable mask of its eight beamlets and the stage position. A group goes
// down on a down event, a stopped clock or a reset of either domain, and comes
// back only through the relock handshake, which clears its tags and accepts
// the relocked index near the other group's.
module line_window (
  input  logic                       core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                       core_rst,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [1:0]                 det_clk,
  input  logic [1:0]                 det_rst,
  input  logic [1:0]                 event_valid,
  input  asm_pkg::line_event_t [1:0] line_event,
  input  logic [1:0]                 relock_request,
  input  logic [1:0][31:0]           relock_line,
  output logic [1:0]                 relock_ack,
  output logic [1:0]                 relock_accept,
  output logic [1:0]                 window_reset,

  output logic [1:0]                 group_up,
  output logic [1:0]                 clock_present,
  output logic [1:0]                 restart_request,
  input  logic [1:0]                 restart_done,
  output logic [1:0][31:0]           writing_line,
  output logic [1:0][31:0]           ended_line,
  output logic [1:0][31:0][31:0]     tag,
  output logic [1:0][31:0][7:0]      readable,
  output logic [1:0][31:0][31:0]     stage,
  output logic [15:0]                line_failed
);

  localparam int EVENT_BITS = $bits(asm_pkg::line_event_t);
  localparam int QUIET_LIMIT = 64;
  localparam logic [31:0] ALLOWANCE = 32'd2;

  typedef enum logic [1:0] {
    DOWN,       // waiting for a relock request
    RELOCKED,   // accepted, first start event not seen yet
    UP,
    STALE       // clock stopped, events discarded until the det reset
  } window_state_t;

  window_state_t [1:0] state;
  logic [1:0]          reference_known;
  logic [1:0]          decide;
  logic [1:0]          turn;
  logic [1:0]          request_seen;
  logic [1:0]          answer_pending;
  logic [1:0]          ack;

  assign reference_known[0] = state[0] == UP || state[0] == RELOCKED;
  assign reference_known[1] = state[1] == UP || state[1] == RELOCKED;

  // The groups take turns to decide, two cycles apart, so that a group
  // relocking just after the other is compared with its fresh index through
  // the registered distance check, and two groups are never both taken as
  // the first.
  always_ff @(posedge core_clk) begin
    if (core_rst) turn <= '0;
    else          turn <= turn + 2'd1;
  end

  assign decide[0] = state[0] == DOWN && request_seen[0] && !ack[0] && !answer_pending[0]
                     && turn == 2'd0;
  assign decide[1] = state[1] == DOWN && request_seen[1] && !ack[1] && !answer_pending[1]
                     && turn == 2'd2;

  for (genvar g = 0; g < 2; g++) begin : g_group
    localparam int OTHER = 1 - g;

    // Resets of the crossing, both ends together
    logic core_reset_at_det, det_reset_at_core, crossing_reset, fifo_reset;

    reset_sync u_core_at_det (.clk(det_clk[g]), .rst_in(core_rst), .rst_out(core_reset_at_det));
    reset_sync u_det_at_core (.clk(core_clk), .rst_in(det_rst[g]), .rst_out(det_reset_at_core));

    assign fifo_reset = core_rst || det_reset_at_core;

    // The detector reset reaches the core without regard to core_clk, so the
    // state logic takes it through two more flops while the FIFO, which must
    // be held at once, takes it directly
    logic det_reset_seen;

    sync_bit #(.RESET_VALUE(1'b1)) u_det_reset_seen (
      .clk(core_clk), .rst(core_rst), .d(det_reset_at_core), .q(det_reset_seen)
    );

    assign crossing_reset = core_rst || det_reset_seen;

    // Event FIFO
    logic                  fifo_empty;
    logic [EVENT_BITS-1:0] fifo_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic                  fifo_full;
    logic [3:0]            write_level, read_level;
    /* verilator lint_on UNUSEDSIGNAL */

    async_fifo #(.WIDTH(EVENT_BITS), .DEPTH_LOG2(3)) u_events (
      .write_clk(det_clk[g]), .write_rst(det_rst[g] || core_reset_at_det),
      .write_enable(event_valid[g]), .write_data(line_event[g]),
      .full(fifo_full), .write_level(write_level),
      .read_clk(core_clk), .read_rst(fifo_reset),
      .read_enable(!fifo_empty && !crossing_reset), .read_data(fifo_data),
      .empty(fifo_empty), .read_level(read_level)
    );

    logic                 event_seen;
    asm_pkg::line_event_t event_q;
    /* verilator lint_off UNUSEDSIGNAL */
    asm_pkg::line_event_t fifo_event;
    /* verilator lint_on UNUSEDSIGNAL */

    assign fifo_event = fifo_data;

    // The end event's line is compared with the due line as the event is
    // taken, a cycle ahead, because the readable mask it sets is spread out
    // beside the gather ports. The due line moves only on a start event.
    logic [31:0] line_before, end_due;
    logic        end_match, start_seen;

    always_ff @(posedge core_clk) begin
      event_seen  <= !crossing_reset && !fifo_empty;
      event_q     <= fifo_data;
      line_before <= fifo_event.line - 32'd1;
      end_match   <= fifo_event.line == (start_seen ? line_before : end_due);
    end

    // Clock monitor. The divider runs without reset, from its configuration
    // value, so it keeps toggling while the det domain is held in reset.
    /* verilator lint_off PROCASSINIT */
    logic [2:0] det_divider = '0;
    /* verilator lint_on PROCASSINIT */
    logic       divider_seen, divider_last;
    logic [6:0] quiet_count;

    always_ff @(posedge det_clk[g]) det_divider <= det_divider + 3'd1;

    sync_bit u_divider_sync (.clk(core_clk), .rst(core_rst), .d(det_divider[2]), .q(divider_seen));

    always_ff @(posedge core_clk) begin
      divider_last <= divider_seen;
      if (core_rst || divider_seen != divider_last) quiet_count <= '0;
      else if (quiet_count != 7'(QUIET_LIMIT)) quiet_count <= quiet_count + 7'd1;
    end

    assign clock_present[g] = quiet_count != 7'(QUIET_LIMIT);

    // Edge clock restart, four-phase with the sequencer. The request is held
    // until done, and a new one waits for done to fall.
    always_ff @(posedge core_clk) begin
      if (core_rst || restart_done[g])                   restart_request[g] <= 1'b0;
      else if (state[g] == STALE && clock_present[g])    restart_request[g] <= 1'b1;
    end

    // Relock handshake, core end. The accept bit settles two cycles before
    // the acknowledge, so the receiver never samples an old accept with it.
    logic [1:0]  answer_count;
    logic        accept;
    logic        near_other;
    logic [31:0] distance;

    sync_bit u_request_sync (.clk(core_clk), .rst(crossing_reset), .d(relock_request[g]), .q(request_seen[g]));
    sync_bit #(.WIDTH(2)) u_answer_sync (
      .clk(det_clk[g]), .rst(det_rst[g] || core_reset_at_det),
      .d({ack[g], accept}), .q({relock_ack[g], relock_accept[g]})
    );

    assign distance = relock_line[g] - writing_line[OTHER] + ALLOWANCE;

    always_ff @(posedge core_clk) near_other <= distance <= 2 * ALLOWANCE;

    always_ff @(posedge core_clk) begin
      if (answer_pending[g]) begin
        answer_count <= answer_count + 2'd1;
        if (answer_count == 2'd2) begin
          ack[g]            <= 1'b1;
          answer_pending[g] <= 1'b0;
        end
      end

      if (decide[g]) begin
        accept            <= !reference_known[OTHER] || near_other;
        answer_pending[g] <= 1'b1;
        answer_count      <= '0;
      end

      if (!request_seen[g] && ack[g]) ack[g] <= 1'b0;

      if (crossing_reset) begin
        ack[g]            <= 1'b0;
        accept            <= 1'b0;
        answer_pending[g] <= 1'b0;
      end
    end

    // Window state and tags
    logic [4:0]  event_slot, next_slot;

    assign event_slot = event_q.line[4:0];
    assign next_slot  = event_slot + 5'd1;

    window_state_t next_state;
    logic          end_seen, down_seen;

    assign start_seen = event_seen && event_q.kind == asm_pkg::EVENT_START;
    assign end_seen   = event_seen && event_q.kind == asm_pkg::EVENT_END;
    assign down_seen  = event_seen && event_q.kind == asm_pkg::EVENT_DOWN;

    always_comb begin
      next_state = state[g];
      case (state[g])
        DOWN:     if (decide[g] && (!reference_known[OTHER] || near_other)) next_state = RELOCKED;
        RELOCKED: if (start_seen) next_state = UP; else if (down_seen) next_state = DOWN;
        UP:       if (down_seen) next_state = DOWN;
        default:  ;
      endcase

      // A request while up follows a loss that the core has not seen yet,
      // so we take the group down and answer the request next.
      if (request_seen[g] && !ack[g] && !answer_pending[g]
          && (state[g] == UP || state[g] == RELOCKED)) next_state = DOWN;

      if (!clock_present[g]) next_state = STALE;
      if (crossing_reset)    next_state = DOWN;
    end

    always_ff @(posedge core_clk) begin
      state[g] <= next_state;
      line_failed[8 * g +: 8] <= '0;

      if (state[g] == DOWN && next_state == RELOCKED) begin
        writing_line[g] <= relock_line[g];
        ended_line[g]   <= relock_line[g];
      end

      // Start of a line: its slot is being written, and the slot after it
      // holds the line that the guard has just retired.
      if (start_seen && (state[g] == RELOCKED || state[g] == UP)) begin
        writing_line[g]         <= event_q.line;
        tag[g][event_slot]      <= event_q.line;
        readable[g][event_slot] <= '0;
        readable[g][next_slot]  <= '0;
      end

      if (start_seen) end_due <= line_before;

      if (end_seen && state[g] == UP && end_match) begin
        ended_line[g]           <= event_q.line;
        readable[g][event_slot] <= event_q.crc_pass;
        stage[g][event_slot]    <= event_q.stage;
        line_failed[8 * g +: 8] <= ~event_q.crc_pass;
      end

      if (next_state != UP) begin
        readable[g]             <= '0;
        line_failed[8 * g +: 8] <= '0;
      end
    end

    assign group_up[g] = state[g] == UP;

    // Receiver hold. While the group is stale the receiver is held in reset,
    // so that the bytes that come back with the clock are never taken as the
    // rest of a cut line. The synchronizer asserts without a det edge, so the
    // first edge of the returning clock already resets the receiver. The hold
    // is a flop of its own because it feeds an asynchronous set.
    logic receiver_hold;

    always_ff @(posedge core_clk) receiver_hold <= next_state == STALE;

    reset_sync u_hold_at_det (
      .clk(det_clk[g]), .rst_in(core_rst || receiver_hold), .rst_out(window_reset[g])
    );
  end

endmodule
