// Simulation model of the ECP5 2:1 output DDR register
//
// D0 is sent from the rising SCLK edge and D1, taken at the same edge, from
// the falling edge.
//
// Flops start from the values loaded at configuration, and parameters that
// only matter to the bitstream are accepted and ignored.

// Lint waivers
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D0,
  input  logic D1,
  input  logic SCLK,
  input  logic RST,
  output logic Q
);

  logic second = 1'b0;
  logic out = 1'b0;

  always @(posedge SCLK or negedge SCLK or posedge RST) begin
    if (RST) begin
      second <= 1'b0;
      out    <= 1'b0;
    end else if (SCLK) begin
      second <= D1;
      out    <= D0;
    end else begin
      out    <= second;
    end
  end

  assign Q = out;

endmodule
