// Unit testbench of line_buffer: bank mapping, both write clocks, read latency
`timescale 1ns / 1ps

module line_buffer_tb;

  logic [1:0] write_clk = '0;
  asm_pkg::line_write_t [1:0] write;
  logic read_clk = 1'b0;
  logic [15:0][3:0] read_enable = '0;
  logic [15:0][3:0][8:0] read_address = '0;
  logic [15:0][3:0][35:0] read_data;

  line_buffer dut (.write_clk, .write, .read_clk, .read_enable, .read_address, .read_data);

  always #6.25 write_clk[0] = ~write_clk[0];
  always #6.19 write_clk[1] = ~write_clk[1];
  always #5.55 read_clk = ~read_clk;

  logic [35:0] expected [16][32][64];
  bit          known [16][32][64];
  int errors = 0;
  int reads = 0;

  task automatic write_lines(input int group, input int first_slot, input int slots);
    for (int s = first_slot; s < first_slot + slots; s++)
      for (int w = 0; w < 64; w++) begin
        asm_pkg::line_write_t word;
        @(posedge write_clk[group]);
        while ($urandom_range(0, 3) == 0) begin
          write[group] <= '0;
          @(posedge write_clk[group]);
        end
        word.enable = 1'b1;
        word.slot = 5'(s);
        word.word = 6'(w);
        for (int l = 0; l < 8; l++) begin
          word.data[l] = {4'($urandom), 32'($urandom)};
          expected[8 * group + l][s][w] = word.data[l];
          known[8 * group + l][s][w] = 1'b1;
        end
        write[group] <= word;
      end
    @(posedge write_clk[group]);
    write[group] <= '0;
    repeat (4) @(posedge write_clk[group]);
  endtask

  // Random reads on every bank, checked two cycles later
  typedef struct {
    bit valid;
    int slot;
    int word;
  } pending_t;

  // A request made at one edge is sampled at the next, so its data is seen
  // three edges after it was made
  pending_t pending [3][16][4];
  bit reading = 1'b0;

  always @(posedge read_clk) begin
    for (int b = 0; b < 16; b++)
      for (int k = 0; k < 4; k++) begin
        pending_t request;
        if (pending[2][b][k].valid) begin
          automatic int s = pending[2][b][k].slot;
          automatic int w = pending[2][b][k].word;
          reads++;
          if (read_data[b][k] !== expected[b][s][w]) begin
            errors++;
            $display("ERROR %0t: beamlet %0d bank %0d slot %0d word %0d read %h, expected %h",
                     $time, b, k, s, w, read_data[b][k], expected[b][s][w]);
          end
        end
        pending[2][b][k] = pending[1][b][k];
        pending[1][b][k] = pending[0][b][k];
        request.valid = reading && $urandom_range(0, 1) == 1;
        request.slot = 2 * $urandom_range(0, 15) + k / 2;
        request.word = 2 * $urandom_range(0, 31) + k % 2;
        if (request.valid && !known[b][request.slot][request.word]) request.valid = 1'b0;
        pending[0][b][k] = request;
        read_enable[b][k] <= request.valid;
        read_address[b][k] <= 9'((request.slot / 2) * 32 + request.word / 2);
      end
  end

  initial begin
    write = '0;
    repeat (4) @(posedge read_clk);

    // Both groups at once on their own clocks
    fork
      write_lines(0, 0, 32);
      write_lines(1, 0, 32);
    join

    reading = 1'b1;
    repeat (3000) @(posedge read_clk);

    // Rewrite some slots while reading others
    reading = 1'b0;
    repeat (4) @(posedge read_clk);
    fork
      write_lines(0, 5, 3);
      write_lines(1, 20, 2);
    join
    reading = 1'b1;
    repeat (3000) @(posedge read_clk);
    reading = 1'b0;
    repeat (4) @(posedge read_clk);

    $display("line_buffer_tb: %0d reads, %0d errors", reads, errors);
    if (reads < 10000) $fatal(1, "line_buffer_tb FAILED: too few reads");
    if (errors != 0) $fatal(1, "line_buffer_tb FAILED");
    $display("line_buffer_tb PASSED");
    $finish;
  end

endmodule
