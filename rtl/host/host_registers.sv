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

  localparam logic [7:0] MAC_HI          = 8'h00;
  localparam logic [7:0] MAC_LO          = 8'h01;
  localparam logic [7:0] IP              = 8'h02;
  localparam logic [7:0] LAST_SEQUENCE   = 8'h03;
  localparam logic [7:0] FRAMES_RECEIVED = 8'h04;
  localparam logic [7:0] FRAMES_DROPPED  = 8'h05;
  localparam logic [7:0] SYS_STATUS      = 8'h06;
  localparam logic [7:0] SESSION         = 8'h07;

  localparam logic [31:0] CODE_REFUSED = 32'd1;
  localparam logic [31:0] CODE_ADDRESS = 32'd2;

  logic [47:0] next_mac;
  logic [31:0] next_ip;
  logic [31:0] received_count, dropped_count;
  logic [2:0]  locked_sync;
  logic [4:0]  status;

  sync_bit #(.WIDTH(3)) u_locked_sync (.clk(clk), .rst(rst), .d(pll_locked), .q(locked_sync));

  assign status = {rx_clock_present, sdram_ready, locked_sync};

  // Addresses, reset at power-on only
  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      next_mac <= MAC_ADDRESS;
      next_ip  <= IP_ADDRESS;
      our_mac  <= MAC_ADDRESS;
      our_ip   <= IP_ADDRESS;
    end else begin
      if (slave_req && !slave_ack && slave_request.write) begin
        case (slave_request.addr[7:0])
          MAC_HI: next_mac[47:32] <= slave_request.wdata[15:0];
          MAC_LO: next_mac[31:0]  <= slave_request.wdata;
          IP:     next_ip         <= slave_request.wdata;
          default: ;
        endcase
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

      slave_ack <= slave_req && !slave_ack;
      if (slave_req && !slave_ack) begin
        slave_reply <= '{rdata: '0, error: 1'b0};
        if (slave_request.addr[15:8] != 8'h09) begin
          slave_reply <= '{rdata: CODE_ADDRESS, error: 1'b1};
        end else begin
          case (slave_request.addr[7:0])
            MAC_HI, MAC_LO, IP: begin
              if (!slave_request.write) begin
                case (slave_request.addr[7:0])
                  MAC_HI:  slave_reply.rdata <= {16'd0, next_mac[47:32]};
                  MAC_LO:  slave_reply.rdata <= next_mac[31:0];
                  default: slave_reply.rdata <= next_ip;
                endcase
              end
            end
            LAST_SEQUENCE, FRAMES_RECEIVED, FRAMES_DROPPED, SYS_STATUS, SESSION: begin
              if (slave_request.write) begin
                slave_reply <= '{rdata: CODE_REFUSED, error: 1'b1};
              end else begin
                case (slave_request.addr[7:0])
                  LAST_SEQUENCE:   slave_reply.rdata <= last_sequence;
                  FRAMES_RECEIVED: slave_reply.rdata <= received_count;
                  FRAMES_DROPPED:  slave_reply.rdata <= dropped_count;
                  SESSION:         slave_reply.rdata <= {16'd0, session};
                  default:         slave_reply.rdata <= {27'd0, status};
                endcase
              end
            end
            default: slave_reply <= '{rdata: CODE_ADDRESS, error: 1'b1};
          endcase
        end
      end
    end
  end

endmodule
