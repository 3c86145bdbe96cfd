// Four-state run of the synthesized netlist in Icarus: clocks and reset only,
// then every control output is checked for X or Z once the resets are over

`timescale 1ns/1ps

module four_state_tb;

  logic clk_25m = 1'b0, eth_rxc = 1'b0, det_a_clk = 1'b0, det_b_clk = 1'b0;
  logic reset_n = 1'b0;

  always #20.0   clk_25m   = !clk_25m;
  always #4.0    eth_rxc   = !eth_rxc;
  always #3.125  det_a_clk = !det_a_clk;
  always #3.126  det_b_clk = !det_b_clk;

  wire [15:0] sdram_dq;
  wire        eth_mdio;
  pulldown dq_pull [15:0] (sdram_dq);
  pullup   (eth_mdio);

  wire [5:0]  link_a_data, link_b_data;
  wire        link_a_clk, link_a_frame, link_b_clk, link_b_frame;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba, sdram_dqm;
  wire [12:0] sdram_a;
  wire        eth_txc, eth_tx_ctl, eth_mdc, eth_reset_n;
  wire [3:0]  eth_txd;
  wire [15:0] status_led;

  assembler_top dut (
    .det_a_clk_p(det_a_clk), .det_a_frame_p(1'b0), .det_a_data_p(8'd0),
    .det_b_clk_p(det_b_clk), .det_b_frame_p(1'b0), .det_b_data_p(8'd0),
    .link_a_data_p(link_a_data), .link_a_clk_p(link_a_clk), .link_a_frame_p(link_a_frame),
    .link_b_data_p(link_b_data), .link_b_clk_p(link_b_clk), .link_b_frame_p(link_b_frame),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .clk_25m(clk_25m), .eth_rxc(eth_rxc), .eth_rx_ctl(1'b0), .eth_rxd(4'd0),
    .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd), .eth_mdc(eth_mdc),
    .eth_mdio(eth_mdio), .eth_reset_n(eth_reset_n),
    .trigger_in(1'b0), .reset_n(reset_n), .status_led(status_led)
  );

  // Control outputs
  wire [62:0] control = {link_a_clk, link_a_frame, link_a_data, link_b_clk, link_b_frame, link_b_data,
                         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                         sdram_ba, sdram_dqm, sdram_a, eth_txc, eth_tx_ctl, eth_txd, eth_mdc,
                         eth_reset_n, status_led};

  real check_from_us, stop_us;
  int  samples = 0, unknown = 0;

  initial begin
    if (!$value$plusargs("check_from_us=%f", check_from_us)) check_from_us = 150.0;
    if (!$value$plusargs("stop_us=%f", stop_us)) stop_us = 200.0;
    #1000 reset_n = 1'b1;
    #(check_from_us * 1000.0 - 1000.0);
    $display("four_state: checking control outputs from %0.1f us", $realtime / 1000.0);
    #((stop_us - check_from_us) * 1000.0);
    $display("RESULT four_state: %0d samples, %0d with an unknown control output", samples, unknown);
    if (samples == 0 || unknown != 0) $fatal(1, "four_state: FAIL");
    $display("RESULT four_state: PASS");
    $finish;
  end

  always @(posedge clk_25m) begin
    if ($realtime >= check_from_us * 1000.0) begin
      samples++;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 10) $display("four_state: unknown control output at %0.3f us: %b", $realtime / 1000.0, control);
      end
    end
  end

endmodule
