// ============================================================================
// csu_fp_i2f.sv : signed integer to FP32, one clock enable per stage
// ============================================================================
module csu_fp_i2f
  import csu_fp_pkg::*;
#(
  parameter int WIDTH = 50,
  parameter int SCALE = 0
) (
  input  logic                      clk,
  input  logic                      test_en,
  input  logic [FP_I2F_LATENCY-1:0] stage_en,
  input  logic [WIDTH-1:0]          n,
  output logic [31:0]               result
);

  // SCALE is added to the exponent, so the result is n * 2^SCALE
  localparam int LATENCY    = FP_I2F_LATENCY;
  localparam int COUNT_BITS = $clog2(WIDTH + 1);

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
  // Magnitude, normalize, round
  // ==========================================================================
  logic [WIDTH-1:0]      magnitude;
  logic [COUNT_BITS-1:0] leading_zeros;
  logic [WIDTH+25:0]     normalized;
  logic                  round_up;
  logic [9:0]            exponent;
  logic [32:0]           rounded;
  logic [31:0]           packed_result;

  assign magnitude = n[WIDTH-1] ? -n : n;

  always_comb begin
    leading_zeros = COUNT_BITS'(WIDTH);
    for (int i = 0; i < WIDTH; i++) begin
      if (magnitude[i]) begin
        leading_zeros = COUNT_BITS'(WIDTH - 1 - i);
      end
    end
  end

  always_comb begin
    normalized = {magnitude, 26'd0} << leading_zeros;
    round_up   = normalized[WIDTH+1] & ((|normalized[WIDTH:0]) | normalized[WIDTH+2]);
    exponent   = 10'(127 + SCALE + WIDTH - 1) - 10'(leading_zeros);

    // The carry of the significand ripples into the exponent field
    rounded = {exponent, normalized[WIDTH+24:WIDTH+2]} + 33'(round_up);

    if (n == '0 || $signed(rounded[32:23]) < 10'sd1) begin
      packed_result = 32'd0;
    end else if ($signed(rounded[32:23]) > 10'sd254) begin
      packed_result = {n[WIDTH-1], 31'h7F7F_FFFF};
    end else begin
      packed_result = {n[WIDTH-1], rounded[30:0]};
    end
  end

  always_ff @(posedge gclk[0]) begin
    result <= packed_result;
  end

endmodule
