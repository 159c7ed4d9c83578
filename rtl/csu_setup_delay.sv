// ============================================================================
// csu_setup_delay.sv : gated register chain at vertex rate
// ============================================================================
module csu_setup_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             test_en,
  input  logic [DEPTH-1:0] stage_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Every stage holds the complement of the one before, so that the inverted
  // output of each flip-flop, and of the register that feeds the chain,
  // drives the next stage without an inverter.
  for (genvar s = 0; s < DEPTH; s++) begin : g_stage
    logic             gclk;
    logic [WIDTH-1:0] value;

    csu_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_en[s]),
      .test_en (test_en),
      .gclk    (gclk)
    );

    if (s == 0) begin : g_head
      always_ff @(posedge gclk) begin
        value <= ~d;
      end
    end else begin : g_tail
      always_ff @(posedge gclk) begin
        value <= ~g_stage[s-1].value;
      end
    end
  end

  assign q = (DEPTH % 2 == 1) ? ~g_stage[DEPTH-1].value : g_stage[DEPTH-1].value;

endmodule
