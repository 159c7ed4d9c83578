// ============================================================================
// csu_fp_f2x.sv : FP32 to signed 16.8 fixed point, per-stage enables
// ============================================================================
module csu_fp_f2x
  import csu_fp_pkg::*;
(
  input  logic                      clk,
  input  logic                      test_en,
  input  logic [FP_F2X_LATENCY-1:0] stage_en,
  input  logic [31:0]               a,
  output logic [23:0]               result
);

  localparam int LATENCY = FP_F2X_LATENCY;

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
  // Align to 2^-8, round, saturate
  // ==========================================================================
  // a * 256 = significand * 2^(exponent - 142)
  logic        saturate;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [48:0] aligned;
  logic [22:0] whole;
  logic        round_up;
  logic [23:0] magnitude;
  logic [23:0] fixed;

  assign saturate = (a[30:23] >= 8'd142);
  assign distance = 8'd142 - a[30:23];
  assign shift    = (distance > 8'd25) ? 5'd25 : distance[4:0];
  assign aligned  = 49'({(a[30:23] != 8'd0), a[22:0], 26'd0} >> shift);
  assign whole    = aligned[48:26];
  assign round_up = aligned[25] & ((|aligned[24:0]) | whole[0]);

  always_comb begin
    magnitude = {1'b0, whole} + {23'd0, round_up};

    // Rounding may reach 2^23, which only the negative range holds
    if (saturate || (magnitude[23] && !a[31])) begin
      fixed = a[31] ? 24'h80_0000 : 24'h7F_FFFF;
    end else if (a[31]) begin
      fixed = -magnitude;
    end else begin
      fixed = magnitude;
    end
  end

  always_ff @(posedge gclk[0]) begin
    result <= fixed;
  end

endmodule
