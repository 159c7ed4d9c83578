// ============================================================================
// csu_fp_add.sv : FP32 adder and subtractor, one clock enable per stage
// ============================================================================
module csu_fp_add
  import csu_fp_pkg::*;
(
  input  logic                      clk,
  input  logic                      test_en,
  input  logic [FP_ADD_LATENCY-1:0] stage_en,
  input  logic [31:0]               a,
  input  logic [31:0]               b,
  input  logic                      subtract,
  output logic [31:0]               result
);

  localparam int LATENCY = FP_ADD_LATENCY;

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
  // Stage 1: order, align, add
  // ==========================================================================
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        b_sign;
  logic        swap;
  logic [30:0] larger;
  logic [30:0] smaller;
  logic        larger_sign;
  logic        effective_subtract;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [50:0] aligned;
  logic [26:0] larger_operand;
  logic [26:0] smaller_operand;
  logic [27:0] sum;

  // operands below the normal range read as zero
  assign a_magnitude = (a[30:23] == 8'd0) ? 31'd0 : a[30:0];
  assign b_magnitude = (b[30:23] == 8'd0) ? 31'd0 : b[30:0];
  assign b_sign      = b[31] ^ subtract;

  assign swap               = b_magnitude > a_magnitude;
  assign larger             = swap ? b_magnitude : a_magnitude;
  assign smaller            = swap ? a_magnitude : b_magnitude;
  assign larger_sign        = swap ? b_sign : a[31];
  assign effective_subtract = a[31] ^ b_sign;

  // A zero operand has exponent 0 and no hidden bit, so it aligns to nothing.
  assign distance = larger[30:23] - smaller[30:23];
  assign shift    = (distance > 8'd27) ? 5'd27 : distance[4:0];
  assign aligned  = {(smaller[30:23] != 8'd0), smaller[22:0], 27'd0} >> shift;

  // significand, guard, round and sticky
  assign larger_operand  = {(larger[30:23] != 8'd0), larger[22:0], 3'b000};
  assign smaller_operand = {aligned[50:25], |aligned[24:0]};

  assign sum = effective_subtract ? {1'b0, larger_operand} - {1'b0, smaller_operand}
                                  : {1'b0, larger_operand} + {1'b0, smaller_operand};

  logic        s_sign;
  logic [7:0]  s_exponent;
  logic [27:0] s_sum;

  always_ff @(posedge gclk[0]) begin
    s_sign     <= larger_sign;
    s_exponent <= larger[30:23];
    s_sum      <= sum;
  end

  // ==========================================================================
  // Stage 2: normalize, round, range
  // ==========================================================================
  logic [4:0]  leading_zeros;
  logic [26:0] normalized;
  logic [9:0]  exponent;
  logic        round_up;
  logic [32:0] rounded;
  logic [31:0] packed_result;

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 28; i++) begin
      if (s_sum[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  always_comb begin
    normalized = 27'(s_sum << leading_zeros);
    exponent   = {2'b00, s_exponent} + 10'd1 - {5'd0, leading_zeros};
    round_up   = normalized[3] & ((|normalized[2:0]) | normalized[4]);

    // The carry of the significand ripples into the exponent field
    rounded = {exponent, normalized[26:4]} + 33'(round_up);

    if (s_sum == 28'd0 || $signed(rounded[32:23]) < 10'sd1) begin
      packed_result = 32'd0;
    end else if ($signed(rounded[32:23]) > 10'sd254) begin
      packed_result = {s_sign, 31'h7F7F_FFFF};
    end else begin
      packed_result = {s_sign, rounded[30:0]};
    end
  end

  always_ff @(posedge gclk[1]) begin
    result <= packed_result;
  end

endmodule
