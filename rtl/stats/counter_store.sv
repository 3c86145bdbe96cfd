// Saturating 32-bit counters kept in distributed RAM. Events collect in a
// small pending count per counter, and one shared adder folds the pending
// counts into the store, visiting the counters in turn on every other cycle.
// A read is served as an extra visit to its counter, so it returns the stored
// value plus everything pending up to that cycle.
module counter_store #(
  parameter int COUNT   = 47,
  parameter int AMOUNT  = 6,
  parameter int PENDING = 7
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         clear,
  input  logic [COUNT-1:0][AMOUNT-1:0] amount,

  input  logic                         read_start,
  input  logic [5:0]                   read_index,
  output logic                         read_done,
  output logic [31:0]                  read_value
);

  localparam logic [5:0] LAST = 6'(COUNT - 1);

  // Pending counts. A full round takes at most 2 COUNT cycles plus one visit
  // per read, well under 2^PENDING events of one det source at 80 MHz.
  logic [COUNT-1:0][PENDING-1:0] pending;

  // Visit selection, one visit every other cycle
  logic       phase;
  logic [5:0] pointer;
  logic       read_wanted;
  logic [5:0] wanted_index;
  logic [5:0] visit_index;

  // Only the index of a visit cycle is used, and the cycle before a visit
  // never moves the pointer, so the index is taken a cycle early from what
  // read_wanted and wanted_index are about to become.
  always_ff @(posedge clk) begin
    visit_index <= read_start ? read_index : read_wanted ? wanted_index : pointer;
  end

  always_ff @(posedge clk) begin
    phase <= !phase;
    if (read_start) begin
      read_wanted  <= 1'b1;
      wanted_index <= read_index;
    end
    if (phase) begin
      if (read_wanted)             read_wanted <= 1'b0;
      else if (pointer == LAST)    pointer <= '0;
      else                         pointer <= pointer + 6'd1;
    end
    if (rst) begin
      phase       <= 1'b0;
      pointer     <= '0;
      read_wanted <= 1'b0;
    end
  end

  for (genvar i = 0; i < COUNT; i++) begin : g_pending
    always_ff @(posedge clk) begin
      if (rst || clear)
        pending[i] <= '0;
      else if (phase && visit_index == 6'(i))
        pending[i] <= PENDING'(amount[i]);
      else
        pending[i] <= pending[i] + PENDING'(amount[i]);
    end
  end

  // Store and shared adder. A clear marks every entry as zero and drops the
  // visit in flight, so a clear wins over increments of the same cycle.
  logic [31:0]       store [COUNT];
  logic [COUNT-1:0]  zeroed;
  logic              visit_valid, visit_read;
  logic [5:0]        visit_q;
  logic [31:0]       base;
  logic [PENDING-1:0] added;
  logic [32:0]       sum;
  logic [31:0]       result;

  assign sum    = {1'b0, base} + 33'(added);
  assign result = sum[32] ? '1 : sum[31:0];

  always_ff @(posedge clk) begin
    visit_valid <= phase;
    visit_read  <= phase && read_wanted;
    visit_q     <= visit_index;
    base        <= zeroed[visit_index] ? '0 : store[visit_index];
    added       <= pending[visit_index];
    read_done   <= 1'b0;

    if (visit_valid) begin
      store[visit_q]  <= result;
      zeroed[visit_q] <= 1'b0;
    end

    if (visit_read) begin
      read_done  <= 1'b1;
      read_value <= result;
    end

    if (rst || clear) begin
      visit_valid <= 1'b0;
      visit_read  <= 1'b0;
      zeroed      <= '1;
    end
  end

endmodule
