// ============================================================================
// tb_fp_f2x.sv : self-checking testbench of the FP32 to fixed point converter
// ============================================================================
module tb_fp_f2x #(
  parameter int DEPTH = 1 << 20
);
  import csu_fp_pkg::*;

  localparam int LATENCY = FP_F2X_LATENCY;

  logic               clk = 1'b0;
  logic [LATENCY-1:0] stage_en;
  logic [31:0]        a;
  logic [23:0]        result;

  csu_fp_f2x u_dut (
    .clk      (clk),
    .test_en  (1'b0),
    .stage_en (stage_en),
    .a        (a),
    .result   (result)
  );

  always #5 clk = ~clk;

  logic [127:0] vectors [DEPTH];
  logic [LATENCY:0] valid = '0;
  logic [23:0]  expected [LATENCY+1];
  int           count;
  int           issued = 0;
  int           passed = 0;
  int           failed = 0;
  string        path;

  assign stage_en = valid[LATENCY-1:0];

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count >= DEPTH) begin
      $fatal(1, "bad vector file %s", path);
    end
  end

  // random bubbles exercise the stage enables
  always @(posedge clk) begin
    logic issue;
    issue = (issued < count) && ($urandom_range(3) != 0);
    valid[0] <= issue;
    if (issue) begin
      a           <= vectors[issued + 1][63:32];
      expected[0] <= vectors[issued + 1][23:0];
      issued      <= issued + 1;
    end
    for (int s = 1; s <= LATENCY; s++) begin
      valid[s]    <= valid[s-1];
      expected[s] <= expected[s-1];
    end

    if (valid[LATENCY]) begin
      if (result === expected[LATENCY]) begin
        passed <= passed + 1;
      end else begin
        failed <= failed + 1;
        if (failed < 10) begin
          $display("mismatch: got %06x expected %06x", result, expected[LATENCY]);
        end
      end
    end

    if (issued == count && valid == '0) begin
      $display("tb_fp_f2x: %0d passed, %0d failed", passed, failed);
      if (failed != 0 || passed != count) begin
        $error("tb_fp_f2x failed");
      end
      $finish;
    end
  end

endmodule
