// Simulation model of the ECP5 global clock buffer with clock enable
//
// The enable is sampled while the clock is low, so CLKO never carries a
// shortened pulse.

module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  logic enable;

  always_latch begin
    if (!CLKI) enable = CE;
  end

  assign CLKO = CLKI & enable;

endmodule
