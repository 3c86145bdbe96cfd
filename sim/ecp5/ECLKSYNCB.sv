// Simulation model of the ECP5 edge clock synchronizer
//
// STOP is taken through two flops on the falling edge of ECLKI and gates the
// clock while it is low, so ECLKO never carries a shortened pulse.
//
// Flops start from the values loaded at configuration.

// Lint waivers
/* verilator lint_off PROCASSINIT */
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);


  logic stop_meta = 1'b1, stop_sync = 1'b1;

  always @(negedge ECLKI) begin
    stop_meta <= STOP;
    stop_sync <= stop_meta;
  end

  assign ECLKO = ECLKI & !stop_sync;

endmodule
