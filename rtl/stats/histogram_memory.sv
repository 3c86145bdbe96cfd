// Histogram counts of one beamlet in one true dual-port EBR
module histogram_memory (
  input  logic        update_clk,
  input  logic [7:0]  update_address,
  input  logic        update_write,
  input  logic [17:0] update_data,
  output logic [17:0] update_q,

  input  logic        read_clk,
  input  logic [7:0]  read_address,
  input  logic        read_clear,
  output logic [17:0] read_q
);

  // Written from both clocks, one port each, so the EBR is true dual-port
  /* verilator lint_off MULTIDRIVEN */
  logic [17:0] counts [256];
  /* verilator lint_on MULTIDRIVEN */

  always_ff @(posedge update_clk) begin
    if (update_write) counts[update_address] <= update_data;
    update_q <= counts[update_address];
  end

  always_ff @(posedge read_clk) begin
    if (read_clear) counts[read_address] <= '0;
    read_q <= counts[read_address];
  end

endmodule
