// Simulation model of the ECP5 1:2 input DDR register
//
// D is sampled on the rising and on the falling SCLK edge. At the next rising
// edge both samples appear together, Q0 the one from the rising edge (the
// earlier) and Q1 the one from the falling edge.
//
// Flops start from the values loaded at configuration, and parameters that
// only matter to the bitstream are accepted and ignored.

// Lint waivers
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise_sample = 1'b0;
  logic fall_sample = 1'b0;
  logic first = 1'b0;
  logic second = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_sample <= 1'b0;
      first       <= 1'b0;
      second      <= 1'b0;
    end else begin
      rise_sample <= D;
      first       <= rise_sample;
      second      <= fall_sample;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;
  end

  assign Q0 = first;
  assign Q1 = second;

endmodule
