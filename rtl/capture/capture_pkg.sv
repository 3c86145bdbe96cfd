// Raw capture record stream and SDRAM layout
package capture_pkg;

  localparam int RECORD_WORDS    = 136;        // 16-bit SDRAM words per record
  localparam int MAX_LINES       = 61_680;
  localparam int SLOT_BASE_BIT   = 23;
  localparam logic [15:0] MAGIC  = 16'h5243;

  // One entry of a record FIFO. Pixels come first, the marker on the first
  // of them, and the header follows once the line CRC is known.
  typedef struct packed {
    logic        marker;
    logic        header;
    logic        slot;
    logic        epoch;
    logic [31:0] data;
  } record_entry_t;

  // CRC-16/CCITT-FALSE, one byte MSB first
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--) begin
      c = {c[14:0], 1'b0} ^ ((c[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    end
    return c;
  endfunction

endpackage
