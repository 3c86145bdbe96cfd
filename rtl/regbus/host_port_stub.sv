// Host port placeholder: PHY idle with TXC running, no requests (a testbench
// forces reg_req and reg_request)
module host_port_stub
  import asm_pkg::*;
(
  input  logic         sys_clk,
  input  logic         sys_rst,

  output logic         reg_req = 1'b0,
  output reg_request_t reg_request = '0,
  input  logic         reg_ack,
  input  reg_reply_t   reg_reply,

  output logic         eth_txc,
  output logic         eth_tx_ctl,
  output logic [3:0]   eth_txd,
  output logic         eth_mdc,
  output logic         eth_mdio_out,
  output logic         eth_mdio_enable
);

  // Transmit clock
  ODDRX1F u_txc (.D0(1'b1), .D1(1'b0), .SCLK(sys_clk), .RST(1'b0), .Q(eth_txc));

  assign eth_tx_ctl      = 1'b0;
  assign eth_txd         = '0;
  assign eth_mdc         = 1'b0;
  assign eth_mdio_out    = 1'b0;
  assign eth_mdio_enable = 1'b0;

  // Replies go to whoever drives the requests
  /* verilator lint_off UNUSEDSIGNAL */
  logic       unused_ack, unused_rst;
  reg_reply_t unused_reply;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_ack   = reg_ack;
  assign unused_reply = reg_reply;
  assign unused_rst   = sys_rst;

endmodule
