// Testbench shell around assembler_top, driven from tb_main.cpp
`timescale 1ns/1ps

// In a flat netlist the host port's ports are nets named u_host.<port>, so the path ends in an
// escaped identifier there, and every use below keeps a space after the port name.
`ifndef TB_HOST_PATH
`ifdef TB_NETLIST
`define TB_HOST_PATH dut.\u_host
`else
`define TB_HOST_PATH dut.u_host
`endif
`endif

module tb_top (
  input  logic        osc_clk,
  input  logic        ext_rst_n,
  input  logic        trigger,
  input  logic [1:0]  det_clk,
  input  logic [1:0]  det_frame,
  input  logic [15:0] det_data,
  input  logic        phy_rx_clk,
  input  logic        phy_rx_ctl,
  input  logic [3:0]  phy_rxd,

  output logic [1:0]  link_clk,
  output logic [1:0]  link_frame,
  output logic [11:0] link_data,

  input  logic        host_req,
  input  logic        host_write,
  input  logic [15:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_clk,
  output logic        host_rst,
  output logic        host_ack,
  output logic        host_error,
  output logic [31:0] host_rdata,

  output int          sdram_errors,
  output int          sdram_commands,
  output logic        phy_reset_n
);

  // design
  wire [15:0] sdram_dq;
  wire        eth_mdio;
  logic       sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0] sdram_ba, sdram_dqm;
  logic [12:0] sdram_a;

  // The PHY reset is cut from 10 ms to 40 us so that a short case sees its release
  assembler_top #(.PHY_RESET_CYCLES(1000)) dut (
    .det_a_clk_p    (det_clk[0]),
    .det_a_frame_p  (det_frame[0]),
    .det_a_data_p   (det_data[7:0]),
    .det_b_clk_p    (det_clk[1]),
    .det_b_frame_p  (det_frame[1]),
    .det_b_data_p   (det_data[15:8]),
    .link_a_data_p  (link_data[5:0]),
    .link_a_clk_p   (link_clk[0]),
    .link_a_frame_p (link_frame[0]),
    .link_b_data_p  (link_data[11:6]),
    .link_b_clk_p   (link_clk[1]),
    .link_b_frame_p (link_frame[1]),
    .sdram_clk      (sdram_clk),
    .sdram_cke      (sdram_cke),
    .sdram_cs_n     (sdram_cs_n),
    .sdram_ras_n    (sdram_ras_n),
    .sdram_cas_n    (sdram_cas_n),
    .sdram_we_n     (sdram_we_n),
    .sdram_ba       (sdram_ba),
    .sdram_a        (sdram_a),
    .sdram_dqm      (sdram_dqm),
    .sdram_dq       (sdram_dq),
    .clk_25m        (osc_clk),
    .eth_rxc        (phy_rx_clk),
    .eth_rx_ctl     (phy_rx_ctl),
    .eth_rxd        (phy_rxd),
    .eth_txc        (),
    .eth_tx_ctl     (),
    .eth_txd        (),
    .eth_mdc        (),
    .eth_mdio       (eth_mdio),
    .eth_reset_n    (phy_reset_n),
    .trigger_in     (trigger),
    .reset_n        (ext_rst_n),
    .status_led     ()
  );

  // SDRAM on the board, with the trace and pad delays the capture unit was timed against
  localparam realtime BOARD_OUT = 2.5;
  localparam realtime BOARD_IN  = 2.1;
  localparam realtime DQ_ROUTE  = 3.0;

  logic        model_clk, model_dq_drive, drive_at_fpga;
  logic [21:0] model_command;
  logic [15:0] model_dq_in, model_dq_out, dq_at_fpga;

  assign #(BOARD_OUT) model_clk = sdram_clk;
  assign #(BOARD_OUT) model_command = {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                                       sdram_ba, sdram_a, sdram_dqm};
  assign #(BOARD_OUT + DQ_ROUTE) model_dq_in = sdram_dq;
  assign #(BOARD_IN) dq_at_fpga = model_dq_out;
  assign #(BOARD_IN) drive_at_fpga = model_dq_drive;
  assign sdram_dq = drive_at_fpga ? dq_at_fpga : 'z;

  sdram_model u_sdram (
    .clk(model_clk), .cke(model_command[21]), .cs_n(model_command[20]), .ras_n(model_command[19]),
    .cas_n(model_command[18]), .we_n(model_command[17]), .ba(model_command[16:15]),
    .a(model_command[14:2]), .dqm(model_command[1:0]),
    .dq_in(model_dq_in), .dq_out(model_dq_out), .dq_drive(model_dq_drive)
  );

  assign sdram_errors   = u_sdram.error_count;
  assign sdram_commands = u_sdram.command_count;

  // register bus master in place of the host port
  asm_pkg::reg_request_t host_request;
  assign host_request = '{write: host_write, addr: host_addr, wdata: host_wdata};

  // The force is repeated on every change because Verilator does not follow a changing right-hand side
  always @(host_req, host_request) begin
    force `TB_HOST_PATH.reg_req = host_req;
    force `TB_HOST_PATH.reg_request = host_request;
  end

  logic [32:0] host_reply;

  assign host_clk   = `TB_HOST_PATH.sys_clk ;
  assign host_rst   = `TB_HOST_PATH.sys_rst ;
  assign host_ack   = `TB_HOST_PATH.reg_ack ;
  assign host_reply = `TB_HOST_PATH.reg_reply ;
  assign host_error = host_reply[0];
  assign host_rdata = host_reply[32:1];

endmodule
