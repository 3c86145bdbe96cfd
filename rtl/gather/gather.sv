// Fetches the source pixels of one half engine, a quad per cycle, on an even
// and an odd beamlet port (a seam quad uses both). Every lane needs one 2x2
// block of words, which always sits in four different banks, so a port reads
// one block per cycle and a quad takes as many cycles as its lanes need
// distinct blocks. Slots are checked in the cycle in which the banks take the
// address, and the lanes pick their pixels from the block two cycles later.
module gather #(
  parameter int BASE = 0
) (
  input  logic                        clk,
  input  logic                        rst,

  // Row
  input  logic                        row_begin,
  input  logic                        row_close,
  input  logic [4:0]                  row_first_slot,
  input  logic [4:0]                  row_span,
  output logic                        busy,

  // Quads from the map engine
  input  logic                        quad_valid,
  output logic                        quad_ready,
  input  asm_pkg::quad_coord_t        quad,

  // Slot check, [local beamlet][slot]
  input  logic [8:0][31:0]            slot_ok,

  // Line buffer read port, local beamlets
  output logic [8:0][3:0]             read_enable,
  output logic [8:0][3:0][8:0]        read_address,
  input  logic [8:0][3:0][35:0]       read_data,

  // Beamlets 7 and 8, shared with the other half engine. The request is
  // for the step of the next cycle, given for a held and for a granted
  // step, and the grant, a register, is for the step of this cycle.
  output logic [1:0]                  shared_request_held,
  output logic [1:0]                  shared_request_granted,
  input  logic                        shared_grant,

  // To the interpolator lanes, [lane][port]
  output logic                        out_valid,
  output logic [3:0][1:0][3:0][8:0]   out_pixel,
  output logic [3:0][1:0][6:0]        out_fx,
  output logic [3:0][1:0][6:0]        out_fy,
  output logic [3:0][5:0]             out_weight,
  output logic [3:0]                  out_flagged,
  output logic [15:0]                 out_mask,
  output logic                        out_last
);

  import asm_pkg::*;

  localparam int LOCALS = 9;


  // Records between stages
  typedef struct packed {
    logic              good;      // rules 1, 2 and 5
    logic              rule1;
    logic signed [9:0] line;
    logic [7:0]        column;
    logic [6:0]        fx;
    logic [6:0]        fy;
  } lane_source_t;

  typedef struct packed {
    logic              active;
    logic [3:0]        beamlet;   // global
    lane_source_t [3:0] lane;
  } port_source_t;

  typedef struct packed {
    logic              last;
    logic [3:0][5:0]   weight;
    port_source_t [1:0] port;
  } quad_source_t;

  typedef struct packed {
    logic [1:0]        block;     // {line offset, word offset}
    logic [2:0]        column;    // first column inside the block
  } lane_place_t;

  typedef struct packed {
    logic [LOCALS-1:0] select;    // one-hot local beamlet
    logic [4:0]        slot;      // slot of the window's first line
    logic [5:0]        word;      // window's first word
    logic [2:0]        in_range;  // window lines 0 to 2 inside [FIRST, LAST]
    logic [3:0]        need;      // blocks to read
    lane_place_t [3:0] lane;
  } port_fetch_t;

  // Skid buffer
  quad_coord_t fifo_data [2];
  logic [1:0]  fifo_count;
  logic        fifo_read, fifo_write;
  logic        advance;
  logic        fifo_pop, fifo_push;
  quad_coord_t head;

  assign head      = fifo_data[fifo_read];
  assign fifo_push = quad_valid && quad_ready;
  assign fifo_pop  = advance && fifo_count != '0;

  always_ff @(posedge clk) begin
    if (rst || row_close) begin
      fifo_count <= '0;
      fifo_read  <= 1'b0;
      fifo_write <= 1'b0;
      quad_ready <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
      if (fifo_push) fifo_write <= !fifo_write;
      if (fifo_pop)  fifo_read  <= !fifo_read;
      quad_ready <= fifo_count + 2'(fifo_push) - 2'(fifo_pop) < 2'd2;
    end
    if (fifo_push) fifo_data[fifo_write] <= quad;
  end

  // Row context
  logic [4:0] first_slot;
  logic [4:0] span;

  always_ff @(posedge clk) begin
    if (row_begin) begin
      first_slot <= row_first_slot;
      span       <= row_span;
    end
  end

  // W1: sort into ports, rules 1 and 2. Both sources of each lane are tested
  // before the port picks one, which keeps the wide source select out of the
  // bound tests.
  logic         w1_valid;
  quad_source_t w1;

  always_ff @(posedge clk) begin
    if (rst || row_close) begin
      w1_valid <= 1'b0;
    end else if (advance) begin
      w1_valid <= fifo_count != '0;
    end
    if (advance) begin
      logic odd_left;
      odd_left = head.beamlet[0];
      w1.last  <= head.quad == 9'(HALF_QUADS - 1);
      for (int l = 0; l < 4; l++) begin
        if (!head.seam) w1.weight[l] <= odd_left ? 6'd32 : 6'd0;
        else            w1.weight[l] <= odd_left ? 6'd32 - 6'(head.lane[l].weight_right)
                                                 : 6'(head.lane[l].weight_right);
      end
      for (int p = 0; p < 2; p++) begin
        logic role;
        role = 1'(p) ^ odd_left;
        w1.port[p].active  <= !role || head.seam;
        w1.port[p].beamlet <= head.beamlet + 4'(role);
        for (int l = 0; l < 4; l++) begin
          source_coord_t s;
          logic [1:0]    column_ok, line_ok;
          logic          rule1;
          for (int r = 0; r < 2; r++) begin
            logic signed [9:0] column, line;
            column       = head.lane[l].source[r].column;
            line         = head.lane[l].source[r].line;
            column_ok[r] = !column[9] && !column[8] && column[7:0] != 8'hff;
            line_ok[r]   = !line[9] && line[8:5] == '0 && line[4:0] < span;
          end
          s     = head.lane[l].source[role];
          rule1 = (!role || head.seam) && column_ok[role];
          w1.port[p].lane[l].rule1  <= rule1;
          w1.port[p].lane[l].good   <= rule1 && line_ok[role];
          w1.port[p].lane[l].line   <= s.line;
          w1.port[p].lane[l].column <= s.column[7:0];
          w1.port[p].lane[l].fx     <= s.fx;
          w1.port[p].lane[l].fy     <= s.fy;
        end
      end
    end
  end

  // W2: window bounds over the lanes that pass rule 1, in pairs
  logic                    w2_valid;
  quad_source_t            w2;
  logic [1:0][1:0]         w2_any;
  logic signed [9:0]       w2_line_low [2][2];
  logic signed [9:0]       w2_line_high [2][2];
  logic [1:0][1:0][5:0]    w2_word_low, w2_word_high;

  always_ff @(posedge clk) begin
    if (rst || row_close) w2_valid <= 1'b0;
    else if (advance)     w2_valid <= w1_valid;
    if (advance) begin
      w2 <= w1;
      for (int p = 0; p < 2; p++) begin
        for (int h = 0; h < 2; h++) begin
          logic              rule_a, rule_b;
          logic signed [9:0] line_a, line_b;
          logic [7:0]        column_a, column_b;
          logic signed [9:0] line_low_a, line_low_b, line_high_a, line_high_b;
          logic [5:0]        word_low_a, word_low_b, word_high_a, word_high_b;
          rule_a      = w1.port[p].lane[2 * h].rule1;
          rule_b      = w1.port[p].lane[2 * h + 1].rule1;
          line_a      = w1.port[p].lane[2 * h].line;
          line_b      = w1.port[p].lane[2 * h + 1].line;
          column_a    = w1.port[p].lane[2 * h].column;
          column_b    = w1.port[p].lane[2 * h + 1].column;
          line_low_a  = rule_a ? line_a : 10'sd511;
          line_low_b  = rule_b ? line_b : 10'sd511;
          line_high_a = rule_a ? line_a : -10'sd512;
          line_high_b = rule_b ? line_b : -10'sd512;
          word_low_a  = rule_a ? column_a[7:2] : 6'd63;
          word_low_b  = rule_b ? column_b[7:2] : 6'd63;
          word_high_a = rule_a ? 6'((9'(column_a) + 9'd1) >> 2) : 6'd0;
          word_high_b = rule_b ? 6'((9'(column_b) + 9'd1) >> 2) : 6'd0;
          w2_any[p][h]       <= rule_a || rule_b;
          w2_line_low[p][h]  <= line_low_a < line_low_b ? line_low_a : line_low_b;
          w2_line_high[p][h] <= line_high_a > line_high_b ? line_high_a : line_high_b;
          w2_word_low[p][h]  <= word_low_a < word_low_b ? word_low_a : word_low_b;
          w2_word_high[p][h] <= word_high_a > word_high_b ? word_high_a : word_high_b;
        end
      end
    end
  end

  // W3: fetch window rule, block of each lane, blocks to read. The lane
  // blocks are worked out against both candidates for the lowest line and
  // word and picked after the compare, so the request flops of W4 see only
  // registers.
  logic                    w3_valid;
  quad_source_t            w3;
  logic [1:0]              w3_window;
  logic [1:0][3:0]         w3_need;
  logic [1:0][1:0]         w3_shared;
  lane_place_t [1:0][3:0]  w3_place;
  logic signed [9:0]       w3_line_low [2];
  logic [1:0][5:0]         w3_word_low;

  always_ff @(posedge clk) begin
    if (rst || row_close) w3_valid <= 1'b0;
    else if (advance)     w3_valid <= w2_valid;
    if (advance) begin
      w3 <= w2;
      for (int p = 0; p < 2; p++) begin
        logic            window, line_pick, word_pick;
        logic [1:0][3:0] line_need;

        // The window holds when every pair of a high and a low bound does,
        // which spares the subtraction after the minimum and maximum. The
        // differences are tested bit by bit to keep a second carry chain off
        // the path.
        window = 1'b1;
        for (int a = 0; a < 2; a++) begin
          for (int b = 0; b < 2; b++) begin
            /* verilator lint_off UNUSEDSIGNAL */
            logic [10:0] line_span;
            /* verilator lint_on UNUSEDSIGNAL */
            logic [6:0]  word_span;
            line_span = 11'(w2_line_high[p][a]) - 11'(w2_line_low[p][b]);
            word_span = 7'(w2_word_high[p][a]) - 7'(w2_word_low[p][b]);
            if (!line_span[10] && line_span[9:1] != '0) window = 1'b0;
            if (!word_span[6] && (word_span[5:2] != '0 || word_span[1:0] == 2'd3)) window = 1'b0;
          end
        end
        w3_window[p] <= window || w2_any[p] == '0;

        line_pick = !(w2_line_low[p][0] < w2_line_low[p][1]);
        word_pick = !(w2_word_low[p][0] < w2_word_low[p][1]);
        w3_line_low[p] <= w2_line_low[p][line_pick];
        w3_word_low[p] <= w2_word_low[p][word_pick];

        // Blocks to read for either lowest line, picked last because the
        // line compare is the longer carry chain
        line_need = '0;
        for (int l = 0; l < 4; l++) begin
          logic [1:0][3:0] column;
          logic [1:0]      line_block, word_block;
          for (int c = 0; c < 2; c++) begin
            column[c]     = {w2.port[p].lane[l].column[3:2] - w2_word_low[p][c][1:0],
                             w2.port[p].lane[l].column[1:0]};
            word_block[c] = column[c][3] || column[c][2:0] == 3'd7;
            line_block[c] = w2.port[p].lane[l].line[0] ^ w2_line_low[p][c][0];
          end
          w3_place[p][l].block  <= {line_block[line_pick], word_block[word_pick]};
          w3_place[p][l].column <= {column[word_pick][2] ^ word_block[word_pick], column[word_pick][1:0]};
          if (w2.port[p].lane[l].rule1) begin
            for (int c = 0; c < 2; c++) line_need[c][{line_block[c], word_block[word_pick]}] = 1'b1;
          end
        end
        w3_need[p] <= line_need[line_pick];

        for (int k = 0; k < 2; k++)
          w3_shared[p][k] <= w2.port[p].active && w2.port[p].beamlet == 4'(7 + k);
      end
    end
  end

  // W4: window applied, slot and lines of the fetch, shared requests
  logic                w4_valid;
  quad_source_t        w4;
  port_fetch_t [1:0]   w4_fetch;
  logic [1:0]          w4_request, w4_multi_request;

  always_ff @(posedge clk) begin
    if (rst || row_close) w4_valid <= 1'b0;
    else if (advance)     w4_valid <= w3_valid;
    if (advance) begin
      logic [1:0] request, multi_request;
      request       = '0;
      multi_request = '0;
      w4 <= w3;
      for (int p = 0; p < 2; p++) begin
        logic [3:0] need;
        need = w3_window[p] ? w3_need[p] : '0;
        for (int l = 0; l < 4; l++)
          w4.port[p].lane[l].good <= w3.port[p].lane[l].good && w3_window[p];
        w4_fetch[p].lane <= w3_place[p];
        w4_fetch[p].need <= need;
        w4_fetch[p].slot <= first_slot + w3_line_low[p][4:0];
        w4_fetch[p].word <= w3_word_low[p];
        for (int k = 0; k < 3; k++) begin
          logic signed [10:0] line;
          line = 11'(w3_line_low[p]) + 11'(k);
          w4_fetch[p].in_range[k] <= line >= 0 && line <= $signed({6'd0, span});
        end
        for (int i = 0; i < LOCALS; i++)
          w4_fetch[p].select[i] <= w3.port[p].active && w3.port[p].beamlet == 4'(BASE + i);
        for (int k = 0; k < 2; k++) begin
          if (w3_shared[p][k]) begin
            request[k]       = request[k] || need != '0;
            multi_request[k] = multi_request[k] || (need & (need - 4'd1)) != '0;
          end
        end
      end
      w4_request       <= request;
      w4_multi_request <= multi_request;
    end
  end

  // Issue: one block per port and cycle
  logic               issue_valid;
  quad_source_t       issue;
  port_fetch_t [1:0]  issue_fetch;
  logic               issue_multi;
  logic               fire, issue_done;
  logic [1:0][1:0]    step_block;
  logic [1:0]         step_reads;
  logic [1:0][3:0]    need_next;

  function automatic logic [1:0] lowest(input logic [2:0] need);
    if (need[0]) return 2'd0;
    if (need[1]) return 2'd1;
    if (need[2]) return 2'd2;
    return 2'd3;
  endfunction

  function automatic logic several(input logic [3:0] need);
    return (need & (need - 4'd1)) != '0;
  endfunction

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      step_block[p] = lowest(issue_fetch[p].need[2:0]);
      step_reads[p] = issue_fetch[p].need != '0;
      need_next[p]  = issue_fetch[p].need & ~(4'd1 << step_block[p]);
    end
  end

  // Request of the next cycle's step, from the issue stage's next state.
  // The grant feeds its own next value, so the requests are kept in flops
  // for every outcome of the grant (w4 taken, same block again, a block left
  // after this one). Both outcomes of this cycle's grant go to the row
  // engine, which picks one beside the arbiter, so the path crosses between
  // the halves once.
  logic [1:0] issue_request, issue_multi_request, multi_request_next;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic from_w4, held, granted;
      from_w4 = w4_valid && w4_request[k];
      held    = issue_valid ? issue_request[k] : from_w4;
      granted = issue_valid && issue_multi ? issue_multi_request[k] : from_w4;
      shared_request_held[k]    = held && !rst && !row_close;
      shared_request_granted[k] = granted && !rst && !row_close;

      multi_request_next[k] = 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (several(need_next[p]) && issue_fetch[p].select[7 + k - BASE]) multi_request_next[k] = 1'b1;
      end
    end
  end

  assign fire       = issue_valid && shared_grant;
  assign issue_done = fire && !issue_multi;
  assign advance    = !issue_valid || issue_done;

  always_ff @(posedge clk) begin
    if (rst || row_close) begin
      issue_valid <= 1'b0;
    end else if (advance) begin
      issue_valid <= w4_valid;
    end
    if (advance) begin
      issue       <= w4;
      issue_fetch <= w4_fetch;
      issue_multi <= several(w4_fetch[0].need) || several(w4_fetch[1].need);
      issue_request       <= w4_request;
      issue_multi_request <= w4_multi_request;
    end else if (fire) begin
      for (int p = 0; p < 2; p++) issue_fetch[p].need <= need_next[p];
      issue_multi <= several(need_next[0]) || several(need_next[1]);
      issue_request       <= issue_multi_request;
      issue_multi_request <= multi_request_next;
    end
  end

  // Bank addresses of the step. Bank k holds slot parity k[1] and word
  // parity k[0]. A word past 63 or a line outside the row is never read.
  typedef struct packed {
    logic              valid;
    logic              last;       // last step of the quad
    logic [1:0]        reads;
    logic [1:0][1:0]   block;
    logic [1:0]        top_parity;  // slot parity of the block's first line
    logic [1:0]        left_parity; // parity of the block's first word
  } step_t;

  step_t           step;
  logic [1:0][4:0] step_top_slot;

  always_comb begin
    step.valid = fire;
    step.last  = !issue_multi;
    step.reads = step_reads;
    step.block = step_block;
    for (int p = 0; p < 2; p++) begin
      step_top_slot[p]    = issue_fetch[p].slot + 5'(step_block[p][1]);
      step.top_parity[p]  = step_top_slot[p][0];
      step.left_parity[p] = issue_fetch[p].word[0] ^ step_block[p][0];
    end
  end

  logic [1:0][3:0]      port_enable;
  logic [1:0][3:0][8:0] port_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 4; k++) begin
          logic [3:0] slot_pair;
          logic [5:0] word_pair;
          logic       line_step;
          line_step = k[1] != step.top_parity[p];
          slot_pair = 4'((step_top_slot[p] + 5'(line_step)) >> 1);
          word_pair = 6'((7'(issue_fetch[p].word) + 7'(step_block[p][0])
                          + 7'(k[0] != step.left_parity[p])) >> 1);
          port_enable[p][k]  <= fire && step_reads[p] && !word_pair[5]
                                && issue_fetch[p].in_range[step_block[p][1] + 2'(line_step)];
          port_address[p][k] <= {slot_pair, word_pair[4:0]};
        end
      end
    end
  end

  // The banks sample this step's address at the end of cycle A
  logic [1:0][LOCALS-1:0] a_select;

  always_ff @(posedge clk) begin
    if (fire) begin
      for (int p = 0; p < 2; p++) a_select[p] <= issue_fetch[p].select;
    end
  end

  for (genvar i = 0; i < LOCALS; i++) begin : g_read_port
    localparam int PORT = (BASE + i) % 2;
    assign read_enable[i]  = a_select[PORT][i] ? port_enable[PORT] : 4'b0000;
    assign read_address[i] = port_address[PORT];
  end

  // Step and quad records follow the read
  step_t                    a_step, b_step;
  /* verilator lint_off PROCASSINIT */
  step_t                    c_step = '0;
  /* verilator lint_on PROCASSINIT */
  logic                     d_valid, d_last;
  logic [1:0]               d_top_parity;
  logic [1:0][4:0]          a_top_slot, b_top_slot;
  quad_source_t             a_quad, b_quad, c_quad, d_quad;
  lane_place_t [1:0][3:0]   a_place, b_place, c_place;
  logic [1:0][LOCALS-1:0]   b_select, c_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_step.valid <= 1'b0;
      b_step.valid <= 1'b0;
      c_step.valid <= 1'b0;
      d_valid      <= 1'b0;
    end else begin
      a_step  <= step;
      b_step  <= a_step;
      c_step  <= b_step;
      d_valid <= c_step.valid;
    end
    d_last       <= c_step.last;
    d_top_parity <= c_step.top_parity;
    a_top_slot   <= step_top_slot;
    b_top_slot   <= a_top_slot;
    a_quad       <= issue;
    b_quad       <= a_quad;
    c_quad       <= b_quad;
    d_quad       <= c_quad;
    for (int p = 0; p < 2; p++) a_place[p] <= issue_fetch[p].lane;
    b_place      <= a_place;
    c_place      <= b_place;
    b_select     <= a_select;
    c_select     <= b_select;
  end

  // Slot check in cycle A, against the table that the banks read with
  logic [1:0][31:0] b_slots_ok;
  logic [1:0]       c_block_ok, d_block_ok;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [31:0] row;
      row = '0;
      for (int i = 0; i < LOCALS; i++) if (a_select[p][i]) row |= slot_ok[i];
      b_slots_ok[p] <= row;
    end
    for (int p = 0; p < 2; p++) begin
      c_block_ok[p] <= b_slots_ok[p][b_top_slot[p]]
                       && b_slots_ok[p][5'(b_top_slot[p] + 5'd1)];
    end
    d_block_ok <= c_block_ok;
  end

  // Data of the selected beamlet on each port, cycle C
  logic [1:0][3:0][35:0] d_data;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [3:0][35:0] word;
      word = '0;
      for (int i = 0; i < LOCALS; i++) begin
        if ((BASE + i) % 2 == p && c_select[p][i]) word |= read_data[i];
      end
      d_data[p] <= word;
    end
  end

  // Lane selects, cycle C: one-hot positions of the lane's two columns
  // among the eight pixels of a line in bank order, and whether this step
  // read the lane's block
  logic [1:0][3:0][7:0] d_left_hot, d_right_hot;
  /* verilator lint_off PROCASSINIT */
  logic [1:0][3:0]      d_capture = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 4; l++) begin
        lane_place_t place;
        logic [2:0] next, left, right;
        place = c_place[p][l];
        next  = place.column + 3'd1;
        left  = {place.column[2] ^ c_step.left_parity[p], place.column[1:0]};
        right = {next[2] ^ c_step.left_parity[p], next[1:0]};
        d_left_hot[p][l]  <= 8'd1 << left;
        d_right_hot[p][l] <= 8'd1 << right;
        d_capture[p][l]   <= c_step.valid && c_step.reads[p] && place.block == c_step.block[p];
      end
    end
  end

  // Lane pixels, cycle D. Each lane takes its 2x2 pixels from the step that
  // read its block and keeps them until the quad's last step.
  // A port that a quad leaves unused still reaches the blend with weight 0, so
  // its held pixels start from their configuration value, and so do the
  // capture enables and the step before them that load them at the first core
  // edges. Otherwise a four-state simulation carries unknowns into the first
  // row, although the blend is exact for any value of weight 0.
  /* verilator lint_off PROCASSINIT */
  logic [3:0][1:0][3:0][8:0] hold_pixel = '0;
  /* verilator lint_on PROCASSINIT */
  logic [3:0][1:0]           hold_ok;

  function automatic logic [8:0] pick(input logic [7:0][8:0] line, input logic [7:0] hot);
    logic [8:0] pixel;
    pixel = '0;
    for (int x = 0; x < 8; x++) pixel |= hot[x] ? line[x] : '0;
    return pixel;
  endfunction

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [7:0][8:0] top, bottom;
      for (int v = 0; v < 2; v++) begin
        for (int x = 0; x < 4; x++) begin
          top[4 * v + x]    = d_data[p][{d_top_parity[p], 1'(v)}][9 * x +: 9];
          bottom[4 * v + x] = d_data[p][{!d_top_parity[p], 1'(v)}][9 * x +: 9];
        end
      end
      for (int l = 0; l < 4; l++) begin
        if (d_capture[p][l]) begin
          hold_pixel[l][p][0] <= pick(top, d_left_hot[p][l]);
          hold_pixel[l][p][1] <= pick(top, d_right_hot[p][l]);
          hold_pixel[l][p][2] <= pick(bottom, d_left_hot[p][l]);
          hold_pixel[l][p][3] <= pick(bottom, d_right_hot[p][l]);
          hold_ok[l][p]       <= d_block_ok[p];
        end
      end
    end
  end

  // Quad out, cycle E
  quad_source_t e_quad;
  logic         e_valid;

  always_ff @(posedge clk) begin
    if (rst) e_valid <= 1'b0;
    else     e_valid <= d_valid && d_last;
    e_quad <= d_quad;
  end

  always_comb begin
    out_valid = e_valid;
    out_last  = e_quad.last;
    out_mask  = '0;
    for (int l = 0; l < 4; l++) begin
      out_pixel[l]   = hold_pixel[l];
      out_weight[l]  = e_quad.weight[l];
      out_flagged[l] = 1'b0;
      for (int p = 0; p < 2; p++) begin
        out_fx[l][p] = e_quad.port[p].lane[l].fx;
        out_fy[l][p] = e_quad.port[p].lane[l].fy;
        if (e_quad.port[p].active && !(e_quad.port[p].lane[l].good && hold_ok[l][p])) begin
          out_flagged[l] = 1'b1;
          out_mask[e_quad.port[p].beamlet] = 1'b1;
        end
      end
    end
  end

  assign busy = fifo_count != '0 || w1_valid || w2_valid || w3_valid || w4_valid
                || issue_valid || a_step.valid || b_step.valid || c_step.valid
                || d_valid || e_valid;

endmodule
