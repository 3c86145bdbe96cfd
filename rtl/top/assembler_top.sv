// Assembler board top level
module assembler_top
  import asm_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_41_53_4D_00_01,
  parameter logic [31:0] IP_ADDRESS  = 32'hC0_A8_0A_32,
  parameter int          PHY_RESET_CYCLES = 250_000
) (
  // Detector group A, bank 6
  input  logic        det_a_clk_p,
  input  logic        det_a_frame_p,
  input  logic [7:0]  det_a_data_p,

  // Detector group B, bank 3
  input  logic        det_b_clk_p,
  input  logic        det_b_frame_p,
  input  logic [7:0]  det_b_data_p,

  // Comparator link A, bank 7
  output logic [5:0]  link_a_data_p,
  output logic        link_a_clk_p,
  output logic        link_a_frame_p,

  // Comparator link B, bank 2
  output logic [5:0]  link_b_data_p,
  output logic        link_b_clk_p,
  output logic        link_b_frame_p,

  // SDRAM, bank 0
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq,

  // Oscillator and Ethernet PHY, bank 1
  input  logic        clk_25m,
  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_reset_n,

  // Trigger, reset and LEDs, bank 4
  input  logic        trigger_in,
  input  logic        reset_n,
  output logic [15:0] status_led
);

  logic       eth_rx_clk, eth_rx_rst, sdram_rd_clk, sdram_rd_rst;

  assign eth_rx_clk = eth_rxc;

  // Clocks and resets
  logic       core_clk, core_rst, core_power_on_rst;
  logic [CORE_RESETS-1:0] core_resets;

  assign core_rst = core_resets[0];
  logic [1:0] det_forwarded_clk, det_eclk, det_clk, det_rst, det_ddr_rst;
  logic [1:0] link_eclk, link_clk, link_rst, link_ddr_rst, link_write_rst;
  logic       sys_clk, sys_rst, sys_power_on_rst, sys_core_down;
  logic [1:0] det_restart_request, det_restart_done;
  logic [8:0] domain_reset_request;
  logic [2:0] pll_locked;

  clock_reset #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) u_clock_reset (
    .osc_clk(clk_25m), .ext_reset_n(reset_n), .det_forwarded_clk(det_forwarded_clk),
    .det_restart_request(det_restart_request), .det_restart_done(det_restart_done),
    .domain_reset_request(domain_reset_request),
    .core_clk(core_clk), .core_rst(core_resets),
    .det_eclk(det_eclk), .det_clk(det_clk), .det_rst(det_rst), .det_ddr_rst(det_ddr_rst),
    .link_eclk(link_eclk), .link_clk(link_clk), .link_rst(link_rst),
    .link_ddr_rst(link_ddr_rst), .link_write_rst(link_write_rst),
    .sys_clk(sys_clk), .sys_rst(sys_rst), .sys_power_on_rst(sys_power_on_rst),
    .core_power_on_rst(core_power_on_rst), .sys_core_down(sys_core_down),
    .sdram_rd_clk(sdram_rd_clk), .sdram_rd_rst(sdram_rd_rst),
    .eth_rx_clk(eth_rx_clk), .eth_rx_rst(eth_rx_rst),
    .pll_locked(pll_locked), .eth_reset_n(eth_reset_n)
  );

  // Detector inputs
  logic [1:0][8:0][3:0] det_nibble;
  logic [1:0][8:0][6:0] det_delay_taps;

  detector_phy u_det_a (
    .data_pin({det_a_frame_p, det_a_data_p}), .clock_pin(det_a_clk_p),
    .forwarded_clk(det_forwarded_clk[0]), .eclk(det_eclk[0]), .det_clk(det_clk[0]),
    .det_rst(det_rst[0]), .ddr_rst(det_ddr_rst[0]), .delay_taps(det_delay_taps[0]),
    .nibble(det_nibble[0])
  );

  detector_phy u_det_b (
    .data_pin({det_b_frame_p, det_b_data_p}), .clock_pin(det_b_clk_p),
    .forwarded_clk(det_forwarded_clk[1]), .eclk(det_eclk[1]), .det_clk(det_clk[1]),
    .det_rst(det_rst[1]), .ddr_rst(det_ddr_rst[1]), .delay_taps(det_delay_taps[1]),
    .nibble(det_nibble[1])
  );

  // Ethernet host port
  logic         host_req, host_ack, core_req, core_ack;
  reg_request_t host_request, core_request;
  reg_reply_t   host_reply, core_reply;
  logic         mdio_out, mdio_enable;
  logic [7:0]   eth_rx_data, eth_tx_data;
  logic [1:0]   eth_rx_ddr_ctl;
  logic         eth_tx_enable, eth_rx_clock_present, sys_reset_pending, reply_idle;
  logic         port_req, port_ack, capture_req, capture_ack;
  reg_request_t port_request, capture_request;
  reg_reply_t   port_reply, capture_reply;
  logic         readout_request, readout_slot, readout_accept, readout_refuse;
  logic [15:0]  readout_first;
  logic [2:0]   readout_count;
  logic         record_valid, record_end, record_abort, record_ready;
  logic [7:0]   record_data;
  logic         sdram_ready, capture_active, capture_done;

  rgmii_phy u_rgmii (
    .eth_rx_clk(eth_rx_clk), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
    .rx_data(eth_rx_data), .rx_ctl(eth_rx_ddr_ctl),
    .sys_clk(sys_clk), .tx_data(eth_tx_data), .tx_enable(eth_tx_enable),
    .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
    .eth_mdc(eth_mdc), .eth_mdio_out(mdio_out), .eth_mdio_enable(mdio_enable)
  );

  assign eth_mdio = mdio_enable ? mdio_out : 1'bz;

  host_port #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS)) u_host (
    .sys_clk(sys_clk), .sys_rst(sys_rst), .power_on_rst(sys_power_on_rst),
    .eth_rx_clk(eth_rx_clk), .eth_rx_rst(eth_rx_rst), .rx_data(eth_rx_data), .rx_ctl(eth_rx_ddr_ctl),
    .tx_data(eth_tx_data), .tx_enable(eth_tx_enable),
    .reg_req(host_req), .reg_request(host_request), .reg_ack(host_ack), .reg_reply(host_reply),
    .port_req(port_req), .port_request(port_request), .port_ack(port_ack), .port_reply(port_reply),
    .sys_reset_pending(sys_reset_pending), .reply_idle(reply_idle),
    .readout_request(readout_request), .readout_slot(readout_slot), .readout_first(readout_first),
    .readout_count(readout_count), .readout_accept(readout_accept), .readout_refuse(readout_refuse),
    .record_valid(record_valid), .record_data(record_data), .record_end(record_end),
    .record_abort(record_abort), .record_ready(record_ready),
    .pll_locked(pll_locked), .sdram_ready(sdram_ready), .rx_clock_present(eth_rx_clock_present)
  );

  // Register bus
  regbus_bridge u_regbus (
    .sys_clk(sys_clk), .sys_rst(sys_rst), .core_down(sys_core_down),
    .master_req(host_req), .master_request(host_request),
    .master_ack(host_ack), .master_reply(host_reply),
    .domain_reset_request(domain_reset_request),
    .reply_idle(reply_idle), .sys_reset_pending(sys_reset_pending),
    .capture_req(capture_req), .capture_request(capture_request),
    .capture_ack(capture_ack), .capture_reply(capture_reply),
    .port_req(port_req), .port_request(port_request), .port_ack(port_ack), .port_reply(port_reply),
    .core_clk(core_clk), .core_rst(core_rst),
    .slave_req(core_req), .slave_request(core_request),
    .slave_ack(core_ack), .slave_reply(core_reply)
  );

  // Core
  logic [1:0]       link_ready;
  logic [1:0][2:0]  link_row_credits;
  logic [1:0]       link_packet_sent;
  logic [1:0]       quad_valid, quad_start, header_valid;
  logic [1:0][31:0] quad_data;
  row_header_t [1:0] header;

  // The core's bits for the LEDs that other domains drive are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]      core_leds;
  /* verilator lint_on UNUSEDSIGNAL */

  // Capture tap
  logic [1:0]            tap_sample_valid, tap_event_valid, tap_locked, tap_event_index_assumed;
  logic [1:0][7:0]       tap_sample_index, tap_event_crc_match;
  logic [1:0][7:0][7:0]  tap_sample_raw;
  logic [1:0][7:0][15:0] tap_event_crc;
  line_event_t [1:0]     tap_line_event;

  assembler_core u_core (
    .core_clk(core_clk), .core_resets(core_resets), .power_on_rst(core_power_on_rst),
    .det_clk(det_clk), .det_rst(det_rst), .det_nibble(det_nibble),
    .det_delay_taps(det_delay_taps),
    .det_restart_request(det_restart_request), .det_restart_done(det_restart_done),
    .reg_req(core_req), .reg_request(core_request), .reg_ack(core_ack), .reg_reply(core_reply),
    .link_ready(link_ready), .link_row_credits(link_row_credits), .link_packet_sent(link_packet_sent),
    .quad_valid(quad_valid), .quad_start(quad_start), .quad_data(quad_data),
    .header_valid(header_valid), .header(header),
    .tap_sample_valid(tap_sample_valid), .tap_sample_index(tap_sample_index),
    .tap_sample_raw(tap_sample_raw), .tap_event_valid(tap_event_valid),
    .tap_line_event(tap_line_event), .tap_event_crc(tap_event_crc),
    .tap_event_crc_match(tap_event_crc_match), .tap_event_index_assumed(tap_event_index_assumed),
    .tap_locked(tap_locked),
    .status_leds(core_leds)
  );

  // Status LEDs
  logic [26:0] sys_heartbeat;

  always_ff @(posedge sys_clk) begin
    if (sys_rst) sys_heartbeat <= '0;
    else         sys_heartbeat <= sys_heartbeat + 1'b1;
  end

  assign status_led = {core_leds[15], sys_heartbeat[26], core_leds[13], eth_rx_clock_present, sdram_ready,
                       pll_locked, capture_done, capture_active, core_leds[5:0]};

  // Comparator links
  logic [1:0][23:0] link_word;
  logic [1:0][3:0]  link_frame;

  for (genvar l = 0; l < 2; l++) begin : g_link
    link_tx #(.LINK(l)) u_tx (
      .core_clk(core_clk), .core_rst(core_rst), .write_rst(link_write_rst[l]),
      .quad_valid(quad_valid[l]), .quad_start(quad_start[l]), .quad_data(quad_data[l]),
      .header_valid(header_valid[l]), .header(header[l]),
      .link_ready(link_ready[l]), .row_credits(link_row_credits[l]), .packet_sent(link_packet_sent[l]),
      .link_clk(link_clk[l]), .link_rst(link_rst[l]),
      .word(link_word[l]), .frame(link_frame[l])
    );
  end

  link_phy u_link_a (
    .eclk(link_eclk[0]), .link_clk(link_clk[0]), .ddr_rst(link_ddr_rst[0]),
    .word(link_word[0]), .frame(link_frame[0]),
    .data_pin(link_a_data_p), .frame_pin(link_a_frame_p), .clock_pin(link_a_clk_p)
  );

  link_phy u_link_b (
    .eclk(link_eclk[1]), .link_clk(link_clk[1]), .ddr_rst(link_ddr_rst[1]),
    .word(link_word[1]), .frame(link_frame[1]),
    .data_pin(link_b_data_p), .frame_pin(link_b_frame_p), .clock_pin(link_b_clk_p)
  );

  // Raw capture and SDRAM
  logic [15:0] sdram_dq_out, sdram_dq_tristate, sdram_dq_in;

  capture_unit u_capture (
    .sys_clk(sys_clk), .sys_rst(sys_rst),
    .sdram_rd_clk(sdram_rd_clk), .sdram_rd_rst(sdram_rd_rst),
    .det_clk(det_clk), .det_rst(det_rst),
    .sample_valid(tap_sample_valid), .sample_index(tap_sample_index), .sample_raw(tap_sample_raw),
    .event_valid(tap_event_valid), .line_event(tap_line_event),
    .event_crc(tap_event_crc), .event_crc_match(tap_event_crc_match),
    .event_index_assumed(tap_event_index_assumed), .locked(tap_locked),
    .trigger_in(trigger_in),
    .capture_req(capture_req), .capture_request(capture_request),
    .capture_ack(capture_ack), .capture_reply(capture_reply),
    .readout_request(readout_request), .readout_slot(readout_slot),
    .readout_first(readout_first), .readout_count(readout_count),
    .readout_accept(readout_accept), .readout_refuse(readout_refuse),
    .record_valid(record_valid), .record_data(record_data), .record_end(record_end),
    .record_abort(record_abort), .record_ready(record_ready),
    .sdram_ready(sdram_ready), .capture_active(capture_active), .capture_done(capture_done),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm),
    .sdram_dq_out(sdram_dq_out), .sdram_dq_tristate(sdram_dq_tristate),
    .sdram_dq_in(sdram_dq_in)
  );

  for (genvar i = 0; i < 16; i++) begin : g_sdram_dq
    assign sdram_dq[i] = sdram_dq_tristate[i] ? 1'bz : sdram_dq_out[i];
  end

  assign sdram_dq_in = sdram_dq;

endmodule
