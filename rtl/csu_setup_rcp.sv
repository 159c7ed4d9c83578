// ============================================================================
// csu_setup_rcp.sv : FP32 reciprocal for one operand every three cycles
// ============================================================================
module csu_setup_rcp
  import csu_fp_pkg::*;
#(
  parameter int COPIES = 1
) (
  input  logic                      clk,
  input  logic                      test_en,
  input  logic [FP_RCP_LATENCY-1:0] stage_en,
  input  logic [31:0]               a,
  output logic [32*COPIES-1:0]      result
);

  // The digit recurrence of csu_fp_rcp, with each of two stages used for
  // three cycles in a row. stage_en[c] marks an operand that entered c cycles
  // ago, and a new operand may enter only every third cycle.
  localparam int STEPS  = 4;
  localparam int DIGITS = 25;
  localparam int PASSES = 3;

  // Estimate of the next step for each digit, as in csu_fp_rcp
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

  // ==========================================================================
  // Digit stages
  // ==========================================================================
  for (genvar s = 0; s < 2; s++) begin : g_stage
    logic              gclk;
    logic              again;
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

    // The stage takes its own state in its second and third pass. That
    // select comes from a register of its own, since the shared stage bits
    // arrive late at the wide operand select. Operands are three cycles
    // apart, so the register is clear in every first pass.
    always_ff @(posedge clk) begin
      again <= |stage_en[PASSES * s +: PASSES - 1];
    end

    csu_clock_gate u_gate (
      .clk     (clk),
      .en      (|stage_en[PASSES * s +: PASSES]),
      .test_en (test_en),
      .gclk    (gclk)
    );

    if (s == 0) begin : g_operand
      // remainder 1 - d as ~d plus 1 + 2^-24
      always_comb begin
        if (!again) begin
          fraction_in = a[22:0];
          sum_in      = ~{4'b0001, a[22:0]};
          carry_in    = 27'h100_0001;
          estimate_in = sum_in[25:22] + carry_in[25:22];
          plus_in     = {{(DIGITS - 1){1'b0}}, 1'b1};
          minus_in    = '0;
          exponent_in = 9'd253 - {1'b0, a[30:23]};
          sign_in     = a[31];
          zero_in     = (a[30:23] == 8'd0);
        end else begin
          fraction_in = fraction;
          sum_in      = rem_sum;
          carry_in    = rem_carry;
          estimate_in = estimate;
          plus_in     = digit_plus;
          minus_in    = digit_minus;
          exponent_in = exponent;
          sign_in     = sign;
          zero_in     = operand_zero;
        end
      end
    end else begin : g_chain
      always_comb begin
        if (!again) begin
          fraction_in = g_stage[0].fraction;
          sum_in      = g_stage[0].rem_sum;
          carry_in    = g_stage[0].rem_carry;
          estimate_in = g_stage[0].estimate;
          plus_in     = g_stage[0].digit_plus;
          minus_in    = g_stage[0].digit_minus;
          exponent_in = g_stage[0].exponent;
          sign_in     = g_stage[0].sign;
          zero_in     = g_stage[0].operand_zero;
        end else begin
          fraction_in = fraction;
          sum_in      = rem_sum;
          carry_in    = rem_carry;
          estimate_in = estimate;
          plus_in     = digit_plus;
          minus_in    = digit_minus;
          exponent_in = exponent;
          sign_in     = sign;
          zero_in     = operand_zero;
        end
      end
    end

    // digits enter at the bottom and move up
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
        plus_next   = {plus_next[DIGITS-2:0], plus};
        minus_next  = {minus_next[DIGITS-2:0], minus};
      end
    end

    always_ff @(posedge gclk) begin
      fraction     <= fraction_in;
      rem_sum      <= sum_next;
      rem_carry    <= carry_next;
      estimate     <= estimate_next;
      digit_plus   <= plus_next;
      digit_minus  <= minus_next;
      exponent     <= exponent_in;
      sign         <= sign_in;
      operand_zero <= zero_in;
    end
  end

  // ==========================================================================
  // Final stage: remainder sign, quotient, rounding
  // ==========================================================================
  logic        gclk_result;
  logic        remainder_negative;
  logic        round_up;
  logic [23:0] quotient;
  logic [23:0] quotient_up;
  logic [22:0] fraction;
  logic        exact;
  logic [8:0]  result_exponent;
  logic [31:0] packed_result;

  csu_clock_gate u_gate_result (
    .clk     (clk),
    .en      (stage_en[2 * PASSES]),
    .test_en (test_en),
    .gclk    (gclk_result)
  );

  // 1/m has no finite binary expansion unless m = 1, so no tie is possible
  // and the floor of the quotient decides the rounding. The rounded-up
  // quotient is formed beside the plain one, so that the remainder sign only
  // selects between them.
  always_comb begin
    remainder_negative = $signed(27'(g_stage[1].rem_sum + g_stage[1].rem_carry)) < 0;
    quotient           = 24'(g_stage[1].digit_plus - g_stage[1].digit_minus);
    quotient_up        = 24'(g_stage[1].digit_plus - g_stage[1].digit_minus + 24'd2);
    round_up           = quotient[0] & ~remainder_negative;
    fraction           = round_up ? quotient_up[23:1] : quotient[23:1];
    exact              = (g_stage[1].fraction == 23'd0);
    result_exponent    = g_stage[1].exponent + {8'd0, exact};

    if (g_stage[1].operand_zero) begin
      packed_result = 32'h7F7F_FFFF;
    end else if ($signed(result_exponent) < 9'sd1) begin
      packed_result = 32'd0;
    end else if (exact) begin
      packed_result = {g_stage[1].sign, result_exponent[7:0], 23'd0};
    end else begin
      packed_result = {g_stage[1].sign, result_exponent[7:0], fraction};
    end
  end

  // One result register for each group of readers
  always_ff @(posedge gclk_result) begin
    result <= {COPIES{packed_result}};
  end

endmodule
