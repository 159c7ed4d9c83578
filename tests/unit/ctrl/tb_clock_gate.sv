// ============================================================================
// tb_clock_gate.sv : clock gate capture and glitch test
// ============================================================================
module tb_clock_gate;

  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  logic test_en = 1'b0;
  logic scan_phase = 1'b0;
  int   errors = 0;

  always #417 clk = ~clk;

  // ---------------------------------------------------------------- stimulus
  logic [15:0] lfsr = 16'hACE1;
  logic [15:0] data_q = '0;
  logic        en_q = 1'b0;

  always_ff @(posedge clk) begin
    lfsr   <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    data_q <= data_q + 16'd1;
    en_q   <= lfsr[3] ^ lfsr[9];
  end

  // ---------------------------------------------------------------- registered enable
  logic        gclk_a;
  logic [15:0] captured_a;
  logic        en_seen_a;
  logic [15:0] reference_a;
  logic        reference_en_a;
  int          edges_a = 0;
  int          enabled_a = 0;

  csu_clock_gate u_gate_a (.clk(clk), .en(en_q), .test_en(test_en), .gclk(gclk_a));

  always_ff @(posedge gclk_a) begin
    captured_a <= data_q;
    en_seen_a  <= en_q;
    edges_a    <= edges_a + 1;
  end

  always_ff @(posedge clk) begin
    if (en_q | test_en) begin
      reference_a    <= data_q;
      reference_en_a <= en_q;
      enabled_a      <= enabled_a + 1;
    end
  end

  // ---------------------------------------------------------------- gated to gated to free
  logic        en_c_q = 1'b0;
  logic        gclk_c;
  logic [15:0] captured_c;
  logic [15:0] reference_c;
  logic [15:0] free_c;
  logic [15:0] reference_free_c;

  always_ff @(posedge clk) begin
    en_c_q <= lfsr[1] | lfsr[11];
  end

  csu_clock_gate u_gate_c (.clk(clk), .en(en_c_q), .test_en(test_en), .gclk(gclk_c));

  always_ff @(posedge gclk_c) begin
    captured_c <= captured_a;
  end

  always_ff @(posedge clk) begin
    if (en_c_q | test_en) begin
      reference_c <= reference_a;
    end
    free_c           <= captured_c;
    reference_free_c <= reference_c;
  end

  // ---------------------------------------------------------------- enable from the gated domain
  // The stage stops itself after eight edges and is restarted from the free clock.
  logic       gclk_b;
  logic [3:0] count_b = '0;
  logic       stop_b = 1'b0;
  logic       restart_q = 1'b0;
  logic       en_b;
  int         cycles_since_restart = 0;

  assign en_b = ~stop_b | restart_q;

  csu_clock_gate u_gate_b (.clk(clk), .en(en_b), .test_en(test_en), .gclk(gclk_b));

  always_ff @(posedge gclk_b) begin
    if (restart_q) begin
      count_b <= '0;
      stop_b  <= 1'b0;
    end else begin
      count_b <= count_b + 4'd1;
      stop_b  <= (count_b == 4'd6);
    end
  end

  always_ff @(posedge clk) begin
    restart_q <= (lfsr[7:0] == 8'h5A);
  end

  // ---------------------------------------------------------------- checks
  always @(negedge clk) begin
    if (captured_a !== reference_a) begin
      $error("gate a captured %h, expected %h at %0t", captured_a, reference_a, $time);
      errors++;
    end
    if (captured_c !== reference_c || free_c !== reference_free_c) begin
      $error("gate c chain holds %h/%h, expected %h/%h at %0t", captured_c, free_c, reference_c, reference_free_c, $time);
      errors++;
    end
    if (edges_a != enabled_a) begin
      $error("gate a gave %0d edges, expected %0d", edges_a, enabled_a);
      errors++;
    end
    if (!scan_phase && en_seen_a !== 1'b1 && edges_a > 0) begin
      $error("gate a fired on an edge whose enable was low at %0t", $time);
      errors++;
    end
    if (!scan_phase && count_b > 4'd7) begin
      $error("gate b ran past its stop, count %0d at %0t", count_b, $time);
      errors++;
    end
  end

  always @(posedge gclk_a or posedge gclk_b) begin
    if (!clk) begin
      $error("gated clock rose while clk was low at %0t", $time);
      errors++;
    end
  end

  always @(negedge gclk_a) begin
    if (clk) begin
      $error("gated clock fell while clk was high at %0t", $time);
      errors++;
    end
  end

  // ---------------------------------------------------------------- sequence
  int stopped_count_seen = 0;

  always @(negedge clk) begin
    if (stop_b && count_b == 4'd7 && !restart_q) begin
      stopped_count_seen++;
    end
  end

  initial begin
    repeat (CYCLES) @(posedge clk);

    // scan forces the gates open
    @(negedge clk);
    scan_phase = 1'b1;
    test_en = 1'b1;
    edges_a = 0;
    enabled_a = 0;
    repeat (50) @(posedge clk);
    @(negedge clk);
    if (edges_a != 50) begin
      $error("test_en gave %0d edges of 50", edges_a);
      errors++;
    end
    test_en = 1'b0;
    edges_a = 0;
    enabled_a = 0;
    repeat (100) @(posedge clk);
    @(negedge clk);

    if (stopped_count_seen == 0) begin
      $error("gate b never stopped itself");
      errors++;
    end
    $display("gate a: %0d enabled edges checked", CYCLES);
    if (errors == 0) begin
      $display("PASS tb_clock_gate");
    end else begin
      $display("FAIL tb_clock_gate: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
