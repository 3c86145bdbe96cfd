// Register bus bridge from the sys master to the sys and core slaves
//
// Capture (0x08xx) and host port (0x09xx) addresses go to slaves in sys, and
// the reset register is served here, because the core cannot reset itself
// through its own registers. Every other address crosses to the core as a
// level handshake: the sys side latches the request and raises its level, the
// core side runs it on the slave port and raises its acknowledge level with
// the reply held, and both levels then fall in turn. An access gets an error
// reply after TIMEOUT_CYCLES sys cycles (rdata 3), or at once while the core
// is held in reset (rdata 4), so a stopped core never hangs the bus. The sys,
// eth_rx and osc bits of the reset register leave as pulses, the sys pulse
// only once the host port has no reply left to send.
module regbus_bridge
  import asm_pkg::*;
#(
  parameter int TIMEOUT_CYCLES = 1024,
  parameter int PULSE_CYCLES = 32
) (
  input  logic         sys_clk,
  input  logic         sys_rst,
  input  logic         core_down,

  input  logic         master_req,
  input  reg_request_t master_request,
  output logic         master_ack,
  output reg_reply_t   master_reply,

  output logic [8:0]   domain_reset_request,
  input  logic         reply_idle,
  output logic         sys_reset_pending,

  output logic         capture_req,
  output reg_request_t capture_request,
  input  logic         capture_ack,
  input  reg_reply_t   capture_reply,

  output logic         port_req,
  output reg_request_t port_request,
  input  logic         port_ack,
  input  reg_reply_t   port_reply,

  input  logic         core_clk,
  input  logic         core_rst,
  output logic         slave_req,
  output reg_request_t slave_request,
  input  logic         slave_ack,
  input  reg_reply_t   slave_reply
);

  // Error reply codes
  localparam logic [31:0] CODE_TIMEOUT = 32'd3;
  localparam logic [31:0] CODE_RESET   = 32'd4;

  // Reset register. Bits 5 (sys), 7 (eth_rx) and 8 (osc) give one reset and
  // read 0. A held eth_rx reset would stop every frame, the one that clears
  // it included.
  localparam logic [8:0] HELD_BITS  = 9'b0_0101_1111;
  localparam int         BIT_SYS    = 5;
  localparam int         BIT_ETH_RX = 7;
  localparam int         BIT_OSC    = 8;
  localparam int         PULSES     = 3;

  // Sys side
  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    WAIT_ACK,
    WAIT_SYS
  } sys_state_t;

  sys_state_t   sys_state;
  reg_request_t held_request;
  logic         request_level;
  logic         ack_sync;
  logic [$clog2(TIMEOUT_CYCLES)-1:0] timer;
  logic         timed_out;
  reg_reply_t   core_reply;

  logic [8:0]   reset_held;
  logic [PULSES-1:0] pulse_pending;   // sys, osc, eth_rx
  logic [PULSES-1:0] pulse_active;
  logic [PULSES-1:0][$clog2(PULSE_CYCLES)-1:0] pulse_count;
  logic [PULSES-1:0] pulse_start;
  logic         sys_reset_issued;

  // The core-down level rises without regard to sys_clk but falls on it, so
  // the idle decision sees it rise through two flops and fall at once
  logic         core_down_sync, core_down_seen;

  sync_bit u_core_down_sync (.clk(sys_clk), .rst(1'b0), .d(core_down), .q(core_down_sync));

  assign core_down_seen = core_down && core_down_sync;

  // The osc and eth_rx pulses start with the acknowledge gone, the sys pulse
  // only once the host port has sent the reply
  assign pulse_start[0] = pulse_pending[0] && !master_ack && reply_idle;
  assign pulse_start[1] = pulse_pending[1] && !master_ack;
  assign pulse_start[2] = pulse_pending[2] && !master_ack;

  // Once issued, the sys reset blocks new commands until it arrives
  assign sys_reset_pending = pulse_pending[0] || sys_reset_issued;

  assign timed_out = (timer == $bits(timer)'(TIMEOUT_CYCLES - 1));

  assign domain_reset_request = reset_held | {pulse_active[1], pulse_active[2], 1'b0, pulse_active[0], 5'b0};

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      sys_state        <= IDLE;
      held_request     <= '0;
      request_level    <= 1'b0;
      timer            <= '0;
      master_ack       <= 1'b0;
      master_reply     <= '0;
      reset_held       <= '0;
      pulse_pending    <= '0;
      pulse_active     <= '0;
      pulse_count      <= '0;
      sys_reset_issued <= 1'b0;
      capture_req      <= 1'b0;
      capture_request  <= '0;
      port_req         <= 1'b0;
      port_request     <= '0;
    end else begin
      master_ack <= 1'b0;

      // One-shot resets
      for (int i = 0; i < PULSES; i++) begin
        if (pulse_start[i]) begin
          pulse_active[i]  <= 1'b1;
          pulse_pending[i] <= 1'b0;
          pulse_count[i]   <= '1;
        end else if (pulse_count[i] != '0) begin
          pulse_count[i] <= pulse_count[i] - 1'b1;
        end else begin
          pulse_active[i] <= 1'b0;
        end
      end
      if (pulse_start[0]) sys_reset_issued <= 1'b1;

      case (sys_state)
        IDLE: begin
          timer <= '0;
          if (master_req && !master_ack) begin
            if (master_request.addr == REG_RESET) begin
              if (master_request.write) begin
                reset_held <= master_request.wdata[8:0] & HELD_BITS;
                if (master_request.wdata[BIT_SYS]) pulse_pending[0] <= 1'b1;
                if (master_request.wdata[BIT_OSC]) pulse_pending[1] <= 1'b1;
                if (master_request.wdata[BIT_ETH_RX]) pulse_pending[2] <= 1'b1;
              end
              master_ack   <= 1'b1;
              master_reply <= {master_request.write ? 32'd0 : {23'd0, reset_held}, 1'b0};
            end else if (master_request.addr[15:8] == 8'h08) begin
              capture_req     <= 1'b1;
              capture_request <= master_request;
              sys_state       <= WAIT_SYS;
            end else if (master_request.addr[15:8] == 8'h09) begin
              port_req     <= 1'b1;
              port_request <= master_request;
              sys_state    <= WAIT_SYS;
            end else if (core_down_seen) begin
              master_ack   <= 1'b1;
              master_reply <= {CODE_RESET, 1'b1};
            end else begin
              sys_state <= DRAIN;
            end
          end
        end

        // The previous acknowledge must have fallen before the held request changes
        DRAIN: begin
          timer <= timer + 1'b1;
          if (timed_out) begin
            master_ack   <= 1'b1;
            master_reply <= {CODE_TIMEOUT, 1'b1};
            sys_state    <= IDLE;
          end else if (!ack_sync) begin
            held_request  <= master_request;
            request_level <= 1'b1;
            sys_state     <= WAIT_ACK;
          end
        end

        WAIT_SYS: begin
          timer <= timer + 1'b1;
          if ((capture_req && capture_ack) || (port_req && port_ack)) begin
            master_ack   <= 1'b1;
            master_reply <= capture_req ? capture_reply : port_reply;
            capture_req  <= 1'b0;
            port_req     <= 1'b0;
            sys_state    <= IDLE;
          end else if (timed_out) begin
            master_ack   <= 1'b1;
            master_reply <= {CODE_TIMEOUT, 1'b1};
            capture_req  <= 1'b0;
            port_req     <= 1'b0;
            sys_state    <= IDLE;
          end
        end

        default: begin
          timer <= timer + 1'b1;
          if (ack_sync) begin
            master_ack    <= 1'b1;
            master_reply  <= core_reply;
            request_level <= 1'b0;
            sys_state     <= IDLE;
          end else if (timed_out) begin
            master_ack    <= 1'b1;
            master_reply  <= {CODE_TIMEOUT, 1'b1};
            request_level <= 1'b0;
            sys_state     <= IDLE;
          end
        end
      endcase
    end
  end

  // Core side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;
  logic        request_sync;
  logic        ack_level;

  sync_bit u_request_sync (.clk(core_clk), .rst(core_rst), .d(request_level), .q(request_sync));
  sync_bit u_ack_sync (.clk(sys_clk), .rst(sys_rst), .d(ack_level), .q(ack_sync));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state    <= CORE_IDLE;
      slave_req     <= 1'b0;
      slave_request <= '0;
      ack_level     <= 1'b0;
      core_reply    <= '0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_sync) begin
            slave_req     <= 1'b1;
            slave_request <= held_request;
            core_state    <= CORE_BUSY;
          end
        end

        CORE_BUSY: begin
          if (slave_ack) begin
            slave_req  <= 1'b0;
            core_reply <= slave_reply;
            ack_level  <= 1'b1;
            core_state <= CORE_DONE;
          end
        end

        default: begin
          if (!request_sync) begin
            ack_level  <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
