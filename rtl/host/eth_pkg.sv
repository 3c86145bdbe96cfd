// Ethernet, IPv4 and command protocol constants of the host port
package eth_pkg;

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP  = 16'h0806;
  localparam logic [15:0] COMMAND_PORT   = 16'h4153;

  localparam logic [31:0] FCS_RESIDUE    = 32'hDEBB20E3;

  // Header bytes from the start of the frame
  localparam int IP_START      = 14;
  localparam int UDP_START     = 34;
  localparam int PAYLOAD_START = 42;
  localparam int COMMAND_BYTES = 16;

  // Opcodes
  localparam logic [7:0] OPCODE_READ    = 8'h01;
  localparam logic [7:0] OPCODE_WRITE   = 8'h02;
  localparam logic [7:0] OPCODE_CAPTURE = 8'h03;
  localparam logic [7:0] OPCODE_OPEN    = 8'h04;

  // Reply status
  localparam logic [7:0] STATUS_OK       = 8'd0;
  localparam logic [7:0] STATUS_REFUSED  = 8'd1;
  localparam logic [7:0] STATUS_ADDRESS  = 8'd2;
  localparam logic [7:0] STATUS_TIMEOUT  = 8'd3;
  localparam logic [7:0] STATUS_RESET    = 8'd4;
  localparam logic [7:0] STATUS_LENGTH   = 8'd5;
  localparam logic [7:0] STATUS_OPCODE   = 8'd6;
  localparam logic [7:0] STATUS_BUSY     = 8'd7;
  localparam logic [7:0] STATUS_RANGE    = 8'd8;
  localparam logic [7:0] STATUS_SESSION  = 8'd9;

  // Command limits
  localparam int MAX_REGISTERS  = 360;
  localparam int MAX_RECORDS    = 5;
  localparam int SLOT_RECORDS   = 61680;

  // Reflected CRC-32 of IEEE 802.3, one byte, least significant bit first
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) c = (c[0] ^ data[i]) ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return c;
  endfunction

endpackage
