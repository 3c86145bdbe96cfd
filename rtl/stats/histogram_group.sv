// Histograms of the eight beamlets of one group. The det side counts the raw
// pixels of a set number of lines on port A of each beamlet's EBR, and the
// core reads and clears the bins on port B. A bin is written on the same det
// edge that the saturation count takes its sample, so a clock stop or a reset
// can never leave an update in flight. The core's run level is the reset of
// the det side, so dropping it stops every update at once, even while the det
// clock is stopped.
module histogram_group (
  input  logic                det_clk,
  input  logic                det_rst,
  input  logic                run,
  input  logic [9:0]          lines,
  output logic                finished,

  input  logic                sample_valid,
  input  logic [7:0]          sample_index,
  input  logic [7:0][7:0]     sample_raw,
  input  logic [7:0][7:0]     early_raw,

  input  logic                core_clk,
  input  logic [7:0]          read_address,
  input  logic                read_clear,
  output logic [7:0][17:0]    read_q
);

  localparam int LANES = asm_pkg::GROUP_LANES;

  typedef enum logic [1:0] {
    ARMED,      // waiting for the next line start
    COUNTING,
    FINISHED,
    HALTED      // det reset during the run
  } hist_state_t;

  // Run level as the det side reset, asserted asynchronously
  logic stop;

  reset_sync u_stop (.clk(det_clk), .rst_in(!run), .rst_out(stop));

  // The receiver passes one more sample on the edge where its reset is first
  // seen, and the saturation count takes it. We let the same edges update the
  // bins and halt two edges later, once its valid output is low.
  logic det_rst_seen;

  sync_bit u_det_rst (.clk(det_clk), .rst(1'b0), .d(det_rst), .q(det_rst_seen));

  // Line selection
  hist_state_t state;
  logic [9:0]  line_count, line_target;
  logic        line_start, line_last, accept;

  assign line_start = sample_valid && sample_index == 8'd0;
  assign line_last  = sample_valid && sample_index == 8'd255;

  always_comb begin
    accept = 1'b0;
    case (state)
      ARMED:    accept = line_start && !stop;
      COUNTING: accept = sample_valid && !(line_start && line_count == line_target);
      default:  ;
    endcase
  end

  always_ff @(posedge det_clk or posedge stop) begin
    if (stop) begin
      state      <= ARMED;
      line_count <= '0;
    end else begin
      case (state)
        ARMED: begin
          if (line_start) begin
            state      <= COUNTING;
            line_count <= 10'd1;
          end
        end

        // A line cut short by a loss still counts as one of the lines
        COUNTING: begin
          if (line_count == line_target && (line_start || line_last)) state <= FINISHED;
          else if (line_start) line_count <= line_count + 10'd1;
        end

        default: ;
      endcase

      if (det_rst_seen) state <= HALTED;
    end
  end

  assign finished = state == FINISHED;

  // The core holds the line count for the whole run
  always_ff @(posedge det_clk) begin
    if (state == ARMED) line_target <= lines;
  end

  // Read, increment, write. Samples come at most every other det cycle, so
  // port A reads a sample's bin at the address of the cycle before it and
  // writes it on the sample's own edge.
  for (genvar l = 0; l < LANES; l++) begin : g_beamlet
    logic [17:0] update_q;

    histogram_memory u_memory (
      .update_clk(det_clk),
      .update_address(sample_valid ? sample_raw[l] : early_raw[l]),
      .update_write(accept),
      .update_data(update_q + 18'd1),
      .update_q(update_q),
      .read_clk(core_clk),
      .read_address(read_address),
      .read_clear(read_clear),
      .read_q(read_q[l])
    );
  end

endmodule
