// ============================================================================
// csu_classifier.sv : trivial reject, trivial accept and discard of triangles
// ============================================================================
module csu_classifier
  import csu_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic [31:0]        cfg_gb_x,
  input  logic [31:0]        cfg_gb_y,

  input  logic               fetch_valid,
  output logic               fetch_ready,
  input  logic [3*VTX_W-1:0] fetch_vtx,
  input  logic [TAG_W-1:0]   fetch_tag,

  output logic               cls_valid,
  input  logic               cls_ready,
  output logic               cls_clip,
  output logic [3*VTX_W-1:0] cls_vtx,
  output logic [TAG_W-1:0]   cls_tag,

  output logic               busy
);

  // ==========================================================================
  // Exact compares
  // ==========================================================================
  // Signs count only for normal values, so -0.0 and subnormals compare as zero.
  function automatic logic less(input logic a_negative, input logic b_negative,
                                input logic a_below_b, input logic b_below_a);
    return (a_negative & ~b_negative)
         | (~a_negative & ~b_negative & a_below_b)
         | (a_negative & b_negative & b_below_a);
  endfunction

  function automatic logic [5:0] plane_outside(input logic [31:0] x, input logic [31:0] y,
                                               input logic [31:0] z, input logic [31:0] w);
    logic [30:0] x_magnitude;
    logic [30:0] y_magnitude;
    logic [30:0] z_magnitude;
    logic [30:0] w_magnitude;
    logic        x_negative;
    logic        y_negative;
    logic        z_negative;
    logic        w_negative;
    logic        minus_w_negative;

    x_magnitude = (x[30:23] == 8'd0) ? 31'd0 : x[30:0];
    y_magnitude = (y[30:23] == 8'd0) ? 31'd0 : y[30:0];
    z_magnitude = (z[30:23] == 8'd0) ? 31'd0 : z[30:0];
    w_magnitude = (w[30:23] == 8'd0) ? 31'd0 : w[30:0];
    x_negative  = x[31] & (x[30:23] != 8'd0);
    y_negative  = y[31] & (y[30:23] != 8'd0);
    z_negative  = z[31] & (z[30:23] != 8'd0);
    w_negative  = w[31] & (w[30:23] != 8'd0);
    minus_w_negative = ~w[31] & (w[30:23] != 8'd0);

    plane_outside[0] = z_negative;
    plane_outside[1] = less(w_negative, z_negative,
                            w_magnitude < z_magnitude, z_magnitude < w_magnitude);
    plane_outside[2] = less(x_negative, minus_w_negative,
                            x_magnitude < w_magnitude, w_magnitude < x_magnitude);
    plane_outside[3] = less(w_negative, x_negative,
                            w_magnitude < x_magnitude, x_magnitude < w_magnitude);
    plane_outside[4] = less(y_negative, minus_w_negative,
                            y_magnitude < w_magnitude, w_magnitude < y_magnitude);
    plane_outside[5] = less(w_negative, y_negative,
                            w_magnitude < y_magnitude, y_magnitude < w_magnitude);
  endfunction

  // |c| <= Glo(g, w) with Glo = product * 2^(eg + ew - 14)
  function automatic logic within_glo(input logic [30:0] c, input logic [8:0] w_sign_exponent,
                                      input logic [7:0] g_exponent, input logic [15:0] product);
    logic [23:0] glo_significand;
    logic [9:0]  coordinate_exponent;
    logic [9:0]  glo_exponent;

    // Both sides are brought to 24-bit significands with the top bit set.
    glo_significand     = product[15] ? {product, 8'd0} : {product[14:0], 9'd0};
    coordinate_exponent = {2'b00, c[30:23]} + 10'd126 + {9'd0, ~product[15]};
    glo_exponent        = {2'b00, g_exponent} + {2'b00, w_sign_exponent[7:0]};

    if (c[30:23] == 8'd0) begin
      return 1'b1;
    end
    if (w_sign_exponent[7:0] == 8'd0 || w_sign_exponent[8]) begin
      return 1'b0;
    end
    return (coordinate_exponent < glo_exponent)
         | ((coordinate_exponent == glo_exponent) & ({1'b1, c[22:0]} <= glo_significand));
  endfunction

  // ==========================================================================
  // Flow control
  // ==========================================================================
  // Each stage takes new data whenever it is empty or its content moves on,
  // so a rejected triangle leaves a bubble that the stages behind can close.
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s1_load;
  logic s2_load;
  logic s3_load;
  logic s2_keep;

  assign s3_load     = ~s3_valid | cls_ready;
  assign s2_load     = ~s2_valid | s3_load;
  assign s1_load     = ~s1_valid | s2_load;
  assign fetch_ready = s1_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      if (s1_load) begin
        s1_valid <= fetch_valid;
      end
      if (s2_load) begin
        s2_valid <= s1_valid;
      end
      if (s3_load) begin
        s3_valid <= s2_valid & s2_keep;
      end
    end
  end

  assign busy = fetch_valid | s1_valid | s2_valid | s3_valid;

  // ==========================================================================
  // Stage 1: plane tests and guard-band products
  // ==========================================================================
  logic [2:0]      nonfinite;
  logic [2:0][5:0] outside;
  logic [2:0][15:0] product_x;
  logic [2:0][15:0] product_y;

  for (genvar v = 0; v < 3; v++) begin : g_vertex_tests
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] w;

    assign x = fetch_vtx[v*VTX_W +: 32];
    assign y = fetch_vtx[v*VTX_W + 32 +: 32];
    assign z = fetch_vtx[v*VTX_W + 64 +: 32];
    assign w = fetch_vtx[v*VTX_W + 96 +: 32];

    assign nonfinite[v] = (&x[30:23]) | (&y[30:23]) | (&z[30:23]) | (&w[30:23]);

    assign outside[v] = plane_outside(x, y, z, w);

    // 8-bit significands of the guard-band factor and of w
    assign product_x[v] = {1'b1, cfg_gb_x[22:16]} * {1'b1, w[22:16]};
    assign product_y[v] = {1'b1, cfg_gb_y[22:16]} * {1'b1, w[22:16]};
  end

  logic [3*VTX_W-1:0] s1_vtx;
  logic [TAG_W-1:0]   s1_tag;
  logic [2:0]         s1_nonfinite;
  logic [2:0][5:0]    s1_outside;
  logic [2:0][15:0]   s1_product_x;
  logic [2:0][15:0]   s1_product_y;

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_vtx       <= fetch_vtx;
      s1_tag       <= fetch_tag;
      s1_nonfinite <= nonfinite;
      s1_outside   <= outside;
      s1_product_x <= product_x;
      s1_product_y <= product_y;
    end
  end

  // ==========================================================================
  // Stage 2: guard-band compares and decision
  // ==========================================================================
  logic [2:0] surely_inside;
  logic [5:0] all_outside;
  logic       discard;
  logic       reject;
  logic       accept;

  for (genvar v = 0; v < 3; v++) begin : g_vertex_accept
    logic within_x;
    logic within_y;

    assign within_x = within_glo(s1_vtx[v*VTX_W +: 31], s1_vtx[v*VTX_W + 119 +: 9],
                                 cfg_gb_x[30:23], s1_product_x[v]);
    assign within_y = within_glo(s1_vtx[v*VTX_W + 32 +: 31], s1_vtx[v*VTX_W + 119 +: 9],
                                 cfg_gb_y[30:23], s1_product_y[v]);

    assign surely_inside[v] = ~s1_outside[v][0] & ~s1_outside[v][1] & within_x & within_y;
  end

  assign all_outside = s1_outside[0] & s1_outside[1] & s1_outside[2];
  assign discard     = |s1_nonfinite;
  assign reject      = |all_outside;
  assign accept      = &surely_inside;

  logic [3*VTX_W-1:0] s2_vtx;
  logic [TAG_W-1:0]   s2_tag;
  logic               s2_clip;

  always_ff @(posedge clk) begin
    if (s2_load) begin
      s2_vtx  <= s1_vtx;
      s2_tag  <= s1_tag;
      s2_keep <= ~discard & ~reject;
      s2_clip <= ~accept;
    end
  end

  // ==========================================================================
  // Stage 3: output register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (s3_load) begin
      cls_vtx  <= s2_vtx;
      cls_tag  <= s2_tag;
      cls_clip <= s2_clip;
    end
  end

  assign cls_valid = s3_valid;

endmodule
