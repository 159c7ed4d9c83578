// ============================================================================
// csu_clip_datapath.sv : intersection and plane distances, two cycles per vertex
// ============================================================================
module csu_clip_datapath
  import csu_pkg::*;
#(
  parameter int ENTRY_W = 4
)
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic [31:0]  cfg_gb_x,
  input  logic [31:0]  cfg_gb_y,

  // intersection job, started on even cycles only
  input  logic         even,
  input  logic         job_start,
  input  logic [2:0]   job_context,
  input  logic [2:0]   job_plane,
  input  logic [4:0]   job_destination,
  input  logic         job_final,
  input  logic [ENTRY_W-1:0] job_entry,
  input  logic [31:0]  job_inside_distance,
  input  logic [31:0]  job_outside_distance,

  // end-point operands, held in the job's queue entry until offset 11
  output logic [ENTRY_W-1:0] operand_entry,
  output logic         operand_inside,
  input  logic [159:0] operand_data,
  input  logic [31:0]  operand_distance,
  output logic         operands_taken,

  // clip store
  output logic         write_valid,
  output logic [6:0]   write_address,
  output logic [4:0]   write_destination,
  output logic [383:0] write_data,
  output logic [2:0]   write_context,
  output logic [5:0]   write_outside,
  output logic         write_final,

  output logic         busy
);

  import csu_fp_pkg::*;

  localparam logic [2:0] NEAR   = 3'd0;
  localparam logic [2:0] FAR    = 3'd1;
  localparam logic [2:0] LEFT   = 3'd2;
  localparam logic [2:0] RIGHT  = 3'd3;
  localparam logic [2:0] BOTTOM = 3'd4;
  localparam logic [2:0] TOP    = 3'd5;

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // A job occupies cycle offsets 0 to 25 after its start. Every unit does at
  // most one operation at an even offset and one at an odd offset, so jobs
  // two cycles apart never meet. Every operand comes straight from a register
  // or from another unit's result, except the second operand of the third sum
  // unit.
  //
  //  1 sub(dI, dO)   3 rcp          10 operands I   11 operands O
  // 12 t, diffs w a b                13 diffs b1 b2
  // 15 products w a b                16 products b1 b2
  // 17 sums w a b                    18 sums b1 b2
  // 20 gx * w        21 gy * w       22 d1, d2, d3  23 d4, d5
  // 25 store write
  logic [25:1] job_at;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_at <= '0;
    end else begin
      job_at <= {job_at[24:1], job_start};
    end
  end

  assign busy = job_start | (|job_at);

  // ==========================================================================
  // Job records
  // ==========================================================================
  typedef struct packed {
    logic [2:0] context_id;
    logic [2:0] plane;
    logic [4:0] destination;
    logic       final_pass;
    logic [ENTRY_W-1:0] entry;
  } job_t;

  typedef struct packed {
    logic [2:0] context_id;
    logic [2:0] plane;
    logic [4:0] destination;
    logic       final_pass;
  } vertex_t;

  logic [9:0] job_gclk;

  // Record k is loaded at offset 2k and is read at offsets 2k+1 and 2k+2.
  for (genvar k = 0; k < 10; k++) begin : g_job_record
    job_t record;

    csu_clock_gate u_gate (
      .clk     (clk),
      .en      ((k == 0) ? job_start : job_at[2*k]),
      .test_en (test_en),
      .gclk    (job_gclk[k])
    );

    if (k == 0) begin : g_first
      always_ff @(posedge job_gclk[k]) begin
        record <= '{job_context, job_plane, job_destination, job_final, job_entry};
      end
    end else begin : g_next
      always_ff @(posedge job_gclk[k]) begin
        record <= g_job_record[k-1].record;
      end
    end
  end

  // ==========================================================================
  // End-point operands
  // ==========================================================================
  // The inside end is taken at offset 10 and the outside end at 11, from the
  // job's entry in the engine's queue, which is released after offset 11.
  assign operand_inside = job_at[10];
  assign operand_entry  = job_at[10] ? g_job_record[4].record.entry : g_job_record[5].record.entry;
  assign operands_taken = job_at[11];

  // operand fields: w 31:0, a 63:32, b 95:64, b1 127:96, b2 159:128
  logic [159:0] inside_operands;
  logic [31:0]  inside_plane_distance;
  logic [159:0] outside_operands;
  logic [63:0]  outside_weights;
  logic [159:0] inside_delay_1;
  logic [159:0] inside_delay_2;
  logic [63:0]  inside_weights;

  assign outside_operands = operand_data;

  logic gclk_at_10;
  logic gclk_at_11;
  logic gclk_at_12;
  logic gclk_at_14;
  logic gclk_at_16;

  csu_clock_gate u_gate_10 (.clk(clk), .en(job_at[10]), .test_en(test_en), .gclk(gclk_at_10));
  csu_clock_gate u_gate_11 (.clk(clk), .en(job_at[11]), .test_en(test_en), .gclk(gclk_at_11));
  csu_clock_gate u_gate_12 (.clk(clk), .en(job_at[12]), .test_en(test_en), .gclk(gclk_at_12));
  csu_clock_gate u_gate_14 (.clk(clk), .en(job_at[14]), .test_en(test_en), .gclk(gclk_at_14));
  csu_clock_gate u_gate_16 (.clk(clk), .en(job_at[16]), .test_en(test_en), .gclk(gclk_at_16));

  always_ff @(posedge gclk_at_10) begin
    inside_operands       <= operand_data;
    inside_plane_distance <= operand_distance;
  end

  always_ff @(posedge gclk_at_11) begin
    outside_weights <= outside_operands[159:96];
  end

  always_ff @(posedge gclk_at_12) begin
    inside_delay_1 <= inside_operands;
  end

  always_ff @(posedge gclk_at_14) begin
    inside_delay_2 <= inside_delay_1;
  end

  always_ff @(posedge gclk_at_16) begin
    inside_weights <= inside_delay_2[159:96];
  end

  // ==========================================================================
  // Differences and reciprocal
  // ==========================================================================
  // Operand registers: units 0 and 1 take w and a at offset 12 and b1 and b2
  // at 13; unit 2 takes (dI, dO) at 1 and b at 12.
  logic [31:0] difference_result [3];
  logic [31:0] reciprocal;
  logic [2:0]  difference_gclk;

  for (genvar u = 0; u < 3; u++) begin : g_difference
    logic        load;
    logic [31:0] operand_a;
    logic [31:0] operand_b;

    if (u < 2) begin : g_lerp_only
      assign load = job_at[11] | job_at[12];

      always_ff @(posedge difference_gclk[u]) begin
        if (job_at[12]) begin
          operand_a <= outside_weights[32*u +: 32];
          operand_b <= inside_operands[96 + 32*u +: 32];
        end else begin
          operand_a <= outside_operands[32*u +: 32];
          operand_b <= inside_operands[32*u +: 32];
        end
      end
    end else begin : g_shared
      assign load = job_start | job_at[11];

      always_ff @(posedge difference_gclk[u]) begin
        if (job_start) begin
          operand_a <= job_inside_distance;
          operand_b <= job_outside_distance;
        end else begin
          operand_a <= outside_operands[95:64];
          operand_b <= inside_operands[95:64];
        end
      end
    end

    csu_clock_gate u_gate (.clk(clk), .en(load), .test_en(test_en), .gclk(difference_gclk[u]));

    csu_fp_add u_sub (
      .clk      (clk),
      .test_en  (test_en),
      .stage_en ((u < 2) ? {job_at[13] | job_at[14], job_at[12] | job_at[13]}
                         : {job_at[13] | job_at[2], job_at[12] | job_at[1]}),
      .a        (operand_a),
      .b        (operand_b),
      .subtract (1'b1),
      .result   (difference_result[u])
    );
  end

  csu_fp_rcp u_reciprocal (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en (job_at[9:3]),
    .a        (difference_result[2]),
    .result   (reciprocal)
  );

  // ==========================================================================
  // Products
  // ==========================================================================
  // Units 0 and 1 take w and a at offset 15 and b1 and b2 at 16; unit 2
  // forms t = mul(dI, r) at 12 and takes b at 15.
  logic [31:0] parameter_t;
  logic [31:0] product_result [3];
  logic [2:0]  product_gclk;
  logic        gclk_t;

  csu_clock_gate u_gate_t (.clk(clk), .en(job_at[14]), .test_en(test_en), .gclk(gclk_t));

  always_ff @(posedge gclk_t) begin
    parameter_t <= product_result[2];
  end

  for (genvar u = 0; u < 3; u++) begin : g_product
    logic        load;
    logic [31:0] operand_a;
    logic [31:0] operand_b;

    if (u < 2) begin : g_lerp_only
      assign load = job_at[14] | job_at[15];
      assign operand_a = parameter_t;

      always_ff @(posedge product_gclk[u]) begin
        operand_b <= difference_result[u];
      end
    end else begin : g_shared
      assign load = job_at[11] | job_at[14];

      always_ff @(posedge product_gclk[u]) begin
        if (job_at[11]) begin
          operand_a <= inside_plane_distance;
          operand_b <= reciprocal;
        end else begin
          operand_a <= product_result[2];
          operand_b <= difference_result[2];
        end
      end
    end

    csu_clock_gate u_gate (.clk(clk), .en(load), .test_en(test_en), .gclk(product_gclk[u]));

    csu_fp_mul u_mul (
      .clk      (clk),
      .test_en  (test_en),
      .stage_en ((u < 2) ? {job_at[16] | job_at[17], job_at[15] | job_at[16]}
                         : {job_at[16] | job_at[13], job_at[15] | job_at[12]}),
      .a        (operand_a),
      .b        (operand_b),
      .result   (product_result[u])
    );
  end

  // ==========================================================================
  // Interpolation sums and distances
  // ==========================================================================
  // Units 0 and 1 take w and a at offset 17 and b1 and b2 at 18, unit 2 takes
  // b at 17 and d1 = sub(w, z) at 22, units 3 and 4 form d2 and d3 at 22 and
  // d4 and d5 at 23 against gx * w and gy * w.
  vertex_t      vertex_19;
  vertex_t      vertex_21;
  vertex_t      vertex_23;
  logic [127:0] position_1;
  logic [127:0] position_2;
  logic [127:0] position_3;
  logic [63:0]  weights_1;
  logic [63:0]  weights_2;
  logic [63:0]  weights_3;
  logic [31:0]  guard_factor;
  logic [31:0]  weight_product;
  logic [31:0]  gx_w;
  logic [31:0]  gy_w;
  logic [31:0]  coordinate;
  logic [31:0]  distance_1;
  logic [63:0]  distance_23;
  logic [31:0]  sum_result [5];
  logic [127:0] lerp_position;
  logic [2:0]   plane_19;

  logic [2:0] sum_gclk;
  logic       gclk_position_1;
  logic       gclk_weights_1;
  logic       gclk_at_21;
  logic       gclk_at_22;
  logic       gclk_at_23;
  logic       gclk_at_24;
  logic       gclk_coordinate;

  csu_clock_gate u_gate_19 (.clk(clk), .en(job_at[19]), .test_en(test_en), .gclk(gclk_position_1));
  csu_clock_gate u_gate_20 (.clk(clk), .en(job_at[20]), .test_en(test_en), .gclk(gclk_weights_1));
  csu_clock_gate u_gate_21 (.clk(clk), .en(job_at[21]), .test_en(test_en), .gclk(gclk_at_21));
  csu_clock_gate u_gate_22 (.clk(clk), .en(job_at[22]), .test_en(test_en), .gclk(gclk_at_22));
  csu_clock_gate u_gate_23 (.clk(clk), .en(job_at[23]), .test_en(test_en), .gclk(gclk_at_23));
  csu_clock_gate u_gate_24 (.clk(clk), .en(job_at[24]), .test_en(test_en), .gclk(gclk_at_24));
  csu_clock_gate u_gate_xy (.clk(clk), .en(job_at[21] | job_at[22]), .test_en(test_en),
                            .gclk(gclk_coordinate));

  // lerp sums
  logic [31:0] lerp_base [2];
  logic [31:0] mixed_base;

  for (genvar u = 0; u < 2; u++) begin : g_sum_operand
    logic [31:0] base;

    always_ff @(posedge sum_gclk[u]) begin
      base <= job_at[17] ? inside_weights[32*u +: 32] : inside_delay_2[32*u +: 32];
    end

    assign lerp_base[u] = base;
  end

  always_ff @(posedge sum_gclk[2]) begin
    mixed_base <= job_at[16] ? inside_delay_2[95:64] : position_1[127:96];
  end

  // The one operand that is not a register: the product at 17, z at 22.
  // Its select has a register of its own so that the shared job_at[17]
  // stays off the adder inputs.
  logic [31:0] z_operand;
  logic        mixed_takes_product;

  always_ff @(posedge gclk_at_21) begin
    z_operand <= position_1[95:64];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mixed_takes_product <= 1'b0;
    end else begin
      mixed_takes_product <= job_at[16];
    end
  end

  logic [31:0] mixed_operand;

  assign mixed_operand = mixed_takes_product ? product_result[2] : z_operand;

  csu_clock_gate u_sum_gate_0 (.clk(clk), .en(job_at[16] | job_at[17]), .test_en(test_en), .gclk(sum_gclk[0]));
  csu_clock_gate u_sum_gate_1 (.clk(clk), .en(job_at[16] | job_at[17]), .test_en(test_en), .gclk(sum_gclk[1]));
  csu_clock_gate u_sum_gate_2 (.clk(clk), .en(job_at[16] | job_at[21]), .test_en(test_en), .gclk(sum_gclk[2]));

  // distances against gx * w and gy * w, the coordinate taken from a register
  always_ff @(posedge gclk_coordinate) begin
    coordinate <= job_at[22] ? position_2[63:32] : position_1[31:0];
  end


  for (genvar u = 0; u < 5; u++) begin : g_sum
    logic [1:0]  stage_en;
    logic [31:0] operand_a;
    logic [31:0] operand_b;

    if (u < 2) begin : g_lerp
      assign stage_en  = {job_at[18] | job_at[19], job_at[17] | job_at[18]};
      assign operand_a = lerp_base[u];
      assign operand_b = product_result[u];
    end else if (u == 2) begin : g_mixed
      assign stage_en  = {job_at[18] | job_at[23], job_at[17] | job_at[22]};
      assign operand_a = mixed_base;
      assign operand_b = mixed_operand;
    end else if (u == 3) begin : g_plus
      assign stage_en  = {job_at[23] | job_at[24], job_at[22] | job_at[23]};
      assign operand_a = coordinate;
      assign operand_b = weight_product;
    end else begin : g_minus
      assign stage_en  = {job_at[23] | job_at[24], job_at[22] | job_at[23]};
      assign operand_a = weight_product;
      assign operand_b = coordinate;
    end

    csu_fp_add u_add (
      .clk      (clk),
      .test_en  (test_en),
      .stage_en (stage_en),
      .a        (operand_a),
      .b        (operand_b),
      .subtract ((u == 4) || (u == 2 && !mixed_takes_product)),
      .result   (sum_result[u])
    );
  end

  // ==========================================================================
  // Back end: position, guard products, on-plane assignment
  // ==========================================================================
  assign plane_19 = g_job_record[9].record.plane;

  // w, a and b back into x, y and z, with z already on the near or far plane
  always_comb begin
    lerp_position[127:96] = sum_result[0];
    lerp_position[31:0]   = sum_result[1];
    lerp_position[63:32]  = (plane_19 == LEFT || plane_19 == RIGHT) ? sum_result[1] : sum_result[2];
    if (plane_19 == NEAR) begin
      lerp_position[95:64] = 32'd0;
    end else if (plane_19 == FAR) begin
      lerp_position[95:64] = sum_result[0];
    end else begin
      lerp_position[95:64] = sum_result[2];
    end
  end

  always_ff @(posedge gclk_position_1) begin
    position_1 <= lerp_position;
    vertex_19  <= '{g_job_record[9].record.context_id, plane_19, g_job_record[9].record.destination,
                    g_job_record[9].record.final_pass};
  end

  always_ff @(posedge gclk_weights_1) begin
    weights_1 <= {sum_result[1], sum_result[0]};
  end

  // gx on even cycles, gy on odd ones, matching offsets 20 and 21
  always_ff @(posedge clk) begin
    guard_factor <= even ? cfg_gb_y : cfg_gb_x;
  end

  csu_fp_mul u_weight_mul (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en ({job_at[21] | job_at[22], job_at[20] | job_at[21]}),
    .a        (guard_factor),
    .b        (position_1[127:96]),
    .result   (weight_product)
  );

  function automatic logic [31:0] negate(input logic [31:0] value);
    return (value[30:23] == 8'd0) ? 32'd0 : {~value[31], value[30:0]};
  endfunction

  // add(v, v): the exponent steps up, saturating at the largest finite value
  function automatic logic [31:0] double(input logic [31:0] value);
    if (value[30:23] == 8'd0) begin
      return 32'd0;
    end
    if (value[30:23] == 8'd254) begin
      return {value[31], 31'h7F7F_FFFF};
    end
    return {value[31], value[30:23] + 8'd1, value[22:0]};
  endfunction

  always_ff @(posedge gclk_at_21) begin
    position_2 <= position_1;
    weights_2  <= weights_1;
    vertex_21  <= vertex_19;
  end

  always_ff @(posedge gclk_at_22) begin
    gx_w <= weight_product;
  end

  // On a side plane the distance pair is (0, 2 g w) exactly, which is what
  // the sums would give with the coordinate on the plane.
  logic [31:0] x_on_plane;
  logic [31:0] y_on_plane;

  always_comb begin
    case (vertex_21.plane)
      LEFT:    x_on_plane = negate(gx_w);
      RIGHT:   x_on_plane = gx_w;
      default: x_on_plane = position_2[31:0];
    endcase
    case (vertex_21.plane)
      BOTTOM:  y_on_plane = negate(weight_product);
      TOP:     y_on_plane = weight_product;
      default: y_on_plane = position_2[63:32];
    endcase
  end

  always_ff @(posedge gclk_at_23) begin
    position_3 <= {position_2[127:64], y_on_plane, x_on_plane};
    weights_3  <= weights_2;
    vertex_23  <= vertex_21;
    gy_w       <= weight_product;
  end

  always_ff @(posedge gclk_at_24) begin
    distance_1 <= sum_result[2];
    case (vertex_23.plane)
      LEFT:    distance_23 <= {double(gx_w), 32'd0};
      RIGHT:   distance_23 <= {32'd0, double(gx_w)};
      default: distance_23 <= {sum_result[4], sum_result[3]};
    endcase
  end

  // ==========================================================================
  // Store write
  // ==========================================================================
  logic [31:0] distance_0;
  logic [63:0] distance_45;

  // The near distance is z flushed, so that its sign bit alone tells outside.
  assign distance_0 = (position_3[94:87] == 8'd0) ? 32'd0 : position_3[95:64];

  always_comb begin
    case (vertex_23.plane)
      BOTTOM:  distance_45 = {double(gy_w), 32'd0};
      TOP:     distance_45 = {32'd0, double(gy_w)};
      default: distance_45 = {sum_result[4], sum_result[3]};
    endcase
  end

  assign write_valid   = job_at[25];
  assign write_address = {vertex_23.context_id, vertex_23.destination[3:0]};
  assign write_destination = vertex_23.destination;
  assign write_context = vertex_23.context_id;
  assign write_final   = vertex_23.final_pass;
  assign write_data    = {distance_45, distance_23, distance_1, distance_0, weights_3, position_3};
  assign write_outside = {distance_45[63], distance_45[31], distance_23[63], distance_23[31],
                          distance_1[31], distance_0[31]};

endmodule
