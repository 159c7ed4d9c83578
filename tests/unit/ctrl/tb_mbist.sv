// ============================================================================
// tb_mbist.sv : memory test through APB on the macro models
// ============================================================================
module tb_mbist;

  import csu_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int   errors = 0;

  always #417 clk = ~clk;

  initial begin
    #1234;
    forever #2503 pclk = ~pclk;
  end

  logic core_rst;
  logic core_port_open;
  logic apb_rst;
  logic apb_port_open;

  csu_reset_sync u_core_reset (.clk(clk),  .rst_n_in(rst_n),   .port_open(core_port_open), .rst(core_rst));
  csu_reset_sync u_apb_reset  (.clk(pclk), .rst_n_in(presetn), .port_open(apb_port_open),  .rst(apb_rst));

  // ==========================================================================
  // Control, test engine and its clock gate, as at the top
  // ==========================================================================
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic              close_vtx;
  logic              close_tri;
  logic              bist_run;
  logic              bist_done;
  logic [MACROS-1:0] bist_fail;
  logic              mbist_busy;
  logic              en_mbist_q;
  logic              gclk_mbist;
  logic [31:0]       cfg_word [7];
  logic [1:0]        cfg_cull;

  csu_apb_regs u_apb_regs (
    .pclk            (pclk),
    .prst            (apb_rst),
    .pport_open      (apb_port_open),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .pstrb           (pstrb),
    .pprot           (3'b000),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .clk             (clk),
    .rst             (core_rst),
    .core_idle       (1'b1),
    .close_vtx       (close_vtx),
    .close_tri       (close_tri),
    .bist_run        (bist_run),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .cfg_gb_x        (cfg_word[0]),
    .cfg_gb_y        (cfg_word[1]),
    .cfg_vp_scale_x  (cfg_word[2]),
    .cfg_vp_scale_y  (cfg_word[3]),
    .cfg_vp_offset_x (cfg_word[4]),
    .cfg_vp_offset_y (cfg_word[5]),
    .cfg_cull        (cfg_cull),
    .cfg_w_floor     (cfg_word[6])
  );

  always_ff @(posedge clk) begin
    en_mbist_q <= core_rst | mbist_busy;
  end

  csu_clock_gate u_cg_mbist (.clk(clk), .en(en_mbist_q), .test_en(1'b0), .gclk(gclk_mbist));

  // ==========================================================================
  // Memory buses
  // ==========================================================================
  logic [3:0]       pc_ce;
  logic [3:0]       pc_we;
  logic [4*8-1:0]   pc_addr;
  logic [4*128-1:0] pc_wdata;
  logic [4*128-1:0] pc_rdata;
  logic             cs_ren;
  logic [6:0]       cs_raddr;
  logic             cs_wen;
  logic [6:0]       cs_waddr;
  logic [383:0]     cs_wdata;
  logic [383:0]     cs_rdata;
  logic [1:0]       dq_ce;
  logic [1:0]       dq_we;
  logic [2*7-1:0]   dq_addr;
  logic [2*64-1:0]  dq_wdata;
  logic [2*64-1:0]  dq_rdata;
  logic [1:0]       pq_ce;
  logic [1:0]       pq_we;
  logic [2*6-1:0]   pq_addr;
  logic [2*768-1:0] pq_wdata;
  logic [2*768-1:0] pq_rdata;

  logic             bist_en;
  logic             pc_bist_ce;
  logic             pc_bist_we;
  logic [7:0]       pc_bist_addr;
  logic [63:0]      pc_bist_wdata;
  logic             cs_bist_ren;
  logic [6:0]       cs_bist_raddr;
  logic             cs_bist_wen;
  logic [6:0]       cs_bist_waddr;
  logic [63:0]      cs_bist_wdata;
  logic             dq_bist_ce;
  logic             dq_bist_we;
  logic [6:0]       dq_bist_addr;
  logic [63:0]      dq_bist_wdata;
  logic             pq_bist_ce;
  logic             pq_bist_we;
  logic [5:0]       pq_bist_addr;
  logic [255:0]     pq_bist_wdata;

  // ==========================================================================
  // Macros, with the scope names of the top
  // ==========================================================================
  for (genvar b = 0; b < 4; b++) begin : g_pcache
    for (genvar h = 0; h < 2; h++) begin : g_half
      csu_sram_pcache u_ram (
        .clk        (clk),
        .ce         (pc_ce[b]),
        .we         (pc_we[b]),
        .addr       (pc_addr[b*8 +: 8]),
        .wdata      (pc_wdata[b*128 + h*64 +: 64]),
        .rdata      (pc_rdata[b*128 + h*64 +: 64]),
        .bist_en    (bist_en),
        .bist_ce    (pc_bist_ce),
        .bist_we    (pc_bist_we),
        .bist_addr  (pc_bist_addr),
        .bist_wdata (pc_bist_wdata)
      );
    end
  end

  for (genvar m = 0; m < 6; m++) begin : g_clipstore
    csu_sram_clip u_ram (
      .clk         (clk),
      .ren         (cs_ren),
      .raddr       (cs_raddr),
      .wen         (cs_wen),
      .waddr       (cs_waddr),
      .wdata       (cs_wdata[m*64 +: 64]),
      .rdata       (cs_rdata[m*64 +: 64]),
      .bist_en     (bist_en),
      .bist_ren    (cs_bist_ren),
      .bist_raddr  (cs_bist_raddr),
      .bist_wen    (cs_bist_wen),
      .bist_waddr  (cs_bist_waddr),
      .bist_wdata  (cs_bist_wdata)
    );
  end

  for (genvar b = 0; b < 2; b++) begin : g_desc
    csu_sram_desc u_ram (
      .clk        (clk),
      .ce         (dq_ce[b]),
      .we         (dq_we[b]),
      .addr       (dq_addr[b*7 +: 7]),
      .wdata      (dq_wdata[b*64 +: 64]),
      .rdata      (dq_rdata[b*64 +: 64]),
      .bist_en    (bist_en),
      .bist_ce    (dq_bist_ce),
      .bist_we    (dq_bist_we),
      .bist_addr  (dq_bist_addr),
      .bist_wdata (dq_bist_wdata)
    );
  end

  for (genvar b = 0; b < 2; b++) begin : g_pktq
    for (genvar m = 0; m < 3; m++) begin : g_part
      csu_sram_pkt u_ram (
        .clk        (clk),
        .ce         (pq_ce[b]),
        .we         (pq_we[b]),
        .addr       (pq_addr[b*6 +: 6]),
        .wdata      (pq_wdata[b*768 + m*256 +: 256]),
        .rdata      (pq_rdata[b*768 + m*256 +: 256]),
        .bist_en    (bist_en),
        .bist_ce    (pq_bist_ce),
        .bist_we    (pq_bist_we),
        .bist_addr  (pq_bist_addr),
        .bist_wdata (pq_bist_wdata)
      );
    end
  end

  csu_mbist u_mbist (
    .clk           (gclk_mbist),
    .rst           (core_rst),
    .bist_run      (bist_run),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .busy          (mbist_busy),
    .bist_en       (bist_en),
    .pc_bist_ce    (pc_bist_ce),
    .pc_bist_we    (pc_bist_we),
    .pc_bist_addr  (pc_bist_addr),
    .pc_bist_wdata (pc_bist_wdata),
    .pc_rdata      (pc_rdata),
    .cs_bist_ren   (cs_bist_ren),
    .cs_bist_raddr (cs_bist_raddr),
    .cs_bist_wen   (cs_bist_wen),
    .cs_bist_waddr (cs_bist_waddr),
    .cs_bist_wdata (cs_bist_wdata),
    .cs_rdata      (cs_rdata),
    .dq_bist_ce    (dq_bist_ce),
    .dq_bist_we    (dq_bist_we),
    .dq_bist_addr  (dq_bist_addr),
    .dq_bist_wdata (dq_bist_wdata),
    .dq_rdata      (dq_rdata),
    .pq_bist_ce    (pq_bist_ce),
    .pq_bist_we    (pq_bist_we),
    .pq_bist_addr  (pq_bist_addr),
    .pq_bist_wdata (pq_bist_wdata),
    .pq_rdata      (pq_rdata)
  );

  // ==========================================================================
  // Functional side
  // ==========================================================================
  // Random traffic on the functional inputs while a test runs shows that the
  // wrappers listen to the test engine alone. Outside a test the testbench
  // drives the functional side to fill and read the macros.
  logic noise_on = 1'b0;

  task automatic functional_idle();
    pc_ce  = '0;
    pc_we  = '0;
    cs_ren = 1'b0;
    cs_wen = 1'b0;
    dq_ce  = '0;
    dq_we  = '0;
    pq_ce  = '0;
    pq_we  = '0;
  endtask

  task automatic functional_noise();
    pc_ce    = 4'($urandom);
    pc_we    = 4'($urandom);
    pc_addr  = 32'($urandom);
    pc_wdata = {16{$urandom}};
    cs_ren   = 1'($urandom);
    cs_wen   = 1'($urandom);
    cs_raddr = 7'($urandom);
    cs_waddr = 7'($urandom);
    cs_wdata = {12{$urandom}};
    dq_ce    = 2'($urandom);
    dq_we    = 2'($urandom);
    dq_addr  = 14'($urandom);
    dq_wdata = {4{$urandom}};
    pq_ce    = 2'($urandom);
    pq_we    = 2'($urandom);
    pq_addr  = 12'($urandom);
    pq_wdata = {48{$urandom}};
  endtask

  always @(posedge clk) begin
    if (noise_on) begin
      #100;
      if (bist_en) begin
        functional_noise();
      end else begin
        functional_idle();
      end
    end
  end

  // fill every word of every macro with random data
  task automatic fill_random();
    for (int a = 0; a < 256; a++) begin
      @(posedge clk);
      #100;
      functional_noise();
      pc_ce   = 4'hF;
      pc_we   = 4'hF;
      pc_addr = {4{8'(a)}};
      cs_ren  = 1'b0;
      cs_wen  = (a < 128);
      cs_waddr = 7'(a);
      dq_ce   = {2{a < 128}};
      dq_we   = 2'b11;
      dq_addr = {2{7'(a)}};
      pq_ce   = {2{a < 64}};
      pq_we   = 2'b11;
      pq_addr = {2{6'(a)}};
    end
    @(posedge clk);
    #100;
    functional_idle();
  endtask

  // after March C- every word holds zeros, apart from a stuck bit
  task automatic check_zero_contents(input logic [MACROS-1:0] faulty);
    int bad;
    bad = 0;
    for (int a = 0; a < 257; a++) begin
      @(posedge clk);
      #100;
      functional_idle();
      if (a < 256) begin
        pc_ce   = 4'hF;
        pc_addr = {4{8'(a)}};
        cs_ren  = (a < 128);
        cs_raddr = 7'(a);
        dq_ce   = {2{a < 128}};
        dq_addr = {2{7'(a)}};
        pq_ce   = {2{a < 64}};
        pq_addr = {2{6'(a)}};
      end
      if (a > 0) begin
        @(negedge clk);
        for (int m = 0; m < 8; m++) begin
          if (pc_rdata[m*64 +: 64] !== {63'd0, faulty[m]}) bad++;
        end
        for (int m = 0; m < 6; m++) begin
          if (a <= 128 && cs_rdata[m*64 +: 64] !== {63'd0, faulty[8 + m]}) bad++;
        end
        for (int m = 0; m < 2; m++) begin
          if (a <= 128 && dq_rdata[m*64 +: 64] !== {63'd0, faulty[14 + m]}) bad++;
        end
        for (int m = 0; m < 6; m++) begin
          if (a <= 64 && pq_rdata[m*256 +: 256] !== {255'd0, faulty[16 + m]}) bad++;
        end
      end
    end
    functional_idle();
    if (bad != 0) begin
      $error("%0d words not cleared by the test", bad);
      errors++;
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================
  logic checks_on = 1'b0;
  logic bist_run_q;

  // the wrappers are switched only while a test runs
  always @(negedge clk) begin
    if (checks_on && bist_en && !bist_run && !bist_run_q) begin
      $error("bist_en high outside a test at %0t", $time);
      errors++;
    end
    if (checks_on && bist_run && !(close_vtx && close_tri)) begin
      $error("test running with a port open at %0t", $time);
      errors++;
    end
    bist_run_q = bist_run;
  end

  // March C- order seen on each bus, against a list built in advance
  typedef struct packed {
    logic       write;
    logic [7:0] address;
    logic       data;
  } march_op_t;

  localparam int KINDS = 4;
  localparam int DEPTH [KINDS] = '{256, 128, 128, 64};

  march_op_t expected_ops [KINDS][$];
  logic      bist_en_q = 1'b0;
  int        ops_checked = 0;

  function automatic void build_march();
    for (int k = 0; k < KINDS; k++) begin
      expected_ops[k].delete();
      for (int a = 0; a < DEPTH[k]; a++) begin
        expected_ops[k].push_back('{1'b1, 8'(a), 1'b0});
      end
      for (int a = 0; a < DEPTH[k]; a++) begin
        expected_ops[k].push_back('{1'b0, 8'(a), 1'b0});
        expected_ops[k].push_back('{1'b1, 8'(a), 1'b1});
      end
      for (int a = 0; a < DEPTH[k]; a++) begin
        expected_ops[k].push_back('{1'b0, 8'(a), 1'b1});
        expected_ops[k].push_back('{1'b1, 8'(a), 1'b0});
      end
      for (int a = DEPTH[k] - 1; a >= 0; a--) begin
        expected_ops[k].push_back('{1'b0, 8'(a), 1'b0});
        expected_ops[k].push_back('{1'b1, 8'(a), 1'b1});
      end
      for (int a = DEPTH[k] - 1; a >= 0; a--) begin
        expected_ops[k].push_back('{1'b0, 8'(a), 1'b1});
        expected_ops[k].push_back('{1'b1, 8'(a), 1'b0});
      end
      for (int a = 0; a < DEPTH[k]; a++) begin
        expected_ops[k].push_back('{1'b0, 8'(a), 1'b0});
      end
    end
  endfunction

  task automatic check_op(input int kind, input logic write, input logic [7:0] address, input logic data);
    march_op_t expected;
    if (expected_ops[kind].size() == 0) begin
      $error("bus %0d: operation beyond the end of the test", kind);
      errors++;
      return;
    end
    expected = expected_ops[kind].pop_front();
    ops_checked++;
    if (write !== expected.write || address !== expected.address || (write && data !== expected.data)) begin
      $error("bus %0d: operation %b/%h/%b, expected %b/%h/%b at %0t", kind, write, address, data,
             expected.write, expected.address, expected.data, $time);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    if (bist_en && !bist_en_q) begin
      build_march();
    end
    if (bist_en) begin
      if (pc_bist_ce) check_op(0, pc_bist_we, pc_bist_addr, pc_bist_wdata[0]);
      if (cs_bist_ren | cs_bist_wen) check_op(1, cs_bist_wen, {1'b0, cs_bist_wen ? cs_bist_waddr : cs_bist_raddr}, cs_bist_wdata[0]);
      if (dq_bist_ce) check_op(2, dq_bist_we, {1'b0, dq_bist_addr}, dq_bist_wdata[0]);
      if (pq_bist_ce) check_op(3, pq_bist_we, {2'b00, pq_bist_addr}, pq_bist_wdata[0]);
      if (cs_bist_ren && cs_bist_wen) begin
        $error("clip store read and written in one cycle");
        errors++;
      end
      if (pc_bist_wdata !== {64{pc_bist_wdata[0]}} || pq_bist_wdata !== {256{pq_bist_wdata[0]}}) begin
        $error("test data is not a solid background");
        errors++;
      end
    end
    bist_en_q <= bist_en;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_CONTROL   = 12'h008;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h00C;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #100;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = data;
    pstrb   = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #100;
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1) begin
        break;
      end
    end
    read_data = prdata;
    error     = pslverr;
    @(posedge pclk);
    #100;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic run_bist(input logic [MACROS-1:0] expected, input int reset_at);
    logic [31:0] data;
    logic        error;
    int          polls;
    realtime     start;

    noise_on = 1'b1;
    apb_access(1'b1, ADDR_CONTROL, 32'h2, data, error);
    if (error) begin
      $error("BIST_START refused");
      errors++;
    end
    start = $realtime;

    // a core reset in the middle restarts the test
    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk);
      #100;
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      #100;
      rst_n = 1'b1;
      repeat (3) @(posedge clk);
      @(negedge clk);
      if (bist_en !== 1'b0) begin
        $error("bist_en still high after a core reset");
        errors++;
      end
    end

    polls = 0;
    do begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, data, error);
      polls++;
    end while (data[1] && polls < 2000);
    noise_on = 1'b0;
    #1000;
    functional_idle();
    $display("test finished after %0.1f us", ($realtime - start) / 1.0e6);

    if (data[3:0] !== {expected == '0, 1'b1, 2'b00}) begin
      $error("STATUS %b after the test", data[3:0]);
      errors++;
    end
    for (int k = 0; k < KINDS; k++) begin
      if (expected_ops[k].size() != 0) begin
        $error("bus %0d: %0d operations missing", k, expected_ops[k].size());
        errors++;
      end
    end
    apb_access(1'b0, ADDR_BIST_FAIL, 32'h0, data, error);
    $display("BIST_FAIL %h, expected %h, %0d operations checked", data, {10'd0, expected}, ops_checked);
    ops_checked = 0;
    if (data !== {10'd0, expected}) begin
      $error("fail flags %h, expected %h", data[MACROS-1:0], expected);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [MACROS-1:0] expected_fail;

  initial begin
    if (!$value$plusargs("expect_fail=%h", expected_fail)) begin
      expected_fail = '0;
    end
    functional_idle();
    pc_addr  = '0;
    pc_wdata = '0;
    cs_raddr = '0;
    cs_waddr = '0;
    cs_wdata = '0;
    dq_addr  = '0;
    dq_wdata = '0;
    pq_addr  = '0;
    pq_wdata = '0;

    repeat (6) @(posedge pclk);
    #100;
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait (apb_port_open === 1'b1);
    repeat (10) @(posedge pclk);
    checks_on = 1'b1;

    fill_random();
    run_bist(expected_fail, 0);
    check_zero_contents(expected_fail);

    fill_random();
    run_bist(expected_fail, 1200);
    check_zero_contents(expected_fail);

    if (errors == 0) begin
      $display("PASS tb_mbist");
    end else begin
      $display("FAIL tb_mbist: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
