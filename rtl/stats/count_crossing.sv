// Running event count from a det domain, read in core as a per-cycle delta.
// The det side keeps counting through its own resets and the core side only
// takes differences, so no event that reached the Gray register is lost.
module count_crossing #(
  parameter int WIDTH = 6
) (
  input  logic             det_clk,
  input  logic             increment,

  input  logic             core_clk,
  input  logic             core_rst,
  output logic [WIDTH-1:0] delta
);

  // Det side, no reset: the value at configuration is the only start point
  /* verilator lint_off PROCASSINIT */
  logic [WIDTH-1:0] count = '0;
  logic [WIDTH-1:0] gray  = '0;
  /* verilator lint_on PROCASSINIT */
  logic [WIDTH-1:0] count_next;

  assign count_next = count + WIDTH'(increment);

  always_ff @(posedge det_clk) begin
    count <= count_next;
    gray  <= count_next ^ (count_next >> 1);
  end

  // Core side
  (* async_reg = "true" *) logic [WIDTH-1:0] gray_meta;
  (* async_reg = "true" *) logic [WIDTH-1:0] gray_seen;
  logic [WIDTH-1:0] value, last;

  always_ff @(posedge core_clk) begin
    gray_meta <= gray;
    gray_seen <= gray_meta;
    for (int i = 0; i < WIDTH; i++) value[i] <= ^(gray_seen >> i);

    // A core reset resynchronizes instead of clearing, so the first delta
    // after it counts only new events.
    last  <= value;
    delta <= core_rst ? '0 : value - last;
  end

endmodule
