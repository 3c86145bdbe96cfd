// Self-checking testbench of interp_lane against vectors from interp_vectors.py
module interp_lane_tb;

  localparam int COUNT = 4000;

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = ~clk;

  logic [127:0] vectors [COUNT];
  string        vector_file;

  logic                 in_valid;
  logic [1:0][3:0][8:0] in_pixel;
  logic [1:0][6:0]      in_fx, in_fy;
  logic [5:0]           in_weight;
  logic                 in_flagged;
  logic [15:0]          in_side;
  logic                 out_valid;
  logic [7:0]           out_pixel;
  logic [15:0]          out_side;
  logic                 busy;

  interp_lane #(.SIDE_WIDTH(16)) dut (.*);

  int sent = 0, checked = 0, errors = 0;

  // Stimulus with random gaps
  always_ff @(posedge clk) begin
    if (rst || sent == COUNT || ($urandom % 5) == 0) begin
      in_valid <= 1'b0;
    end else begin
      logic [127:0] v;
      v = vectors[sent];
      in_valid   <= 1'b1;
      in_flagged <= v[114];
      in_weight  <= v[113:108];
      in_fx[0]   <= v[107:101];
      in_fy[0]   <= v[100:94];
      in_fx[1]   <= v[93:87];
      in_fy[1]   <= v[86:80];
      for (int i = 0; i < 8; i++) in_pixel[i / 4][i % 4] <= v[79 - 9 * i -: 9];
      in_side    <= 16'(sent);
      sent       <= sent + 1;
    end
  end

  // Check
  always_ff @(posedge clk) begin
    if (out_valid) begin
      logic [7:0] expected;
      expected = vectors[out_side][7:0];
      if (out_side != 16'(checked) || out_pixel !== expected) begin
        if (errors < 10)
          $display("ERROR vector %0d (side %0d): pixel %0d, expected %0d",
                   checked, out_side, out_pixel, expected);
        errors <= errors + 1;
      end
      checked <= checked + 1;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) $fatal(1, "no +vectors= given");
    $readmemh(vector_file, vectors);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (checked == COUNT);
    repeat (2) @(posedge clk);
    if (errors != 0) $fatal(1, "RESULT interp_lane: FAIL, %0d of %0d pixels wrong", errors, checked);
    $display("RESULT interp_lane: %0d pixels exact", checked);
    $finish;
  end

  initial begin
    #1ms;
    $display("RESULT interp_lane: FAIL, time-out after %0d pixels", checked);
    $fatal(1);
  end

endmodule
