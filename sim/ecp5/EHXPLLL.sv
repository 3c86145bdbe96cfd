// Simulation model of the ECP5 PLL
//
// The model measures the CLKI period on every rising edge and runs each
// enabled output at CLKI * CLKFB_DIV * (feedback divider) / (CLKI_DIV * output
// divider), so the outputs follow a drifting reference. Output edges are
// placed on absolute times, so rounding never accumulates, and each output is
// shifted by (CPHASE + FPHASE / 8) VCO periods, which gives the right phase
// between outputs but not against CLKI. LOCK rises 64 reference cycles after
// the reference starts or RST falls (+pll_lock_cycles=N changes the count).
// LOCK falls and the outputs stop while RST is high or when no CLKI edge has
// come for four periods.
//
// The state is real-valued and updated with blocking assignments, delays are
// only known at run time, and the dynamic phase, standby, output enable and
// external feedback inputs are not modelled, nor the parameters that only
// matter to the bitstream.

// Lint waivers
/* verilator lint_off PROCASSINIT */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module EHXPLLL #(
  parameter int    CLKI_DIV = 1,
  parameter int    CLKFB_DIV = 1,
  parameter int    CLKOP_DIV = 8,
  parameter int    CLKOS_DIV = 8,
  parameter int    CLKOS2_DIV = 8,
  parameter int    CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE = 0,
  parameter int    CLKOS_CPHASE = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE = 0,
  parameter int    CLKOS_FPHASE = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string CLKOP_TRIM_POL = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter int    PLL_LOCK_MODE = 0,
  parameter int    PLL_LOCK_DELAY = 200,
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string REFIN_RESET = "DISABLED",
  parameter string SYNC_ENABLE = "DISABLED",
  parameter string INT_LOCK_STICKY = "ENABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);


  timeunit 1ns;
  timeprecision 1fs;

  function automatic int feedback_divider();
    case (FEEDBK_PATH)
      "CLKOP", "INT_OP":   return CLKOP_DIV;
      "CLKOS", "INT_OS":   return CLKOS_DIV;
      "CLKOS2", "INT_OS2": return CLKOS2_DIV;
      "CLKOS3", "INT_OS3": return CLKOS3_DIV;
      default:             return CLKOP_DIV;
    endcase
  endfunction

  int lock_cycles = 64;

  initial begin
    void'($value$plusargs("pll_lock_cycles=%d", lock_cycles));
  end

  // Reference tracking
  realtime reference_period = 0.0;
  realtime last_edge = 0.0;
  realtime vco_period = 0.0;
  realtime start_time = 0.0;
  int      good_edges = 0;
  logic    locked = 1'b0;
  logic    running = 1'b0;
  logic    stalled = 1'b0;
  logic    active;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      good_edges = 0;
      locked     = 1'b0;
      running    = 1'b0;
      last_edge  = 0.0;
    end else begin
      if (last_edge > 0.0 && reference_period > 0.0 &&
          ($realtime - last_edge) > 4.0 * reference_period) begin
        good_edges = 0;
        locked     = 1'b0;
        running    = 1'b0;
        last_edge  = 0.0;
      end
      if (last_edge > 0.0) begin
        reference_period = $realtime - last_edge;
        vco_period = reference_period * CLKI_DIV / (CLKFB_DIV * feedback_divider());
        // The ECP5 VCO runs from 400 to 800 MHz, so a setting outside that
        // range cannot lock on the device and stops the simulation.
        if (vco_period < 1.25ns * 0.999 || vco_period > 2.5ns * 1.001)
          $fatal(1, "EHXPLLL %m: VCO at %0.1f MHz is outside 400 to 800 MHz", 1.0us / vco_period);
        if (good_edges < lock_cycles) good_edges = good_edges + 1;
      end
      last_edge = $realtime;
      if (good_edges >= 2 && !running) begin
        running    = 1'b1;
        start_time = $realtime;
      end
      if (good_edges >= lock_cycles) locked = 1'b1;
    end
  end

  // Reference loss
  always begin
    if (reference_period > 0.0) #(reference_period);
    else                        #1;
    stalled = running && ($realtime - last_edge) > 4.0 * reference_period;
  end

  assign active = running && !stalled;

  // Output settings by index: CLKOP, CLKOS, CLKOS2, CLKOS3
  function automatic int output_divider(input int n);
    case (n)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic real output_phase(input int n);
    case (n)
      0:       return CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
      1:       return CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
      2:       return CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
      default: return CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  function automatic bit output_enabled(input int n);
    case (n)
      0:       return CLKOP_ENABLE == "ENABLED";
      1:       return CLKOS_ENABLE == "ENABLED";
      2:       return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  // Outputs, each on absolute edge times from start_time
  logic    level [4];
  realtime next_edge [4];

  initial begin
    for (int n = 0; n < 4; n++) begin
      level[n]     = 1'b0;
      next_edge[n] = 0.0;
    end
  end

  task automatic run_output(input int n);
    if (!output_enabled(n) || !active) begin
      level[n] = 1'b0;
      @(posedge active);
      next_edge[n] = start_time + output_phase(n) * vco_period;
      while (next_edge[n] < $realtime) next_edge[n] = next_edge[n] + vco_period * output_divider(n);
    end else begin
      if (next_edge[n] > $realtime) #(next_edge[n] - $realtime);
      if (active) begin
        level[n] = !level[n];
        next_edge[n] = next_edge[n] + vco_period * output_divider(n) / 2.0;
      end
    end
  endtask

  always run_output(0);
  always run_output(1);
  always run_output(2);
  always run_output(3);

  assign CLKOP    = level[0];
  assign CLKOS    = level[1];
  assign CLKOS2   = level[2];
  assign CLKOS3   = level[3];
  assign LOCK     = locked && !stalled;
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule
