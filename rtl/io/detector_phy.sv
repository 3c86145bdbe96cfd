// Detector group input: per-lane delay and 4:1 deserializer
//
// Each of the eight data lanes and the frame lane passes through a DELAYF and
// an IDDRX2F on the group's edge clock. The host-set tap counts arrive from
// the core and are quasi-static, so we synchronize them and walk each DELAYF
// to its target one step at a time with LOADN, MOVE and DIRECTION.
module detector_phy (
  input  logic [8:0]      data_pin,         // lanes 0 to 7 data, lane 8 frame
  input  logic            clock_pin,
  output logic            forwarded_clk,

  input  logic            eclk,
  input  logic            det_clk,
  input  logic            det_rst,
  input  logic            ddr_rst,

  input  logic [8:0][6:0] delay_taps,       // core domain
  output logic [8:0][3:0] nibble            // bit 3 earliest
);

  // Forwarded clock
  // The top-level port is already an LVDS input buffer, so the clock goes
  // straight on to the ECLKSYNCB.
  assign forwarded_clk = clock_pin;

  // Tap targets
  logic [8:0][6:0] taps_sync, taps_stable;

  sync_bit #(.WIDTH(63)) u_taps_sync (
    .clk(det_clk), .rst(det_rst), .d(delay_taps), .q(taps_sync)
  );

  // Take a new target only when two samples agree
  logic [8:0][6:0] taps_last;

  always_ff @(posedge det_clk) begin
    if (det_rst) begin
      taps_last   <= '0;
      taps_stable <= '0;
    end else begin
      taps_last <= taps_sync;
      if (taps_last == taps_sync) taps_stable <= taps_sync;
    end
  end

  for (genvar lane = 0; lane < 9; lane++) begin : g_lane
    logic       load_n, move, direction;
    logic       delayed;
    logic [3:0] q;

    delay_stepper u_stepper (
      .clk(det_clk), .rst(det_rst), .target(taps_stable[lane]),
      .load_n(load_n), .move(move), .direction(direction)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A(data_pin[lane]), .LOADN(load_n), .MOVE(move), .DIRECTION(direction),
      .Z(delayed), .CFLAG()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F u_iddr (
      .D(delayed), .SCLK(det_clk), .ECLK(eclk), .RST(ddr_rst), .ALIGNWD(1'b0),
      .Q0(q[0]), .Q1(q[1]), .Q2(q[2]), .Q3(q[3])
    );

    // Q0 is the earliest bit and goes to bit 3
    assign nibble[lane] = {q[0], q[1], q[2], q[3]};
  end

endmodule
