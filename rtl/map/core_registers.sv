// Core register block: gains, offsets, delay taps and the stripe shadow set.
// Requests are decoded in a short fixed sequence (sample, decode, select, ack).
// ARM queues the shadow set, and when no stripe is active the knot table is
// copied into the active table and then the scalars follow in one cycle, so
// the map engine sees the whole set change at once on stripe_load.
module core_registers #(
  parameter int KNOTS = asm_pkg::KNOTS
) (
  input  logic                          clk,
  input  logic [2:0]                    rst,   // control, stripe sets, tables

  input  logic                          reg_req,
  input  asm_pkg::reg_request_t         reg_request,
  output logic                          reg_ack,
  output asm_pkg::reg_reply_t           reg_reply,

  // STATUS bits 5 and 4 come from the stripe state kept here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   status,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0][15:0]             gain,
  output logic [15:0][9:0]              offset,
  output logic [1:0][8:0][6:0]          delay_taps,
  output logic                          stripe_armed,
  output logic                          stripe_active,

  output logic                          stripe_load,
  output map_pkg::map_stripe_t          stripe,
  input  logic [8:0]                    knot_address,
  output logic [31:0]                   knot_data,
  input  logic                          stripe_done
);

  import asm_pkg::*;

  localparam int KNOT_COUNT = KNOTS * KNOTS;
  localparam logic [31:0] ID_VALUE = 32'h4153_4D31;
  localparam logic [31:0] VERSION_VALUE = {8'(KNOTS == 21 ? 2 : 1), 8'd0, 8'd0, 8'(KNOTS)};

  // Nominal calibration at reset
  function automatic map_pkg::map_stripe_t nominal_set();
    map_pkg::map_stripe_t set;
    logic [16*24-1:0] origins;
    set = '0;
    set.nl    = 21'd1;
    set.nr    = 21'd1;
    set.ox    = 38'sd8 <<< 24;
    set.pitch = 25'd1 << 24;
    set.a11   = 26'sd1 <<< 24;
    set.a22   = 26'sd1 <<< 24;
    for (int b = 0; b < 16; b++) origins[24*b +: 24] = 24'(240 * 1024 * b);
    set.e = origins;
    return set;
  endfunction

  typedef enum logic [2:0] {
    CLEAR, IDLE, GATHER, DECODE, SELECT, ACK, COPY
  } state_t;

  state_t                state;
  reg_request_t          request;
  map_pkg::map_stripe_t  shadow;
  logic                  armed;
  logic                  active;
  logic [8:0]            copy_address;
  logic                  copy_write;
  logic [8:0]            copy_write_address;

  // Per-beamlet and per-lane registers
  logic [15:0] gain_value [16];
  logic [9:0]  offset_value [16];
  logic [23:0] shadow_e [16];
  logic [15:0] shadow_d [16];
  logic [6:0]  taps [18];
  logic [16*24-1:0] shadow_e_flat;
  logic [16*16-1:0] shadow_d_flat;
  map_pkg::map_stripe_t shadow_set;

  for (genvar b = 0; b < 16; b++) begin : g_beamlet
    assign gain[b]   = gain_value[b];
    assign offset[b] = offset_value[b];
    assign shadow_e_flat[24*b +: 24] = shadow_e[b];
    assign shadow_d_flat[16*b +: 16] = shadow_d[b];
  end

  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar l = 0; l < 8; l++) begin : g_lane
      assign delay_taps[g][l] = taps[8 * g + l];
    end
    assign delay_taps[g][8] = taps[16 + g];
  end

  always_comb begin
    shadow_set   = shadow;
    shadow_set.e = shadow_e_flat;
    shadow_set.d = shadow_d_flat;
  end

  // Knot tables
  logic [31:0] shadow_knots [KNOT_COUNT];
  logic [31:0] active_knots [KNOT_COUNT];
  logic [8:0]  shadow_read_address;
  logic [31:0] shadow_read_data;
  logic        shadow_write;
  logic [8:0]  shadow_write_address;
  logic [31:0] shadow_write_data;
  logic        active_write;
  logic [8:0]  active_write_address;
  logic [31:0] active_write_data;
  logic [31:0] active_read_data;

  always_ff @(posedge clk) begin
    if (shadow_write) shadow_knots[shadow_write_address] <= shadow_write_data;
    shadow_read_data <= shadow_knots[shadow_read_address];
  end

  always_ff @(posedge clk) begin
    if (active_write) active_knots[active_write_address] <= active_write_data;
    active_read_data <= active_knots[knot_address];
    knot_data <= active_read_data;
  end

  // Stripe register index, with ARM and STRIPE_STAT as 20 and 21
  function automatic logic [4:0] stripe_field_of(input logic [15:0] register);
    case (register)
      REG_L0:    return 5'd0;
      REG_NL:    return 5'd1;
      REG_NR:    return 5'd2;
      REG_SID:   return 5'd3;
      REG_OX_LO: return 5'd4;
      REG_OX_HI: return 5'd5;
      REG_OY_LO: return 5'd6;
      REG_OY_HI: return 5'd7;
      REG_PITCH: return 5'd8;
      REG_THETA: return 5'd9;
      REG_CBASE: return 5'd10;
      REG_PY:    return 5'd11;
      REG_A11:   return 5'd12;
      REG_A12:   return 5'd13;
      REG_A21:   return 5'd14;
      REG_A22:   return 5'd15;
      REG_TX_LO: return 5'd16;
      REG_TX_HI: return 5'd17;
      REG_TY_LO: return 5'd18;
      REG_TY_HI: return 5'd19;
      REG_ARM:   return 5'd20;
      REG_STRIPE_STAT: return 5'd21;
      default:   return 5'd31;
    endcase
  endfunction

  // Address decode, registered with the request
  logic [15:0] address;
  logic        is_beamlet, is_delay, is_stripe, is_knot;
  logic [3:0]  beamlet_index;
  logic [1:0]  beamlet_field;
  logic [4:0]  delay_index;
  logic [8:0]  knot_index, request_knot;
  logic [16:0] knot_offset;
  logic [4:0]  stripe_select;

  assign address       = request.addr;
  assign beamlet_index = address[5:2];
  assign beamlet_field = address[1:0];
  assign delay_index   = address[4:0];
  assign knot_index    = knot_offset[8:0];
  assign knot_offset   = {1'b0, reg_request.addr} - {1'b0, REG_KNOT};

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      is_beamlet <= reg_request.addr[15:6] == REG_BEAMLET[15:6];
      is_delay   <= reg_request.addr >= REG_DELAY && reg_request.addr <= REG_DELAY + 16'h11;
      is_stripe  <= reg_request.addr[15:6] == REG_STRIPE[15:6];
      is_knot    <= !knot_offset[16] && knot_offset < 17'(KNOT_COUNT);
      request_knot <= knot_index;
      stripe_select <= stripe_field_of(reg_request.addr);
    end
  end

  // Read values of the beamlet and stripe groups
  logic [31:0] beamlet_value, delay_value, stripe_value, misc_value;
  logic        stripe_known, misc_known;

  // The gains, offsets and taps sit beside the receivers at both edges of the
  // die, so each quarter of the beamlets and each group's taps is narrowed to
  // one value in the sampling cycle, near its registers, and the last choice
  // is made in the gather cycle. These registers are only written in SELECT,
  // which never falls between the two. The reads go through the packed
  // copies, because a read of the arrays with this index becomes a memory
  // port that takes in the register bus's request flops, and their copies
  // would then sample the sys side of the request crossing.
  logic [3:0][31:0] quarter_value;
  logic [1:0][6:0]  group_tap;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [3:0] index;
    assign index = {2'(q), reg_request.addr[3:2]};

    always_ff @(posedge clk) begin
      if (state == IDLE) begin
        case (reg_request.addr[1:0])
          2'd0:    quarter_value[q] <= {16'd0, gain[index]};
          2'd1:    quarter_value[q] <= 32'(signed'(offset[index]));
          2'd2:    quarter_value[q] <= 32'(signed'(shadow_e_flat[24 * index +: 24]));
          default: quarter_value[q] <= 32'(signed'(shadow_d_flat[16 * index +: 16]));
        endcase
      end
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_tap_group
    always_ff @(posedge clk) begin
      if (state == IDLE)
        group_tap[g] <= delay_taps[g][reg_request.addr[4] ? 4'd8 : {1'b0, reg_request.addr[2:0]}];
    end
  end

  assign beamlet_value = quarter_value[beamlet_index[3:2]];
  assign delay_value   = {25'd0, group_tap[delay_index[4] ? delay_index[0] : delay_index[3]]};

  always_comb begin
    stripe_known = 1'b1;
    case (stripe_select)
      5'd0:    stripe_value = shadow.l0;
      5'd1:    stripe_value = 32'(shadow.nl);
      5'd2:    stripe_value = 32'(shadow.nr);
      5'd3:    stripe_value = 32'(shadow.sid);
      5'd4:    stripe_value = shadow.ox[31:0];
      5'd5:    stripe_value = 32'(signed'(shadow.ox[37:32]));
      5'd6:    stripe_value = shadow.oy[31:0];
      5'd7:    stripe_value = 32'(signed'(shadow.oy[37:32]));
      5'd8:    stripe_value = 32'(shadow.pitch);
      5'd9:    stripe_value = 32'(shadow.theta);
      5'd10:   stripe_value = 32'(shadow.cbase);
      5'd11:   stripe_value = 32'(shadow.py);
      5'd12:   stripe_value = 32'(shadow.a11);
      5'd13:   stripe_value = 32'(shadow.a12);
      5'd14:   stripe_value = 32'(shadow.a21);
      5'd15:   stripe_value = 32'(shadow.a22);
      5'd16:   stripe_value = shadow.tx[31:0];
      5'd17:   stripe_value = 32'(signed'(shadow.tx[37:32]));
      5'd18:   stripe_value = shadow.ty[31:0];
      5'd19:   stripe_value = 32'(signed'(shadow.ty[37:32]));
      5'd20:   stripe_value = {31'd0, armed};
      5'd21:   stripe_value = {stripe.sid, 14'd0, active, armed};
      default: begin
        stripe_value = 32'd0;
        stripe_known = 1'b0;
      end
    endcase
  end

  always_comb begin
    misc_known     = 1'b1;
    case (address)
      REG_ID:      misc_value = ID_VALUE;
      REG_VERSION: misc_value = VERSION_VALUE;
      REG_STATUS:  misc_value = {status[31:6], armed, active, status[3:0]};
      default: begin
        misc_value = 32'd0;
        misc_known = 1'b0;
      end
    endcase
  end

  // The registers sit beside the units that use them, all over the die, so
  // their read values and the address compares are taken a cycle ahead of
  // the decode
  logic [31:0] beamlet_read, delay_read, stripe_read, misc_read;
  logic        stripe_read_known, misc_read_known;
  logic        is_arm, is_stripe_status;
  logic [4:0]  stripe_field;

  // Decoded access, registered for the select cycle
  typedef enum logic [2:0] {
    GROUP_NONE, GROUP_BEAMLET, GROUP_DELAY, GROUP_STRIPE, GROUP_MISC, GROUP_KNOT
  } group_t;

  group_t      group;
  logic [31:0] group_value;
  logic        access_error;
  logic [1:0]  access_code;

  logic shadow_access, write_refused, write_ok;
  assign shadow_access = (is_beamlet && beamlet_field[1]) || is_knot ||
                         (is_stripe && !is_arm && !is_stripe_status);
  assign write_refused = request.write && armed && shadow_access;

  logic [31:0] wdata;
  assign wdata = request.wdata;

  // Register access and stripe take
  always_ff @(posedge clk) begin
    stripe_load  <= 1'b0;
    reg_ack      <= 1'b0;
    shadow_write <= 1'b0;
    active_write <= copy_write;
    copy_write   <= 1'b0;
    active_write_address <= copy_write_address;
    active_write_data    <= shadow_read_data;

    if (stripe_done) active <= 1'b0;

    case (state)
      CLEAR: begin
        shadow_write         <= 1'b1;
        shadow_write_address <= copy_address;
        shadow_write_data    <= 32'd0;
        active_write         <= 1'b1;
        active_write_address <= copy_address;
        active_write_data    <= 32'd0;
        copy_address         <= copy_address + 9'd1;
        if (copy_address == 9'(KNOT_COUNT - 1)) state <= IDLE;
      end

      IDLE: begin
        copy_address <= 9'd0;
        if (armed && !active) begin
          state <= COPY;
        end else if (reg_req) begin
          request <= reg_request;
          state   <= GATHER;
          shadow_read_address <= knot_index;
        end
      end

      // Read values and address compares
      GATHER: begin
        state             <= DECODE;
        beamlet_read      <= beamlet_value;
        delay_read        <= delay_value;
        stripe_read       <= stripe_value;
        stripe_read_known <= stripe_known;
        misc_read         <= misc_value;
        misc_read_known   <= misc_known;
        is_arm            <= stripe_select == 5'd20;
        is_stripe_status  <= stripe_select == 5'd21;
        stripe_field      <= stripe_select;
      end

      // Read value and access check
      DECODE: begin
        state        <= SELECT;
        group        <= GROUP_NONE;
        group_value  <= 32'd0;
        write_ok     <= 1'b0;

        if (is_beamlet) begin
          group       <= GROUP_BEAMLET;
          group_value <= beamlet_read;
        end else if (is_delay) begin
          group       <= GROUP_DELAY;
          group_value <= delay_read;
        end else if (is_stripe && stripe_read_known) begin
          group       <= GROUP_STRIPE;
          group_value <= stripe_read;
        end else if (is_knot) begin
          group       <= GROUP_KNOT;
        end else if (misc_read_known) begin
          group       <= GROUP_MISC;
          group_value <= misc_read;
        end

        access_error <= !(is_beamlet || is_delay || (is_stripe && stripe_read_known) || is_knot ||
                          misc_read_known);

        // Error codes of the register bus: 2 for no register, 1 for a refused write
        access_code  <= is_beamlet || is_delay || (is_stripe && stripe_read_known) || is_knot ||
                        misc_read_known || is_stripe_status ? 2'd1 : 2'd2;
        if (request.write) begin
          if (write_refused || misc_read_known || is_stripe_status ||
              (is_arm && wdata[0] && armed)) begin
            access_error <= 1'b1;
          end else begin
            write_ok <= 1'b1;
          end
        end
      end

      // Write and reply
      SELECT: begin
        state           <= ACK;
        reg_ack         <= 1'b1;
        reg_reply.error <= access_error;
        reg_reply.rdata <= access_error ? 32'(access_code) :
                           request.write ? 32'd0 :
                           group == GROUP_KNOT ? shadow_read_data : group_value;

        if (write_ok) begin
          if (is_arm) begin
            if (wdata[0]) armed <= 1'b1;
          end else if (is_beamlet) begin
            case (beamlet_field)
              2'd0:    gain_value[beamlet_index]   <= wdata[15:0];
              2'd1:    offset_value[beamlet_index] <= wdata[9:0];
              2'd2:    shadow_e[beamlet_index]     <= wdata[23:0];
              default: shadow_d[beamlet_index]     <= wdata[15:0];
            endcase
          end else if (is_delay) begin
            taps[delay_index] <= wdata[6:0];
          end else if (is_knot) begin
            shadow_write         <= 1'b1;
            shadow_write_address <= request_knot;
            shadow_write_data    <= wdata;
          end else if (is_stripe) begin
            case (stripe_field)
              5'd0:   shadow.l0         <= wdata;
              5'd1:   shadow.nl         <= wdata[20:0];
              5'd2:   shadow.nr         <= wdata[20:0];
              5'd3:   shadow.sid        <= wdata[15:0];
              5'd4:   shadow.ox[31:0]   <= wdata;
              5'd5:   shadow.ox[37:32]  <= wdata[5:0];
              5'd6:   shadow.oy[31:0]   <= wdata;
              5'd7:   shadow.oy[37:32]  <= wdata[5:0];
              5'd8:   shadow.pitch      <= wdata[24:0];
              5'd9:   shadow.theta      <= wdata[19:0];
              5'd10:  shadow.cbase      <= wdata[23:0];
              5'd11:  shadow.py         <= wdata[3:0];
              5'd12:  shadow.a11        <= wdata[25:0];
              5'd13:  shadow.a12        <= wdata[25:0];
              5'd14:  shadow.a21        <= wdata[25:0];
              5'd15:  shadow.a22        <= wdata[25:0];
              5'd16:  shadow.tx[31:0]   <= wdata;
              5'd17:  shadow.tx[37:32]  <= wdata[5:0];
              5'd18:  shadow.ty[31:0]   <= wdata;
              5'd19:  shadow.ty[37:32]  <= wdata[5:0];
              default: ;
            endcase
          end
        end
      end

      ACK: state <= IDLE;

      // The shadow table is read one entry a cycle and written a cycle later.
      COPY: begin
        shadow_read_address <= copy_address;
        copy_address        <= copy_address + 9'd1;
        copy_write          <= copy_address != 9'd0 && copy_address <= 9'(KNOT_COUNT);
        copy_write_address  <= copy_address - 9'd1;
        if (copy_address == 9'(KNOT_COUNT + 2)) begin
          stripe      <= shadow_set;
          armed       <= 1'b0;
          active      <= 1'b1;
          stripe_load <= 1'b1;
          state       <= IDLE;
        end
      end

      default: state <= IDLE;
    endcase

    if (rst[0]) begin
      state        <= CLEAR;
      copy_address <= 9'd0;
      copy_write   <= 1'b0;
      active_write <= 1'b0;
      shadow_write <= 1'b0;
      armed        <= 1'b0;
      active       <= 1'b0;
      stripe_load  <= 1'b0;
      reg_ack      <= 1'b0;
      reg_reply    <= '0;
      request      <= '0;
      access_error <= 1'b0;
      access_code  <= 2'd0;
      write_ok     <= 1'b0;
      group        <= GROUP_NONE;
      group_value  <= 32'd0;
      shadow_read_address  <= 9'd0;
      shadow_write_address <= 9'd0;
      shadow_write_data    <= 32'd0;
      copy_write_address   <= 9'd0;
    end

    if (rst[1]) begin
      shadow <= nominal_set();
      stripe <= nominal_set();
    end

    if (rst[2]) begin
      for (int b = 0; b < 16; b++) begin
        gain_value[b]   <= 16'd16384;
        offset_value[b] <= 10'd0;
        shadow_e[b]     <= 24'(240 * 1024 * b);
        shadow_d[b]     <= 16'd0;
      end
      for (int i = 0; i < 18; i++) taps[i] <= 7'd0;
    end
  end

  assign stripe_armed  = armed;
  assign stripe_active = active;

endmodule
