// ============================================================================
// idle_sram_tb.sv : no macro enabled, no unit clocked while idle
// ============================================================================
`timescale 1ps/1ps

package idle_sram_pkg;

  localparam int REPORT_LIMIT  = 20;
  localparam int WINDOW_CYCLES = 4000;

  int    failures    = 0;
  int    enable_pins = 0;
  string macro_names[$];
  string gate_names[$];

  // Core edges so far. A pin sampled on a falling edge is the value taken at
  // the next rising edge, number cycle + 1.
  longint cycle = 0;

  // Current window. Edges up to marker + allowance are the drain, in which
  // a high pin only moves drain_seen on. The WINDOW_CYCLES edges after it
  // are watched.
  bit     window_active    = 1'b0;
  string  window_name      = "";
  longint window_marker    = 0;
  int     window_allowance = 0;
  int     drain_seen       = 0;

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

  function automatic bit watched_edge(longint number);
    return window_active && number > window_marker + window_allowance
        && number <= window_marker + window_allowance + WINDOW_CYCLES;
  endfunction

  // Called on the falling edge
  function automatic void check_pin(string pin, logic value);
    longint number;

    number = cycle + 1;
    if (!window_active || value === 1'b0 || number <= window_marker) return;
    if (number <= window_marker + window_allowance) begin
      if (number - window_marker > drain_seen) drain_seen = int'(number - window_marker);
    end else if (watched_edge(number)) begin
      report($sformatf("%s at %0t ps, value %b, %s window cycle %0d of %0d", pin, $time, value, window_name,
                       number - window_marker - window_allowance, WINDOW_CYCLES));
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
    check_pin({name, " ", FIRST_PIN}, first_enable);
    check_pin({name, " ", SECOND_PIN}, second_enable);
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
    if (watched) check_pin({name, " ENA"}, enable);
  end

endmodule

bind fakeram_256x64     idle_sram_watch #("ce_in",  "we_in")  u_idle_watch (.clk(clk),  .first_enable(ce_in),  .second_enable(we_in));
bind fakeram7_128x64    idle_sram_watch #("ce_in",  "we_in")  u_idle_watch (.clk(clk),  .first_enable(ce_in),  .second_enable(we_in));
bind fakeram7_64x256    idle_sram_watch #("ce_in",  "we_in")  u_idle_watch (.clk(clk),  .first_enable(ce_in),  .second_enable(we_in));
bind fakeregfile_128x64 idle_sram_watch #("ren_in", "wen_in") u_idle_watch (.clk(rclk), .first_enable(ren_in), .second_enable(wen_in));
// The RTL instantiates ICGx1 for every clock gate. The layout resizes the
// gates and changes their threshold voltage, so on a netlist every ICG cell
// of the kit is watched; only the unit gates are judged.
`ifdef IDLE_SRAM_NETLIST
bind ICGx1_ASAP7_75t_L      idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx1_ASAP7_75t_R      idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx1_ASAP7_75t_SL     idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx2_ASAP7_75t_L      idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx2_ASAP7_75t_R      idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx2_ASAP7_75t_SL     idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx2p67DC_ASAP7_75t_L idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx2p67DC_ASAP7_75t_R idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx2p67DC_ASAP7_75t_SL idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx3_ASAP7_75t_L      idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx3_ASAP7_75t_R      idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx3_ASAP7_75t_SL     idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx4DC_ASAP7_75t_L    idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx4DC_ASAP7_75t_R    idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx4DC_ASAP7_75t_SL   idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx4_ASAP7_75t_L      idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx4_ASAP7_75t_R      idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx4_ASAP7_75t_SL     idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx5_ASAP7_75t_L      idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx5_ASAP7_75t_R      idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx5_ASAP7_75t_SL     idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx5p33DC_ASAP7_75t_L idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx5p33DC_ASAP7_75t_R idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx5p33DC_ASAP7_75t_SL idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx6p67DC_ASAP7_75t_L idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx6p67DC_ASAP7_75t_R idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx6p67DC_ASAP7_75t_SL idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx8DC_ASAP7_75t_L    idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx8DC_ASAP7_75t_R    idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
bind ICGx8DC_ASAP7_75t_SL   idle_gate_watch u_idle_watch (.clk(CLK), .enable(ENA));
`else
bind ICGx1_ASAP7_75t_L  idle_gate_watch                       u_idle_watch (.clk(CLK),  .enable(ENA));
`endif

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
  localparam int MACROS            = 22;
  localparam int PACKET_WIDTH      = 768;
  localparam int APB_WAIT_LIMIT    = 64;
  localparam int STATUS_READ_LIMIT = 2000;
  localparam int INPUT_DEPTH       = 16384;
  localparam int TRIANGLE_DEPTH    = 8192;

  // Edges from the request to the reopened ports, and from the BIST start
  // to its end. The march takes about 2,600 edges.
  localparam int PORT_LIMIT = 2000;
  localparam int BIST_LIMIT = 20000;

  // Windows and the edges allowed for the drain after each marker. An
  // enable register follows its busy flags by one edge. A stream can end in
  // triangles that send nothing, which no port marks. The clipstress and
  // random streams cut after a triangle clipped away left an enable high for
  // up to 146 edges after their last transfer, hence 256 for traffic.
  localparam int WINDOWS = 4;
  localparam string WINDOW_NAMES [WINDOWS] = '{"reset", "commit", "traffic", "bist"};
  localparam int    ALLOWANCE    [WINDOWS] = '{2, 2, 256, 4};
  localparam string MARKERS      [WINDOWS] = '{"input ports open after rst_n",
                                               "input ports reopen after the commit",
                                               "last transfer of the stream",
                                               "input ports reopen after the BIST"};

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_CONTROL    = 12'h008;
  localparam logic [11:0] REG_BIST_FAIL  = 12'h00C;
  localparam logic [11:0] REG_SHADOW     = 12'h010;
  localparam logic [31:0] ID_VALUE       = 32'h4353_5501;
  localparam logic [31:0] COMMIT_BUSY    = 32'h1;
  localparam logic [31:0] BIST_BUSY      = 32'h2;
  localparam logic [31:0] BIST_DONE      = 32'h4;
  localparam logic [31:0] BIST_PASS      = 32'h8;
  localparam logic [31:0] CONTROL_COMMIT = 32'h1;
  localparam logic [31:0] CONTROL_BIST   = 32'h2;

  // ==========================================================================
  // Block
  // ==========================================================================
  logic                    clk = 1'b0;
  logic                    pclk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    presetn = 1'b0;
  logic                    vtx_valid = 1'b0;
  logic                    vtx_ready;
  logic [143:0]            vtx_data = '0;
  logic                    tri_valid = 1'b0;
  logic                    tri_ready;
  logic [63:0]             tri_data = '0;
  logic                    apb_psel = 1'b0;
  logic                    apb_penable = 1'b0;
  logic                    apb_pwrite = 1'b0;
  logic [11:0]             apb_paddr = '0;
  logic [31:0]             apb_pwdata = '0;
  logic [3:0]              apb_pstrb = '0;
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
    .vtx_valid   (vtx_valid),
    .vtx_ready   (vtx_ready),
    .vtx_data    (vtx_data),
    .tri_valid   (tri_valid),
    .tri_ready   (tri_ready),
    .tri_data    (tri_data),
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
  // Stop
  // ==========================================================================
  task automatic stop(string message);
    report(message);
    $error("IDLE SRAM FAIL: the check stopped");
    $finish;
  endtask

  // ==========================================================================
  // Test case
  // ==========================================================================
  logic [31:0]  config_words   [8];
  logic [159:0] input_words    [INPUT_DEPTH];
  logic [31:0]  triangle_words [TRIANGLE_DEPTH];
  int           record_count;
  int           triangle_count;
  int           packet_count;
  int           clipped_count;

  task automatic load_case(input string folder);
    logic [3:0] kind;

    foreach (config_words[i]) config_words[i] = 'x;
    foreach (input_words[i]) input_words[i] = 'x;
    foreach (triangle_words[i]) triangle_words[i] = 'x;
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/input.hex"}, input_words);
    $readmemh({folder, "/triangles.hex"}, triangle_words);

    foreach (config_words[i]) begin
      if ($isunknown(config_words[i])) stop($sformatf("no configuration word %0d in %s", i, folder));
    end

    // records up to the end record, kind 1 vertex and 2 triangle
    record_count = -1;
    triangle_count = 0;
    for (int i = 0; i < INPUT_DEPTH; i++) begin
      kind = input_words[i][159:156];
      if (kind === 4'd0) begin
        record_count = i;
        break;
      end
      if (kind === 4'd2) begin
        triangle_count++;
      end else if (kind !== 4'd1) begin
        stop($sformatf("input record %0d of %s has kind %h", i, folder, kind));
      end
    end
    if (record_count < 0) stop($sformatf("no end record in %s/input.hex", folder));
    if (triangle_count > TRIANGLE_DEPTH) stop($sformatf("%s holds over %0d triangles", folder, TRIANGLE_DEPTH));

    // packets of each triangle in bits 7:4, clip engine class 2 in bits 1:0
    packet_count = 0;
    clipped_count = 0;
    for (int t = 0; t < triangle_count; t++) begin
      if ($isunknown(triangle_words[t])) stop($sformatf("no triangle word %0d in %s", t, folder));
      packet_count += int'(triangle_words[t][7:4]);
      if (triangle_words[t][1:0] == 2'd2) clipped_count++;
    end
  endtask

  // ==========================================================================
  // Windows
  // ==========================================================================
  localparam int ARM_NONE   = 0;
  localparam int ARM_REOPEN = 1;
  localparam int ARM_DRAIN  = 2;

  int     arm_kind      = ARM_NONE;
  int     arm_window    = 0;
  bit     closed_seen   = 1'b0;
  int     watched_index = -1;
  longint idle_cycles   = 0;
  int     windows_done  = 0;

  function automatic void open_window(int index, longint marker);
    window_name      = WINDOW_NAMES[index];
    window_marker    = marker;
    window_allowance = ALLOWANCE[index];
    drain_seen       = 0;
    window_active    = 1'b1;
    arm_kind         = ARM_NONE;
  endfunction

  // The window opens at its marker edge, found by the port monitor
  function automatic void arm(int index, int kind);
    arm_window  = index;
    arm_kind    = kind;
    closed_seen = 1'b0;
  endfunction

  task automatic run_window(input int index, input longint limit, input string waiting_for);
    longint deadline;
    longint first;
    string  name;

    deadline = cycle + limit;
    while (!window_active) begin
      @(posedge clk);
      if (cycle > deadline) begin
        stop($sformatf("%s window never opened: %s not seen within %0d cycles", WINDOW_NAMES[index],
                       waiting_for, limit));
      end
    end

    first = window_marker + window_allowance + 1;
    wait (cycle >= first - 1);
    watched_index = index;
    wait (cycle >= first + WINDOW_CYCLES - 1);
    @(posedge clk);
    window_active = 1'b0;
    watched_index = -1;
    windows_done++;
    name = WINDOW_NAMES[index];
    while (name.len() < 7) name = {name, " "};
    $display("IDLE SRAM WINDOW %s start cycle %6d  length %0d  marker cycle %6d (%s), drain %0d of %0d allowed",
             name, first, WINDOW_CYCLES, window_marker, MARKERS[index], drain_seen, window_allowance);
  endtask

  // ==========================================================================
  // Port monitor and stream driver
  // ==========================================================================
  // Inputs change on the falling edge only. The values seen there hold
  // across the next rising edge, so every transfer is judged there, which
  // keeps the netlist's zero-delay flops out of the race.
  bit     stream_active  = 1'b0;
  int     next_record    = 0;
  int     packets_taken  = 0;
  bit     vtx_fire       = 1'b0;
  bit     tri_fire       = 1'b0;
  longint last_transfer  = 0;

  always @(posedge clk) cycle++;

  function automatic void offer_records();
    logic [3:0] kind;

    while (next_record < record_count) begin
      kind = input_words[next_record][159:156];
      if (kind == 4'd2) begin
        // every earlier vertex taken on an earlier edge
        if (tri_valid || vtx_valid) break;
        tri_valid = 1'b1;
        tri_data  = input_words[next_record][63:0];
      end else begin
        // the earlier triangle may be taken on the same edge
        if (vtx_valid || (tri_valid && tri_ready !== 1'b1)) break;
        vtx_valid = 1'b1;
        vtx_data  = input_words[next_record][143:0];
      end
      next_record++;
    end
  endfunction

  always @(negedge clk) begin
    bit ports_open;
    bit ras_fire;

    // transfers of the last rising edge
    if (vtx_fire) vtx_valid = 1'b0;
    if (tri_fire) tri_valid = 1'b0;
    if (stream_active) offer_records();

    // transfers of the next one
    vtx_fire = vtx_valid && vtx_ready === 1'b1;
    tri_fire = tri_valid && tri_ready === 1'b1;
    ras_fire = ras_valid === 1'b1;
    if (vtx_fire || tri_fire || ras_fire) last_transfer = cycle + 1;
    if (ras_fire) begin
      packets_taken++;
      if (packets_taken > packet_count) report($sformatf("packet %0d at %0t ps, beyond the %0d of the case",
                                                         packets_taken, $time, packet_count));
    end
    if (stream_active && $isunknown(ras_valid)) stop($sformatf("ras_valid is %b at %0t ps", ras_valid, $time));

    check_pin("ras_valid", ras_valid);
    if (watched_edge(cycle + 1)) idle_cycles++;

    // markers
    ports_open = vtx_ready === 1'b1 && tri_ready === 1'b1;
    if (arm_kind == ARM_REOPEN) begin
      if (!ports_open) closed_seen = 1'b1;
      else if (closed_seen) open_window(arm_window, cycle + 1);
    end
    if (arm_kind == ARM_DRAIN && next_record == record_count && !(vtx_valid && !vtx_fire)
        && !(tri_valid && !tri_fire) && packets_taken == packet_count) begin
      stream_active = 1'b0;
      open_window(arm_window, last_transfer);
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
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
  // Faults for the check's own tests
  // ==========================================================================
  // +force_enable and +force_gate hold one pin high for one edge halfway
  // through the reset window, or through the window named after the '='
  function automatic int fault_window(string plusarg);
    string name;

    if (!$value$plusargs({plusarg, "=%s"}, name)) return 0;
    foreach (WINDOW_NAMES[i]) begin
      if (WINDOW_NAMES[i] == name) return i;
    end
    $error("IDLE SRAM FAIL: +%s names no window: %s", plusarg, name);
    $finish;
    return 0;
  endfunction

  initial begin
    int index;

    if ($test$plusargs("force_enable")) begin
      index = fault_window("force_enable");
      wait (watched_index == index);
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
    int index;

    if ($test$plusargs("force_gate")) begin
      index = fault_window("force_gate");
      wait (watched_index == index);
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
  string case_folder = "tests/cases/random";
  int    bist_limit  = BIST_LIMIT;

  initial begin
    logic [31:0] data;

    void'($value$plusargs("case=%s", case_folder));
    void'($value$plusargs("bist_limit=%d", bist_limit));
    load_case(case_folder);
    $display("INFO case %s: %0d records, %0d triangles, %0d of them clipped, %0d packets", case_folder,
             record_count, triangle_count, clipped_count, packet_count);

    #1;
    expect_macros();
    expect_gates();

    // Both pins are low from power-up, and rst_n outlasts the APB side's
    // clearing of its request flags (Interface, Resets)
    arm(0, ARM_REOPEN);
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

    // Idle after reset, with the ID and STATUS read inside the window
    fork
      run_window(0, PORT_LIMIT, "open input ports");
      begin
        apb_read(REG_ID, data);
        if (data !== ID_VALUE) stop($sformatf("ID read %h, expected %h", data, ID_VALUE));
        wait_busy_clear(COMMIT_BUSY | BIST_BUSY);
      end
    join

    // Idle after a commit of the case's configuration
    foreach (config_words[i]) apb_write(REG_SHADOW + 12'(4 * i), config_words[i]);
    arm(1, ARM_REOPEN);
    fork
      run_window(1, PORT_LIMIT, "the ports closing and reopening after CONTROL.COMMIT");
      begin
        apb_write(REG_CONTROL, CONTROL_COMMIT);
        wait_busy_clear(COMMIT_BUSY);
      end
    join

    // Idle after the whole stream, every packet taken
    arm(2, ARM_DRAIN);
    @(posedge clk);
    stream_active = 1'b1;
    run_window(2, 40 * (record_count + packet_count) + 10000, "the end of the stream");

    // Idle after a memory test
    arm(3, ARM_REOPEN);
    fork
      run_window(3, bist_limit, "the ports reopening after CONTROL.BIST_START");
      begin
        apb_write(REG_CONTROL, CONTROL_BIST);
        wait_busy_clear(BIST_BUSY);
        apb_read(REG_STATUS, data);
        if ((data & (BIST_DONE | BIST_PASS)) !== (BIST_DONE | BIST_PASS)) begin
          stop($sformatf("STATUS %h after the BIST, done and pass expected", data));
        end
        apb_read(REG_BIST_FAIL, data);
        if (data !== 32'h0) stop($sformatf("BIST_FAIL %h after the BIST", data));
      end
    join

    if (windows_done != WINDOWS) report($sformatf("%0d of %0d windows watched", windows_done, WINDOWS));
    if (failures > 0) begin
      $error("IDLE SRAM FAIL: %0d faults on %0d macros, %0d enable pins, %0d unit clock gates, %0d idle cycles",
             failures, macro_names.size(), enable_pins, gate_names.size(), idle_cycles);
    end else begin
      $display("IDLE SRAM PASS: %0d macros, %0d enable pins, %0d unit clock gates, %0d windows, %0d idle cycles",
               macro_names.size(), enable_pins, gate_names.size(), windows_done, idle_cycles);
    end
    $finish;
  end

endmodule
