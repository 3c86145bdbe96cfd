// RGMII pins: DDR input and output registers, transmit clock, idle MDC and MDIO
module rgmii_phy #(
  parameter int RX_DELAY_TAPS = 38
) (
  // Receive, eth_rx domain
  input  logic       eth_rx_clk,
  input  logic       eth_rx_ctl,
  input  logic [3:0] eth_rxd,
  output logic [7:0] rx_data,      // rising-edge nibble in bits 3:0
  output logic [1:0] rx_ctl,       // bit 0 rising edge, bit 1 falling edge

  // Transmit, sys domain
  input  logic       sys_clk,
  input  logic [7:0] tx_data,
  input  logic       tx_enable,
  output logic       eth_txc,
  output logic       eth_tx_ctl,
  output logic [3:0] eth_txd,

  output logic       eth_mdc,
  output logic       eth_mdio_out,
  output logic       eth_mdio_enable
);

  // Receive. The data pins are delayed by a fixed DELAYG so that the capture
  // point, which trails the pin edge by the insertion of eth_rxc on the
  // primary network, lands inside the PHY's valid window (38 taps, 0.95 ns).
  logic       rx_ctl_delayed;
  logic [3:0] rxd_delayed;

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) u_rx_ctl_delay (
    .A(eth_rx_ctl), .Z(rx_ctl_delayed)
  );
  IDDRX1F u_rx_ctl (.D(rx_ctl_delayed), .SCLK(eth_rx_clk), .RST(1'b0), .Q0(rx_ctl[0]), .Q1(rx_ctl[1]));

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) u_delay (.A(eth_rxd[i]), .Z(rxd_delayed[i]));
    IDDRX1F u_rxd (.D(rxd_delayed[i]), .SCLK(eth_rx_clk), .RST(1'b0), .Q0(rx_data[i]), .Q1(rx_data[i + 4]));
  end

  // Transmit, the clock edge aligned with the data because the PHY adds the delay
  ODDRX1F u_txc (.D0(1'b1), .D1(1'b0), .SCLK(sys_clk), .RST(1'b0), .Q(eth_txc));
  ODDRX1F u_tx_ctl (.D0(tx_enable), .D1(tx_enable), .SCLK(sys_clk), .RST(1'b0), .Q(eth_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_txd (.D0(tx_data[i]), .D1(tx_data[i + 4]), .SCLK(sys_clk), .RST(1'b0), .Q(eth_txd[i]));
  end

  // Management interface unused
  assign eth_mdc         = 1'b0;
  assign eth_mdio_out    = 1'b0;
  assign eth_mdio_enable = 1'b0;

endmodule
