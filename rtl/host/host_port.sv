// Ethernet host port
//
// The receive front end runs on the PHY's clock and passes whole frames, each with
// an end marker, through the frame FIFO into sys. There the parser accepts
// ARP requests and UDP commands for us, the engine applies the replay rule
// and runs each command on the register bus or the capture readout port, and
// the transmitter sends the reply. The register bus request is held in plain
// registers here, so a testbench can force it in place of the engine.
module host_port
  import asm_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_41_53_4D_00_01,
  parameter logic [31:0] IP_ADDRESS  = 32'hC0_A8_0A_32
) (
  input  logic         sys_clk,
  input  logic         sys_rst,
  input  logic         power_on_rst,

  // RGMII through the DDR registers of rgmii_phy
  input  logic         eth_rx_clk,
  input  logic         eth_rx_rst,
  input  logic [7:0]   rx_data,
  input  logic [1:0]   rx_ctl,
  output logic [7:0]   tx_data,
  output logic         tx_enable,

  // Register bus master
  output logic         reg_req,
  output reg_request_t reg_request,
  input  logic         reg_ack,
  input  reg_reply_t   reg_reply,

  // Host port registers, slave of the bridge
  input  logic         port_req,
  input  reg_request_t port_request,
  output logic         port_ack,
  output reg_reply_t   port_reply,

  // Sys reset after the reply
  input  logic         sys_reset_pending,
  output logic         reply_idle,

  // Capture readout
  output logic         readout_request,
  output logic         readout_slot,
  output logic [15:0]  readout_first,
  output logic [2:0]   readout_count,
  input  logic         readout_accept,
  input  logic         readout_refuse,
  input  logic         record_valid,
  input  logic [7:0]   record_data,
  input  logic         record_end,
  input  logic         record_abort,
  output logic         record_ready,

  // Status
  input  logic [2:0]   pll_locked,
  input  logic         sdram_ready,
  output logic         rx_clock_present
);

  localparam int FIFO_DEPTH_LOG2 = 11;

  // Frame FIFO resets
  // Both ends are reset while either domain is. The sys end follows the
  // eth_rx end, so it also waits while the PHY clock is stopped.
  logic rx_side_rst, read_side_rst;

  reset_sync u_rx_side_reset (.clk(eth_rx_clk), .rst_in(eth_rx_rst || sys_rst), .rst_out(rx_side_rst));
  reset_sync u_read_side_reset (.clk(sys_clk), .rst_in(sys_rst || rx_side_rst), .rst_out(read_side_rst));

  // Receive front end and frame FIFO
  logic                     fifo_write, fifo_read_valid, fifo_read_ready;
  logic [8:0]               fifo_write_data, fifo_read_data;
  logic [FIFO_DEPTH_LOG2:0] fifo_level;
  logic                     rx_frame_good, rx_frame_bad, rx_clock_divided;

  rgmii_rx #(.DEPTH_LOG2(FIFO_DEPTH_LOG2)) u_rx (
    .rx_clk(eth_rx_clk), .rx_rst(rx_side_rst), .rx_data(rx_data), .rx_ctl(rx_ctl),
    .fifo_write(fifo_write), .fifo_data(fifo_write_data), .fifo_level(fifo_level),
    .frame_good(rx_frame_good), .frame_bad(rx_frame_bad), .clock_divided(rx_clock_divided)
  );

  host_frame_fifo #(.WIDTH(9), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) u_fifo (
    .write_clk(eth_rx_clk), .write_rst(rx_side_rst), .write_enable(fifo_write),
    .write_data(fifo_write_data), .write_level(fifo_level),
    .read_clk(sys_clk), .read_rst(read_side_rst), .read_valid(fifo_read_valid),
    .read_data(fifo_read_data), .read_ready(fifo_read_ready)
  );

  // Frame counts, frame ends being far more than three cycles apart
  logic frame_received, frame_dropped;

  pulse_sync u_received_sync (
    .source_clk(eth_rx_clk), .source_pulse(rx_frame_good),
    .dest_clk(sys_clk), .dest_pulse(frame_received)
  );

  pulse_sync u_dropped_sync (
    .source_clk(eth_rx_clk), .source_pulse(rx_frame_bad),
    .dest_clk(sys_clk), .dest_pulse(frame_dropped)
  );

  // Receive clock presence: the divided clock must toggle within 512 cycles
  logic       divided_sync, divided_last, divided_seen;
  logic [8:0] presence_timer;

  sync_bit u_divided_sync (.clk(sys_clk), .rst(sys_rst), .d(rx_clock_divided), .q(divided_sync));

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      divided_last     <= 1'b0;
      divided_seen     <= 1'b0;
      presence_timer   <= '0;
      rx_clock_present <= 1'b0;
    end else begin
      divided_last   <= divided_sync;
      presence_timer <= presence_timer + 1'b1;
      if (presence_timer == '1) begin
        rx_clock_present <= divided_seen || (divided_sync != divided_last);
        divided_seen     <= 1'b0;
      end else if (divided_sync != divided_last) begin
        divided_seen <= 1'b1;
      end
    end
  end

  // Parser
  logic [47:0] our_mac, peer_mac;
  logic [31:0] our_ip, peer_ip;
  logic [15:0] peer_port;
  logic        frame_pending, frame_arp, frame_release;
  logic [10:0] payload_length, buffer_address;
  logic [7:0]  buffer_data;
  logic [31:0] command_sequence, command_first;
  logic [7:0]  command_opcode;
  logic [15:0] command_count, command_address, command_session;

  // The parser takes the read side's reset as data, from this one sample
  logic stream_reset_seen;

  sync_bit u_stream_reset_sync (.clk(sys_clk), .rst(1'b0), .d(read_side_rst), .q(stream_reset_seen));

  host_receive u_receive (
    .clk(sys_clk), .rst(sys_rst), .stream_rst(stream_reset_seen),
    .fifo_valid(fifo_read_valid), .fifo_data(fifo_read_data), .fifo_ready(fifo_read_ready),
    .our_mac(our_mac), .our_ip(our_ip),
    .frame_pending(frame_pending), .frame_arp(frame_arp), .frame_release(frame_release),
    .peer_mac(peer_mac), .peer_ip(peer_ip), .peer_port(peer_port),
    .payload_length(payload_length), .command_sequence(command_sequence),
    .command_opcode(command_opcode), .command_count(command_count),
    .command_address(command_address), .command_first(command_first),
    .command_session(command_session),
    .buffer_address(buffer_address), .buffer_data(buffer_data)
  );

  // Engine
  logic         bus_start;
  reg_request_t bus_request;
  logic         tx_request, tx_arp, tx_accept, tx_sent;
  logic [10:0]  tx_payload_length, store_read_address;
  logic [7:0]   store_read_data;
  logic [31:0]  last_sequence;
  logic [15:0]  session;

  host_engine u_engine (
    .clk(sys_clk), .rst(sys_rst), .power_on_rst(power_on_rst),
    .frame_pending(frame_pending), .frame_arp(frame_arp), .frame_release(frame_release),
    .payload_length(payload_length), .command_sequence(command_sequence),
    .command_opcode(command_opcode), .command_count(command_count),
    .command_address(command_address), .command_first(command_first),
    .command_session(command_session),
    .buffer_address(buffer_address), .buffer_data(buffer_data),
    .bus_start(bus_start), .bus_request(bus_request), .reg_ack(reg_ack), .reg_reply(reg_reply),
    .readout_request(readout_request), .readout_slot(readout_slot),
    .readout_first(readout_first), .readout_count(readout_count),
    .readout_accept(readout_accept), .readout_refuse(readout_refuse),
    .record_valid(record_valid), .record_data(record_data), .record_end(record_end),
    .record_abort(record_abort), .record_ready(record_ready),
    .sys_reset_pending(sys_reset_pending), .reply_idle(reply_idle),
    .tx_request(tx_request), .tx_arp(tx_arp), .tx_payload_length(tx_payload_length),
    .tx_accept(tx_accept), .tx_sent(tx_sent),
    .store_read_address(store_read_address), .store_read_data(store_read_data),
    .last_sequence(last_sequence), .session(session)
  );

  // Register bus request, plain registers
  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      reg_req     <= 1'b0;
      reg_request <= '0;
    end else if (bus_start) begin
      reg_req     <= 1'b1;
      reg_request <= bus_request;
    end else if (reg_ack) begin
      reg_req     <= 1'b0;
    end
  end

  // Transmitter
  host_transmit u_transmit (
    .clk(sys_clk), .rst(sys_rst),
    .tx_request(tx_request), .tx_arp(tx_arp), .tx_payload_length(tx_payload_length),
    .tx_accept(tx_accept), .tx_sent(tx_sent),
    .our_mac(our_mac), .our_ip(our_ip), .peer_mac(peer_mac), .peer_ip(peer_ip),
    .peer_port(peer_port),
    .store_read_address(store_read_address), .store_read_data(store_read_data),
    .tx_data(tx_data), .tx_enable(tx_enable)
  );

  // Registers
  host_registers #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS)) u_registers (
    .clk(sys_clk), .rst(sys_rst), .power_on_rst(power_on_rst),
    .slave_req(port_req), .slave_request(port_request), .slave_ack(port_ack),
    .slave_reply(port_reply), .apply(reply_idle), .our_mac(our_mac), .our_ip(our_ip),
    .last_sequence(last_sequence), .session(session), .frame_received(frame_received),
    .frame_dropped(frame_dropped), .pll_locked(pll_locked), .sdram_ready(sdram_ready),
    .rx_clock_present(rx_clock_present)
  );

endmodule
