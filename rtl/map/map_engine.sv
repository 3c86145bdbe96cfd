// Map engine: inverse map from the design raster to beamlet coordinates.
// On stripe_load the stripe setup composes the reference grid with the affine
// map, and the row setup then prepares one row ahead of the half engines. The
// scheduler takes each row plan, starts the row when its lines are ready, and
// pulls 480 quads from each half engine. A row begins in both halves at once,
// as soon as both have issued the previous row, and the setup of the next row
// runs while its quads are produced.
//
// Scheduler contract
//   plan_valid/plan_ready   plans in row order, one ahead; data stable until taken
//   row_start               once per accepted plan, in order, in or after the
//                           cycle of its plan handshake
//   row_skip                with row_start: the row is consumed without quads
//   row_flush               discards every quad not yet taken from both halves
//                           and a started row that has not begun; an accepted
//                           plan that was not started is kept
//   quad_valid/quad_ready   per half (0 = A, 1 = B), registered FIFO outputs
//   stripe_done             pulse once the last row of the stripe has begun (or
//                           was skipped) and has left the lanes
module map_engine #(
  parameter int KNOTS = asm_pkg::KNOTS
) (
  input  logic                          clk,
  input  logic [3:0]                    rst,   // own, row setup, halves

  input  logic                          stripe_load,
  input  map_pkg::map_stripe_t          stripe,
  output logic [8:0]                    knot_address,
  input  logic [31:0]                   knot_data,
  output logic                          stripe_done,

  output logic                          plan_valid,
  input  logic                          plan_ready,
  output asm_pkg::row_plan_t            plan,
  input  logic                          row_start,
  input  logic                          row_skip,
  input  logic                          row_flush,

  output logic [1:0]                    quad_valid,
  input  logic [1:0]                    quad_ready,
  output asm_pkg::quad_coord_t [1:0]    quad
);

  // Stripe setup
  logic               setup_done;
  logic signed [19:0] sine;
  logic signed [27:0] cxc, cxr, cyc, cyr;
  logic signed [51:0] bx0, by0;
  logic signed [39:0] x_half, y_half, y_end;

  stripe_setup stripe_setup (
    .clk    (clk),
    .rst    (rst[0]),
    .start  (stripe_load),
    .stripe (stripe),
    .done   (setup_done),
    .sine   (sine),
    .cxc    (cxc),
    .cxr    (cxr),
    .cyc    (cyc),
    .cyr    (cyr),
    .bx0    (bx0),
    .by0    (by0),
    .x_half (x_half),
    .y_half (y_half),
    .y_end  (y_end)
  );

  // Row setup
  logic                     row_ready, row_taken;
  logic [1:0][51:0]         base_x, base_y;
  logic [KNOTS-1:0][15:0]   knot_x, knot_y;

  row_setup #(.KNOTS(KNOTS)) row_setup (
    .clk          (clk),
    .rst          (rst[1]),
    .stripe_begin (setup_done),
    .stripe       (stripe),
    .sine         (sine),
    .cxc          (cxc),
    .cxr          (cxr),
    .cyc          (cyc),
    .cyr          (cyr),
    .bx0          (bx0),
    .by0          (by0),
    .x_half       (x_half),
    .y_half       (y_half),
    .y_end        (y_end),
    .knot_address (knot_address),
    .knot_data    (knot_data),
    .row_ready    (row_ready),
    .row_taken    (row_taken),
    .plan         (plan),
    .base_x       (base_x),
    .base_y       (base_y),
    .knot_x       (knot_x),
    .knot_y       (knot_y)
  );

  // Row hand-over. The take is registered, and each half gets its own copy
  // of the begin pulse, because it enables about a thousand registers there.
  // The copies differ by their own idle term, which keeps synthesis from
  // merging them.
  logic       plan_accepted, start_pending, skip_pending, last_begun;
  logic       take, taking;
  logic [1:0] begin_row;
  logic [1:0] issuing, drained;

  assign plan_valid = row_ready && !plan_accepted;
  assign take       = row_ready && plan_accepted && start_pending && !taking &&
                      (skip_pending || issuing == 2'b00);
  assign row_taken  = taking;

  always_ff @(posedge clk) begin
    stripe_done <= 1'b0;
    taking      <= take;
    for (int h = 0; h < 2; h++)
      begin_row[h] <= take && !skip_pending && !row_flush && !issuing[h];

    if (plan_valid && plan_ready) plan_accepted <= 1'b1;
    if (row_flush && start_pending) skip_pending <= 1'b1;

    if (taking) begin
      plan_accepted <= 1'b0;
      start_pending <= 1'b0;
      skip_pending  <= 1'b0;
      if (plan.stripe_end) last_begun <= 1'b1;
    end

    if (row_start) begin
      start_pending <= 1'b1;
      skip_pending  <= row_skip;
    end

    if (last_begun && drained == 2'b11 && begin_row == 2'b00) begin
      last_begun  <= 1'b0;
      stripe_done <= 1'b1;
    end

    if (rst[0]) begin
      plan_accepted <= 1'b0;
      start_pending <= 1'b0;
      skip_pending  <= 1'b0;
      last_begun    <= 1'b0;
      stripe_done   <= 1'b0;
      taking        <= 1'b0;
      begin_row     <= 2'b00;
    end
  end

  // Half engines
  for (genvar h = 0; h < 2; h++) begin : g_half
    half_engine #(
      .HALF  (h),
      .KNOTS (KNOTS)
    ) half (
      .clk        (clk),
      .rst        (rst[2+h]),
      .begin_row  (begin_row[h]),
      .flush      (row_flush),
      .base_x     (base_x[h]),
      .base_y     (base_y[h]),
      .knot_x     (knot_x),
      .knot_y     (knot_y),
      .cxc        (cxc),
      .cyc        (cyc),
      .e          (stripe.e),
      .d          (stripe.d),
      .issuing    (issuing[h]),
      .drained    (drained[h]),
      .quad_valid (quad_valid[h]),
      .quad_ready (quad_ready[h]),
      .quad       (quad[h])
    );
  end

endmodule
