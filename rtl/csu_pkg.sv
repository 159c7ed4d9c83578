// ============================================================================
// csu_pkg.sv : sizes and formats shared by every unit
// ============================================================================
package csu_pkg;

  // ---------------------------------------------------------------- sizing
  // Number of setup pipes, the block's sizing parameter (1 to 4)
  parameter int PIPES = 1;

  // Cycles from a dispatch to the packet write of that triangle
  parameter int SETUP_LATENCY = 32;

  // ---------------------------------------------------------------- formats
  localparam int VTX_W   = 128;              // x, y, z, w (FP32, x lowest)
  localparam int CVTX_W  = 192;              // x, y, z, w, b1, b2
  localparam int TAG_W   = 34;
  localparam int SEQ_W   = 8;                // 256 descriptors
  localparam int SLOT_W  = 7;                // 128 packet slots
  localparam int CTX_W   = 3;                // 8 clip contexts
  localparam int PKT_W   = 768;
  localparam int DISP_W  = 3 * CVTX_W + TAG_W + SLOT_W;

  // ---------------------------------------------------------------- memories
  localparam int MACROS  = 22;

endpackage
