// Starts design rows in order, one in production and one queued. A row is
// armed 576 cycles after the first START of its last line, from START times
// kept per slot, and starts when every included group has ended that line,
// the half engines are free and every ready link has a credit. The start and
// production limits, counted from the arm time, make a late row leave without
// a group or INVALID. A row below a relocked group's first line, or one still
// waiting at the send limit, is skipped and sent on no link.
module row_scheduler #(
  parameter int LINE_CYCLES      = 576,
  parameter int START_LIMIT      = 2520,
  parameter int PRODUCTION_LIMIT = 3096,
  parameter int SEND_LIMIT       = 3600,
  parameter int SKEW_LINES       = 2,
  parameter int GUARD_LINES      = 31,
  parameter int PREPARE_CYCLES   = 7
) (
  input  logic                  clk,
  input  logic                  rst,

  // Map engine
  input  logic                  plan_valid,
  output logic                  plan_ready,
  input  asm_pkg::row_plan_t    plan,
  output logic                  row_start,
  output logic                  row_skip,
  output logic                  row_flush,

  // Line window
  input  logic [1:0][31:0]      line_writing,
  input  logic [1:0][31:0]      line_ended,
  input  logic [1:0]            group_up,
  output logic [31:0]           next_first,

  // Links
  input  logic [1:0]            link_ready,
  input  logic [1:0][2:0]       link_row_credits,

  // Row context for the line check, valid from prepare on
  output logic                  prepare,
  output logic [31:0]           row_first,
  output logic [15:0]           row_last,
  output logic [4:0]            row_span,
  output logic [1:0]            row_included,
  input  logic [31:0]           last_stage,

  // Half engines
  output logic                  row_begin,
  output asm_pkg::row_header_t  row_template,
  output logic                  row_finish,
  output logic                  row_close,
  input  logic [1:0]            half_complete,
  input  logic [1:0]            half_idle,

  // Rows skipped after a relock or at the send limit
  output logic [15:0]           rows_skipped,

  // Row time, first fetch to first fetch, when the next row was waiting
  output logic                  row_done,
  output logic [15:0]           row_cycles,
  output logic [15:0]           worst_row
);

  import asm_pkg::*;

  localparam int AGE_BITS = 14;
  localparam logic signed [AGE_BITS-1:0] AGE_MAX = {1'b0, {(AGE_BITS - 1){1'b1}}};

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_PREPARE,
    STATE_RUN
  } state_t;

  state_t state;

  // START arrival times per group and slot of the line. An entry keeps bits
  // 15 to 5 of its line, so one that a later line has taken over, or that a
  // relock skipped, is recognized as stale. The valid bits are registers, so
  // that a slot never written since reset reads as stale.
  logic [15:0]      now;
  logic [1:0][31:0] writing_previous;
  logic [1:0][26:0] start_entry;
  logic [1:0]       start_known;
  row_plan_t        queued;

  always_ff @(posedge clk) begin
    if (rst) now <= '0;
    else     now <= now + 1'b1;
    writing_previous <= line_writing;
  end

  for (genvar g = 0; g < 2; g++) begin : g_start_time
    logic [26:0] start_times [32];
    logic [31:0] start_valid;
    logic        start_seen;
    logic [15:0] start_line, start_time;

    // A new START is written one cycle after it is seen
    always_ff @(posedge clk) begin
      start_seen <= !rst && line_writing[g] != writing_previous[g];
      start_line <= line_writing[g][15:0];
      start_time <= now;
    end

    always_ff @(posedge clk) begin
      if (start_seen) start_times[start_line[4:0]] <= {start_line[15:5], start_time};
    end

    always_ff @(posedge clk) begin
      if (rst)             start_valid <= '0;
      else if (start_seen) start_valid[start_line[4:0]] <= 1'b1;
    end

    assign start_entry[g] = start_times[queued.last[4:0]];
    assign start_known[g] = start_valid[queued.last[4:0]];
  end

  // Group state against the queued row. A START is in the table two cycles
  // after it is seen, and the entry's age takes two more, so the group
  // state is taken four cycles behind the queued row.
  logic                            queued_valid;
  logic [3:0]                      queued_settled;
  logic                            queued_armed;
  logic                            queued_doomed;
  logic signed [AGE_BITS-1:0]      queued_age;
  logic [1:0]                      started, started_third, started_second, started_first;
  logic [1:0]                      ended, ended_first;
  logic [1:0]                      lagging;
  logic signed [31:0]              behind [2];
  logic [1:0]                      too_old, entry_match;
  logic [1:0][15:0]                elapsed;
  logic [1:0][AGE_BITS-1:0]        entry_age;
  logic [1:0]                      entry_late, entry_unsendable;

  // No plan is taken in reset or in the cycle after it
  logic running;

  always_ff @(posedge clk) running <= !rst;

  assign plan_ready = running && !queued_valid;

  always_ff @(posedge clk) begin
    started_second <= started_first;
    started_third  <= started_second;
    started        <= started_third;
    ended          <= ended_first;
    for (int g = 0; g < 2; g++) begin
      logic signed [31:0] writer_lead, ended_lead, behind_other;
      writer_lead  = $signed(line_writing[g] - queued.last);
      ended_lead   = $signed(line_ended[g] - queued.last);
      behind_other = $signed(line_ended[1 - g] - line_ended[g]);
      started_first[g] <= group_up[g] && writer_lead >= 0;
      ended_first[g]   <= group_up[g] && ended_lead >= 0;
      behind[g]        <= behind_other;
      lagging[g]       <= group_up[1 - g] && behind[g] > SKEW_LINES;

      // Age of the START entry against the arm time, 576 cycles later
      too_old[g]     <= writer_lead >= GUARD_LINES;
      entry_match[g] <= start_known[g] && start_entry[g][26:16] == queued.last[15:5];
      elapsed[g]     <= now - start_entry[g][15:0];
      if (too_old[g])
        entry_age[g] <= AGE_MAX;
      else if (!entry_match[g])
        entry_age[g] <= -AGE_BITS'(LINE_CYCLES);
      else if (elapsed[g] >= 16'(int'(AGE_MAX) + LINE_CYCLES))
        entry_age[g] <= AGE_MAX;
      else
        entry_age[g] <= AGE_BITS'(elapsed[g]) - AGE_BITS'(LINE_CYCLES);

      // The age against the start and send limits, taken with the age so
      // that arming only picks a group. Both limits lie below AGE_MAX, so
      // a saturated age is past them and the elapsed count decides the rest.
      entry_late[g]       <= too_old[g] || entry_match[g] && elapsed[g] >= 16'(START_LIMIT + LINE_CYCLES);
      entry_unsendable[g] <= too_old[g] || entry_match[g] && elapsed[g] >= 16'(SEND_LIMIT + LINE_CYCLES);
    end
  end

  if (START_LIMIT >= int'(AGE_MAX) || SEND_LIMIT >= int'(AGE_MAX)) begin : g_limit_check
    $error("row_scheduler: start and send limits must lie below the largest age");
  end

  // First line of each group since it last came up
  logic [1:0]       up_previous;
  logic [1:0][31:0] resumed_from;
  logic [1:0]       before_resume;
  logic             any_up;

  always_ff @(posedge clk) begin
    if (rst) begin
      up_previous  <= '0;
      resumed_from <= '0;
    end else begin
      up_previous <= group_up;
      for (int g = 0; g < 2; g++) begin
        if (group_up[g] && !up_previous[g]) resumed_from[g] <= line_writing[g];
      end
    end
    any_up <= up_previous != '0;
    for (int g = 0; g < 2; g++) begin
      before_resume[g] <= !up_previous[g] || $signed(queued.last - resumed_from[g]) < 0;
    end
  end

  // Armed by the group that started the line first
  logic signed [AGE_BITS-1:0] arm_age;
  logic                       arm_pick, arm_late, arm_unsendable;

  assign arm_pick       = started[0] && (!started[1] || $signed(entry_age[0]) > $signed(entry_age[1]));
  assign arm_age        = arm_pick ? entry_age[0] : entry_age[1];
  assign arm_late       = arm_pick ? entry_late[0] : entry_late[1];
  assign arm_unsendable = arm_pick ? entry_unsendable[0] : entry_unsendable[1];

  // Start decision, from registered state only. The decision is registered
  // too and taken in the next cycle, and no new one is made meanwhile.
  logic       credits_ok, half_free, engine_free;
  logic       expired, unsendable, ready, can_start, start_invalid, skip;
  logic [1:0] included;
  logic       go_start, go_skip, go_invalid;
  logic [1:0] go_included;

  // The send limit is taken a cycle late from a register, which keeps its
  // compare off the start decision's path. A new plan cannot see the old
  // value, because it settles for four cycles first. A row armed with its
  // age already past the limit must see it in its first armed cycle, or a
  // free credit sends it INVALID and late, so arming sets it from the age
  // it takes.
  logic arming;

  assign arming = !(plan_valid && plan_ready) && queued_valid && !go_start && !go_skip
                  && queued_settled[3] && !queued_armed && started != '0;

  always_ff @(posedge clk) begin
    if (arming) unsendable <= arm_unsendable;
    else        unsendable <= queued_armed && queued_age >= AGE_BITS'(SEND_LIMIT);
  end

  always_ff @(posedge clk) begin
    credits_ok <= 1'b1;
    for (int h = 0; h < 2; h++) begin
      if (link_ready[h] && link_row_credits[h] == '0) credits_ok <= 1'b0;
    end
    half_free <= half_idle == 2'b11;
  end

  always_comb begin
    engine_free   = state == STATE_IDLE && half_free && !go_start && !go_skip;
    included      = group_up & ~lagging;
    expired       = queued_armed && queued_age >= AGE_BITS'(START_LIMIT);
    ready         = queued_armed && (included & ~ended) == '0;
    start_invalid = queued.empty || queued_doomed || (expired && !(engine_free && credits_ok));
    skip          = queued_valid && queued_settled[3] && engine_free && !queued.empty
                    && (any_up && before_resume == 2'b11 || unsendable);
    can_start     = queued_valid && queued_settled[3] && engine_free && credits_ok && !skip
                    && (start_invalid || ready || expired);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      go_start <= 1'b0;
      go_skip  <= 1'b0;
    end else begin
      go_start <= can_start;
      go_skip  <= skip;
    end
    go_invalid  <= start_invalid;
    go_included <= queued.empty ? group_up : included & (ended | {2{start_invalid}});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queued_valid   <= 1'b0;
      queued_settled <= '0;
      queued_armed   <= 1'b0;
      queued_doomed  <= 1'b0;
      queued_age     <= '0;
    end else if (plan_valid && plan_ready) begin
      queued_valid   <= 1'b1;
      queued_settled <= '0;
      queued         <= plan;
      queued_armed   <= 1'b0;
      queued_doomed  <= 1'b0;
      queued_age     <= '0;
    end else if (queued_valid) begin
      queued_settled <= {queued_settled[2:0], 1'b1};
      if (expired && !(engine_free && credits_ok)) queued_doomed <= 1'b1;
      if (go_start || go_skip) begin
        queued_valid <= 1'b0;
      end else if (queued_settled[3] && !queued_armed && started != '0) begin
        // A row that is past its start limit when it is armed here has
        // waited for the row ahead or for its plan, so it is closed at once
        // and costs the half engines nothing.
        queued_armed <= 1'b1;
        queued_age   <= arm_age;
        if (arm_late) queued_doomed <= 1'b1;
      end else if (queued_armed && queued_age != AGE_MAX) begin
        queued_age <= queued_age + 1'b1;
      end
    end
  end

  // Row in production
  logic signed [AGE_BITS-1:0] age;
  logic                       closed, invalid, empty;
  logic [2:0]                 prepare_count;
  logic [15:0]                begin_count, row_time;

  assign row_time = begin_count + 16'(PREPARE_CYCLES + 2);

  assign next_first = queued_valid ? queued.first : row_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= STATE_IDLE;
      prepare    <= 1'b0;
      row_begin  <= 1'b0;
      row_finish <= 1'b0;
      row_close  <= 1'b0;
      row_start  <= 1'b0;
      row_skip   <= 1'b0;
      row_flush  <= 1'b0;
      row_done   <= 1'b0;
      closed     <= 1'b0;
      worst_row  <= '0;
      row_first  <= '0;
      begin_count <= '0;
      rows_skipped <= '0;
    end else begin
      prepare    <= 1'b0;
      row_begin  <= 1'b0;
      row_finish <= 1'b0;
      row_close  <= 1'b0;
      row_start  <= 1'b0;
      row_skip   <= 1'b0;
      row_flush  <= 1'b0;
      row_done   <= 1'b0;
      if (age != AGE_MAX) age <= age + 1'b1;
      if (begin_count != '1) begin_count <= begin_count + 1'b1;

      case (state)
        STATE_IDLE: begin
          if (go_skip) begin
            row_start    <= 1'b1;
            row_skip     <= 1'b1;
            rows_skipped <= rows_skipped + 1'b1;
          end
          if (go_start) begin
            state         <= STATE_PREPARE;
            prepare       <= 1'b1;
            prepare_count <= '0;
            age           <= queued_age;
            closed        <= 1'b0;
            invalid       <= go_invalid;
            empty         <= queued.empty;
            row_first     <= queued.first;
            row_last      <= queued.last[15:0];
            row_span      <= 5'(queued.last - queued.first);
            row_included  <= go_included;

            row_template                         <= '0;
            row_template.flags[FLAG_INVALID]     <= go_invalid;
            row_template.flags[FLAG_SPAN]        <= queued.span;
            row_template.flags[FLAG_STRIPE_END]  <= queued.stripe_end;
            row_template.sid                     <= queued.sid;
            row_template.row                     <= queued.row;
            row_template.column_origin           <= queued.column_origin;
            row_template.first                   <= queued.first;
            row_template.last                    <= queued.last;
          end
        end

        // The line check takes the new row's first line, and the stage of
        // its last line is known PREPARE_CYCLES later
        STATE_PREPARE: begin
          prepare_count <= prepare_count + 1'b1;
          if (prepare_count == 3'(PREPARE_CYCLES - 1)) begin
            state     <= STATE_RUN;
            row_begin <= 1'b1;
            row_start <= 1'b1;
            row_skip  <= invalid;
            row_template.flags[FLAG_GROUP_A_OUT] <= !row_included[0];
            row_template.flags[FLAG_GROUP_B_OUT] <= !row_included[1];
            row_template.stage <= empty ? '0 : last_stage;

            // The count restarts at 1 because this cycle belongs to the new row
            begin_count <= 16'd1;
          end
        end

        // A row ends when both halves have all their quads, or at the
        // production limit, whichever comes first
        STATE_RUN: begin
          if (!closed && !invalid && !row_begin) begin
            if (half_complete == 2'b11) begin
              closed     <= 1'b1;
              row_finish <= 1'b1;
            end else if (age >= AGE_BITS'(PRODUCTION_LIMIT)) begin
              closed    <= 1'b1;
              row_close <= 1'b1;
              row_flush <= 1'b1;
            end
          end
          if ((closed || invalid) && half_free && !row_begin
              && !row_close && !row_finish) begin
            state  <= STATE_IDLE;

            // Row time up to the first fetch that a waiting next row would
            // make: this cycle, two in IDLE for the registered start decision
            // and the PREPARE cycles. Every row that used the engine counts,
            // whether the next one was waiting or not.
            if (!invalid) begin
              row_done   <= 1'b1;
              row_cycles <= row_time;
              if (row_time > worst_row) worst_row <= row_time;
            end
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

endmodule
