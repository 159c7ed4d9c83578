// ============================================================================
// csu_setup_vertex.sv : per-vertex reciprocal, projection and snap
// ============================================================================
module csu_setup_vertex
  import csu_setup_pkg::*;
  import csu_fp_pkg::*;
(
  input  logic              clk,
  input  logic              test_en,
  input  logic [V_LAST-1:0] vertex_valid,
  input  logic [31:0]       cfg_vp_scale_x,
  input  logic [31:0]       cfg_vp_scale_y,
  input  logic [31:0]       cfg_vp_offset_x,
  input  logic [31:0]       cfg_vp_offset_y,
  input  logic [31:0]       cfg_w_floor,
  input  logic [191:0]      vertex,
  output logic              w_cull,
  output logic [127:0]      attributes,
  output logic [23:0]       screen_x,
  output logic [23:0]       screen_y
);

  logic [31:0] x;
  logic [31:0] y;
  logic [31:0] z;
  logic [31:0] w;
  logic [31:0] b1;
  logic [31:0] b2;

  assign {b2, b1, w, z, y, x} = vertex;

  // ==========================================================================
  // W floor
  // ==========================================================================
  // lt(w, floor) with subnormals and -0.0 read as +0.0
  logic w_zero;
  logic floor_zero;
  logic w_negative;
  logic floor_negative;
  logic below_floor;

  assign w_zero         = (w[30:23] == 8'd0);
  assign floor_zero     = (cfg_w_floor[30:23] == 8'd0);
  assign w_negative     = w[31] & ~w_zero;
  assign floor_negative = cfg_w_floor[31] & ~floor_zero;

  always_comb begin
    logic [30:0] w_magnitude;
    logic [30:0] floor_magnitude;

    w_magnitude     = w_zero ? 31'd0 : w[30:0];
    floor_magnitude = floor_zero ? 31'd0 : cfg_w_floor[30:0];

    if (w_negative != floor_negative) begin
      below_floor = w_negative;
    end else if (w_negative) begin
      below_floor = magnitude_less(floor_magnitude, w_magnitude);
    end else begin
      below_floor = magnitude_less(w_magnitude, floor_magnitude);
    end
  end

  // Byte-wise compare joined by priority, so that the compare is a shallow
  // tree: built as one 31-bit compare it came out as a ripple of 11 cells
  // and missed the clock by 133 ps after the tree
  function automatic logic magnitude_less(input logic [30:0] a, input logic [30:0] b);
    logic [31:0] left;
    logic [31:0] right;
    logic [3:0]  less;
    logic [3:0]  equal;

    left  = {1'b0, a};
    right = {1'b0, b};
    for (int i = 0; i < 4; i++) begin
      less[i]  = left[8*i +: 8] < right[8*i +: 8];
      equal[i] = left[8*i +: 8] == right[8*i +: 8];
    end
    return less[3]
         | (equal[3] & less[2])
         | (equal[3] & equal[2] & less[1])
         | (equal[3] & equal[2] & equal[1] & less[0]);
  endfunction

  logic gclk_floor;

  csu_clock_gate u_gate_floor (
    .clk     (clk),
    .en      (vertex_valid[0]),
    .test_en (test_en),
    .gclk    (gclk_floor)
  );

  always_ff @(posedge gclk_floor) begin
    w_cull <= below_floor;
  end

  // ==========================================================================
  // Reciprocal of w
  // ==========================================================================
  logic [31:0] reciprocal;
  logic [63:0] position;
  logic [95:0] operands;

  csu_fp_rcp u_rcp (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en (vertex_valid[V_MUL-1:0]),
    .a        (w),
    .result   (reciprocal)
  );

  csu_setup_delay #(
    .WIDTH (64),
    .DEPTH (V_MUL)
  ) u_position (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en (vertex_valid[V_MUL-1:0]),
    .d        ({y, x}),
    .q        (position)
  );

  csu_setup_delay #(
    .WIDTH (96),
    .DEPTH (V_ATTRIBUTE)
  ) u_operands (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en (vertex_valid[V_ATTRIBUTE-1:0]),
    .d        ({b2, b1, z}),
    .q        (operands)
  );

  // The attribute products take 1/w from a register of their own, one cycle
  // later, so that the result of the reciprocal drives x and y only.
  logic        gclk_copy;
  logic [31:0] reciprocal_copy;

  csu_clock_gate u_gate_copy (
    .clk     (clk),
    .en      (vertex_valid[V_MUL]),
    .test_en (test_en),
    .gclk    (gclk_copy)
  );

  always_ff @(posedge gclk_copy) begin
    reciprocal_copy <= reciprocal;
  end

  // ==========================================================================
  // Products with 1/w
  // ==========================================================================
  logic [31:0] zr;
  logic [31:0] b1r;
  logic [31:0] b2r;
  logic [31:0] xr;
  logic [31:0] yr;
  logic [31:0] r;

  csu_fp_mul u_mul_x (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en (vertex_valid[V_SCALE-1:V_MUL]),
    .a        (position[31:0]),
    .b        (reciprocal),
    .result   (xr)
  );

  csu_fp_mul u_mul_y (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en (vertex_valid[V_SCALE-1:V_MUL]),
    .a        (position[63:32]),
    .b        (reciprocal),
    .result   (yr)
  );

  csu_fp_mul u_mul_z (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en (vertex_valid[V_ATTRIBUTE +: FP_MUL_LATENCY]),
    .a        (operands[31:0]),
    .b        (reciprocal_copy),
    .result   (zr)
  );

  csu_fp_mul u_mul_b1 (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en (vertex_valid[V_ATTRIBUTE +: FP_MUL_LATENCY]),
    .a        (operands[63:32]),
    .b        (reciprocal_copy),
    .result   (b1r)
  );

  csu_fp_mul u_mul_b2 (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en (vertex_valid[V_ATTRIBUTE +: FP_MUL_LATENCY]),
    .a        (operands[95:64]),
    .b        (reciprocal_copy),
    .result   (b2r)
  );

  csu_setup_delay #(
    .WIDTH (32),
    .DEPTH (FP_MUL_LATENCY)
  ) u_reciprocal (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en (vertex_valid[V_ATTRIBUTE +: FP_MUL_LATENCY]),
    .d        (reciprocal_copy),
    .q        (r)
  );

  assign attributes = {b2r, b1r, r, zr};

  // ==========================================================================
  // Viewport
  // ==========================================================================
  logic [31:0] x_scaled;
  logic [31:0] y_scaled;
  logic [31:0] x_screen;
  logic [31:0] y_screen;

  csu_fp_mul u_scale_x (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en (vertex_valid[V_OFFSET-1:V_SCALE]),
    .a        (xr),
    .b        (cfg_vp_scale_x),
    .result   (x_scaled)
  );

  csu_fp_mul u_scale_y (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en (vertex_valid[V_OFFSET-1:V_SCALE]),
    .a        (yr),
    .b        (cfg_vp_scale_y),
    .result   (y_scaled)
  );

  csu_fp_add u_offset_x (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en (vertex_valid[V_SNAP-1:V_OFFSET]),
    .a        (x_scaled),
    .b        (cfg_vp_offset_x),
    .subtract (1'b0),
    .result   (x_screen)
  );

  csu_fp_add u_offset_y (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en (vertex_valid[V_SNAP-1:V_OFFSET]),
    .a        (y_scaled),
    .b        (cfg_vp_offset_y),
    .subtract (1'b0),
    .result   (y_screen)
  );

  // ==========================================================================
  // Snap to 16.8
  // ==========================================================================
  csu_fp_f2x u_snap_x (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en (vertex_valid[V_LAST-1:V_SNAP]),
    .a        (x_screen),
    .result   (screen_x)
  );

  csu_fp_f2x u_snap_y (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en (vertex_valid[V_LAST-1:V_SNAP]),
    .a        (y_screen),
    .result   (screen_y)
  );

endmodule
