// Simulation model of the ECP5 fixed input delay, DEL_VALUE taps of 25 ps
// (a nominal figure) as a transport delay

// Lint waivers
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
module DELAYG #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);

  timeunit 1ps;
  timeprecision 1ps;

  logic delayed = 1'b0;

  always @(A) delayed <= #(DEL_VALUE * 25) A;

  assign Z = delayed;

endmodule
