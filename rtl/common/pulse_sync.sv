// Single-cycle pulse across clocks through a toggle. Pulses must be at
// least three destination cycles apart. Neither side is reset, because a
// reset that cleared the toggle on one side only would make a pulse on the
// other, so a pulse in flight at a reset still arrives.
module pulse_sync (
  input  logic source_clk,
  input  logic source_pulse,
  input  logic dest_clk,
  output logic dest_pulse
);

  /* verilator lint_off PROCASSINIT */
  logic toggle = 1'b0, toggle_last = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic toggle_sync;

  always_ff @(posedge source_clk) begin
    if (source_pulse) toggle <= ~toggle;
  end

  sync_bit u_sync (.clk(dest_clk), .rst(1'b0), .d(toggle), .q(toggle_sync));

  always_ff @(posedge dest_clk) toggle_last <= toggle_sync;

  assign dest_pulse = toggle_sync ^ toggle_last;

endmodule
