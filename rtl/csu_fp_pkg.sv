// ============================================================================
// csu_fp_pkg.sv : latencies of the FP32 operators
// ============================================================================
package csu_fp_pkg;

  // Cycles from the operands to the registered result. Bit s of an
  // operator's stage_en opens the clock of its stage s. It is high s cycles
  // after the operands were presented, in the cycle whose closing edge loads
  // that stage.
  localparam int FP_ADD_LATENCY = 2;
  localparam int FP_MUL_LATENCY = 2;
  localparam int FP_RCP_LATENCY = 7;
  localparam int FP_I2F_LATENCY = 1;
  localparam int FP_F2X_LATENCY = 1;

endpackage
