// ============================================================================
// csu_clip_entry.sv : plane distances of input vertices, one per two cycles
// ============================================================================
module csu_clip_entry
  import csu_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,

  input  logic [31:0]        cfg_gb_x,
  input  logic [31:0]        cfg_gb_y,

  input  logic               start,
  input  logic [2:0]         start_context,
  input  logic [1:0]         start_index,
  input  logic [VTX_W-1:0]   start_vertex,

  output logic               write_valid,
  output logic [6:0]         write_address,
  output logic [383:0]       write_data,
  output logic [2:0]         write_context,
  output logic [5:0]         write_outside,

  output logic               busy
);

  localparam logic [31:0] ONE = 32'h3F80_0000;

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // A vertex occupies offsets 1 to 6 after its start, and starts come at
  // least two cycles apart, so each unit does one operation at an odd
  // offset and one at an even offset.
  //
  //  1 gx * w        2 gy * w
  //  3 w - z, x + gx w, gx w - x     4 y + gy w, gy w - y
  //  5 first three distances held    6 store write
  logic [6:1] at;

  always_ff @(posedge clk) begin
    if (rst) begin
      at <= '0;
    end else begin
      at <= {at[5:1], start};
    end
  end

  assign busy = start | (|at);

  // ==========================================================================
  // Vertex stages
  // ==========================================================================
  typedef struct packed {
    logic [2:0]       context_id;
    logic [1:0]       index;
    logic [VTX_W-1:0] position;
  } vertex_t;

  vertex_t vertex_1;
  vertex_t vertex_3;
  vertex_t vertex_5;
  logic    gclk_1;
  logic    gclk_3;
  logic    gclk_5;

  csu_clock_gate u_gate_1 (.clk(clk), .en(start), .test_en(test_en), .gclk(gclk_1));
  csu_clock_gate u_gate_3 (.clk(clk), .en(at[2]), .test_en(test_en), .gclk(gclk_3));
  csu_clock_gate u_gate_5 (.clk(clk), .en(at[4]), .test_en(test_en), .gclk(gclk_5));

  always_ff @(posedge gclk_1) begin
    vertex_1 <= '{start_context, start_index, start_vertex};
  end

  always_ff @(posedge gclk_3) begin
    vertex_3 <= vertex_1;
  end

  always_ff @(posedge gclk_5) begin
    vertex_5 <= vertex_3;
  end

  // ==========================================================================
  // Guard products
  // ==========================================================================
  logic [31:0] weight_product;

  csu_fp_mul u_weight_mul (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en ({at[2] | at[3], at[1] | at[2]}),
    .a        (at[1] ? cfg_gb_x : cfg_gb_y),
    .b        (vertex_1.position[127:96]),
    .result   (weight_product)
  );

  // ==========================================================================
  // Distances
  // ==========================================================================
  // The depth unit forms w - z at offset 3, the plus and minus units the
  // x pair at 3 and the y pair at 4.
  logic [31:0] coordinate;
  logic [31:0] depth_result;
  logic [31:0] plus_result;
  logic [31:0] minus_result;

  logic        gclk_coordinate;

  // x for offset 3 and y for offset 4, from a register so that no select
  // sits in front of the adders
  csu_clock_gate u_gate_xy (.clk(clk), .en(at[2] | at[3]), .test_en(test_en), .gclk(gclk_coordinate));

  always_ff @(posedge gclk_coordinate) begin
    coordinate <= at[2] ? vertex_1.position[31:0] : vertex_3.position[63:32];
  end

  csu_fp_add u_depth (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en ({at[4], at[3]}),
    .a        (vertex_3.position[127:96]),
    .b        (vertex_3.position[95:64]),
    .subtract (1'b1),
    .result   (depth_result)
  );

  csu_fp_add u_plus (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en ({at[4] | at[5], at[3] | at[4]}),
    .a        (coordinate),
    .b        (weight_product),
    .subtract (1'b0),
    .result   (plus_result)
  );

  csu_fp_add u_minus (
    .clk      (clk),
    .test_en  (test_en),
    .stage_en ({at[4] | at[5], at[3] | at[4]}),
    .a        (weight_product),
    .b        (coordinate),
    .subtract (1'b1),
    .result   (minus_result)
  );

  logic [95:0] distance_123;
  logic        gclk_held;

  csu_clock_gate u_gate_held (.clk(clk), .en(at[5]), .test_en(test_en), .gclk(gclk_held));

  always_ff @(posedge gclk_held) begin
    distance_123 <= {minus_result, plus_result, depth_result};
  end

  // ==========================================================================
  // Store write
  // ==========================================================================
  // The near distance is z flushed, so that its sign bit alone tells outside.
  logic [31:0] distance_0;
  logic [63:0] weights;

  assign distance_0 = (vertex_5.position[94:87] == 8'd0) ? 32'd0 : vertex_5.position[95:64];
  assign weights    = {(vertex_5.index == 2'd2) ? ONE : 32'd0,
                       (vertex_5.index == 2'd1) ? ONE : 32'd0};

  assign write_valid   = at[6];
  assign write_address = {vertex_5.context_id, 2'b00, vertex_5.index};
  assign write_context = vertex_5.context_id;
  assign write_data    = {minus_result, plus_result, distance_123, distance_0, weights,
                          vertex_5.position};
  assign write_outside = {minus_result[31], plus_result[31], distance_123[95], distance_123[63],
                          distance_123[31], distance_0[31]};

endmodule
