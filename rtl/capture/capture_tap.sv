// Capture tap of one detector group. For each capture slot whose beamlet
// belongs to this group, the raw pixels of every line that starts while the
// capture runs are packed four to an entry and written to the group's record
// FIFO, the first entry carrying the start marker. The line CRC is only known
// when the next header has been checked, so the four header entries follow
// the pixels, and the next line's pixels wait in a small holdback FIFO until
// they are out. The header CRC is left to the writer. A loss, a full record
// FIFO or a missing end event drops the record, and its header is never
// written.
module capture_tap
  import capture_pkg::*;
#(
  parameter logic GROUP = 1'b0
) (
  input  logic                  det_clk,
  input  logic                  tap_rst,

  // Receiver
  input  logic                  sample_valid,
  input  logic [7:0]            sample_index,
  input  logic [7:0][7:0]       sample_raw,
  input  logic                  event_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  asm_pkg::line_event_t  line_event,   // crc_pass is replaced by event_crc_match
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0][15:0]      event_crc,
  input  logic [7:0]            event_crc_match,
  input  logic                  event_index_assumed,
  input  logic                  locked,

  // Capture settings from sys, quasi-static while the capture runs
  input  logic                  run,
  input  logic                  epoch,
  input  logic [1:0]            slot_enable,
  input  logic [1:0][3:0]       slot_beamlet,

  // Record FIFO write side
  output logic                  entry_write,
  output record_entry_t         entry,
  input  logic                  fifo_full,
  output logic                  overflow_toggle
);

  // The end event comes once the next line's header is checked, 32 pixels
  // (8 entries) into that line, however long the gap before it. Giving up
  // after 12 entries of the next line keeps the holdback below 13 of its 16.
  localparam int HOLDBACK_LOG2  = 4;
  localparam int HEADER_TIMEOUT = 12;

  // Settings
  logic       run_sync, epoch_sync;
  logic [1:0] enable_sync;
  logic [1:0][3:0] beamlet_sync;

  sync_bit #(.WIDTH(12)) u_settings_sync (
    .clk(det_clk), .rst(tap_rst),
    .d({run, epoch, slot_enable, slot_beamlet}),
    .q({run_sync, epoch_sync, enable_sync, beamlet_sync})
  );

  // Low bits of the line index tell a record's end event from any other
  logic [7:0]  start_line;
  logic        abandon;

  always_ff @(posedge det_clk) begin
    if (event_valid && line_event.kind == asm_pkg::EVENT_START) start_line <= line_event.line[7:0];
  end

  assign abandon = tap_rst || !locked
                   || (event_valid && line_event.kind == asm_pkg::EVENT_DOWN);

  logic end_event;
  assign end_event = event_valid && line_event.kind == asm_pkg::EVENT_END;

  // Per-slot input side, holdback and header
  logic [1:0]        holdback_valid;
  logic [1:0]        holdback_marker;
  logic [1:0][31:0]  holdback_data;
  logic [1:0]        holdback_pop;

  typedef enum logic [1:0] {
    NO_HEADER,
    WAIT_END,
    READY
  } header_state_t;

  header_state_t [1:0] header_state;
  logic [1:0]        header_done;
  logic [31:0]       header_data;
  logic              header_pop;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic       active;
    logic [2:0] lane;

    assign active = enable_sync[s] && beamlet_sync[s][3] == GROUP;
    assign lane   = beamlet_sync[s][2:0];

    // Pixel packing
    logic        collecting;
    logic [7:0]  collect_line;
    logic [23:0] packed_pixels;
    logic        push;
    logic [32:0] push_entry;

    always_ff @(posedge det_clk) begin
      push <= 1'b0;

      if (sample_valid) begin
        if (sample_index == 8'd0) begin
          collecting   <= run_sync && active;
          collect_line <= start_line;
        end

        if (sample_index == 8'd0 ? run_sync && active : collecting) begin
          packed_pixels <= {packed_pixels[15:0], sample_raw[lane]};
          if (sample_index[1:0] == 2'd3) begin
            push        <= 1'b1;
            push_entry  <= {sample_index == 8'd3, packed_pixels, sample_raw[lane]};
          end
          if (sample_index == 8'd255) collecting <= 1'b0;
        end
      end

      if (abandon) begin
        collecting <= 1'b0;
        push       <= 1'b0;
      end
    end

    // The record is complete once its last entry is pushed
    logic        complete, collect_line_done;
    logic [7:0]  push_line;

    assign complete = push && collect_line_done;

    always_ff @(posedge det_clk) begin
      collect_line_done <= sample_valid && collecting && sample_index == 8'd255;
      push_line         <= collect_line;
    end

    // Holdback FIFO
    logic [32:0]              holdback [1 << HOLDBACK_LOG2];
    logic [HOLDBACK_LOG2:0]   holdback_write, holdback_read;
    logic                     holdback_empty, holdback_blocked;

    always_ff @(posedge det_clk) begin
      if (push) holdback[holdback_write[HOLDBACK_LOG2-1:0]] <= push_entry;
    end

    always_ff @(posedge det_clk) begin
      if (abandon) begin
        holdback_write <= '0;
        holdback_read  <= '0;
      end else begin
        if (push) holdback_write <= holdback_write + 1'b1;
        if (holdback_pop[s]) holdback_read <= holdback_read + 1'b1;
      end
    end

    assign holdback_empty = holdback_write == holdback_read;
    assign holdback_valid[s] = !holdback_empty && !holdback_blocked;
    assign {holdback_marker[s], holdback_data[s]} = holdback[holdback_read[HOLDBACK_LOG2-1:0]];

    // Header of the last complete record. The holdback is blocked from the
    // moment the record's last entry enters it until its header is out or
    // the record is given up, so the header follows its own pixels.
    header_state_t          state;
    logic [7:0]             pending_line;
    logic [7:0]             wait_count;
    logic [HOLDBACK_LOG2:0] last_position;

    assign header_state[s] = state;

    // The pending record's own last entries may still be in the holdback, so
    // the block starts only once the read pointer has passed them.
    always_ff @(posedge det_clk) begin
      if (complete) last_position <= holdback_write + 1'b1;
    end

    assign holdback_blocked = state != NO_HEADER && holdback_read == last_position;

    always_ff @(posedge det_clk) begin
      case (state)
        WAIT_END: begin
          if (push) wait_count <= wait_count + 8'd1;
          if (end_event) begin
            state <= line_event.line[7:0] == pending_line ? READY : NO_HEADER;
          end else if (wait_count == 8'(HEADER_TIMEOUT)) begin
            state <= NO_HEADER;
          end
        end

        READY: if (header_done[s]) state <= NO_HEADER;

        default: ;
      endcase

      // A new complete record replaces one still waiting for its end event
      if (complete) begin
        state        <= WAIT_END;
        pending_line <= push_line;
        wait_count   <= '0;
      end

      if (abandon) state <= NO_HEADER;
    end
  end

  // Header entries, one slot at a time. The end event is kept whole and
  // each slot picks its lane's CRC from it while its header goes out.
  logic [31:0]      end_line, end_stage;
  logic             end_assumed;
  logic [7:0][15:0] end_crc;
  logic [7:0]       end_match;
  logic             header_active, header_slot;
  logic [1:0]       header_step;
  logic [2:0]       header_lane;

  always_ff @(posedge det_clk) begin
    if (end_event) begin
      end_line    <= line_event.line;
      end_stage   <= line_event.stage;
      end_assumed <= event_index_assumed;
      end_crc     <= event_crc;
      end_match   <= event_crc_match;
    end
  end

  assign header_lane = beamlet_sync[header_slot][2:0];

  always_ff @(posedge det_clk) begin
    if (tap_rst) begin
      header_active <= 1'b0;
    end else if (!header_active) begin
      if (header_state[0] == READY || header_state[1] == READY) begin
        header_active <= 1'b1;
        header_slot   <= header_state[0] != READY;
        header_step   <= '0;
      end
    end else if (header_state[header_slot] != READY) begin
      header_active <= 1'b0;
    end else if (header_pop) begin
      header_step <= header_step + 2'd1;
      if (header_step == 2'd3) header_active <= 1'b0;
    end
  end

  always_comb begin
    header_done = '0;
    header_done[header_slot] = header_active && header_pop && header_step == 2'd3;
  end

  always_comb begin
    case (header_step)
      2'd0:    header_data = {MAGIC, 4'd0, beamlet_sync[header_slot], 6'd0, end_assumed, end_match[header_lane]};
      2'd1:    header_data = end_line;
      2'd2:    header_data = end_stage;
      default: header_data = {end_crc[header_lane], 16'h0000};
    endcase
  end

  // Output to the record FIFO, headers first
  logic [1:0] drop;
  logic       pick_header, pick_slot, pick_marker, pick_any;
  logic [31:0] pick_data;

  always_comb begin
    holdback_pop = '0;
    header_pop   = 1'b0;
    pick_any     = 1'b1;
    pick_header  = 1'b0;
    pick_slot    = 1'b0;
    pick_marker  = 1'b0;
    pick_data    = '0;

    if (header_active && header_state[header_slot] == READY) begin
      pick_header = 1'b1;
      pick_slot   = header_slot;
      pick_data   = header_data;
      header_pop  = 1'b1;
    end else if (holdback_valid[0]) begin
      pick_marker = holdback_marker[0];
      pick_data   = holdback_data[0];
      holdback_pop[0] = 1'b1;
    end else if (holdback_valid[1]) begin
      pick_slot   = 1'b1;
      pick_marker = holdback_marker[1];
      pick_data   = holdback_data[1];
      holdback_pop[1] = 1'b1;
    end else begin
      pick_any = 1'b0;
    end
  end

  // A record that meets a full FIFO is dropped up to its next marker
  logic pick_dropped, pick_lost;

  assign pick_dropped = drop[pick_slot] && !pick_marker;
  assign pick_lost    = pick_any && !pick_dropped && fifo_full;

  always_ff @(posedge det_clk) begin
    if (tap_rst) begin
      drop <= '0;
    end else if (pick_any) begin
      if (pick_marker) drop[pick_slot] <= fifo_full;
      else if (pick_lost) drop[pick_slot] <= 1'b1;
    end
  end

  // The toggle runs through resets, because a reset that cleared it on one
  // side only would look like an overflow on the other
  /* verilator lint_off PROCASSINIT */
  logic overflow_level = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge det_clk) begin
    if (pick_any && pick_lost && !drop[pick_slot] && !tap_rst) overflow_level <= !overflow_level;
  end

  assign overflow_toggle = overflow_level;

  assign entry_write  = pick_any && !pick_dropped && !fifo_full && !tap_rst;
  assign entry.marker = pick_marker;
  assign entry.header = pick_header;
  assign entry.slot   = pick_slot;
  assign entry.epoch  = epoch_sync;
  assign entry.data   = pick_data;

endmodule
