// Simulation model of the ECP5 edge clock divider
//
// Only DIV = "2.0" is modelled. CDIVX rises on the first CLKI rising edge after
// RST falls. A rising edge on ALIGNWD holds CDIVX low for one more CLKI cycle,
// which moves the word boundary of the gearing registers by two bits.
//
// Flops start from the values loaded at configuration, and parameters that
// only matter to the bitstream are accepted and ignored.

// Lint waivers
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);


  logic divided = 1'b0;
  logic align_last = 1'b0;
  logic skip = 1'b0;

  initial begin
    if (DIV != "2.0") $fatal(1, "CLKDIVF model: DIV %s is not modelled", DIV);
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      divided    <= 1'b0;
      align_last <= 1'b0;
      skip       <= 1'b0;
    end else begin
      align_last <= ALIGNWD;
      if (skip && !divided) skip    <= 1'b0;
      else                  divided <= !divided;
      if (ALIGNWD && !align_last) skip <= 1'b1;
    end
  end

  assign CDIVX = divided;

endmodule
