// Single-cycle pulse across clocks through a toggle. Pulses must be at
// least three destination cycles apart.
module pulse_sync (
  input  logic source_clk,
  input  logic source_rst,
  input  logic source_pulse,
  input  logic dest_clk,
  input  logic dest_rst,
  output logic dest_pulse
);

  logic toggle, toggle_sync, toggle_last;

  always_ff @(posedge source_clk) begin
    if (source_rst)        toggle <= 1'b0;
    else if (source_pulse) toggle <= ~toggle;
  end

  sync_bit u_sync (.clk(dest_clk), .rst(dest_rst), .d(toggle), .q(toggle_sync));

  always_ff @(posedge dest_clk) begin
    if (dest_rst) toggle_last <= 1'b0;
    else          toggle_last <= toggle_sync;
  end

  assign dest_pulse = toggle_sync ^ toggle_last;

endmodule
