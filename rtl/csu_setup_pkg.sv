// ============================================================================
// csu_setup_pkg.sv : schedule of the setup pipe
// ============================================================================
package csu_setup_pkg;

  import csu_fp_pkg::*;

  // ---------------------------------------------------------------- schedule
  // Cycles after the dispatch pulse. Vertex k of a triangle is at stage j of
  // the vertex datapath in cycle T_VERTEX + k + j.
  localparam int T_VERTEX = 1;
  localparam int T_U      = T_VERTEX + FP_RCP_LATENCY + 1 + FP_MUL_LATENCY;
  localparam int T_XY     = T_VERTEX + FP_RCP_LATENCY + 2 * FP_MUL_LATENCY + FP_ADD_LATENCY
                          + FP_F2X_LATENCY;
  localparam int T_DELTA  = T_XY + 2 + FP_I2F_LATENCY;
  localparam int T_AREA   = T_XY + 5;
  localparam int T_IA     = T_AREA + FP_I2F_LATENCY + FP_RCP_LATENCY;
  localparam int T_LANE   = T_IA - FP_MUL_LATENCY - FP_ADD_LATENCY;
  localparam int T_OUT    = T_IA + FP_MUL_LATENCY + 2;

  // Vertex datapath stages. The attribute products start one cycle after
  // those of x and y.
  localparam int V_MUL       = FP_RCP_LATENCY;
  localparam int V_ATTRIBUTE = V_MUL + 1;
  localparam int V_SCALE     = V_MUL + FP_MUL_LATENCY;
  localparam int V_OFFSET    = V_SCALE + FP_MUL_LATENCY;
  localparam int V_SNAP      = V_OFFSET + FP_ADD_LATENCY;
  localparam int V_LAST      = V_SNAP + FP_F2X_LATENCY;

  // ---------------------------------------------------------------- holds
  // Registers of a hold chain load every third cycle from FIRST, and the
  // last one at LAST, so that it holds its triangle in LAST+1 to LAST+3.
  function automatic int hold_depth(int first, int last);
    return (last - first + 2) / 3 + 1;
  endfunction

  function automatic int hold_load(int first, int last, int index);
    return (index == hold_depth(first, last) - 1) ? last : first + 3 * index;
  endfunction

  // Last load of a chain from FIRST that still holds its triangle in NEED
  function automatic int hold_until(int first, int need);
    return first + 3 * ((need - 1 - first) / 3);
  endfunction

endpackage
