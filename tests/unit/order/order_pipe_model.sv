// ============================================================================
// order_pipe_model.sv : setup pipe stand-in with the pipe's timing
// ============================================================================
module order_pipe_model #(
  parameter int LATENCY = csu_pkg::SETUP_LATENCY
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         disp_valid,
  input  logic [616:0] disp_tri,
  output logic         ready,
  output logic         pkt_valid,
  output logic [6:0]   pkt_slot,
  output logic         pkt_cull,
  output logic [767:0] pkt_data,
  output logic         pkt_next_valid,
  output logic [6:0]   pkt_next_slot,
  output logic         pkt_next_cull,
  output logic         busy
);

  logic [LATENCY:1] stage;
  logic [616:0]     held [LATENCY+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage <= {stage[LATENCY-1:1], disp_valid};
    end
    held[1] <= disp_tri;
    for (int k = 2; k <= LATENCY; k++) begin
      held[k] <= held[k-1];
    end
  end

  logic [616:0] out;

  assign out       = held[LATENCY];
  assign ready     = ~(stage[1] | stage[2]);
  assign busy      = disp_valid | (stage != '0);
  assign pkt_valid = stage[LATENCY];
  assign pkt_slot  = out[616:610];
  assign pkt_cull  = order_test_pkg::culled(out[609:576], out[575:384]);
  assign pkt_data  = order_test_pkg::packet(out[609:576], out[191:0], out[383:192], out[575:384]);

  // packet of the next edge
  logic [616:0] coming;

  assign coming         = held[LATENCY-1];
  assign pkt_next_valid = stage[LATENCY-1];
  assign pkt_next_slot  = coming[616:610];
  assign pkt_next_cull  = order_test_pkg::culled(coming[609:576], coming[575:384]);

endmodule
