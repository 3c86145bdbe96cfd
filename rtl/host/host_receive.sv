// Frame parser in sys
//
// Reads whole frames from the frame FIFO and checks them byte by byte: our
// MAC address (or broadcast for ARP), ARP requests for our IP address, and
// IPv4 without options or fragments carrying UDP to the command port, with
// both checksums. The UDP payload goes to the command buffer and its first
// 16 bytes also to the command fields. An accepted frame is held, and the
// FIFO is left alone, until the engine releases it. Header bytes are found
// by a one-hot position rather than by comparing a byte count.
module host_receive
  import eth_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         stream_rst,

  input  logic         fifo_valid,
  input  logic [8:0]   fifo_data,
  output logic         fifo_ready,

  input  logic [47:0]  our_mac,
  input  logic [31:0]  our_ip,

  output logic         frame_pending,
  output logic         frame_arp,
  input  logic         frame_release,
  output logic [47:0]  peer_mac,
  output logic [31:0]  peer_ip,
  output logic [15:0]  peer_port,
  output logic [10:0]  payload_length,
  output logic [31:0]  command_sequence,
  output logic [7:0]   command_opcode,
  output logic [15:0]  command_count,
  output logic [15:0]  command_address,
  output logic [31:0]  command_first,
  output logic [15:0]  command_session,

  input  logic [10:0]  buffer_address,
  output logic [7:0]   buffer_data
);

  typedef enum logic [2:0] {
    RECEIVE,
    FOLD,
    CHECK,
    DECIDE,
    HELD,
    CLEAR
  } receive_state_t;

  receive_state_t state;

  logic [7:0]  data;
  logic        beat, marker, byte_beat, fcs_good;

  // Position in the frame
  logic [10:0] index;
  logic [PAYLOAD_START-1:0] at;
  logic        past_header, past_source_ip, in_ip_header;
  logic [15:0] payload_left;
  logic        payload_open, in_payload;
  logic [10:0] payload_index;
  logic [COMMAND_BYTES-1:0] command_at;

  // Checks
  logic        dest_ours, dest_broadcast, arp_ok, ip_ok, udp_checked;
  logic [15:0] ethertype, total_length, udp_length;
  logic [7:0]  mac_byte, ip_byte;
  logic [19:0] ip_sum;
  logic [31:0] udp_sum;
  logic [16:0] ip_fold, udp_fold;
  logic        ip_checksum_ok, udp_checksum_ok, lengths_ok, frame_complete;
  logic [15:0] word_part;

  // The FIFO word is registered before use, and nothing more is taken once
  // an end marker is on its way
  assign fifo_ready = (state == RECEIVE) && !stream_rst && !(beat && marker);

  always_ff @(posedge clk) begin
    if (rst || stream_rst) beat <= 1'b0;
    else                   beat <= fifo_valid && fifo_ready;
    marker <= fifo_data[8];
    data   <= fifo_data[7:0];
  end

  assign byte_beat  = beat && !marker && state == RECEIVE;
  assign in_payload = past_header && payload_open;

  // Our address bytes at their places in the headers
  always_comb begin
    mac_byte = '0;
    ip_byte  = '0;
    for (int i = 0; i < 6; i++) if (at[i]) mac_byte |= our_mac[8 * (5 - i) +: 8];
    for (int i = 0; i < 4; i++) if (at[30 + i] || at[38 + i]) ip_byte |= our_ip[8 * (3 - i) +: 8];
  end

  // Checksum words: bytes at even offsets are the high halves
  assign word_part = index[0] ? {8'h00, data} : {data, 8'h00};

  // Command buffer, read data two cycles after the address
  logic [7:0] buffer [2048];
  logic [7:0] buffer_word;

  always_ff @(posedge clk) begin
    if (byte_beat && in_payload) buffer[payload_index] <= data;
    buffer_word <= buffer[buffer_address];
    buffer_data <= buffer_word;
  end

  // Acceptance, from flags registered in FOLD and CHECK
  logic accept_arp, accept_command, restart;

  assign accept_arp = fcs_good && ethertype == ETHERTYPE_ARP && (dest_ours || dest_broadcast)
                      && arp_ok && index >= 11'd46;

  assign accept_command = fcs_good && ethertype == ETHERTYPE_IPV4 && dest_ours && ip_ok
                          && ip_checksum_ok && (!udp_checked || udp_checksum_ok) && lengths_ok
                          && frame_complete;

  assign restart = (state == CLEAR);

  // Parser
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_pending  <= 1'b0;
      frame_arp      <= 1'b0;
      peer_mac       <= '0;
      peer_ip        <= '0;
      peer_port      <= '0;
      payload_length <= '0;
    end
    if (rst || restart) begin
      state            <= RECEIVE;
      frame_pending    <= 1'b0;
      fcs_good         <= 1'b0;
      index            <= '0;
      at               <= PAYLOAD_START'(1);
      past_header      <= 1'b0;
      past_source_ip   <= 1'b0;
      in_ip_header     <= 1'b0;
      payload_left     <= '0;
      payload_open     <= 1'b0;
      payload_index    <= '0;
      command_at       <= COMMAND_BYTES'(1);
      dest_ours        <= 1'b1;
      dest_broadcast   <= 1'b1;
      arp_ok           <= 1'b1;
      ip_ok            <= 1'b1;
      udp_checked      <= 1'b0;
      ethertype        <= '0;
      total_length     <= '0;
      udp_length       <= '0;
      ip_sum           <= '0;
      udp_sum          <= '0;
      ip_fold          <= '0;
      udp_fold         <= '0;
      ip_checksum_ok   <= 1'b0;
      udp_checksum_ok  <= 1'b0;
      lengths_ok       <= 1'b0;
      frame_complete   <= 1'b0;
      command_sequence <= '0;
      command_opcode   <= '0;
      command_count    <= '0;
      command_address  <= '0;
      command_first    <= '0;
      command_session  <= '0;
    end else begin
      case (state)
        RECEIVE: begin
          if (beat && marker) begin
            fcs_good <= data[0];
            state    <= FOLD;
          end else if (beat) begin
            if (index != '1) index <= index + 1'b1;
            at <= at << 1;
            if (at[PAYLOAD_START-1]) past_header    <= 1'b1;
            if (at[25])              past_source_ip <= 1'b1;
            if (at[13])              in_ip_header   <= 1'b1;
            if (at[33])              in_ip_header   <= 1'b0;

            // Ethernet header
            if (|at[5:0]) begin
              if (data != mac_byte) dest_ours <= 1'b0;
              if (data != 8'hFF)    dest_broadcast <= 1'b0;
            end
            if (|at[11:6]) peer_mac <= {peer_mac[39:0], data};
            if (at[12])    ethertype[15:8] <= data;
            if (at[13])    ethertype[7:0]  <= data;

            // ARP request for our address, the reply going to the sender
            if ((at[14] || at[17] || at[20]) && data != 8'h00) arp_ok <= 1'b0;
            if ((at[15] || at[21]) && data != 8'h01)            arp_ok <= 1'b0;
            if (at[16] && data != 8'h08)                        arp_ok <= 1'b0;
            if (at[18] && data != 8'h06)                        arp_ok <= 1'b0;
            if (at[19] && data != 8'h04)                        arp_ok <= 1'b0;
            if (|at[41:38] && data != ip_byte) arp_ok <= 1'b0;
            if (ethertype == ETHERTYPE_ARP) begin
              if (|at[27:22]) peer_mac <= {peer_mac[39:0], data};
              if (|at[31:28]) peer_ip  <= {peer_ip[23:0], data};
            end

            // IPv4 header
            if (in_ip_header) ip_sum <= ip_sum + 20'(word_part);
            if (at[14] && data != 8'h45)        ip_ok <= 1'b0;
            if (at[16])                         total_length[15:8] <= data;
            if (at[17])                         total_length[7:0]  <= data;
            if (at[20] && data[5:0] != 6'd0)    ip_ok <= 1'b0;
            if (at[21] && data != 8'h00)        ip_ok <= 1'b0;
            if (at[23] && data != 8'h11)        ip_ok <= 1'b0;
            if (ethertype == ETHERTYPE_IPV4 && |at[29:26]) peer_ip <= {peer_ip[23:0], data};
            if (|at[33:30] && data != ip_byte) ip_ok <= 1'b0;

            // UDP checksum: the pseudo header takes the protocol byte and both
            // addresses from the IP header, and the UDP length twice
            if (at[38] || at[39])
              udp_sum <= udp_sum + 32'({word_part, 1'b0});
            else if (at[23] || (past_source_ip && (!past_header || payload_open)))
              udp_sum <= udp_sum + 32'(word_part);

            // UDP header
            if (at[34])                                peer_port[15:8] <= data;
            if (at[35])                                peer_port[7:0]  <= data;
            if (at[36] && data != COMMAND_PORT[15:8])  ip_ok <= 1'b0;
            if (at[37] && data != COMMAND_PORT[7:0])   ip_ok <= 1'b0;
            if (at[38])                                udp_length[15:8] <= data;
            if (at[39])                                udp_length[7:0]  <= data;
            if ((at[40] || at[41]) && data != 8'h00)   udp_checked <= 1'b1;

            // Payload bytes left after the UDP header
            if (at[39]) begin
              payload_left <= {udp_length[15:8], data} - 16'd8;
              payload_open <= {udp_length[15:8], data} > 16'd8;
            end else if (in_payload) begin
              payload_left  <= payload_left - 1'b1;
              payload_open  <= payload_left != 16'd1;
              payload_index <= payload_index + 1'b1;
              command_at    <= command_at << 1;
            end

            // Command fields, zero where the payload is short
            if (in_payload) begin
              if (command_at[0])  command_sequence[31:24] <= data;
              if (command_at[1])  command_sequence[23:16] <= data;
              if (command_at[2])  command_sequence[15:8]  <= data;
              if (command_at[3])  command_sequence[7:0]   <= data;
              if (command_at[4])  command_opcode          <= data;
              if (command_at[6])  command_count[15:8]     <= data;
              if (command_at[7])  command_count[7:0]      <= data;
              if (command_at[8])  command_address[15:8]   <= data;
              if (command_at[9])  command_address[7:0]    <= data;
              if (command_at[10]) command_first[31:24]    <= data;
              if (command_at[11]) command_first[23:16]    <= data;
              if (command_at[12]) command_first[15:8]     <= data;
              if (command_at[13]) command_first[7:0]      <= data;
              if (command_at[14]) command_session[15:8]   <= data;
              if (command_at[15]) command_session[7:0]    <= data;
            end
          end
        end

        FOLD: begin
          ip_fold    <= 17'(ip_sum[15:0]) + 17'(ip_sum[19:16]);
          udp_fold   <= 17'(udp_sum[15:0]) + 17'(udp_sum[31:16]);
          lengths_ok <= total_length <= 16'd1500 && total_length == udp_length + 16'd20
                        && udp_length >= 16'd8;
          state      <= CHECK;
        end

        CHECK: begin
          ip_checksum_ok  <= (ip_fold[15:0] + 16'(ip_fold[16])) == 16'hFFFF;
          udp_checksum_ok <= (udp_fold[15:0] + 16'(udp_fold[16])) == 16'hFFFF;
          frame_complete  <= 17'(index) >= 17'(total_length) + 17'd18;
          state           <= DECIDE;
        end

        DECIDE: begin
          frame_arp      <= (ethertype == ETHERTYPE_ARP);
          payload_length <= 11'(udp_length - 16'd8);
          if (accept_arp || accept_command) begin
            frame_pending <= 1'b1;
            state         <= HELD;
          end else begin
            state <= CLEAR;
          end
        end

        HELD: begin
          if (frame_release) begin
            frame_pending <= 1'b0;
            state         <= CLEAR;
          end
        end

        default: ;
      endcase

      // A reset of the FIFO read side drops a frame not yet complete
      if (stream_rst && state != DECIDE && state != HELD) state <= CLEAR;
    end
  end

endmodule
