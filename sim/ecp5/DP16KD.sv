// Simulation model of the ECP5 18 kbit dual-port block RAM
//
// The array holds 1,024 words of 18 bits. A port 18 bits wide addresses a
// word with AD[13:4] and writes bits 8:0 when AD[0] is high and bits 17:9 when
// AD[1] is high. A port 9 bits wide addresses half a word with AD[13:3], AD[3]
// picking bits 17:9, and a port 4 bits wide a nibble with AD[13:2]. Both
// widths use the low data pins. A port acts on the rising edge of its clock
// while CE is high and CS equals CSDECODE. A read loads the output latch, and
// so does a write in WRITETHROUGH (new data) or READBEFOREWRITE (old data)
// mode. With OUTREG the output register takes the latch while OCE is high.
// RST clears the latch and the register.
//
// Yosys writes the 36-bit pseudo dual-port mode (PDPW16KD) as this cell with
// both widths 36. Port A then writes the word pair AD[13:5] from DIA (even
// word) and DIB (odd word), with AD[3:0] as the enables of its four 9-bit
// lanes, and port B reads the pair onto DOA and DOB.
//
// The contents start from INITVAL, 16 words to a value, each word in the low
// 18 of its 20 bits. Two ports writing one word at once, or one reading the
// word that the other writes, give whichever order the simulator picks. Mixed
// widths, the 1 and 2-bit widths, initial contents under the 4-bit width,
// inverted clocks and a port B write in the 36-bit mode stop the simulation,
// because no netlist of the design uses them and they are not modelled.

// Lint waivers
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
module DP16KD #(
  parameter int    DATA_WIDTH_A = 18,
  parameter int    DATA_WIDTH_B = 18,
  parameter string REGMODE_A = "NOREG",
  parameter string REGMODE_B = "NOREG",
  parameter string RESETMODE = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A = "0b000",
  parameter string CSDECODE_B = "0b000",
  parameter string WRITEMODE_A = "NORMAL",
  parameter string WRITEMODE_B = "NORMAL",
  parameter string CLKAMUX = "CLKA",
  parameter string CLKBMUX = "CLKB",
  parameter string GSR = "ENABLED",
  parameter string INIT_DATA = "STATIC",
  parameter int    WID = 0,
  parameter logic [319:0] INITVAL_00 = '0,
  parameter logic [319:0] INITVAL_01 = '0,
  parameter logic [319:0] INITVAL_02 = '0,
  parameter logic [319:0] INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0,
  parameter logic [319:0] INITVAL_05 = '0,
  parameter logic [319:0] INITVAL_06 = '0,
  parameter logic [319:0] INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0,
  parameter logic [319:0] INITVAL_09 = '0,
  parameter logic [319:0] INITVAL_0A = '0,
  parameter logic [319:0] INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0,
  parameter logic [319:0] INITVAL_0D = '0,
  parameter logic [319:0] INITVAL_0E = '0,
  parameter logic [319:0] INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0,
  parameter logic [319:0] INITVAL_11 = '0,
  parameter logic [319:0] INITVAL_12 = '0,
  parameter logic [319:0] INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0,
  parameter logic [319:0] INITVAL_15 = '0,
  parameter logic [319:0] INITVAL_16 = '0,
  parameter logic [319:0] INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0,
  parameter logic [319:0] INITVAL_19 = '0,
  parameter logic [319:0] INITVAL_1A = '0,
  parameter logic [319:0] INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0,
  parameter logic [319:0] INITVAL_1D = '0,
  parameter logic [319:0] INITVAL_1E = '0,
  parameter logic [319:0] INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0,
  parameter logic [319:0] INITVAL_21 = '0,
  parameter logic [319:0] INITVAL_22 = '0,
  parameter logic [319:0] INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0,
  parameter logic [319:0] INITVAL_25 = '0,
  parameter logic [319:0] INITVAL_26 = '0,
  parameter logic [319:0] INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0,
  parameter logic [319:0] INITVAL_29 = '0,
  parameter logic [319:0] INITVAL_2A = '0,
  parameter logic [319:0] INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0,
  parameter logic [319:0] INITVAL_2D = '0,
  parameter logic [319:0] INITVAL_2E = '0,
  parameter logic [319:0] INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0,
  parameter logic [319:0] INITVAL_31 = '0,
  parameter logic [319:0] INITVAL_32 = '0,
  parameter logic [319:0] INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0,
  parameter logic [319:0] INITVAL_35 = '0,
  parameter logic [319:0] INITVAL_36 = '0,
  parameter logic [319:0] INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0,
  parameter logic [319:0] INITVAL_39 = '0,
  parameter logic [319:0] INITVAL_3A = '0,
  parameter logic [319:0] INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0,
  parameter logic [319:0] INITVAL_3D = '0,
  parameter logic [319:0] INITVAL_3E = '0,
  parameter logic [319:0] INITVAL_3F = '0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA,
  input  logic CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB,
  input  logic CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam bit WIDE = DATA_WIDTH_A == 36;

  logic [13:0] address [2];
  logic [17:0] data_in [2];
  logic [17:0] data_out [2];
  logic [2:0]  select [2];
  logic [1:0]  clock, enable, output_enable, write_enable, reset;

  assign address[0] = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address[1] = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign data_in[0] = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                       DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_in[1] = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                       DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out[0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out[1];
  assign select[0] = {CSA2, CSA1, CSA0};
  assign select[1] = {CSB2, CSB1, CSB0};
  assign clock = {CLKB, CLKA};
  assign enable = {CEB, CEA};
  assign output_enable = {OCEB, OCEA};
  assign write_enable = {WEB, WEA};
  assign reset = {RSTB, RSTA};

  // Contents at configuration
  localparam logic [64 * 320 - 1:0] INITIAL_CONTENTS = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C,
    INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34,
    INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C,
    INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24,
    INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C,
    INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14,
    INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C,
    INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04,
    INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  // Settings check
  function automatic bit is(input string setting, input string value);
    return setting == value;
  endfunction

  function automatic logic [2:0] chip_select_code(input string setting);
    logic [2:0] code;
    if (setting.len() != 5 || setting.substr(0, 1) != "0b")
      $fatal(1, "DP16KD %m: CSDECODE %s is not of the form 0bnnn", setting);
    for (int i = 0; i < 3; i++) code[2 - i] = setting[2 + i] == "1";
    return code;
  endfunction

  function automatic void check_port(input string name, input string register_mode,
                                     input string write_mode, input string clock_mux,
                                     input string default_clock);
    if (!is(register_mode, "NOREG") && !is(register_mode, "OUTREG"))
      $fatal(1, "DP16KD %m: port %s REGMODE %s is not modelled", name, register_mode);
    if (!is(write_mode, "NORMAL") && !is(write_mode, "WRITETHROUGH") && !is(write_mode, "READBEFOREWRITE"))
      $fatal(1, "DP16KD %m: port %s WRITEMODE %s is not modelled", name, write_mode);
    if (!is(clock_mux, default_clock))
      $fatal(1, "DP16KD %m: port %s clock %s is not modelled", name, clock_mux);
  endfunction

  logic [2:0] select_code [2];
  logic [1:0] registered, write_through, read_before_write;
  logic       async_reset;

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B)
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled together", DATA_WIDTH_A, DATA_WIDTH_B);
    if (DATA_WIDTH_A != 4 && DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36)
      $fatal(1, "DP16KD %m: width %0d is not modelled", DATA_WIDTH_A);
    if (DATA_WIDTH_A == 4 && |INITIAL_CONTENTS)
      $fatal(1, "DP16KD %m: initial contents under the 4-bit width are not modelled");
    check_port("A", REGMODE_A, WRITEMODE_A, CLKAMUX, "CLKA");
    check_port("B", REGMODE_B, WRITEMODE_B, CLKBMUX, "CLKB");
    if (!is(RESETMODE, "SYNC") && !is(RESETMODE, "ASYNC"))
      $fatal(1, "DP16KD %m: RESETMODE %s is not modelled", RESETMODE);
    if (!is(INIT_DATA, "STATIC"))
      $fatal(1, "DP16KD %m: INIT_DATA %s is not modelled", INIT_DATA);
    select_code[0]    = chip_select_code(CSDECODE_A);
    select_code[1]    = chip_select_code(CSDECODE_B);
    registered        = {is(REGMODE_B, "OUTREG"), is(REGMODE_A, "OUTREG")};
    write_through     = {is(WRITEMODE_B, "WRITETHROUGH"), is(WRITEMODE_A, "WRITETHROUGH")};
    read_before_write = {is(WRITEMODE_B, "READBEFOREWRITE"), is(WRITEMODE_A, "READBEFOREWRITE")};
    async_reset       = is(RESETMODE, "ASYNC");
  end

  // Array
  logic [17:0] memory [1024];

  initial begin
    for (int word = 0; word < 1024; word++) memory[word] = INITIAL_CONTENTS[20 * word +: 18];
  end

  // Lane position of a narrow access inside its word
  function automatic int lane_offset(input logic [13:0] location);
    case (DATA_WIDTH_A)
      4:       return 4 * int'(location[3:2]) + int'(location[3]);
      9:       return 9 * int'(location[3]);
      default: return 0;
    endcase
  endfunction

  function automatic logic [17:0] lane_mask(input logic [13:0] location);
    case (DATA_WIDTH_A)
      4:       return 18'hF << lane_offset(location);
      9:       return 18'h1FF << lane_offset(location);
      default: return {{9{location[1]}}, {9{location[0]}}};
    endcase
  endfunction

  function automatic logic [17:0] width_mask();
    case (DATA_WIDTH_A)
      4:       return 18'hF;
      9:       return 18'h1FF;
      default: return 18'h3FFFF;
    endcase
  endfunction

  // Ports of width 4, 9 and 18
  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [9:0]  word;
    logic [17:0] stored, written, read_data, write_data, mask;
    logic [17:0] latch = '0;
    logic [17:0] register = '0;
    logic        clear;

    assign word       = address[port][13:4];
    assign stored     = memory[word];
    assign mask       = lane_mask(address[port]);
    assign write_data = (data_in[port] & width_mask()) << lane_offset(address[port]);
    assign written    = (stored & ~mask) | (write_data & mask);
    assign read_data  = (stored >> lane_offset(address[port])) & width_mask();
    assign clear      = async_reset && reset[port];

    always @(posedge clock[port] or posedge clear) begin
      if (clear || reset[port]) begin
        latch    <= '0;
        register <= '0;
      end else if (!WIDE) begin
        if (registered[port] && output_enable[port]) register <= latch;
        if (enable[port] && select[port] == select_code[port]) begin
          if (write_enable[port]) begin
            memory[word] <= written;
            if (write_through[port])
              latch <= (written >> lane_offset(address[port])) & width_mask();
            else if (read_before_write[port])
              latch <= read_data;
          end else begin
            latch <= read_data;
          end
        end
      end
    end
  end

  // 36-bit mode, written through port A and read through port B
  logic [9:0]  even_word;
  logic [35:0] wide_latch = '0;
  logic [35:0] wide_register = '0;
  logic        wide_clear;

  assign even_word  = {address[0][13:5], 1'b0};
  assign wide_clear = async_reset && reset[1];

  always @(posedge clock[0]) begin
    if (WIDE && enable[0] && write_enable[0] && select[0] == select_code[0]) begin
      if (address[0][0]) memory[even_word][8:0]      <= data_in[0][8:0];
      if (address[0][1]) memory[even_word][17:9]     <= data_in[0][17:9];
      if (address[0][2]) memory[even_word + 1][8:0]  <= data_in[1][8:0];
      if (address[0][3]) memory[even_word + 1][17:9] <= data_in[1][17:9];
    end
  end

  always @(posedge clock[1] or posedge wide_clear) begin
    if (wide_clear || reset[1]) begin
      wide_latch    <= '0;
      wide_register <= '0;
    end else if (WIDE) begin
      if (registered[1] && output_enable[1]) wide_register <= wide_latch;
      if (enable[1] && select[1] == select_code[1]) begin
        if (write_enable[1]) $fatal(1, "DP16KD %m: a port B write in the 36-bit mode is not modelled");
        wide_latch <= {memory[{address[1][13:5], 1'b1}], memory[{address[1][13:5], 1'b0}]};
      end
    end
  end

  // Outputs
  logic [35:0] wide_out;

  assign wide_out    = registered[1] ? wide_register : wide_latch;
  assign data_out[0] = WIDE ? wide_out[17:0] : (registered[0] ? g_port[0].register : g_port[0].latch);
  assign data_out[1] = WIDE ? wide_out[35:18] : (registered[1] ? g_port[1].register : g_port[1].latch);

endmodule
