// Four-state run of the flattened image in Icarus: clocks and board reset only
`timescale 1ns/1ps

module four_state_tb;

  // Pins driven by the board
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

  // Domain resets
  localparam int RESETS = 17;

  wire [RESETS-1:0] domain_reset = {
    dut.core_rst, dut.det_rst, dut.det_ddr_rst, dut.link_rst, dut.link_ddr_rst, dut.link_write_rst,
    dut.sys_rst, dut.sys_power_on_rst, dut.sys_core_down, dut.sdram_rd_rst, dut.eth_rx_rst, !eth_reset_n
  };

  // Names from the most significant bit down
  string reset_names [RESETS] = '{
    "core", "det_b", "det_a", "det_b ddr", "det_a ddr", "link_b", "link_a", "link_b ddr", "link_a ddr",
    "link_b write", "link_a write", "sys", "sys power-on", "sys core down", "sdram_rd", "eth_rx",
    "PHY"
  };

  // Control outputs, in groups that are checked once their domains leave reset
  localparam int GROUPS = 8;

  // The synchronizer inputs of the domain resets. A reset flop with an unknown asynchronous
  // reset takes its clocked branch in simulation, so an unknown here never shows at the
  // synchronizer output and is checked apart.
  wire [12:0] reset_inputs = {
    dut.\u_clock_reset.core_hold , dut.\u_clock_reset.sys_hold , dut.\u_clock_reset.sdram_rd_hold ,
    dut.\u_clock_reset.eth_rx_hold , dut.\u_clock_reset.det_logic_reset , dut.\u_clock_reset.link_pair_reset ,
    dut.\u_clock_reset.det_edge_hold , dut.\u_clock_reset.link_edge_hold , dut.\u_clock_reset.startup_done
  };

  wire [8:0]  link_a_pins  = {link_a_clk, link_a_frame, link_a_data};
  wire [8:0]  link_b_pins  = {link_b_clk, link_b_frame, link_b_data};
  wire [3:0]  sdram_command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
  wire [23:0] sdram_pins   = {sdram_clk, sdram_cke, sdram_command, sdram_dqm, dut.sdram_dq_tristate};
  wire [14:0] address_pins = {sdram_ba, sdram_a};
  wire [6:0]  phy_pins     = {eth_txc, eth_tx_ctl, eth_txd, eth_mdc};
  wire [15:0] led_pins     = status_led;

  // The SDRAM reads BA and A only with ACTIVE, READ, WRITE, PRECHARGE and LOAD MODE, and
  // ignores BA on a precharge of all banks (A10 high), so the address is checked only then
  logic address_used, bank_used;

  always_comb begin
    address_used = 1'b0;
    bank_used    = 1'b0;
    if (sdram_command[3] === 1'b0 && sdram_command != 4'b0111 && sdram_command != 4'b0001) begin
      address_used = 1'b1;
      bank_used    = !(sdram_command == 4'b0010 && sdram_a[10] === 1'b1);
    end
  end

  wire [GROUPS-1:0] group_unknown = {
    $isunknown(reset_inputs),
    $isunknown(domain_reset), $isunknown(led_pins), $isunknown(phy_pins),
    $isunknown(sdram_a) || bank_used && $isunknown(sdram_ba),
    $isunknown(sdram_pins), $isunknown(link_b_pins), $isunknown(link_a_pins)
  };

  // The resets are checked from the end of the board reset, every other group once the
  // resets of the domains behind it have ended
  wire [GROUPS-1:0] group_released = {
    reset_n,
    reset_n,
    !dut.core_rst && !dut.sys_rst && !(|dut.det_rst),
    !dut.sys_rst,
    !dut.sys_rst,
    !dut.sys_rst,
    !dut.link_rst[1] && !dut.link_ddr_rst[1],
    !dut.link_rst[0] && !dut.link_ddr_rst[0]
  };

  wire [GROUPS-1:0] group_sampled = {4'b1111, address_used, 3'b111};

  // Bits of domain_reset that a register write resets again: core, det_a, det_b, link_a and
  // link_b (logic and write sides), sys, sdram_rd and eth_rx
  int repeated_resets [10] = '{16, 15, 14, 11, 10, 7, 6, 5, 2, 1};

  string group_names [GROUPS] = '{"link A", "link B", "SDRAM command", "SDRAM address", "PHY", "LEDs",
                                  "resets", "reset inputs"};

  // Sampling
  // A 1 ns grid samples every bit of the 480 Mb/s links, and the 0.25 ns offset keeps the
  // samples away from the clock edges of the design.
  real  check_from [GROUPS];
  int   samples [GROUPS];
  int   unknown [GROUPS];
  logic checking [GROUPS];
  real  reset_end [RESETS];
  int   reset_repeats [RESETS];
  logic [RESETS-1:0] reset_before = '1;
  int   idle_address_unknown = 0;
  int   sdram_commands [16];
  logic sdram_clk_before = 1'b0;
  logic sample_clk = 1'b0;

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      checking[g] = 1'b0;
      samples[g] = 0;
      unknown[g] = 0;
      check_from[g] = -1.0;
    end
    for (int r = 0; r < RESETS; r++) begin
      reset_end[r] = -1.0;
      reset_repeats[r] = 0;
    end
    for (int c = 0; c < 16; c++) sdram_commands[c] = 0;
    #0.25;
    forever #0.5 sample_clk = !sample_clk;
  end

  always @(posedge sample_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!checking[g] && group_released[g] === 1'b1) begin
        checking[g] = 1'b1;
        check_from[g] = $realtime;
      end

      if (checking[g] && group_sampled[g]) begin
        samples[g]++;
        if (group_unknown[g]) begin
          unknown[g]++;
          if (unknown[g] <= 5) report_unknown(g);
        end
      end
    end

    if (checking[3] && !address_used && $isunknown(address_pins)) idle_address_unknown++;

    // Commands are counted once per sys cycle, on the sdram_clk edge that the part samples
    if (checking[2] && !$isunknown(sdram_command) && sdram_clk && !sdram_clk_before)
      sdram_commands[sdram_command]++;

    for (int r = 0; r < RESETS; r++) begin
      if (domain_reset[r] === 1'b0 && reset_end[r] < 0.0) reset_end[r] = $realtime;
      if (domain_reset[r] === 1'b1 && reset_before[r] === 1'b0 && reset_end[r] >= 0.0) reset_repeats[r]++;
    end
    reset_before <= domain_reset;

    sdram_clk_before <= sdram_clk;
  end

  task automatic report_unknown(input int g);
    case (g)
      0: $display("four_state: %0.3f us link A %b", $realtime / 1000.0, link_a_pins);
      1: $display("four_state: %0.3f us link B %b", $realtime / 1000.0, link_b_pins);
      2: $display("four_state: %0.3f us SDRAM command %b", $realtime / 1000.0, sdram_pins);
      3: $display("four_state: %0.3f us SDRAM address %b under command %b", $realtime / 1000.0,
                  address_pins, sdram_command);
      4: $display("four_state: %0.3f us PHY %b", $realtime / 1000.0, phy_pins);
      5: $display("four_state: %0.3f us LEDs %b", $realtime / 1000.0, led_pins);
      6: $display("four_state: %0.3f us resets %b", $realtime / 1000.0, domain_reset);
      default: $display("four_state: %0.3f us reset inputs %b", $realtime / 1000.0, reset_inputs);
    endcase
  endtask

  // RESET register writes through the host port's bus master, whose outputs are forced from the
  // first write on
  localparam logic [15:0] REG_RESET = 16'h0002;

  int          register_timeouts = 0;
  logic        bus_req = 1'b0;
  logic [48:0] bus_request = '0;

  task automatic write_reset_register(input logic [8:0] bits);
    int cycles = 0;
    @(posedge dut.sys_clk);
    bus_request = {1'b1, REG_RESET, 23'd0, bits};
    bus_req = 1'b1;
    do begin
      @(posedge dut.sys_clk);
      cycles++;
    end while (dut.\u_regbus.master_ack  !== 1'b1 && cycles < 4096);
    bus_req = 1'b0;
    if (cycles < 4096) begin
      $display("four_state: %0.3f us RESET register written with %03h", $realtime / 1000.0, bits);
    end else begin
      register_timeouts++;
      $display("four_state: %0.3f us RESET register write of %03h not acknowledged", $realtime / 1000.0, bits);
    end
  endtask

  // Each domain reset alone from the register, once the SDRAM is initialized. Bits 5 (sys) and 8
  // (osc) give one reset each and come last, because a sys reset restarts the SDRAM power-up wait.
  int held_bits [7] = '{0, 1, 2, 3, 4, 6, 7};
  real register_resets_from_us;

  initial begin
    if (!$value$plusargs("register_resets_from_us=%f", register_resets_from_us)) register_resets_from_us = 250.0;
    #(register_resets_from_us * 1000.0);
    force dut.\u_host.reg_req  = bus_req;
    force dut.\u_host.reg_request  = bus_request;
    foreach (held_bits[i]) begin
      write_reset_register(9'(1) << held_bits[i]);
      #5000;
      write_reset_register(9'd0);
      #10000;
    end
    write_reset_register(9'(1) << 5);
    #10000;
    write_reset_register(9'(1) << 8);
  end

  // Run and verdict
  real stop_us;
  int  failures;

  initial begin
    if (!$value$plusargs("stop_us=%f", stop_us)) stop_us = 400.0;
    #1000 reset_n = 1'b1;
    #(stop_us * 1000.0 - 1000.0);

    failures = 0;
    for (int r = 0; r < RESETS; r++) begin
      if (reset_end[r] < 0.0) begin
        $display("four_state: %0s reset never ended", reset_names[RESETS-1-r]);
        failures++;
      end else begin
        $display("four_state: %0s reset ended at %0.3f us", reset_names[RESETS-1-r],
                 reset_end[r] / 1000.0);
      end
    end

    for (int g = 0; g < GROUPS; g++) begin
      if (!checking[g]) begin
        $display("RESULT four_state %0s: never left reset, not checked", group_names[g]);
        failures++;
      end else begin
        $display("RESULT four_state %0s: %0d samples from %0.3f us to %0.3f us, %0d with an unknown",
                 group_names[g], samples[g], check_from[g] / 1000.0, $realtime / 1000.0, unknown[g]);
        if (samples[g] == 0 || unknown[g] != 0) failures++;
      end
    end

    for (int r = 0; r < RESETS; r++)
      $display("four_state: %0s reset asserted again %0d times", reset_names[RESETS-1-r], reset_repeats[r]);

    // Resets that each register write must have given again
    foreach (repeated_resets[i]) begin
      if (reset_repeats[repeated_resets[i]] == 0) begin
        $display("four_state: %0s reset was not asserted again by the register", reset_names[RESETS-1-repeated_resets[i]]);
        failures++;
      end
    end
    if (register_timeouts != 0) failures++;

    $display("four_state: SDRAM commands seen: %0d PRECHARGE, %0d REFRESH, %0d LOAD MODE, %0d ACTIVE, %0d READ, %0d WRITE",
             sdram_commands[4'b0010], sdram_commands[4'b0001], sdram_commands[4'b0000],
             sdram_commands[4'b0011], sdram_commands[4'b0101], sdram_commands[4'b0100]);
    $display("four_state: SDRAM address unknown in %0d samples under NOP or INHIBIT, not counted above",
             idle_address_unknown);

    if (failures != 0) $fatal(1, "RESULT four_state: FAIL");
    $display("RESULT four_state: PASS");
    $finish;
  end

endmodule
