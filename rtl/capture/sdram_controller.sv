// SDR SDRAM controller for one 256 Mbit x16 part at 125 MHz, CAS latency 3
// and bursts of 8. After the power-up wait it precharges, refreshes twice and
// loads the mode register, then serves one burst at a time: a write port for
// the capture writer and a read port for the readout. Each bank keeps its row
// open until another row of the same bank or a refresh needs it, and a refresh
// is due every REFRESH_INTERVAL cycles. Command and address leave from I/O
// registers and write data from flops on the falling sdram_rd edge. Read
// data come back on sdram_rd (see sdram_read_capture), so this block only
// marks each READ.
module sdram_controller #(
  parameter int INIT_CYCLES      = 25_000,
  parameter int REFRESH_INTERVAL = 960
) (
  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic        sdram_rd_clk,
  output logic        ready,

  // Write port: the first word goes with the command, the other seven follow
  input  logic        write_request,
  input  logic [23:0] write_address,
  input  logic [15:0] write_word,
  output logic        write_take,

  // Read port
  input  logic        read_request,
  input  logic [23:0] read_address,
  output logic        read_accept,
  output logic        read_tag,

  // Pins, registered
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  output logic [15:0] sdram_dq_out,
  output logic [15:0] sdram_dq_tristate
);

  // Timing in 8 ns cycles (-7E part)
  localparam int T_RCD  = 2;    // 15 ns
  localparam int T_RP   = 2;    // 15 ns
  localparam int T_RAS  = 5;    // 37 ns
  localparam int T_RC   = 8;    // 60 ns
  localparam int T_RRD  = 2;    // 14 ns
  localparam int T_RFC  = 9;    // 66 ns
  localparam int T_MRD  = 2;
  localparam int T_WR   = 2;    // 14 ns after the last data
  localparam int BURST  = 8;
  localparam int READ_TO_WRITE = 13;   // CAS latency, burst, SDRAM turn-off and DQ turn-on

  // CAS latency 3, sequential bursts of 8, burst writes
  localparam logic [12:0] MODE = 13'b000_0_00_011_0_011;

  typedef enum logic [3:0] {
    COMMAND_NOP       = 4'b0111,
    COMMAND_ACTIVE    = 4'b0011,
    COMMAND_READ      = 4'b0101,
    COMMAND_WRITE     = 4'b0100,
    COMMAND_PRECHARGE = 4'b0010,
    COMMAND_REFRESH   = 4'b0001,
    COMMAND_MODE      = 4'b0000,
    COMMAND_INHIBIT   = 4'b1111
  } command_t;

  typedef enum logic [2:0] {
    POWER_UP,
    INIT_PRECHARGE,
    INIT_REFRESH,
    INIT_MODE,
    SERVE,
    BURST_WAIT,
    REFRESH
  } state_t;

  state_t      state;
  logic [14:0] power_count;
  logic [3:0]  hold;
  logic [1:0]  init_refreshes;
  logic [2:0]  burst_count;
  logic        burst_write;

  // Bank state
  logic [3:0]        bank_open;
  logic [3:0][12:0]  bank_row;
  logic [3:0][3:0]   since_active;
  logic [3:0][3:0]   since_precharge;
  logic [3:0][3:0]   precharge_block;
  logic [3:0]        since_any_active;
  logic [3:0]        since_read;

  // Refresh timer
  logic [9:0] refresh_count;
  logic       refresh_due, refresh_done;

  always_ff @(posedge sys_clk) begin
    if (sys_rst || state != SERVE && state != BURST_WAIT && state != REFRESH) begin
      refresh_count <= '0;
      refresh_due   <= 1'b0;
    end else begin
      if (refresh_count == 10'(REFRESH_INTERVAL - 1)) begin
        refresh_count <= '0;
        refresh_due   <= 1'b1;
      end else begin
        refresh_count <= refresh_count + 10'd1;
        if (refresh_done) refresh_due <= 1'b0;
      end
    end
  end

  // Request decode, registered. Each condition is taken one cycle early
  // against a threshold one lower, and SERVE waits a cycle after each
  // command it issues, so a decision never sees state from before its own
  // last command.
  logic        use_write, requested;
  logic [23:0] address;
  logic [1:0]  bank;
  logic [12:0] row;
  logic        row_hit, bank_is_open, can_access, can_precharge, can_activate;
  logic        all_precharge_ok, all_closed, all_precharged, settle;

  always_ff @(posedge sys_clk) begin
    logic [23:0] next_address;
    logic [1:0]  next_bank;
    logic        next_write;

    next_write   = write_request;
    next_address = next_write ? write_address : read_address;
    next_bank    = next_address[10:9];

    use_write     <= next_write;
    requested     <= write_request || read_request;
    address       <= next_address;
    bank_is_open  <= bank_open[next_bank];
    row_hit       <= bank_open[next_bank] && bank_row[next_bank] == next_address[23:11];
    can_access    <= since_active[next_bank] >= 4'(T_RCD - 1)
                     && (!next_write || since_read >= 4'(READ_TO_WRITE - 1));
    can_precharge <= since_active[next_bank] >= 4'(T_RAS - 1) && precharge_block[next_bank] <= 4'd1;
    can_activate  <= since_precharge[next_bank] >= 4'(T_RP - 1) && since_active[next_bank] >= 4'(T_RC - 1)
                     && since_any_active >= 4'(T_RRD - 1);

    all_precharge_ok <= 1'b1;
    all_closed       <= bank_open == '0;
    all_precharged   <= bank_open == '0;
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b] && (since_active[b] < 4'(T_RAS - 1) || precharge_block[b] > 4'd1))
        all_precharge_ok <= 1'b0;
      if (since_precharge[b] < 4'(T_RP - 1)) all_precharged <= 1'b0;
    end
  end

  assign bank = address[10:9];
  assign row  = address[23:11];

  // Command selection
  command_t    command;
  logic [1:0]  command_bank;
  logic [12:0] command_address;
  logic        issue_access, issue_precharge, issue_activate, issue_precharge_all, issue_refresh;

  always_comb begin
    command             = COMMAND_NOP;
    command_bank        = bank;
    command_address     = '0;
    issue_access        = 1'b0;
    issue_precharge     = 1'b0;
    issue_activate      = 1'b0;
    issue_precharge_all = 1'b0;
    issue_refresh       = 1'b0;

    case (state)
      INIT_PRECHARGE: if (hold == '0) begin
        command         = COMMAND_PRECHARGE;
        command_address = 13'h0400;
      end

      INIT_REFRESH: if (hold == '0) command = COMMAND_REFRESH;

      INIT_MODE: if (hold == '0) begin
        command         = COMMAND_MODE;
        command_bank    = '0;
        command_address = MODE;
      end

      SERVE: if (!settle) begin
        if (refresh_due) begin
          if (all_closed) begin
            if (all_precharged) begin
              command       = COMMAND_REFRESH;
              issue_refresh = 1'b1;
            end
          end else if (all_precharge_ok) begin
            command             = COMMAND_PRECHARGE;
            command_address     = 13'h0400;
            issue_precharge_all = 1'b1;
          end
        end else if (requested) begin
          if (row_hit) begin
            if (can_access) begin
              command         = use_write ? COMMAND_WRITE : COMMAND_READ;
              command_address = {4'd0, address[8:0]};
              issue_access    = 1'b1;
            end
          end else if (bank_is_open) begin
            if (can_precharge) begin
              command         = COMMAND_PRECHARGE;
              issue_precharge = 1'b1;
            end
          end else if (can_activate) begin
            command         = COMMAND_ACTIVE;
            command_address = row;
            issue_activate  = 1'b1;
          end
        end
      end

      default: ;
    endcase
  end

  assign refresh_done = issue_refresh;
  // The burst wait ends with one idle cycle, so the next decision sees the
  // request that follows this burst
  assign write_take   = issue_access && use_write || state == BURST_WAIT && burst_write && burst_count != '0;
  assign read_accept  = issue_access && !use_write;

  always_ff @(posedge sys_clk) begin
    settle <= command != COMMAND_NOP;
  end

  // Sequencer
  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      state          <= POWER_UP;
      power_count    <= '0;
      hold           <= '0;
      init_refreshes <= '0;
      ready          <= 1'b0;
    end else begin
      if (hold != '0) hold <= hold - 4'd1;

      case (state)
        POWER_UP: begin
          power_count <= power_count + 15'd1;
          if (power_count == 15'(INIT_CYCLES - 1)) state <= INIT_PRECHARGE;
        end

        INIT_PRECHARGE: if (hold == '0) begin
          state <= INIT_REFRESH;
          hold  <= 4'(T_RP - 1);
        end

        INIT_REFRESH: if (hold == '0) begin
          init_refreshes <= init_refreshes + 2'd1;
          hold           <= 4'(T_RFC - 1);
          if (init_refreshes == 2'd1) state <= INIT_MODE;
        end

        INIT_MODE: if (hold == '0) begin
          state <= REFRESH;
          hold  <= 4'(T_MRD - 1);
        end

        SERVE: begin
          if (issue_access) begin
            state       <= BURST_WAIT;
            burst_count <= 3'(BURST - 1);
            burst_write <= use_write;
          end else if (issue_refresh) begin
            state <= REFRESH;
            hold  <= 4'(T_RFC - 1);
          end
        end

        BURST_WAIT: begin
          burst_count <= burst_count - 3'd1;
          if (burst_count == '0) state <= SERVE;
        end

        REFRESH: if (hold == '0) begin
          state <= SERVE;
          ready <= 1'b1;
        end

        default: state <= POWER_UP;
      endcase
    end
  end

  // Bank bookkeeping
  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      bank_open        <= '0;
      since_active     <= '1;
      since_precharge  <= '1;
      precharge_block  <= '0;
      since_any_active <= '1;
      since_read       <= '1;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (since_active[b] != '1)    since_active[b]    <= since_active[b] + 4'd1;
        if (since_precharge[b] != '1) since_precharge[b] <= since_precharge[b] + 4'd1;
        if (precharge_block[b] != '0) precharge_block[b] <= precharge_block[b] - 4'd1;
      end
      if (since_any_active != '1) since_any_active <= since_any_active + 4'd1;
      if (since_read != '1)       since_read       <= since_read + 4'd1;

      if (issue_activate) begin
        bank_open[bank]    <= 1'b1;
        bank_row[bank]     <= row;
        since_active[bank] <= '0;
        since_any_active   <= '0;
      end

      if (issue_precharge) begin
        bank_open[bank]       <= 1'b0;
        since_precharge[bank] <= '0;
      end

      // Precharge all, also the one of the initialization
      if (issue_precharge_all || state == INIT_PRECHARGE && hold == '0) begin
        bank_open       <= '0;
        since_precharge <= '0;
      end

      // Write recovery counts from the last data word, a read may be cut
      // once its last word has been requested
      if (issue_access) begin
        precharge_block[bank] <= use_write ? 4'(BURST + T_WR - 1) : 4'(BURST);
        if (!use_write) since_read <= '0;
      end
    end
  end

  // Pins. Command and address leave from I/O registers, so they leave
  // together. The two masks share one flop and stay in the fabric, which
  // costs nothing because they change only once, at the end of the
  // initialization.
  (* syn_useioff *) logic        cke_q, cs_n_q, ras_n_q, cas_n_q, we_n_q;
  (* syn_useioff *) logic [1:0]  ba_q;
  (* syn_useioff *) logic [12:0] a_q;
  logic [1:0]  dqm_q;
  logic        tag_q;

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      cke_q                              <= 1'b0;
      {cs_n_q, ras_n_q, cas_n_q, we_n_q} <= COMMAND_INHIBIT;
      ba_q                               <= '0;
      a_q                                <= '0;
      dqm_q                              <= '1;
      tag_q                              <= 1'b0;
    end else begin
      // The clock enable rises halfway through the power-up wait
      if (state != POWER_UP || power_count == 15'(INIT_CYCLES / 2)) cke_q <= 1'b1;
      if (state != POWER_UP) dqm_q <= '0;

      {cs_n_q, ras_n_q, cas_n_q, we_n_q} <= command;
      ba_q  <= command_bank;
      a_q   <= command_address;
      tag_q <= read_accept;
    end
  end

  // Write data and their enables leave from fabric flops, because the DQ I/O
  // registers hold the read capture on sdram_rd. They are taken on the
  // falling sdram_rd edge, 5 ns after the sys edge that set them and 3 ns
  // ahead of the command. A launch on the falling sys edge, at the SDRAM
  // clock's own edge, left the routed designs almost no hold margin at the
  // part (window in the SDRAM interface budget). DQ is driven whenever no
  // read is under way, so a WRITE finds its drivers already on. They go off
  // after each READ, long before the part drives, and come back one cycle
  // before the earliest WRITE. One flop per pin lets each sit near its pad.
  (* keep *) logic [15:0] dq_out_q, dq_tristate_q;

  always_ff @(negedge sdram_rd_clk) begin
    if (sys_rst) dq_tristate_q <= '1;
    else         dq_tristate_q <= {16{!ready || since_read < 4'(READ_TO_WRITE - 1)}};
    dq_out_q <= write_word;
  end

  assign sdram_cke         = cke_q;
  assign sdram_cs_n        = cs_n_q;
  assign sdram_ras_n       = ras_n_q;
  assign sdram_cas_n       = cas_n_q;
  assign sdram_we_n        = we_n_q;
  assign sdram_ba          = ba_q;
  assign sdram_a           = a_q;
  assign sdram_dqm         = dqm_q;
  assign sdram_dq_out      = dq_out_q;
  assign sdram_dq_tristate = dq_tristate_q;
  assign read_tag          = tag_q;

endmodule
