// Unit testbench of the core registers and the map engine
module map_engine_tb;

  import asm_pkg::*;

  parameter int KNOTS = asm_pkg::KNOTS;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // Register bus
  logic          reg_req = 1'b0;
  reg_request_t  reg_request = '0;
  logic          reg_ack;
  reg_reply_t    reg_reply;

  // Map engine
  logic                    stripe_load, stripe_done;
  map_pkg::map_stripe_t    stripe;
  logic [8:0]              knot_address;
  logic [31:0]             knot_data;
  logic                    plan_valid;
  logic                    plan_ready = 1'b0;
  row_plan_t               plan;
  logic                    row_start = 1'b0;
  logic                    row_skip = 1'b0;
  logic                    row_flush = 1'b0;
  logic [1:0]              quad_valid;
  logic [1:0]              quad_ready = 2'b00;
  quad_coord_t [1:0]       quad;
  logic [15:0][15:0]       gain;
  logic [15:0][9:0]        offset;
  logic [1:0][8:0][6:0]    delay_taps;

  core_registers #(.KNOTS(KNOTS)) registers (
    .clk          (clk),
    .rst          ({3{rst}}),
    .reg_req      (reg_req),
    .reg_request  (reg_request),
    .reg_ack      (reg_ack),
    .reg_reply    (reg_reply),
    .status       (32'h5A5A_0001),
    .gain         (gain),
    .offset       (offset),
    .delay_taps   (delay_taps),
    .stripe_load  (stripe_load),
    .stripe       (stripe),
    .knot_address (knot_address),
    .knot_data    (knot_data),
    .stripe_done  (stripe_done)
  );

  map_engine #(.KNOTS(KNOTS)) engine (
    .clk          (clk),
    .rst          ({4{rst}}),
    .stripe_load  (stripe_load),
    .stripe       (stripe),
    .knot_address (knot_address),
    .knot_data    (knot_data),
    .stripe_done  (stripe_done),
    .plan_valid   (plan_valid),
    .plan_ready   (plan_ready),
    .plan         (plan),
    .row_start    (row_start),
    .row_skip     (row_skip),
    .row_flush    (row_flush),
    .quad_valid   (quad_valid),
    .quad_ready   (quad_ready),
    .quad         (quad)
  );

  integer log_file;
  int     errors = 0;
  int     stripes_done = 0;
  int     stall = 20;
  int     skip_rate = 5;
  int     flush_rate = 5;
  longint cycle = 0;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // Scheduler and quad collectors, all driven on the falling edge
  typedef enum int { NORMAL, SKIP, FLUSH } mode_t;

  bit     pending_start = 0;
  int     start_delay = 0;
  mode_t  mode = NORMAL;
  bit     flush_armed = 0;
  int     flush_after = 0;
  int     begun = 0;
  int     rows_seen [2] = '{0, 0};
  int     quads_in_row [2] = '{480, 480};

  always @(negedge clk) begin
    cycle     <= cycle + 1;
    row_start = 1'b0;
    row_skip  = 1'b0;
    row_flush = 1'b0;

    if (!rst) begin
      // quads
      for (int h = 0; h < 2; h++) begin
        quad_ready[h] = !chance(stall);
        if (quad_valid[h] && quad_ready[h]) begin
          if (quad[h].quad == 9'd0) begin
            rows_seen[h]++;
            quads_in_row[h] = 0;
          end
          quads_in_row[h]++;
          $fwrite(log_file, "Q %0d %0d %0d %0d", h, quad[h].quad, quad[h].seam, quad[h].beamlet);
          for (int l = 0; l < 4; l++) begin
            $fwrite(log_file, " %0d", quad[h].lane[l].weight_right);
            for (int s = 0; s < 2; s++)
              $fwrite(log_file, " %0d %0d %0d %0d",
                      $signed(quad[h].lane[l].source[s].column), quad[h].lane[l].source[s].fx,
                      $signed(quad[h].lane[l].source[s].line), quad[h].lane[l].source[s].fy);
          end
          $fwrite(log_file, "\n");
        end
      end

      // flush of the row in progress
      if (flush_armed && rows_seen[0] == begun && rows_seen[1] == begun &&
          quads_in_row[0] >= flush_after && quads_in_row[1] >= 1) begin
        row_flush = 1'b1;
        flush_armed = 0;
        quads_in_row = '{480, 480};
        $fwrite(log_file, "F\n");
      end

      // start of the accepted row
      if (pending_start) begin
        if (start_delay > 0) begin
          start_delay--;
        end else if (mode != FLUSH || (rows_seen[0] == begun && rows_seen[1] == begun &&
                                       quads_in_row[0] == 480 && quads_in_row[1] == 480)) begin
          row_start = 1'b1;
          row_skip  = mode == SKIP;
          pending_start = 0;
          if (mode == SKIP) begin
            $fwrite(log_file, "S\n");
          end else begin
            begun++;
            $fwrite(log_file, "B\n");
          end
          if (mode == FLUSH) begin
            flush_armed = 1;
            flush_after = 1 + $urandom % 470;
          end
        end
      end

      // plan
      plan_ready = 1'b0;
      if (plan_valid && !pending_start && !flush_armed && chance(60)) begin
        plan_ready = 1'b1;
        $fwrite(log_file, "P %0d %0d %0d %0d %0d %0d %0d %0d\n", plan.row, plan.sid,
                $signed(plan.column_origin), plan.first, plan.last, plan.span, plan.stripe_end,
                plan.empty);
        pending_start = 1;
        start_delay   = $urandom % 4;
        mode = chance(skip_rate) ? SKIP : chance(flush_rate) ? FLUSH : NORMAL;
      end

      if (stripe_done) begin
        stripes_done++;
        $fwrite(log_file, "D\n");
      end
    end
  end

  // Setup times, from the take of a row to the next plan, and from stripe_load to row 0
  longint setup_start = 0, stripe_start = 0;
  longint row_setup_worst = 0, stripe_setup_worst = 0;
  bit     row_pending = 0, stripe_pending = 0;

  always @(posedge clk) begin
    if (engine.row_ready && row_pending && cycle - setup_start > row_setup_worst)
      row_setup_worst <= cycle - setup_start;
    if (engine.row_ready && stripe_pending && cycle - stripe_start > stripe_setup_worst)
      stripe_setup_worst <= cycle - stripe_start;
    if (engine.row_ready) begin
      row_pending    <= 0;
      stripe_pending <= 0;
    end
    if (!rst && engine.row_taken && !engine.row_setup.plan.stripe_end) begin
      setup_start <= cycle;
      row_pending <= 1;
    end
    if (!rst && stripe_load) begin
      stripe_start   <= cycle;
      stripe_pending <= 1;
    end
  end

  // Register access on the falling edge
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit error);
    int wait_cycles = 0;
    @(negedge clk);
    reg_req = 1'b1;
    reg_request.write = write;
    reg_request.addr  = address;
    reg_request.wdata = data;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 2000);
    if (!reg_ack) begin
      $display("ERROR register access to %h timed out", address);
      errors++;
    end
    rdata = reg_reply.rdata;
    error = reg_reply.error;
    reg_req = 1'b0;
  endtask

  initial begin
    string       stimulus, log_name, op;
    integer      stim_file, code;
    logic [31:0] address, data, expect_error, rdata;
    bit          error;
    int          target;
    longint      limit;

    if (!$value$plusargs("stimulus=%s", stimulus)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("log=%s", log_name)) $fatal(1, "no +log");
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("skip=%d", skip_rate));
    void'($value$plusargs("flush=%d", flush_rate));
    stim_file = $fopen(stimulus, "r");
    log_file  = $fopen(log_name, "w");
    if (stim_file == 0 || log_file == 0) $fatal(1, "cannot open files");

    repeat (4) @(negedge clk);
    rst = 1'b0;

    while (!$feof(stim_file)) begin
      code = $fscanf(stim_file, "%s", op);
      if (code != 1) break;
      case (op)
        "W": begin
          code = $fscanf(stim_file, "%h %h %h", address, data, expect_error);
          access(1'b1, address[15:0], data, rdata, error);
          if (error != expect_error[0]) begin
            $display("ERROR write %h = %h: error %0d, expected %0d", address, data, error,
                     expect_error[0]);
            errors++;
          end
        end
        "R": begin
          code = $fscanf(stim_file, "%h %h %h", address, data, expect_error);
          access(1'b0, address[15:0], 32'd0, rdata, error);
          if (error != expect_error[0] || rdata !== data) begin
            $display("ERROR read %h = %h error %0d, expected %h error %0d", address, rdata,
                     error, data, expect_error[0]);
            errors++;
          end
        end
        "G": begin
          code = $fscanf(stim_file, "%d", target);
          limit = cycle + 64'd2_000_000;
          while (stripes_done < target && cycle < limit) @(negedge clk);
          if (stripes_done < target) begin
            $display("ERROR stripe %0d not done", target);
            errors++;
          end
        end
        default: $fatal(1, "unknown stimulus %s", op);
      endcase
    end

    repeat (20) @(negedge clk);
    $fwrite(log_file, "END %0d\n", errors);
    $fclose(log_file);
    $display("map_engine_tb: %0d errors, %0d stripes, %0d cycles, row setup %0d, stripe setup %0d",
             errors, stripes_done, cycle, row_setup_worst, stripe_setup_worst);
    $finish;
  end

endmodule
