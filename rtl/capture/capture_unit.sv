// Raw capture unit: the taps in both det domains, their record FIFOs into
// sys, the capture writer and readout, the SDRAM controller with its read
// capture on sdram_rd, and the capture registers. Each crossing is reset on
// both sides while either of its domains is in reset.
module capture_unit
  import asm_pkg::*;
  import capture_pkg::*;
#(
  parameter int INIT_CYCLES      = 25_000,
  parameter int REFRESH_INTERVAL = 960,
  parameter int READ_TAG_DELAY   = 3
) (
  input  logic                    sys_clk,
  input  logic                    sys_rst,
  input  logic                    sdram_rd_clk,
  input  logic                    sdram_rd_rst,
  input  logic [1:0]              det_clk,
  input  logic [1:0]              det_rst,

  // Receivers, group A = 0
  input  logic [1:0]              sample_valid,
  input  logic [1:0][7:0]         sample_index,
  input  logic [1:0][7:0][7:0]    sample_raw,
  input  logic [1:0]              event_valid,
  input  line_event_t [1:0]       line_event,
  input  logic [1:0][7:0][15:0]   event_crc,
  input  logic [1:0][7:0]         event_crc_match,
  input  logic [1:0]              event_index_assumed,
  input  logic [1:0]              locked,

  input  logic                    trigger_in,

  // Register slave, 0x0800 to 0x08FF
  input  logic                    capture_req,
  input  reg_request_t            capture_request,
  output logic                    capture_ack,
  output reg_reply_t              capture_reply,

  // Readout to the host port
  input  logic                    readout_request,
  input  logic                    readout_slot,
  input  logic [15:0]             readout_first,
  input  logic [2:0]              readout_count,
  output logic                    readout_accept,
  output logic                    readout_refuse,
  output logic                    record_valid,
  output logic [7:0]              record_data,
  output logic                    record_end,
  output logic                    record_abort,
  input  logic                    record_ready,

  output logic                    sdram_ready,
  output logic                    capture_active,
  output logic                    capture_done,

  // SDRAM pins
  output logic                    sdram_clk,
  output logic                    sdram_cke,
  output logic                    sdram_cs_n,
  output logic                    sdram_ras_n,
  output logic                    sdram_cas_n,
  output logic                    sdram_we_n,
  output logic [1:0]              sdram_ba,
  output logic [12:0]             sdram_a,
  output logic [1:0]              sdram_dqm,
  output logic [15:0]             sdram_dq_out,
  output logic [15:0]             sdram_dq_tristate,
  input  logic [15:0]             sdram_dq_in
);

  // Control
  logic            run, restart, epoch, readout_busy, overflow_event;
  logic [1:0]      slot_enable, slot_full;
  logic [1:0][3:0] slot_beamlet;
  logic [15:0]     lines;
  logic [1:0][15:0] count;

  capture_control u_control (
    .sys_clk(sys_clk), .sys_rst(sys_rst), .trigger_in(trigger_in),
    .reg_req(capture_req), .reg_request(capture_request),
    .reg_ack(capture_ack), .reg_reply(capture_reply),
    .run(run), .restart(restart), .epoch(epoch),
    .slot_enable(slot_enable), .slot_beamlet(slot_beamlet), .lines(lines),
    .count(count), .slot_full(slot_full), .overflow_event(overflow_event),
    .readout_busy(readout_busy), .sdram_ready(sdram_ready),
    .capture_active(capture_active), .capture_done(capture_done)
  );

  // Taps and record FIFOs
  logic [1:0]          tap_rst, fifo_read_rst, fifo_reset_seen, entry_write, fifo_full, overflow_toggle;
  logic [1:0]          head_valid, pop, overflow_seen;
  /* verilator lint_off PROCASSINIT */
  logic [1:0]          overflow_last = '0;
  /* verilator lint_on PROCASSINIT */
  record_entry_t [1:0] entry, head;

  for (genvar g = 0; g < 2; g++) begin : g_group
    reset_sync u_tap_reset (
      .clk(det_clk[g]), .rst_in(det_rst[g] || sys_rst), .rst_out(tap_rst[g])
    );

    // The read side waits for the write side, whose reset clears only on
    // det edges, so a stopped det clock keeps both ends in reset.
    reset_sync u_fifo_read_reset (
      .clk(sys_clk), .rst_in(sys_rst || tap_rst[g]), .rst_out(fifo_read_rst[g])
    );

    capture_tap #(.GROUP(1'(g))) u_tap (
      .det_clk(det_clk[g]), .tap_rst(tap_rst[g]),
      .sample_valid(sample_valid[g]), .sample_index(sample_index[g]), .sample_raw(sample_raw[g]),
      .event_valid(event_valid[g]), .line_event(line_event[g]),
      .event_crc(event_crc[g]), .event_crc_match(event_crc_match[g]),
      .event_index_assumed(event_index_assumed[g]), .locked(locked[g]),
      .run(run), .epoch(epoch), .slot_enable(slot_enable), .slot_beamlet(slot_beamlet),
      .entry_write(entry_write[g]), .entry(entry[g]), .fifo_full(fifo_full[g]),
      .overflow_toggle(overflow_toggle[g])
    );

    record_fifo #(.WIDTH($bits(record_entry_t)), .DEPTH_LOG2(9)) u_fifo (
      .write_clk(det_clk[g]), .write_rst(tap_rst[g]),
      .write_enable(entry_write[g]), .write_data(entry[g]), .full(fifo_full[g]),
      .read_clk(sys_clk), .read_rst(fifo_read_rst[g]),
      .head_valid(head_valid[g]), .head_data(head[g]), .pop(pop[g])
    );

    // The writer takes the read side's reset as data, from this one sample
    sync_bit u_fifo_reset_sync (
      .clk(sys_clk), .rst(1'b0), .d(fifo_read_rst[g]), .q(fifo_reset_seen[g])
    );

    sync_bit u_overflow_sync (
      .clk(sys_clk), .rst(1'b0), .d(overflow_toggle[g]), .q(overflow_seen[g])
    );

    always_ff @(posedge sys_clk) overflow_last[g] <= overflow_seen[g];
  end

  assign overflow_event = (overflow_seen ^ overflow_last) != '0;

  // Writer
  logic        write_request, write_take;
  logic [23:0] write_address;
  logic [15:0] write_word;

  capture_writer u_writer (
    .sys_clk(sys_clk), .sys_rst(sys_rst),
    .running(run), .restart(restart), .epoch(epoch),
    .slot_enable(slot_enable), .slot_beamlet(slot_beamlet), .lines(lines),
    .count(count), .slot_full(slot_full),
    .fifo_rst(fifo_reset_seen), .head_valid(head_valid), .head(head), .pop(pop),
    .write_request(write_request), .write_address(write_address),
    .write_word(write_word), .write_take(write_take)
  );

  // Read path
  logic        read_capture_rst, read_path_rst, read_path_reset_seen, read_tag, word_valid;
  logic [15:0] word;

  reset_sync u_read_capture_reset (
    .clk(sdram_rd_clk), .rst_in(sdram_rd_rst || sys_rst), .rst_out(read_capture_rst)
  );

  reset_sync u_read_path_reset (
    .clk(sys_clk), .rst_in(sys_rst || read_capture_rst), .rst_out(read_path_rst)
  );

  sync_bit u_read_path_reset_sync (
    .clk(sys_clk), .rst(1'b0), .d(read_path_rst), .q(read_path_reset_seen)
  );

  sdram_read_capture #(.TAG_DELAY(READ_TAG_DELAY)) u_read_capture (
    .sdram_rd_clk(sdram_rd_clk), .capture_rst(read_capture_rst), .dq_in(sdram_dq_in),
    .sys_clk(sys_clk), .sys_side_rst(read_path_rst), .read_tag(read_tag),
    .word_valid(word_valid), .word(word)
  );

  // Readout
  logic        read_request, read_accept;
  logic [23:0] read_address;

  capture_readout u_readout (
    .sys_clk(sys_clk), .sys_rst(sys_rst),
    .capture_active(capture_active), .sdram_ready(sdram_ready),
    .read_path_rst(read_path_reset_seen), .busy(readout_busy),
    .readout_request(readout_request), .readout_slot(readout_slot),
    .readout_first(readout_first), .readout_count(readout_count),
    .readout_accept(readout_accept), .readout_refuse(readout_refuse),
    .record_valid(record_valid), .record_data(record_data), .record_end(record_end),
    .record_abort(record_abort), .record_ready(record_ready),
    .read_request(read_request), .read_address(read_address), .read_accept(read_accept),
    .word_valid(word_valid), .word(word)
  );

  // SDRAM
  sdram_controller #(.INIT_CYCLES(INIT_CYCLES), .REFRESH_INTERVAL(REFRESH_INTERVAL)) u_controller (
    .sys_clk(sys_clk), .sys_rst(sys_rst), .sdram_rd_clk(sdram_rd_clk), .ready(sdram_ready),
    .write_request(write_request), .write_address(write_address),
    .write_word(write_word), .write_take(write_take),
    .read_request(read_request), .read_address(read_address),
    .read_accept(read_accept), .read_tag(read_tag),
    .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba),
    .sdram_a(sdram_a), .sdram_dqm(sdram_dqm),
    .sdram_dq_out(sdram_dq_out), .sdram_dq_tristate(sdram_dq_tristate)
  );

  // The SDRAM clock is inverted, so commands launched on a sys edge are
  // sampled half a cycle later with setup and hold to spare.
  ODDRX1F u_sdram_clk (.D0(1'b0), .D1(1'b1), .SCLK(sys_clk), .RST(1'b0), .Q(sdram_clk));

endmodule
