// Capture registers, state and trigger. A capture is armed or started from
// CAPTURE_COMMAND and runs once the settings have had time to reach the det
// domains, the SDRAM is initialized and no readout is in progress. It ends
// when every enabled slot has its lines or on a stop command.
module capture_control
  import asm_pkg::*;
  import capture_pkg::*;
(
  input  logic                  sys_clk,
  input  logic                  sys_rst,
  input  logic                  trigger_in,

  input  logic                  reg_req,
  input  reg_request_t          reg_request,
  output logic                  reg_ack,
  output reg_reply_t            reg_reply,

  output logic                  run,
  output logic                  restart,
  output logic                  epoch,
  output logic [1:0]            slot_enable,
  output logic [1:0][3:0]       slot_beamlet,
  output logic [15:0]           lines,
  input  logic [1:0][15:0]      count,
  input  logic [1:0]            slot_full,
  input  logic                  overflow_event,
  input  logic                  readout_busy,
  input  logic                  sdram_ready,

  output logic                  capture_active,
  output logic                  capture_done
);

  localparam logic [15:0] ADDRESS_BEAMLETS = 16'h0800;
  localparam logic [15:0] ADDRESS_LINES    = 16'h0801;
  localparam logic [15:0] ADDRESS_COMMAND  = 16'h0802;
  localparam logic [15:0] ADDRESS_STATUS   = 16'h0803;
  localparam logic [15:0] ADDRESS_COUNT_0  = 16'h0804;
  localparam logic [15:0] ADDRESS_COUNT_1  = 16'h0805;
  localparam logic [15:0] ADDRESS_TRIGGERS = 16'h0806;

  localparam logic [31:0] REFUSED    = 32'd1;
  localparam logic [31:0] NO_ADDRESS = 32'd2;

  // Settings reach the det domains through two flops, so run waits this long
  localparam int SETTLE_CYCLES = 8;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    ARMED   = 2'd1,
    RUNNING = 2'd2,
    DONE    = 2'd3
  } capture_state_t;

  capture_state_t state;
  logic           overflow, stopped;
  logic [3:0]     settle;
  logic [31:0]    trigger_count;

  // Trigger
  logic trigger_sync, trigger_last, trigger_edge;

  sync_bit u_trigger_sync (.clk(sys_clk), .rst(sys_rst), .d(trigger_in), .q(trigger_sync));

  always_ff @(posedge sys_clk) begin
    if (sys_rst) trigger_last <= 1'b0;
    else         trigger_last <= trigger_sync;
  end

  assign trigger_edge = trigger_sync && !trigger_last;

  // Register access
  logic busy, any_slot, command_arm, command_start, command_stop;

  assign busy     = state == ARMED || state == RUNNING;
  assign any_slot = slot_enable != '0;

  // The bridge holds the request until the acknowledge, so the address and
  // data compares are registered first and the access is served a cycle
  // later. This keeps the 16-bit and 32-bit compares off the reply path.
  typedef enum logic [2:0] {
    SELECT_NONE,
    SELECT_BEAMLETS,
    SELECT_LINES,
    SELECT_COMMAND,
    SELECT_STATUS,
    SELECT_COUNT_0,
    SELECT_COUNT_1,
    SELECT_TRIGGERS
  } select_t;

  logic    access, data_zero, data_over, data_arm, data_start, data_stop;
  select_t select;

  always_ff @(posedge sys_clk) begin
    access     <= !sys_rst && reg_req && !reg_ack && !access;
    data_zero  <= reg_request.wdata == '0;
    data_over  <= reg_request.wdata > MAX_LINES;
    data_arm   <= reg_request.wdata == 32'd1;
    data_start <= reg_request.wdata == 32'd2;
    data_stop  <= reg_request.wdata == 32'd3;
    case (reg_request.addr)
      ADDRESS_BEAMLETS: select <= SELECT_BEAMLETS;
      ADDRESS_LINES:    select <= SELECT_LINES;
      ADDRESS_COMMAND:  select <= SELECT_COMMAND;
      ADDRESS_STATUS:   select <= SELECT_STATUS;
      ADDRESS_COUNT_0:  select <= SELECT_COUNT_0;
      ADDRESS_COUNT_1:  select <= SELECT_COUNT_1;
      ADDRESS_TRIGGERS: select <= SELECT_TRIGGERS;
      default:          select <= SELECT_NONE;
    endcase
  end

  always_ff @(posedge sys_clk) begin
    command_arm   <= 1'b0;
    command_start <= 1'b0;
    command_stop  <= 1'b0;

    if (sys_rst) begin
      reg_ack      <= 1'b0;
      reg_reply    <= '0;
      slot_enable  <= '0;
      slot_beamlet <= '0;
      lines        <= 16'(MAX_LINES);
    end else begin
      reg_ack         <= access;
      reg_reply.error <= 1'b0;
      reg_reply.rdata <= '0;

      if (access) begin
        case (select)
          SELECT_BEAMLETS: begin
            if (!reg_request.write) begin
              reg_reply.rdata <= {19'd0, slot_enable[1], slot_beamlet[1], 3'd0, slot_enable[0], slot_beamlet[0]};
            end else if (busy) begin
              reg_reply <= '{rdata: REFUSED, error: 1'b1};
            end else begin
              slot_beamlet <= {reg_request.wdata[11:8], reg_request.wdata[3:0]};
              slot_enable  <= {reg_request.wdata[12], reg_request.wdata[4]};
            end
          end

          SELECT_LINES: begin
            if (!reg_request.write) begin
              reg_reply.rdata <= {16'd0, lines};
            end else if (busy || data_zero || data_over) begin
              reg_reply <= '{rdata: REFUSED, error: 1'b1};
            end else begin
              lines <= reg_request.wdata[15:0];
            end
          end

          SELECT_COMMAND: begin
            if (reg_request.write) begin
              if (data_arm || data_start) begin
                if (busy || !any_slot) reg_reply <= '{rdata: REFUSED, error: 1'b1};
                else if (data_arm)     command_arm <= 1'b1;
                else                   command_start <= 1'b1;
              end else if (data_stop) begin
                if (!busy) reg_reply <= '{rdata: REFUSED, error: 1'b1};
                else       command_stop <= 1'b1;
              end else begin
                reg_reply <= '{rdata: REFUSED, error: 1'b1};
              end
            end
          end

          SELECT_STATUS, SELECT_COUNT_0, SELECT_COUNT_1, SELECT_TRIGGERS: begin
            if (reg_request.write) begin
              reg_reply <= '{rdata: REFUSED, error: 1'b1};
            end else begin
              case (select)
                SELECT_STATUS:  reg_reply.rdata <= {28'd0, stopped, overflow, state};
                SELECT_COUNT_0: reg_reply.rdata <= {16'd0, count[0]};
                SELECT_COUNT_1: reg_reply.rdata <= {16'd0, count[1]};
                default:        reg_reply.rdata <= trigger_count;
              endcase
            end
          end

          default: reg_reply <= '{rdata: NO_ADDRESS, error: 1'b1};
        endcase
      end
    end
  end

  // Capture state. The settings and the epoch change only while run is low.
  logic start_pending;

  always_ff @(posedge sys_clk) begin
    restart <= 1'b0;

    if (sys_rst) begin
      state         <= IDLE;
      run           <= 1'b0;
      epoch         <= 1'b0;
      overflow      <= 1'b0;
      stopped       <= 1'b0;
      settle        <= '0;
      start_pending <= 1'b0;
      trigger_count <= '0;
    end else begin
      if (trigger_edge) trigger_count <= trigger_count + 32'd1;
      if (settle != '0) settle <= settle - 4'd1;

      if (command_arm || command_start) begin
        state         <= command_start ? RUNNING : ARMED;
        start_pending <= command_start;
        restart       <= 1'b1;
        epoch         <= !epoch;
        overflow      <= 1'b0;
        stopped       <= 1'b0;
        settle        <= 4'(SETTLE_CYCLES);
      end

      if (state == ARMED && trigger_edge) begin
        state         <= RUNNING;
        start_pending <= 1'b1;
      end

      // A start during the SDRAM's initialization waits for it, because records
      // taken meanwhile would only fill the record FIFOs and overflow them
      if (start_pending && settle == '0 && !readout_busy && sdram_ready) begin
        start_pending <= 1'b0;
        run           <= 1'b1;
      end

      if (state == RUNNING && run && (slot_full | ~slot_enable) == 2'b11) begin
        state <= DONE;
        run   <= 1'b0;
      end

      if (command_stop) begin
        state         <= DONE;
        stopped       <= 1'b1;
        run           <= 1'b0;
        start_pending <= 1'b0;
      end

      if (overflow_event && state == RUNNING) overflow <= 1'b1;
    end
  end

  assign capture_active = busy;
  assign capture_done   = state == DONE;

endmodule
