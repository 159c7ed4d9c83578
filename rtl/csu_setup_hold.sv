// ============================================================================
// csu_setup_hold.sv : gated register chain at triangle rate
// ============================================================================
module csu_setup_hold
  import csu_setup_pkg::*;
#(
  parameter int WIDTH        = 1,
  parameter int FIRST        = 0,
  parameter int LAST         = 0,
  parameter bit INVERT_FIRST = 1'b1
) (
  input  logic             clk,
  input  logic             test_en,
  input  logic [T_OUT:0]   tri_stage,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int DEPTH       = hold_depth(FIRST, LAST);
  localparam bit INVERT_LAST = INVERT_FIRST ^ ((DEPTH - 1) % 2 == 1);

  // Every stage holds the complement of the one before, so that the inverted
  // output of each flip-flop drives the next stage without an inverter. The
  // first stage holds the complement when INVERT_FIRST is set, which suits a
  // chain fed by a register.
  for (genvar s = 0; s < DEPTH; s++) begin : g_stage
    logic             gclk;
    logic [WIDTH-1:0] value;

    csu_clock_gate u_gate (
      .clk     (clk),
      .en      (tri_stage[hold_load(FIRST, LAST, s)]),
      .test_en (test_en),
      .gclk    (gclk)
    );

    if (s == 0) begin : g_head
      always_ff @(posedge gclk) begin
        value <= INVERT_FIRST ? ~d : d;
      end
    end else begin : g_tail
      always_ff @(posedge gclk) begin
        value <= ~g_stage[s-1].value;
      end
    end
  end

  assign q = INVERT_LAST ? ~g_stage[DEPTH-1].value : g_stage[DEPTH-1].value;

endmodule
