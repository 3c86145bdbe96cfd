// Four-state check: no unknown control output of the map block after reset
module map_xcheck_tb;

  import asm_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic                    reg_ack, stripe_load, stripe_done, plan_valid;
  reg_reply_t              reg_reply;
  map_pkg::map_stripe_t    stripe;
  logic [8:0]              knot_address;
  logic [31:0]             knot_data;
  row_plan_t               plan;
  logic [1:0]              quad_valid;
  quad_coord_t [1:0]       quad;
  logic [15:0][15:0]       gain;
  logic [15:0][9:0]        offset;
  logic [1:0][8:0][6:0]    delay_taps;

  core_registers registers (
    .clk (clk), .rst ({3{rst}}), .reg_req (1'b0), .reg_request ('0), .reg_ack (reg_ack),
    .reg_reply (reg_reply), .status (32'd0), .gain (gain), .offset (offset),
    .delay_taps (delay_taps), .stripe_load (stripe_load), .stripe (stripe),
    .knot_address (knot_address), .knot_data (knot_data), .stripe_done (stripe_done)
  );

  map_engine engine (
    .clk (clk), .rst ({4{rst}}), .stripe_load (stripe_load), .stripe (stripe),
    .knot_address (knot_address), .knot_data (knot_data), .stripe_done (stripe_done),
    .plan_valid (plan_valid), .plan_ready (1'b0), .plan (plan), .row_start (1'b0),
    .row_skip (1'b0), .row_flush (1'b0), .quad_valid (quad_valid), .quad_ready (2'b00),
    .quad (quad)
  );

  int errors = 0;

  initial begin
    repeat (3) @(posedge clk);
    rst = 1'b0;
    repeat (600) begin
      @(negedge clk);
      if ($isunknown(reg_ack) || $isunknown(reg_reply) || $isunknown(stripe_load) ||
          $isunknown(stripe_done) || $isunknown(plan_valid) || $isunknown(quad_valid) ||
          $isunknown(knot_address) || $isunknown(gain) || $isunknown(offset) ||
          $isunknown(delay_taps) || $isunknown(stripe))
        errors++;
    end
    if (errors != 0) $display("FAIL: %0d cycles with unknown control outputs", errors);
    else $display("PASS: no unknown control output in 600 cycles after reset");
    $finish;
  end

endmodule
