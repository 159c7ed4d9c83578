// ============================================================================
// tb_reset_sync.sv : reset synchronizer edge counts
// ============================================================================
module tb_reset_sync;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic port_open;
  logic rst;
  int   errors = 0;

  always #417 clk = ~clk;

  csu_reset_sync u_dut (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .port_open (port_open),
    .rst       (rst)
  );

  // edges, counted from the first edge that sees the pin low
  int close_edge;
  int rst_rise_edge;
  int rst_fall_edge;
  int open_edge;

  task automatic pulse(input int low_edges, input int offset_ps);
    @(posedge clk);
    #(offset_ps);
    rst_n = 1'b0;
    close_edge = -1;
    rst_rise_edge = -1;
    rst_fall_edge = -1;
    open_edge = -1;
    for (int e = 1; e <= low_edges + 10; e++) begin
      @(posedge clk);
      #1;
      if (!port_open && close_edge < 0) close_edge = e;
      if (rst && rst_rise_edge < 0) rst_rise_edge = e;
      if (!rst && rst_rise_edge >= 0 && rst_fall_edge < 0) rst_fall_edge = e;
      if (port_open && rst_fall_edge >= 0 && open_edge < 0) open_edge = e;
      if (e == low_edges) begin
        #(offset_ps - 1);
        rst_n = 1'b1;
      end
    end
    $display("pin low %0d edges: ports close at edge %0d, rst %0d..%0d, ports open at edge %0d",
             low_edges, close_edge, rst_rise_edge, rst_fall_edge, open_edge);
    if (close_edge != 3 || rst_rise_edge != 4 || rst_fall_edge != low_edges + 4 || open_edge != low_edges + 5) begin
      $error("unexpected reset sequence for a pulse of %0d edges", low_edges);
      errors++;
    end
  endtask

  // ports never open while rst is high
  always @(negedge clk) begin
    if (rst === 1'b1 && port_open !== 1'b0) begin
      $error("port open during reset at %0t", $time);
      errors++;
    end
  end

  initial begin
    repeat (10) @(posedge clk);
    pulse(8, 100);
    for (int length = 4; length <= 7; length++) begin
      pulse(length, 100);
      pulse(length, 700);
    end
    if (errors == 0) begin
      $display("PASS tb_reset_sync");
    end else begin
      $display("FAIL tb_reset_sync: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
