// ============================================================================
// tb_intake_admission.sv : admission after a lone triangle
// ============================================================================
`timescale 1ps/1ps
module tb_intake_admission #(
  parameter int PIPE_COUNT = csu_pkg::PIPES
);

  localparam int WATCH_CYCLES = 24;
  localparam int MAX_COST     = 7;
  localparam int SETTLE_PS    = 100;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;
  int   admitted = 0;

  always #417 clk = ~clk;

  always @(posedge clk) begin
    cycle++;
  end

  // ---------------------------------------------------------------- device
  logic       fresh_valid = 1'b0;
  logic [2:0] fresh_cost = 3'd0;
  logic       clip_busy = 1'b0;
  logic [7:0] backlog = 8'd0;
  logic       admit;

  csu_intake_admission #(
    .PIPE_COUNT (PIPE_COUNT)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .fresh_valid (fresh_valid),
    .fresh_cost  (fresh_cost),
    .tri_take    (1'b0),
    .vtx_take    (1'b0),
    .vtx_count   (2'd0),
    .front_empty (1'b1),
    .clip_busy   (clip_busy),
    .backlog     (backlog),
    .admit       (admit)
  );

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------- run
  // From an idle pipeline one triangle of up to seven read cycles, queued
  // vertex writes included, still leaves the next triangle's dispatch within
  // 48 - SETUP_LATENCY - 2 cycles (Ganzhou-CSU ordering units, section 2.1),
  // so admission holds in every cycle after it.
  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int cost = 1; cost <= MAX_COST; cost++) begin
      repeat (WATCH_CYCLES) @(negedge clk);
      if (admit !== 1'b1) fail($sformatf("idle pipeline not admitting before cost %0d, admit %b", cost, admit));

      fresh_valid = 1'b1;
      fresh_cost  = 3'(cost);
      @(negedge clk);
      fresh_valid = 1'b0;
      fresh_cost  = 3'd0;

      for (int i = 1; i <= WATCH_CYCLES; i++) begin
        #SETTLE_PS;
        if (admit !== 1'b1) begin
          fail($sformatf("admit %b in cycle %0d after a lone triangle of %0d read cycles", admit, i, cost));
        end else begin
          admitted++;
        end
        @(negedge clk);
      end
    end

    // a packet in the pool stops admission until a clipped triangle is ahead
    backlog = 8'd1;
    #SETTLE_PS;
    if (admit !== 1'b0) fail($sformatf("admit %b with a packet waiting in the pool", admit));
    clip_busy = 1'b1;
    #SETTLE_PS;
    if (admit !== 1'b1) fail($sformatf("admit %b behind a clipped triangle", admit));

    if (errors == 0) begin
      $display("PASS tb_intake_admission pipes %0d, %0d admitted cycles", PIPE_COUNT, admitted);
    end else begin
      $display("FAIL tb_intake_admission pipes %0d, %0d errors", PIPE_COUNT, errors);
    end
    $finish;
  end

endmodule
