// Comparator link output: 4:1 serializers for six data pairs, frame and clock
module link_phy (
  input  logic        eclk,
  input  logic        link_clk,
  input  logic        ddr_rst,

  input  logic [23:0] word,
  input  logic [3:0]  frame,

  output logic [5:0]  data_pin,
  output logic        frame_pin,
  output logic        clock_pin
);

  // Data pair i carries word bits 4i+3 to 4i, most significant bit first
  for (genvar i = 0; i < 6; i++) begin : g_data
    ODDRX2F u_oddr (
      .D0(word[4*i+3]), .D1(word[4*i+2]), .D2(word[4*i+1]), .D3(word[4*i]),
      .SCLK(link_clk), .ECLK(eclk), .RST(ddr_rst), .Q(data_pin[i])
    );
  end

  ODDRX2F u_frame (
    .D0(frame[3]), .D1(frame[2]), .D2(frame[1]), .D3(frame[0]),
    .SCLK(link_clk), .ECLK(eclk), .RST(ddr_rst), .Q(frame_pin)
  );

  // 1010 gives a 240 MHz clock with its edges on the bit boundaries
  ODDRX2F u_clock (
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
    .SCLK(link_clk), .ECLK(eclk), .RST(ddr_rst), .Q(clock_pin)
  );

endmodule
