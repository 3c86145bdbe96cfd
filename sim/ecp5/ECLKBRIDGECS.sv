// Simulation model of the ECP5 edge clock bridge: a plain clock select
module ECLKBRIDGECS (
  input  logic CLK0,
  input  logic CLK1,
  input  logic SEL,
  output logic ECSOUT
);

  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule
