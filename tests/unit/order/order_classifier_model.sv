// ============================================================================
// order_classifier_model.sv : three-stage classifier stand-in
// ============================================================================
module order_classifier_model (
  input  logic         clk,
  input  logic         rst,
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [383:0] fetch_vtx,
  input  logic [33:0]  fetch_tag,
  output logic         cls_valid,
  input  logic         cls_ready,
  output logic         cls_clip,
  output logic [383:0] cls_vtx,
  output logic [33:0]  cls_tag,
  output logic         busy
);

  // same flow control as the classifier: every stage refills when it empties
  logic         valid [3];
  logic [383:0] vtx [3];
  logic [33:0]  tag [3];
  logic         load [3];

  assign load[2]     = ~valid[2] | cls_ready;
  assign load[1]     = ~valid[1] | load[2];
  assign load[0]     = ~valid[0] | load[1];
  assign fetch_ready = load[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[0] <= 1'b0;
      valid[1] <= 1'b0;
      valid[2] <= 1'b0;
    end else begin
      if (load[0]) begin
        valid[0] <= fetch_valid;
        vtx[0]   <= fetch_vtx;
        tag[0]   <= fetch_tag;
      end
      if (load[1]) begin
        valid[1] <= valid[0];
        vtx[1]   <= vtx[0];
        tag[1]   <= tag[0];
      end
      if (load[2]) begin
        valid[2] <= valid[1] & ~tag[1][order_test_pkg::TAG_REJECT];
        vtx[2]   <= vtx[1];
        tag[2]   <= tag[1];
      end
    end
  end

  assign cls_valid = valid[2];
  assign cls_clip  = tag[2][order_test_pkg::TAG_CLIP];
  assign cls_vtx   = vtx[2];
  assign cls_tag   = tag[2];
  assign busy      = fetch_valid | valid[0] | valid[1] | valid[2];

endmodule
