// Host port registers 0x0900 to 0x09FF, served in sys
module host_registers
  import asm_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_41_53_4D_00_01,
  parameter logic [31:0] IP_ADDRESS  = 32'hC0_A8_0A_32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         power_on_rst,

  input  logic         slave_req,
  input  reg_request_t slave_request,
  output logic         slave_ack,
  output reg_reply_t   slave_reply,

  // New addresses apply only while no command is in progress
  input  logic         apply,
  output logic [47:0]  our_mac,
  output logic [31:0]  our_ip,

  input  logic [31:0]  last_sequence,
  input  logic [15:0]  session,
  input  logic         frame_received,
  input  logic         frame_dropped,
  input  logic [2:0]   pll_locked,
  input  logic         sdram_ready,
  input  logic         rx_clock_present
);

  localparam int MAC_HI          = 0;
  localparam int MAC_LO          = 1;
  localparam int IP              = 2;
  localparam int LAST_SEQUENCE   = 3;
  localparam int FRAMES_RECEIVED = 4;
  localparam int FRAMES_DROPPED  = 5;
  localparam int SYS_STATUS      = 6;
  localparam int SESSION         = 7;

  localparam logic [31:0] CODE_REFUSED = 32'd1;
  localparam logic [31:0] CODE_ADDRESS = 32'd2;

  logic [47:0] next_mac;
  logic [31:0] next_ip;
  logic [31:0] received_count, dropped_count;
  logic [2:0]  locked_sync;
  logic [4:0]  status;

  sync_bit #(.WIDTH(3)) u_locked_sync (.clk(clk), .rst(rst), .d(pll_locked), .q(locked_sync));

  assign status = {rx_clock_present, sdram_ready, locked_sync};

  // Access decode, registered a cycle ahead of the reply
  logic decoded, in_block, is_write, unreachable;
  logic [7:0] select;

  always_ff @(posedge clk) begin
    if (rst) begin
      decoded  <= 1'b0;
      in_block <= 1'b0;
      is_write <= 1'b0;
      select   <= '0;
    end else begin
      decoded <= slave_req && !slave_ack && !decoded;
      if (slave_req && !slave_ack && !decoded) begin
        in_block <= slave_request.addr[15:8] == 8'h09;
        is_write <= slave_request.write;
        for (int i = 0; i < 8; i++) select[i] <= slave_request.addr[7:0] == 8'(i);
      end
    end
  end

  // A group MAC address or an IP address that no host can send to would cut the host off
  // until power-on, so such a write is refused and leaves the address as it was
  assign unreachable = select[MAC_HI] && slave_request.wdata[8]
                    || select[IP] && (slave_request.wdata[31:24] == 8'd0 || slave_request.wdata[31:24] == 8'd127
                                      || slave_request.wdata[31:24] >= 8'd224);

  // Addresses, reset at power-on only
  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      next_mac <= MAC_ADDRESS;
      next_ip  <= IP_ADDRESS;
      our_mac  <= MAC_ADDRESS;
      our_ip   <= IP_ADDRESS;
    end else begin
      if (decoded && in_block && is_write && !unreachable) begin
        if (select[MAC_HI]) next_mac[47:32] <= slave_request.wdata[15:0];
        if (select[MAC_LO]) next_mac[31:0]  <= slave_request.wdata;
        if (select[IP])     next_ip         <= slave_request.wdata;
      end
      if (apply) begin
        our_mac <= next_mac;
        our_ip  <= next_ip;
      end
    end
  end

  // Counters and the slave port
  always_ff @(posedge clk) begin
    if (rst) begin
      received_count <= '0;
      dropped_count  <= '0;
      slave_ack      <= 1'b0;
      slave_reply    <= '0;
    end else begin
      if (frame_received) received_count <= received_count + 1'b1;
      if (frame_dropped)  dropped_count  <= dropped_count + 1'b1;

      slave_ack <= decoded;
      if (decoded) begin
        if (!in_block || select == '0) begin
          slave_reply <= '{rdata: CODE_ADDRESS, error: 1'b1};
        end else if (is_write) begin
          slave_reply <= (select[MAC_HI] || select[MAC_LO] || select[IP]) && !unreachable
                         ? '{rdata: '0, error: 1'b0} : '{rdata: CODE_REFUSED, error: 1'b1};
        end else begin
          slave_reply.error <= 1'b0;
          slave_reply.rdata <= ({32{select[MAC_HI]}}          & {16'd0, next_mac[47:32]})
                             | ({32{select[MAC_LO]}}          & next_mac[31:0])
                             | ({32{select[IP]}}              & next_ip)
                             | ({32{select[LAST_SEQUENCE]}}   & last_sequence)
                             | ({32{select[FRAMES_RECEIVED]}} & received_count)
                             | ({32{select[FRAMES_DROPPED]}}  & dropped_count)
                             | ({32{select[SYS_STATUS]}}      & {27'd0, status})
                             | ({32{select[SESSION]}}         & {16'd0, session});
        end
      end
    end
  end

endmodule
