// ============================================================================
// csu_setup_edge.sv : edge functions, area, cull and 1/area
// ============================================================================
module csu_setup_edge
  import csu_setup_pkg::*;
  import csu_fp_pkg::*;
(
  input  logic           clk,
  input  logic           test_en,
  input  logic [T_OUT:0] tri_stage,
  input  logic [1:0]     cfg_cull,
  input  logic           w_cull,
  input  logic [23:0]    screen_x,
  input  logic [23:0]    screen_y,
  output logic [47:0]    position,
  output logic [296:0]   edges,
  output logic           back,
  output logic           cull,
  output logic [31:0]    dx1,
  output logic [31:0]    dy1,
  output logic [31:0]    dx2,
  output logic [31:0]    dy2,
  output logic [95:0]    inverse_area
);

  // ==========================================================================
  // W floor of the three vertices
  // ==========================================================================
  logic gclk_floor;
  logic floor_any;
  logic floor_held;

  csu_clock_gate u_gate_floor (
    .clk     (clk),
    .en      (|tri_stage[T_VERTEX+3:T_VERTEX+1]),
    .test_en (test_en),
    .gclk    (gclk_floor)
  );

  always_ff @(posedge gclk_floor) begin
    floor_any <= (floor_any & ~tri_stage[T_VERTEX+1]) | w_cull;
  end

  csu_setup_hold #(
    .WIDTH (1),
    .FIRST (T_VERTEX + 4),
    .LAST  (hold_until(T_VERTEX + 4, T_AREA))
  ) u_floor_hold (
    .clk       (clk),
    .test_en   (test_en),
    .tri_stage (tri_stage),
    .d         (floor_any),
    .q         (floor_held)
  );

  // ==========================================================================
  // Screen positions
  // ==========================================================================
  // Vertex k arrives in cycle T_XY + k
  logic [23:0] x0_early;
  logic [23:0] y0_early;
  logic [23:0] x0_area;
  logic [23:0] y0_area;
  logic [23:0] x1_early;
  logic [23:0] y1_early;
  logic [23:0] x1_area;
  logic [23:0] y1_area;
  logic [23:0] x2_early;
  logic [23:0] y2_early;

  csu_setup_hold #(
    .WIDTH (48),
    .FIRST (T_XY),
    .LAST  (T_XY)
  ) u_xy0_early (
    .clk       (clk),
    .test_en   (test_en),
    .tri_stage (tri_stage),
    .d         ({screen_y, screen_x}),
    .q         ({y0_early, x0_early})
  );

  csu_setup_hold #(
    .WIDTH (48),
    .FIRST (T_XY + 3),
    .LAST  (T_XY + 3)
  ) u_xy0_area (
    .clk       (clk),
    .test_en   (test_en),
    .tri_stage (tri_stage),
    .d         ({y0_early, x0_early}),
    .q         ({y0_area, x0_area})
  );

  csu_setup_hold #(
    .WIDTH        (48),
    .FIRST        (T_XY + 6),
    .LAST         (hold_until(T_XY + 6, T_OUT)),
    .INVERT_FIRST (1'b0)
  ) u_xy0_packet (
    .clk       (clk),
    .test_en   (test_en),
    .tri_stage (tri_stage),
    .d         ({y0_area, x0_area}),
    .q         (position)
  );

  csu_setup_hold #(
    .WIDTH (48),
    .FIRST (T_XY + 1),
    .LAST  (T_XY + 1)
  ) u_xy1_early (
    .clk       (clk),
    .test_en   (test_en),
    .tri_stage (tri_stage),
    .d         ({screen_y, screen_x}),
    .q         ({y1_early, x1_early})
  );

  csu_setup_hold #(
    .WIDTH (48),
    .FIRST (T_XY + 4),
    .LAST  (T_XY + 4)
  ) u_xy1_area (
    .clk       (clk),
    .test_en   (test_en),
    .tri_stage (tri_stage),
    .d         ({y1_early, x1_early}),
    .q         ({y1_area, x1_area})
  );

  csu_setup_hold #(
    .WIDTH (48),
    .FIRST (T_XY + 2),
    .LAST  (T_XY + 2)
  ) u_xy2_early (
    .clk       (clk),
    .test_en   (test_en),
    .tri_stage (tri_stage),
    .d         ({screen_y, screen_x}),
    .q         ({y2_early, x2_early})
  );

  // ==========================================================================
  // Cross products, one edge per cycle
  // ==========================================================================
  // edge 2 in T_XY + 1, edge 1 in T_XY + 2, edge 0 in T_XY + 3
  logic [1:0]  left_x_edge;
  logic [1:0]  left_y_edge;
  logic [1:0]  right_x_edge;
  logic [1:0]  right_y_edge;
  logic [23:0] left_x;
  logic [23:0] left_y;
  logic [23:0] right_x;
  logic [23:0] right_y;

  // Each operand has its own copy of the edge stages, so that a select
  // drives one operand only. The copies need no reset because the product
  // clock stays off until a triangle is in the stage.
  always_ff @(posedge clk) begin
    left_x_edge  <= tri_stage[T_XY +: 2];
    left_y_edge  <= tri_stage[T_XY +: 2];
    right_x_edge <= tri_stage[T_XY +: 2];
    right_y_edge <= tri_stage[T_XY +: 2];
  end

  always_comb begin
    if (left_x_edge[0]) begin
      left_x = x0_early;
    end else if (left_x_edge[1]) begin
      left_x = screen_x;
    end else begin
      left_x = x1_early;
    end
  end

  always_comb begin
    if (left_y_edge[0]) begin
      left_y = screen_y;
    end else if (left_y_edge[1]) begin
      left_y = y0_early;
    end else begin
      left_y = y2_early;
    end
  end

  always_comb begin
    if (right_x_edge[0]) begin
      right_x = screen_x;
    end else if (right_x_edge[1]) begin
      right_x = x0_early;
    end else begin
      right_x = x2_early;
    end
  end

  always_comb begin
    if (right_y_edge[0]) begin
      right_y = y0_early;
    end else if (right_y_edge[1]) begin
      right_y = screen_y;
    end else begin
      right_y = y1_early;
    end
  end

  logic        gclk_product;
  logic [47:0] left_product;
  logic [47:0] right_product;

  csu_clock_gate u_gate_product (
    .clk     (clk),
    .en      (|tri_stage[T_XY+3:T_XY+1]),
    .test_en (test_en),
    .gclk    (gclk_product)
  );

  always_ff @(posedge gclk_product) begin
    left_product  <= $signed(left_x) * $signed(left_y);
    right_product <= $signed(right_x) * $signed(right_y);
  end

  // ==========================================================================
  // Edge constants and twice the area
  // ==========================================================================
  logic [48:0] edge_term;
  logic [48:0] c0;
  logic [48:0] c1;
  logic [48:0] c2;
  logic [49:0] area;
  logic        gclk_c2;
  logic        gclk_c1;
  logic        gclk_c0;

  assign edge_term = {left_product[47], left_product} - {right_product[47], right_product};

  csu_clock_gate u_gate_c2 (
    .clk     (clk),
    .en      (tri_stage[T_XY+2]),
    .test_en (test_en),
    .gclk    (gclk_c2)
  );

  csu_clock_gate u_gate_c1 (
    .clk     (clk),
    .en      (tri_stage[T_XY+3]),
    .test_en (test_en),
    .gclk    (gclk_c1)
  );

  csu_clock_gate u_gate_c0 (
    .clk     (clk),
    .en      (tri_stage[T_XY+4]),
    .test_en (test_en),
    .gclk    (gclk_c0)
  );

  always_ff @(posedge gclk_c2) begin
    c2 <= edge_term;
  end

  always_ff @(posedge gclk_c1) begin
    c1 <= edge_term;
  end

  always_ff @(posedge gclk_c0) begin
    c0   <= edge_term;
    area <= {edge_term[48], edge_term} + {c1[48], c1} + {c2[48], c2};
  end

  // ==========================================================================
  // Cull and orientation
  // ==========================================================================
  logic         area_zero;
  logic         area_negative;
  logic         culled;
  logic [296:0] oriented;

  assign area_zero     = (area == 50'd0);
  assign area_negative = area[49];

  assign culled = floor_held
                | area_zero
                | (area_negative & cfg_cull[0])
                | (~area_negative & ~area_zero & cfg_cull[1]);

  // A back face takes every edge with the opposite sign
  always_comb begin
    logic [24:0] a0;
    logic [24:0] b0;
    logic [24:0] a1;
    logic [24:0] b1;
    logic [24:0] a2;
    logic [24:0] b2;
    logic [48:0] c0_oriented;
    logic [48:0] c1_oriented;
    logic [48:0] c2_oriented;

    if (area_negative) begin
      a0          = {y2_early[23], y2_early} - {y1_area[23], y1_area};
      b0          = {x1_area[23], x1_area} - {x2_early[23], x2_early};
      a1          = {y0_area[23], y0_area} - {y2_early[23], y2_early};
      b1          = {x2_early[23], x2_early} - {x0_area[23], x0_area};
      a2          = {y1_area[23], y1_area} - {y0_area[23], y0_area};
      b2          = {x0_area[23], x0_area} - {x1_area[23], x1_area};
      c0_oriented = -c0;
      c1_oriented = -c1;
      c2_oriented = -c2;
    end else begin
      a0          = {y1_area[23], y1_area} - {y2_early[23], y2_early};
      b0          = {x2_early[23], x2_early} - {x1_area[23], x1_area};
      a1          = {y2_early[23], y2_early} - {y0_area[23], y0_area};
      b1          = {x0_area[23], x0_area} - {x2_early[23], x2_early};
      a2          = {y0_area[23], y0_area} - {y1_area[23], y1_area};
      b2          = {x1_area[23], x1_area} - {x0_area[23], x0_area};
      c0_oriented = c0;
      c1_oriented = c1;
      c2_oriented = c2;
    end
    oriented = {c2_oriented, b2, a2, c1_oriented, b1, a1, c0_oriented, b0, a0};
  end

  csu_setup_hold #(
    .WIDTH        (299),
    .FIRST        (T_AREA),
    .LAST         (hold_until(T_AREA, T_OUT)),
    .INVERT_FIRST (1'b0)
  ) u_edge_hold (
    .clk       (clk),
    .test_en   (test_en),
    .tri_stage (tri_stage),
    .d         ({culled, area_negative, oriented}),
    .q         ({cull, back, edges})
  );

  // ==========================================================================
  // 1/area
  // ==========================================================================
  logic [31:0] area_float;

  csu_fp_i2f #(
    .WIDTH (50),
    .SCALE (-16)
  ) u_area_float (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en (tri_stage[T_AREA +: FP_I2F_LATENCY]),
    .n        (area),
    .result   (area_float)
  );

  csu_setup_rcp #(
    .COPIES (3)
  ) u_area_rcp (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en (tri_stage[T_AREA + FP_I2F_LATENCY +: FP_RCP_LATENCY]),
    .a        (area_float),
    .result   (inverse_area)
  );

  // ==========================================================================
  // Vertex offsets for the planes
  // ==========================================================================
  // offsets of vertex 1 in T_XY + 1 and of vertex 2 in T_XY + 2
  logic        gclk_offset;
  logic [24:0] offset_x;
  logic [24:0] offset_y;
  logic [31:0] delta_x;
  logic [31:0] delta_y;

  csu_clock_gate u_gate_offset (
    .clk     (clk),
    .en      (|tri_stage[T_XY+2:T_XY+1]),
    .test_en (test_en),
    .gclk    (gclk_offset)
  );

  always_ff @(posedge gclk_offset) begin
    offset_x <= {screen_x[23], screen_x} - {x0_early[23], x0_early};
    offset_y <= {screen_y[23], screen_y} - {y0_early[23], y0_early};
  end

  logic [FP_I2F_LATENCY-1:0] delta_en;

  for (genvar s = 0; s < FP_I2F_LATENCY; s++) begin : g_delta_en
    assign delta_en[s] = |tri_stage[T_XY+2+s +: 2];
  end

  csu_fp_i2f #(
    .WIDTH (25),
    .SCALE (-8)
  ) u_delta_x (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en (delta_en),
    .n        (offset_x),
    .result   (delta_x)
  );

  csu_fp_i2f #(
    .WIDTH (25),
    .SCALE (-8)
  ) u_delta_y (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en (delta_en),
    .n        (offset_y),
    .result   (delta_y)
  );

  // dx1 and dy1 arrive in T_DELTA, dx2 and dy2 one cycle later
  csu_setup_hold #(
    .WIDTH (64),
    .FIRST (T_DELTA),
    .LAST  (T_LANE - 2)
  ) u_delta1_hold (
    .clk       (clk),
    .test_en   (test_en),
    .tri_stage (tri_stage),
    .d         ({delta_y, delta_x}),
    .q         ({dy1, dx1})
  );

  csu_setup_hold #(
    .WIDTH (64),
    .FIRST (T_DELTA + 2),
    .LAST  (T_LANE - 2)
  ) u_delta2_hold (
    .clk       (clk),
    .test_en   (test_en),
    .tri_stage (tri_stage),
    .d         ({delta_y, delta_x}),
    .q         ({dy2, dx2})
  );

endmodule
