// Planted hold violation for the nextpnr hold check

module hold_plant (
  input  logic clk,
  input  logic d,
  output logic late_capture_q,
  output logic late_launch_q
);

  // Clock delayed through eight LUTs, about 1.4 ns
  logic [8:0] chain;

  assign chain[0] = clk;

  for (genvar i = 0; i < 8; i++) begin : g_delay
    (* keep *) LUT4 #(.INIT(16'hAAAA)) u_buffer (
      .A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i + 1])
    );
  end

  // Capture clock later than the data, the real hold violation
  logic launch;

  always_ff @(posedge clk) launch <= d;
  always_ff @(posedge chain[8]) late_capture_q <= launch;

  // Launch clock later than the capture clock, which only eases hold
  logic late_launch;

  always_ff @(posedge chain[8]) late_launch <= d;
  always_ff @(posedge clk) late_launch_q <= late_launch;

endmodule

module hold_control (
  input  logic clk,
  input  logic d,
  output logic late_capture_q,
  output logic late_launch_q
);

  logic launch, late_launch;

  always_ff @(posedge clk) begin
    launch         <= d;
    late_capture_q <= launch;
    late_launch    <= d;
    late_launch_q  <= late_launch;
  end

endmodule
