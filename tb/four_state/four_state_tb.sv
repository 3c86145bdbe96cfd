// Four-state run of the flattened image in Icarus, replaying the pins of a Verilator run of a case
module four_state_tb;

  timeunit 1fs;
  timeprecision 1fs;

  localparam longint NS = 1_000_000;
  localparam longint US = 1_000_000_000;

  // Board inputs, replayed
  logic [45:0] board = '0;

  wire        clk_25m     = board[0];
  wire        reset_n     = board[1];
  wire        trigger_in  = board[2];
  wire [1:0]  det_clk     = board[4:3];
  wire [1:0]  det_frame   = board[6:5];
  wire [15:0] det_data    = board[22:7];
  wire        eth_rxc     = board[23];
  wire        eth_rx_ctl  = board[24];
  wire [3:0]  eth_rxd     = board[28:25];
  wire        dq_drive    = board[29];
  wire [15:0] dq_board    = board[45:30];

  // The Verilator testbench reads an undriven data bus as 0 and leaves MDIO open
  wire [15:0] sdram_dq;
  wire        eth_mdio;
  pulldown dq_pull [15:0] (sdram_dq);
  assign sdram_dq = dq_drive ? dq_board : 'z;

  wire [5:0]  link_a_data, link_b_data;
  wire        link_a_clk, link_a_frame, link_b_clk, link_b_frame;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba, sdram_dqm;
  wire [12:0] sdram_a;
  wire        eth_txc, eth_tx_ctl, eth_mdc, eth_reset_n;
  wire [3:0]  eth_txd;
  wire [15:0] status_led;

  assembler_top dut (
    .det_a_clk_p(det_clk[0]), .det_a_frame_p(det_frame[0]), .det_a_data_p(det_data[7:0]),
    .det_b_clk_p(det_clk[1]), .det_b_frame_p(det_frame[1]), .det_b_data_p(det_data[15:8]),
    .link_a_data_p(link_a_data), .link_a_clk_p(link_a_clk), .link_a_frame_p(link_a_frame),
    .link_b_data_p(link_b_data), .link_b_clk_p(link_b_clk), .link_b_frame_p(link_b_frame),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .clk_25m(clk_25m), .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
    .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd), .eth_mdc(eth_mdc),
    .eth_mdio(eth_mdio), .eth_reset_n(eth_reset_n),
    .trigger_in(trigger_in), .reset_n(reset_n), .status_led(status_led)
  );

  // Replay of the recorded inputs
  string  inputs_path, outputs_path;
  int     input_file, output_file;
  longint input_lines = 0, output_lines = 0;
  logic   inputs_done = 1'b0, outputs_done = 1'b0;
  longint last_input_time = 0;
  int     file_errors = 0;

  initial begin
    string  header;
    longint stamp;
    logic [47:0] value;
    int     fields;

    if (!$value$plusargs("inputs=%s", inputs_path)) $fatal(1, "four_state: no +inputs= recording given");
    input_file = $fopen(inputs_path, "r");
    if (input_file == 0) $fatal(1, "four_state: cannot read %0s", inputs_path);
    void'($fgets(header, input_file));
    while (!$feof(input_file)) begin
      fields = $fscanf(input_file, "%d %h\n", stamp, value);
      if (fields != 2) begin
        if (!$feof(input_file)) begin
          $display("four_state: unparsed line %0d of %0s", input_lines + 2, inputs_path);
          file_errors++;
        end
        break;
      end
      if (stamp > $time) #(stamp - $time);
      board = value[45:0];
      input_lines++;
      last_input_time = stamp;
    end
    inputs_done = 1'b1;
  end

  // Link and PHY outputs against the recording, 20 ps after each recorded change. The two runs
  // see the same input edges, so the Icarus outputs must agree wherever they are known.
  localparam longint COMPARE_DELAY = 20_000;

  wire [22:0] outputs_now = {eth_reset_n, eth_txd, eth_tx_ctl, eth_txc, link_b_data, link_a_data,
                             link_b_frame, link_a_frame, link_b_clk, link_a_clk};
  longint compared = 0, mismatched = 0, compared_unknown = 0;

  initial begin
    string  header;
    longint stamp;
    logic [23:0] value;
    int     fields;

    if (!$value$plusargs("outputs=%s", outputs_path)) $fatal(1, "four_state: no +outputs= recording given");
    output_file = $fopen(outputs_path, "r");
    if (output_file == 0) $fatal(1, "four_state: cannot read %0s", outputs_path);
    void'($fgets(header, output_file));
    while (!$feof(output_file)) begin
      fields = $fscanf(output_file, "%d %h\n", stamp, value);
      if (fields != 2) begin
        if (!$feof(output_file)) begin
          $display("four_state: unparsed line %0d of %0s", output_lines + 2, outputs_path);
          file_errors++;
        end
        break;
      end
      output_lines++;
      if (stamp + COMPARE_DELAY > $time) #(stamp + COMPARE_DELAY - $time);
      if ($isunknown(outputs_now)) begin
        compared_unknown++;
      end else begin
        compared++;
        if (outputs_now !== value[22:0]) begin
          mismatched++;
          if (mismatched <= 10)
            $display("four_state: %0.6f us outputs %06h in Icarus, %06h in Verilator", real'(stamp) / US,
                     outputs_now, value[22:0]);
        end
      end
    end
    outputs_done = 1'b1;
  end

  // Domain resets
  localparam int RESETS = 18;

  wire [RESETS-1:0] domain_reset = {
    dut.core_rst, dut.det_rst, dut.det_ddr_rst, dut.link_rst, dut.link_ddr_rst, dut.link_write_rst,
    dut.sys_rst, dut.sys_power_on_rst, dut.sys_core_down, dut.sdram_rd_rst, dut.eth_rx_rst, !eth_reset_n,
    dut.\u_clock_reset.osc_resetting
  };

  // Names from the most significant bit down
  string reset_names [RESETS] = '{
    "core", "det_b", "det_a", "det_b ddr", "det_a ddr", "link_b", "link_a", "link_b ddr", "link_a ddr",
    "link_b write", "link_a write", "sys", "sys power-on", "sys core down", "sdram_rd", "eth_rx",
    "PHY", "osc"
  };

  // Bits of domain_reset that a RESET write of the case must assert again, one per domain of the
  // register: core, det_a, det_b, link_a, link_b, sys, sdram_rd, eth_rx and osc
  int mid_traffic_resets [9] = '{17, 16, 15, 12, 11, 6, 3, 2, 0};

  // The synchronizer inputs of the domain resets. A reset flop with an unknown asynchronous
  // reset takes its clocked branch in simulation, so an unknown here never shows at the
  // synchronizer output and is checked apart.
  wire [12:0] reset_inputs = {
    dut.\u_clock_reset.core_hold , dut.\u_clock_reset.sys_hold , dut.\u_clock_reset.sdram_rd_hold ,
    dut.\u_clock_reset.eth_rx_hold , dut.\u_clock_reset.det_logic_reset , dut.\u_clock_reset.link_pair_reset ,
    dut.\u_clock_reset.det_edge_hold , dut.\u_clock_reset.link_edge_hold , dut.\u_clock_reset.startup_done
  };

  // Pin groups
  wire [1:0]  link_a_control = {link_a_clk, link_a_frame};
  wire [1:0]  link_b_control = {link_b_clk, link_b_frame};
  wire [3:0]  sdram_command  = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
  wire [23:0] sdram_control  = {sdram_clk, sdram_cke, sdram_command, sdram_dqm, dut.sdram_dq_tristate};
  wire [14:0] address_pins   = {sdram_ba, sdram_a};
  wire [5:0]  phy_control    = {eth_txc, eth_tx_ctl, eth_mdc, eth_reset_n, dut.mdio_enable,
                                dut.mdio_enable && dut.mdio_out};

  // The SDRAM reads BA and A only with ACTIVE, READ, WRITE, PRECHARGE and LOAD MODE, and
  // ignores BA on a precharge of all banks (A10 high)
  logic address_used, bank_used;

  always_comb begin
    address_used = 1'b0;
    bank_used    = 1'b0;
    if (sdram_command[3] === 1'b0 && sdram_command != 4'b0111 && sdram_command != 4'b0001) begin
      address_used = 1'b1;
      bank_used    = !(sdram_command == 4'b0010 && sdram_a[10] === 1'b1);
    end
  end

  // The SDRAM takes write data at the rising sdram_clk edge of a WRITE and at the further edges
  // of its burst, in the bytes whose DQM is low. Each edge is judged on the pins of the sample
  // before it. The FPGA drives DQ between bursts too, which the part ignores.
  logic [15:0] dq_driven;
  always_comb
    for (int i = 0; i < 16; i++) dq_driven[i] = dut.sdram_dq_tristate[i] === 1'b0;

  logic [3:0]  command_before = '1;
  logic [12:0] a_before = '0;
  logic [1:0]  dqm_before = '1;
  logic [15:0] dq_before = '0;
  int          burst_length = 0;
  int          burst_left = 0;
  longint      idle_dq_unknown = 0;

  // A link word carries 4 frame bits, and every word of a packet has at least one of them set
  // (C, 4 and 6), so a bit belongs to a packet when the frame pin was high within the last
  // 4 bit times. The window of 9 ns holds every bit of every packet word.
  localparam longint FRAME_WINDOW = 9 * NS;
  longint frame_high_at [2] = '{-US, -US};
  logic [1:0] link_data_present = '0;

  // RGMII: TX_CTL high in either half of a cycle means a data nibble (TX_EN, or TX_EN with TX_ER)
  wire phy_data_present = eth_tx_ctl === 1'b1;

  localparam int GROUPS = 12;

  string group_names [GROUPS] = '{"link A control", "link B control", "link A data", "link B data",
                                  "SDRAM control", "SDRAM address", "SDRAM write data", "PHY control",
                                  "PHY data", "LEDs", "resets", "reset inputs"};

  wire [GROUPS-1:0] group_unknown = {
    $isunknown(reset_inputs),
    $isunknown(domain_reset),
    $isunknown(status_led),
    $isunknown(eth_txd),
    $isunknown(phy_control),
    1'b0,
    $isunknown(sdram_a) || bank_used && $isunknown(sdram_ba),
    $isunknown(sdram_control),
    $isunknown(link_b_data),
    $isunknown(link_a_data),
    $isunknown(link_b_control),
    $isunknown(link_a_control)
  };

  // The resets are checked from the end of the board reset, every other group from the first
  // end of the resets of the domains behind it, and through every later reset
  wire [GROUPS-1:0] group_released = {
    reset_n,
    reset_n,
    !dut.core_rst && !dut.sys_rst && !(|dut.det_rst),
    !dut.sys_rst,
    !dut.sys_rst,
    !dut.sys_rst,
    !dut.sys_rst,
    !dut.sys_rst,
    !dut.link_rst[1] && !dut.link_ddr_rst[1],
    !dut.link_rst[0] && !dut.link_ddr_rst[0],
    !dut.link_rst[1] && !dut.link_ddr_rst[1],
    !dut.link_rst[0] && !dut.link_ddr_rst[0]
  };

  // Sampling
  // A 1 ns grid samples every bit of the 480 Mb/s links, and the 0.25 ns offset keeps most
  // samples away from the design's clock edges.
  longint check_from [GROUPS];
  longint samples [GROUPS];
  longint unknown [GROUPS];
  logic   checking [GROUPS];
  longint reset_end [RESETS];
  int     reset_repeats [RESETS];
  logic [RESETS-1:0] reset_before = '1;
  longint data_always [3], data_always_unknown [3];
  longint idle_address_unknown = 0;
  longint dq_contention = 0;
  int     sdram_commands [16];
  logic   sdram_clk_before = 1'b0;
  logic   sample_clk = 1'b0;

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      checking[g] = 1'b0;
      samples[g] = 0;
      unknown[g] = 0;
      check_from[g] = -1;
    end
    for (int r = 0; r < RESETS; r++) begin
      reset_end[r] = -1;
      reset_repeats[r] = 0;
    end
    for (int k = 0; k < 3; k++) begin
      data_always[k] = 0;
      data_always_unknown[k] = 0;
    end
    for (int c = 0; c < 16; c++) sdram_commands[c] = 0;
    #(NS / 4);
    forever #(NS / 2) sample_clk = !sample_clk;
  end

  always @(posedge sample_clk) begin
    logic [GROUPS-1:0] group_sampled;

    if (link_a_frame === 1'b1) frame_high_at[0] = $time;
    if (link_b_frame === 1'b1) frame_high_at[1] = $time;
    link_data_present = {$time - frame_high_at[1] <= FRAME_WINDOW, $time - frame_high_at[0] <= FRAME_WINDOW};

    // Data groups are sampled only where their data are present, and the SDRAM write data at
    // the edges of a burst below
    group_sampled = {5'b11111, phy_data_present, 1'b1, 1'b0, address_used, 1'b1, link_data_present, 2'b11};

    for (int g = 0; g < GROUPS; g++) begin
      if (!checking[g] && group_released[g] === 1'b1) begin
        checking[g] = 1'b1;
        check_from[g] = $time;
      end

      if (checking[g] && group_sampled[g]) begin
        samples[g]++;
        if (group_unknown[g]) begin
          unknown[g]++;
          if (unknown[g] <= 5) report_unknown(g);
        end
      end
    end

    // Data pins on every sample, for the record only
    if (checking[2]) begin
      data_always[0]++;
      data_always_unknown[0] += $isunknown(link_a_data);
    end
    if (checking[3]) begin
      data_always[1]++;
      data_always_unknown[1] += $isunknown(link_b_data);
    end
    if (checking[8]) begin
      data_always[2]++;
      data_always_unknown[2] += $isunknown(eth_txd);
    end
    if (checking[5] && !address_used && $isunknown(address_pins)) idle_address_unknown++;
    if (checking[6] && dq_drive && |dq_driven) dq_contention++;

    // Commands are counted once per sys cycle, on the sdram_clk edge that the part samples
    if (checking[4] && !$isunknown(sdram_command) && sdram_clk && !sdram_clk_before)
      sdram_commands[sdram_command]++;

    if (checking[6] && sdram_clk === 1'b1 && sdram_clk_before === 1'b0) begin
      if (command_before == 4'b0000 && !$isunknown(a_before[2:0]))
        burst_length = a_before[2:0] == 3'd7 ? 512 : 1 << a_before[2:0];
      if (command_before == 4'b0100) burst_left = burst_length;
      else if (command_before[3] === 1'b0 && command_before != 4'b0111) burst_left = 0;
      if (burst_left > 0) begin
        burst_left--;
        samples[6]++;
        if (dqm_before[0] !== 1'b1 && $isunknown(dq_before[7:0]) ||
            dqm_before[1] !== 1'b1 && $isunknown(dq_before[15:8])) begin
          unknown[6]++;
          if (unknown[6] <= 5)
            $display("four_state: %0.3f us SDRAM write data %b under DQM %b", microseconds($time),
                     dq_before, dqm_before);
        end
      end else if (|dq_driven && $isunknown(sdram_dq & dq_driven)) begin
        idle_dq_unknown++;
      end
    end
    command_before = sdram_command;
    a_before = sdram_a;
    dqm_before = sdram_dqm;
    dq_before = sdram_dq;

    for (int r = 0; r < RESETS; r++) begin
      if (domain_reset[r] === 1'b0 && reset_end[r] < 0) reset_end[r] = $time;
      if (domain_reset[r] === 1'b1 && reset_before[r] === 1'b0 && reset_end[r] >= 0) reset_repeats[r]++;
    end
    reset_before <= domain_reset;

    sdram_clk_before <= sdram_clk;
  end

  function automatic real microseconds(input longint t);
    return real'(t) / US;
  endfunction

  function automatic longint from_us(input real t);
    return longint'(t * 1.0e9);
  endfunction

  task automatic report_unknown(input int g);
    case (g)
      0:  $display("four_state: %0.3f us link A control %b", microseconds($time), link_a_control);
      1:  $display("four_state: %0.3f us link B control %b", microseconds($time), link_b_control);
      2:  $display("four_state: %0.3f us link A data %b", microseconds($time), link_a_data);
      3:  $display("four_state: %0.3f us link B data %b", microseconds($time), link_b_data);
      4:  $display("four_state: %0.3f us SDRAM control %b", microseconds($time), sdram_control);
      5:  $display("four_state: %0.3f us SDRAM address %b under command %b", microseconds($time),
                   address_pins, sdram_command);
      7:  $display("four_state: %0.3f us PHY control %b", microseconds($time), phy_control);
      8:  $display("four_state: %0.3f us PHY data %b", microseconds($time), eth_txd);
      9:  $display("four_state: %0.3f us LEDs %b", microseconds($time), status_led);
      10: $display("four_state: %0.3f us resets %b", microseconds($time), domain_reset);
      default: $display("four_state: %0.3f us reset inputs %b", microseconds($time), reset_inputs);
    endcase
  endtask

  // Planted unknown, for the check's own test: link A's payload CRC is held unknown for 8 us,
  // longer than a row packet, so that the trailer of a packet goes out unknown
  real plant_us;

  initial begin
    if ($value$plusargs("plant_unknown_us=%f", plant_us)) begin
      #(from_us(plant_us));
      $display("four_state: %0.3f us link A payload CRC forced unknown for 8 us", microseconds($time));
      force dut.\g_link[0].u_tx.payload_crc  = 'x;
      #(8000 * NS);
      release dut.\g_link[0].u_tx.payload_crc ;
    end
  end

  // Waveform of a time window, for looking into an unknown that the checks report
  string dump_path;
  real   dump_from_us, dump_to_us;

  initial begin
    if ($value$plusargs("dump=%s", dump_path)) begin
      if (!$value$plusargs("dump_from_us=%f", dump_from_us)) dump_from_us = 0.0;
      if (!$value$plusargs("dump_to_us=%f", dump_to_us)) dump_to_us = dump_from_us + 1.0;
      $dumpfile(dump_path);
      #(from_us(dump_from_us));
      $dumpvars(1, dut);
      #(from_us(dump_to_us - dump_from_us));
      $dumpoff;
    end
  end

  // Run and verdict
  real    stop_us;
  longint stop_at;
  int     failures;

  initial begin
    stop_at = -1;
    if ($value$plusargs("stop_us=%f", stop_us)) stop_at = from_us(stop_us);
    if (stop_at >= 0) #(stop_at);
    else wait (inputs_done && outputs_done);
    #(NS);

    failures = 0;
    $display("four_state: replayed %0d input and %0d output lines, the last input at %0.3f us",
             input_lines, output_lines, microseconds(last_input_time));
    if (stop_at < 0 && !(inputs_done && outputs_done)) failures++;
    if (file_errors != 0) failures++;
    // A replay cut short by +stop_us never passes
    if (stop_at >= 0) begin
      $display("four_state: stopped at %0.3f us by +stop_us, not at the end of the recording",
               microseconds($time));
      failures++;
    end

    for (int r = 0; r < RESETS; r++) begin
      if (reset_end[r] < 0) begin
        $display("four_state: %0s reset never ended", reset_names[RESETS-1-r]);
        failures++;
      end else begin
        $display("four_state: %0s reset ended at %0.3f us, asserted again %0d times", reset_names[RESETS-1-r],
                 microseconds(reset_end[r]), reset_repeats[r]);
      end
    end

    for (int g = 0; g < GROUPS; g++) begin
      if (!checking[g]) begin
        $display("RESULT four_state %0s: never left reset, not checked", group_names[g]);
        failures++;
      end else begin
        $display("RESULT four_state %0s: %0d samples from %0.3f us to %0.3f us, %0d with an unknown",
                 group_names[g], samples[g], microseconds(check_from[g]), microseconds($time), unknown[g]);
        if (samples[g] == 0 || unknown[g] != 0) failures++;
      end
    end

    foreach (mid_traffic_resets[i]) begin
      if (reset_repeats[mid_traffic_resets[i]] == 0) begin
        $display("four_state: %0s was not reset again in the traffic", reset_names[RESETS-1-mid_traffic_resets[i]]);
        failures++;
      end
    end

    $display("RESULT four_state outputs against Verilator: %0d changes compared, %0d differ, %0d not compared because unknown",
             compared, mismatched, compared_unknown);
    if (compared == 0 || mismatched != 0) failures++;

    $display("four_state: data pins on every sample, not only where present: link A %0d of %0d unknown, link B %0d of %0d, PHY %0d of %0d",
             data_always_unknown[0], data_always[0], data_always_unknown[1], data_always[1],
             data_always_unknown[2], data_always[2]);
    $display("four_state: SDRAM commands seen: %0d PRECHARGE, %0d REFRESH, %0d LOAD MODE, %0d ACTIVE, %0d READ, %0d WRITE",
             sdram_commands[4'b0010], sdram_commands[4'b0001], sdram_commands[4'b0000],
             sdram_commands[4'b0011], sdram_commands[4'b0101], sdram_commands[4'b0100]);
    $display("four_state: SDRAM address unknown in %0d samples under NOP or INHIBIT, not counted above",
             idle_address_unknown);
    $display("four_state: DQ driven by the FPGA and the replayed SDRAM together in %0d samples", dq_contention);
    $display("four_state: DQ driven with an unknown outside write bursts at %0d sdram_clk edges, not counted above",
             idle_dq_unknown);

    if (failures != 0) $fatal(1, "RESULT four_state: FAIL");
    $display("RESULT four_state: PASS");
    $finish;
  end

endmodule
