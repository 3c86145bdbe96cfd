// Receiver of one detector group. The frame lane is searched bit by bit for
// the sync word, which fixes the byte boundary of all nine lanes, and from
// then on the frame bytes are parsed as line headers while the data bytes,
// delayed by four bytes to line pixel 0 up with the end of the sync word,
// become pixels. Each pixel gets its beamlet's gain and offset and four go
// into one line buffer word. A line is written only once the core has cleared
// the group's tags, and its end event waits for the CRC block of the next
// header.
module det_receiver (
  input  logic                  det_clk,
  input  logic                  det_rst,
  input  logic [8:0][3:0]       nibble,

  input  logic [7:0][15:0]      gain,
  input  logic [7:0][9:0]       offset,

  output asm_pkg::line_write_t  write,

  output logic                  sample_valid,
  output logic [7:0]            sample_index,
  output logic [7:0][7:0]       sample_raw,
  output logic [7:0][7:0]       early_raw,
  output logic [7:0]            sample_saturated,

  output logic                  event_valid,
  output asm_pkg::line_event_t  line_event,
  output logic [7:0][15:0]      event_crc,
  output logic [7:0]            event_crc_match,
  output logic                  event_index_assumed,

  output logic                  relock_request,
  output logic [31:0]           relock_line,
  input  logic                  relock_ack,
  input  logic                  relock_accept,
  input  logic                  window_reset,

  output logic                  aligned,
  output logic                  locked,
  /* verilator lint_off PROCASSINIT */
  output logic                  header_error = 1'b0
  /* verilator lint_on PROCASSINIT */
);

  localparam int LANES = asm_pkg::GROUP_LANES;
  localparam logic [31:0] SYNC_WORD = 32'hF6F6_2828;

  typedef enum logic [1:0] {
    SEARCH,   // bit search for the sync word
    HUNT,     // byte aligned, waiting for two good consecutive headers
    WAIT,     // line index known, waiting for the core to clear the tags
    LOCKED    // writing lines
  } lock_state_t;

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--) begin
      c = {c[14:0], 1'b0} ^ ((c[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    end
    return c;
  endfunction

  // The window reset comes with a core reset, which clears the tags, and
  // while the core sees our clock stopped. Either way we start over as after
  // a det reset.
  logic rst;
  assign rst = det_rst || window_reset;

  lock_state_t state;
  logic        loss;

  // Gain and offset from core registers
  logic [7:0][15:0] gain_sync;
  logic [7:0][9:0]  offset_sync;

  sync_bit #(.WIDTH(LANES * 16)) u_gain_sync (
    .clk(det_clk), .rst(rst), .d(gain), .q(gain_sync)
  );

  sync_bit #(.WIDTH(LANES * 10)) u_offset_sync (
    .clk(det_clk), .rst(rst), .d(offset), .q(offset_sync)
  );

  // A write can catch the synchronizer between old and new bits for a cycle,
  // so a line takes new values only once two samples in a row agree
  logic [7:0][15:0] gain_previous;
  logic [7:0][9:0]  offset_previous;
  logic             calibration_settled;

  always_ff @(posedge det_clk) begin
    gain_previous       <= gain_sync;
    offset_previous     <= offset_sync;
    calibration_settled <= gain_sync == gain_previous && offset_sync == offset_previous;
  end

  // Input register and bit history, newest bit in bit 0
  logic [8:0][3:0]       nibble_q;
  logic [34:0]           frame_history;
  logic [LANES-1:0][10:0] data_history;

  always_ff @(posedge det_clk) begin
    nibble_q      <= nibble;
    frame_history <= {frame_history[30:0], nibble_q[8]};
    for (int l = 0; l < LANES; l++) data_history[l] <= {data_history[l][6:0], nibble_q[l]};
  end

  // Sync search over the four bit positions of this cycle
  logic [3:0] sync_match;
  logic [1:0] match_offset;

  always_comb begin
    match_offset = '0;
    for (int k = 0; k < 4; k++) begin
      sync_match[k] = frame_history[k +: 32] == SYNC_WORD;
      if (sync_match[k]) match_offset = 2'(k);
    end
  end

  logic search_hit;
  assign search_hit = state == SEARCH && |sync_match;

  // Bit slip and byte strobe
  logic       byte_phase;
  logic [1:0] bit_offset;
  logic       byte_strobe;

  always_ff @(posedge det_clk) begin
    if (rst) begin
      byte_phase <= 1'b0;
      bit_offset <= '0;
    end else if (search_hit) begin
      byte_phase <= 1'b0;
      bit_offset <= match_offset;
    end else begin
      byte_phase <= ~byte_phase;
    end
  end

  assign byte_strobe = byte_phase && state != SEARCH;

  logic                  byte_valid;
  logic [7:0]            frame_byte;
  logic [LANES-1:0][7:0] data_byte;

  always_ff @(posedge det_clk) begin
    byte_valid <= !rst && byte_strobe;
    frame_byte <= frame_history[6'(bit_offset) +: 8];
    for (int l = 0; l < LANES; l++) data_byte[l] <= data_history[l][4'(bit_offset) +: 8];
  end

  // Frame parser
  logic        in_line;
  logic [7:0]  position;
  logic [7:0]  next_position;
  logic [1:0]  sync_progress;
  logic [7:0]  expected_sync;
  logic [15:0] header_crc;
  logic [7:0]  held_byte;
  logic [31:0] received_index;
  logic [31:0] received_stage;
  logic [LANES-1:0][15:0] previous_crc;
  logic [LANES-1:0]       crc_match;
  logic [LANES-1:0][15:0] received_crc;

  logic line_start, header_done, header_good, gap_error;

  assign next_position = position + 8'd1;
  assign expected_sync = sync_progress[1] ? 8'h28 : 8'hF6;

  always_ff @(posedge det_clk) begin
    line_start  <= 1'b0;
    header_done <= 1'b0;
    gap_error   <= 1'b0;

    if (byte_valid && in_line) begin
      position <= next_position;
      if (next_position == 8'd255) in_line <= 1'b0;

      if (next_position >= 8'd4 && next_position <= 8'd7)
        received_index <= {received_index[23:0], frame_byte};
      if (next_position >= 8'd8 && next_position <= 8'd11)
        received_stage <= {received_stage[23:0], frame_byte};
      if (next_position >= 8'd4 && next_position <= 8'd29)
        header_crc <= crc16_byte(header_crc, frame_byte);

      // CRC block, compared lane by lane as it arrives
      if (next_position >= 8'd14 && next_position <= 8'd30 && !next_position[0])
        held_byte <= frame_byte;
      if (next_position >= 8'd15 && next_position <= 8'd29 && next_position[0])
        crc_match <= {previous_crc[0] == {held_byte, frame_byte}, crc_match[LANES-1:1]};
      if (next_position >= 8'd15 && next_position <= 8'd29 && next_position[0])
        received_crc <= {{held_byte, frame_byte}, received_crc[LANES-1:1]};

      if (next_position == 8'd31) begin
        header_done <= 1'b1;
        header_good <= header_crc == {held_byte, frame_byte};
      end
    end else if (byte_valid) begin
      if (frame_byte == expected_sync) begin
        sync_progress <= sync_progress + 2'd1;
        if (sync_progress == 2'd3) begin
          line_start <= 1'b1;
          in_line    <= 1'b1;
          position   <= 8'd3;
          header_crc <= 16'hFFFF;
        end
      end else if (frame_byte != 8'h00 || sync_progress != 2'd0) begin
        gap_error     <= 1'b1;
        sync_progress <= '0;
      end
    end

    // The search found byte 3 of a line
    if (search_hit) begin
      in_line    <= 1'b1;
      position   <= 8'd3;
      header_crc <= 16'hFFFF;
    end

    if (rst || state == SEARCH && !search_hit) begin
      in_line       <= 1'b0;
      sync_progress <= '0;
      line_start    <= 1'b0;
      header_done   <= 1'b0;
      gap_error     <= 1'b0;
    end
  end

  // Pixel delay and emission
  logic [3:0][LANES-1:0][7:0] data_delay;
  logic                       pixel_active;
  logic [7:0]                 pixel_count;
  logic                       pixel_write;
  logic [4:0]                 pixel_slot;
  logic [31:0]                line_index;

  logic                  emit_valid;
  logic                  emit_write;
  logic [4:0]            emit_slot;
  logic [7:0]            emit_index;
  logic [LANES-1:0][7:0] emit_raw;
  logic [7:0][15:0]      gain_line;
  logic [7:0][9:0]       offset_line;

  always_ff @(posedge det_clk) begin
    emit_valid <= 1'b0;

    if (byte_valid) data_delay <= {data_delay[2:0], data_byte};

    if (byte_valid && pixel_active) begin
      emit_valid  <= 1'b1;
      emit_write  <= pixel_write && state == LOCKED && !loss;
      emit_slot   <= pixel_slot;
      emit_index  <= pixel_count;
      emit_raw    <= data_delay[3];
      pixel_count <= pixel_count + 8'd1;
      if (pixel_count == 8'd255) pixel_active <= 1'b0;

      // Gain and offset are taken with the first pixel, two cycles after
      // line start, because the last pixels of the line before are still in
      // flight at the start.
      if (pixel_count == 8'd0 && calibration_settled) begin
        gain_line   <= gain_previous;
        offset_line <= offset_previous;
      end
    end

    if (line_start) begin
      pixel_active <= 1'b1;
      pixel_count  <= '0;
      pixel_write  <= state == LOCKED;
      pixel_slot   <= 5'(line_index + 32'd1);
    end

    if (rst || state == SEARCH) begin
      pixel_active <= 1'b0;
      emit_valid   <= 1'b0;
    end
  end

  // Line CRC of the raw pixels
  logic [LANES-1:0][15:0] line_crc;
  logic                   previous_written;
  logic                   crc_rotate;

  assign crc_rotate = byte_valid && in_line && next_position >= 8'd15
                      && next_position <= 8'd29 && next_position[0];

  always_ff @(posedge det_clk) begin
    if (emit_valid) begin
      for (int l = 0; l < LANES; l++)
        line_crc[l] <= crc16_byte(emit_index == 8'd0 ? 16'hFFFF : line_crc[l], emit_raw[l]);
    end

    if (emit_valid && emit_index == 8'd255) begin
      for (int l = 0; l < LANES; l++) previous_crc[l] <= crc16_byte(line_crc[l], emit_raw[l]);
    end else if (crc_rotate) begin
      previous_crc <= {previous_crc[0], previous_crc[LANES-1:1]};
    end

    if (rst || header_done)                        previous_written <= 1'b0;
    else if (emit_valid && emit_index == 8'd255)   previous_written <= emit_write;
  end

  // Line index, lock state and relock handshake
  logic        have_candidate;
  logic        header_bad_last;
  logic        current_good;
  logic [31:0] current_stage;
  logic        aborted;
  logic        sequence_ok;
  logic        second_bad, down_next;

  // The second bad header in a row is a sync loss, but the line before it was
  // already failed by the first one and still has to be reported and counted
  assign second_bad = header_done && !header_good && header_bad_last && previous_written;

  assign sequence_ok = header_good ? received_index == line_index : !header_bad_last;
  assign loss = (state != SEARCH) && (gap_error || header_done && state != HUNT && !sequence_ok);

  always_ff @(posedge det_clk) begin
    event_valid  <= 1'b0;
    header_error <= header_done && !header_good;

    if (down_next) begin
      down_next       <= 1'b0;
      event_valid     <= 1'b1;
      line_event.kind <= asm_pkg::EVENT_DOWN;
    end

    if (line_start) line_index <= line_index + 32'd1;

    if (header_done && state != HUNT && sequence_ok) begin
      header_bad_last <= !header_good;
      current_good    <= header_good;
      current_stage   <= received_stage;
    end

    // Handshake
    if (relock_request && relock_ack) begin
      relock_request <= 1'b0;
      aborted        <= 1'b0;
      if (relock_accept && (aborted || loss || line_start || line_index != relock_line)) begin
        event_valid     <= 1'b1;
        line_event.kind <= asm_pkg::EVENT_DOWN;
      end
    end

    case (state)
      SEARCH: begin
        if (search_hit) begin
          state          <= HUNT;
          have_candidate <= 1'b0;
        end
      end

      HUNT: begin
        if (header_done) begin
          have_candidate <= header_good;
          if (header_good) line_index <= received_index;
          if (header_good && have_candidate && received_index == line_index
              && !relock_request && !relock_ack) begin
            state           <= WAIT;
            relock_request  <= 1'b1;
            relock_line     <= received_index;
            header_bad_last <= 1'b0;
            current_good    <= 1'b1;
          end
        end
      end

      // We write from the line after the relocked one, so an answer that
      // comes after that line has started is taken back with a down event.
      WAIT: begin
        if (relock_request && relock_ack && !loss) begin
          if (relock_accept && !line_start && line_index == relock_line) begin
            state <= LOCKED;
          end else begin
            state          <= HUNT;
            have_candidate <= 1'b0;
          end
        end
      end

      LOCKED: begin
        if (line_start) begin
          event_valid        <= 1'b1;
          line_event.kind    <= asm_pkg::EVENT_START;
          line_event.line    <= line_index + 32'd1;
          line_event.crc_pass <= '0;
          line_event.stage   <= '0;
        end

        if (header_done && sequence_ok && previous_written) begin
          event_valid         <= 1'b1;
          line_event.kind     <= asm_pkg::EVENT_END;
          line_event.line     <= line_index - 32'd1;
          line_event.crc_pass <= crc_match & {LANES{header_good && current_good}};
          line_event.stage    <= current_stage;
          event_crc           <= received_crc;
          event_crc_match     <= crc_match & {LANES{header_good}};
          event_index_assumed <= !current_good;
        end

        if (second_bad) begin
          event_valid         <= 1'b1;
          line_event.kind     <= asm_pkg::EVENT_END;
          line_event.line     <= line_index - 32'd1;
          line_event.crc_pass <= '0;
          line_event.stage    <= current_stage;
          event_crc           <= received_crc;
          event_crc_match     <= '0;
          event_index_assumed <= 1'b1;
        end

        if (loss && second_bad) begin
          down_next <= 1'b1;
        end else if (loss) begin
          event_valid     <= 1'b1;
          line_event.kind <= asm_pkg::EVENT_DOWN;
        end
      end
    endcase

    // A loss while the request is out leaves the handshake to finish
    if (loss) begin
      state <= SEARCH;
      if (state == WAIT && !(relock_request && relock_ack)) aborted <= 1'b1;
    end

    if (rst) begin
      state           <= SEARCH;
      relock_request  <= 1'b0;
      aborted         <= 1'b0;
      event_valid     <= 1'b0;
      header_error    <= 1'b0;
      have_candidate  <= 1'b0;
      header_bad_last <= 1'b0;
      down_next       <= 1'b0;
    end
  end

  assign aligned = state != SEARCH;
  assign locked  = state == LOCKED;

  // Gain, offset and saturation
  logic                   product_valid, product_write;
  logic [4:0]             product_slot;
  logic [7:0]             product_index;
  logic [LANES-1:0][7:0]  product_raw;
  logic [LANES-1:0][23:0] product;

  always_ff @(posedge det_clk) begin
    product_valid <= emit_valid && !rst;
    product_write <= emit_write && !loss;
    product_slot  <= emit_slot;
    product_index <= emit_index;
    product_raw   <= emit_raw;
    for (int l = 0; l < LANES; l++) product[l] <= emit_raw[l] * gain_line[l];
  end

  // The statistics count corrected pixels and header errors from the first det
  // clock edge on, before this domain's reset has acted, so both flops start
  // from their configuration value
  /* verilator lint_off PROCASSINIT */
  logic                  corrected_valid = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic                  corrected_write;
  logic [4:0]            corrected_slot;
  logic [7:0]            corrected_index;
  logic [LANES-1:0][7:0] corrected_raw;
  logic [LANES-1:0][8:0] corrected;
  logic [LANES-1:0]      saturated;

  always_ff @(posedge det_clk) begin
    corrected_valid <= product_valid && !rst;
    corrected_write <= product_write && !loss;
    corrected_slot  <= product_slot;
    corrected_index <= product_index;
    corrected_raw   <= product_raw;
    for (int l = 0; l < LANES; l++) begin
      logic signed [13:0] value;
      value = $signed({3'b000, 11'((product[l] + 24'd4096) >> 13)}) + 14'(signed'(offset_line[l]));
      corrected[l] <= value < 0 ? 9'd0 : value > 511 ? 9'd511 : value[8:0];
      saturated[l] <= value < 0 || value > 511 || product_raw[l] == 8'd255;
    end
  end

  assign sample_valid     = corrected_valid && corrected_write;
  assign sample_index     = corrected_index;
  assign sample_raw       = corrected_raw;
  assign early_raw        = product_raw;
  assign sample_saturated = saturated;

  // Word packing, pixel 4w in bits 8 to 0
  asm_pkg::line_write_t packed_word;

  always_ff @(posedge det_clk) begin
    packed_word.enable <= corrected_valid && corrected_write && corrected_index[1:0] == 2'd3 && !loss;
    packed_word.slot   <= corrected_slot;
    packed_word.word   <= corrected_index[7:2];
    if (corrected_valid) begin
      for (int l = 0; l < LANES; l++)
        packed_word.data[l] <= {corrected[l], packed_word.data[l][35:9]};
    end
    if (rst) packed_word.enable <= 1'b0;
  end

  // Three stages towards the line buffers near the centre. Words still in
  // flight at a loss are dropped, so nothing is written after the down event.
  asm_pkg::line_write_t [2:0] write_pipe;

  always_ff @(posedge det_clk) begin
    write_pipe <= {write_pipe[1:0], packed_word};
    if (rst || loss) begin
      for (int i = 0; i < 3; i++) write_pipe[i].enable <= 1'b0;
    end
  end

  assign write = write_pipe[2];

endmodule
