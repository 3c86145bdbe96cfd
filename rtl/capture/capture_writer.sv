// Capture writer. It takes an entry every other cycle from the record FIFOs,
// follows each slot's record from its marker through 64 pixel entries to its
// 4 header entries, and collects them in 8-word bursts for the SDRAM, one
// burst store per slot in distributed RAM. Pixels go to words 8 to 135 of the
// record and the header to words 0 to 7. Header entries pass a byte at a
// time through the CRC before they are stored, and record 0 of a slot gets
// the first-record flag on the way. A record is counted once its header
// burst has been written. Anything that does not fit this order (entries
// after a reset, of a stale capture or of a record cut short) is discarded
// up to the next marker.
module capture_writer
  import capture_pkg::*;
(
  input  logic                  sys_clk,
  input  logic                  sys_rst,

  // Capture control
  input  logic                  running,
  input  logic                  restart,
  input  logic                  epoch,
  input  logic [1:0]            slot_enable,
  input  logic [1:0][3:0]       slot_beamlet,
  input  logic [15:0]           lines,
  output logic [1:0][15:0]      count,
  output logic [1:0]            slot_full,

  // Record FIFOs, group A = 0
  input  logic [1:0]            fifo_rst,
  input  logic [1:0]            head_valid,
  input  record_entry_t [1:0]   head,
  output logic [1:0]            pop,

  // SDRAM write port
  output logic                  write_request,
  output logic [23:0]           write_address,
  output logic [15:0]           write_word,
  input  logic                  write_take
);

  typedef enum logic [1:0] {
    IDLE,
    PIXELS,
    HEADER
  } record_state_t;

  record_state_t [1:0] state;
  logic [1:0][5:0]     entry_index;
  logic [1:0][2:0]     fill;
  logic [1:0][23:0]    record_base;
  logic [1:0][23:0]    burst_address, next_address;
  logic [1:0]          burst_header;
  logic [1:0]          pending;
  logic [1:0]          slot_accepts;
  logic [1:0][1:0]     group_wanted;
  logic                hold_busy;

  // Slot full, from registered comparisons. The line setting and a restart
  // change only while no capture runs, and then nothing uses slot_full, so
  // the one change to follow at once is a count that has just risen.
  logic [1:0] count_rose, full_now, full_after_rise;

  always_ff @(posedge sys_clk) begin
    for (int s = 0; s < 2; s++) begin
      full_now[s]        <= count[s] == lines;
      full_after_rise[s] <= count[s] + 16'd1 == lines;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_full[s]    = count_rose[s] ? full_after_rise[s] : full_now[s];
      slot_accepts[s] = running && slot_enable[s] && !slot_full[s];
    end
  end

  // The intake uses a copy one cycle old, and the handling stage checks again.
  // Which group feeds which slot is registered with it, so the intake starts
  // from flops beside it and not from the capture settings.
  always_ff @(posedge sys_clk) begin
    for (int g = 0; g < 2; g++) begin
      for (int s = 0; s < 2; s++) group_wanted[g][s] <= slot_accepts[s] && slot_beamlet[s][3] == 1'(g);
    end
  end

  // Intake. An entry that no slot wants is dropped, and one that a slot
  // wants waits until that slot's burst store has room. A taken entry is
  // registered and handled in the next cycle, and nothing is taken
  // meanwhile, so the handling never races a second entry of its slot.
  //
  // The pop is registered, because the FIFOs sit far from the writer and a
  // combinational pop would close a loop from their head registers back to
  // their own enables. A popped head is still shown for one cycle, so it is
  // masked then, and each FIFO gives up at most one entry every two cycles.
  logic [1:0]    head_fresh, slot_wants, slot_room, wanted, pop_next;
  logic          intake_free, take, take_group, taken_valid;
  record_entry_t taken;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      logic s;
      s = head[g].slot;
      head_fresh[g] = head_valid[g] && !pop[g];
      slot_wants[g] = group_wanted[g][s];
      slot_room[g]  = !pending[s];
      wanted[g]     = head_fresh[g] && slot_wants[g];
    end
    intake_free = !hold_busy && !taken_valid;
    take_group  = !wanted[0];
    take        = intake_free && (wanted[0] ? slot_room[0] : wanted[1] && slot_room[1]);
    pop_next[0] = head_fresh[0] && (!slot_wants[0] || intake_free && slot_room[0]);
    pop_next[1] = head_fresh[1] && (!slot_wants[1] || intake_free && slot_room[1] && !wanted[0]);
  end

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      taken_valid <= 1'b0;
      pop         <= '0;
    end else begin
      taken_valid <= take;
      pop         <= pop_next;
    end
    if (take) taken <= head[take_group];
  end

  record_entry_t e;
  logic          slot;
  assign e    = taken;
  assign slot = e.slot;

  // Burst store, four entries per slot
  logic [31:0] store [8];
  logic        store_write;
  logic [2:0]  store_address;
  logic [31:0] store_data;

  always_ff @(posedge sys_clk) begin
    if (store_write) store[store_address] <= store_data;
  end

  // Header bytes through the CRC, one a cycle. The bytes leave a shifting
  // copy of the entry, and the CRC is worked in hold_crc and kept per slot
  // between the entries of a header.
  logic        hold_slot;
  logic [1:0]  hold_index, hold_step;
  logic [31:0] hold, hold_shift;
  logic [1:0][15:0] crc;
  logic [15:0] hold_crc, crc_next;
  logic        hold_last;

  logic [31:0] header_word;

  assign header_word = fill[slot] == '0 && count[slot] == '0 ? e.data | 32'h0000_0004 : e.data;
  assign crc_next    = crc16_byte(hold_crc, hold_shift[31:24]);
  assign hold_last   = hold_index == 2'd3 ? hold_step == 2'd1 : hold_step == 2'd3;

  always_comb begin
    store_write   = 1'b0;
    store_address = {slot, fill[slot][1:0]};
    store_data    = e.data;
    if (hold_busy) begin
      store_write   = hold_last;
      store_address = {hold_slot, hold_index};
      store_data    = hold_index == 2'd3 ? {hold[31:16], crc_next} : hold;
    end else if (taken_valid && !e.header) begin
      store_write = e.marker ? e.epoch == epoch : state[slot] == PIXELS;
      if (e.marker) store_address = {slot, 2'd0};
    end
  end

  // Record tracking
  logic [1:0] group_reset, burst_done;

  always_comb begin
    for (int s = 0; s < 2; s++) group_reset[s] = fifo_rst[slot_beamlet[s][3]];
  end

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      state      <= '{IDLE, IDLE};
      pending    <= '0;
      fill       <= '0;
      count      <= '0;
      count_rose <= '0;
      hold_busy  <= 1'b0;
      record_base[0] <= '0;
      record_base[1] <= 24'(1) << SLOT_BASE_BIT;
    end else begin
      if (taken_valid) begin
        if (e.marker && e.epoch == epoch) begin
          state[slot]         <= PIXELS;
          entry_index[slot]   <= 6'd1;
          fill[slot]          <= 3'd1;
          burst_address[slot] <= record_base[slot] + 24'd8;
          next_address[slot]  <= record_base[slot] + 24'd16;
          burst_header[slot]  <= 1'b0;
        end else if (!e.marker && !e.header && state[slot] == PIXELS) begin
          entry_index[slot] <= entry_index[slot] + 6'd1;
          fill[slot]        <= fill[slot] + 3'd1;
          if (fill[slot] == '0) begin
            burst_address[slot] <= next_address[slot];
            next_address[slot]  <= next_address[slot] + 24'd8;
          end
          if (fill[slot] == 3'd3) pending[slot] <= 1'b1;
          if (entry_index[slot] == 6'd63) state[slot] <= HEADER;
        end else if (e.header && state[slot] == HEADER && e.epoch == epoch) begin
          hold_busy  <= 1'b1;
          hold_slot  <= slot;
          hold_index <= fill[slot][1:0];
          hold_step  <= '0;
          hold       <= header_word;
          hold_shift <= header_word;
          hold_crc   <= fill[slot] == '0 ? 16'hFFFF : crc[slot];
          if (fill[slot] == '0) begin
            burst_address[slot] <= record_base[slot];
            burst_header[slot]  <= 1'b1;
          end
        end else begin
          state[slot] <= IDLE;
          fill[slot]  <= '0;
        end
      end

      if (hold_busy) begin
        hold_crc   <= crc_next;
        hold_shift <= {hold_shift[23:0], 8'd0};
        hold_step  <= hold_step + 2'd1;
        if (hold_last) begin
          crc[hold_slot]  <= crc_next;
          hold_busy       <= 1'b0;
          fill[hold_slot] <= fill[hold_slot] + 3'd1;
          if (hold_index == 2'd3) begin
            pending[hold_slot] <= 1'b1;
            state[hold_slot]   <= IDLE;
          end
        end
      end

      count_rose <= '0;

      for (int s = 0; s < 2; s++) begin
        // Entries that no record wants leave the slot idle
        if (group_reset[s] || !slot_accepts[s]) begin
          state[s] <= IDLE;
          if (!pending[s] && !(hold_busy && hold_slot == 1'(s))) fill[s] <= '0;
        end

        if (burst_done[s]) begin
          pending[s] <= 1'b0;
          fill[s]    <= '0;
          if (burst_header[s]) begin
            count[s]       <= count[s] + 16'd1;
            count_rose[s]  <= 1'b1;
            record_base[s] <= record_base[s] + 24'(RECORD_WORDS);
          end
        end

        if (restart) begin
          burst_header[s] <= 1'b0;
          count[s]        <= '0;
          count_rose[s]   <= 1'b0;
          record_base[s]  <= 24'(s) << SLOT_BASE_BIT;
        end
      end
    end
  end

  // Burst selection. A slot's burst address holds while its burst is
  // pending, so the address is copied once when the burst is chosen. The
  // controller's take arrives late in the cycle, so the slot whose burst the
  // next take ends is registered ahead of it (last_word).
  logic       write_busy, write_slot, next_slot;
  logic [1:0] last_word;
  logic [2:0] take_count;
  logic [31:0] store_word_pair;

  assign next_slot = pending[1] && (!pending[0] || !write_slot);

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      write_busy    <= 1'b0;
      write_slot    <= 1'b0;
      write_address <= '0;
      take_count    <= '0;
      last_word     <= '0;
    end else if (!write_busy) begin
      if (pending != '0) begin
        write_busy    <= 1'b1;
        write_slot    <= next_slot;
        write_address <= burst_address[next_slot];
        take_count    <= '0;
      end
    end else if (write_take) begin
      take_count <= take_count + 3'd1;
      last_word  <= '0;
      if (take_count == 3'd6) last_word[write_slot] <= 1'b1;
      if (take_count == 3'd7) write_busy <= 1'b0;
    end
  end

  assign store_word_pair = store[{write_slot, take_count[2:1]}];
  assign write_request   = write_busy;
  assign write_word      = take_count[0] ? store_word_pair[15:0] : store_word_pair[31:16];

  assign burst_done = write_take ? last_word : 2'b00;

endmodule
