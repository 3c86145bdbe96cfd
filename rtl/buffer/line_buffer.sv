// Line buffers of all sixteen beamlets: four 512 x 36 banks each, written
// from the detector domains and read from core.
module line_buffer (
  input  logic [1:0]                      write_clk,
  input  asm_pkg::line_write_t [1:0]      write,

  input  logic                            read_clk,
  input  logic [15:0][3:0]                read_enable,
  input  logic [15:0][3:0][8:0]           read_address,
  output logic [15:0][3:0][35:0]          read_data
);

  for (genvar b = 0; b < asm_pkg::BEAMLETS; b++) begin : g_beamlet
    localparam int GROUP = b / asm_pkg::GROUP_LANES;
    localparam int LANE  = b % asm_pkg::GROUP_LANES;

    for (genvar k = 0; k < 4; k++) begin : g_bank
      logic [35:0] storage [512];
      logic [35:0] read_word;
      logic        bank_write;
      logic [8:0]  write_address;

      // Bank k holds slot parity k[1] and word parity k[0]
      assign bank_write    = write[GROUP].enable
                             && write[GROUP].slot[0] == k[1]
                             && write[GROUP].word[0] == k[0];
      assign write_address = {write[GROUP].slot[4:1], write[GROUP].word[5:1]};

      always_ff @(posedge write_clk[GROUP]) begin
        if (bank_write) storage[write_address] <= write[GROUP].data[LANE];
      end

      always_ff @(posedge read_clk) begin
        if (read_enable[b][k]) read_word <= storage[read_address[b][k]];
      end

      // Output register
      always_ff @(posedge read_clk) read_data[b][k] <= read_word;
    end
  end

endmodule
