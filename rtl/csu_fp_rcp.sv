// ============================================================================
// csu_fp_rcp.sv : FP32 reciprocal, one clock enable per stage
// ============================================================================
module csu_fp_rcp
  import csu_fp_pkg::*;
(
  input  logic                      clk,
  input  logic                      test_en,
  input  logic [FP_RCP_LATENCY-1:0] stage_en,
  input  logic [31:0]               a,
  output logic [31:0]               result
);

  localparam int LATENCY = FP_RCP_LATENCY;
  localparam int DIGITS  = 25;
  localparam int STEPS   = (DIGITS - 1) / (LATENCY - 1);
  localparam int LAST    = LATENCY - 2;
  localparam int STATE_W = 23 + 27 + 27 + 4 + 2 * DIGITS + 9 + 2;

  // Radix-2 SRT division of 1/2 by d = m/2 in [1/2, 1). The partial
  // remainder is kept in carry-save form, 3 integer and 24 fraction bits.
  // Digit 1 is always +1, so the first remainder is built without an adder.

  // The 4-bit estimate of the next step is formed for all three digits
  // while the current digit is selected, and the digit only picks one. The
  // estimate is registered with the remainder, so that no step waits for
  // the estimate adder.
  function automatic logic [3:0] next_estimate(logic [26:0] sum, logic [26:0] carry,
                                               logic [26:0] addend);
    logic [3:0] sum_top;
    logic [3:0] carry_top;

    sum_top   = sum[24:21] ^ carry[24:21] ^ addend[25:22];
    carry_top = (sum[23:20] & carry[23:20])
              | (sum[23:20] & addend[24:21])
              | (carry[23:20] & addend[24:21]);
    return sum_top + carry_top;
  endfunction

  // Even stages hold their state inverted, so that the inverted output of
  // each flip-flop feeds the next stage without an inverter.
  function automatic logic [STATE_W-1:0] state_mask(int stage);
    return {STATE_W{stage % 2 == 0}};
  endfunction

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
  // Digit stages
  // ==========================================================================
  for (genvar s = 0; s <= LAST; s++) begin : g_stage
    logic [22:0]       fraction_in;
    logic [26:0]       sum_in;
    logic [26:0]       carry_in;
    logic [3:0]        estimate_in;
    logic [DIGITS-1:0] plus_in;
    logic [DIGITS-1:0] minus_in;
    logic [8:0]        exponent_in;
    logic              sign_in;
    logic              zero_in;

    logic [26:0]       sum_next;
    logic [26:0]       carry_next;
    logic [3:0]        estimate_next;
    logic [DIGITS-1:0] plus_next;
    logic [DIGITS-1:0] minus_next;

    logic [22:0]       fraction;
    logic [26:0]       rem_sum;
    logic [26:0]       rem_carry;
    logic [3:0]        estimate;
    logic [DIGITS-1:0] digit_plus;
    logic [DIGITS-1:0] digit_minus;
    logic [8:0]        exponent;
    logic              sign;
    logic              operand_zero;

    logic [STATE_W-1:0] state_next;
    logic [STATE_W-1:0] state_q;

    if (s == 0) begin : g_operand
      // remainder 1 - d as ~d plus 1 + 2^-24
      assign fraction_in = a[22:0];
      assign sum_in      = ~{4'b0001, a[22:0]};
      assign carry_in    = 27'h100_0001;
      assign estimate_in = sum_in[25:22] + carry_in[25:22];
      assign plus_in     = {1'b1, {(DIGITS - 1){1'b0}}};
      assign minus_in    = '0;
      assign exponent_in = 9'd253 - {1'b0, a[30:23]};
      assign sign_in     = a[31];
      assign zero_in     = (a[30:23] == 8'd0);
    end else begin : g_chain
      assign fraction_in = g_stage[s-1].fraction;
      assign sum_in      = g_stage[s-1].rem_sum;
      assign carry_in    = g_stage[s-1].rem_carry;
      assign estimate_in = g_stage[s-1].estimate;
      assign plus_in     = g_stage[s-1].digit_plus;
      assign minus_in    = g_stage[s-1].digit_minus;
      assign exponent_in = g_stage[s-1].exponent;
      assign sign_in     = g_stage[s-1].sign;
      assign zero_in     = g_stage[s-1].operand_zero;
    end

    always_comb begin
      logic [26:0] divisor;
      logic [26:0] sum_shift;
      logic [26:0] carry_shift;
      logic [26:0] addend;
      logic [3:0]  estimate_plus;
      logic [3:0]  estimate_zero;
      logic [3:0]  estimate_minus;
      logic        plus;
      logic        minus;

      divisor       = {4'b0001, fraction_in};
      sum_next      = sum_in;
      carry_next    = carry_in;
      estimate_next = estimate_in;
      plus_next     = plus_in;
      minus_next    = minus_in;

      for (int i = 0; i < STEPS; i++) begin
        estimate_plus  = next_estimate(sum_next, carry_next, ~divisor);
        estimate_zero  = next_estimate(sum_next, carry_next, '0);
        estimate_minus = next_estimate(sum_next, carry_next, divisor);

        // digit +1 from 0 up, 0 at -1/2, -1 below
        plus  = ~estimate_next[3];
        minus = estimate_next[3] & (estimate_next != 4'b1111);

        if (plus) begin
          addend        = ~divisor;
          estimate_next = estimate_plus;
        end else if (minus) begin
          addend        = divisor;
          estimate_next = estimate_minus;
        end else begin
          addend        = '0;
          estimate_next = estimate_zero;
        end

        sum_shift   = {sum_next[25:0], 1'b0};
        carry_shift = {carry_next[25:0], 1'b0};
        sum_next    = sum_shift ^ carry_shift ^ addend;
        carry_next  = {(sum_shift[25:0] & carry_shift[25:0])
                       | (sum_shift[25:0] & addend[25:0])
                       | (carry_shift[25:0] & addend[25:0]), plus};

        plus_next[DIGITS - 2 - STEPS * s - i]  = plus;
        minus_next[DIGITS - 2 - STEPS * s - i] = minus;
      end
    end

    assign state_next = {fraction_in, sum_next, carry_next, estimate_next, plus_next,
                         minus_next, exponent_in, sign_in, zero_in};

    always_ff @(posedge gclk[s]) begin
      state_q <= state_next ^ state_mask(s);
    end

    assign {fraction, rem_sum, rem_carry, estimate, digit_plus, digit_minus, exponent,
            sign, operand_zero} = state_q ^ state_mask(s);
  end

  // ==========================================================================
  // Final stage: remainder sign, quotient, rounding
  // ==========================================================================
  logic        remainder_negative;
  logic        round_up;
  logic [23:0] quotient;
  logic [23:0] quotient_up;
  logic [22:0] fraction;
  logic        exact;
  logic [8:0]  result_exponent;
  logic [31:0] packed_result;

  // 1/m has no finite binary expansion unless m = 1, so no tie is possible
  // and the floor of the quotient decides the rounding. The rounded-up
  // quotient is formed beside the plain one, so that the remainder sign only
  // selects between them.
  always_comb begin
    remainder_negative = $signed(27'(g_stage[LAST].rem_sum + g_stage[LAST].rem_carry)) < 0;
    quotient           = 24'(g_stage[LAST].digit_plus - g_stage[LAST].digit_minus);
    quotient_up        = 24'(g_stage[LAST].digit_plus - g_stage[LAST].digit_minus + 24'd2);
    round_up           = quotient[0] & ~remainder_negative;
    fraction           = round_up ? quotient_up[23:1] : quotient[23:1];
    exact              = (g_stage[LAST].fraction == 23'd0);
    result_exponent    = g_stage[LAST].exponent + {8'd0, exact};

    if (g_stage[LAST].operand_zero) begin
      packed_result = 32'h7F7F_FFFF;
    end else if ($signed(result_exponent) < 9'sd1) begin
      packed_result = 32'd0;
    end else if (exact) begin
      packed_result = {g_stage[LAST].sign, result_exponent[7:0], 23'd0};
    end else begin
      packed_result = {g_stage[LAST].sign, result_exponent[7:0], fraction};
    end
  end

  always_ff @(posedge gclk[LATENCY-1]) begin
    result <= packed_result;
  end

endmodule
