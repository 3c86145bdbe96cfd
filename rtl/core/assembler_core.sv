// Main path from the detector nibbles to the link transmitters. Each group's
// receiver writes its beamlets into the line buffers and reports line events to
// the window control, which keeps the slot tags. The map engine plans rows and
// streams quad coordinates, and the row engine gathers, interpolates and packs
// them for the two links. Statistics and the core registers sit beside it.
module assembler_core
  import asm_pkg::*;
(
  input  logic                      core_clk,
  input  logic [CORE_RESETS-1:0]    core_resets,
  input  logic                      power_on_rst,
  input  logic [1:0]                det_clk,
  input  logic [1:0]                det_rst,
  input  logic [1:0][8:0][3:0]      det_nibble,
  output logic [1:0][8:0][6:0]      det_delay_taps,
  output logic [1:0]                det_restart_request,
  input  logic [1:0]                det_restart_done,

  input  logic                      reg_req,
  input  reg_request_t              reg_request,
  output logic                      reg_ack,
  output reg_reply_t                reg_reply,

  input  logic [1:0]                link_ready,
  input  logic [1:0][2:0]           link_row_credits,
  input  logic [1:0]                link_packet_sent,
  output logic [1:0]                quad_valid,
  output logic [1:0]                quad_start,
  output logic [1:0][31:0]          quad_data,
  output logic [1:0]                header_valid,
  output row_header_t [1:0]         header,

  // Raw samples and line events for the capture tap, det domains
  output logic [1:0]                tap_sample_valid,
  output logic [1:0][7:0]           tap_sample_index,
  output logic [1:0][7:0][7:0]      tap_sample_raw,
  output logic [1:0]                tap_event_valid,
  output line_event_t [1:0]         tap_line_event,
  output logic [1:0][7:0][15:0]     tap_event_crc,
  output logic [1:0][7:0]           tap_event_crc_match,
  output logic [1:0]                tap_event_index_assumed,
  output logic [1:0]                tap_locked,

  output logic [15:0]               status_leds
);

  logic core_rst;

  assign core_rst = core_resets[0];

  // Receivers
  logic [15:0][15:0] gain;
  logic [15:0][9:0]  offset;

  line_write_t [1:0]       line_write;
  logic [1:0]              sample_valid;
  logic [1:0][7:0]         sample_index;
  logic [1:0][7:0][7:0]    sample_raw, early_raw;
  logic [1:0][7:0]         sample_saturated;
  logic [1:0]              event_valid;
  line_event_t [1:0]       line_event;
  logic [1:0]              relock_request, relock_ack, relock_accept, window_reset;
  logic [1:0][31:0]        relock_line;
  logic [1:0]              aligned, locked, header_error;

  for (genvar g = 0; g < 2; g++) begin : g_receiver
    det_receiver u_receiver (
      .det_clk(det_clk[g]), .det_rst(det_rst[g]), .nibble(det_nibble[g]),
      .gain(gain[8*g +: 8]), .offset(offset[8*g +: 8]),
      .write(line_write[g]),
      .sample_valid(sample_valid[g]), .sample_index(sample_index[g]),
      .sample_raw(sample_raw[g]), .early_raw(early_raw[g]),
      .sample_saturated(sample_saturated[g]),
      .event_valid(event_valid[g]), .line_event(line_event[g]),
      .event_crc(tap_event_crc[g]), .event_crc_match(tap_event_crc_match[g]),
      .event_index_assumed(tap_event_index_assumed[g]),
      .relock_request(relock_request[g]), .relock_line(relock_line[g]),
      .relock_ack(relock_ack[g]), .relock_accept(relock_accept[g]),
      .window_reset(window_reset[g]),
      .aligned(aligned[g]), .locked(locked[g]), .header_error(header_error[g])
    );
  end

  assign tap_sample_valid = sample_valid;
  assign tap_sample_index = sample_index;
  assign tap_sample_raw   = sample_raw;
  assign tap_event_valid  = event_valid;
  assign tap_line_event   = line_event;
  assign tap_locked       = locked;

  // Line buffers
  logic [15:0][3:0]       read_enable;
  logic [15:0][3:0][8:0]  read_address;
  logic [15:0][3:0][35:0] read_data;

  line_buffer u_line_buffer (
    .write_clk(det_clk), .write(line_write),
    .read_clk(core_clk), .read_enable(read_enable), .read_address(read_address),
    .read_data(read_data)
  );

  // Line window
  logic [1:0]             group_up, clock_present;
  logic [1:0][31:0]       writing_line, ended_line;
  logic [1:0][31:0][31:0] slot_tag, slot_stage;
  logic [1:0][31:0][7:0]  slot_readable;
  logic [15:0]            line_failed;
  logic [1:0][31:0]       ended_stage;

  line_window u_window (
    .core_clk(core_clk), .core_rst(core_rst),
    .det_clk(det_clk), .det_rst(det_rst),
    .event_valid(event_valid), .line_event(line_event),
    .relock_request(relock_request), .relock_line(relock_line),
    .relock_ack(relock_ack), .relock_accept(relock_accept), .window_reset(window_reset),
    .group_up(group_up), .clock_present(clock_present),
    .restart_request(det_restart_request), .restart_done(det_restart_done),
    .writing_line(writing_line), .ended_line(ended_line),
    .tag(slot_tag), .readable(slot_readable), .stage(slot_stage),
    .line_failed(line_failed)
  );

  for (genvar g = 0; g < 2; g++) begin : g_ended_stage
    assign ended_stage[g] = slot_stage[g][ended_line[g][4:0]];
  end

  // Core register routing
  localparam int SLAVES = 3;
  localparam int SLAVE_MAP = 0, SLAVE_STATS = 1, SLAVE_STATUS = 2;

  logic [SLAVES-1:0] slave_req, slave_ack;
  reg_reply_t [SLAVES-1:0] slave_reply;
  logic [1:0] slave_select;

  always_comb begin
    if (reg_request.addr[15:8] == 8'h03 || reg_request.addr[15:12] == 4'h1)
      slave_select = 2'(SLAVE_STATS);
    else if (reg_request.addr inside {16'h0011, 16'h0012, 16'h0013})
      slave_select = 2'(SLAVE_STATUS);
    else
      slave_select = 2'(SLAVE_MAP);

    slave_req = '0;
    slave_req[slave_select] = reg_req;
    reg_ack   = |slave_ack;
    reg_reply = slave_reply[slave_select];
  end

  // Map engine and registers
  logic                 stripe_load, stripe_done;
  map_pkg::map_stripe_t stripe;
  logic [8:0]           knot_address;
  logic [31:0]          knot_data, core_status;
  logic                 plan_valid, plan_ready;
  row_plan_t            plan;
  logic                 row_start, row_skip, row_flush;
  logic [1:0]           coord_valid, coord_ready;
  quad_coord_t [1:0]    coord;
  logic                 hist_running, hist_done;
  logic                 stripe_armed, stripe_active;

  core_registers u_registers (
    .clk(core_clk), .rst(core_resets[3:1]),
    .reg_req(slave_req[SLAVE_MAP]), .reg_request(reg_request),
    .reg_ack(slave_ack[SLAVE_MAP]), .reg_reply(slave_reply[SLAVE_MAP]),
    .status(core_status), .gain(gain), .offset(offset), .delay_taps(det_delay_taps),
    .stripe_armed(stripe_armed), .stripe_active(stripe_active),
    .stripe_load(stripe_load), .stripe(stripe),
    .knot_address(knot_address), .knot_data(knot_data), .stripe_done(stripe_done)
  );

  map_engine u_map (
    .clk(core_clk), .rst(core_resets[7:4]),
    .stripe_load(stripe_load), .stripe(stripe),
    .knot_address(knot_address), .knot_data(knot_data), .stripe_done(stripe_done),
    .plan_valid(plan_valid), .plan_ready(plan_ready), .plan(plan),
    .row_start(row_start), .row_skip(row_skip), .row_flush(row_flush),
    .quad_valid(coord_valid), .quad_ready(coord_ready), .quad(coord)
  );

  // Row engine
  logic [31:0] next_first;
  logic [1:0]  row_lost;
  logic [15:0] rows_skipped, row_cycles, worst_row;
  logic        row_done;

  row_engine u_rows (
    .clk(core_clk), .rst(core_rst),
    .plan_valid(plan_valid), .plan_ready(plan_ready), .plan(plan),
    .row_start(row_start), .row_skip(row_skip), .row_flush(row_flush),
    .quad_valid_in(coord_valid), .quad_ready(coord_ready), .quad(coord),
    .slot_tag(slot_tag), .slot_readable(slot_readable),
    .line_writing(writing_line), .line_ended(ended_line), .ended_stage(ended_stage),
    .group_up(group_up), .next_first(next_first),
    .read_enable(read_enable), .read_address(read_address), .read_data(read_data),
    .link_ready(link_ready), .link_row_credits(link_row_credits),
    .quad_valid(quad_valid), .quad_start(quad_start), .quad_data(quad_data),
    .header_valid(header_valid), .header(header), .row_lost(row_lost),
    .rows_skipped(rows_skipped), .row_done(row_done), .row_cycles(row_cycles),
    .worst_row(worst_row)
  );

  // Row and group events for the statistics
  // Half A's packer loads its header register for every row it finishes, and
  // raises header_valid or row_lost with it, so its flags count each row made
  // once, whatever state link A is in.
  logic [1:0]  group_up_last;
  logic [15:0] rows_skipped_last;
  logic [31:0] next_row;
  logic        row_made;

  assign row_made = header_valid[0] || row_lost[0];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      group_up_last     <= '0;
      rows_skipped_last <= '0;
      next_row          <= '0;
    end else begin
      group_up_last     <= group_up;
      rows_skipped_last <= rows_skipped;
      if (row_made) next_row <= header[0].row + 1;
    end
  end

  logic [1:0] row_left_out, row_sent, row_not_sent;
  logic       row_invalid, span_row;

  assign row_left_out[0] = row_made && header[0].flags[FLAG_GROUP_A_OUT];
  assign row_left_out[1] = row_made && header[0].flags[FLAG_GROUP_B_OUT];
  assign row_invalid     = row_made && header[0].flags[FLAG_INVALID];
  assign span_row        = row_made && header[0].flags[FLAG_SPAN];

  for (genvar l = 0; l < 2; l++) begin : g_link_rows
    link_row_count u_rows (
      .clk(core_clk), .rst(core_rst), .link_ready(link_ready[l]),
      .header_valid(header_valid[l]), .row_lost(row_lost[l]), .packet_sent(link_packet_sent[l]),
      .row_sent(row_sent[l]), .row_not_sent(row_not_sent[l])
    );
  end

  statistics u_statistics (
    .core_clk(core_clk), .core_rst(core_rst),
    .det_clk(det_clk), .det_rst(det_rst),
    .sample_valid(sample_valid), .sample_index(sample_index),
    .sample_raw(sample_raw), .early_raw(early_raw), .sample_saturated(sample_saturated),
    .header_error(header_error),
    .group_up(group_up),
    .group_down(group_up_last & ~group_up),
    .relock_accepted(~group_up_last & group_up),
    .line_failed(line_failed),
    .row_left_out(row_left_out), .row_sent(row_sent), .row_invalid(row_invalid),
    .row_not_sent(row_not_sent),
    .row_skipped(rows_skipped != rows_skipped_last),
    .span_row(span_row), .row_done(row_done), .row_cycles(row_cycles),
    .reg_req(slave_req[SLAVE_STATS]), .reg_request(reg_request),
    .reg_ack(slave_ack[SLAVE_STATS]), .reg_reply(slave_reply[SLAVE_STATS]),
    .hist_running(hist_running), .hist_done(hist_done)
  );

  // Line and row status registers
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      slave_ack[SLAVE_STATUS]   <= 1'b0;
      slave_reply[SLAVE_STATUS] <= '0;
    end else begin
      slave_ack[SLAVE_STATUS] <= slave_req[SLAVE_STATUS] && !slave_ack[SLAVE_STATUS];
      slave_reply[SLAVE_STATUS].error <= reg_request.write;
      case (reg_request.addr[1:0])
        2'd1:    slave_reply[SLAVE_STATUS].rdata <= reg_request.write ? 32'd1 : ended_line[0];
        2'd2:    slave_reply[SLAVE_STATUS].rdata <= reg_request.write ? 32'd1 : ended_line[1];
        default: slave_reply[SLAVE_STATUS].rdata <= reg_request.write ? 32'd1 : next_row;
      endcase
    end
  end

  // Bits 5 and 4 (armed, stripe active) are filled in by the register block
  assign core_status = {22'd0, clock_present, hist_done, hist_running, 2'b00,
                        link_ready, group_up};

  // Status LEDs
  logic [26:0] heartbeat;
  logic        fault_led;

  always_ff @(posedge core_clk) begin
    if (core_rst) heartbeat <= '0;
    else          heartbeat <= heartbeat + 1'b1;
  end

  // Both groups are down in power-on reset, and every LED must be dark then
  always_ff @(posedge core_clk or posedge power_on_rst) begin
    if (power_on_rst) fault_led <= 1'b0;
    else              fault_led <= group_up != 2'b11 || link_ready != 2'b11;
  end

  assign status_leds = {fault_led, 1'b0, heartbeat[26], 7'd0, stripe_armed, stripe_active,
                        link_ready, group_up};

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_core;
  assign unused_core = ^{next_first, worst_row, aligned};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
