// Walks one DELAYF to a target tap count
//
// After reset the DELAYF is loaded back to tap 0 with LOADN, and then it is
// stepped towards the target with one MOVE pulse every seven cycles. DIRECTION
// is set two cycles before MOVE rises and held until two cycles after it falls,
// because the DELAYF samples it on the MOVE edge.
module delay_stepper (
  input  logic       clk,
  input  logic       rst,
  input  logic [6:0] target,
  output logic       load_n,
  output logic       move,
  output logic       direction
);

  logic [6:0] current;
  logic [2:0] phase;
  logic       loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      current   <= '0;
      phase     <= '0;
      loaded    <= 1'b0;
      load_n    <= 1'b0;
      move      <= 1'b0;
      direction <= 1'b0;
    end else if (!loaded) begin
      phase <= phase + 1'b1;
      if (phase == 3'd3) load_n <= 1'b1;
      if (phase == 3'd7) loaded <= 1'b1;
    end else begin
      case (phase)
        3'd0: begin
          if (current != target) begin
            direction <= (target < current);
            phase     <= 3'd1;
          end
        end
        3'd2: begin
          move  <= 1'b1;
          phase <= 3'd3;
        end
        3'd4: begin
          move  <= 1'b0;
          phase <= 3'd5;
        end
        3'd6: begin
          current <= direction ? current - 1'b1 : current + 1'b1;
          phase   <= 3'd0;
        end
        default: phase <= phase + 1'b1;
      endcase
    end
  end

endmodule
