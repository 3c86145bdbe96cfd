// Simulation model of the ECP5 4:1 output DDR register
//
// D0 to D3 are taken on the rising SCLK edge and sent on the four ECLK edges
// that start with the next word boundary, D0 first. A word boundary is an
// ECLK rising edge at which SCLK is still low, which holds when SCLK comes
// from CLKDIVF on the same edge clock.
//
// Flops start from the values loaded at configuration, and parameters that
// only matter to the bitstream are accepted and ignored.

// Lint waivers
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
module ODDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D0,
  input  logic D1,
  input  logic D2,
  input  logic D3,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  output logic Q
);


  logic [3:0] held = '0;
  logic [3:1] word = '0;
  logic       out = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) held <= '0;
    else     held <= {D3, D2, D1, D0};
  end

  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) begin
      word <= '0;
      out  <= 1'b0;
    end else if (ECLK) begin
      if (!SCLK) begin
        word <= held[3:1];
        out  <= held[0];
      end else begin
        out  <= word[2];
      end
    end else begin
      out <= SCLK ? word[1] : word[3];
    end
  end

  assign Q = out;

endmodule
