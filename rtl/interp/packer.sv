// Writes one half row to its link transmitter, a quad per cycle with a start
// marker on the first, and the header when the scheduler ends the row. Both
// halves write their headers in the same cycle, so a row closed at its
// production limit goes out INVALID on both links. A row goes to a link only
// if the link was ready from the row's first quad to its header.
module packer (
  input  logic                 clk,
  input  logic                 rst,

  // Row control
  input  logic                 row_begin,
  input  asm_pkg::row_header_t row_template,
  input  logic                 row_finish,
  input  logic                 row_close,
  output logic                 row_open,
  output logic                 row_complete,

  // Quads from the lanes
  input  logic                 in_valid,
  input  logic [3:0][7:0]      in_pixel,
  input  logic [15:0]          in_mask,
  input  logic                 in_last,

  // Link transmitter, core side
  input  logic                 link_ready,
  output logic                 quad_valid,
  output logic                 quad_start,
  output logic [31:0]          quad_data,
  output logic                 header_valid,
  output asm_pkg::row_header_t header,

  // A row that ended while the link was not ready throughout
  output logic                 row_lost
);

  import asm_pkg::*;

  row_header_t template_q;
  logic        sending, sending_now, started;
  logic [8:0]  written;
  logic [15:0] mask;
  logic        take, finish, finish_invalid;

  assign sending_now = (sending || !started) && link_ready;
  assign take        = row_open && !row_close && in_valid;

  // Row state
  always_ff @(posedge clk) begin
    if (rst) begin
      row_open     <= 1'b0;
      row_complete <= 1'b0;
      sending      <= 1'b0;
      started      <= 1'b0;
      written      <= '0;
      mask         <= '0;
    end else if (row_begin) begin
      row_open     <= !row_template.flags[FLAG_INVALID];
      row_complete <= 1'b0;
      sending      <= 1'b0;
      started      <= 1'b0;
      template_q   <= row_template;
      written      <= '0;
      mask         <= '0;
    end else begin
      if (take && !started) begin
        started <= 1'b1;
        sending <= link_ready;
      end else if (!link_ready) begin
        sending <= 1'b0;
      end
      if (row_close || row_finish) begin
        row_open     <= 1'b0;
        row_complete <= 1'b0;
      end else if (take) begin
        mask <= mask | in_mask;
        if (sending_now) written <= written + 1'b1;
        if (in_last) begin
          row_open     <= 1'b0;
          row_complete <= 1'b1;
        end
      end
    end
  end

  // Header
  assign finish_invalid = (row_begin && row_template.flags[FLAG_INVALID])
                          || ((row_open || row_complete) && row_close);
  assign finish         = finish_invalid || (row_complete && row_finish);

  always_ff @(posedge clk) begin
    if (rst) begin
      header_valid <= 1'b0;
      row_lost     <= 1'b0;
    end else begin
      header_valid <= 1'b0;
      row_lost     <= finish && !(row_begin ? link_ready : sending_now);
      if (finish) begin
        if (row_begin) begin
          header_valid         <= link_ready;
          header               <= row_template;
          header.quads_written <= '0;
        end else begin
          header_valid         <= sending_now;
          header               <= template_q;
          header.quads_written <= written;
        end
        if (finish_invalid) begin
          header.flags[FLAG_INVALID] <= 1'b1;
          header.flags[FLAG_FLAGGED] <= 1'b1;
          header.mask                <= 16'hFFFF;
        end else begin
          header.flags[FLAG_FLAGGED] <= mask != '0;
          header.mask                <= mask;
        end
      end
    end
  end

  // Quads
  always_ff @(posedge clk) begin
    if (rst) quad_valid <= 1'b0;
    else     quad_valid <= take && sending_now;
    quad_start <= written == '0;
    quad_data  <= {in_pixel[0], in_pixel[1], in_pixel[2], in_pixel[3]};
  end

endmodule
