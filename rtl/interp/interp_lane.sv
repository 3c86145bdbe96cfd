// One output pixel per cycle: the bilinears of both beamlets of a seam, the
// seam blend and the rounding to 8 bits. The two inputs are the even and the
// odd beamlet, not left and right, and the weight belongs to the odd one: WR
// when it is the right beamlet, 32 - WR when it is the left one, 0 or 32 for
// a single beamlet. The blend sum S is the same integer either way, so the
// output is exact. A lane never stalls, so its latency is fixed, and a
// flagged pixel leaves as 0.
module interp_lane #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  in_valid,
  input  logic [1:0][3:0][8:0]  in_pixel,     // [even, odd][p11 p10 p01 p00]
  input  logic [1:0][6:0]       in_fx,
  input  logic [1:0][6:0]       in_fy,
  input  logic [5:0]            in_weight,    // 0 to 32, weight of the odd beamlet
  input  logic                  in_flagged,
  input  logic [SIDE_WIDTH-1:0] in_side,

  output logic                  out_valid,
  output logic [7:0]            out_pixel,
  output logic [SIDE_WIDTH-1:0] out_side,
  output logic                  busy
);

  localparam int LATENCY = 9;

  // Valid and side band
  logic [LATENCY-1:0]                 valid_pipe;
  logic [LATENCY-1:0]                 flagged_pipe;
  logic [LATENCY-1:0][SIDE_WIDTH-1:0] side_pipe;

  always_ff @(posedge clk) begin
    if (rst) valid_pipe <= '0;
    else     valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    flagged_pipe <= {flagged_pipe[LATENCY-2:0], in_flagged};
    side_pipe    <= {side_pipe[LATENCY-2:0], in_side};
  end

  // Weight follows the bilinear until the blend
  logic [6:0][5:0] weight_pipe;

  always_ff @(posedge clk) weight_pipe <= {weight_pipe[5:0], in_weight};

  logic [1:0][16:0] val;

  for (genvar b = 0; b < 2; b++) begin : g_bilinear
    logic [8:0]         p00, p01, p10, p11;
    logic [15:0]        a_top_base, a_bot_base;
    logic signed [9:0]  a_top_step, a_bot_step;
    logic [6:0]         a_fx, a_fy, b_fy, c_fy, d_fy;
    logic [15:0]        b_top_base, b_bot_base;
    logic signed [17:0] b_top_product, b_bot_product;
    logic signed [17:0] c_top, c_bot;
    logic signed [17:0] d_top, d_step;
    logic signed [17:0] e_top;
    logic signed [25:0] e_product;
    logic [16:0]        f_value;

    assign p00 = in_pixel[b][0];
    assign p01 = in_pixel[b][1];
    assign p10 = in_pixel[b][2];
    assign p11 = in_pixel[b][3];

    always_ff @(posedge clk) begin
      // Row differences
      a_top_base <= {p00, 7'd0};
      a_bot_base <= {p10, 7'd0};
      a_top_step <= $signed({1'b0, p01}) - $signed({1'b0, p00});
      a_bot_step <= $signed({1'b0, p11}) - $signed({1'b0, p10});
      a_fx       <= in_fx[b];
      a_fy       <= in_fy[b];

      // Products along x
      b_top_base    <= a_top_base;
      b_bot_base    <= a_bot_base;
      b_top_product <= a_top_step * $signed({1'b0, a_fx});
      b_bot_product <= a_bot_step * $signed({1'b0, a_fx});
      b_fy          <= a_fy;

      // top and bot
      c_top <= $signed({2'b00, b_top_base}) + b_top_product;
      c_bot <= $signed({2'b00, b_bot_base}) + b_bot_product;
      c_fy  <= b_fy;

      // Difference along y
      d_top  <= c_top;
      d_step <= c_bot - c_top;
      d_fy   <= c_fy;

      // Product along y
      e_top     <= d_top;
      e_product <= d_step * $signed({1'b0, d_fy});

      // val in 2^-9 grey levels, never negative
      f_value <= 17'($unsigned({e_top[17:0], 7'd0} + e_product) >> 6);
    end

    assign val[b] = f_value;
  end

  // Seam blend
  logic signed [17:0] g_step;
  logic [22:0]        g_base;
  logic [22:0]        h_base;
  logic signed [24:0] h_product;
  logic [8:0]         i_level;

  always_ff @(posedge clk) begin
    g_step    <= $signed({1'b0, val[1]}) - $signed({1'b0, val[0]});
    g_base    <= {1'b0, val[0], 5'd0} + 23'd8192;

    h_base    <= g_base;
    h_product <= g_step * $signed({1'b0, weight_pipe[6]});

    i_level   <= 9'($unsigned($signed({1'b0, h_base}) + h_product) >> 14);
  end

  // Rounding and saturation
  assign out_valid = valid_pipe[LATENCY-1];
  assign busy      = valid_pipe != '0;
  assign out_side  = side_pipe[LATENCY-1];
  assign out_pixel = flagged_pipe[LATENCY-1] ? 8'd0
                   : (i_level[8] ? 8'd255 : i_level[7:0]);

endmodule
