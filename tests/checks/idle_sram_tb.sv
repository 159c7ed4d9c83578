// ============================================================================
// idle_sram_tb.sv : no macro enabled, no unit clocked while idle
// ============================================================================
`timescale 1ps/1ps

package idle_sram_pkg;

  localparam int REPORT_LIMIT = 20;

  bit    watching      = 1'b0;
  int    failures      = 0;
  int    enable_pins   = 0;
  string macro_names[$];
  string gate_names[$];

  // The unit clock gates of the top level, each open only while its unit
  // has work. A netlist has no package, so the pipe gates go by their name.
  localparam string PIPE_GATE_HEAD = "g_pipe_gate[";
  localparam string PIPE_GATE_TAIL = "].u_cg_pipe.u_icg";

  string unit_gates[$] = '{"u_cg_intake.u_icg", "u_cg_cls.u_icg", "u_cg_clip.u_icg", "u_cg_reorder.u_icg",
                           "u_cg_oq.u_icg", "u_cg_mbist.u_icg", "g_pipe_gate[0].u_cg_pipe.u_icg"};

  function automatic bit unit_gate(string name);
    int head;
    int tail;

    foreach (unit_gates[i]) begin
      if (unit_gates[i] == name) return 1'b1;
    end
    head = PIPE_GATE_HEAD.len();
    tail = PIPE_GATE_TAIL.len();
    return name.len() > head + tail
        && name.substr(0, head - 1) == PIPE_GATE_HEAD
        && name.substr(name.len() - tail, name.len() - 1) == PIPE_GATE_TAIL;
  endfunction

  // The watcher's path less the bench, the block instance and its own name,
  // with the escapes of a flattened netlist taken out
  function automatic string macro_name(string path);
    string name;
    int    start;

    start = 0;
    for (int i = 0; i + 4 <= path.len(); i++) begin
      if (path.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    end
    name = "";
    for (int i = start; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") name = {name, string'(path[i])};
    end
    if (name.len() > 13 && name.substr(name.len() - 13, name.len() - 1) == ".u_idle_watch") begin
      name = name.substr(0, name.len() - 14);
    end
    return name;
  endfunction

  function automatic void report(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("IDLE SRAM FAIL: %s", message);
    end
  endfunction

endpackage

// ============================================================================
// Watcher
// ============================================================================
// Bound into every macro model, so that the macros are found by their cell
// in the RTL and in a netlist alike. Pins are sampled on the falling edge,
// half a cycle before the macro takes them.
module idle_sram_watch #(
  parameter string FIRST_PIN  = "ce_in",
  parameter string SECOND_PIN = "we_in"
) (
  input logic clk,
  input logic first_enable,
  input logic second_enable
);

  import idle_sram_pkg::*;

  string name;

  initial begin
    name = macro_name($sformatf("%m"));
    macro_names.push_back(name);
    enable_pins += 2;
  end

  always @(negedge clk) begin
    if (watching) begin
      if (first_enable !== 1'b0) begin
        report($sformatf("%s %s at %0t ps, value %b", name, FIRST_PIN, $time, first_enable));
      end
      if (second_enable !== 1'b0) begin
        report($sformatf("%s %s at %0t ps, value %b", name, SECOND_PIN, $time, second_enable));
      end
    end
  end

endmodule

// Bound into every clock-gate cell, of which only the unit gates are watched
module idle_gate_watch (
  input logic clk,
  input logic enable
);

  import idle_sram_pkg::*;

  string name;
  bit    watched;

  initial begin
    name    = macro_name($sformatf("%m"));
    watched = unit_gate(name);
    if (watched) gate_names.push_back(name);
  end

  always @(negedge clk) begin
    if (watching && watched && enable !== 1'b0) begin
      report($sformatf("%s ENA at %0t ps, value %b", name, $time, enable));
    end
  end

endmodule

bind fakeram_256x64     idle_sram_watch #("ce_in",  "we_in")  u_idle_watch (.clk(clk),  .first_enable(ce_in),  .second_enable(we_in));
bind fakeram7_128x64    idle_sram_watch #("ce_in",  "we_in")  u_idle_watch (.clk(clk),  .first_enable(ce_in),  .second_enable(we_in));
bind fakeram7_64x256    idle_sram_watch #("ce_in",  "we_in")  u_idle_watch (.clk(clk),  .first_enable(ce_in),  .second_enable(we_in));
bind fakeregfile_128x64 idle_sram_watch #("ren_in", "wen_in") u_idle_watch (.clk(rclk), .first_enable(ren_in), .second_enable(wen_in));
bind ICGx1_ASAP7_75t_L  idle_gate_watch                       u_idle_watch (.clk(CLK),  .enable(ENA));

// ============================================================================
// Bench
// ============================================================================
module idle_sram_tb;

  import idle_sram_pkg::*;

  localparam int CORE_HIGH_PS      = 416;
  localparam int CORE_LOW_PS       = 417;
  localparam int APB_HALF_PS       = 2500;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int APB_RESET_CYCLES  = 8;
  localparam int SETTLE_CYCLES     = 16;
  localparam int WINDOW_CYCLES     = 2000;
  localparam int MACROS            = 22;
  localparam int PACKET_WIDTH      = 768;
  localparam int APB_WAIT_LIMIT    = 64;
  localparam int STATUS_READ_LIMIT = 2000;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_CONTROL    = 12'h008;
  localparam logic [11:0] REG_SHADOW     = 12'h010;
  localparam logic [31:0] ID_VALUE       = 32'h4353_5501;
  localparam logic [31:0] COMMIT_BUSY    = 32'h1;
  localparam logic [31:0] BIST_BUSY      = 32'h2;
  localparam logic [31:0] CONTROL_COMMIT = 32'h1;

  // ==========================================================================
  // Block
  // ==========================================================================
  logic                    clk = 1'b0;
  logic                    pclk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    presetn = 1'b0;
  logic                    apb_psel = 1'b0;
  logic                    apb_penable = 1'b0;
  logic                    apb_pwrite = 1'b0;
  logic [11:0]             apb_paddr = '0;
  logic [31:0]             apb_pwdata = '0;
  logic [3:0]              apb_pstrb = '0;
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
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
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
  // Clocks
  // ==========================================================================
  always begin
    #CORE_LOW_PS clk = 1'b1;
    #CORE_HIGH_PS clk = 1'b0;
  end

  always #APB_HALF_PS pclk = ~pclk;

  // ==========================================================================
  // Idle cycles
  // ==========================================================================
  int idle_cycles = 0;

  always @(negedge clk) begin
    if (watching) idle_cycles++;
  end

  task automatic watch(input int cycles);
    repeat (SETTLE_CYCLES) @(posedge clk);
    watching = 1'b1;
    repeat (cycles) @(posedge clk);
    watching = 1'b0;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  task automatic stop(string message);
    report(message);
    $error("IDLE SRAM FAIL: the check stopped");
    $finish;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waits;

    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'h0;
    apb_pstrb   = write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waits++;
      if (waits > APB_WAIT_LIMIT) stop($sformatf("APB access to %h never completed", address));
    end
    if (apb_pslverr !== 1'b0) stop($sformatf("APB access to %h gave PSLVERR %b", address, apb_pslverr));
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;

    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'h0, data);
  endtask

  task automatic wait_busy_clear(input logic [31:0] mask);
    logic [31:0] status;

    for (int i = 0; i < STATUS_READ_LIMIT; i++) begin
      apb_read(REG_STATUS, status);
      if ((status & mask) === 32'h0) return;
    end
    stop($sformatf("STATUS busy bits %h still set after %0d reads", mask, STATUS_READ_LIMIT));
  endtask

  // ==========================================================================
  // Macro list
  // ==========================================================================
  function automatic void expect_macros();
    string expected[$];
    bit    wanted[string];
    int    found[string];

    for (int b = 0; b < 4; b++) begin
      for (int h = 0; h < 2; h++) expected.push_back($sformatf("g_pcache[%0d].g_half[%0d].u_ram.u_macro", b, h));
    end
    for (int m = 0; m < 6; m++) expected.push_back($sformatf("g_clipstore[%0d].u_ram.u_macro", m));
    for (int b = 0; b < 2; b++) expected.push_back($sformatf("g_desc[%0d].u_ram.u_macro", b));
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < 3; m++) expected.push_back($sformatf("g_pktq[%0d].g_part[%0d].u_ram.u_macro", b, m));
    end

    foreach (expected[i]) wanted[expected[i]] = 1'b1;
    foreach (macro_names[i]) found[macro_names[i]]++;
    foreach (expected[i]) begin
      if (!found.exists(expected[i])) report($sformatf("%s not found", expected[i]));
    end
    foreach (found[name]) begin
      if (found[name] > 1) report($sformatf("%s found %0d times", name, found[name]));
      if (!wanted.exists(name)) report($sformatf("%s is not a macro of the floorplan", name));
    end
    if (macro_names.size() != MACROS) begin
      report($sformatf("%0d macros found, %0d expected", macro_names.size(), MACROS));
    end
  endfunction

  function automatic void expect_gates();
    int found[string];

    foreach (gate_names[i]) found[gate_names[i]]++;
    foreach (unit_gates[i]) begin
      if (!found.exists(unit_gates[i])) report($sformatf("clock gate %s not found", unit_gates[i]));
    end
    foreach (found[name]) begin
      if (found[name] > 1) report($sformatf("clock gate %s found %0d times", name, found[name]));
    end
  endfunction

  // ==========================================================================
  // Fault for the check's own test
  // ==========================================================================
  initial begin
    if ($test$plusargs("force_enable")) begin
      wait (watching);
      repeat (WINDOW_CYCLES / 2) @(posedge clk);
`ifdef IDLE_SRAM_NETLIST
      force dut.\g_pktq[1].g_part[2].u_ram.u_macro .ce_in = 1'b1;
`else
      force dut.g_pktq[1].g_part[2].u_ram.u_macro.ce_in = 1'b1;
`endif
      @(posedge clk);
`ifdef IDLE_SRAM_NETLIST
      release dut.\g_pktq[1].g_part[2].u_ram.u_macro .ce_in;
`else
      release dut.g_pktq[1].g_part[2].u_ram.u_macro.ce_in;
`endif
    end
  end

  initial begin
    if ($test$plusargs("force_gate")) begin
      wait (watching);
      repeat (WINDOW_CYCLES / 2) @(posedge clk);
`ifdef IDLE_SRAM_NETLIST
      force dut.\u_cg_intake.u_icg .ENA = 1'b1;
`else
      force dut.u_cg_intake.u_icg.ENA = 1'b1;
`endif
      @(posedge clk);
`ifdef IDLE_SRAM_NETLIST
      release dut.\u_cg_intake.u_icg .ENA;
`else
      release dut.u_cg_intake.u_icg.ENA;
`endif
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  logic [31:0] config_words [8];
  string       config_file = "tests/cases/throughput/config.hex";

  initial begin
    logic [31:0] data;

    void'($value$plusargs("config=%s", config_file));
    foreach (config_words[i]) config_words[i] = 'x;
    $readmemh(config_file, config_words);
    foreach (config_words[i]) begin
      if ($isunknown(config_words[i])) stop($sformatf("no configuration word %0d in %s", i, config_file));
    end

    #1;
    expect_macros();
    expect_gates();

    // Both pins are low from power-up, and rst_n outlasts the APB side's
    // clearing of its request flags (Interface, Resets)
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join

    apb_read(REG_ID, data);
    if (data !== ID_VALUE) stop($sformatf("ID read %h, expected %h", data, ID_VALUE));
    wait_busy_clear(COMMIT_BUSY | BIST_BUSY);

    // Idle at the active defaults
    watch(WINDOW_CYCLES);

    // Commit of the throughput run's configuration, not watched
    foreach (config_words[i]) apb_write(REG_SHADOW + 12'(4 * i), config_words[i]);
    apb_write(REG_CONTROL, CONTROL_COMMIT);
    wait_busy_clear(COMMIT_BUSY);

    // Idle after the commit
    watch(WINDOW_CYCLES);

    if (failures > 0) begin
      $error("IDLE SRAM FAIL: %0d faults on %0d macros, %0d enable pins, %0d unit clock gates, %0d idle cycles",
             failures, macro_names.size(), enable_pins, gate_names.size(), idle_cycles);
    end else begin
      $display("IDLE SRAM PASS: %0d macros, %0d enable pins, %0d unit clock gates, %0d idle cycles",
               macro_names.size(), enable_pins, gate_names.size(), idle_cycles);
    end
    $finish;
  end

endmodule
