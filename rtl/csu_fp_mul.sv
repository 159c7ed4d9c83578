// ============================================================================
// csu_fp_mul.sv : FP32 multiplier, one clock enable per stage
// ============================================================================
module csu_fp_mul
  import csu_fp_pkg::*;
(
  input  logic                      clk,
  input  logic                      test_en,
  input  logic [FP_MUL_LATENCY-1:0] stage_en,
  input  logic [31:0]               a,
  input  logic [31:0]               b,
  output logic [31:0]               result
);

  localparam int LATENCY = FP_MUL_LATENCY;

  logic [LATENCY-1:0] gclk;

  for (genvar s = 0; s < LATENCY; s++) begin : g_gate
    csu_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_en[s]),
      .test_en (test_en),
      .gclk    (gclk[s])
    );
  end

  // ==========================================================================
  // Stage 1: significand product
  // ==========================================================================
  logic        operand_zero;
  logic [47:0] product;
  logic [9:0]  product_exponent;

  assign operand_zero     = (a[30:23] == 8'd0) | (b[30:23] == 8'd0);
  assign product          = {1'b1, a[22:0]} * {1'b1, b[22:0]};
  assign product_exponent = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;

  logic        p_zero;
  logic        p_sign;
  logic [9:0]  p_exponent;
  logic [25:0] p_product;
  logic        p_sticky;

  always_ff @(posedge gclk[0]) begin
    p_zero     <= operand_zero;
    p_sign     <= a[31] ^ b[31];
    p_exponent <= product_exponent;
    p_product  <= product[47:22];
    p_sticky   <= |product[21:0];
  end

  // ==========================================================================
  // Stage 2: normalize, round, range
  // ==========================================================================
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic [9:0]  exponent;
  logic        round_up;
  logic [32:0] rounded;
  logic [31:0] packed_result;

  always_comb begin
    if (p_product[25]) begin
      fraction    = p_product[24:2];
      guard       = p_product[1];
      sticky      = p_product[0] | p_sticky;
      exponent    = p_exponent + 10'd1;
    end else begin
      fraction    = p_product[23:1];
      guard       = p_product[0];
      sticky      = p_sticky;
      exponent    = p_exponent;
    end
    round_up = guard & (sticky | fraction[0]);

    // The carry of the significand ripples into the exponent field
    rounded = {exponent, fraction} + 33'(round_up);

    if (p_zero || $signed(rounded[32:23]) < 10'sd1) begin
      packed_result = 32'd0;
    end else if ($signed(rounded[32:23]) > 10'sd254) begin
      packed_result = {p_sign, 31'h7F7F_FFFF};
    end else begin
      packed_result = {p_sign, rounded[30:0]};
    end
  end

  always_ff @(posedge gclk[1]) begin
    result <= packed_result;
  end

endmodule
