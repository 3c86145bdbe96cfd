// Behavioural Ethernet host behind an RGMII PHY
//
// The model drives the receive side of the assembler as a PHY with internal
// delays would: data change half a quarter period before each clock edge, so
// every edge samples the middle of its nibble. It decodes the transmit side
// 2 ns after each edge of eth_txc, checks preamble, FCS, frame length and the
// gap, and queues every frame for the testbench. Tasks build ARP requests
// and UDP commands with correct or damaged checksums.
`timescale 1ns/1ps

module rgmii_host #(
  parameter realtime     PERIOD   = 8.0016ns,
  parameter logic [47:0] HOST_MAC = 48'h02_00_00_00_00_10,
  parameter logic [31:0] HOST_IP  = 32'hC0_A8_0A_01,
  parameter logic [15:0] HOST_PORT = 16'hC001
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,

  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  // Addresses of the board, changed by the testbench when it renumbers it
  logic [47:0] board_mac = 48'h02_41_53_4D_00_01;
  logic [31:0] board_ip  = 32'hC0_A8_0A_32;

  function automatic logic [31:0] crc32(input byte unsigned data[$]);
    logic [31:0] c;
    c = '1;
    foreach (data[k]) begin
      for (int i = 0; i < 8; i++) c = (c[0] ^ data[k][i]) ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    end
    return ~c;
  endfunction

  function automatic logic [15:0] ones_sum(input byte unsigned data[$], input int first, input int count,
                                           input logic [31:0] start);
    logic [31:0] s;
    s = start;
    for (int i = 0; i < count; i++) s += (i % 2 == 0) ? {data[first + i], 8'h00} : {8'h00, data[first + i]};
    while (s[31:16] != 0) s = {16'h0, s[15:0]} + {16'h0, s[31:16]};
    return s[15:0];
  endfunction

  // Receive side of the board
  typedef struct packed {
    logic       enable;
    logic       error;
    logic [7:0] data;
  } wire_byte_t;

  wire_byte_t line_queue[$];
  wire_byte_t now_sending;
  realtime    quarter;

  initial begin
    quarter = PERIOD / 4;
    rxc     = 1'b0;
    rx_ctl  = 1'b0;
    rxd     = '0;
    forever begin
      now_sending = (line_queue.size() != 0) ? line_queue.pop_front() : '0;
      rxd    = now_sending.data[3:0];
      rx_ctl = now_sending.enable;
      #(quarter) rxc = 1'b1;
      #(quarter);
      rxd    = now_sending.data[7:4];
      rx_ctl = now_sending.enable ^ now_sending.error;
      #(quarter) rxc = 1'b0;
      #(quarter);
    end
  end

  // Raw frame without FCS; the FCS is added here, inverted when asked to be bad
  task automatic send_frame(input byte unsigned frame[$], input bit bad_fcs = 1'b0);
    logic [31:0] fcs;
    fcs = crc32(frame);
    if (bad_fcs) fcs ^= 32'h0000_0100;
    for (int i = 0; i < 7; i++) line_queue.push_back('{1'b1, 1'b0, 8'h55});
    line_queue.push_back('{1'b1, 1'b0, 8'hD5});
    foreach (frame[i]) line_queue.push_back('{1'b1, 1'b0, frame[i]});
    for (int i = 0; i < 4; i++) line_queue.push_back('{1'b1, 1'b0, fcs[8 * i +: 8]});
    for (int i = 0; i < 12; i++) line_queue.push_back('0);
    wait (line_queue.size() == 0);
  endtask

  // Transmit side of the board
  byte unsigned received_bytes[$];
  int           received_lengths[$];
  int           frames_received = 0;
  int           frame_errors = 0;
  realtime      last_frame_end = 0;

  logic [3:0]   low_nibble;
  logic         low_enable;
  byte unsigned current[$];
  int           idle_bytes = 100;
  bit           in_frame = 1'b0;

  always @(posedge txc) begin
    #2;
    low_nibble = txd;
    low_enable = tx_ctl;
  end

  always @(negedge txc) begin
    #2;
    if (low_enable) begin
      if (!in_frame && idle_bytes < 12) begin
        $display("%t rgmii_host: gap of %0d bytes before a frame", $realtime, idle_bytes);
        frame_errors++;
      end
      in_frame = 1'b1;
      current.push_back({txd, low_nibble});
      if ((tx_ctl ^ low_enable) != 1'b0) begin
        $display("%t rgmii_host: TX_ER set in a frame", $realtime);
        frame_errors++;
      end
    end else begin
      idle_bytes++;
      if (in_frame) begin
        in_frame   = 1'b0;
        idle_bytes = 1;
        finish_frame();
      end
    end
  end

  task automatic finish_frame();
    byte unsigned body[$];
    logic [31:0]  fcs;
    int           n;
    n = current.size();
    if (n < 8 + 64 || current[7] != 8'hD5) begin
      $display("%t rgmii_host: short frame or bad preamble (%0d bytes)", $realtime, n);
      frame_errors++;
    end else begin
      for (int i = 0; i < 7; i++) begin
        if (current[i] != 8'h55) begin
          $display("%t rgmii_host: bad preamble byte %02x", $realtime, current[i]);
          frame_errors++;
        end
      end
      body = current[8:n - 5];
      fcs  = crc32(body);
      if (fcs != {current[n - 1], current[n - 2], current[n - 3], current[n - 4]}) begin
        $display("%t rgmii_host: bad FCS", $realtime);
        frame_errors++;
      end else begin
        foreach (body[i]) received_bytes.push_back(body[i]);
        received_lengths.push_back(body.size());
        frames_received++;
        last_frame_end = $realtime;
      end
    end
    current.delete();
  endtask

  // Next received frame, or ok = 0 after timeout
  task automatic receive_frame(output byte unsigned frame[$], output bit ok, input realtime timeout);
    realtime limit;
    limit = $realtime + timeout;
    frame.delete();
    ok = 1'b0;
    while (received_lengths.size() == 0 && $realtime < limit) #(PERIOD);
    if (received_lengths.size() != 0) begin
      int n;
      n = received_lengths.pop_front();
      for (int i = 0; i < n; i++) frame.push_back(received_bytes.pop_front());
      ok = 1'b1;
    end
  endtask

  // Frame builders
  function automatic void push_field(ref byte unsigned frame[$], input logic [63:0] value, input int bytes);
    for (int i = bytes - 1; i >= 0; i--) frame.push_back(value[8 * i +: 8]);
  endfunction

  task automatic send_arp_request(input logic [31:0] target_ip, input bit broadcast = 1'b1);
    byte unsigned frame[$];
    push_field(frame, broadcast ? 48'hFFFF_FFFF_FFFF : board_mac, 6);
    push_field(frame, HOST_MAC, 6);
    push_field(frame, 16'h0806, 2);
    push_field(frame, 64'h0001_0800_0604_0001, 8);
    push_field(frame, HOST_MAC, 6);
    push_field(frame, HOST_IP, 4);
    push_field(frame, 48'h0, 6);
    push_field(frame, target_ip, 4);
    while (frame.size() < 60) frame.push_back(8'h00);
    send_frame(frame);
  endtask

  // Damage: 1 FCS, 2 IP header checksum, 3 UDP checksum, 4 wrong UDP port
  task automatic send_udp(input byte unsigned payload[$], input bit udp_checksum = 1'b0,
                          input int damage = 0);
    byte unsigned frame[$];
    logic [15:0]  checksum, total;
    int           ip_start, udp_start;
    total = 16'(28 + payload.size());
    push_field(frame, board_mac, 6);
    push_field(frame, HOST_MAC, 6);
    push_field(frame, 16'h0800, 2);
    ip_start = frame.size();
    push_field(frame, 64'h4500, 2);
    push_field(frame, total, 2);
    push_field(frame, 64'h1234_4000_4011_0000, 8);
    push_field(frame, HOST_IP, 4);
    push_field(frame, board_ip, 4);
    checksum = ~ones_sum(frame, ip_start, 20, 0);
    if (damage == 2) checksum ^= 16'h0001;
    frame[ip_start + 10] = checksum[15:8];
    frame[ip_start + 11] = checksum[7:0];
    udp_start = frame.size();
    push_field(frame, HOST_PORT, 2);
    push_field(frame, (damage == 4) ? 16'h4154 : 16'h4153, 2);
    push_field(frame, total - 16'd20, 2);
    push_field(frame, 16'h0000, 2);
    foreach (payload[i]) frame.push_back(payload[i]);
    if (udp_checksum) begin
      logic [31:0] pseudo;
      pseudo   = {16'h0, HOST_IP[31:16]} + {16'h0, HOST_IP[15:0]} + {16'h0, board_ip[31:16]}
                 + {16'h0, board_ip[15:0]} + 32'h11 + {16'h0, total - 16'd20};
      checksum = ~ones_sum(frame, udp_start, int'(total) - 20, pseudo);
      if (checksum == 16'h0000) checksum = 16'hFFFF;
      if (damage == 3) checksum ^= 16'h0100;
      frame[udp_start + 6] = checksum[15:8];
      frame[udp_start + 7] = checksum[7:0];
    end
    while (frame.size() < 60) frame.push_back(8'h00);
    send_frame(frame, damage == 1);
  endtask

  // UDP reply from the board to us, checked field by field
  function automatic bit parse_udp(input byte unsigned frame[$], output byte unsigned payload[$]);
    logic [15:0] total, udp_length;
    payload.delete();
    if (frame.size() < 42) return 1'b0;
    if ({frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} != HOST_MAC) return 1'b0;
    if ({frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} != board_mac) return 1'b0;
    if ({frame[12], frame[13]} != 16'h0800 || frame[14] != 8'h45) return 1'b0;
    if (ones_sum(frame, 14, 20, 0) != 16'hFFFF) return 1'b0;
    if (frame[23] != 8'h11 || ({frame[20], frame[21]} & 16'h3FFF) != 0) return 1'b0;
    if ({frame[26], frame[27], frame[28], frame[29]} != board_ip) return 1'b0;
    if ({frame[30], frame[31], frame[32], frame[33]} != HOST_IP) return 1'b0;
    if ({frame[34], frame[35]} != 16'h4153 || {frame[36], frame[37]} != HOST_PORT) return 1'b0;
    if ({frame[40], frame[41]} != 16'h0000) return 1'b0;
    total      = {frame[16], frame[17]};
    udp_length = {frame[38], frame[39]};
    if (udp_length != total - 16'd20 || int'(total) + 14 > frame.size()) return 1'b0;
    for (int i = 42; i < 14 + int'(total); i++) payload.push_back(frame[i]);
    return 1'b1;
  endfunction

  function automatic bit parse_arp(input byte unsigned frame[$]);
    if (frame.size() < 42) return 1'b0;
    if ({frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} != HOST_MAC) return 1'b0;
    if ({frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} != board_mac) return 1'b0;
    if ({frame[12], frame[13]} != 16'h0806) return 1'b0;
    if ({frame[14], frame[15], frame[16], frame[17], frame[18], frame[19], frame[20], frame[21]}
        != 64'h0001_0800_0604_0002) return 1'b0;
    if ({frame[22], frame[23], frame[24], frame[25], frame[26], frame[27]} != board_mac) return 1'b0;
    if ({frame[28], frame[29], frame[30], frame[31]} != board_ip) return 1'b0;
    if ({frame[32], frame[33], frame[34], frame[35], frame[36], frame[37]} != HOST_MAC) return 1'b0;
    if ({frame[38], frame[39], frame[40], frame[41]} != HOST_IP) return 1'b0;
    return 1'b1;
  endfunction

endmodule
