// Comparator link transmitter: row FIFO, header FIFO and framer
//
// The core writes each half row as quads (the first carrying a start marker)
// followed by its header. Rows cross into the link clock in a 4-row EBR FIFO
// and headers in a small header FIFO. The framer sends each row as a 653-word
// packet: 12 header words with the header CRC, 640 pixel words regeared from
// quads at three pixels a word, and a word with the payload CRC.
//
// A row is only taken when it has a free row credit. After a reset the writer
// drops quads until the next start marker and headers that close no row. A
// row whose quad count does not match its header goes out as INVALID with
// zero pixels, and so does a row whose first word lacks its marker, while the
// reader skips to the next marker. A partial row never goes out under a valid
// header.
module link_tx
  import asm_pkg::*;
#(
  parameter logic LINK = 1'b0
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        write_rst,

  input  logic        quad_valid,
  input  logic        quad_start,
  input  logic [31:0] quad_data,
  input  logic        header_valid,
  input  row_header_t header,
  output logic        link_ready,
  output logic [2:0]  row_credits,
  output logic        packet_sent,

  input  logic        link_clk,
  input  logic        link_rst,
  output logic [23:0] word,
  output logic [3:0]  frame
);

  localparam int ROW_SLOTS = 4;
  localparam int PIXEL_WORDS = 640;

  typedef struct packed {
    logic        discard;   // orphaned row: drop its words, send nothing
    logic        broken;    // quad count wrong: send as INVALID
    logic [8:0]  count;     // words of this row in the row FIFO
    logic [7:0]  flags;
    logic [15:0] sid;
    logic [31:0] row;
    logic [31:0] column_origin;
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] stage;
    logic [15:0] mask;
  } header_entry_t;

  // Core side

  logic [2:0] rows_started, rows_done_gray, rows_done_gray_sync, rows_done_at_core;
  logic [2:0] rows_in_flight;
  logic       in_row, row_broken;
  logic [8:0] row_count;

  logic          row_write, row_full;
  logic [32:0]   row_write_data;
  logic          entry_write, entry_full;
  header_entry_t entry_write_data;

  function automatic logic [2:0] gray_to_bin3(input logic [2:0] g);
    return {g[2], g[2] ^ g[1], g[2] ^ g[1] ^ g[0]};
  endfunction

  sync_bit #(.WIDTH(3)) u_rows_done_sync (
    .clk(core_clk), .rst(write_rst), .d(rows_done_gray), .q(rows_done_gray_sync)
  );

  assign rows_done_at_core = gray_to_bin3(rows_done_gray_sync);
  assign rows_in_flight    = rows_started - rows_done_at_core;

  // The reset rises asynchronously, so the packer and the scheduler see it
  // only through this synchronizer, whose last flop is their one sample.
  // Quads and headers of the two cycles it lags go to a FIFO in reset,
  // which drops them.
  sync_bit u_ready_sync (.clk(core_clk), .rst(1'b0), .d(!write_rst), .q(link_ready));

  always_ff @(posedge core_clk) begin
    if (write_rst) row_credits <= '0;
    else           row_credits <= 3'(ROW_SLOTS) - rows_in_flight;
  end

  // Per-cycle decisions, in wire order: a plain quad of the open row, then a
  // header, then a quad that starts the next row. The row's count is kept
  // beside count + 1 and two comparisons, so the closing checks are
  // selections rather than adders.
  logic continue_quad, close_row, empty_row, orphan_row, start_row, drop_quad, take_quad_in;
  logic [8:0] closed_count, row_count_plus;
  logic       count_full, count_last, closed_full, claim_matches;
  logic [2:0] credits_now, credits_used;

  always_comb begin
    credits_now   = 3'(ROW_SLOTS) - rows_in_flight;
    continue_quad = quad_valid && !quad_start && in_row;
    drop_quad     = continue_quad && (row_full || count_full);
    take_quad_in  = continue_quad && !drop_quad;
    closed_count  = take_quad_in ? row_count_plus : row_count;
    closed_full   = take_quad_in ? count_last : count_full;
    claim_matches = take_quad_in ? (header.quads_written == row_count_plus) :
                                   (header.quads_written == row_count);
    close_row     = header_valid && in_row;
    empty_row     = header_valid && !in_row && header.quads_written == '0 && credits_now != '0;
    orphan_row    = quad_valid && quad_start && in_row && !header_valid;
    credits_used  = 3'(empty_row);
    start_row     = quad_valid && quad_start && (credits_now > credits_used) && !row_full &&
                    !entry_full;
  end

  assign row_write      = (continue_quad && !drop_quad) || start_row;
  assign row_write_data = {start_row, quad_data};

  // The header entry is written one cycle after its row's last quad at the
  // earliest, which keeps the count check off the FIFO's write port
  always_ff @(posedge core_clk) begin
    if (write_rst) begin
      entry_write      <= 1'b0;
      entry_write_data <= '0;
    end else begin
      entry_write                    <= close_row || empty_row || orphan_row;
      entry_write_data.discard       <= orphan_row;
      entry_write_data.count         <= (close_row || orphan_row) ? closed_count : '0;
      entry_write_data.flags         <= header.flags;
      entry_write_data.sid           <= header.sid;
      entry_write_data.row           <= header.row;
      entry_write_data.column_origin <= header.column_origin;
      entry_write_data.first         <= header.first;
      entry_write_data.last          <= header.last;
      entry_write_data.stage         <= header.stage;
      entry_write_data.mask          <= header.mask;
      entry_write_data.broken        <= close_row &&
                                        (row_broken || drop_quad || !claim_matches ||
                                         (!header.flags[FLAG_INVALID] && !closed_full));
    end
  end

  logic [8:0] count_update;

  always_comb begin
    count_update = row_count;
    if (take_quad_in)                count_update = row_count_plus;
    if (quad_valid && quad_start)    count_update = 9'(start_row);
  end

  always_ff @(posedge core_clk) begin
    if (write_rst) begin
      in_row         <= 1'b0;
      row_broken     <= 1'b0;
      row_count      <= '0;
      row_count_plus <= 9'd1;
      count_full     <= 1'b0;
      count_last     <= 1'b0;
      rows_started   <= '0;
    end else begin
      if (drop_quad) row_broken <= 1'b1;

      if (close_row || orphan_row) in_row <= 1'b0;

      if (quad_valid && quad_start) begin
        in_row     <= start_row;
        row_broken <= 1'b0;
      end

      row_count      <= count_update;
      row_count_plus <= count_update + 1'b1;
      count_full     <= count_update == 9'(HALF_QUADS);
      count_last     <= count_update == 9'(HALF_QUADS - 1);

      rows_started <= rows_started + credits_used + 3'(start_row);
    end
  end

  // Crossings

  logic          head_valid, row_pop;
  logic [32:0]   head_data;
  logic [11:0]   row_available;
  logic          entry_empty, entry_load, entry_valid, entry_take;
  logic          entry_no_words, entry_one_word;
  header_entry_t entry_out, entry;

  link_row_fifo #(.WIDTH(33), .DEPTH_LOG2(11)) u_row_fifo (
    .write_clk(core_clk), .write_rst(write_rst), .write_enable(row_write),
    .write_data(row_write_data), .full(row_full),
    .read_clk(link_clk), .read_rst(link_rst), .pop(row_pop),
    .head_valid(head_valid), .head_data(head_data), .available(row_available)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH($bits(header_entry_t)), .DEPTH_LOG2(3)) u_header_fifo (
    .write_clk(core_clk), .write_rst(write_rst), .write_enable(entry_write),
    .write_data(entry_write_data), .full(entry_full), .write_level(),
    .read_clk(link_clk), .read_rst(link_rst), .read_enable(entry_load),
    .read_data(entry_out), .empty(entry_empty), .read_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The next header waits in a register, off the FIFO's pointer logic, with
  // its word count already compared
  assign entry_load = !entry_empty && !entry_valid;

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      entry_valid    <= 1'b0;
      entry          <= '0;
      entry_no_words <= 1'b1;
      entry_one_word <= 1'b0;
    end else if (entry_load) begin
      entry_valid    <= 1'b1;
      entry          <= entry_out;
      entry_no_words <= entry_out.count == '0;
      entry_one_word <= entry_out.count == 9'd1;
    end else if (entry_take) begin
      entry_valid <= 1'b0;
    end
  end

  // Link side

  typedef enum logic [2:0] {
    WAIT_ROW,
    RESYNC,
    DISCARD,
    HEADER,
    PIXELS,
    TRAILER
  } frame_state_t;

  frame_state_t state;
  logic [23:0]  next_word;
  logic [3:0]   next_frame;
  logic         next_pixels;
  // The sent count has no reset, so its input must never be unknown
  /* verilator lint_off PROCASSINIT */
  logic         next_trailer = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [9:0]   word_index;
  logic [8:0]   words_left;
  logic         words_none, words_one;
  logic         send_zeros;
  logic [255:0] header_shift;
  logic [15:0]  header_crc, header_term;
  logic [2:0]   sent_delta;
  logic [47:0]  pixel_buffer;
  logic [1:0]   buffered;
  logic [2:0]   rows_done;

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--) begin
      if (c[15] ^ data[i]) c = {c[14:0], 1'b0} ^ 16'h1021;
      else                 c = {c[14:0], 1'b0};
    end
    return c;
  endfunction

  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [23:0] data);
    return crc16_byte(crc16_byte(crc16_byte(crc, data[23:16]), data[15:8]), data[7:0]);
  endfunction

  function automatic logic [15:0] crc16_pair(input logic [15:0] crc, input logic [15:0] data);
    return crc16_byte(crc16_byte(crc, data[15:8]), data[7:0]);
  endfunction

  // Header bytes 0 to 31, byte 0 in the top bits
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [255:0] header_bytes(input header_entry_t e, input logic force_invalid);
    logic [7:0]  flags;
    logic [15:0] mask;
    flags = {2'b00, e.flags[5:0]};
    mask  = e.mask;
    if (force_invalid) begin
      flags[FLAG_INVALID] = 1'b1;
      flags[FLAG_FLAGGED] = 1'b1;
      mask                = 16'hFFFF;
    end
    return {7'd1, LINK, flags, e.sid, e.row, e.column_origin, e.first, e.last, e.stage,
            mask, 48'd0};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Row start conditions
  // The fit check is registered, and it is cleared for a cycle after any pop
  // so that it never counts a word that has just left.
  logic entry_ready, entry_fits, marker_missing, misaligned;

  always_ff @(posedge link_clk) begin
    if (link_rst) entry_fits <= 1'b0;
    else          entry_fits <= entry_valid && !row_pop && row_available >= 12'(entry.count);
  end

  assign marker_missing = head_valid && !head_data[32];
  assign misaligned     = entry_valid && !entry_no_words && marker_missing;
  assign entry_ready    = entry_valid && entry_fits &&
                          (entry_no_words || (head_valid && head_data[32]));

  // Header CRC. The CRC is linear, so the part that the data bytes add is
  // computed a word ahead into header_term, and each header cycle only folds
  // the running CRC into it. Word 10 holds bytes 30 and 31, the last the
  // CRC covers, so its term has two bytes.
  logic [255:0] header_load;
  logic [15:0]  header_crc_next, header_crc_last;

  assign header_load     = header_bytes(entry, entry.broken || misaligned);
  assign header_crc_next = crc16_word(header_crc, 24'd0) ^ header_term;
  assign header_crc_last = crc16_pair(header_crc, 16'd0) ^ header_term;

  // Regearing: three pixels a word from quads of four
  logic [47:0] merged;
  logic        take_quad;

  always_comb begin
    take_quad = (buffered != 2'd3);
    case (buffered)
      2'd0:    merged = {head_data[31:0], 16'd0};
      2'd1:    merged = {pixel_buffer[47:40], head_data[31:0], 8'd0};
      2'd2:    merged = {pixel_buffer[47:32], head_data[31:0]};
      default: merged = pixel_buffer;
    endcase
  end

  always_comb begin
    row_pop    = 1'b0;
    entry_take = 1'b0;
    case (state)
      WAIT_ROW: entry_take = entry_ready || misaligned;
      RESYNC:   row_pop    = marker_missing;
      DISCARD:  row_pop    = head_valid && !words_none;
      PIXELS:   row_pop    = send_zeros ? (head_valid && !words_none) : take_quad;
      TRAILER:  row_pop    = send_zeros && head_valid && !words_none;
      default:  ;
    endcase
  end

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      state          <= WAIT_ROW;
      next_word      <= '0;
      next_frame     <= '0;
      next_pixels    <= 1'b0;
      next_trailer   <= 1'b0;
      word_index     <= '0;
      words_left     <= '0;
      words_none     <= 1'b1;
      words_one      <= 1'b0;
      send_zeros     <= 1'b0;
      header_shift   <= '0;
      header_crc     <= 16'hFFFF;
      header_term    <= '0;
      pixel_buffer   <= '0;
      buffered       <= '0;
      rows_done      <= '0;
      rows_done_gray <= '0;
    end else begin
      next_word    <= '0;
      next_frame   <= 4'h0;
      next_pixels  <= 1'b0;
      next_trailer <= 1'b0;

      case (state)
        // Every WAIT_ROW cycle sends an idle word, so packets are always
        // separated by at least one. The row's settings are loaded in every
        // cycle here, whether or not it starts, which keeps the start
        // decision off the enables of the header register and the counts.
        WAIT_ROW: begin
          word_index   <= '0;
          header_crc   <= 16'hFFFF;
          buffered     <= '0;
          words_left   <= misaligned ? '0 : entry.count;
          words_none   <= misaligned || entry_no_words;
          words_one    <= !misaligned && entry_one_word;
          send_zeros   <= misaligned || entry.broken || entry.flags[FLAG_INVALID];
          header_shift <= header_load;
          header_term  <= crc16_word(16'd0, header_load[255:232]);
          if (misaligned || entry_ready) begin
            if (entry.discard)   state <= DISCARD;
            else if (misaligned) state <= RESYNC;
            else                 state <= HEADER;
          end
        end

        // The head word of a row lacks its start marker, so the row's words
        // cannot be told apart. We skip to the next marker and send the row
        // as INVALID, so no header ever goes out over the wrong pixels.
        RESYNC: begin
          if (head_valid && head_data[32]) state <= HEADER;
        end

        DISCARD: begin
          if (row_pop) begin
            words_left <= words_left - 1'b1;
            words_none <= words_one;
            words_one  <= words_left == 9'd2;
          end
          if (words_none || (words_one && row_pop)) begin
            rows_done <= rows_done + 1'b1;
            state     <= WAIT_ROW;
          end
        end

        HEADER: begin
          next_frame   <= (word_index == '0) ? 4'hC : 4'h4;
          header_shift <= {header_shift[231:0], 24'd0};
          header_term  <= word_index < 10'd9 ? crc16_word(16'd0, header_shift[231:208])
                                             : crc16_pair(16'd0, header_shift[231:216]);
          word_index   <= word_index + 1'b1;
          if (word_index < 10'd10) begin
            next_word  <= header_shift[255:232];
            header_crc <= header_crc_next;
          end else if (word_index == 10'd10) begin
            next_word  <= {header_shift[255:240], header_crc_last[15:8]};
            header_crc <= header_crc_last;
          end else begin
            next_word  <= {header_crc[7:0], 16'd0};
            word_index <= '0;
            state      <= PIXELS;
          end
        end

        PIXELS: begin
          next_frame  <= 4'h4;
          next_pixels <= 1'b1;
          word_index  <= word_index + 1'b1;
          if (send_zeros) begin
            if (row_pop) begin
              words_left <= words_left - 1'b1;
              words_none <= words_one;
              words_one  <= words_left == 9'd2;
            end
          end else begin
            next_word    <= merged[47:24];
            pixel_buffer <= {merged[23:0], 24'd0};
            buffered     <= take_quad ? buffered + 1'b1 : 2'd0;
          end
          if (word_index == 10'(PIXEL_WORDS - 1)) begin
            word_index <= '0;
            state      <= TRAILER;
          end
        end

        default: begin
          // Payload CRC word. An INVALID row may still have words to drop,
          // so its credit only returns once its last word is gone.
          if (row_pop) begin
            words_left <= words_left - 1'b1;
            words_none <= words_one;
            words_one  <= words_left == 9'd2;
          end
          if (word_index == '0) begin
            next_frame   <= 4'h6;
            next_trailer <= 1'b1;
            word_index   <= 10'd1;
          end
          if (!send_zeros || words_none || (words_one && row_pop)) begin
            rows_done <= rows_done + 1'b1;
            state     <= WAIT_ROW;
          end
        end
      endcase

      rows_done_gray <= rows_done ^ (rows_done >> 1);
    end
  end

  // Output stage. The payload CRC follows the registered pixel words, and
  // the trailer slot takes it once the last pixel word is in.
  // The stage has no reset and follows the framer, so it sends idle words
  // from the second cycle of a reset on. The trailer's frame bit, its CRC
  // word and the sent count all come from the one next_trailer flop, so a
  // packet cut by the reset is never counted and a counted one always ends.
  /* verilator lint_off PROCASSINIT */
  logic [23:0] word_out    = '0;
  logic [3:0]  frame_out   = '0;
  logic [15:0] payload_crc = 16'hFFFF;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge link_clk) begin
    word_out  <= next_trailer ? {payload_crc, 8'd0} : next_word;
    frame_out <= next_trailer ? 4'h6 : next_frame & 4'hC;
    if (next_frame == 4'hC) payload_crc <= 16'hFFFF;
    else if (next_pixels)   payload_crc <= crc16_word(payload_crc, next_word);
  end

  assign word  = word_out;
  assign frame = frame_out;

  // Packets sent, counted through link resets
  count_crossing #(.WIDTH(3)) u_sent_count (
    .det_clk(link_clk), .increment(next_trailer),
    .core_clk(core_clk), .core_rst(core_rst), .delta(sent_delta)
  );

  assign packet_sent = sent_delta != '0;

endmodule
