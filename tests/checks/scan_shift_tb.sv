// ============================================================================
// scan_shift_tb.sv : shifts random patterns through all scan chains
// ============================================================================
`timescale 1ps/1ps

module scan_shift_tb;

  localparam int HALF_PERIOD_PS = 5000;
  localparam int CHAINS         = 16;
  localparam int PACKET_WIDTH   = 768;

  // ==========================================================================
  // Block in shift mode
  // ==========================================================================
  logic                    clk = 1'b0;
  logic                    pclk = 1'b0;
  logic [CHAINS-1:0]       scan_in = '0;
  logic [CHAINS-1:0]       scan_out;
  logic                    vtx_ready;
  logic                    tri_ready;
  logic                    ras_valid;
  logic [PACKET_WIDTH-1:0] ras_data;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;

  csu dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .vtx_valid   (1'b0),
    .vtx_ready   (vtx_ready),
    .vtx_data    (144'd0),
    .tri_valid   (1'b0),
    .tri_ready   (tri_ready),
    .tri_data    (64'd0),
    .ras_valid   (ras_valid),
    .ras_ready   (1'b0),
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
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks run in phase at the shift period
  always #HALF_PERIOD_PS begin
    clk  = ~clk;
    pclk = ~pclk;
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // One 32-bit Galois LFSR a chain, each from its own seed
  logic [31:0] pattern [CHAINS];
  int          cycles;
  int          cycle = 0;

  function automatic logic [31:0] advance(logic [31:0] state);
    return state[0] ? ((state >> 1) ^ 32'hA3000000) : (state >> 1);
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN SHIFT FAIL: no +cycles given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      scan_in[chain] = pattern[chain][0];
    end
  end

  // Each line holds what the chain outputs show after an edge and what the
  // inputs will shift in at the next one, chain 0 rightmost
  always @(negedge clk) begin
    logic [CHAINS-1:0] next_in;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = advance(pattern[chain]);
      next_in[chain] = pattern[chain][0];
    end
    cycle++;
    $display("SHIFT %0d %b %b", cycle, next_in, scan_out);
    scan_in <= next_in;
    if (cycle == cycles) begin
      $display("SCAN SHIFT DONE");
      $finish;
    end
  end

endmodule
