// Capture readout. An accepted request reads its records from the SDRAM in
// bursts of 8 words into a one-EBR buffer and sends them to the host port a
// byte at a time, high byte of each word first. A burst is only requested
// when the buffer has room for it and for every burst still in flight, so
// the read path never needs backpressure. A reset of the read path ends the
// readout with an abort beat.
module capture_readout
  import capture_pkg::*;
(
  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic        capture_active,
  input  logic        sdram_ready,
  input  logic        read_path_rst,
  output logic        busy,

  // Host port
  input  logic        readout_request,
  input  logic        readout_slot,
  input  logic [15:0] readout_first,
  input  logic [2:0]  readout_count,
  output logic        readout_accept,
  output logic        readout_refuse,

  output logic        record_valid,
  output logic [7:0]  record_data,
  output logic        record_end,
  output logic        record_abort,
  input  logic        record_ready,

  // SDRAM read port and returned words
  output logic        read_request,
  output logic [23:0] read_address,
  input  logic        read_accept,
  input  logic        word_valid,
  input  logic [15:0] word
);

  localparam int BUFFER_LOG2 = 9;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    ABORT
  } readout_state_t;

  readout_state_t state;
  logic [6:0]     bursts_left;
  logic [9:0]     words_left;
  logic [7:0]     record_word;
  logic [BUFFER_LOG2:0] reserved;
  logic           byte_low;
  logic           take_word;

  // Answer
  always_ff @(posedge sys_clk) begin
    readout_accept <= 1'b0;
    readout_refuse <= 1'b0;

    if (sys_rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (readout_request && !readout_accept && !readout_refuse) begin
            if (capture_active) begin
              readout_refuse <= 1'b1;
            end else if (sdram_ready) begin
              readout_accept <= 1'b1;
              state          <= read_path_rst ? ABORT : READ;
              read_address   <= {readout_slot, 23'd0}
                                + {1'b0, readout_first, 7'd0} + {5'd0, readout_first, 3'd0};
              bursts_left    <= {readout_count, 4'd0} + {4'd0, readout_count};
              words_left     <= {readout_count, 7'd0} + {4'd0, readout_count, 3'd0};
              record_word    <= '0;
            end
          end
        end

        READ: begin
          if (read_accept) begin
            read_address <= read_address + 24'd8;
            bursts_left  <= bursts_left - 7'd1;
          end
          if (take_word && byte_low) begin
            words_left  <= words_left - 10'd1;
            record_word <= record_word == 8'd135 ? '0 : record_word + 8'd1;
            if (words_left == 10'd1) state <= IDLE;
          end
          if (read_path_rst) state <= ABORT;
        end

        ABORT: begin
          if (record_ready) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign busy = state != IDLE;

  // Buffer, then the EBR output, then the head register, because the EBR's
  // clock-to-output is too slow to drive the byte stream
  logic [15:0]          storage [1 << BUFFER_LOG2];
  logic [BUFFER_LOG2:0] write_pointer, read_pointer;
  logic                 head_valid, ram_valid, fetch, move, word_done;
  logic [15:0]          head, ram_data;
  logic                 flush;

  assign flush     = state != READ;
  assign word_done = take_word && byte_low;

  always_ff @(posedge sys_clk) begin
    if (word_valid && state == READ) storage[write_pointer[BUFFER_LOG2-1:0]] <= word;
  end

  assign move  = ram_valid && (!head_valid || word_done);
  assign fetch = write_pointer != read_pointer && (!ram_valid || move);

  always_ff @(posedge sys_clk) begin
    if (fetch) ram_data <= storage[read_pointer[BUFFER_LOG2-1:0]];
    if (move)  head <= ram_data;
  end

  always_ff @(posedge sys_clk) begin
    if (sys_rst || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      ram_valid     <= 1'b0;
      head_valid    <= 1'b0;
      byte_low      <= 1'b0;
    end else begin
      if (word_valid) write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer <= read_pointer + 1'b1;
      if (fetch)     ram_valid <= 1'b1;
      else if (move) ram_valid <= 1'b0;
      if (move)           head_valid <= 1'b1;
      else if (word_done) head_valid <= 1'b0;
      if (take_word) byte_low <= !byte_low;
    end
  end

  // Room is reserved for a burst when it is requested and freed when its
  // words leave the buffer
  always_ff @(posedge sys_clk) begin
    if (sys_rst || flush) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (read_accept ? (BUFFER_LOG2 + 1)'(8) : '0)
                           - (word_done ? (BUFFER_LOG2 + 1)'(1) : '0);
    end
  end

  assign read_request = state == READ && bursts_left != '0
                        && reserved <= (BUFFER_LOG2 + 1)'((1 << BUFFER_LOG2) - 8);

  // Byte stream
  assign take_word    = state == READ && head_valid && record_ready;
  assign record_valid = state == READ && head_valid || state == ABORT;
  assign record_data  = state == ABORT ? 8'd0 : byte_low ? head[7:0] : head[15:8];
  assign record_end   = state == READ && byte_low && record_word == 8'd135;
  assign record_abort = state == ABORT;

endmodule
