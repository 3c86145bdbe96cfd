// RGMII receive front end in the eth_rx domain
//
// The DDR input registers give one byte per cycle. After the
// preamble and SFD every byte of the frame, FCS included, is written to the
// frame FIFO, and an end marker follows with the FCS result. A frame is cut
// short when the FIFO has only one entry left, so its end marker always fits,
// and the marker then says that the frame overflowed.
module rgmii_rx
  import eth_pkg::*;
#(
  parameter int DEPTH_LOG2 = 11
) (
  input  logic                rx_clk,
  input  logic                rx_rst,
  input  logic [7:0]          rx_data,
  input  logic [1:0]          rx_ctl,

  output logic                fifo_write,
  output logic [8:0]          fifo_data,
  input  logic [DEPTH_LOG2:0] fifo_level,

  output logic                frame_good,
  output logic                frame_bad,
  output logic                clock_divided
);

  // Byte, data valid and error from the two halves of each cycle
  logic [7:0] rx_byte;
  logic       rx_valid, rx_error;

  always_ff @(posedge rx_clk) begin
    rx_byte  <= rx_data;
    rx_valid <= rx_ctl[0];
    rx_error <= rx_ctl[0] ^ rx_ctl[1];
  end

  // Clock presence, counted in sys
  // The divider has no reset, so it keeps running through an eth_rx reset.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk) divider <= divider + 1'b1;

  assign clock_divided = divider[3];

  // Frame state
  typedef enum logic [1:0] {
    WAIT_IDLE,
    HUNT,
    DATA
  } rx_state_t;

  rx_state_t   state;
  logic [31:0] crc;
  logic        started, overflow, errored;
  logic        space_for_data, frame_ok;

  // The level trails the writes by up to four words here, and one entry
  // stays free for the end marker
  always_ff @(posedge rx_clk) begin
    if (rx_rst) space_for_data <= 1'b0;
    else        space_for_data <= (fifo_level < (DEPTH_LOG2 + 1)'((1 << DEPTH_LOG2) - 8));
  end

  assign frame_ok = !overflow && !errored && crc == FCS_RESIDUE;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      // A frame still in its preamble when the reset ends is received whole
      state      <= !rx_valid || rx_byte == 8'h55 ? HUNT : WAIT_IDLE;
      crc        <= '1;
      started    <= 1'b0;
      overflow   <= 1'b0;
      errored    <= 1'b0;
      fifo_write <= 1'b0;
      fifo_data  <= '0;
      frame_good <= 1'b0;
      frame_bad  <= 1'b0;
    end else begin
      fifo_write <= 1'b0;
      frame_good <= 1'b0;
      frame_bad  <= 1'b0;

      case (state)
        // After a reset we may be in the middle of a frame
        WAIT_IDLE: if (!rx_valid) state <= HUNT;

        HUNT: begin
          crc      <= '1;
          started  <= 1'b0;
          overflow <= 1'b0;
          errored  <= 1'b0;
          if (rx_valid) begin
            if (rx_byte == 8'hD5)      state <= DATA;
            else if (rx_byte != 8'h55) state <= WAIT_IDLE;
          end
        end

        default: begin
          if (rx_valid) begin
            crc <= crc32_byte(crc, rx_byte);
            if (rx_error) errored <= 1'b1;
            if (!overflow && space_for_data) begin
              fifo_write <= 1'b1;
              fifo_data  <= {1'b0, rx_byte};
              started    <= 1'b1;
            end else begin
              overflow <= 1'b1;
            end
          end else begin
            // End marker: bit 1 overflow, bit 0 good
            if (started) begin
              fifo_write <= 1'b1;
              fifo_data  <= {1'b1, 6'd0, overflow, frame_ok};
            end
            frame_good <= frame_ok;
            frame_bad  <= !frame_ok;
            state <= HUNT;
          end
        end
      endcase
    end
  end

endmodule
