// Clocks, edge clocks and per-domain resets
//
// Three PLLs run from the 25 MHz oscillator: the upper-left one gives the core
// clock and link A's edge clock, the upper-right one link B's edge clock, and
// the lower-left one the sys and sdram_rd clocks. Each detector group's
// forwarded clock drives its own edge clock directly. All sequencing runs on
// the oscillator clock, which never stops, and every domain reset is asserted
// at once and released on three edges of its own clock. The reset register
// bits arrive as levels from sys: most hold their domain in reset, and the
// sys, eth_rx and osc bits arrive as short pulses that give one reset each.
module clock_reset #(
  parameter int PHY_RESET_CYCLES = 250_000   // 10 ms of osc
) (
  input  logic       osc_clk,
  input  logic       ext_reset_n,
  input  logic [1:0] det_forwarded_clk,

  // Restart handshake with the core, core domain levels
  input  logic [1:0] det_restart_request,
  output logic [1:0] det_restart_done,

  // Reset register bits, sys domain levels
  input  logic [8:0] domain_reset_request,

  output logic       core_clk,
  output logic [asm_pkg::CORE_RESETS-1:0] core_rst,
  output logic [1:0] det_eclk,
  output logic [1:0] det_clk,
  output logic [1:0] det_rst,
  output logic [1:0] det_ddr_rst,
  output logic [1:0] link_eclk,
  output logic [1:0] link_clk,
  output logic [1:0] link_rst,
  output logic [1:0] link_ddr_rst,
  output logic [1:0] link_write_rst,
  output logic       sys_clk,
  output logic       sys_rst,
  output logic       sys_power_on_rst,
  output logic       core_power_on_rst,
  output logic       sys_core_down,
  output logic       sdram_rd_clk,
  output logic       sdram_rd_rst,
  input  logic       eth_rx_clk,
  output logic       eth_rx_rst,

  output logic [2:0] pll_locked,
  output logic       eth_reset_n
);

  // The oscillator logic has no reset of its own before the PLLs run, so its
  // flops start from the values loaded at configuration.
  /* verilator lint_off PROCASSINIT */

  // Reset register bits
  localparam int RESET_CORE     = 0;
  localparam int RESET_DET_A    = 1;
  localparam int RESET_DET_B    = 2;
  localparam int RESET_LINK_A   = 3;
  localparam int RESET_LINK_B   = 4;
  localparam int RESET_SYS      = 5;
  localparam int RESET_SDRAM_RD = 6;
  localparam int RESET_ETH_RX   = 7;
  localparam int RESET_OSC      = 8;


  // PLLs
  // Unused PLL outputs are left open
  /* verilator lint_off PINCONNECTEMPTY */
  logic link_a_pll_clk, link_b_pll_clk, sdram_rd_pll_clk;
  logic upper_left_lock, upper_right_lock, lower_left_lock;

  (* BEL = "X1/Y4/EHXPLL_UL", FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "240",
     FREQUENCY_PIN_CLKOS = "90", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(5), .CLKFB_DIV(48), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8), .CLKOS_CPHASE(1), .CLKOS_FPHASE(0)
  ) u_pll_upper_left (
    .CLKI(osc_clk), .CLKFB(1'b0), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(link_a_pll_clk), .CLKOS(core_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(upper_left_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  (* BEL = "X125/Y4/EHXPLL_UR", FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "240",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1",
     MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(5), .CLKFB_DIV(48), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(0), .CLKOP_FPHASE(0)
  ) u_pll_upper_right (
    .CLKI(osc_clk), .CLKFB(1'b0), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(link_b_pll_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(upper_right_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // sdram_rd lags sys by 45 degrees (1 ns) to centre the SDRAM read window
  (* BEL = "X2/Y94/EHXPLL_LL", FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125",
     FREQUENCY_PIN_CLKOS = "125", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(2), .CLKOS_FPHASE(5)
  ) u_pll_lower_left (
    .CLKI(osc_clk), .CLKFB(1'b0), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sys_clk), .CLKOS(sdram_rd_pll_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(lower_left_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // nextpnr gives only global networks 0 to 7 to clocks that reach EBRs, PLLs
  // or logic, and it hands out the lowest free network to every clock it
  // promotes itself, the smallest first. sdram_rd reaches flops and I/O only,
  // so we buffer it here: the place and route then takes it after the eight
  // fabric clocks and puts it on network 8, where it would otherwise take one
  // of the first eight and leave the core clock on general routing.
  DCCA u_sdram_rd_buffer (.CLKI(sdram_rd_pll_clk), .CE(1'b1), .CLKO(sdram_rd_clk));

  // Power-on and board reset
  logic [2:0] board_sync = '1;
  logic       board_reset;

  always_ff @(posedge osc_clk or negedge ext_reset_n) begin
    if (!ext_reset_n) board_sync <= '1;
    else              board_sync <= {board_sync[1:0], 1'b0};
  end

  assign board_reset = board_sync[2];

  logic [2:0] lock_sync;
  sync_bit #(.WIDTH(3)) u_lock_sync (
    .clk(osc_clk), .rst(1'b0),
    .d({lower_left_lock, upper_right_lock, upper_left_lock}), .q(lock_sync)
  );

  logic [9:0] por_count = '0;
  logic       startup_done = 1'b0;

  always_ff @(posedge osc_clk) begin
    if (board_reset) begin
      por_count    <= '0;
      startup_done <= 1'b0;
    end else if (!startup_done) begin
      if (!(&por_count))      por_count    <= por_count + 1'b1;
      else if (&lock_sync)    startup_done <= 1'b1;
    end
  end

  assign pll_locked = lock_sync & {3{startup_done}};

  // PHY reset, held for 10 ms after the power-on reset
  logic [17:0] phy_count = '0;
  logic        phy_released = 1'b0;

  always_ff @(posedge osc_clk) begin
    if (!startup_done)                           phy_count <= '0;
    else if (phy_count != 18'(PHY_RESET_CYCLES)) phy_count <= phy_count + 1'b1;
    phy_released <= startup_done && phy_count == 18'(PHY_RESET_CYCLES);
  end

  assign eth_reset_n = phy_released;

  // Reset register
  // An osc reset clears the request and restart control for 15 cycles. Bits
  // already held stay held, and new requests wait until it ends. The sys and
  // eth_rx pulses from sys are shorter than an osc reset, so their rising
  // edges are kept while one runs and each gives its 15-cycle reset after it.
  logic [8:0] request_sync, request_seen = '0, request_last = '0;
  logic [3:0] osc_count = '0, sys_count = '0, eth_rx_count = '0;
  logic       osc_resetting, sys_pulse, eth_rx_pulse;
  logic       sys_waiting = 1'b0, eth_rx_waiting = 1'b0;

  sync_bit #(.WIDTH(9)) u_request_sync (
    .clk(osc_clk), .rst(1'b0), .d(domain_reset_request), .q(request_sync)
  );

  assign osc_resetting = (osc_count != '0);
  assign sys_pulse     = (sys_count != '0);
  assign eth_rx_pulse  = (eth_rx_count != '0);

  // The request bits come from sys flops that have no defined value until the
  // sys clock has run in reset, so we hold this logic clear until the start-up
  // count ends. Every domain is held anyway until then.
  always_ff @(posedge osc_clk) begin
    request_last <= request_sync;
    if (request_sync[RESET_OSC] && !request_last[RESET_OSC]) osc_count <= '1;
    else if (osc_resetting)                                 osc_count <= osc_count - 1'b1;

    if (!osc_resetting) request_seen <= request_sync;

    if (request_sync[RESET_SYS] && !request_last[RESET_SYS])       sys_waiting    <= 1'b1;
    if (request_sync[RESET_ETH_RX] && !request_last[RESET_ETH_RX]) eth_rx_waiting <= 1'b1;

    if (sys_waiting && !osc_resetting) begin
      sys_waiting <= 1'b0;
      sys_count   <= '1;
    end else if (sys_pulse) begin
      sys_count <= sys_count - 1'b1;
    end

    if (eth_rx_waiting && !osc_resetting) begin
      eth_rx_waiting <= 1'b0;
      eth_rx_count   <= '1;
    end else if (eth_rx_pulse) begin
      eth_rx_count <= eth_rx_count - 1'b1;
    end

    if (!startup_done) begin
      request_last   <= '0;
      osc_count      <= '0;
      request_seen   <= '0;
      sys_count      <= '0;
      eth_rx_count   <= '0;
      sys_waiting    <= 1'b0;
      eth_rx_waiting <= 1'b0;
    end
  end

  // Detector edge clock restart
  // A four-phase handshake with the core: a one-cycle hold starts the whole
  // restart, done rises once the det logic reset of the restart has ended,
  // the core then drops its request and done falls with it. An osc reset
  // clears this control, and a request still high afterwards restarts again.
  logic [1:0] restart_sync, restart_pending = '0, restart_done_osc = '0;
  logic [1:0] restart_hold = '0, restart_stopped = '0;
  logic [1:0] det_running;

  sync_bit #(.WIDTH(2)) u_restart_sync (
    .clk(osc_clk), .rst(1'b0), .d(det_restart_request), .q(restart_sync)
  );

  always_ff @(posedge osc_clk) begin
    for (int g = 0; g < 2; g++) begin
      if (!restart_sync[g] || osc_resetting) begin
        restart_pending[g]  <= 1'b0;
        restart_done_osc[g] <= 1'b0;
        restart_hold[g]     <= 1'b0;
        restart_stopped[g]  <= 1'b0;
      end else if (!restart_pending[g] && !restart_done_osc[g]) begin
        restart_pending[g]  <= 1'b1;
        restart_hold[g]     <= 1'b1;
      end else if (restart_pending[g]) begin
        restart_hold[g] <= 1'b0;
        if (!det_running[g]) restart_stopped[g] <= 1'b1;
        if (restart_stopped[g] && det_running[g]) begin
          restart_pending[g]  <= 1'b0;
          restart_done_osc[g] <= 1'b1;
        end
      end
    end
  end

  sync_bit #(.WIDTH(2)) u_restart_done_sync (
    .clk(core_clk), .rst(1'b0), .d(restart_done_osc), .q(det_restart_done)
  );

  // Domain holds
  // The detector edge clocks start once both link edge clocks run, so the
  // det domains leave the power-on reset last.
  logic [1:0] det_edge_reset, link_edge_reset;

  // core_hold feeds reset synchronizers and the link pair reset flop alike
  /* verilator lint_off SYNCASYNCNET */
  logic       core_hold = 1'b1;
  /* verilator lint_on SYNCASYNCNET */
  logic       sys_hold = 1'b1, sdram_rd_hold = 1'b1, eth_rx_hold = 1'b1;
  logic [1:0] det_edge_hold = '1, link_edge_hold = '1;
  logic       links_started = 1'b0;

  always_ff @(posedge osc_clk) begin
    core_hold         <= !startup_done || !lock_sync[0] || request_seen[RESET_CORE];
    sys_hold          <= !startup_done || !lock_sync[2] || sys_pulse;
    sdram_rd_hold     <= sys_hold || request_seen[RESET_SDRAM_RD];
    eth_rx_hold       <= sys_hold || eth_rx_pulse;
    link_edge_hold[0] <= !startup_done || !lock_sync[0];
    link_edge_hold[1] <= !startup_done || !lock_sync[1];
    links_started     <= startup_done && (links_started || link_edge_reset == 2'b00);
    for (int g = 0; g < 2; g++) det_edge_hold[g] <= !links_started || restart_hold[g];
  end

  // Edge clocks
  logic [1:0] det_stop, link_stop;
  logic [1:0] link_pll_clk;

  assign link_pll_clk = {link_b_pll_clk, link_a_pll_clk};

  for (genvar g = 0; g < 2; g++) begin : g_det_edge
    edge_clock_sequencer u_sequencer (
      .osc_clk(osc_clk), .hold(det_edge_hold[g]), .stop(det_stop[g]),
      .ddr_reset(det_ddr_rst[g]), .logic_reset(det_edge_reset[g])
    );

    assign det_running[g] = !det_edge_reset[g];

    ECLKSYNCB u_sync (.ECLKI(det_forwarded_clk[g]), .STOP(det_stop[g]), .ECLKO(det_eclk[g]));
    CLKDIVF #(.DIV("2.0")) u_divider (
      .CLKI(det_eclk[g]), .RST(det_ddr_rst[g]), .ALIGNWD(1'b0), .CDIVX(det_clk[g])
    );
  end

  for (genvar l = 0; l < 2; l++) begin : g_link_edge
    edge_clock_sequencer u_sequencer (
      .osc_clk(osc_clk), .hold(link_edge_hold[l]), .stop(link_stop[l]),
      .ddr_reset(link_ddr_rst[l]), .logic_reset(link_edge_reset[l])
    );

    // The two dividers of a side take edge clocks 0 and 1 only, and nextpnr
    // gives the first edge clock of every bank index 0. Link A's edge clock
    // therefore goes through the left bridge, whose synchronizer drives edge
    // clock 1. On the right, link B's frame pair in bank 3 does the same job.
    if (l == 0) begin : g_left
      logic bridged;
      ECLKBRIDGECS u_bridge (
        .CLK0(link_pll_clk[l]), .CLK1(link_pll_clk[l]), .SEL(1'b0), .ECSOUT(bridged)
      );
      ECLKSYNCB u_sync (.ECLKI(bridged), .STOP(link_stop[l]), .ECLKO(link_eclk[l]));
      CLKDIVF #(.DIV("2.0")) u_divider (
        .CLKI(link_eclk[l]), .RST(link_ddr_rst[l]), .ALIGNWD(1'b0), .CDIVX(link_clk[l])
      );
    end else begin : g_right
      ECLKSYNCB u_sync (.ECLKI(link_pll_clk[l]), .STOP(link_stop[l]), .ECLKO(link_eclk[l]));
      CLKDIVF #(.DIV("2.0")) u_divider (
        .CLKI(link_eclk[l]), .RST(link_ddr_rst[l]), .ALIGNWD(1'b0), .CDIVX(link_clk[l])
      );
    end
  end

  // Domain resets
  // A register reset of a det or link domain resets its logic only, so the
  // link clock pair keeps running and no edge clock restarts. The link side
  // and the core side of each row FIFO are reset together on a reset of
  // either domain, because the FIFO pointers must restart as a pair.
  logic [1:0] det_logic_reset = '1, link_pair_reset = '1;

  always_ff @(posedge osc_clk) begin
    det_logic_reset[0] <= det_edge_reset[0] || request_seen[RESET_DET_A];
    det_logic_reset[1] <= det_edge_reset[1] || request_seen[RESET_DET_B];
    link_pair_reset[0] <= link_edge_reset[0] || request_seen[RESET_LINK_A] || core_hold;
    link_pair_reset[1] <= link_edge_reset[1] || request_seen[RESET_LINK_B] || core_hold;
  end

  reset_sync #(.COPIES(asm_pkg::CORE_RESETS)) u_core_reset (
    .clk(core_clk), .rst_in(core_hold), .rst_out(core_rst)
  );

  for (genvar g = 0; g < 2; g++) begin : g_det_reset
    reset_sync u_det_reset (.clk(det_clk[g]), .rst_in(det_logic_reset[g]), .rst_out(det_rst[g]));
  end

  for (genvar l = 0; l < 2; l++) begin : g_link_reset
    reset_sync u_link_reset (.clk(link_clk[l]), .rst_in(link_pair_reset[l]), .rst_out(link_rst[l]));
    reset_sync u_write_reset (.clk(core_clk), .rst_in(link_pair_reset[l]), .rst_out(link_write_rst[l]));
  end

  reset_sync u_sys_reset (.clk(sys_clk), .rst_in(sys_hold), .rst_out(sys_rst));

  // Power-on only, for state that must survive a sys reset (host replay state)
  reset_sync u_sys_power_on (.clk(sys_clk), .rst_in(!startup_done), .rst_out(sys_power_on_rst));
  reset_sync u_core_power_on (.clk(core_clk), .rst_in(!startup_done), .rst_out(core_power_on_rst));
  reset_sync u_sys_core_down (.clk(sys_clk), .rst_in(core_hold), .rst_out(sys_core_down));
  reset_sync u_sdram_rd_reset (.clk(sdram_rd_clk), .rst_in(sdram_rd_hold), .rst_out(sdram_rd_rst));
  reset_sync u_eth_rx_reset (.clk(eth_rx_clk), .rst_in(eth_rx_hold), .rst_out(eth_rx_rst));

  /* verilator lint_on PROCASSINIT */

endmodule
