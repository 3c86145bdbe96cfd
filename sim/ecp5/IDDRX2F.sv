// Simulation model of the ECP5 4:1 input DDR register
//
// D is sampled on both edges of ECLK. On every rising SCLK edge the last four
// samples appear on Q0 to Q3, Q0 the earliest. A rising edge on ALIGNWD moves
// the word boundary one bit later. The real primitive has more pipeline
// delay, which this model leaves out.
//
// Flops start from the values loaded at configuration, and parameters that
// only matter to the bitstream are accepted and ignored.

// Lint waivers
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
module IDDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q0,
  output logic Q1,
  output logic Q2,
  output logic Q3
);


  logic [6:0] history = '0;   // [0] newest sample
  logic [1:0] slip = '0;
  logic       align_last = 1'b0;

  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) history <= '0;
    else     history <= {history[5:0], D};
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      {Q0, Q1, Q2, Q3} <= '0;
      slip             <= '0;
      align_last       <= 1'b0;
    end else begin
      align_last <= ALIGNWD;
      if (ALIGNWD && !align_last) slip <= slip + 1'b1;
      {Q0, Q1, Q2, Q3} <= history[{1'b0, slip} +: 4];
    end
  end

endmodule
