// ============================================================================
// csu_reset_sync.sv : reset synchronizer and port enable
// ============================================================================
module csu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic port_open,
  output logic rst
);

  logic sync_stage1;
  logic sync_stage2;
  logic sync_stage3;

  // The pin is asynchronous, so the first two stages also resolve metastability
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_in;
    sync_stage2 <= sync_stage1;
    sync_stage3 <= sync_stage2;
    rst         <= ~sync_stage3;
    port_open   <= sync_stage2 & ~rst;
  end

endmodule
