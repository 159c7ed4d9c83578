// ============================================================================
// csu_setup_pipe.sv : triangle setup pipe, one vertex per cycle
// ============================================================================
module csu_setup_pipe
  import csu_pkg::*;
  import csu_setup_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,

  input  logic [31:0]       cfg_vp_scale_x,
  input  logic [31:0]       cfg_vp_scale_y,
  input  logic [31:0]       cfg_vp_offset_x,
  input  logic [31:0]       cfg_vp_offset_y,
  input  logic [1:0]        cfg_cull,
  input  logic [31:0]       cfg_w_floor,

  input  logic              disp_valid,
  input  logic [DISP_W-1:0] disp_tri,
  output logic              ready,

  output logic              pkt_valid,
  output logic [SLOT_W-1:0] pkt_slot,
  output logic              pkt_cull,
  output logic [PKT_W-1:0]  pkt_data,
  output logic              pkt_next_valid,
  output logic [SLOT_W-1:0] pkt_next_slot,
  output logic              pkt_next_cull,
  output logic              busy
);

  // ==========================================================================
  // Triangle stages
  // ==========================================================================
  // tri_stage[c] marks a triangle dispatched c cycles ago
  logic [T_OUT:0] tri_stage;
  logic [T_OUT:1] tri_stage_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tri_stage_q <= '0;
    end else begin
      tri_stage_q <= tri_stage[T_OUT-1:0];
    end
  end

  assign tri_stage = {tri_stage_q, disp_valid};

  assign ready     = ~(tri_stage[1] | tri_stage[2]);
  assign busy      = |tri_stage;
  assign pkt_valid = tri_stage[T_OUT];

  // ==========================================================================
  // Vertex sequencing
  // ==========================================================================
  // v0 enters the vertex register with the dispatch, v1 and v2 follow from
  // a two-deep queue.
  logic [CVTX_W-1:0] vertex;
  logic [CVTX_W-1:0] queue_head;
  logic [CVTX_W-1:0] queue_tail;
  logic              gclk_vertex;
  logic              gclk_head;
  logic              gclk_tail;

  csu_clock_gate u_gate_vertex (
    .clk     (clk),
    .en      (|tri_stage[2:0]),
    .test_en (test_en),
    .gclk    (gclk_vertex)
  );

  csu_clock_gate u_gate_head (
    .clk     (clk),
    .en      (|tri_stage[1:0]),
    .test_en (test_en),
    .gclk    (gclk_head)
  );

  csu_clock_gate u_gate_tail (
    .clk     (clk),
    .en      (tri_stage[0]),
    .test_en (test_en),
    .gclk    (gclk_tail)
  );

  always_ff @(posedge gclk_vertex) begin
    vertex <= disp_valid ? disp_tri[0 +: CVTX_W] : queue_head;
  end

  always_ff @(posedge gclk_head) begin
    queue_head <= disp_valid ? disp_tri[CVTX_W +: CVTX_W] : queue_tail;
  end

  always_ff @(posedge gclk_tail) begin
    queue_tail <= disp_tri[2*CVTX_W +: CVTX_W];
  end

  logic [V_LAST-1:0] vertex_valid;

  for (genvar j = 0; j < V_LAST; j++) begin : g_vertex_valid
    assign vertex_valid[j] = |tri_stage[j+T_VERTEX +: 3];
  end

  // ==========================================================================
  // Vertex datapath
  // ==========================================================================
  logic         w_cull;
  logic [127:0] attributes;
  logic [23:0]  screen_x;
  logic [23:0]  screen_y;

  csu_setup_vertex u_vertex (
    .clk             (clk),
    .test_en         (test_en),
    .vertex_valid    (vertex_valid),
    .cfg_vp_scale_x  (cfg_vp_scale_x),
    .cfg_vp_scale_y  (cfg_vp_scale_y),
    .cfg_vp_offset_x (cfg_vp_offset_x),
    .cfg_vp_offset_y (cfg_vp_offset_y),
    .cfg_w_floor     (cfg_w_floor),
    .vertex          (vertex),
    .w_cull          (w_cull),
    .attributes      (attributes),
    .screen_x        (screen_x),
    .screen_y        (screen_y)
  );

  // ==========================================================================
  // Edges, area and planes
  // ==========================================================================
  logic [47:0]  position;
  logic [296:0] edges;
  logic         back;
  logic [31:0]  dx1;
  logic [31:0]  dy1;
  logic [31:0]  dx2;
  logic [31:0]  dy2;
  logic [95:0]  inverse_area;
  logic [127:0] origin;
  logic [255:0] gradients;

  csu_setup_edge u_edge (
    .clk          (clk),
    .test_en      (test_en),
    .tri_stage    (tri_stage),
    .cfg_cull     (cfg_cull),
    .w_cull       (w_cull),
    .screen_x     (screen_x),
    .screen_y     (screen_y),
    .position     (position),
    .edges        (edges),
    .back         (back),
    .cull         (pkt_cull),
    .dx1          (dx1),
    .dy1          (dy1),
    .dx2          (dx2),
    .dy2          (dy2),
    .inverse_area (inverse_area)
  );

  csu_setup_plane u_plane (
    .clk          (clk),
    .test_en      (test_en),
    .tri_stage    (tri_stage),
    .attributes   (attributes),
    .dx1          (dx1),
    .dy1          (dy1),
    .dx2          (dx2),
    .dy2          (dy2),
    .inverse_area (inverse_area),
    .origin       (origin),
    .gradients    (gradients)
  );

  // ==========================================================================
  // Packet
  // ==========================================================================
  logic [TAG_W-1:0] tag;

  csu_setup_hold #(
    .WIDTH (SLOT_W + TAG_W),
    .FIRST (0),
    .LAST  (hold_until(0, T_OUT))
  ) u_tag_hold (
    .clk       (clk),
    .test_en   (test_en),
    .tri_stage (tri_stage),
    .d         (disp_tri[3*CVTX_W +: SLOT_W + TAG_W]),
    .q         ({pkt_slot, tag})
  );

  always_comb begin
    pkt_data         = '0;
    pkt_data[33:0]   = tag;
    pkt_data[34]     = back;
    pkt_data[86:39]  = position;
    pkt_data[383:87] = edges;
    for (int a = 0; a < 4; a++) begin
      pkt_data[384 + 96*a +: 32]      = origin[32*a +: 32];
      pkt_data[384 + 96*a + 32 +: 32] = gradients[64*a +: 32];
      pkt_data[384 + 96*a + 64 +: 32] = gradients[64*a + 32 +: 32];
    end
  end

  // ==========================================================================
  // Packet one cycle ahead
  // ==========================================================================
  // The slot and cull holds take their last load before T_OUT - 1, so both
  // already show the next packet in the cycle before it is valid.
  assign pkt_next_valid = tri_stage[T_OUT-1];
  assign pkt_next_slot  = pkt_slot;
  assign pkt_next_cull  = pkt_cull;

endmodule
