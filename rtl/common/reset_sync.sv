// Reset synchronizer: asserts at once, releases after three clean edges
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in,
  output logic [COPIES-1:0] rst_out
);

  (* async_reg = "true" *) logic [2:0] chain = 3'b111;

  (* keep *) always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) chain <= 3'b111;
    else        chain <= {chain[1:0], 1'b0};
  end

  assign rst_out[0] = chain[2];

  // A reset of high fanout takes more copies of the last stage, each for its
  // own part of the domain, so that no single net spans it. Keep stops
  // synthesis from merging them again.
  for (genvar i = 1; i < COPIES; i++) begin : g_copy
    (* async_reg = "true" *) logic copy = 1'b1;

    (* keep *) always_ff @(posedge clk or posedge rst_in) begin
      if (rst_in) copy <= 1'b1;
      else        copy <= chain[1];
    end

    assign rst_out[i] = copy;
  end

endmodule
