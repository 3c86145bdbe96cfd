// Core-domain row engine: the row scheduler, the slot check, and two half
// engines of gather, four interpolator lanes and a packer each. Half A makes
// output positions 0 to 1919 from beamlets 0 to 8 and writes link A, half B
// makes 1920 to 3839 from beamlets 7 to 15 and writes link B. Beamlets 7 and 8
// are read by both halves, at opposite ends of a row, and a small arbiter
// holds the later request if they ever meet.
module row_engine #(
  parameter int START_LIMIT      = 2520,
  parameter int PRODUCTION_LIMIT = 3096,
  parameter int SEND_LIMIT       = 3600
) (
  input  logic                         clk,
  input  logic                         rst,

  // Map engine
  input  logic                         plan_valid,
  output logic                         plan_ready,
  input  asm_pkg::row_plan_t           plan,
  output logic                         row_start,
  output logic                         row_skip,
  output logic                         row_flush,
  input  logic [1:0]                   quad_valid_in,
  output logic [1:0]                   quad_ready,
  input  asm_pkg::quad_coord_t [1:0]   quad,

  // Line window
  input  logic [1:0][31:0][31:0]       slot_tag,
  input  logic [1:0][31:0][7:0]        slot_readable,
  input  logic [1:0][31:0]             line_writing,
  input  logic [1:0][31:0]             line_ended,
  input  logic [1:0][31:0]             ended_stage,
  input  logic [1:0]                   group_up,
  output logic [31:0]                  next_first,

  // Line buffer read port
  output logic [15:0][3:0]             read_enable,
  output logic [15:0][3:0][8:0]        read_address,
  input  logic [15:0][3:0][35:0]       read_data,

  // Link transmitters, core side
  input  logic [1:0]                   link_ready,
  input  logic [1:0][2:0]              link_row_credits,
  output logic [1:0]                   quad_valid,
  output logic [1:0]                   quad_start,
  output logic [1:0][31:0]             quad_data,
  output logic [1:0]                   header_valid,
  output asm_pkg::row_header_t [1:0]   header,
  output logic [1:0]                   row_lost,

  // Rows skipped after a relock or at the send limit, row time when the next
  // row was waiting
  output logic [15:0]                  rows_skipped,
  output logic                         row_done,
  output logic [15:0]                  row_cycles,
  output logic [15:0]                  worst_row
);

  import asm_pkg::*;

  // Scheduler
  logic                 prepare;
  logic [31:0]          row_first;
  logic [15:0]          row_last;
  logic [4:0]           row_span;
  logic [1:0]           row_included;
  logic [31:0]          last_stage;
  logic                 row_begin, row_finish, row_close;
  logic [1:0]           half_complete;
  row_header_t          row_template;
  logic [1:0]           half_idle;

  row_scheduler #(
    .START_LIMIT      (START_LIMIT),
    .PRODUCTION_LIMIT (PRODUCTION_LIMIT),
    .SEND_LIMIT       (SEND_LIMIT)
  ) u_scheduler (
    .clk, .rst,
    .plan_valid, .plan_ready, .plan,
    .row_start, .row_skip, .row_flush,
    .line_writing, .line_ended, .group_up, .next_first,
    .link_ready, .link_row_credits,
    .prepare, .row_first, .row_last, .row_span, .row_included, .last_stage,
    .row_begin, .row_template, .row_finish, .row_close, .half_complete, .half_idle,
    .rows_skipped, .row_done, .row_cycles, .worst_row
  );

  // Slot check
  logic [1:0][31:0][7:0] line_ok;

  line_check u_line_check (
    .clk, .rst,
    .load          (prepare),
    .first         (row_first),
    .last          (row_last),
    .included      (row_included),
    .slot_tag, .slot_readable, .line_writing, .line_ended, .ended_stage,
    .line_ok, .last_stage
  );

  // Arbiter on beamlets 7 and 8. The half that used them last keeps them,
  // so a quad already fetching there finishes before the other half starts.
  // Requests come a cycle ahead and the grants are registers, which keeps
  // the crossing between the halves off the gathers' stall paths.
  logic [1:0][1:0] shared_request, shared_request_q;
  logic [1:0][1:0] shared_request_held, shared_request_granted;
  logic [1:0]      shared_grant;
  logic            shared_owner, owner_next;
  logic            conflict;

  always_comb begin
    owner_next = shared_owner;
    if (shared_request_q[0] != '0 && shared_grant[0])      owner_next = 1'b0;
    else if (shared_request_q[1] != '0 && shared_grant[1]) owner_next = 1'b1;
  end

  for (genvar h = 0; h < 2; h++) begin : g_request
    assign shared_request[h] = shared_grant[h] ? shared_request_granted[h] : shared_request_held[h];
  end

  assign conflict = (shared_request[0] & shared_request[1]) != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      shared_owner     <= 1'b0;
      shared_request_q <= '0;
      shared_grant     <= 2'b11;
    end else begin
      shared_owner     <= owner_next;
      shared_request_q <= shared_request;
      shared_grant[0]  <= !conflict || owner_next == 1'b0;
      shared_grant[1]  <= !conflict || owner_next == 1'b1;
    end
  end

  // Half engines
  logic [1:0][8:0][3:0]       half_read_enable;
  logic [1:0][8:0][3:0][8:0]  half_read_address;
  logic [1:0][8:0][3:0][35:0] half_read_data;

  for (genvar h = 0; h < 2; h++) begin : g_half
    localparam int BASE = h == 0 ? 0 : 7;

    logic [8:0][31:0]         slot_ok;
    logic                     gather_busy;
    logic                     lane_valid;
    logic [3:0][1:0][3:0][8:0] lane_pixel;
    logic [3:0][1:0][6:0]     lane_fx, lane_fy;
    logic [3:0][5:0]          lane_weight;
    logic [3:0]               lane_flagged;
    logic [15:0]              lane_mask;
    logic                     lane_last;
    logic [3:0]               lane_busy;
    logic                     pixel_valid;
    logic [3:0][7:0]          pixel;
    logic [16:0]              pixel_side;
    logic                     row_open;

    for (genvar i = 0; i < 9; i++) begin : g_slot_ok
      for (genvar s = 0; s < 32; s++) begin : g_slot
        assign slot_ok[i][s] = line_ok[(BASE + i) / 8][s][(BASE + i) % 8];
      end
      assign half_read_data[h][i] = read_data[BASE + i];
    end

    gather #(.BASE(BASE)) u_gather (
      .clk, .rst,
      .row_begin, .row_close,
      .row_first_slot (row_first[4:0]),
      .row_span,
      .busy           (gather_busy),
      .quad_valid     (quad_valid_in[h]),
      .quad_ready     (quad_ready[h]),
      .quad           (quad[h]),
      .slot_ok,
      .read_enable    (half_read_enable[h]),
      .read_address   (half_read_address[h]),
      .read_data      (half_read_data[h]),
      .shared_request_held    (shared_request_held[h]),
      .shared_request_granted (shared_request_granted[h]),
      .shared_grant   (shared_grant[h]),
      .out_valid      (lane_valid),
      .out_pixel      (lane_pixel),
      .out_fx         (lane_fx),
      .out_fy         (lane_fy),
      .out_weight     (lane_weight),
      .out_flagged    (lane_flagged),
      .out_mask       (lane_mask),
      .out_last       (lane_last)
    );

    // Lane 0 carries the quad's valid, mask and last marker, and the other
    // lanes run in step with it
    for (genvar l = 0; l < 4; l++) begin : g_lane
      localparam int SIDE = l == 0 ? 17 : 1;
      logic [SIDE-1:0] side_in, side_out;
      logic            valid_out;
      assign side_in = l == 0 ? SIDE'({lane_last, lane_mask}) : '0;

      interp_lane #(.SIDE_WIDTH(SIDE)) u_lane (
        .clk, .rst,
        .in_valid   (lane_valid),
        .in_pixel   (lane_pixel[l]),
        .in_fx      (lane_fx[l]),
        .in_fy      (lane_fy[l]),
        .in_weight  (lane_weight[l]),
        .in_flagged (lane_flagged[l]),
        .in_side    (side_in),
        .out_valid  (valid_out),
        .out_pixel  (pixel[l]),
        .out_side   (side_out),
        .busy       (lane_busy[l])
      );

      if (l == 0) begin : g_side
        assign pixel_valid = valid_out;
        assign pixel_side  = side_out;
      end else begin : g_unused
        /* verilator lint_off UNUSEDSIGNAL */
        logic unused;
        assign unused = valid_out ^ side_out[0];
        /* verilator lint_on UNUSEDSIGNAL */
      end
    end

    packer u_packer (
      .clk, .rst,
      .row_begin, .row_template, .row_finish, .row_close,
      .row_open,
      .row_complete (half_complete[h]),
      .in_valid     (pixel_valid),
      .in_pixel     (pixel),
      .in_mask      (pixel_side[15:0]),
      .in_last      (pixel_side[16]),
      .link_ready   (link_ready[h]),
      .quad_valid   (quad_valid[h]),
      .quad_start   (quad_start[h]),
      .quad_data    (quad_data[h]),
      .header_valid (header_valid[h]),
      .header       (header[h]),
      .row_lost     (row_lost[h])
    );

    assign half_idle[h] = !row_open && !half_complete[h] && !gather_busy && lane_busy == '0;
  end

  // Line buffer read port. The arbiter never lets both halves enable
  // beamlet 7 or 8 in one cycle.
  for (genvar b = 0; b < BEAMLETS; b++) begin : g_read
    if (b < 7) begin : g_a
      assign read_enable[b]  = half_read_enable[0][b];
      assign read_address[b] = half_read_address[0][b];
    end else if (b > 8) begin : g_b
      assign read_enable[b]  = half_read_enable[1][b - 7];
      assign read_address[b] = half_read_address[1][b - 7];
    end else begin : g_shared
      for (genvar k = 0; k < 4; k++) begin : g_bank
        assign read_enable[b][k]  = half_read_enable[0][b][k] || half_read_enable[1][b - 7][k];
        assign read_address[b][k] = half_read_enable[0][b][k] ? half_read_address[0][b][k]
                                                              : half_read_address[1][b - 7][k];
      end
    end
  end

endmodule
