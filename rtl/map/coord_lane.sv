// One pixel lane of a half engine.
// The lane keeps BX + CXC*k and BY' + CYC*k (BY' already moved to the row's
// first line) and the knot phase m*R as accumulators stepped by four
// positions a quad. The knot offsets, the beamlet origins and the floor
// shifts follow in a fixed five-stage pipeline, for both beamlets of a seam.
// Past the accumulators only the low bits of X and Y are carried, with a flag
// for values of 2^24 (X) or 2^20 (Y) or more in magnitude. Such values
// saturate whatever E, D and the knot offsets add, and the fractions still
// come out of the low bits exactly.
module coord_lane #(
  parameter int LANE       = 0,
  parameter int KNOT_RECIP = asm_pkg::KNOT_RECIP,
  parameter int PHASE      = 0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       load,
  input  logic                       prime,
  input  logic signed [51:0]         base_x,
  input  logic signed [51:0]         base_y,
  input  logic signed [27:0]         cxc,
  input  logic signed [27:0]         cyc,
  input  logic                       issue,
  input  logic                       knot_wrap,
  input  logic signed [15:0]         knot_x0,
  input  logic signed [15:0]         knot_x1,
  input  logic signed [15:0]         knot_y0,
  input  logic signed [15:0]         knot_y1,
  input  logic signed [23:0]         e_left,
  input  logic signed [23:0]         e_right,
  input  logic signed [15:0]         d_left,
  input  logic signed [15:0]         d_right,
  output asm_pkg::source_coord_t     source_left,
  output asm_pkg::source_coord_t     source_right
);

  localparam logic [23:0] WEIGHT_START = 24'((PHASE + LANE) * KNOT_RECIP);
  localparam logic [23:0] WEIGHT_WRAP  = 24'(LANE * KNOT_RECIP);
  localparam logic [23:0] WEIGHT_STEP  = 24'(4 * KNOT_RECIP);

  // Accumulators
  logic signed [51:0] acc_x, acc_y;
  logic signed [29:0] lane_x, lane_y;
  logic [23:0]        weight_acc;

  always_ff @(posedge clk) begin
    lane_x <= (LANE == 0 ? 30'sd0 :
              LANE == 1 ? 30'(cxc) :
              LANE == 2 ? 30'(cxc) <<< 1 : 30'(cxc) + (30'(cxc) <<< 1));
    lane_y <= (LANE == 0 ? 30'sd0 :
              LANE == 1 ? 30'(cyc) :
              LANE == 2 ? 30'(cyc) <<< 1 : 30'(cyc) + (30'(cyc) <<< 1));

    if (load) begin
      acc_x      <= base_x;
      acc_y      <= base_y;
      weight_acc <= WEIGHT_START;
    end else if (prime) begin
      acc_x      <= acc_x + 52'(lane_x);
      acc_y      <= acc_y + 52'(lane_y);
    end else if (issue) begin
      acc_x      <= acc_x + (52'(cxc) <<< 2);
      acc_y      <= acc_y + (52'(cyc) <<< 2);
      weight_acc <= knot_wrap ? WEIGHT_WRAP : weight_acc + WEIGHT_STEP;
    end

    if (rst) begin
      acc_x      <= '0;
      acc_y      <= '0;
      weight_acc <= '0;
    end
  end

  // Stage 1: weight, knot differences, integer part of the affine term
  logic signed [24:0] x_part;
  logic signed [20:0] y_part;
  logic               x_far, y_far, x_negative, y_negative;
  logic signed [16:0] diff_x, diff_y, weight;
  logic signed [15:0] base_dx_1, base_dy_1;

  always_ff @(posedge clk) begin
    x_part     <= acc_x[38:14];
    y_part     <= acc_y[34:14];
    x_far      <= acc_x[51:38] != '0 && acc_x[51:38] != '1;
    y_far      <= acc_y[51:34] != '0 && acc_y[51:34] != '1;
    x_negative <= acc_x[51];
    y_negative <= acc_y[51];
    weight     <= signed'({1'b0, weight_acc[23:8]});
    diff_x     <= 17'(knot_x1) - 17'(knot_x0);
    diff_y     <= 17'(knot_y1) - 17'(knot_y0);
    base_dx_1  <= knot_x0;
    base_dy_1  <= knot_y0;
  end

  // Stage 2: knot products, beamlet origins
  logic signed [33:0] prod_x, prod_y;
  logic signed [15:0] base_dx_2, base_dy_2;
  logic signed [25:0] xe_left_2, xe_right_2;
  logic signed [21:0] yd_left_2, yd_right_2;
  logic [3:0]         range_2;

  always_ff @(posedge clk) begin
    prod_x     <= diff_x * weight;
    prod_y     <= diff_y * weight;
    base_dx_2  <= base_dx_1;
    base_dy_2  <= base_dy_1;
    xe_left_2  <= 26'(x_part) - 26'(e_left);
    xe_right_2 <= 26'(x_part) - 26'(e_right);
    yd_left_2  <= 22'(y_part) - 22'(d_left);
    yd_right_2 <= 22'(y_part) - 22'(d_right);
    range_2    <= {x_far, x_negative, y_far, y_negative};
  end

  // Stage 3: interpolated knot offsets
  logic signed [15:0] dx, dy;
  logic signed [25:0] xe_left_3, xe_right_3;
  logic signed [21:0] yd_left_3, yd_right_3;
  logic [3:0]         range_3;

  always_ff @(posedge clk) begin
    dx         <= base_dx_2 + 16'(prod_x >>> 16);
    dy         <= base_dy_2 + 16'(prod_y >>> 16);
    xe_left_3  <= xe_left_2;
    xe_right_3 <= xe_right_2;
    yd_left_3  <= yd_left_2;
    yd_right_3 <= yd_right_2;
    range_3    <= range_2;
  end

  // Stage 4: U and V
  logic signed [25:0] u_left, u_right;
  logic signed [21:0] v_left, v_right;
  logic [3:0]         range_4;

  always_ff @(posedge clk) begin
    u_left  <= xe_left_3 + 26'(dx);
    u_right <= xe_right_3 + 26'(dx);
    v_left  <= yd_left_3 + 22'(dy);
    v_right <= yd_right_3 + 22'(dy);
    range_4 <= range_3;
  end

  // Stage 5: saturated column and line, fractions
  function automatic logic [9:0] saturate_x(input logic signed [25:0] value, input logic far,
                                            input logic negative);
    if (far) return negative ? 10'h200 : 10'h1FF;
    if (value[25:19] == '0 || value[25:19] == '1) return value[19:10];
    return value[25] ? 10'h200 : 10'h1FF;
  endfunction

  function automatic logic [9:0] saturate_y(input logic signed [21:0] value, input logic far,
                                            input logic negative);
    if (far) return negative ? 10'h200 : 10'h1FF;
    if (value[21:19] == '0 || value[21:19] == '1) return value[19:10];
    return value[21] ? 10'h200 : 10'h1FF;
  endfunction

  always_ff @(posedge clk) begin
    source_left.column  <= saturate_x(u_left, range_4[3], range_4[2]);
    source_left.fx      <= u_left[9:3];
    source_left.line    <= saturate_y(v_left, range_4[1], range_4[0]);
    source_left.fy      <= v_left[9:3];
    source_right.column <= saturate_x(u_right, range_4[3], range_4[2]);
    source_right.fx     <= u_right[9:3];
    source_right.line   <= saturate_y(v_right, range_4[1], range_4[0]);
    source_right.fy     <= v_right[9:3];
  end

endmodule
