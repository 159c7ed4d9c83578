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

  // Unsigned order of two raw magnitude fields as {a above b, a below b}.
  // Built as a tree of bit pairs because a plain compare became a ripple.
  function automatic logic [1:0] field_order(input logic [30:0] a, input logic [30:0] b);
    logic [31:0] above;
    logic [31:0] below;

    above = {1'b0, a & ~b};
    below = {1'b0, ~a & b};
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 0; i < 32; i = i + 2 * span) begin
        above[i] = above[i + span] | (~below[i + span] & above[i]);
        below[i] = below[i + span] | (~above[i + span] & below[i]);
      end
    end
    return {above[0], below[0]};
  endfunction

  // Magnitude a < b with zero exponents read as zero
  function automatic logic magnitude_below(input logic a_zero, input logic b_zero,
                                           input logic field_below);
    return ~b_zero & (a_zero | field_below);
  endfunction

  // The coordinates come as sign and exponent fields, and order holds the
  // field orders of (w, z), (x, w) and (y, w), low pair first.
  function automatic logic [5:0] plane_outside(input logic [8:0] x, input logic [8:0] y,
                                               input logic [8:0] z, input logic [8:0] w,
                                               input logic [5:0] order);
    logic x_zero;
    logic y_zero;
    logic z_zero;
    logic w_zero;
    logic x_negative;
    logic y_negative;
    logic z_negative;
    logic w_negative;
    logic minus_w_negative;

    x_zero = (x[7:0] == 8'd0);
    y_zero = (y[7:0] == 8'd0);
    z_zero = (z[7:0] == 8'd0);
    w_zero = (w[7:0] == 8'd0);
    x_negative = x[8] & ~x_zero;
    y_negative = y[8] & ~y_zero;
    z_negative = z[8] & ~z_zero;
    w_negative = w[8] & ~w_zero;
    minus_w_negative = ~w[8] & ~w_zero;

    plane_outside[0] = z_negative;
    plane_outside[1] = less(w_negative, z_negative,
                            magnitude_below(w_zero, z_zero, order[0]),
                            magnitude_below(z_zero, w_zero, order[1]));
    plane_outside[2] = less(x_negative, minus_w_negative,
                            magnitude_below(x_zero, w_zero, order[2]),
                            magnitude_below(w_zero, x_zero, order[3]));
    plane_outside[3] = less(w_negative, x_negative,
                            magnitude_below(w_zero, x_zero, order[3]),
                            magnitude_below(x_zero, w_zero, order[2]));
    plane_outside[4] = less(y_negative, minus_w_negative,
                            magnitude_below(y_zero, w_zero, order[4]),
                            magnitude_below(w_zero, y_zero, order[5]));
    plane_outside[5] = less(w_negative, y_negative,
                            magnitude_below(w_zero, y_zero, order[5]),
                            magnitude_below(y_zero, w_zero, order[4]));
  endfunction

  // Unsigned a <= b as a tree of bit pairs
  function automatic logic at_most(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] above;
    logic [15:0] below;

    above = a & ~b;
    below = ~a & b;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 0; i < 16; i = i + 2 * span) begin
        above[i] = above[i + span] | (~below[i + span] & above[i]);
        below[i] = below[i + span] | (~above[i + span] & below[i]);
      end
    end
    return ~above[0];
  endfunction

  // |c| <= Glo(g, w) with Glo = product * 2^(eg + ew - 14) is split over two
  // stages. Stage 2 decides the exponent side for both positions of the
  // product's leading one, as {tie, clear} for bit 15 set and then clear,
  // and stage 3 compares the significands.
  function automatic logic [3:0] glo_exponent_order(input logic [30:0] c,
                                                    input logic [8:0] w_sign_exponent,
                                                    input logic [7:0] g_exponent);
    logic        coordinate_zero;
    logic        w_usable;
    logic [10:0] margin;

    // margin = (eg + ew) - (ec + 126), against 0 or 1 for the spare bit
    coordinate_zero = (c[30:23] == 8'd0);
    w_usable        = (w_sign_exponent[7:0] != 8'd0) & ~w_sign_exponent[8];
    margin          = {3'd0, g_exponent} + {3'd0, w_sign_exponent[7:0]}
                    - {3'd0, c[30:23]} - 11'd126;

    glo_exponent_order[0] = coordinate_zero | (w_usable & ~margin[10] & (margin != 11'd0));
    glo_exponent_order[1] = ~coordinate_zero & w_usable & (margin == 11'd0);
    glo_exponent_order[2] = coordinate_zero
                          | (w_usable & ~margin[10] & (margin[9:1] != 9'd0));
    glo_exponent_order[3] = ~coordinate_zero & w_usable & (margin == 11'd1);
  endfunction

  // Both sides as 24-bit significands, the lost coordinate bits kept sticky
  function automatic logic within_glo(input logic [22:0] c_fraction, input logic [15:0] product,
                                      input logic [3:0] exponent_order);
    logic high_within;
    logic low_within;

    high_within = at_most({c_fraction[22:8], |c_fraction[7:0]}, {product[14:0], 1'b0});
    low_within  = at_most({1'b1, c_fraction[22:9], |c_fraction[8:0]}, {product[14:0], 1'b0});
    if (product[15]) begin
      return exponent_order[0] | (exponent_order[1] & high_within);
    end
    return exponent_order[2] | (exponent_order[3] & low_within);
  endfunction

  // dn8(g) * dn8(w) in radix-8 digits of dn8(w), from the odd multiples of dn8(g)
  function automatic logic [15:0] guard_product(input logic [7:0] single, input logic [9:0] triple,
                                                input logic [10:0] quintuple,
                                                input logic [10:0] septuple,
                                                input logic [6:0] w_fraction);
    logic [7:0][10:0] multiple;
    logic [15:0]      high;
    logic [15:0]      middle;
    logic [15:0]      low;

    multiple[0] = 11'd0;
    multiple[1] = {3'd0, single};
    multiple[2] = {2'd0, single, 1'b0};
    multiple[3] = {1'b0, triple};
    multiple[4] = {1'b0, single, 2'b00};
    multiple[5] = quintuple;
    multiple[6] = {triple, 1'b0};
    multiple[7] = septuple;

    high   = {multiple[{2'b01, w_fraction[6]}][9:0], 6'd0};
    middle = {2'd0, multiple[w_fraction[5:3]], 3'd0};
    low    = {5'd0, multiple[w_fraction[2:0]]};
    return high + middle + low;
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
  // Stage 1: magnitude orders
  // ==========================================================================
  // Only the field compares run here, behind the intake's select. Zero and
  // sign rules are applied in stage 2 from the registered vertices.
  logic [2:0][5:0] order;

  for (genvar v = 0; v < 3; v++) begin : g_vertex_order
    logic [30:0] x;
    logic [30:0] y;
    logic [30:0] z;
    logic [30:0] w;

    assign x = fetch_vtx[v*VTX_W +: 31];
    assign y = fetch_vtx[v*VTX_W + 32 +: 31];
    assign z = fetch_vtx[v*VTX_W + 64 +: 31];
    assign w = fetch_vtx[v*VTX_W + 96 +: 31];

    assign order[v][1:0] = field_order(w, z);
    assign order[v][3:2] = field_order(x, w);
    assign order[v][5:4] = field_order(y, w);
  end

  logic [3*VTX_W-1:0] s1_vtx;
  logic [TAG_W-1:0]   s1_tag;
  logic [2:0][5:0]    s1_order;

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_vtx   <= fetch_vtx;
      s1_tag   <= fetch_tag;
      s1_order <= order;
    end
  end

  // ==========================================================================
  // Stage 2: plane tests, reject and guard-band products
  // ==========================================================================
  // Guard-band terms per configuration
  // They are taken every cycle, so a new configuration is in place one
  // cycle after it arrives, before a triangle can reach stage 2.
  logic [1:0][7:0]  guard_exponent;
  logic [1:0][7:0]  guard_single;
  logic [1:0][9:0]  guard_triple;
  logic [1:0][10:0] guard_quintuple;
  logic [1:0][10:0] guard_septuple;

  for (genvar a = 0; a < 2; a++) begin : g_guard_axis
    logic [31:0] factor;
    logic [7:0]  significand;

    assign factor      = (a == 0) ? cfg_gb_x : cfg_gb_y;
    assign significand = {1'b1, factor[22:16]};

    always_ff @(posedge clk) begin
      guard_exponent[a]  <= factor[30:23];
      guard_single[a]    <= significand;
      guard_triple[a]    <= {1'b0, significand, 1'b0} + {2'd0, significand};
      guard_quintuple[a] <= {1'b0, significand, 2'b00} + {3'd0, significand};
      guard_septuple[a]  <= {significand, 3'b000} - {3'd0, significand};
    end
  end

  logic [2:0]       nonfinite;
  logic [2:0][5:0]  outside;
  logic [2:0]       bounded;
  logic [2:0][3:0]  glo_order_x;
  logic [2:0][3:0]  glo_order_y;
  logic [2:0][15:0] product_x;
  logic [2:0][15:0] product_y;
  logic [5:0]       all_outside;
  logic             discard;
  logic             reject;

  for (genvar v = 0; v < 3; v++) begin : g_vertex_tests
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] w;

    assign x = s1_vtx[v*VTX_W +: 32];
    assign y = s1_vtx[v*VTX_W + 32 +: 32];
    assign z = s1_vtx[v*VTX_W + 64 +: 32];
    assign w = s1_vtx[v*VTX_W + 96 +: 32];

    assign nonfinite[v] = (&x[30:23]) | (&y[30:23]) | (&z[30:23]) | (&w[30:23]);

    assign outside[v] = plane_outside(x[31:23], y[31:23], z[31:23], w[31:23], s1_order[v]);
    assign bounded[v] = ~outside[v][0] & ~outside[v][1];

    // A vertex off the near or far plane is never inside.
    assign glo_order_x[v] = bounded[v] ? glo_exponent_order(x[30:0], w[31:23], guard_exponent[0])
                                       : 4'd0;
    assign glo_order_y[v] = bounded[v] ? glo_exponent_order(y[30:0], w[31:23], guard_exponent[1])
                                       : 4'd0;

    // 8-bit significands of the guard-band factor and of w
    assign product_x[v] = guard_product(guard_single[0], guard_triple[0], guard_quintuple[0],
                                        guard_septuple[0], w[22:16]);
    assign product_y[v] = guard_product(guard_single[1], guard_triple[1], guard_quintuple[1],
                                        guard_septuple[1], w[22:16]);
  end

  assign all_outside = outside[0] & outside[1] & outside[2];
  assign discard     = |nonfinite;
  assign reject      = |all_outside;

  logic [3*VTX_W-1:0] s2_vtx;
  logic [TAG_W-1:0]   s2_tag;
  logic [2:0][3:0]    s2_glo_order_x;
  logic [2:0][3:0]    s2_glo_order_y;
  logic [2:0][15:0]   s2_product_x;
  logic [2:0][15:0]   s2_product_y;

  always_ff @(posedge clk) begin
    if (s2_load) begin
      s2_vtx         <= s1_vtx;
      s2_tag         <= s1_tag;
      s2_keep        <= ~discard & ~reject;
      s2_glo_order_x <= glo_order_x;
      s2_glo_order_y <= glo_order_y;
      s2_product_x   <= product_x;
      s2_product_y   <= product_y;
    end
  end

  // ==========================================================================
  // Stage 3: significand compares and output register
  // ==========================================================================
  logic [2:0] surely_inside;
  logic       accept;

  for (genvar v = 0; v < 3; v++) begin : g_vertex_accept
    logic within_x;
    logic within_y;

    assign within_x = within_glo(s2_vtx[v*VTX_W +: 23], s2_product_x[v], s2_glo_order_x[v]);
    assign within_y = within_glo(s2_vtx[v*VTX_W + 32 +: 23], s2_product_y[v], s2_glo_order_y[v]);

    assign surely_inside[v] = within_x & within_y;
  end

  assign accept = &surely_inside;

  always_ff @(posedge clk) begin
    if (s3_load) begin
      cls_vtx  <= s2_vtx;
      cls_tag  <= s2_tag;
      cls_clip <= ~accept;
    end
  end

  assign cls_valid = s3_valid;

endmodule
