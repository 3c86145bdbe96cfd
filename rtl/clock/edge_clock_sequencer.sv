// Start-up sequence of one edge clock and its divided clock
//
// While hold is high the ECLKSYNCB is stopped and the CLKDIVF and the DDR
// registers are in reset. After hold falls we release the DDR reset with the
// edge clock still stopped, then restart the edge clock, so the divider and
// every gearing register start on the same edge clock phase. The domain's
// logic reset is released last.

// Power-up values are loaded at configuration
/* verilator lint_off PROCASSINIT */
module edge_clock_sequencer #(
  parameter int STEP_CYCLES = 8
) (
  input  logic osc_clk,
  input  logic hold,
  output logic stop = 1'b1,
  output logic ddr_reset = 1'b1,
  output logic logic_reset = 1'b1
);

  typedef enum logic [1:0] {
    STOPPED,
    DIVIDER_RELEASED,
    CLOCK_STARTED,
    RUNNING
  } state_t;

  state_t state = STOPPED;
  logic [$clog2(STEP_CYCLES)-1:0] count = '0;
  logic count_done;

  assign count_done = (count == $bits(count)'(STEP_CYCLES - 1));

  always_ff @(posedge osc_clk) begin
    if (hold) begin
      state <= STOPPED;
      count <= '0;
    end else if (state != RUNNING) begin
      count <= count + 1'b1;
      if (count_done) begin
        count <= '0;
        case (state)
          STOPPED:          state <= DIVIDER_RELEASED;
          DIVIDER_RELEASED: state <= CLOCK_STARTED;
          default:          state <= RUNNING;
        endcase
      end
    end
  end

  // Registered controls
  always_ff @(posedge osc_clk) begin
    stop        <= hold || (state == STOPPED) || (state == DIVIDER_RELEASED);
    ddr_reset   <= hold || (state == STOPPED);
    logic_reset <= hold || (state != RUNNING);
  end

endmodule
/* verilator lint_on PROCASSINIT */
