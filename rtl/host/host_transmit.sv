// Reply frames and RGMII transmit in sys
//
// The frame is built on the fly: a fetch index runs three cycles ahead of the
// byte on the wire, picks the Ethernet, ARP, IPv4 and UDP header bytes from
// the request's addresses and the payload from the reply store, and pads to
// 60 bytes. The MAC adds preamble, SFD and FCS, keeps a 12-byte gap, and
// reports the frame sent once its last FCS byte has left the output register.
module host_transmit
  import eth_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         tx_request,
  input  logic         tx_arp,
  input  logic [10:0]  tx_payload_length,
  output logic         tx_accept,
  output logic         tx_sent,

  input  logic [47:0]  our_mac,
  input  logic [31:0]  our_ip,
  input  logic [47:0]  peer_mac,
  input  logic [31:0]  peer_ip,
  input  logic [15:0]  peer_port,

  output logic [10:0]  store_read_address,
  input  logic [7:0]   store_read_data,

  output logic [7:0]   tx_data,
  output logic         tx_enable
);

  localparam int MIN_FRAME = 60;
  localparam int GAP_BYTES = 12;

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    FCS,
    GAP
  } tx_state_t;

  tx_state_t state;

  logic        arp;
  logic [11:0] frame_length, data_last, count;
  logic [11:0] fetch_index, store_index;
  logic [15:0] total_length, udp_length;

  // IPv4 header checksum, three stages from fields that stay put long before use
  logic [18:0] checksum_ours, checksum_peer;
  logic [19:0] checksum_sum;
  logic [15:0] ip_checksum;

  always_ff @(posedge clk) begin
    checksum_ours <= 19'h04500 + 19'h04000 + 19'h04011 + 19'(total_length)
                     + 19'(our_ip[31:16]) + 19'(our_ip[15:0]);
    checksum_peer <= 19'(peer_ip[31:16]) + 19'(peer_ip[15:0]);
    checksum_sum  <= 20'(checksum_ours) + 20'(checksum_peer);
    ip_checksum   <= ~(checksum_sum[15:0] + 16'(checksum_sum[19:16]));
  end

  // Header bytes by index
  function automatic logic [7:0] mac_byte(input logic [47:0] mac, input int i);
    return mac[8 * (5 - i) +: 8];
  endfunction

  function automatic logic [7:0] ip_byte(input logic [31:0] ip, input int i);
    return ip[8 * (3 - i) +: 8];
  endfunction

  logic [7:0] header_byte;

  always_comb begin
    header_byte = 8'h00;
    case (fetch_index[5:0])
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5: header_byte = mac_byte(peer_mac, int'(fetch_index[2:0]));
      6'd6, 6'd7:                        header_byte = mac_byte(our_mac, int'(fetch_index[2:0]) - 6);
      6'd8, 6'd9, 6'd10, 6'd11:          header_byte = mac_byte(our_mac, int'(fetch_index[3:0]) - 6);
      6'd12:                             header_byte = 8'h08;
      6'd13:                             header_byte = arp ? 8'h06 : 8'h00;
      default: begin
        if (arp) begin
          case (fetch_index[5:0])
            6'd15:                             header_byte = 8'h01;
            6'd16:                             header_byte = 8'h08;
            6'd18:                             header_byte = 8'h06;
            6'd19:                             header_byte = 8'h04;
            6'd21:                             header_byte = 8'h02;
            6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27:
              header_byte = mac_byte(our_mac, int'(fetch_index[5:0]) - 22);
            6'd28, 6'd29, 6'd30, 6'd31:        header_byte = ip_byte(our_ip, int'(fetch_index[1:0]));
            6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37:
              header_byte = mac_byte(peer_mac, int'(fetch_index[5:0]) - 32);
            6'd38, 6'd39, 6'd40, 6'd41:        header_byte = ip_byte(peer_ip, int'(fetch_index[1:0]) ^ 2);
            default: ;
          endcase
        end else begin
          case (fetch_index[5:0])
            6'd14:                             header_byte = 8'h45;
            6'd16:                             header_byte = total_length[15:8];
            6'd17:                             header_byte = total_length[7:0];
            6'd20:                             header_byte = 8'h40;
            6'd22:                             header_byte = 8'h40;
            6'd23:                             header_byte = 8'h11;
            6'd24:                             header_byte = ip_checksum[15:8];
            6'd25:                             header_byte = ip_checksum[7:0];
            6'd26, 6'd27, 6'd28, 6'd29:        header_byte = ip_byte(our_ip, int'(fetch_index[1:0]) ^ 2);
            6'd30, 6'd31, 6'd32, 6'd33:        header_byte = ip_byte(peer_ip, int'(fetch_index[1:0]) ^ 2);
            6'd34:                             header_byte = COMMAND_PORT[15:8];
            6'd35:                             header_byte = COMMAND_PORT[7:0];
            6'd36:                             header_byte = peer_port[15:8];
            6'd37:                             header_byte = peer_port[7:0];
            6'd38:                             header_byte = udp_length[15:8];
            6'd39:                             header_byte = udp_length[7:0];
            default: ;
          endcase
        end
      end
    endcase
  end

  // Fetch pipeline: index and store address, store output, stored byte, frame byte
  logic [1:0][7:0] header_held;
  logic [1:0]      payload_held, in_frame_held;
  logic [7:0]      store_held, frame_byte;

  // The store index is the fetch index less the header, kept as its own
  // counter to keep the subtraction out of the header path
  assign store_read_address = store_index[10:0];

  always_ff @(posedge clk) begin
    header_held   <= {header_held[0], header_byte};
    payload_held  <= {payload_held[0], (fetch_index >= 12'(PAYLOAD_START)) && !fetch_index[11]};
    in_frame_held <= {in_frame_held[0], (fetch_index < frame_length) && !fetch_index[11]};
    store_held    <= store_read_data;
    frame_byte    <= !in_frame_held[1] ? 8'h00 : payload_held[1] ? store_held : header_held[1];
  end

  // MAC
  logic [7:0]  out_byte;
  logic        out_enable;
  logic [31:0] crc;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      arp          <= 1'b0;
      frame_length <= 12'(MIN_FRAME);
      total_length <= '0;
      udp_length   <= '0;
      data_last    <= 12'(MIN_FRAME - 1);
      count        <= '0;
      fetch_index  <= '0;
      store_index  <= '0;
      crc          <= '1;
      out_byte     <= '0;
      out_enable   <= 1'b0;
      tx_accept    <= 1'b0;
      tx_sent      <= 1'b0;
    end else begin
      tx_accept   <= 1'b0;
      tx_sent     <= 1'b0;
      fetch_index <= fetch_index + 1'b1;
      store_index <= store_index + 1'b1;
      count       <= count + 1'b1;

      case (state)
        IDLE: begin
          out_enable <= 1'b0;
          if (tx_request && !tx_accept) begin
            arp          <= tx_arp;
            frame_length <= 12'(PAYLOAD_START) + 12'(tx_payload_length);
            total_length <= 16'(PAYLOAD_START - IP_START) + 16'(tx_payload_length);
            udp_length   <= 16'(PAYLOAD_START - UDP_START) + 16'(tx_payload_length);
            data_last    <= (12'(PAYLOAD_START) + 12'(tx_payload_length) < 12'(MIN_FRAME))
                            ? 12'(MIN_FRAME - 1) : 12'(PAYLOAD_START - 1) + 12'(tx_payload_length);
            tx_accept    <= 1'b1;
            count        <= '0;
            fetch_index  <= -12'sd5;
            store_index  <= -12'sd5 - 12'(PAYLOAD_START);
            state        <= PREAMBLE;
          end
        end

        PREAMBLE: begin
          out_enable <= 1'b1;
          out_byte   <= (count == 12'd7) ? 8'hD5 : 8'h55;
          crc        <= '1;
          if (count == 12'd7) begin
            count <= '0;
            state <= DATA;
          end
        end

        DATA: begin
          out_byte <= frame_byte;
          crc      <= crc32_byte(crc, frame_byte);
          if (count == data_last) begin
            count <= '0;
            state <= FCS;
          end
        end

        FCS: begin
          out_byte <= ~crc[7:0];
          crc      <= {8'hFF, crc[31:8]};
          if (count == 12'd3) begin
            count <= '0;
            state <= GAP;
          end
        end

        // The last FCS byte leaves the DDR register in the second gap cycle
        default: begin
          out_enable <= 1'b0;
          out_byte   <= '0;
          if (count == 12'd2) tx_sent <= 1'b1;
          if (count == 12'(GAP_BYTES - 1)) state <= IDLE;
        end
      endcase
    end
  end

  // To the DDR output registers, low nibble first
  assign tx_data   = out_byte;
  assign tx_enable = out_enable;

endmodule
