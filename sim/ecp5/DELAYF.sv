// Simulation model of the ECP5 dynamic input delay
//
// The delay is DEL_VALUE taps at start and after LOADN is low, and each rising
// edge of MOVE changes it by one tap, down when DIRECTION is 1 and up when it
// is 0, between 0 and 127. We take 25 ps per tap, a nominal figure, and
// delay A as a transport delay. CFLAG is high when the last MOVE hit a limit.
//
// Flops start from the values loaded at configuration, and parameters that
// only matter to the bitstream are accepted and ignored.

// Lint waivers
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDPARAM */
module DELAYF #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);


  timeunit 1ps;
  timeprecision 1ps;

  int   taps = DEL_VALUE;
  logic delayed = 1'b0;
  logic limit = 1'b0;

  always @(negedge LOADN or posedge MOVE) begin
    if (!LOADN) begin
      taps  <= DEL_VALUE;
      limit <= 1'b0;
    end else if (DIRECTION) begin
      limit <= (taps == 0);
      if (taps > 0) taps <= taps - 1;
    end else begin
      limit <= (taps == 127);
      if (taps < 127) taps <= taps + 1;
    end
  end

  always @(A) delayed <= #(taps * 25) A;

  assign Z = delayed;
  assign CFLAG = limit;

endmodule
