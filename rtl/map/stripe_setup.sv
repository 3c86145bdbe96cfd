// Per-stripe composition of the reference grid with the affine map.
// One signed 28 x 38 multiply-accumulate is built from two 18 x 18 products
// per cycle over three chunks of the second operand, and a fixed list of
// steps runs the sine and cosine series and the coefficient products in
// order, each followed by its floor shift.
module stripe_setup (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  map_pkg::map_stripe_t  stripe,
  output logic                  done,
  output logic signed [19:0]    sine,
  output logic signed [27:0]    cxc,
  output logic signed [27:0]    cxr,
  output logic signed [27:0]    cyc,
  output logic signed [27:0]    cyr,
  output logic signed [51:0]    bx0,
  output logic signed [51:0]    by0,
  output logic signed [39:0]    x_half,
  output logic signed [39:0]    y_half,
  output logic signed [39:0]    y_end
);

  localparam int STEPS = 22;
  localparam logic signed [37:0] SIXTH = 38'sd2796203;

  typedef enum logic [1:0] { IDLE, ISSUE, DRAIN, POST } state_t;

  state_t             state;
  logic [4:0]         step;
  logic [1:0]         chunk;
  logic [2:0]         drain;

  logic signed [13:0] t2;
  logic signed [7:0]  t3;
  logic signed [25:0] cosine;
  logic signed [25:0] pc;
  logic signed [19:0] ps;
  logic signed [41:0] cx0, cy0;

  // Step operands
  logic signed [27:0] a;
  logic signed [37:0] b;
  logic               clear;

  always_comb begin
    clear = 1'b1;
    case (step)
      5'd0:  begin a = 28'(stripe.theta);       b = 38'(stripe.theta); end
      5'd1:  begin a = 28'(t2);                 b = 38'(stripe.theta); end
      5'd2:  begin a = 28'(t3);                 b = SIXTH;             end
      5'd3:  begin a = 28'(signed'({1'b0, stripe.pitch})); b = 38'(cosine); end
      5'd4:  begin a = 28'(signed'({1'b0, stripe.pitch})); b = 38'(sine);   end
      5'd5:  begin a = 28'(stripe.a11);         b = 38'(pc);           end
      5'd6:  begin a = 28'(stripe.a12);         b = 38'(ps);           clear = 1'b0; end
      5'd7:  begin a = 28'(stripe.a12);         b = 38'(pc);           end
      5'd8:  begin a = -28'(stripe.a11);        b = 38'(ps);           clear = 1'b0; end
      5'd9:  begin a = 28'(stripe.a21);         b = 38'(pc);           end
      5'd10: begin a = 28'(stripe.a22);         b = 38'(ps);           clear = 1'b0; end
      5'd11: begin a = 28'(stripe.a22);         b = 38'(pc);           end
      5'd12: begin a = -28'(stripe.a21);        b = 38'(ps);           clear = 1'b0; end
      5'd13: begin a = 28'(stripe.a11);         b = stripe.ox;         end
      5'd14: begin a = 28'(stripe.a12);         b = stripe.oy;         clear = 1'b0; end
      5'd15: begin a = 28'(stripe.a21);         b = stripe.ox;         end
      5'd16: begin a = 28'(stripe.a22);         b = stripe.oy;         clear = 1'b0; end
      5'd17: begin a = cxc;                     b = 38'(stripe.cbase); end
      5'd18: begin a = cyc;                     b = 38'(stripe.cbase); end
      5'd19: begin a = cxc;                     b = 38'sd1920;         end
      5'd20: begin a = cyc;                     b = 38'sd1920;         end
      default: begin a = cyc;                   b = 38'sd3839;         end
    endcase
  end

  // Chunked multiply-accumulate
  logic signed [17:0] mul_a0, mul_a1, mul_b;
  logic signed [35:0] product0, product1;
  logic signed [53:0] partial;
  logic [1:0]         chunk_1, chunk_2, chunk_3;
  logic               valid_1, valid_2, valid_3, valid_4;
  logic signed [67:0] addend;
  logic signed [67:0] acc;

  always_ff @(posedge clk) begin
    valid_1  <= state == ISSUE;
    chunk_1  <= chunk;
    mul_a0   <= signed'({1'b0, a[16:0]});
    mul_a1   <= 18'(signed'(a[27:17]));
    case (chunk)
      2'd0:    mul_b <= signed'({1'b0, b[16:0]});
      2'd1:    mul_b <= signed'({1'b0, b[33:17]});
      default: mul_b <= 18'(signed'(b[37:34]));
    endcase

    valid_2  <= valid_1;
    chunk_2  <= chunk_1;
    product0 <= mul_a0 * mul_b;
    product1 <= mul_a1 * mul_b;

    valid_3  <= valid_2;
    chunk_3  <= chunk_2;
    partial  <= 54'(product0) + (54'(product1) <<< 17);

    valid_4 <= valid_3;
    case (chunk_3)
      2'd0:    addend <= 68'(partial);
      2'd1:    addend <= 68'(partial) <<< 17;
      default: addend <= 68'(partial) <<< 34;
    endcase

    if (state == ISSUE && chunk == 2'd0 && clear) acc <= '0;
    else if (valid_4) acc <= acc + addend;
  end

  // Step sequence
  logic signed [67:0] shifted;
  assign shifted = acc >>> 24;

  always_ff @(posedge clk) begin
    done <= 1'b0;
    case (state)
      IDLE: begin
        step  <= 5'd0;
        chunk <= 2'd0;
        if (start) state <= ISSUE;
      end

      ISSUE: begin
        chunk <= chunk + 2'd1;
        drain <= 3'd0;
        if (chunk == 2'd2) state <= DRAIN;
      end

      DRAIN: begin
        chunk <= 2'd0;
        drain <= drain + 3'd1;
        if (drain == 3'd4) state <= POST;
      end

      POST: begin
        case (step)
          5'd0:  t2  <= 14'(shifted);
          5'd1:  t3  <= 8'(shifted);
          5'd2: begin
            sine   <= stripe.theta - 20'(shifted);
            cosine <= 26'sd16777216 - 26'(t2 >>> 1);
          end
          5'd3:  pc  <= 26'(shifted);
          5'd4:  ps  <= 20'(shifted);
          5'd6:  cxc <= 28'(shifted);
          5'd8:  cxr <= 28'(shifted);
          5'd10: cyc <= 28'(shifted);
          5'd12: cyr <= 28'(shifted);
          5'd14: cx0 <= 42'(shifted) + 42'(stripe.tx);
          5'd16: cy0 <= 42'(shifted) + 42'(stripe.ty);
          5'd17: bx0 <= 52'(acc) + 52'(cx0);
          5'd18: by0 <= 52'(acc) + 52'(cy0);
          5'd19: x_half <= 40'(acc);
          5'd20: y_half <= 40'(acc);
          5'd21: y_end  <= 40'(acc);
          default: ;
        endcase
        step <= step + 5'd1;
        if (step == 5'(STEPS - 1)) begin
          state <= IDLE;
          done  <= 1'b1;
        end else begin
          state <= ISSUE;
        end
      end

      default: state <= IDLE;
    endcase

    if (rst) begin
      state  <= IDLE;
      step   <= 5'd0;
      chunk  <= 2'd0;
      drain  <= 3'd0;
      done   <= 1'b0;
      t2     <= '0;
      t3     <= '0;
      cosine <= '0;
      pc     <= '0;
      ps     <= '0;
      cx0    <= '0;
      cy0    <= '0;
      sine   <= '0;
      cxc    <= '0;
      cxr    <= '0;
      cyc    <= '0;
      cyr    <= '0;
      bx0    <= '0;
      by0    <= '0;
      x_half <= '0;
      y_half <= '0;
      y_end  <= '0;
    end
  end

endmodule
