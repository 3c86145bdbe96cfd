// Readability of every slot for the row in progress, recomputed every cycle
// from the line window's exports. Slot s stands for the line in
// [FIRST, FIRST + 31] that it can hold, and a lane of it is usable when the
// tag matches, its readable bit is set, the writer is at most 30 lines ahead
// and the group is included. The table is valid five cycles after load, and
// the stage position of line LAST six.
module line_check #(
  parameter int WRITER_LEAD = 30
) (
  input  logic                   clk,
  input  logic                   rst,

  // Row context
  input  logic                   load,
  input  logic [31:0]            first,
  input  logic [15:0]            last,
  input  logic [1:0]             included,

  // Line window
  input  logic [1:0][31:0][31:0] slot_tag,
  input  logic [1:0][31:0][7:0]  slot_readable,
  input  logic [1:0][31:0]       line_writing,
  input  logic [1:0][31:0]       line_ended,
  input  logic [1:0][31:0]       ended_stage,

  // Per group, slot and lane
  output logic [1:0][31:0][7:0]  line_ok,
  output logic [31:0]            last_stage
);

  // Expected line of each slot, fixed for the row. Only bits 7 to 0 are
  // compared: a readable bit is set only for a line ended since the slot was
  // last written or cleared, so a readable slot's tag is always within 31
  // lines of the writer, and with the guard rule the low bits decide.
  logic [31:0][2:0]  expected_high;
  logic [31:0][4:0]  offset;
  logic [1:0]        included_q;
  logic [32:0]       first_lead;
  logic [4:0]        last_slot;
  logic [31:0]       last_hot;
  logic [10:0]       last_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      included_q <= '0;
    end else if (load) begin
      included_q <= included;
      first_lead <= {1'b0, first} + 33'(WRITER_LEAD);
      last_slot  <= last[4:0];
      last_hot   <= 32'd1 << last[4:0];
      last_high  <= last[15:5];
      for (int s = 0; s < 32; s++) begin
        expected_high[s] <= 5'(s) < first[4:0] ? first[7:5] + 1'b1 : first[7:5];
        offset[s]        <= 5'(s) - first[4:0];
      end
    end
  end

  // Lowest offset from FIRST that the writer has not come too close to, 32
  // meaning none
  logic signed [1:0][32:0] distance;
  logic [1:0][5:0]         lowest_offset;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      distance[g] <= $signed({1'b0, line_writing[g]}) - $signed(first_lead);
      if ($signed(distance[g]) <= 0)       lowest_offset[g] <= '0;
      else if ($signed(distance[g]) >= 32) lowest_offset[g] <= 6'd32;
      else                                 lowest_offset[g] <= 6'(distance[g]);
    end
  end

  // Writer distance per slot, one cycle ahead of the table
  logic [1:0][31:0] writer_ok;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      for (int s = 0; s < 32; s++) begin
        writer_ok[g][s] <= included_q[g] && {1'b0, offset[s]} >= lowest_offset[g];
      end
    end
  end

  // Slot table, and whether any lane of LAST's slot is usable, taken beside
  // the table so that the stage below reads no table bit. This flag and the
  // stage entry below still follow the row before in the cycle after a load,
  // so last_stage is stale in the second cycle after it, four cycles before
  // the scheduler takes it.
  logic [1:0] last_ok;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      logic any;
      any = 1'b0;
      for (int s = 0; s < 32; s++) begin
        logic match;
        match = slot_tag[g][s][7:0] == {expected_high[s], 5'(s)} && writer_ok[g][s];
        line_ok[g][s] <= match ? slot_readable[g][s] : '0;
        if (match && last_hot[s] && slot_readable[g][s] != '0) any = 1'b1;
      end
      last_ok[g] <= any;
    end
  end

  // Stage of each ended line, per group and slot, with bits 15 to 5 of the
  // line to recognize a stale entry. The entry of LAST's slot is kept in a
  // register that follows the table's writes, and its line is compared as
  // it is taken.
  logic [1:0][31:0] ended_previous;
  logic [1:0][31:0] last_entry;
  logic [1:0]       last_current;

  always_ff @(posedge clk) ended_previous <= line_ended;

  for (genvar g = 0; g < 2; g++) begin : g_stage
    logic [42:0] stages [32];
    logic        end_seen;
    logic [15:0] end_line;
    logic [31:0] end_stage;
    logic [42:0] entry;

    always_ff @(posedge clk) begin
      end_seen  <= !rst && line_ended[g] != ended_previous[g];
      end_line  <= line_ended[g][15:0];
      end_stage <= ended_stage[g];
    end

    always_ff @(posedge clk) begin
      if (end_seen) stages[end_line[4:0]] <= {end_line[15:5], end_stage};
    end

    assign entry = end_seen && end_line[4:0] == last_slot ? {end_line[15:5], end_stage}
                                                          : stages[last_slot];

    always_ff @(posedge clk) begin
      last_entry[g]   <= entry[31:0];
      last_current[g] <= entry[42:32] == last_high;
    end
  end

  // Stage of line LAST, group A first
  always_ff @(posedge clk) begin
    if (last_ok[0] && last_current[0])      last_stage <= last_entry[0];
    else if (last_ok[1] && last_current[1]) last_stage <= last_entry[1];
    else                                    last_stage <= '0;
  end

endmodule
