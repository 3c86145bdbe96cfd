// Command engine of the host port in sys
//
// Takes one accepted frame at a time from the parser. A command of the
// current session whose sequence number is newer than the last one run is
// checked, run on the register bus or the capture readout port, and its reply
// is built in the free half of the reply store, which then becomes the stored
// reply. A repeat of the last number gets the stored reply, an older number
// nothing, and a command of another session is refused. An open session
// moves the session on and forgets the last command. The replay state lives
// through a sys reset and is cleared only at power-on.
module host_engine
  import asm_pkg::*;
  import eth_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         power_on_rst,

  // Parser
  input  logic         frame_pending,
  input  logic         frame_arp,
  output logic         frame_release,
  input  logic [10:0]  payload_length,
  input  logic [31:0]  command_sequence,
  input  logic [7:0]   command_opcode,
  input  logic [15:0]  command_count,
  input  logic [15:0]  command_address,
  input  logic [31:0]  command_first,
  input  logic [15:0]  command_session,
  output logic [10:0]  buffer_address,
  input  logic [7:0]   buffer_data,

  // Register bus master, through the request registers of the port
  output logic         bus_start,
  output reg_request_t bus_request,
  input  logic         reg_ack,
  input  reg_reply_t   reg_reply,

  // Capture readout
  output logic         readout_request,
  output logic         readout_slot,
  output logic [15:0]  readout_first,
  output logic [2:0]   readout_count,
  input  logic         readout_accept,
  input  logic         readout_refuse,
  input  logic         record_valid,
  input  logic [7:0]   record_data,
  input  logic         record_end,
  input  logic         record_abort,
  output logic         record_ready,

  // A sys reset is waiting for the reply to leave
  input  logic         sys_reset_pending,
  output logic         reply_idle,

  // Transmitter
  output logic         tx_request,
  output logic         tx_arp,
  output logic [10:0]  tx_payload_length,
  input  logic         tx_accept,
  input  logic         tx_sent,
  input  logic [10:0]  store_read_address,
  output logic [7:0]   store_read_data,

  output logic [31:0]  last_sequence,
  output logic [15:0]  session
);

  typedef enum logic [3:0] {
    IDLE,
    DECIDE,
    FETCH,
    REQUEST,
    STORE,
    READOUT,
    STREAM,
    HEADER,
    FINISH,
    SEND,
    WAIT_SENT
  } engine_state_t;

  engine_state_t state;

  // Replay state, power-on only
  logic        have_last, stored_half;
  logic [10:0] stored_length;
  logic        have_open;
  logic [31:0] open_sequence;

  // Command state
  logic        build_half, send_half, recorded;
  logic [7:0]  status;
  logic [8:0]  done;
  logic [8:0]  access_index;
  logic [3:0]  step;
  logic [31:0] word;
  logic [10:0] stream_offset;

  assign build_half   = !stored_half;
  assign reply_idle   = (state == IDLE);
  assign record_ready = (state == STREAM);

  assign readout_slot  = command_address[0];
  assign readout_first = command_first[15:0];
  assign readout_count = command_count[2:0];

  // Access bookkeeping, registered a cycle after each change of its inputs,
  // which always comes several cycles before use
  logic        last_access;
  logic [15:0] access_address, following_address;

  always_ff @(posedge clk) begin
    last_access       <= (9'(done + 1'b1) == command_count[8:0]);
    access_address    <= command_address + 16'(access_index);
    following_address <= command_address + 16'(access_index) + 16'd1;
  end

  // Format and session checks, registered from the held command fields while
  // idle. The replay state they read changes only in DECIDE and FINISH, many
  // cycles before the next command reaches DECIDE.
  logic        opcode_known, count_ok, length_ok, range_ok;
  logic        opcode_check, count_check, length_check, range_check;
  logic        open_command, session_match, open_repeat, open_format_ok, open_runs;
  logic        open_format_check, replay_same, replay_older;
  logic [15:0] opened_session;
  logic [32:0] readout_end;

  always_ff @(posedge clk) begin
    opcode_known   <= opcode_check;
    count_ok       <= count_check;
    length_ok      <= length_check;
    range_ok       <= range_check;
    replay_same    <= have_last && command_sequence == last_sequence;
    replay_older   <= have_last && 32'(command_sequence - last_sequence) >= 32'h8000_0000;

    open_command   <= command_opcode == OPCODE_OPEN;
    session_match  <= command_session == session;
    open_repeat    <= have_open && command_sequence == open_sequence;
    open_format_ok <= open_format_check;
  end

  assign open_runs = open_command && open_format_ok && !open_repeat && session_match;

  assign open_format_check = payload_length == 11'(COMMAND_BYTES) && command_count == '0
                             && command_address == '0 && command_first == '0;

  // Session made by an open. The first after power-on takes the low half of
  // its own sequence number, so that it is unlikely to meet a session that
  // delayed packets from before the power cycle still name. Zero is skipped
  // because a host that never opens a session sends 0.
  always_ff @(posedge clk) begin
    if (!have_open)
      opened_session <= (command_sequence[15:0] == '0) ? 16'd1 : command_sequence[15:0];
    else
      opened_session <= (session == 16'hFFFF) ? 16'd1 : session + 16'd1;
  end

  assign opcode_check = command_opcode == OPCODE_READ || command_opcode == OPCODE_WRITE
                        || command_opcode == OPCODE_CAPTURE;
  assign count_check = (command_opcode == OPCODE_CAPTURE)
                       ? (command_count >= 16'd1 && command_count <= 16'(MAX_RECORDS))
                       : (command_count >= 16'd1 && command_count <= 16'(MAX_REGISTERS));
  assign length_check = (command_opcode == OPCODE_WRITE)
                        ? (13'(payload_length) == 13'(COMMAND_BYTES) + 13'({command_count[10:0], 2'b00}))
                        : (payload_length == 11'(COMMAND_BYTES));
  assign readout_end = 33'(command_first) + 33'(command_count);
  assign range_check = (command_address <= 16'd1) && (readout_end <= 33'(SLOT_RECORDS));

  // Reply length from what was completed, 272 bytes a record
  logic [10:0] reply_length;

  always_comb begin
    reply_length = 11'(COMMAND_BYTES);
    if (recorded && command_opcode == OPCODE_READ)
      reply_length = 11'(COMMAND_BYTES) + {done, 2'b00};
    if (recorded && command_opcode == OPCODE_CAPTURE)
      reply_length = 11'(COMMAND_BYTES) + {done[2:0], 8'd0} + {3'd0, done[2:0], 4'd0};
  end

  // Reply header bytes, with the port's own session in the reply to an open
  logic [7:0]  header_byte;
  logic [15:0] reply_session;

  assign reply_session = open_command ? session : command_session;

  always_comb begin
    case (step)
      4'd0:    header_byte = command_sequence[31:24];
      4'd1:    header_byte = command_sequence[23:16];
      4'd2:    header_byte = command_sequence[15:8];
      4'd3:    header_byte = command_sequence[7:0];
      4'd4:    header_byte = command_opcode | 8'h80;
      4'd5:    header_byte = status;
      4'd6:    header_byte = {7'd0, done[8]};
      4'd7:    header_byte = done[7:0];
      4'd8:    header_byte = command_address[15:8];
      4'd9:    header_byte = command_address[7:0];
      4'd10:   header_byte = command_first[31:24];
      4'd11:   header_byte = command_first[23:16];
      4'd12:   header_byte = command_first[15:8];
      4'd13:   header_byte = command_first[7:0];
      4'd14:   header_byte = reply_session[15:8];
      default: header_byte = reply_session[7:0];
    endcase
  end

  // Reply store, two halves of 2,048 bytes
  logic [7:0]  store [4096];
  logic        store_write;
  logic [10:0] store_write_address;
  logic [7:0]  store_write_data;

  always_comb begin
    store_write         = 1'b0;
    store_write_address = '0;
    store_write_data    = '0;
    case (state)
      STORE: begin
        store_write         = 1'b1;
        store_write_address = 11'(COMMAND_BYTES) + {access_index, step[1:0]};
        store_write_data    = word[31:24];
      end
      STREAM: begin
        store_write         = record_valid && !record_abort;
        store_write_address = 11'(COMMAND_BYTES) + stream_offset;
        store_write_data    = record_data;
      end
      HEADER: begin
        store_write         = 1'b1;
        store_write_address = {7'd0, step};
        store_write_data    = header_byte;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (store_write) store[{build_half, store_write_address}] <= store_write_data;
    store_read_data <= store[{send_half, store_read_address}];
  end

  // Write data from the command buffer, four bytes per register
  assign buffer_address = 11'(COMMAND_BYTES) + {access_index, step[1:0]};

  // Replay state
  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      have_last     <= 1'b0;
      last_sequence <= '0;
      stored_half   <= 1'b0;
      stored_length <= '0;
      have_open     <= 1'b0;
      open_sequence <= '0;
      session       <= '0;
    end else if (!rst && state == DECIDE && open_runs) begin
      have_last     <= 1'b0;
      last_sequence <= '0;
      have_open     <= 1'b1;
      open_sequence <= command_sequence;
      session       <= opened_session;
    end else if (!rst && state == FINISH && recorded) begin
      have_last     <= 1'b1;
      last_sequence <= command_sequence;
      stored_half   <= build_half;
      stored_length <= reply_length;
    end
  end

  // Engine
  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= IDLE;
      frame_release     <= 1'b0;
      bus_start         <= 1'b0;
      bus_request       <= '0;
      readout_request   <= 1'b0;
      tx_request        <= 1'b0;
      tx_arp            <= 1'b0;
      tx_payload_length <= '0;
      send_half         <= 1'b0;
      recorded          <= 1'b0;
      status            <= STATUS_OK;
      done              <= '0;
      access_index      <= '0;
      step              <= '0;
      word              <= '0;
      stream_offset     <= '0;
    end else begin
      frame_release <= 1'b0;
      bus_start     <= 1'b0;

      case (state)
        // The frame just released still shows as pending for one cycle
        IDLE: begin
          if (frame_pending && !frame_release && !sys_reset_pending) begin
            if (frame_arp) begin
              tx_arp            <= 1'b1;
              tx_payload_length <= '0;
              tx_request        <= 1'b1;
              state             <= SEND;
            end else begin
              tx_arp <= 1'b0;
              state  <= DECIDE;
            end
          end
        end

        // An open on its own rules, otherwise the session, the replay rule
        // and last the format checks of a new command
        DECIDE: begin
          done          <= '0;
          access_index  <= '0;
          step          <= '0;
          stream_offset <= '0;
          recorded      <= 1'b0;
          if (open_command) begin
            if (!open_format_ok)                   status <= STATUS_LENGTH;
            else if (open_repeat || session_match) status <= STATUS_OK;
            else                                   status <= STATUS_SESSION;
            state <= HEADER;
          end else if (!session_match) begin
            status <= STATUS_SESSION;
            state  <= HEADER;
          end else if (replay_same) begin
            send_half         <= stored_half;
            tx_payload_length <= stored_length;
            tx_request        <= 1'b1;
            state             <= SEND;
          end else if (replay_older) begin
            frame_release <= 1'b1;
            state         <= IDLE;
          end else if (!opcode_known) begin
            status <= STATUS_OPCODE;
            state  <= HEADER;
          end else if (!count_ok || !length_ok) begin
            status <= STATUS_LENGTH;
            state  <= HEADER;
          end else begin
            recorded <= 1'b1;
            status   <= STATUS_OK;
            case (command_opcode)
              OPCODE_READ: begin
                bus_start   <= 1'b1;
                bus_request <= '{write: 1'b0, addr: command_address, wdata: '0};
                state       <= REQUEST;
              end
              OPCODE_WRITE: state <= FETCH;
              default: begin
                if (range_ok) begin
                  readout_request <= 1'b1;
                  state           <= READOUT;
                end else begin
                  status <= STATUS_RANGE;
                  state  <= HEADER;
                end
              end
            endcase
          end
        end

        // Buffer data arrive two cycles after their address
        FETCH: begin
          step <= step + 1'b1;
          word <= {word[23:0], buffer_data};
          if (step == 4'd5) begin
            step        <= '0;
            bus_start   <= 1'b1;
            bus_request <= '{write: 1'b1, addr: access_address,
                             wdata: {word[23:0], buffer_data}};
            state       <= REQUEST;
          end
        end

        REQUEST: begin
          if (reg_ack) begin
            word <= reg_reply.rdata;
            if (reg_reply.error) begin
              case (reg_reply.rdata)
                32'd2:   status <= STATUS_ADDRESS;
                32'd3:   status <= STATUS_TIMEOUT;
                32'd4:   status <= STATUS_RESET;
                default: status <= STATUS_REFUSED;
              endcase
              state <= HEADER;
            end else if (!bus_request.write) begin
              state <= STORE;
            end else begin
              done         <= done + 1'b1;
              access_index <= access_index + 1'b1;
              if (last_access) state <= HEADER;
              else                                       state <= FETCH;
            end
          end
        end

        STORE: begin
          step <= step + 1'b1;
          word <= {word[23:0], 8'h00};
          if (step == 4'd3) begin
            step         <= '0;
            done         <= done + 1'b1;
            access_index <= access_index + 1'b1;
            if (last_access) begin
              state <= HEADER;
            end else begin
              bus_start   <= 1'b1;
              bus_request <= '{write: 1'b0, addr: following_address, wdata: '0};
              state       <= REQUEST;
            end
          end
        end

        READOUT: begin
          if (readout_accept) begin
            readout_request <= 1'b0;
            state           <= STREAM;
          end else if (readout_refuse) begin
            readout_request <= 1'b0;
            status          <= STATUS_BUSY;
            state           <= HEADER;
          end
        end

        STREAM: begin
          if (record_valid && record_abort) begin
            status <= STATUS_RESET;
            state  <= HEADER;
          end else if (record_valid) begin
            stream_offset <= stream_offset + 1'b1;
            if (record_end) begin
              done <= done + 1'b1;
              if (last_access) state <= HEADER;
            end
          end
        end

        HEADER: begin
          step <= step + 1'b1;
          if (step == 4'd15) state <= FINISH;
        end

        // A rejected command is sent from the free half and not recorded
        FINISH: begin
          send_half         <= build_half;
          tx_payload_length <= reply_length;
          tx_request        <= 1'b1;
          state             <= SEND;
        end

        SEND: begin
          if (tx_accept) begin
            tx_request <= 1'b0;
            state      <= WAIT_SENT;
          end
        end

        WAIT_SENT: begin
          if (tx_sent) begin
            frame_release <= 1'b1;
            state         <= IDLE;
          end
        end

        default: ;
      endcase
    end
  end

endmodule
