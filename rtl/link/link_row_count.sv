// Sent and not-sent rows of one link, for the statistics. A row counts as
// sent when its trailer word has entered the transmitter's output register,
// and as not sent when the packer lost it or when a link reset ended with
// its packet unfinished. Rows handed to the transmitter are held as in
// flight until one of the two happens, and the not-sent events leave one a
// cycle.
module link_row_count (
  input  logic clk,
  input  logic rst,
  input  logic link_ready,
  input  logic header_valid,
  input  logic row_lost,
  input  logic packet_sent,
  output logic row_sent,
  output logic row_not_sent
);

  logic [3:0] in_flight, in_flight_next, pending;
  logic       ready_last, reset_ended;

  assign in_flight_next = in_flight + 4'(header_valid) - 4'(packet_sent);

  // Settled when ready rises, at least 95 ns after the reset began. The last
  // trailer sent before the reset reaches packet_sent within 64 ns.
  assign reset_ended = link_ready && !ready_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight  <= '0;
      pending    <= '0;
      ready_last <= 1'b0;
    end else begin
      ready_last <= link_ready;
      in_flight  <= reset_ended ? '0 : in_flight_next;
      pending    <= pending + 4'(row_lost) + (reset_ended ? in_flight_next : '0)
                    - 4'(pending != '0);
    end
  end

  assign row_sent     = packet_sent;
  assign row_not_sent = pending != '0;

endmodule
