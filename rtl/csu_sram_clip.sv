// ============================================================================
// csu_sram_clip.sv : clip store register file with test access
// ============================================================================
module csu_sram_clip (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata
);

  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;

  // test access
  assign macro_ren   = bist_en ? bist_ren   : ren;
  assign macro_raddr = bist_en ? bist_raddr : raddr;
  assign macro_wen   = bist_en ? bist_wen   : wen;
  assign macro_waddr = bist_en ? bist_waddr : waddr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
