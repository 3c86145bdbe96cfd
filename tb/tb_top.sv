// Testbench shell around assembler_top, driven from tb_main.cpp
`timescale 1ns/1ps

// In a flat netlist the host port's ports are nets named u_host.<port>, so the path ends in an
// escaped identifier there, and every use below keeps a space after the port name.
`ifndef TB_HOST_PATH
`ifdef TB_NETLIST
`define TB_HOST_PATH dut.\u_host
`else
`define TB_HOST_PATH dut.u_host
`endif
`endif

module tb_top (
  input  logic        osc_clk,
  input  logic        ext_rst_n,
  input  logic        trigger,
  input  logic [1:0]  det_clk,
  input  logic [1:0]  det_frame,
  input  logic [15:0] det_data,
  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,

  output logic [1:0]  link_clk,
  output logic [1:0]  link_frame,
  output logic [11:0] link_data,

  input  logic        host_force,
  input  logic        host_req,
  input  logic        host_write,
  input  logic [15:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_clk,
  output logic        host_rst,
  output logic        host_ack,
  output logic        host_error,
  output logic [31:0] host_rdata,

  output int          sdram_errors,
  output int          sdram_commands,
  output logic        sdram_initialized,
  output int          sdram_write_bursts,
  output longint      sdram_first_write_ps,
  output longint      sdram_last_write_ps,
  output logic        phy_reset_n,
  output logic [15:0] status_led,

  // SDRAM data bus at the FPGA pins as the model drives it, for a pin recording
  output logic        board_dq_drive,
  output logic [15:0] board_dq,

  // Domain resets, indexed like the reset register bits
  output logic        probes_present,
  output logic [8:0]  domain_reset,
  output logic [8:0]  domain_reset_at_sys,
  output logic [1:0]  release_at_next_sys_edge,
  output int          reset_violations,

  // Line window in the core, per group: up, any slot readable, newest line ended
  output logic [1:0]  window_up,
  output logic [1:0]  window_readable,
  output logic [31:0] window_ended_a,
  output logic [31:0] window_ended_b,

  // Edge clock restart request and done per group, both as the core sees them
  output logic [1:0]  restart_request,
  output logic [1:0]  restart_done,

  // DELAYF taps of each group's lanes, frame lane last
  output logic [1:0][8:0][6:0] delay_taps
);

  // design
  wire [15:0] sdram_dq;
  wire        eth_mdio;
  logic       sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0] sdram_ba, sdram_dqm;
  logic [12:0] sdram_a;

`ifdef TB_NETLIST
  // The netlist keeps the 10 ms PHY reset of the release synthesis
  assembler_top dut (
`else
  // The PHY reset is cut from 10 ms to 40 us so that a short case sees its release
  assembler_top #(.PHY_RESET_CYCLES(1000)) dut (
`endif
    .det_a_clk_p    (det_clk[0]),
    .det_a_frame_p  (det_frame[0]),
    .det_a_data_p   (det_data[7:0]),
    .det_b_clk_p    (det_clk[1]),
    .det_b_frame_p  (det_frame[1]),
    .det_b_data_p   (det_data[15:8]),
    .link_a_data_p  (link_data[5:0]),
    .link_a_clk_p   (link_clk[0]),
    .link_a_frame_p (link_frame[0]),
    .link_b_data_p  (link_data[11:6]),
    .link_b_clk_p   (link_clk[1]),
    .link_b_frame_p (link_frame[1]),
    .sdram_clk      (sdram_clk),
    .sdram_cke      (sdram_cke),
    .sdram_cs_n     (sdram_cs_n),
    .sdram_ras_n    (sdram_ras_n),
    .sdram_cas_n    (sdram_cas_n),
    .sdram_we_n     (sdram_we_n),
    .sdram_ba       (sdram_ba),
    .sdram_a        (sdram_a),
    .sdram_dqm      (sdram_dqm),
    .sdram_dq       (sdram_dq),
    .clk_25m        (osc_clk),
    .eth_rxc        (eth_rxc),
    .eth_rx_ctl     (eth_rx_ctl),
    .eth_rxd        (eth_rxd),
    .eth_txc        (eth_txc),
    .eth_tx_ctl     (eth_tx_ctl),
    .eth_txd        (eth_txd),
    .eth_mdc        (),
    .eth_mdio       (eth_mdio),
    .eth_reset_n    (phy_reset_n),
    .trigger_in     (trigger),
    .reset_n        (ext_rst_n),
    .status_led     (status_led)
  );

  // SDRAM on the board, with the trace and pad delays the capture unit was timed against
  localparam realtime BOARD_OUT = 2.5;
  localparam realtime BOARD_IN  = 2.1;
  localparam realtime DQ_ROUTE  = 3.0;

  logic        model_clk, model_dq_drive, drive_at_fpga;
  logic [21:0] model_command;
  logic [15:0] model_dq_in, model_dq_out, dq_at_fpga;

  assign #(BOARD_OUT) model_clk = sdram_clk;
  assign #(BOARD_OUT) model_command = {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                                       sdram_ba, sdram_a, sdram_dqm};
  assign #(BOARD_OUT + DQ_ROUTE) model_dq_in = sdram_dq;
  assign #(BOARD_IN) dq_at_fpga = model_dq_out;
  assign #(BOARD_IN) drive_at_fpga = model_dq_drive;
  assign sdram_dq = drive_at_fpga ? dq_at_fpga : 'z;
  assign board_dq_drive = drive_at_fpga;
  assign board_dq = drive_at_fpga ? dq_at_fpga : '0;

  sdram_model u_sdram (
    .clk(model_clk), .cke(model_command[21]), .cs_n(model_command[20]), .ras_n(model_command[19]),
    .cas_n(model_command[18]), .we_n(model_command[17]), .ba(model_command[16:15]),
    .a(model_command[14:2]), .dqm(model_command[1:0]),
    .dq_in(model_dq_in), .dq_out(model_dq_out), .dq_drive(model_dq_drive)
  );

  // Backdoor into the SDRAM model for the capture check
  export "DPI-C" function tb_sdram_word;
  function automatic int tb_sdram_word(input int unsigned address);
    return int'(u_sdram.peek(address));
  endfunction

  assign sdram_errors   = u_sdram.error_count;
  assign sdram_commands = u_sdram.command_count;
  assign sdram_initialized = u_sdram.initialized;

  // Write bursts at the SDRAM pins, for the bus use of a capture
  initial begin
    sdram_write_bursts   = 0;
    sdram_first_write_ps = -1;
    sdram_last_write_ps  = -1;
  end

  always @(posedge model_clk) begin
    if (model_command[21] && model_command[20:17] == 4'b0100) begin
      sdram_write_bursts++;
      if (sdram_first_write_ps < 0) sdram_first_write_ps = longint'($realtime * 1000.0);
      sdram_last_write_ps = longint'($realtime * 1000.0);
    end
  end

  // Register bus master in place of the host port's engine, unless the case runs over Ethernet.
  // host_force is set before the first evaluation and never changes, so nothing is released.
  asm_pkg::reg_request_t host_request;
  assign host_request = '{write: host_write, addr: host_addr, wdata: host_wdata};

  // The force is repeated on every change because Verilator does not follow a changing right-hand side
  always @(host_force, host_req, host_request) begin
    if (host_force) begin
      force `TB_HOST_PATH.reg_req = host_req;
      force `TB_HOST_PATH.reg_request = host_request;
    end
  end

  logic [32:0] host_reply;

  assign host_clk   = `TB_HOST_PATH.sys_clk ;
  assign host_rst   = `TB_HOST_PATH.sys_rst ;
  assign host_ack   = `TB_HOST_PATH.reg_ack ;
  assign host_reply = `TB_HOST_PATH.reg_reply ;
  assign host_error = host_reply[0];
  assign host_rdata = host_reply[32:1];

  // Probes
  // The sys view of each domain is what the register bridge acts on: core_down for the core, the sys
  // reset itself, and the raw reset level of every other domain. In the flat netlist a name below
  // the top is one escaped identifier, and packed arrays and structures are plain vectors.
  logic                  osc_resetting, sys_chain_release, core_down_chain_release;
  logic                  sdram_rd_reset, eth_rx_reset;
  logic                  core_ack_probe, read_capture_write, frame_fifo_write;
  logic [1:0]            line_write_enable, line_event_valid;
  logic [1:0][23:0]      link_word_probe;
  logic [1:0][3:0]       link_frame_probe;
  logic [1:0][11:0]      row_write_pointer;
  logic [1:0][3:0]       header_write_pointer;
  logic [8:0]            request_seen;

  assign probes_present  = 1'b1;
  assign restart_request = dut.det_restart_request;
  assign restart_done    = dut.det_restart_done;
  assign link_word_probe  = dut.link_word;
  assign link_frame_probe = dut.link_frame;

`ifdef TB_NETLIST
  assign window_up       = dut.\u_core.u_window.group_up ;
  assign window_readable = {|dut.\u_core.u_window.readable [511:256], |dut.\u_core.u_window.readable [255:0]};
  assign window_ended_a  = dut.\u_core.u_window.ended_line [31:0];
  assign window_ended_b  = dut.\u_core.u_window.ended_line [63:32];

  assign delay_taps = {
    7'(dut.\u_det_b.g_lane[8].u_delay .taps), 7'(dut.\u_det_b.g_lane[7].u_delay .taps),
    7'(dut.\u_det_b.g_lane[6].u_delay .taps), 7'(dut.\u_det_b.g_lane[5].u_delay .taps),
    7'(dut.\u_det_b.g_lane[4].u_delay .taps), 7'(dut.\u_det_b.g_lane[3].u_delay .taps),
    7'(dut.\u_det_b.g_lane[2].u_delay .taps), 7'(dut.\u_det_b.g_lane[1].u_delay .taps),
    7'(dut.\u_det_b.g_lane[0].u_delay .taps),
    7'(dut.\u_det_a.g_lane[8].u_delay .taps), 7'(dut.\u_det_a.g_lane[7].u_delay .taps),
    7'(dut.\u_det_a.g_lane[6].u_delay .taps), 7'(dut.\u_det_a.g_lane[5].u_delay .taps),
    7'(dut.\u_det_a.g_lane[4].u_delay .taps), 7'(dut.\u_det_a.g_lane[3].u_delay .taps),
    7'(dut.\u_det_a.g_lane[2].u_delay .taps), 7'(dut.\u_det_a.g_lane[1].u_delay .taps),
    7'(dut.\u_det_a.g_lane[0].u_delay .taps)};

  // The release JSON names the last flop of the sdram_rd and eth_rx reset synchronizers after the
  // reset input that it feeds, and leaves sdram_rd_rst and eth_rx_rst on bits that nothing drives
  assign sdram_rd_reset          = dut.\u_capture.u_read_capture_reset.rst_in_LUT4_Z_C [0];
  assign eth_rx_reset            = dut.\u_host.u_rx_side_reset.rst_in_LUT4_Z_C [0];
  assign osc_resetting           = dut.\u_clock_reset.osc_resetting ;
  assign request_seen            = dut.\u_clock_reset.request_seen ;
  assign sys_chain_release       = dut.\u_clock_reset.u_sys_reset.chain [2] & ~dut.\u_clock_reset.u_sys_reset.chain [1];
  assign core_down_chain_release = dut.\u_clock_reset.u_sys_core_down.chain [2] &
                                   ~dut.\u_clock_reset.u_sys_core_down.chain [1];

  // The core's acknowledge and the read capture's FIFO write are merged into other nets, so they
  // are rebuilt from the nets they were made of
  assign core_ack_probe       = |dut.\u_core.slave_ack ;
  assign line_write_enable    = {dut.\u_core.line_write [599], dut.\u_core.line_write [299]};
  assign line_event_valid     = dut.\u_core.event_valid ;
  assign row_write_pointer    = {dut.\g_link[1].u_tx.u_row_fifo.write_bin , dut.\g_link[0].u_tx.u_row_fifo.write_bin };
  assign header_write_pointer = {dut.\g_link[1].u_tx.u_header_fifo.write_bin ,
                                 dut.\g_link[0].u_tx.u_header_fifo.write_bin };
  assign read_capture_write   = !dut.\u_capture.u_read_capture.capture_rst &&
                                (dut.\u_capture.u_read_capture.tag_pipe [3] ||
                                 dut.\u_capture.u_read_capture.words_left != '0);
  assign frame_fifo_write     = dut.\u_host.u_fifo.write_enable ;
`else
  assign window_up       = dut.u_core.u_window.group_up;
  assign window_readable = {|dut.u_core.u_window.readable[1], |dut.u_core.u_window.readable[0]};
  assign window_ended_a  = dut.u_core.u_window.ended_line[0];
  assign window_ended_b  = dut.u_core.u_window.ended_line[1];

  for (genvar n = 0; n < 9; n++) begin : g_taps
    assign delay_taps[0][n] = 7'(dut.u_det_a.g_lane[n].u_delay.taps);
    assign delay_taps[1][n] = 7'(dut.u_det_b.g_lane[n].u_delay.taps);
  end

  assign sdram_rd_reset          = dut.sdram_rd_rst;
  assign eth_rx_reset            = dut.eth_rx_rst;
  assign osc_resetting           = dut.u_clock_reset.osc_resetting;
  assign request_seen            = dut.u_clock_reset.request_seen;
  assign sys_chain_release       = dut.u_clock_reset.u_sys_reset.chain[2] & ~dut.u_clock_reset.u_sys_reset.chain[1];
  assign core_down_chain_release = dut.u_clock_reset.u_sys_core_down.chain[2] &
                                   ~dut.u_clock_reset.u_sys_core_down.chain[1];

  assign core_ack_probe       = dut.core_ack;
  assign line_write_enable    = {dut.u_core.line_write[1].enable, dut.u_core.line_write[0].enable};
  assign line_event_valid     = dut.u_core.event_valid;
  assign row_write_pointer    = {dut.g_link[1].u_tx.u_row_fifo.write_bin, dut.g_link[0].u_tx.u_row_fifo.write_bin};
  assign header_write_pointer = {dut.g_link[1].u_tx.u_header_fifo.write_bin, dut.g_link[0].u_tx.u_header_fifo.write_bin};
  assign read_capture_write   = dut.u_capture.u_read_capture.capture_write;
  assign frame_fifo_write     = dut.u_host.u_fifo.write_enable;
`endif

  assign domain_reset = {osc_resetting, eth_rx_reset, sdram_rd_reset, dut.sys_rst,
                         dut.link_rst[1] | dut.link_write_rst[1], dut.link_rst[0] | dut.link_write_rst[0],
                         dut.det_rst[1], dut.det_rst[0], dut.core_rst};
  assign domain_reset_at_sys = {domain_reset[8:6], dut.sys_rst, domain_reset[4:1], dut.sys_core_down};

  // A synchronizer whose last stage is set and the one before clear releases at its next edge
  assign release_at_next_sys_edge = {sys_chain_release, core_down_chain_release};

  // No port takes a transfer while the logic behind it is in reset. Each check skips the first
  // edge of a reset, where registered outputs still hold their last value.
  int violations = 0;
  assign reset_violations = violations;

  task automatic violation(input string domain, input string what);
    violations++;
    if (violations <= 10) $display("%0t ps: reset violation in %s: %s", $time, domain, what);
  endtask

  logic core_was_reset = 1'b0;
  logic [1:0][1:0] link_write_was_reset = '0;
  logic [1:0][11:0] row_pointer_before;
  logic [1:0][3:0] header_pointer_before;

  always @(posedge dut.core_clk) begin
    if (dut.core_rst && core_was_reset) begin
      if (core_ack_probe) violation("core", "register slave acknowledged");
      if (|dut.quad_valid) violation("core", "quad offered to a link");
      if (|dut.header_valid) violation("core", "row header offered to a link");
    end
    core_was_reset <= dut.core_rst;
    for (int l = 0; l < 2; l++) begin
      // the pointers clear at the first edge of the reset, so the check starts at the third
      if (dut.link_write_rst[l] && &link_write_was_reset[l]) begin
        if (row_pointer_before[l] != row_pointer(l)) violation(l ? "link_b" : "link_a", "row FIFO took a word");
        if (header_pointer_before[l] != header_pointer(l)) violation(l ? "link_b" : "link_a", "header FIFO took a header");
      end
      link_write_was_reset[l] <= {link_write_was_reset[l][0], dut.link_write_rst[l]};
      row_pointer_before[l] <= row_pointer(l);
      header_pointer_before[l] <= header_pointer(l);
    end
  end

  function automatic logic [11:0] row_pointer(input int l);
    return row_write_pointer[l];
  endfunction

  function automatic logic [3:0] header_pointer(input int l);
    return header_write_pointer[l];
  endfunction

  for (genvar g = 0; g < 2; g++) begin : g_det_probe
    logic was_reset = 1'b0;
    always @(posedge dut.det_clk[g]) begin
      if (dut.det_rst[g] && was_reset) begin
        if (line_write_enable[g]) violation(g ? "det_b" : "det_a", "line buffer written");
        if (line_event_valid[g]) violation(g ? "det_b" : "det_a", "line event sent");
      end
      was_reset <= dut.det_rst[g];
    end
  end

  // The link's output stage follows its framer a cycle later, so the check starts at the third edge
  for (genvar l = 0; l < 2; l++) begin : g_link_probe
    logic [1:0] was_reset = '0;
    always @(posedge dut.link_clk[l]) begin
      if (dut.link_rst[l] && &was_reset && (link_word_probe[l] != '0 || link_frame_probe[l] != '0))
        violation(l ? "link_b" : "link_a", "a word other than idle sent");
      was_reset <= {was_reset[0], dut.link_rst[l]};
    end
  end

  logic sys_was_reset = 1'b0;
  always @(posedge dut.sys_clk) begin
    if (dut.sys_rst && sys_was_reset) begin
      if (dut.host_ack) violation("sys", "register access acknowledged");
      if (dut.eth_tx_enable) violation("sys", "frame transmitted");
    end
    sys_was_reset <= dut.sys_rst;
  end

  logic sdram_rd_was_reset = 1'b0;
  always @(posedge dut.sdram_rd_clk) begin
    if (sdram_rd_reset && sdram_rd_was_reset && read_capture_write)
      violation("sdram_rd", "read data written to its FIFO");
    sdram_rd_was_reset <= sdram_rd_reset;
  end

  logic eth_rx_was_reset = 1'b0;
  always @(posedge dut.eth_rx_clk) begin
    if (eth_rx_reset && eth_rx_was_reset && frame_fifo_write)
      violation("eth_rx", "received byte written to the frame FIFO");
    eth_rx_was_reset <= eth_rx_reset;
  end

  // During an osc reset held domain resets stay and new requests wait
  logic osc_was_reset = 1'b0;
  logic [8:0] requests_before = '0;
  always @(posedge dut.clk_25m) begin
    if (osc_resetting && osc_was_reset && request_seen != requests_before)
      violation("osc", "domain reset requests changed");
    osc_was_reset <= osc_resetting;
    requests_before <= request_seen;
  end

`ifdef TB_ROW_TRACE
  // Scheduler events for tb/row_trace.py, times in ns
`define TB_SCHEDULER dut.u_core.u_rows.u_scheduler
  logic [1:0][31:0] trace_writing, trace_ended;
  logic             trace_armed;

  always @(posedge dut.core_clk) begin
    trace_writing <= `TB_SCHEDULER.line_writing;
    trace_ended   <= `TB_SCHEDULER.line_ended;
    trace_armed   <= `TB_SCHEDULER.queued_armed;
    for (int g = 0; g < 2; g++) begin
      if (trace_writing[g] != `TB_SCHEDULER.line_writing[g])
        $display("TR %0.3f start %0d %0d", $realtime, g, `TB_SCHEDULER.line_writing[g]);
      if (trace_ended[g] != `TB_SCHEDULER.line_ended[g])
        $display("TR %0.3f end %0d %0d", $realtime, g, `TB_SCHEDULER.line_ended[g]);
    end
    if (`TB_SCHEDULER.queued_armed && !trace_armed)
      $display("TR %0.3f arm %0d %0d %0d", $realtime, `TB_SCHEDULER.queued.sid, `TB_SCHEDULER.queued.row,
               $signed(`TB_SCHEDULER.queued_age));
    if (`TB_SCHEDULER.state == 0 && `TB_SCHEDULER.go_start)
      $display("TR %0.3f go %0d %0d %0d", $realtime, `TB_SCHEDULER.queued.sid, `TB_SCHEDULER.queued.row,
               `TB_SCHEDULER.go_invalid);
    if (`TB_SCHEDULER.state == 0 && `TB_SCHEDULER.go_skip)
      $display("TR %0.3f skip %0d %0d", $realtime, `TB_SCHEDULER.queued.sid, `TB_SCHEDULER.queued.row);
    if (`TB_SCHEDULER.row_close)
      $display("TR %0.3f close %0d %0d", $realtime, `TB_SCHEDULER.row_template.sid, `TB_SCHEDULER.row_template.row);
  end
`endif

endmodule
