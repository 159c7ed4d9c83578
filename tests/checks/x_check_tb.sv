// ============================================================================
// x_check_tb.sv : control outputs known after reset, idle inputs
// ============================================================================
`timescale 1ps/1ps

module x_check_tb;

  localparam int CORE_HIGH_PS   = 416;
  localparam int CORE_LOW_PS    = 417;
  localparam int APB_HALF_PS    = 2500;
  localparam int RUN_CYCLES     = 600;
  localparam int PACKET_WIDTH   = 768;
  localparam int REPORT_LIMIT   = 20;

  // ==========================================================================
  // Block
  // ==========================================================================
  logic                    clk = 1'b0;
  logic                    pclk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    presetn = 1'b0;
  logic                    vtx_ready;
  logic                    tri_ready;
  logic                    ras_valid;
  logic [PACKET_WIDTH-1:0] ras_data;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;
  logic [15:0]             scan_out;

  csu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .vtx_valid   (1'b0),
    .vtx_ready   (vtx_ready),
    .vtx_data    (144'd0),
    .tri_valid   (1'b0),
    .tri_ready   (tri_ready),
    .tri_data    (64'd0),
    .ras_valid   (ras_valid),
    .ras_ready   (1'b1),
    .ras_data    (ras_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  always begin
    #CORE_LOW_PS clk = 1'b1;
    #CORE_HIGH_PS clk = 1'b0;
  end

  always #APB_HALF_PS pclk = ~pclk;

  // Edges are counted from the first one that samples the pin low. presetn
  // is held for twice its minimum of four cycles. At power-up rst_n must
  // outlast the APB side's reset of its request flags (40 core cycles),
  // or the core takes a commit request of unknown value.
  int core_reset_cycles = 40;
  int apb_reset_cycles = 8;
  int core_edges = 0;
  int apb_edges = 0;
  int core_release_edge = 0;
  int apb_release_edge = 0;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge pclk) apb_edges <= apb_edges + 1;

  always @(negedge clk) begin
    if (!rst_n && core_edges == core_reset_cycles) begin
      rst_n <= 1'b1;
      core_release_edge <= core_edges;
    end
  end

  always @(negedge pclk) begin
    if (!presetn && apb_edges == apb_reset_cycles) begin
      presetn <= 1'b1;
      apb_release_edge <= apb_edges;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Ports are closed from the third edge after the pin falls until the fourth
  // edge after it rises, and must never be X or Z from the third edge on.
  int core_samples = 0;
  int apb_samples = 0;
  int failures = 0;
  int high_vtx_ready = 0;
  int high_tri_ready = 0;
  int high_ras_valid = 0;
  int high_apb_pready = 0;
  int high_apb_pslverr = 0;

  function automatic void report(string port, logic value, string rule);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("X CHECK FAIL: %s is %b at %0t ps, %s", port, value, $time, rule);
    end
  endfunction

  function automatic bit port_closed(int edges, int release_edge);
    return release_edge == 0 || edges <= release_edge + 4;
  endfunction

  always @(negedge clk) begin
    if (core_edges >= 3) begin
      core_samples++;
      if ($isunknown(vtx_ready)) report("vtx_ready", vtx_ready, "unknown after reset");
      if ($isunknown(tri_ready)) report("tri_ready", tri_ready, "unknown after reset");
      if ($isunknown(ras_valid)) report("ras_valid", ras_valid, "unknown after reset");
      high_vtx_ready += int'(vtx_ready === 1'b1);
      high_tri_ready += int'(tri_ready === 1'b1);
      high_ras_valid += int'(ras_valid === 1'b1);
      if (port_closed(core_edges, core_release_edge)) begin
        if (vtx_ready === 1'b1) report("vtx_ready", vtx_ready, "high while the core reset holds the ports closed");
        if (tri_ready === 1'b1) report("tri_ready", tri_ready, "high while the core reset holds the ports closed");
        if (ras_valid === 1'b1) report("ras_valid", ras_valid, "high while the core reset holds the ports closed");
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_edges >= 3) begin
      apb_samples++;
      if ($isunknown(apb_pready)) report("apb_pready", apb_pready, "unknown after reset");
      if ($isunknown(apb_pslverr)) report("apb_pslverr", apb_pslverr, "unknown after reset");
      high_apb_pready += int'(apb_pready === 1'b1);
      high_apb_pslverr += int'(apb_pslverr === 1'b1);
      if (port_closed(apb_edges, apb_release_edge) && apb_pready === 1'b1) begin
        report("apb_pready", apb_pready, "high while the APB reset holds the port closed");
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
    wait (core_edges == core_reset_cycles + RUN_CYCLES);
    @(negedge clk);
    if (apb_release_edge == 0 || core_release_edge == 0) begin
      $display("X CHECK FAIL: a reset was never released");
      failures++;
    end
    $display("Samples high: vtx_ready %0d, tri_ready %0d, ras_valid %0d, apb_pready %0d, apb_pslverr %0d",
             high_vtx_ready, high_tri_ready, high_ras_valid, high_apb_pready, high_apb_pslverr);
    if (failures > 0) begin
      $error("X CHECK FAIL: %0d faults in %0d core and %0d APB samples", failures, core_samples, apb_samples);
    end else begin
      $display("X CHECK PASS: %0d core and %0d APB samples, all known", core_samples, apb_samples);
    end
    $finish;
  end

endmodule
