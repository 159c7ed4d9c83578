// ============================================================================
// order_ram_model.sv : single-port memory stand-in, one-cycle read
// ============================================================================
module order_ram_model #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 128
) (
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic [WIDTH-1:0]         rdata,
  output logic                     active
);

  // read data is valid for one cycle only, as from the macro
  localparam logic [WIDTH-1:0] POISON = {(WIDTH+7)/8{8'hA5}};

  logic [WIDTH-1:0] mem [DEPTH];

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      mem[i] = '0;
    end
  end

  always @(posedge clk) begin
    rdata <= POISON;
    if (ce && we) begin
      mem[addr] <= wdata;
    end else if (ce) begin
      rdata <= mem[addr];
    end
  end

  assign active = ce;

endmodule
