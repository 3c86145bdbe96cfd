// Active stripe parameters shared by the core registers and the map engine
package map_pkg;

  typedef struct packed {
    logic [31:0]                    l0;
    logic [20:0]                    nl;
    logic [20:0]                    nr;
    logic [15:0]                    sid;
    logic signed [37:0]             ox;
    logic signed [37:0]             oy;
    logic [24:0]                    pitch;
    logic signed [19:0]             theta;
    logic signed [23:0]             cbase;
    logic [3:0]                     py;
    logic signed [25:0]             a11;
    logic signed [25:0]             a12;
    logic signed [25:0]             a21;
    logic signed [25:0]             a22;
    logic signed [37:0]             tx;
    logic signed [37:0]             ty;
    logic [15:0][23:0]              e;
    logic [15:0][15:0]              d;
  } map_stripe_t;

endpackage
