// Shared sizes, register map and unit-to-unit records
package asm_pkg;

  // Sizes
  localparam int BEAMLETS       = 16;
  localparam int GROUP_LANES    = 8;
  localparam int LINE_PIXELS    = 256;
  localparam int LINE_WORDS     = 64;
  localparam int SLOTS          = 32;
  localparam int ROW_PIXELS     = 3840;
  localparam int HALF_QUADS     = 480;
`ifdef ASM_KNOTS
  localparam int KNOTS          = `ASM_KNOTS;
`else
  localparam int KNOTS          = 17;
`endif
  localparam int KNOT_PITCH     = ROW_PIXELS / (KNOTS - 1);
  localparam int KNOT_RECIP     = (KNOTS == 17) ? 69906 : 87382;
  localparam int MAX_SPAN       = 26;
  localparam int PACKET_WORDS   = 653;

  // Core reset copies: rest of the core, register block (3), map engine (4)
  localparam int CORE_RESETS    = 8;

  // Register bus, word addresses
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_VERSION     = 16'h0001;
  localparam logic [15:0] REG_RESET       = 16'h0002;
  localparam logic [15:0] REG_STATUS      = 16'h0010;
  localparam logic [15:0] REG_BEAMLET     = 16'h0100;  // + 4*b: GAIN, OFFSET, E, D
  localparam logic [15:0] REG_DELAY       = 16'h0140;  // + lane, 0x0150/0x0151 frame lanes
  localparam logic [15:0] REG_STRIPE      = 16'h0200;
  localparam logic [15:0] REG_L0          = 16'h0200;
  localparam logic [15:0] REG_NL          = 16'h0201;
  localparam logic [15:0] REG_NR          = 16'h0202;
  localparam logic [15:0] REG_SID         = 16'h0203;
  localparam logic [15:0] REG_OX_LO       = 16'h0204;
  localparam logic [15:0] REG_OX_HI       = 16'h0205;
  localparam logic [15:0] REG_OY_LO       = 16'h0206;
  localparam logic [15:0] REG_OY_HI       = 16'h0207;
  localparam logic [15:0] REG_PITCH       = 16'h0208;
  localparam logic [15:0] REG_THETA       = 16'h0209;
  localparam logic [15:0] REG_CBASE       = 16'h020A;
  localparam logic [15:0] REG_PY          = 16'h020B;
  localparam logic [15:0] REG_A11         = 16'h0210;
  localparam logic [15:0] REG_A12         = 16'h0211;
  localparam logic [15:0] REG_A21         = 16'h0212;
  localparam logic [15:0] REG_A22         = 16'h0213;
  localparam logic [15:0] REG_TX_LO       = 16'h0214;
  localparam logic [15:0] REG_TX_HI       = 16'h0215;
  localparam logic [15:0] REG_TY_LO       = 16'h0216;
  localparam logic [15:0] REG_TY_HI       = 16'h0217;
  localparam logic [15:0] REG_ARM         = 16'h0220;
  localparam logic [15:0] REG_STRIPE_STAT = 16'h0221;
  localparam logic [15:0] REG_KNOT        = 16'h0400;  // + i*KNOTS + j: {KY, KX}

  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
  } reg_request_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic        error;
  } reg_reply_t;

  // Line buffer write, one group, det domain
  typedef struct packed {
    logic                           enable;
    logic [4:0]                     slot;
    logic [5:0]                     word;
    logic [GROUP_LANES-1:0][35:0]   data;
  } line_write_t;

  // Line events, det to core
  typedef enum logic [1:0] {
    EVENT_START = 2'd0,
    EVENT_END   = 2'd1,
    EVENT_DOWN  = 2'd2
  } line_event_kind_t;

  typedef struct packed {
    line_event_kind_t              kind;
    logic [31:0]                   line;
    logic [GROUP_LANES-1:0]        crc_pass;
    logic [31:0]                   stage;
  } line_event_t;

  // Row plan, one per design row
  typedef struct packed {
    logic [15:0]        sid;
    logic [31:0]        row;
    logic signed [31:0] column_origin;
    logic [31:0]        first;
    logic [31:0]        last;
    logic               span;
    logic               stripe_end;
    logic               empty;
  } row_plan_t;

  // Source coordinate of one pixel in one beamlet
  typedef struct packed {
    logic signed [9:0]  column;   // u, saturated
    logic [6:0]         fx;
    logic signed [9:0]  line;     // l - FIRST, saturated
    logic [6:0]         fy;
  } source_coord_t;

  typedef struct packed {
    logic [4:0]              weight_right;  // WR, seam quads only
    source_coord_t [1:0]     source;        // [0] left or only beamlet, [1] right
  } lane_coord_t;

  typedef struct packed {
    logic [8:0]              quad;          // 0 to 479 within the half row
    logic                    seam;
    logic [3:0]              beamlet;       // left or only beamlet
    lane_coord_t [3:0]       lane;
  } quad_coord_t;

  // Row header as handed to a link transmitter
  typedef struct packed {
    logic [7:0]         flags;
    logic [15:0]        sid;
    logic [31:0]        row;
    logic signed [31:0] column_origin;
    logic [31:0]        first;
    logic [31:0]        last;
    logic [31:0]        stage;
    logic [15:0]        mask;
    logic [8:0]         quads_written;
  } row_header_t;

  localparam int FLAG_INVALID     = 0;
  localparam int FLAG_GROUP_A_OUT = 1;
  localparam int FLAG_GROUP_B_OUT = 2;
  localparam int FLAG_SPAN        = 3;
  localparam int FLAG_STRIPE_END  = 4;
  localparam int FLAG_FLAGGED     = 5;

endpackage
