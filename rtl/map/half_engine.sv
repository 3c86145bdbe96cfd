// Half engine: four coordinate lanes producing one quad a cycle for output
// positions 1920*HALF to 1920*HALF + 1919.
// Counters follow the knot column, the knot phase and the beamlet selection
// of the quad being issued, and the knot values of the row sit in a shift
// register whose head is always DX[j] and DX[j+1]. A quad is issued only when
// the output FIFO is sure to have room for it, so the lane pipeline never
// stalls and the hold from the gather only acts on the FIFO read side.
module half_engine #(
  parameter int HALF  = 0,
  parameter int KNOTS = asm_pkg::KNOTS
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         begin_row,
  input  logic                         flush,
  input  logic signed [51:0]           base_x,
  input  logic signed [51:0]           base_y,
  input  logic [KNOTS-1:0][15:0]       knot_x,
  input  logic [KNOTS-1:0][15:0]       knot_y,
  input  logic signed [27:0]           cxc,
  input  logic signed [27:0]           cyc,
  input  logic [15:0][23:0]            e,
  input  logic [15:0][15:0]            d,
  output logic                         issuing,
  output logic                         drained,
  output logic                         quad_valid,
  input  logic                         quad_ready,
  output asm_pkg::quad_coord_t         quad
);

  import asm_pkg::*;

  localparam int PITCH         = ROW_PIXELS / (KNOTS - 1);
  localparam int RECIP         = ((1 << 24) + PITCH - 1) / PITCH;
  localparam int FIRST_K       = HALF * ROW_PIXELS / 2;
  localparam int KNOT_FIRST    = FIRST_K / PITCH;
  localparam int PHASE_FIRST   = FIRST_K % PITCH;
  localparam int SEGMENT_COUNT = (FIRST_K + ROW_PIXELS / 2 - 1) / PITCH + 2 - KNOT_FIRST;
  localparam int SEL_FIRST     = (FIRST_K + 8) / 240;
  localparam int SEAM_FIRST    = (FIRST_K + 8) % 240;
  localparam int BEAMLET_LOW   = HALF == 0 ? 0 : 7;
  localparam int DEPTH         = 16;
  localparam int LATENCY       = 5;

  // Issue state
  logic [8:0]  quad_index;
  logic [7:0]  phase;
  logic [4:0]  select;
  logic [7:0]  seam_pos;
  logic [4:0]  outstanding;
  logic        priming;
  logic        running;
  logic        issue;
  logic        next_running;
  logic [4:0]  next_outstanding;
  logic        pop, take;
  logic        knot_wrap;
  logic [SEGMENT_COUNT-1:0][15:0] segment_x, segment_y;

  // Beamlet selection, kept in registers beside the counters
  logic       seam;
  logic [3:0] left, right;

  // The blend covers positions 4 to 11 of the 16-pixel overlap, and
  // positions 0 to 3 still take the left beamlet alone.
  function automatic logic [8:0] selection(input logic [4:0] sel, input logic [7:0] pos);
    logic inner, in_seam, left_alone;
    logic [3:0] only;
    inner      = sel >= 5'd1 && sel <= 5'd15;
    in_seam    = inner && pos >= 8'd4 && pos < 8'd12;
    left_alone = inner && pos < 8'd4;
    only       = sel > 5'd15 ? 4'd15 : sel[3:0];
    return {in_seam, (in_seam || left_alone) ? 4'(sel - 5'd1) : only, only};
  endfunction

  logic [4:0] next_select;
  logic [7:0] next_seam_pos;

  assign next_select   = seam_pos == 8'd236 ? select + 5'd1 : select;
  assign next_seam_pos = seam_pos == 8'd236 ? 8'd0 : seam_pos + 8'd4;

  assign issuing   = running || priming;
  assign knot_wrap = phase == 8'(PITCH - 4);

  // The issue enable reaches about six hundred registers, so it is decided a
  // cycle ahead from the next running state and the next credit count.
  assign next_running     = priming || (running && !(issue && quad_index == 9'(HALF_QUADS - 1)));
  assign next_outstanding = outstanding + 5'(issue) - 5'(take);

  always_ff @(posedge clk) begin
    issue <= next_running && next_outstanding < 5'(DEPTH) && !flush;
    if (rst) issue <= 1'b0;
  end

  always_ff @(posedge clk) begin
    priming <= begin_row;
    if (priming) running <= 1'b1;

    if (begin_row) begin
      quad_index <= 9'd0;
      phase      <= 8'(PHASE_FIRST);
      select     <= 5'(SEL_FIRST);
      seam_pos   <= 8'(SEAM_FIRST);
      {seam, left, right} <= selection(5'(SEL_FIRST), 8'(SEAM_FIRST));
      for (int i = 0; i < SEGMENT_COUNT; i++) begin
        segment_x[i] <= knot_x[KNOT_FIRST + i];
        segment_y[i] <= knot_y[KNOT_FIRST + i];
      end
    end else if (issue) begin
      quad_index <= quad_index + 9'd1;
      if (quad_index == 9'(HALF_QUADS - 1)) running <= 1'b0;
      if (knot_wrap) begin
        phase <= 8'd0;
        for (int i = 0; i < SEGMENT_COUNT - 1; i++) begin
          segment_x[i] <= segment_x[i + 1];
          segment_y[i] <= segment_y[i + 1];
        end
      end else begin
        phase <= phase + 8'd4;
      end
      select   <= next_select;
      seam_pos <= next_seam_pos;
      {seam, left, right} <= selection(next_select, next_seam_pos);
    end

    if (rst || flush) begin
      running <= 1'b0;
      priming <= 1'b0;
    end
    if (rst) begin
      quad_index <= '0;
      phase      <= '0;
      select     <= '0;
      seam_pos   <= '0;
      seam       <= 1'b0;
      left       <= '0;
      right      <= '0;
      segment_x  <= '0;
      segment_y  <= '0;
    end
  end

  logic signed [23:0] e_left, e_right;
  logic signed [15:0] d_left, d_right;

  // Half A only reaches beamlets 0 to 8 and half B 7 to 15
  logic [23:0] e_reach [9];
  logic [15:0] d_reach [9];
  logic [3:0]  left_reach, right_reach;

  for (genvar b = 0; b < 9; b++) begin : g_reach
    assign e_reach[b] = e[BEAMLET_LOW + b];
    assign d_reach[b] = d[BEAMLET_LOW + b];
  end

  assign left_reach  = left - 4'(BEAMLET_LOW);
  assign right_reach = right - 4'(BEAMLET_LOW);

  always_ff @(posedge clk) begin
    e_left  <= e_reach[left_reach];
    e_right <= e_reach[right_reach];
    d_left  <= d_reach[left_reach];
    d_right <= d_reach[right_reach];
  end

  // Quad record alongside the lanes
  logic [LATENCY-1:0] valid_pipe;
  logic [8:0]         index_pipe [LATENCY];
  logic               seam_pipe [LATENCY];
  logic [3:0]         left_pipe [LATENCY];
  logic [4:0]         weight_pipe [LATENCY];

  always_ff @(posedge clk) begin
    valid_pipe     <= {valid_pipe[LATENCY-2:0], issue};
    index_pipe[0]  <= quad_index;
    seam_pipe[0]   <= seam;
    left_pipe[0]   <= left;
    weight_pipe[0] <= seam ? 5'(4 * seam_pos - 14) : 5'd0;
    for (int i = 1; i < LATENCY; i++) begin
      index_pipe[i]  <= index_pipe[i - 1];
      seam_pipe[i]   <= seam_pipe[i - 1];
      left_pipe[i]   <= left_pipe[i - 1];
      weight_pipe[i] <= weight_pipe[i - 1];
    end
    if (rst || flush) valid_pipe <= '0;
  end

  // Lanes
  source_coord_t [3:0] source_left, source_right;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    coord_lane #(
      .LANE       (l),
      .KNOT_RECIP (RECIP),
      .PHASE      (PHASE_FIRST)
    ) lane (
      .clk          (clk),
      .rst          (rst),
      .load         (begin_row),
      .prime        (priming),
      .base_x       (base_x),
      .base_y       (base_y),
      .cxc          (cxc),
      .cyc          (cyc),
      .issue        (issue),
      .knot_wrap    (knot_wrap),
      .knot_x0      (segment_x[0]),
      .knot_x1      (segment_x[1]),
      .knot_y0      (segment_y[0]),
      .knot_y1      (segment_y[1]),
      .e_left       (e_left),
      .e_right      (e_right),
      .d_left       (d_left),
      .d_right      (d_right),
      .source_left  (source_left[l]),
      .source_right (source_right[l])
    );
  end

  // Quad assembly
  quad_coord_t         result;
  lane_coord_t [3:0]   lanes;
  logic                seam_out;

  assign seam_out = seam_pipe[LATENCY-1];

  for (genvar l = 0; l < 4; l++) begin : g_assemble
    assign lanes[l] = {seam_out ? weight_pipe[LATENCY-1] + 5'(4 * l) : 5'd0,
                       seam_out ? source_right[l] : source_coord_t'(0),
                       source_left[l]};
  end

  assign result = {index_pipe[LATENCY-1], seam_out, left_pipe[LATENCY-1], lanes};

  // Output FIFO in distributed RAM with a registered head
  quad_coord_t        fifo [DEPTH];
  logic [3:0]         write_pointer, read_pointer;
  logic [4:0]         fill;

  assign take = quad_valid && quad_ready;
  assign pop  = fill != 5'd0 && (!quad_valid || quad_ready);

  always_ff @(posedge clk) begin
    if (valid_pipe[LATENCY-1]) fifo[write_pointer] <= result;
  end

  always_ff @(posedge clk) begin
    if (valid_pipe[LATENCY-1]) write_pointer <= write_pointer + 4'd1;
    if (pop) begin
      quad         <= fifo[read_pointer];
      read_pointer <= read_pointer + 4'd1;
    end
    fill <= fill + 5'(valid_pipe[LATENCY-1]) - 5'(pop);
    if (pop) quad_valid <= 1'b1;
    else if (take) quad_valid <= 1'b0;
    outstanding <= next_outstanding;

    if (rst || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      quad_valid    <= 1'b0;
      outstanding   <= '0;
    end
    if (rst) quad <= '0;
  end

  assign drained = !running && !priming && valid_pipe == '0;

endmodule
