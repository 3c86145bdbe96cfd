// Per-row setup and row planner.
// The column origin, BX and BY follow the rows incrementally (C0 moves by at
// most one column a row), the knot table is interpolated along y for every
// knot column through one streamed read of rows i and i+1, and the planner
// turns the row's y bounds into FIRST and LAST. Results stay in the output
// registers until row_taken, and only then does the next row begin.
module row_setup #(
  parameter int KNOTS = asm_pkg::KNOTS
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         stripe_begin,
  input  map_pkg::map_stripe_t         stripe,
  input  logic signed [19:0]           sine,
  input  logic signed [27:0]           cxc,
  input  logic signed [27:0]           cxr,
  input  logic signed [27:0]           cyc,
  input  logic signed [27:0]           cyr,
  input  logic signed [51:0]           bx0,
  input  logic signed [51:0]           by0,
  input  logic signed [39:0]           x_half,
  input  logic signed [39:0]           y_half,
  input  logic signed [39:0]           y_end,

  output logic [8:0]                   knot_address,
  input  logic [31:0]                  knot_data,

  output logic                         row_ready,
  input  logic                         row_taken,
  output asm_pkg::row_plan_t           plan,
  output logic [1:0][51:0]             base_x,
  output logic [1:0][51:0]             base_y,
  output logic [KNOTS-1:0][15:0]       knot_x,
  output logic [KNOTS-1:0][15:0]       knot_y
);

  typedef enum logic [4:0] {
    IDLE, BEAMLETS, ADVANCE, ORIGIN, STEP, KNOT_READ, KNOT_WAIT,
    BOUNDS, ORDER, LIMITS, LINES, CLIP, SPAN, DECIDE, BASES, WAIT
  } state_t;

  state_t state;

  // Row position
  logic [20:0]        row;
  logic signed [39:0] sine_acc;
  logic signed [15:0] origin_step;
  logic signed [24:0] origin;
  logic signed [1:0]  delta;
  logic signed [51:0] bx, by;
  logic [15:0]        fraction;
  logic [4:0]         knot_row;
  logic [8:0]         knot_row_base;
  logic               knot_last;

  // Beamlet y extremes
  logic [4:0]         beamlet;
  logic signed [15:0] d_min, d_max;
  logic [255:0]       d_flat;
  logic signed [15:0] beamlet_d;

  assign d_flat = stripe.d;

  // Planner
  logic signed [37:0] ya0, ya1, y_low, y_high;
  logic signed [51:0] y_end_sum;
  logic signed [16:0] low_pad, high_pad;
  logic signed [37:0] y_min, y_max;
  logic signed [31:0] first_rel, last_rel, span_diff, cut_rel;
  logic signed [51:0] y_top;
  logic               span_cut, no_lines;
  logic signed [31:0] lines_minus_one;

  assign lines_minus_one = 32'(signed'({1'b0, stripe.nl})) - 32'sd1;

  // Knot stream
  logic [5:0]         issue_index;
  logic               tag_valid [3];
  logic               tag_odd [3];
  logic [4:0]         tag_column [3];
  logic signed [15:0] k0_x, k0_y;
  logic               a_valid, b_valid, c_valid, d_valid;
  logic [4:0]         a_column, b_column, c_column, d_column;
  logic signed [16:0] diff_x, diff_y;
  logic signed [15:0] a_base_x, a_base_y, b_base_x, b_base_y, c_base_x, c_base_y;
  logic signed [33:0] prod_x, prod_y;
  logic signed [33:0] shift_x, shift_y;
  logic signed [15:0] d_dy;
  logic signed [15:0] dy_min, dy_max;
  logic               knots_done;
  logic signed [16:0] weight;

  assign weight = knot_last ? 17'sd0 : signed'({1'b0, fraction});

  always_ff @(posedge clk) begin
    tag_valid[0]  <= 1'b0;
    tag_valid[1]  <= tag_valid[0];
    tag_valid[2]  <= tag_valid[1];
    tag_odd[1]    <= tag_odd[0];
    tag_odd[2]    <= tag_odd[1];
    tag_column[1] <= tag_column[0];
    tag_column[2] <= tag_column[1];

    // Interpolation pipeline
    if (tag_valid[2] && !tag_odd[2]) begin
      k0_x <= knot_data[15:0];
      k0_y <= knot_data[31:16];
    end
    a_valid  <= tag_valid[2] && tag_odd[2];
    a_column <= tag_column[2];
    diff_x   <= 17'(signed'(knot_data[15:0])) - 17'(k0_x);
    diff_y   <= 17'(signed'(knot_data[31:16])) - 17'(k0_y);
    a_base_x <= k0_x;
    a_base_y <= k0_y;

    b_valid  <= a_valid;
    b_column <= a_column;
    prod_x   <= diff_x * weight;
    prod_y   <= diff_y * weight;
    b_base_x <= a_base_x;
    b_base_y <= a_base_y;

    c_valid  <= b_valid;
    c_column <= b_column;
    shift_x  <= prod_x >>> stripe.py;
    shift_y  <= prod_y >>> stripe.py;
    c_base_x <= b_base_x;
    c_base_y <= b_base_y;

    d_valid  <= c_valid;
    d_column <= c_column;
    d_dy     <= c_base_y + 16'(shift_y);
    if (c_valid) begin
      knot_x[c_column] <= c_base_x + 16'(shift_x);
      knot_y[c_column] <= c_base_y + 16'(shift_y);
    end

    beamlet_d <= signed'(d_flat[16 * beamlet[3:0] +: 16]);

    knots_done <= 1'b0;
    if (d_valid) begin
      if (d_column == 5'd0 || d_dy < dy_min) dy_min <= d_dy;
      if (d_column == 5'd0 || d_dy > dy_max) dy_max <= d_dy;
      knots_done <= d_column == 5'(KNOTS - 1);
    end

    case (state)
      IDLE: begin
        row_ready <= 1'b0;
        if (stripe_begin) begin
          row           <= 21'd0;
          sine_acc      <= 40'sd8388608;
          origin_step   <= 16'sd0;
          origin        <= 25'(stripe.cbase);
          bx            <= bx0;
          by            <= by0;
          fraction      <= 16'd0;
          knot_row      <= 5'd0;
          knot_row_base <= 9'd0;
          knot_last     <= 1'b0;
          beamlet       <= 5'd0;
          d_min         <= signed'(stripe.d[0]);
          d_max         <= signed'(stripe.d[0]);
          state         <= BEAMLETS;
        end
      end

      // D[b] is fetched a cycle ahead of its compare
      BEAMLETS: begin
        beamlet <= beamlet + 5'd1;
        if (beamlet != 5'd0) begin
          if (beamlet_d < d_min) d_min <= beamlet_d;
          if (beamlet_d > d_max) d_max <= beamlet_d;
        end
        issue_index <= 6'd0;
        if (beamlet == 5'd16) state <= KNOT_READ;
      end

      // Next row
      ADVANCE: begin
        row      <= row + 21'd1;
        sine_acc <= sine_acc + 40'(sine);
        if (fraction + 16'd1 == 16'(17'd1 << stripe.py)) begin
          fraction <= 16'd0;
          if (!knot_last) begin
            knot_row      <= knot_row + 5'd1;
            knot_row_base <= knot_row_base + 9'(KNOTS);
            knot_last     <= knot_row == 5'(KNOTS - 2);
          end
        end else begin
          fraction <= fraction + 16'd1;
        end
        state <= ORIGIN;
      end

      ORIGIN: begin
        origin_step <= 16'(sine_acc >>> 24);
        origin      <= 25'(stripe.cbase) + 25'(sine_acc >>> 24);
        delta       <= 2'(16'(sine_acc >>> 24) - origin_step);
        bx          <= bx + 52'(cxr);
        by          <= by + 52'(cyr);
        state       <= STEP;
      end

      STEP: begin
        if (delta == 2'sd1) begin
          bx <= bx + 52'(cxc);
          by <= by + 52'(cyc);
        end else if (delta == -2'sd1) begin
          bx <= bx - 52'(cxc);
          by <= by - 52'(cyc);
        end
        issue_index <= 6'd0;
        state       <= KNOT_READ;
      end

      // Rows i and i+1 of each knot column, alternately
      KNOT_READ: begin
        knot_address  <= (issue_index[0] && !knot_last ? knot_row_base + 9'(KNOTS) : knot_row_base)
                         + 9'(issue_index[5:1]);
        tag_valid[0]  <= 1'b1;
        tag_odd[0]    <= issue_index[0];
        tag_column[0] <= issue_index[5:1];
        issue_index   <= issue_index + 6'd1;
        if (issue_index == 6'(2 * KNOTS - 1)) state <= KNOT_WAIT;
      end

      KNOT_WAIT: begin
        ya0   <= 38'(by >>> 14);
        y_end_sum <= by + 52'(y_end);
        if (knots_done) state <= BOUNDS;
      end

      BOUNDS: begin
        ya1      <= 38'(y_end_sum >>> 14);
        low_pad  <= 17'(dy_min) - 17'(d_max);
        high_pad <= 17'(dy_max) - 17'(d_min);
        state    <= ORDER;
      end

      ORDER: begin
        y_low  <= ya0 < ya1 ? ya0 : ya1;
        y_high <= ya0 < ya1 ? ya1 : ya0;
        state  <= LIMITS;
      end

      LIMITS: begin
        y_min <= y_low + 38'(low_pad);
        y_max <= y_high + 38'(high_pad);
        state <= LINES;
      end

      LINES: begin
        first_rel <= y_min < 0 ? 32'sd0 : 32'(y_min >>> 10);
        last_rel  <= 32'(y_max >>> 10) + 32'sd1;
        state     <= CLIP;
      end

      CLIP: begin
        if (lines_minus_one < last_rel) last_rel <= lines_minus_one;
        state <= SPAN;
      end

      SPAN: begin
        span_diff <= last_rel - first_rel;
        cut_rel   <= first_rel + 32'sd25;
        y_top     <= by - (52'(first_rel) <<< 24);
        state     <= DECIDE;
      end

      DECIDE: begin
        span_cut <= span_diff > 32'sd25;
        no_lines <= span_diff < 0;
        if (span_diff > 32'sd25) last_rel <= cut_rel;
        state    <= BASES;
      end

      BASES: begin
        plan.sid           <= stripe.sid;
        plan.row           <= 32'(row);
        plan.column_origin <= 32'(origin);
        plan.stripe_end    <= 22'(row) + 22'd1 >= 22'(stripe.nr);
        plan.first         <= stripe.l0 + 32'(first_rel);
        plan.last          <= stripe.l0 + 32'(last_rel);
        plan.span          <= span_cut;
        plan.empty         <= no_lines;
        base_x[0] <= bx;
        base_x[1] <= bx + 52'(x_half);
        base_y[0] <= y_top;
        base_y[1] <= y_top + 52'(y_half);
        row_ready <= 1'b1;
        state     <= WAIT;
      end

      WAIT: begin
        if (row_taken) begin
          row_ready <= 1'b0;
          if (plan.stripe_end) state <= IDLE;
          else                 state <= ADVANCE;
        end
      end

      default: state <= IDLE;
    endcase

    if (rst) begin
      state         <= IDLE;
      row_ready     <= 1'b0;
      row           <= '0;
      sine_acc      <= '0;
      origin_step   <= '0;
      origin        <= '0;
      delta         <= '0;
      bx            <= '0;
      by            <= '0;
      fraction      <= '0;
      knot_row      <= '0;
      knot_row_base <= '0;
      knot_last     <= 1'b0;
      beamlet       <= '0;
      d_min         <= '0;
      d_max         <= '0;
      beamlet_d     <= '0;
      issue_index   <= '0;
      knot_address  <= '0;
      tag_valid[0]  <= 1'b0;
      tag_valid[1]  <= 1'b0;
      tag_valid[2]  <= 1'b0;
      a_valid       <= 1'b0;
      b_valid       <= 1'b0;
      c_valid       <= 1'b0;
      d_valid       <= 1'b0;
      knots_done    <= 1'b0;
      dy_min        <= '0;
      dy_max        <= '0;
      span_diff     <= '0;
      cut_rel       <= '0;
      y_top         <= '0;
      span_cut      <= 1'b0;
      no_lines      <= 1'b0;
      plan          <= '0;
      base_x        <= '0;
      base_y        <= '0;
      knot_x        <= '0;
      knot_y        <= '0;
    end
  end

endmodule
