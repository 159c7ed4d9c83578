// ============================================================================
// csu_setup_plane.sv : attribute plane equations in three lanes
// ============================================================================
module csu_setup_plane
  import csu_setup_pkg::*;
  import csu_fp_pkg::*;
(
  input  logic           clk,
  input  logic           test_en,
  input  logic [T_OUT:0] tri_stage,
  input  logic [127:0]   attributes,
  input  logic [31:0]    dx1,
  input  logic [31:0]    dy1,
  input  logic [31:0]    dx2,
  input  logic [31:0]    dy2,
  input  logic [31:0]    inverse_area,
  output logic [127:0]   origin,
  output logic [255:0]   gradients
);

  // Attribute a of vertex k arrives in cycle T_U + k in bits 32a+31:32a,
  // in the order zr, r, b1r, b2r.
  localparam int T_DIFF1 = T_U + 1 + FP_ADD_LATENCY;
  localparam int T_DIFF2 = T_DIFF1 + 1;

  // ==========================================================================
  // Vertex 0 values
  // ==========================================================================
  logic [127:0] origin_early;

  csu_setup_hold #(
    .WIDTH (128),
    .FIRST (T_U),
    .LAST  (T_U)
  ) u_origin_early (
    .clk       (clk),
    .test_en   (test_en),
    .tri_stage (tri_stage),
    .d         (attributes),
    .q         (origin_early)
  );

  csu_setup_hold #(
    .WIDTH (128),
    .FIRST (T_U + 3),
    .LAST  (hold_until(T_U + 3, T_OUT))
  ) u_origin_packet (
    .clk       (clk),
    .test_en   (test_en),
    .tri_stage (tri_stage),
    .d         (origin_early),
    .q         (origin)
  );

  // ==========================================================================
  // Differences to vertex 0
  // ==========================================================================
  // du1 leaves in T_DIFF1 and du2 one cycle later
  logic [127:0] difference;
  logic [127:0] du1;
  logic [127:0] du2;

  for (genvar a = 0; a < 4; a++) begin : g_diff
    csu_fp_add u_diff (
      .clk      (clk),
      .test_en  (test_en),
      .stage_en ({|tri_stage[T_U+3:T_U+2], |tri_stage[T_U+2:T_U+1]}),
      .a        (attributes[32*a +: 32]),
      .b        (origin_early[32*a +: 32]),
      .subtract (1'b1),
      .result   (difference[32*a +: 32])
    );
  end

  csu_setup_hold #(
    .WIDTH (128),
    .FIRST (T_DIFF1),
    .LAST  (T_LANE - 1)
  ) u_du1_hold (
    .clk       (clk),
    .test_en   (test_en),
    .tri_stage (tri_stage),
    .d         (difference),
    .q         (du1)
  );

  csu_setup_hold #(
    .WIDTH (128),
    .FIRST (T_DIFF2),
    .LAST  (T_LANE - 1)
  ) u_du2_hold (
    .clk       (clk),
    .test_en   (test_en),
    .tri_stage (tri_stage),
    .d         (difference),
    .q         (du2)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  // Lane L takes gradient o = 3i + L in cycle T_LANE + i. Gradient o belongs
  // to attribute o/2, dudx for even o and dudy for odd o.
  logic [2:0]  item;
  logic [31:0] lane_result [3];

  assign item = tri_stage[T_LANE +: 3];

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic [31:0] left_u;
    logic [31:0] left_d;
    logic [31:0] right_u;
    logic [31:0] right_d;
    logic [31:0] left_product;
    logic [31:0] right_product;
    logic [31:0] numerator;

    always_comb begin
      int gradient;
      int attribute;

      gradient = lane;
      for (int i = 0; i < 3; i++) begin
        if (item[i] && (3 * i + lane) < 8) begin
          gradient = 3 * i + lane;
        end
      end
      attribute = gradient / 2;

      if (gradient % 2 == 0) begin
        left_u  = du1[32*attribute +: 32];
        left_d  = dy2;
        right_u = du2[32*attribute +: 32];
        right_d = dy1;
      end else begin
        left_u  = du2[32*attribute +: 32];
        left_d  = dx1;
        right_u = du1[32*attribute +: 32];
        right_d = dx2;
      end
    end

    csu_fp_mul u_left (
      .clk      (clk),
      .test_en  (test_en),
      .stage_en ({|tri_stage[T_LANE+1 +: 3], |tri_stage[T_LANE +: 3]}),
      .a        (left_u),
      .b        (left_d),
      .result   (left_product)
    );

    csu_fp_mul u_right (
      .clk      (clk),
      .test_en  (test_en),
      .stage_en ({|tri_stage[T_LANE+1 +: 3], |tri_stage[T_LANE +: 3]}),
      .a        (right_u),
      .b        (right_d),
      .result   (right_product)
    );

    csu_fp_add u_numerator (
      .clk      (clk),
      .test_en  (test_en),
      .stage_en ({|tri_stage[T_LANE+3 +: 3], |tri_stage[T_LANE+2 +: 3]}),
      .a        (left_product),
      .b        (right_product),
      .subtract (1'b1),
      .result   (numerator)
    );

    csu_fp_mul u_scale (
      .clk      (clk),
      .test_en  (test_en),
      .stage_en ({|tri_stage[T_IA+1 +: 3], |tri_stage[T_IA +: 3]}),
      .a        (numerator),
      .b        (inverse_area),
      .result   (lane_result[lane])
    );
  end

  // ==========================================================================
  // Gradients
  // ==========================================================================
  // Items 0 and 1 are kept until the packet leaves with item 2
  logic [95:0] item0;
  logic [95:0] item1;

  csu_setup_hold #(
    .WIDTH (96),
    .FIRST (T_OUT - 2),
    .LAST  (T_OUT - 2)
  ) u_item0 (
    .clk       (clk),
    .test_en   (test_en),
    .tri_stage (tri_stage),
    .d         ({lane_result[2], lane_result[1], lane_result[0]}),
    .q         (item0)
  );

  csu_setup_hold #(
    .WIDTH (96),
    .FIRST (T_OUT - 1),
    .LAST  (T_OUT - 1)
  ) u_item1 (
    .clk       (clk),
    .test_en   (test_en),
    .tri_stage (tri_stage),
    .d         ({lane_result[2], lane_result[1], lane_result[0]}),
    .q         (item1)
  );

  assign gradients = {lane_result[1], lane_result[0], item1, item0};

endmodule
