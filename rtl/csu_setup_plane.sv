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
  input  logic [95:0]    inverse_area,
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
    .LAST  (T_LANE - 2)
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
    .LAST  (T_LANE - 2)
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
  // to attribute o/2, dudx for even o and dudy for odd o. Lane 2 has no
  // gradient in item 2.
  logic [31:0] lane_result [3];

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    localparam int ITEMS = (lane < 2) ? 3 : 2;

    logic [127:0]     candidate [ITEMS];
    logic [ITEMS-1:1] item;
    logic [127:0]     operand_next;
    logic [127:0]     operand;
    logic             gclk_operand;
    logic [31:0]      left_product;
    logic [31:0]      right_product;
    logic [31:0]      numerator;

    // operands as {right_d, right_u, left_d, left_u}
    for (genvar i = 0; i < ITEMS; i++) begin : g_item
      localparam int GRADIENT  = 3 * i + lane;
      localparam int ATTRIBUTE = GRADIENT / 2;

      if (GRADIENT % 2 == 0) begin : g_dudx
        assign candidate[i] = {dy1, du2[32*ATTRIBUTE +: 32], dy2, du1[32*ATTRIBUTE +: 32]};
      end else begin : g_dudy
        assign candidate[i] = {dx2, du1[32*ATTRIBUTE +: 32], dx1, du2[32*ATTRIBUTE +: 32]};
      end
    end

    // The operands of item i are registered in cycle T_LANE - 1 + i. Each
    // lane has its own copy of the item stages, so that no select reaches
    // more than one lane. The copy needs no reset because the operand clock
    // stays off until a triangle is in the stage.
    always_ff @(posedge clk) begin
      item <= tri_stage[T_LANE-1 +: ITEMS-1];
    end

    always_comb begin
      operand_next = candidate[0];
      for (int i = 1; i < ITEMS; i++) begin
        if (item[i]) begin
          operand_next = candidate[i];
        end
      end
    end

    csu_clock_gate u_gate_operand (
      .clk     (clk),
      .en      (|tri_stage[T_LANE-1 +: ITEMS]),
      .test_en (test_en),
      .gclk    (gclk_operand)
    );

    always_ff @(posedge gclk_operand) begin
      operand <= operand_next;
    end

    csu_fp_mul u_left (
      .clk      (clk),
      .test_en  (test_en),
      .stage_en ({|tri_stage[T_LANE+1 +: ITEMS], |tri_stage[T_LANE +: ITEMS]}),
      .a        (operand[31:0]),
      .b        (operand[63:32]),
      .result   (left_product)
    );

    csu_fp_mul u_right (
      .clk      (clk),
      .test_en  (test_en),
      .stage_en ({|tri_stage[T_LANE+1 +: ITEMS], |tri_stage[T_LANE +: ITEMS]}),
      .a        (operand[95:64]),
      .b        (operand[127:96]),
      .result   (right_product)
    );

    csu_fp_add u_numerator (
      .clk      (clk),
      .test_en  (test_en),
      .stage_en ({|tri_stage[T_LANE+3 +: ITEMS], |tri_stage[T_LANE+2 +: ITEMS]}),
      .a        (left_product),
      .b        (right_product),
      .subtract (1'b1),
      .result   (numerator)
    );

    csu_fp_mul u_scale (
      .clk      (clk),
      .test_en  (test_en),
      .stage_en ({|tri_stage[T_IA+1 +: ITEMS], |tri_stage[T_IA +: ITEMS]}),
      .a        (numerator),
      .b        (inverse_area[32*lane +: 32]),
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
