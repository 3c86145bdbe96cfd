// Host port unit testbench: real frames from the RGMII host model
`timescale 1ns/1ps

module host_tb;
  import asm_pkg::*;

  // Clocks
  logic sys_clk = 1'b0, core_clk = 1'b0, osc_clk = 1'b0;
  bit   core_running = 1'b1;

  always #4 sys_clk = !sys_clk;
  always #20 osc_clk = !osc_clk;
  always #5.555 if (core_running) core_clk = !core_clk;

  // Resets as the osc sequencer gives them: a sys request gives one reset of
  // 16 osc cycles, the eth_rx domain follows sys
  logic       power_on = 1'b1;
  logic [8:0] domain_reset_request;
  logic [8:0] request_meta = '0, request_sync = '0, request_last = '0;
  logic [3:0] sys_pulse_count = '0;
  logic       sys_hold, eth_rx_hold, core_hold;
  logic       sys_rst, eth_rx_rst, core_rst, core_down, power_on_rst;
  logic       eth_rx_clk;

  always @(posedge osc_clk) begin
    request_meta <= domain_reset_request;
    request_sync <= request_meta;
    request_last <= request_sync;
    if (request_sync[5] && !request_last[5]) sys_pulse_count <= '1;
    else if (sys_pulse_count != 0)           sys_pulse_count <= sys_pulse_count - 1'b1;
  end

  assign sys_hold    = power_on || sys_pulse_count != 0;
  assign eth_rx_hold = sys_hold || request_sync[7];
  assign core_hold   = power_on || request_sync[0];

  reset_sync u_sys_reset (.clk(sys_clk), .rst_in(sys_hold), .rst_out(sys_rst));
  reset_sync u_power_on_reset (.clk(sys_clk), .rst_in(power_on), .rst_out(power_on_rst));
  reset_sync u_eth_rx_reset (.clk(eth_rx_clk), .rst_in(eth_rx_hold), .rst_out(eth_rx_rst));
  reset_sync u_core_reset (.clk(core_clk), .rst_in(core_hold), .rst_out(core_rst));
  reset_sync u_core_down (.clk(sys_clk), .rst_in(core_hold), .rst_out(core_down));

  int      sys_resets = 0;
  realtime sys_reset_time = 0;

  always @(posedge sys_rst) if (!power_on) begin
    sys_resets++;
    sys_reset_time = $realtime;
  end

  // Design
  logic         eth_rx_ctl, eth_txc, eth_tx_ctl;
  logic [3:0]   eth_rxd, eth_txd;
  logic         host_req, host_ack, core_req, core_ack, capture_req, capture_ack, port_req, port_ack;
  reg_request_t host_request, core_request, capture_request, port_request;
  reg_reply_t   host_reply, core_reply, capture_reply, port_reply;
  logic         sys_reset_pending, reply_idle, rx_clock_present;
  logic         readout_request, readout_slot, readout_accept, readout_refuse;
  logic [15:0]  readout_first;
  logic [2:0]   readout_count;
  logic         record_valid, record_end, record_abort, record_ready;
  logic [7:0]   record_data;
  logic         unused_mdc, unused_mdio_out, unused_mdio_enable;
  logic [7:0]   rx_data, tx_data;
  logic [1:0]   rx_ctl;
  logic         tx_enable;

  rgmii_phy u_rgmii (
    .eth_rx_clk(eth_rx_clk), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
    .rx_data(rx_data), .rx_ctl(rx_ctl),
    .sys_clk(sys_clk), .tx_data(tx_data), .tx_enable(tx_enable),
    .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd), .eth_mdc(unused_mdc),
    .eth_mdio_out(unused_mdio_out), .eth_mdio_enable(unused_mdio_enable)
  );

  host_port u_host (
    .sys_clk(sys_clk), .sys_rst(sys_rst), .power_on_rst(power_on_rst),
    .eth_rx_clk(eth_rx_clk), .eth_rx_rst(eth_rx_rst), .rx_data(rx_data), .rx_ctl(rx_ctl),
    .tx_data(tx_data), .tx_enable(tx_enable),
    .reg_req(host_req), .reg_request(host_request), .reg_ack(host_ack), .reg_reply(host_reply),
    .port_req(port_req), .port_request(port_request), .port_ack(port_ack), .port_reply(port_reply),
    .sys_reset_pending(sys_reset_pending), .reply_idle(reply_idle),
    .readout_request(readout_request), .readout_slot(readout_slot),
    .readout_first(readout_first), .readout_count(readout_count),
    .readout_accept(readout_accept), .readout_refuse(readout_refuse),
    .record_valid(record_valid), .record_data(record_data), .record_end(record_end),
    .record_abort(record_abort), .record_ready(record_ready),
    .pll_locked(3'b111), .sdram_ready(1'b1), .rx_clock_present(rx_clock_present)
  );

  regbus_bridge u_regbus (
    .sys_clk(sys_clk), .sys_rst(sys_rst), .core_down(core_down),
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

  rgmii_host host (
    .rxc(eth_rx_clk), .rx_ctl(eth_rx_ctl), .rxd(eth_rxd),
    .txc(eth_txc), .tx_ctl(eth_tx_ctl), .txd(eth_txd)
  );

  // Core register slave: 0x0000 read only, 0x0001 to 0x0FFF read and write,
  // nothing above. Every write is counted per address.
  logic [31:0] core_registers [4096];
  int          core_writes [4096];
  logic [1:0]  core_delay;

  initial foreach (core_registers[i]) core_registers[i] = 32'h1000_0000 + i;

  always @(posedge core_clk) begin
    if (core_rst) begin
      core_ack   <= 1'b0;
      core_reply <= '0;
      core_delay <= '0;
    end else begin
      core_ack <= 1'b0;
      if (core_req && !core_ack) begin
        core_delay <= core_delay + 1'b1;
        if (core_delay == 2'd2) begin
          core_delay <= '0;
          core_ack   <= 1'b1;
          if (core_request.addr >= 16'h1000) begin
            core_reply <= '{rdata: 32'd2, error: 1'b1};
          end else if (core_request.write && core_request.addr == 16'h0000) begin
            core_reply <= '{rdata: 32'd1, error: 1'b1};
          end else if (core_request.write) begin
            core_registers[core_request.addr[11:0]] <= core_request.wdata;
            core_writes[core_request.addr[11:0]]++;
            core_reply <= '{rdata: 32'd0, error: 1'b0};
          end else begin
            core_reply <= '{rdata: core_registers[core_request.addr[11:0]], error: 1'b0};
          end
        end
      end
    end
  end

  // Capture slave: one register 0x0800, and a readout of made-up records
  logic [31:0] capture_beamlets = '0;
  bit          capture_busy = 1'b0;
  int          abort_after = -1;
  int          stream_left = 0, stream_offset = 0, readout_delay = 0, readouts = 0;
  int          capture_writes = 0;

  function automatic logic [7:0] record_byte(input int slot, input int record, input int offset);
    return 8'((slot * 97 + record * 13 + offset * 7) ^ (offset >> 3));
  endfunction

  int stream_slot, stream_record;

  always @(posedge sys_clk) begin
    if (sys_rst) begin
      capture_ack    <= 1'b0;
      capture_reply  <= '0;
      readout_accept <= 1'b0;
      readout_refuse <= 1'b0;
      record_valid   <= 1'b0;
      record_end     <= 1'b0;
      record_abort   <= 1'b0;
      record_data    <= '0;
      stream_left    = 0;
      readout_delay  = 0;
    end else begin
      capture_ack    <= 1'b0;
      readout_accept <= 1'b0;
      readout_refuse <= 1'b0;
      if (capture_req && !capture_ack) begin
        capture_ack <= 1'b1;
        if (capture_request.addr == 16'h0800) begin
          if (capture_request.write) begin
            capture_beamlets = capture_request.wdata;
            capture_writes++;
          end
          capture_reply <= '{rdata: capture_request.write ? 32'd0 : capture_beamlets, error: 1'b0};
        end else begin
          capture_reply <= '{rdata: 32'd2, error: 1'b1};
        end
      end

      if (readout_request && !readout_accept && !readout_refuse && stream_left == 0) begin
        readout_delay++;
        if (readout_delay == 4) begin
          readout_delay = 0;
          readouts++;
          if (capture_busy) begin
            readout_refuse <= 1'b1;
          end else begin
            readout_accept <= 1'b1;
            stream_left   = int'(readout_count) * 272;
            stream_offset = 0;
            stream_slot   = int'(readout_slot);
            stream_record = int'(readout_first);
          end
        end
      end

      if (record_valid && record_ready) begin
        record_valid <= 1'b0;
        record_end   <= 1'b0;
        record_abort <= 1'b0;
      end
      if ((!record_valid || record_ready) && stream_left > 0 && ($urandom % 4) != 0) begin
        record_valid <= 1'b1;
        if (abort_after == 0) begin
          record_abort <= 1'b1;
          record_end   <= 1'b0;
          stream_left  = 0;
        end else begin
          record_data  <= record_byte(stream_slot, stream_record, stream_offset);
          record_end   <= (stream_offset == 271);
          record_abort <= 1'b0;
          stream_left--;
          if (abort_after > 0) abort_after--;
          if (stream_offset == 271) begin
            stream_offset = 0;
            stream_record++;
          end else begin
            stream_offset++;
          end
        end
      end
    end
  end

  // Checks
  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t FAIL %s", $realtime, what);
    end
  endtask

  // Commands
  localparam realtime REPLY_TIMEOUT = 200us;
  localparam realtime SILENCE = 40us;

  function automatic void push(ref byte unsigned payload[$], input logic [31:0] value, input int bytes);
    for (int i = bytes - 1; i >= 0; i--) payload.push_back(value[8 * i +: 8]);
  endfunction

  function automatic void build(ref byte unsigned payload[$], input logic [31:0] sequence_number,
                                input logic [7:0] opcode, input int count, input logic [15:0] address,
                                input logic [31:0] first, input logic [31:0] data[$],
                                input logic [15:0] session = 16'd0);
    payload.delete();
    push(payload, sequence_number, 4);
    push(payload, opcode, 1);
    push(payload, 0, 1);
    push(payload, 32'(count), 2);
    push(payload, address, 2);
    push(payload, first, 4);
    push(payload, 32'(session), 2);
    foreach (data[i]) push(payload, data[i], 4);
  endfunction

  task automatic await_reply(output bit got, output byte unsigned reply[$], input realtime timeout);
    byte unsigned frame[$];
    bit           ok;
    host.receive_frame(frame, ok, timeout);
    got = 1'b0;
    reply.delete();
    if (ok) begin
      got = host.parse_udp(frame, reply);
      if (!got) $display("%t frame received but not a valid UDP reply (%0d bytes)", $realtime, frame.size());
    end
  endtask

  // Waits for a reply and checks its header
  task automatic expect_reply(input string name, input logic [31:0] sequence_number, input logic [7:0] opcode,
                              input logic [15:0] address, input logic [31:0] first, input logic [7:0] status,
                              input int done, input logic [15:0] session, output byte unsigned reply[$]);
    bit got;
    await_reply(got, reply, REPLY_TIMEOUT);
    check(got, {name, ": reply received"});
    if (got) begin
      check(reply.size() >= 16, {name, ": reply holds a header"});
      if (reply.size() >= 16) begin
        check({reply[0], reply[1], reply[2], reply[3]} == sequence_number, {name, ": sequence echoed"});
        check(reply[4] == (opcode | 8'h80), {name, ": reply opcode"});
        check(reply[5] == status, $sformatf("%s: status %0d, expected %0d", name, reply[5], status));
        check({reply[6], reply[7]} == 16'(done), $sformatf("%s: %0d completed, expected %0d", name,
              {reply[6], reply[7]}, done));
        check({reply[8], reply[9]} == address, {name, ": address echoed"});
        check({reply[10], reply[11], reply[12], reply[13]} == first, {name, ": first record echoed"});
        check({reply[14], reply[15]} == session, $sformatf("%s: reply session 0x%04h, expected 0x%04h",
              name, {reply[14], reply[15]}, session));
      end
    end
  endtask

  // Sends a command and checks the reply header; the reply is returned. The
  // reply carries the command's session unless reply_session is given.
  task automatic run(input string name, input logic [31:0] sequence_number, input logic [7:0] opcode,
                     input int count, input logic [15:0] address, input logic [31:0] first,
                     input logic [31:0] data[$], input logic [7:0] status, input int done,
                     output byte unsigned reply[$], input logic [15:0] session = 16'd0,
                     input int reply_session = -1);
    byte unsigned payload[$];
    build(payload, sequence_number, opcode, count, address, first, data, session);
    host.send_udp(payload);
    expect_reply(name, sequence_number, opcode, address, first, status, done,
                 (reply_session < 0) ? session : 16'(reply_session), reply);
  endtask

  task automatic expect_silence(input string name);
    bit           got;
    byte unsigned reply[$];
    await_reply(got, reply, SILENCE);
    check(!got && host.received_lengths.size() == 0, {name, ": no reply"});
  endtask

  function automatic logic [31:0] word_at(input byte unsigned reply[$], input int i);
    return {reply[16 + 4 * i], reply[17 + 4 * i], reply[18 + 4 * i], reply[19 + 4 * i]};
  endfunction

  task automatic read_register(input logic [31:0] sequence_number, input logic [15:0] address,
                               output logic [31:0] value, input logic [15:0] session = 16'd0);
    byte unsigned  reply[$];
    logic [31:0]   none[$];
    run($sformatf("read 0x%04h", address), sequence_number, 8'h01, 1, address, 0, none, 8'd0, 1, reply,
        session);
    value = (reply.size() >= 20) ? word_at(reply, 0) : 32'hDEAD_BEEF;
  endtask

  // Test sequence
  logic [31:0] sequence_number = 32'd1000;
  logic [31:0] none[$];

  function automatic logic [31:0] next_sequence();
    sequence_number++;
    return sequence_number;
  endfunction

  // Host port slave replies as the bridge takes them
  int           port_accesses = 0;
  reg_request_t port_last_request;
  reg_reply_t   port_last_reply;

  always @(posedge sys_clk) begin
    if (port_req && port_ack) begin
      port_accesses++;
      port_last_request = port_request;
      port_last_reply   = port_reply;
    end
  end

  // Address writes
  localparam logic [31:0] MAC_HI_RESET = 32'h0000_0241;
  localparam logic [31:0] MAC_LO_RESET = 32'h534D_0001;
  localparam logic [31:0] IP_RESET     = 32'hC0A8_0A32;

  task automatic expect_refused(input string name, input logic [15:0] address, input logic [31:0] data[$]);
    byte unsigned reply[$];
    int           accesses_before;
    accesses_before = port_accesses;
    run(name, next_sequence(), 8'h02, data.size(), address, 0, data, 8'd1, 0, reply);
    check(port_accesses == accesses_before + 1 && port_last_request.addr == address && port_last_request.write
          && port_last_reply.error == 1'b1 && port_last_reply.rdata == 32'd1,
          $sformatf("%s: one access, refused with error %0d and rdata %0d (%0d accesses)", name,
                    port_last_reply.error, port_last_reply.rdata, port_accesses - accesses_before));
  endtask

  task automatic expect_accepted(input string name, input logic [15:0] address, input logic [31:0] data[$]);
    byte unsigned reply[$];
    int           accesses_before;
    accesses_before = port_accesses;
    run(name, next_sequence(), 8'h02, data.size(), address, 0, data, 8'd0, data.size(), reply);
    check(port_accesses == accesses_before + data.size() && port_last_reply.error == 1'b0
          && port_last_reply.rdata == 32'd0, $sformatf("%s: every access done", name));
  endtask

  // Reads the three address registers from where the host model believes the
  // board is, then resolves that address by ARP
  task automatic expect_addresses(input string name, input logic [31:0] mac_high, input logic [31:0] mac_low,
                                  input logic [31:0] ip);
    byte unsigned reply[$], frame[$];
    bit           got;
    run({name, ": command at the board's address"}, next_sequence(), 8'h01, 3, 16'h0900, 0, none, 8'd0, 3,
        reply);
    if (reply.size() == 28)
      check(word_at(reply, 0) == mac_high && word_at(reply, 1) == mac_low && word_at(reply, 2) == ip,
            $sformatf("%s: addresses read 0x%08h 0x%08h 0x%08h, expected 0x%08h 0x%08h 0x%08h", name,
                      word_at(reply, 0), word_at(reply, 1), word_at(reply, 2), mac_high, mac_low, ip));
    else
      check(1'b0, $sformatf("%s: address read returned %0d bytes", name, reply.size()));
    host.send_arp_request(host.board_ip);
    host.receive_frame(frame, got, REPLY_TIMEOUT);
    check(got && host.parse_arp(frame), {name, ": ARP answered at the board's address"});
  endtask

  task automatic address_writes();
    logic [31:0] group_macs[$], unreachable_ips[$], boundary_ips[$];

    // Group MAC addresses refused
    group_macs = '{32'h0000_0341, 32'h0000_0100, 32'hFFFF_FFFF};
    foreach (group_macs[i]) begin
      expect_refused($sformatf("MAC_HI 0x%08h", group_macs[i]), 16'h0900, '{group_macs[i]});
      expect_addresses($sformatf("after MAC_HI 0x%08h", group_macs[i]), MAC_HI_RESET, MAC_LO_RESET, IP_RESET);
    end

    // The command stops at the refused MAC_HI, so MAC_LO is not written either
    expect_refused("MAC_HI 0x00000301 and MAC_LO in one command", 16'h0900, '{32'h0000_0301, 32'h0000_0002});
    expect_addresses("after the two-word group MAC", MAC_HI_RESET, MAC_LO_RESET, IP_RESET);

    // IP addresses that no host can send to refused
    unreachable_ips = '{32'h0000_0000, 32'h00A8_0A33, 32'h7F00_0001, 32'hE000_0001, 32'hEFFF_FFFA,
                        32'hFF00_0001, 32'hFFFF_FFFF};
    foreach (unreachable_ips[i]) begin
      expect_refused($sformatf("IP_ADDRESS 0x%08h", unreachable_ips[i]), 16'h0902, '{unreachable_ips[i]});
      expect_addresses($sformatf("after IP_ADDRESS 0x%08h", unreachable_ips[i]), MAC_HI_RESET, MAC_LO_RESET,
                       IP_RESET);
    end

    // First bytes 1, 126, 128 and 223 accepted, each used before the next
    boundary_ips = '{32'h0102_0304, 32'h7EFF_FFFE, 32'h8000_0001, 32'hDFFF_FFFE};
    foreach (boundary_ips[i]) begin
      expect_accepted($sformatf("IP_ADDRESS 0x%08h", boundary_ips[i]), 16'h0902, '{boundary_ips[i]});
      host.board_ip = boundary_ips[i];
      expect_addresses($sformatf("at IP_ADDRESS 0x%08h", boundary_ips[i]), MAC_HI_RESET, MAC_LO_RESET,
                       boundary_ips[i]);
    end
    expect_accepted("IP_ADDRESS restored", 16'h0902, '{IP_RESET});
    host.board_ip = IP_RESET;
    expect_addresses("at the restored IP_ADDRESS", MAC_HI_RESET, MAC_LO_RESET, IP_RESET);

    // Unicast MACs with every other bit set accepted, bits 31 to 16 of MAC_HI ignored
    expect_accepted("MAC_HI 0xFFFFFEFF", 16'h0900, '{32'hFFFF_FEFF});
    host.board_mac = {16'hFEFF, MAC_LO_RESET};
    expect_addresses("at MAC FE:FF:53:4D:00:01", 32'h0000_FEFF, MAC_LO_RESET, IP_RESET);
    expect_accepted("MAC_LO with bit 8 set", 16'h0901, '{32'h534D_0101});
    host.board_mac = {16'hFEFF, 32'h534D_0101};
    expect_addresses("at MAC FE:FF:53:4D:01:01", 32'h0000_FEFF, 32'h534D_0101, IP_RESET);
    expect_accepted("MAC restored in one command", 16'h0900, '{MAC_HI_RESET, MAC_LO_RESET});
    host.board_mac = {MAC_HI_RESET[15:0], MAC_LO_RESET};
    expect_addresses("at the restored MAC", MAC_HI_RESET, MAC_LO_RESET, IP_RESET);
  endtask

  // Sessions
  localparam logic [7:0]  OPEN = 8'h04;
  localparam logic [7:0]  SESSION_REFUSED = 8'd9;
  localparam logic [31:0] FIRST_OPEN = 32'h9E3A_1C05;

  task automatic power_cycle();
    power_on = 1'b1;
    #2us;
    power_on = 1'b0;
    wait (!sys_rst);
    #5us;
  endtask

  task automatic expect_stored(input string name, input byte unsigned payload[$], input byte unsigned stored[$]);
    bit           got;
    byte unsigned reply[$];
    host.send_udp(payload);
    await_reply(got, reply, REPLY_TIMEOUT);
    check(got && reply == stored, {name, ": stored reply"});
  endtask

  task automatic sessions();
    byte unsigned payload[$], open_payload[$], reply[$], stored[$];
    logic [31:0]  value, data[$];
    logic [15:0]  first_session, taken_session, second_session, third_session;
    logic [31:0]  reset_number, opener;
    int           writes_before, readouts_before, captures_before, resets_before;

    // Restart at a high number, locked out until it opens a session
    run("command 5000 of session 0", 32'd5000, 8'h02, 1, 16'h0200, 0, '{32'h5000_0000}, 8'd0, 1, reply);
    read_register(32'd5001, 16'h0903, value);
    check(value == 32'd5000, "LAST_SEQUENCE before the open");
    build(payload, 32'd1, 8'h02, 1, 16'h0200, 0, '{32'hBAD4_0001});
    host.send_udp(payload);
    expect_silence("restarted host without an open");

    first_session = FIRST_OPEN[15:0];
    run("first open after power-on", FIRST_OPEN, OPEN, 0, 0, 0, none, 8'd0, 0, reply, 16'd0, first_session);
    read_register(32'd1, 16'h0903, value, first_session);
    check(value == 32'd0, "LAST_SEQUENCE reads 0 as the first command of a session");
    read_register(32'd2, 16'h0903, value, first_session);
    check(value == 32'd1, "LAST_SEQUENCE reads the command before the reading one");
    read_register(32'd3, 16'h0907, value, first_session);
    check(value == 32'(first_session), "SESSION reads the session taken from the open's number");
    run("write SESSION", 32'd4, 8'h02, 1, 16'h0907, 0, '{32'h1}, 8'd1, 0, stored, first_session);

    // Commands of the old session are refused whatever their number
    writes_before   = core_writes[12'h200];
    readouts_before = readouts;
    run("late command 5000 of session 0", 32'd5000, 8'h02, 1, 16'h0200, 0, '{32'hBAD5_0000},
        SESSION_REFUSED, 0, reply);
    run("old session with the last number run", 32'd4, 8'h02, 1, 16'h0200, 0, '{32'hBAD5_0004},
        SESSION_REFUSED, 0, reply);
    run("old session with an older number", 32'd2, 8'h02, 1, 16'h0200, 0, '{32'hBAD5_0002},
        SESSION_REFUSED, 0, reply);
    run("old session with an unknown opcode", 32'd6, 8'h07, 1, 16'h0100, 0, none, SESSION_REFUSED, 0, reply);
    run("old session with a malformed read", 32'd6, 8'h01, 0, 16'h0100, 0, none, SESSION_REFUSED, 0, reply);
    run("capture read of the old session", 32'd7, 8'h03, 1, 16'h0000, 0, none, SESSION_REFUSED, 0, reply);
    check(core_writes[12'h200] == writes_before, "commands of the old session not run");
    check(readouts == readouts_before, "capture read of the old session not started");

    // The current session's stored reply is kept, and the order of the checks
    build(payload, 32'd4, 8'h02, 1, 16'h0907, 0, '{32'h1}, first_session);
    expect_stored("repeat after refused commands", payload, stored);
    build(payload, 32'd4, 8'h01, 0, 16'h0100, 0, none, first_session);
    expect_stored("malformed repeat of the last command", payload, stored);
    build(payload, 32'd3, 8'h01, 0, 16'h0100, 0, none, first_session);
    host.send_udp(payload);
    expect_silence("malformed older command");
    build(payload, 32'd3, 8'h07, 1, 16'h0100, 0, none, first_session);
    host.send_udp(payload);
    expect_silence("older command with an unknown opcode");
    run("newer command with an unknown opcode", 32'd5, 8'h07, 1, 16'h0100, 0, none, 8'd6, 0, reply,
        first_session);

    // Repeats of the open answered, nothing changes
    run("open delivered again", FIRST_OPEN, OPEN, 0, 0, 0, none, 8'd0, 0, reply, 16'd0, first_session);
    run("open retried naming its session", FIRST_OPEN, OPEN, 0, 0, 0, none, 8'd0, 0, reply, first_session,
        first_session);
    read_register(32'd5, 16'h0907, value, first_session);
    check(value == 32'(first_session), "repeated open keeps the session");
    read_register(32'd6, 16'h0903, value, first_session);
    check(value == 32'd5, "repeated open keeps the last command");

    captures_before = capture_writes;
    run("capture start", 32'd7, 8'h02, 1, 16'h0800, 0, '{32'h0000_0013}, 8'd0, 1, stored, first_session);
    run("open copy after the capture start", FIRST_OPEN, OPEN, 0, 0, 0, none, 8'd0, 0, reply, 16'd0,
        first_session);
    build(payload, 32'd7, 8'h02, 1, 16'h0800, 0, '{32'h0000_0013}, first_session);
    expect_stored("capture start retried after its reply was lost", payload, stored);
    check(capture_writes == captures_before + 1, "capture start run once");

    // Opens that name another session are refused with the current one
    run("late open of an earlier run", 32'h55AA_0007, OPEN, 0, 0, 0, none, SESSION_REFUSED, 0, reply, 16'd0,
        first_session);
    run("open naming a session never made", 32'h55AA_0008, OPEN, 0, 0, 0, none, SESSION_REFUSED, 0, reply,
        16'h1234, first_session);

    // Malformed opens
    run("open with a count", 32'h6000_0001, OPEN, 1, 0, 0, none, 8'd5, 0, reply, first_session, first_session);
    run("open with an address", 32'h6000_0002, OPEN, 0, 16'h0001, 0, none, 8'd5, 0, reply, first_session,
        first_session);
    run("open with a first record", 32'h6000_0003, OPEN, 0, 0, 32'd1, none, 8'd5, 0, reply, first_session,
        first_session);
    run("open with data", 32'h6000_0004, OPEN, 0, 0, 0, '{32'h0}, 8'd5, 0, reply, first_session, first_session);
    run("malformed repeat of the open", FIRST_OPEN, OPEN, 1, 0, 0, none, 8'd5, 0, reply, first_session,
        first_session);
    read_register(32'd8, 16'h0907, value, first_session);
    check(value == 32'(first_session), "refused and malformed opens keep the session");
    read_register(32'd9, 16'h0903, value, first_session);
    check(value == 32'd8, "refused and malformed opens keep the last command");

    // Open while a command runs: the command finishes under the old session
    second_session = first_session + 16'd1;
    data.delete();
    for (int i = 0; i < 360; i++) data.push_back(32'hC300_0000 + i);
    build(payload, 32'd10, 8'h02, 360, 16'h0400, 0, data, first_session);
    build(open_payload, 32'h7000_0001, OPEN, 0, 0, 0, none, first_session);
    host.send_udp(payload);
    host.send_udp(open_payload);
    expect_reply("long write before the open", 32'd10, 8'h02, 16'h0400, 0, 8'd0, 360, first_session, reply);
    expect_reply("open behind the long write", 32'h7000_0001, OPEN, 0, 0, 8'd0, 0, second_session, reply);
    check(core_registers[12'h400] == 32'hC300_0000 && core_registers[12'h567] == 32'hC300_0167,
          "long write ran");
    writes_before = core_writes[12'h400];
    run("long write repeated in the old session", 32'd10, 8'h02, 360, 16'h0400, 0, data, SESSION_REFUSED, 0,
        reply, first_session);
    check(core_writes[12'h400] == writes_before, "repeat of the long write not run");
    read_register(32'd1, 16'h0903, value, second_session);
    check(value == 32'd0, "the open forgot the long write");

    // A second host takes over
    taken_session = second_session + 16'd1;
    run("second host opens", 32'hB0B0_0001, OPEN, 0, 0, 0, none, 8'd0, 0, reply, second_session, taken_session);
    captures_before = capture_writes;
    run("first host's next command", 32'd2, 8'h02, 1, 16'h0800, 0, '{32'h0000_0031}, SESSION_REFUSED, 0,
        reply, second_session);
    check(capture_writes == captures_before, "first host's command not run");
    run("second host's first command, half the circle away", 32'h8000_0000, 8'h01, 1, 16'h0907, 0, none, 8'd0,
        1, reply, taken_session);
    check(reply.size() == 20 && word_at(reply, 0) == 32'(taken_session), "SESSION reads the second host's session");
    run("first host opens naming session 0", 32'hA1A1_0002, OPEN, 0, 0, 0, none, SESSION_REFUSED, 0, reply,
        16'd0, taken_session);
    third_session = taken_session + 16'd1;
    run("first host opens naming the current session", 32'hA1A1_0002, OPEN, 0, 0, 0, none, 8'd0, 0, reply,
        taken_session, third_session);

    // A sys reset keeps the session and the open number
    resets_before = sys_resets;
    reset_number  = 32'd0;
    run("sys reset as command 0 of a session", reset_number, 8'h02, 1, 16'h0002, 0, '{32'h0000_0020}, 8'd0, 1,
        stored, third_session);
    for (int i = 0; i < 2500 && sys_resets == resets_before; i++) #8ns;
    check(sys_resets == resets_before + 1, "sys reset in a session happened");
    wait (!sys_rst);
    #2us;
    build(payload, reset_number, 8'h02, 1, 16'h0002, 0, '{32'h0000_0020}, third_session);
    expect_stored("repeated reset in a session", payload, stored);
    #20us;
    check(sys_resets == resets_before + 1, "repeated reset in a session not run");
    run("open repeated after the sys reset", 32'hA1A1_0002, OPEN, 0, 0, 0, none, 8'd0, 0, reply, 16'd0,
        third_session);
    read_register(32'd2, 16'h0907, value, third_session);
    check(value == 32'(third_session), "SESSION survives the sys reset");
    read_register(32'd3, 16'h0903, value, third_session);
    check(value == 32'd2, "LAST_SEQUENCE counts on after the sys reset");

    // Power cycle while a host works, and a first open whose number ends in 0
    power_cycle();
    run("old session after power-on", 32'd3, 8'h02, 1, 16'h0200, 0, '{32'hBAD6_0003}, SESSION_REFUSED, 0,
        reply, third_session);
    read_register(32'd77, 16'h0907, value);
    check(value == 32'd0, "SESSION cleared at power-on");
    run("first open with a number ending in 0", 32'h3C5A_0000, OPEN, 0, 0, 0, none, 8'd0, 0, reply, 16'd0,
        16'd1);
    writes_before = core_writes[12'h201];
    run("command 5000 of session 1", 32'd5000, 8'h02, 1, 16'h0201, 0, '{32'h0001_5000}, 8'd0, 1, reply,
        16'd1);

    // The delayed command of session 1 must not meet a new session 1
    power_cycle();
    run("retry of session 1 after the power cycle", 32'd5000, 8'h02, 1, 16'h0201, 0, '{32'h0001_5000},
        SESSION_REFUSED, 0, reply, 16'd1);
    opener = 32'h4F17_8E21;
    run("open of the new run", opener, OPEN, 0, 0, 0, none, 8'd0, 0, reply, 16'd0, opener[15:0]);
    run("delayed command of session 1", 32'd5000, 8'h02, 1, 16'h0201, 0, '{32'h0001_5000}, SESSION_REFUSED, 0,
        reply, 16'd1);
    check(core_writes[12'h201] == writes_before + 1, "command of session 1 run once");
    read_register(32'd1, 16'h0903, value, opener[15:0]);
    check(value == 32'd0, "new run's first command runs");

    // Wrap from 0xFFFF to 1
    power_cycle();
    run("first open to session 0xFFFF", 32'h2B6E_FFFF, OPEN, 0, 0, 0, none, 8'd0, 0, reply, 16'd0, 16'hFFFF);
    run("open past 0xFFFF", 32'h2B6F_0010, OPEN, 0, 0, 0, none, 8'd0, 0, reply, 16'hFFFF, 16'd1);
    run("open from session 1", 32'h2B6F_0011, OPEN, 0, 0, 0, none, 8'd0, 0, reply, 16'd1, 16'd2);
    read_register(32'd1, 16'h0907, value, 16'd2);
    check(value == 32'd2, "session counts on after the wrap");
  endtask

  initial begin
    byte unsigned frame[$], reply[$], first_reply[$], payload[$];
    logic [31:0]  data[$], value, received_before, dropped_before;
    bit           got, same;
    logic [31:0]  repeat_number, reset_number;
    int           resets_before;

    #300ns power_on = 1'b0;
    #5us;

    // ARP
    host.send_arp_request(host.board_ip);
    host.receive_frame(frame, got, REPLY_TIMEOUT);
    check(got && host.parse_arp(frame), "ARP request for our address answered");
    host.send_arp_request(32'hC0A80A33);
    host.receive_frame(frame, got, SILENCE);
    check(!got, "ARP request for another address ignored");

    // Register writes and reads
    data = '{32'h1111_0001, 32'h2222_0002, 32'h3333_0003};
    run("write three", next_sequence(), 8'h02, 3, 16'h0100, 0, data, 8'd0, 3, reply);
    check(reply.size() == 16, "write reply has no data");
    check(core_registers[12'h100] == 32'h1111_0001 && core_registers[12'h102] == 32'h3333_0003,
          "written values in the core registers");
    run("read three", next_sequence(), 8'h01, 3, 16'h0100, 0, none, 8'd0, 3, reply);
    check(reply.size() == 28, "read reply holds three words");
    if (reply.size() == 28)
      check(word_at(reply, 0) == 32'h1111_0001 && word_at(reply, 1) == 32'h2222_0002
            && word_at(reply, 2) == 32'h3333_0003, "read data match the writes");
    first_reply = reply;

    // Repeat with different content: stored reply, not run
    repeat_number = sequence_number;
    build(payload, repeat_number, 8'h02, 1, 16'h0100, 0, '{32'hBAD0_BAD0});
    host.send_udp(payload);
    await_reply(got, reply, REPLY_TIMEOUT);
    check(got && reply == first_reply, "repeated number answered with the stored reply");
    check(core_registers[12'h100] == 32'h1111_0001 && core_writes[12'h100] == 1,
          "repeated number not run");

    // Older number dropped
    build(payload, repeat_number - 1, 8'h02, 1, 16'h0100, 0, '{32'hBAD1_BAD1});
    host.send_udp(payload);
    expect_silence("older number");
    check(core_writes[12'h100] == 1, "older number not run");
    build(payload, repeat_number + 32'h8000_0000, 8'h02, 1, 16'h0100, 0, '{32'hBAD2_BAD2});
    host.send_udp(payload);
    expect_silence("number half the circle away");
    check(core_writes[12'h100] == 1, "number half the circle away not run");

    // Lost reply, then retry
    run("write for a lost reply", next_sequence(), 8'h02, 1, 16'h0103, 0, '{32'h4444_0004}, 8'd0, 1,
        first_reply);
    build(payload, sequence_number, 8'h02, 1, 16'h0103, 0, '{32'h4444_0004});
    host.send_udp(payload);
    await_reply(got, reply, REPLY_TIMEOUT);
    check(got && reply == first_reply, "retry gets the lost reply");
    check(core_writes[12'h103] == 1, "retried write run once");

    // Counters before the bad frames
    read_register(next_sequence(), 16'h0904, received_before);
    read_register(next_sequence(), 16'h0905, dropped_before);

    // Bad frames: FCS, IP header checksum, UDP checksum, port
    build(payload, next_sequence(), 8'h02, 1, 16'h0104, 0, '{32'h5555_0005});
    host.send_udp(payload, 1'b0, 1);
    expect_silence("bad FCS");
    host.send_udp(payload, 1'b0, 2);
    expect_silence("bad IP header checksum");
    host.send_udp(payload, 1'b1, 3);
    expect_silence("bad UDP checksum");
    host.send_udp(payload, 1'b0, 4);
    expect_silence("other UDP port");
    check(core_writes[12'h104] == 0, "bad frames not run");
    host.send_udp(payload, 1'b1, 0);
    await_reply(got, reply, REPLY_TIMEOUT);
    check(got && reply.size() == 16 && reply[5] == 8'd0, "good UDP checksum accepted");
    check(core_writes[12'h104] == 1, "frame with a UDP checksum run");
    read_register(next_sequence(), 16'h0905, value);
    check(value == dropped_before + 1, $sformatf("bad FCS counted as dropped (%0d to %0d)", dropped_before, value));
    read_register(next_sequence(), 16'h0904, value);
    check(value == received_before + 7, $sformatf("good frames counted (%0d to %0d)", received_before, value));

    // Format errors are answered and not recorded
    build(payload, next_sequence(), 8'h07, 1, 16'h0100, 0, none);
    host.send_udp(payload);
    await_reply(got, reply, REPLY_TIMEOUT);
    check(got && reply.size() == 16 && reply[4] == 8'h87 && reply[5] == 8'd6 && {reply[6], reply[7]} == 0,
          "unknown opcode answered OPCODE");
    run("read count 0", sequence_number, 8'h01, 0, 16'h0100, 0, none, 8'd5, 0, reply);
    run("read count 361", sequence_number, 8'h01, 361, 16'h0100, 0, none, 8'd5, 0, reply);
    run("write short of data", sequence_number, 8'h02, 2, 16'h0100, 0, '{32'h0}, 8'd5, 0, reply);
    run("capture count 6", sequence_number, 8'h03, 6, 16'h0000, 0, none, 8'd5, 0, reply);
    run("read with trailing data", sequence_number, 8'h01, 1, 16'h0100, 0, '{32'h0}, 8'd5, 0, reply);
    run("number of rejected commands runs", sequence_number, 8'h01, 1, 16'h0101, 0, none, 8'd0, 1, reply);
    value = sequence_number;
    read_register(next_sequence(), 16'h0903, value);
    check(value == sequence_number - 1, "LAST_SEQUENCE follows the commands run");

    // Register errors
    run("write read-only", next_sequence(), 8'h02, 1, 16'h0000, 0, '{32'h1}, 8'd1, 0, reply);
    run("read across the end", next_sequence(), 8'h01, 4, 16'h0FFE, 0, none, 8'd2, 2, reply);
    check(reply.size() == 24 && word_at(reply, 0) == core_registers[12'hFFE]
          && word_at(reply, 1) == core_registers[12'hFFF], "words before the error returned");
    run("write LAST_SEQUENCE", next_sequence(), 8'h02, 1, 16'h0903, 0, '{32'h1}, 8'd1, 0, reply);
    run("read past the host registers", next_sequence(), 8'h01, 3, 16'h0906, 0, none, 8'd2, 2, reply);
    check(reply.size() == 24 && word_at(reply, 0)[4:0] == 5'b11111, "SYS_STATUS shows locks, SDRAM and PHY clock");
    check(reply.size() == 24 && word_at(reply, 1) == 32'd0, "SESSION reads 0 before any open");
    run("capture register", next_sequence(), 8'h02, 1, 16'h0800, 0, '{32'h0000_1013}, 8'd0, 1, reply);
    check(capture_beamlets == 32'h0000_1013, "capture register written");
    run("capture register read", next_sequence(), 8'h01, 2, 16'h0800, 0, none, 8'd2, 1, reply);

    // Far clock stopped
    core_running = 1'b0;
    run("core clock stopped", next_sequence(), 8'h01, 2, 16'h0100, 0, none, 8'd3, 0, reply);
    core_running = 1'b1;
    #1us;
    run("core clock running again", next_sequence(), 8'h01, 1, 16'h0100, 0, none, 8'd0, 1, reply);

    // Largest commands
    data.delete();
    for (int i = 0; i < 360; i++) data.push_back(32'hA500_0000 + i * 32'h0001_0003);
    run("write 360", next_sequence(), 8'h02, 360, 16'h0400, 0, data, 8'd0, 360, reply);
    run("read 360", next_sequence(), 8'h01, 360, 16'h0400, 0, none, 8'd0, 360, reply);
    check(reply.size() == 16 + 1440, "read 360 reply size");
    same = (reply.size() == 16 + 1440);
    for (int i = 0; i < 360 && same; i++) same = (word_at(reply, i) == data[i]);
    check(same, "read 360 data");

    // Capture readout
    run("capture read", next_sequence(), 8'h03, 5, 16'h0001, 32'd100, none, 8'd0, 5, reply);
    check(reply.size() == 16 + 5 * 272, "capture read reply size");
    same = (reply.size() == 16 + 5 * 272);
    for (int i = 0; i < 5 * 272 && same; i++) same = (reply[16 + i] == record_byte(1, 100 + i / 272, i % 272));
    check(same, "capture read data");
    run("capture read at the end", next_sequence(), 8'h03, 5, 16'h0000, 32'd61675, none, 8'd0, 5, reply);
    readouts = 0;
    run("capture read past the end", next_sequence(), 8'h03, 5, 16'h0000, 32'd61676, none, 8'd8, 0, reply);
    run("capture slot 2", next_sequence(), 8'h03, 1, 16'h0002, 32'd0, none, 8'd8, 0, reply);
    run("capture read far past the end", next_sequence(), 8'h03, 1, 16'h0001, 32'h0100_0002, none, 8'd8, 0,
        reply);
    check(readouts == 0, "out of range readouts not started");
    capture_busy = 1'b1;
    run("capture read while busy", next_sequence(), 8'h03, 1, 16'h0000, 32'd0, none, 8'd7, 0, reply);
    capture_busy = 1'b0;
    abort_after = 2 * 272 + 10;
    run("capture read cut short", next_sequence(), 8'h03, 4, 16'h0000, 32'd7, none, 8'd4, 2, reply);
    check(reply.size() == 16 + 2 * 272, "cut readout returns whole records only");
    abort_after = -1;

    // New IP address applies after its reply
    run("new IP address", next_sequence(), 8'h02, 1, 16'h0902, 0, '{32'hC0A8_0A33}, 8'd0, 1, reply);
    host.board_ip = 32'hC0A8_0A33;
    run("command to the new address", next_sequence(), 8'h01, 1, 16'h0902, 0, none, 8'd0, 1, reply);
    check(reply.size() == 20 && word_at(reply, 0) == 32'hC0A8_0A33, "IP_ADDRESS reads the new address");
    host.board_ip = 32'hC0A8_0A32;
    build(payload, next_sequence(), 8'h01, 1, 16'h0100, 0, none);
    host.send_udp(payload);
    expect_silence("command to the old address");
    host.board_ip = 32'hC0A8_0A33;
    run("old address back", sequence_number, 8'h02, 1, 16'h0902, 0, '{32'hC0A8_0A32}, 8'd0, 1, reply);
    host.board_ip = 32'hC0A8_0A32;

    // Writes that would leave the board unreachable
    address_writes();

    // Sys reset: the reply leaves first, a repeat is answered and not run
    resets_before = sys_resets;
    reset_number  = next_sequence();
    run("sys reset", reset_number, 8'h02, 1, 16'h0002, 0, '{32'h0000_0020}, 8'd0, 1, first_reply);
    for (int i = 0; i < 2500 && sys_resets == resets_before; i++) #8ns;
    check(sys_resets == resets_before + 1, "sys reset happened");
    check(sys_reset_time > host.last_frame_end && sys_reset_time < host.last_frame_end + 5us,
          "sys reset within 5 us after the reply left");
    wait (!sys_rst);
    #2us;
    build(payload, reset_number, 8'h02, 1, 16'h0002, 0, '{32'h0000_0020});
    host.send_udp(payload);
    await_reply(got, reply, REPLY_TIMEOUT);
    check(got && reply == first_reply, "repeated reset answered with the stored reply");
    #20us;
    check(sys_resets == resets_before + 1, "repeated reset not run");
    build(payload, reset_number - 1, 8'h02, 1, 16'h0100, 0, '{32'hBAD3_BAD3});
    host.send_udp(payload);
    expect_silence("older number after the reset");
    read_register(next_sequence(), 16'h0903, value);
    check(value == reset_number, "LAST_SEQUENCE survives the sys reset");
    read_register(next_sequence(), 16'h0904, value);
    check(value == 4, $sformatf("frame counters cleared by the sys reset (%0d frames since)", value));

    sessions();

    check(host.frame_errors == 0, "every transmitted frame well formed");

    $display("RESULT host: %0d checks, %0d failures", checks, failures);
    if (failures != 0) begin
      $display("RESULT host: FAIL");
      $fatal(1, "host port unit test failed");
    end
    $display("RESULT host: PASS");
    $finish;
  end

  initial begin
    #20ms;
    $display("RESULT host: FAIL (time limit)");
    $fatal(1, "host port unit test timed out");
  end

endmodule
