// ============================================================================
// tb_apb_regs.sv : register access, commit, BIST handshake and resets
// ============================================================================
module tb_apb_regs;

  import csu_pkg::*;

  // ==========================================================================
  // Clocks, resets and the unit
  // ==========================================================================
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int   errors = 0;

  // The APB clock is slightly off 5 ns so that the phase between the two
  // clocks moves over the run.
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

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic              core_idle;
  logic              close_vtx;
  logic              close_tri;
  logic              bist_run;
  logic              bist_done;
  logic [MACROS-1:0] bist_fail;
  logic [31:0]       cfg_gb_x;
  logic [31:0]       cfg_gb_y;
  logic [31:0]       cfg_vp_scale_x;
  logic [31:0]       cfg_vp_scale_y;
  logic [31:0]       cfg_vp_offset_x;
  logic [31:0]       cfg_vp_offset_y;
  logic [1:0]        cfg_cull;
  logic [31:0]       cfg_w_floor;

  csu_apb_regs u_dut (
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
    .core_idle       (core_idle),
    .close_vtx       (close_vtx),
    .close_tri       (close_tri),
    .bist_run        (bist_run),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .cfg_gb_x        (cfg_gb_x),
    .cfg_gb_y        (cfg_gb_y),
    .cfg_vp_scale_x  (cfg_vp_scale_x),
    .cfg_vp_scale_y  (cfg_vp_scale_y),
    .cfg_vp_offset_x (cfg_vp_offset_x),
    .cfg_vp_offset_y (cfg_vp_offset_y),
    .cfg_cull        (cfg_cull),
    .cfg_w_floor     (cfg_w_floor)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_CONTROL   = 12'h008;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h00C;
  localparam logic [11:0] ADDR_SHADOW    = 12'h010;
  localparam logic [11:0] ADDR_CULL      = 12'h028;

  localparam int CFG_W = 7 * 32 + 2;

  typedef logic [CFG_W-1:0] config_t;

  localparam config_t DEFAULTS = {32'h4680_0000, 32'h4680_0000, 32'h3F80_0000, 32'h3F80_0000,
                                  32'h0000_0000, 32'h0000_0000, 2'b00, 32'h3580_0000};

  config_t active;

  assign active = {cfg_gb_x, cfg_gb_y, cfg_vp_scale_x, cfg_vp_scale_y,
                   cfg_vp_offset_x, cfg_vp_offset_y, cfg_cull, cfg_w_floor};

  function automatic logic [31:0] field(input config_t value, input logic [2:0] index);
    logic [31:0] fields [8];
    {fields[0], fields[1], fields[2], fields[3], fields[4], fields[5]} = value[CFG_W-1 -: 192];
    fields[6] = {30'd0, value[33:32]};
    fields[7] = value[31:0];
    return fields[index];
  endfunction

  function automatic config_t random_config();
    config_t value;
    for (int i = 0; i < CFG_W; i += 32) begin
      value[i +: 32] = $urandom;
    end
    return value;
  endfunction

  // ==========================================================================
  // Stand-in core
  // ==========================================================================
  // Triangles and vertices arrive at random through ports whose ready is
  // registered, so one may still be taken on the edge after a close. Work is
  // counted in core_idle only from the cycle after it was taken. A vertex
  // keeps the core busy for a cycle or two and a triangle for up to 30, and
  // the vertex port stays open during a commit.
  logic traffic_on = 1'b0;
  logic hold_busy = 1'b0;
  logic tri_ready_q = 1'b0;
  logic vtx_ready_q = 1'b0;
  logic tri_offer;
  logic vtx_offer;
  int   tri_work = 0;
  int   vtx_work = 0;
  int   close_tri_cycles = 0;
  int   close_vtx_cycles = 0;
  logic taken;

  assign taken = (tri_offer & tri_ready_q) | (vtx_offer & vtx_ready_q);

  always_ff @(posedge clk) begin
    tri_offer <= traffic_on & ($urandom_range(0, 2) == 0);
    vtx_offer <= traffic_on & ($urandom_range(0, 7) == 0);
  end

  always_ff @(posedge clk) begin
    tri_ready_q      <= core_port_open & ~close_tri;
    vtx_ready_q      <= core_port_open & ~close_vtx;
    close_tri_cycles <= close_tri ? close_tri_cycles + 1 : 0;
    close_vtx_cycles <= close_vtx ? close_vtx_cycles + 1 : 0;
    if (core_rst) begin
      tri_work <= 0;
    end else if (tri_offer & tri_ready_q) begin
      tri_work <= $urandom_range(tri_work + 1, 30);
    end else if (tri_work > 0) begin
      tri_work <= tri_work - 1;
    end
    if (core_rst) begin
      vtx_work <= 0;
    end else if (vtx_offer & vtx_ready_q) begin
      vtx_work <= vtx_work + $urandom_range(1, 2);
    end else if (vtx_work > 0) begin
      vtx_work <= vtx_work - 1;
    end
  end

  assign core_idle = (tri_work == 0) & (vtx_work == 0) & ~hold_busy;

  // stand-in test engine
  int                bist_length = 40;
  logic [MACROS-1:0] bist_pattern = '0;
  int                bist_timer = 0;

  always_ff @(posedge clk) begin
    if (core_rst | ~bist_run) begin
      bist_done  <= 1'b0;
      bist_timer <= 0;
    end else if (!bist_done) begin
      bist_timer <= bist_timer + 1;
      bist_done  <= (bist_timer == bist_length);
    end
  end

  assign bist_fail = bist_done ? bist_pattern : ~bist_pattern;

  // ==========================================================================
  // Monitors
  // ==========================================================================
  config_t config_before;
  config_t config_pending;
  int      copies = 0;
  logic    copy_seen = 1'b0;
  logic    bist_run_q = 1'b0;
  logic    checks_on = 1'b0;

  // the active set is always whole: defaults, the old set or the new one
  always @(negedge clk) begin
    if (checks_on && !core_rst && active !== DEFAULTS && active !== config_before && active !== config_pending) begin
      $error("active configuration is neither default, old nor new at %0t", $time);
      errors++;
    end
  end

  // A copy needs every triangle drained, while vertices may still be written.
  // A test needs the whole core drained.
  always @(posedge clk) begin
    if (!core_rst && u_dut.copy_shadows) begin
      copies++;
      copy_seen = 1'b1;
      if (!close_tri || close_tri_cycles < 2 || tri_work != 0 || (tri_offer & tri_ready_q)) begin
        $error("shadows copied before the core drained at %0t", $time);
        errors++;
      end
    end
    if (!core_rst && bist_run && !bist_run_q) begin
      if (!close_tri || !close_vtx || close_vtx_cycles < 2 || tri_work != 0 || vtx_work != 0 || taken || hold_busy) begin
        $error("test started before the core drained at %0t", $time);
        errors++;
      end
    end
    bist_run_q = bist_run;
  end

  // PREADY low and both requests busy while the APB domain is in reset
  logic apb_rst_q = 1'b0;

  always @(negedge pclk) begin
    if (apb_rst === 1'b1 && pready !== 1'b0) begin
      $error("PREADY high during APB reset at %0t", $time);
      errors++;
    end
    if (apb_rst === 1'b1 && apb_rst_q === 1'b1 && (u_dut.commit_busy !== 1'b1 || u_dut.bist_busy !== 1'b1)) begin
      $error("busy flags not set during APB reset at %0t", $time);
      errors++;
    end
    apb_rst_q = apb_rst;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  localparam int DRIVE_DELAY = 100;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #(DRIVE_DELAY);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = data;
    pstrb   = write ? strobe : 4'b0000;
    @(posedge pclk);
    #(DRIVE_DELAY);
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
    #(DRIVE_DELAY);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input logic expect_error);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, addr, data, strobe, read_data, error);
    if (error !== expect_error) begin
      $error("write %h to %h: PSLVERR %b, expected %b", data, addr, error, expect_error);
      errors++;
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input logic expect_error);
    logic error;
    apb_access(1'b0, addr, '0, 4'b0000, data, error);
    if (error !== expect_error) begin
      $error("read of %h: PSLVERR %b, expected %b", addr, error, expect_error);
      errors++;
    end
    if (error && data !== '0) begin
      $error("read of %h gave %h with PSLVERR", addr, data);
      errors++;
    end
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(addr, data, 1'b0);
    if (data !== expected) begin
      $error("read of %h gave %h, expected %h", addr, data, expected);
      errors++;
    end
  endtask

  task automatic write_shadows(input config_t value);
    for (int i = 0; i < 8; i++) begin
      apb_write(ADDR_SHADOW + 12'(4 * i), field(value, 3'(i)), 4'b1111, 1'b0);
    end
  endtask

  task automatic check_shadows(input config_t value);
    for (int i = 0; i < 8; i++) begin
      apb_check(ADDR_SHADOW + 12'(4 * i), field(value, 3'(i)));
    end
  endtask

  task automatic read_status(output logic [3:0] status);
    logic [31:0] data;
    apb_read(ADDR_STATUS, data, 1'b0);
    status = data[3:0];
  endtask

  task automatic wait_not_busy(input int limit);
    logic [3:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if (status[1:0] == 2'b00) begin
        return;
      end
    end
    $error("busy flags still set after %0d polls at %0t", limit, $time);
    errors++;
  endtask

  // ==========================================================================
  // Reset helpers
  // ==========================================================================
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    @(posedge pclk);
    #(DRIVE_DELAY);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(DRIVE_DELAY);
    presetn = 1'b1;
  endtask

  task automatic wait_apb_open();
    while (apb_port_open !== 1'b1) @(posedge pclk);
  endtask

  task automatic commit(input config_t value);
    config_before  = active;
    config_pending = value;
    write_shadows(value);
    apb_write(ADDR_CONTROL, 32'h1, 4'b1111, 1'b0);
    wait_not_busy(200);
    if (active !== value) begin
      $error("commit left %h, expected %h", active, value);
      errors++;
    end
    config_before = value;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_reset_values();
    logic [3:0] status;
    if (active !== DEFAULTS) begin
      $error("active registers after reset %h, expected defaults", active);
      errors++;
    end
    read_status(status);
    if (status !== 4'b0000) begin
      $error("STATUS after reset %b", status);
      errors++;
    end
    apb_check(ADDR_ID, 32'h4353_5501);
    apb_check(ADDR_BIST_FAIL, 32'h0);
    apb_check(ADDR_CONTROL, 32'h0);
  endtask

  task automatic test_strobes();
    logic [31:0] model;
    logic [31:0] data;
    for (int strobe = 0; strobe < 16; strobe++) begin
      for (int i = 0; i < 8; i++) begin
        apb_write(ADDR_SHADOW + 12'(4 * i), 32'hFFFF_FFFF, 4'b1111, 1'b0);
        data = $urandom;
        apb_write(ADDR_SHADOW + 12'(4 * i), data, 4'(strobe), 1'b0);
        model = 32'hFFFF_FFFF;
        for (int b = 0; b < 4; b++) begin
          if (strobe[b]) model[b*8 +: 8] = data[b*8 +: 8];
        end
        if (ADDR_SHADOW + 12'(4 * i) == ADDR_CULL) begin
          model = {30'd0, model[1:0]};
        end
        apb_check(ADDR_SHADOW + 12'(4 * i), model);
      end
    end
  endtask

  task automatic test_errors();
    logic [31:0] data;
    logic [3:0]  status;
    config_t     value;
    logic [11:0] unmapped [10] = '{12'h030, 12'h034, 12'h03C, 12'h040, 12'h100, 12'hFFC,
                                   12'h001, 12'h002, 12'h013, 12'h02E};

    value = random_config();
    write_shadows(value);

    // unmapped and unaligned addresses
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1'b1);
      apb_write(unmapped[i], 32'h0000_0003, 4'b1111, 1'b1);
    end
    check_shadows(value);
    read_status(status);
    if (status[1:0] !== 2'b00) begin
      $error("an unmapped write started a request");
      errors++;
    end

    // read-only registers
    apb_write(ADDR_ID, 32'h0, 4'b1111, 1'b1);
    apb_write(ADDR_STATUS, 32'hF, 4'b1111, 1'b1);
    apb_write(ADDR_BIST_FAIL, 32'h0, 4'b1111, 1'b1);
    apb_check(ADDR_ID, 32'h4353_5501);

    // control writes that start nothing
    apb_write(ADDR_CONTROL, 32'h0, 4'b1111, 1'b0);
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFC, 4'b1111, 1'b0);
    apb_write(ADDR_CONTROL, 32'h3, 4'b1111, 1'b1);
    apb_write(ADDR_CONTROL, 32'h1, 4'b1110, 1'b0);
    read_status(status);
    if (status[1:0] !== 2'b00) begin
      $error("a refused or masked CONTROL write started a request");
      errors++;
    end

    // a long drain keeps the commit busy
    hold_busy = 1'b1;
    config_before  = active;
    config_pending = value;
    apb_write(ADDR_CONTROL, 32'h1, 4'b1111, 1'b0);
    read_status(status);
    if (status[0] !== 1'b1) begin
      $error("commit not busy after CONTROL.COMMIT");
      errors++;
    end
    apb_write(ADDR_SHADOW, 32'h1234_5678, 4'b1111, 1'b1);
    apb_write(ADDR_CULL, 32'h1, 4'b0001, 1'b1);
    apb_write(ADDR_CONTROL, 32'h1, 4'b1111, 1'b1);
    apb_write(ADDR_CONTROL, 32'h2, 4'b1111, 1'b1);
    apb_write(ADDR_CONTROL, 32'h0, 4'b1111, 1'b0);
    check_shadows(value);
    if (active !== config_before) begin
      $error("active registers changed before the core drained");
      errors++;
    end
    hold_busy = 1'b0;
    wait_not_busy(100);
    if (active !== value) begin
      $error("commit after a long drain left %h", active);
      errors++;
    end
    config_before = value;

    // a long test keeps the BIST busy
    bist_length = 3000;
    apb_write(ADDR_CONTROL, 32'h2, 4'b1111, 1'b0);
    read_status(status);
    if (status !== 4'b0010) begin
      $error("STATUS %b during a test", status);
      errors++;
    end
    apb_write(ADDR_CONTROL, 32'h1, 4'b1111, 1'b1);
    apb_write(ADDR_CONTROL, 32'h2, 4'b1111, 1'b1);
    value = random_config();
    write_shadows(value);
    check_shadows(value);
    wait_not_busy(400);
    bist_length = 40;
  endtask

  task automatic test_bist_results();
    logic [3:0] status;
    bist_pattern = 22'h2A_5A5A;
    apb_write(ADDR_CONTROL, 32'h2, 4'b1111, 1'b0);
    apb_check(ADDR_BIST_FAIL, 32'h0);
    wait_not_busy(100);
    apb_check(ADDR_BIST_FAIL, {10'd0, bist_pattern});
    read_status(status);
    if (status !== 4'b0100) begin
      $error("STATUS %b after a failing test", status);
      errors++;
    end
    bist_pattern = '0;
    apb_write(ADDR_CONTROL, 32'h2, 4'b1111, 1'b0);
    read_status(status);
    if (status !== 4'b0010) begin
      $error("STATUS %b while a test runs", status);
      errors++;
    end
    wait_not_busy(100);
    apb_check(ADDR_BIST_FAIL, 32'h0);
    read_status(status);
    if (status !== 4'b1100) begin
      $error("STATUS %b after a passing test", status);
      errors++;
    end
  endtask

  // cycles from the CONTROL access edge until the busy flag falls
  task automatic measure_handshake();
    config_t value;
    realtime start;
    realtime copy_time;
    value = random_config();
    write_shadows(value);
    config_before  = active;
    config_pending = value;
    copy_seen      = 1'b0;
    apb_write(ADDR_CONTROL, 32'h1, 4'b1111, 1'b0);
    start = $realtime - DRIVE_DELAY;
    fork
      begin
        wait (copy_seen);
        copy_time = $realtime;
      end
      begin
        wait (u_dut.commit_busy == 1'b0);
      end
    join
    $display("commit handshake with an idle core: shadows copied after %0.1f clk cycles, busy clear after %0.2f pclk cycles",
             (copy_time - start) / 834.0, ($realtime - start) / 5006.0);
    config_before = value;
    bist_pattern = '0;
    bist_length  = 2;
    apb_write(ADDR_CONTROL, 32'h2, 4'b1111, 1'b0);
    start = $realtime - DRIVE_DELAY;
    wait (u_dut.bist_busy == 1'b0);
    $display("BIST handshake with a 3-cycle test: busy clear after %0.2f pclk cycles", ($realtime - start) / 5006.0);
    bist_length = 40;
  endtask

  // presetn, rst_n or both at every point of a commit handshake
  task automatic test_reset_during_commit(input logic hit_apb, input logic hit_core, input int reset_cycles);
    config_t value;
    config_t follow_up;
    int      served_fresh;
    int      kept_old;
    int      refusals;
    logic [31:0] read_data;
    logic    refused;
    served_fresh = 0;
    refusals     = 0;
    kept_old     = 0;
    for (int step = 0; step < 66; step++) begin
      value = random_config();
      write_shadows(value);
      config_before  = active;
      config_pending = value;
      copy_seen      = 1'b0;
      traffic_on     = step[0];
      // the reset pin may fall before, during or after the CONTROL access
      fork
        begin
          repeat (6) @(posedge pclk);
          apb_access(1'b1, ADDR_CONTROL, 32'h1, 4'b1111, read_data, refused);
        end
        begin
          #(step * 1667);
          fork
            if (hit_apb) apb_reset(hit_core ? 4 : reset_cycles);
            if (hit_core) core_reset(reset_cycles);
          join
        end
      join
      wait_apb_open();
      wait_not_busy(300);
      traffic_on = 1'b0;

      // outcome
      if (hit_core && !hit_apb && !copy_seen && active !== value) begin
        $error("request pending over a core reset was not served, step %0d", step);
        errors++;
      end
      if (!hit_core && active !== value && active !== config_before) begin
        $error("commit torn by APB reset, step %0d", step);
        errors++;
      end
      if (refused) begin
        refusals++;
        if (active !== config_before && !(hit_core && active === DEFAULTS)) begin
          $error("a refused commit changed the active set, step %0d", step);
          errors++;
        end
      end
      if (active === value) begin
        served_fresh++;
      end else begin
        kept_old++;
      end
      if (close_tri !== 1'b0 || close_vtx !== 1'b0 || bist_run !== 1'b0) begin
        $error("core side not idle after the handshake, step %0d", step);
        errors++;
      end
      check_shadows(value);

      // the next commit must work normally
      follow_up = random_config();
      config_before = active;
      commit(follow_up);
    end
    $display("reset during commit (apb %b, core %b, %0d cycles): %0d steps ended with the new set, %0d without, %0d refused",
             hit_apb, hit_core, reset_cycles, served_fresh, kept_old, refusals);
  endtask

  task automatic test_reset_during_bist(input logic hit_apb, input logic hit_core);
    logic [31:0] read_data;
    logic        refused;
    for (int step = 0; step < 50; step++) begin
      bist_pattern = 22'(step * 7919);
      fork
        begin
          repeat (6) @(posedge pclk);
          apb_access(1'b1, ADDR_CONTROL, 32'h2, 4'b1111, read_data, refused);
        end
        begin
          #(step * 1667);
          fork
            if (hit_apb) apb_reset(4);
            if (hit_core) core_reset(4);
          join
        end
      join
      wait_apb_open();
      wait_not_busy(300);
      if (close_tri !== 1'b0 || close_vtx !== 1'b0 || bist_run !== 1'b0) begin
        $error("core side not idle after a test was reset, step %0d", step);
        errors++;
      end
      bist_pattern = 22'h15_0001;
      apb_write(ADDR_CONTROL, 32'h2, 4'b1111, 1'b0);
      wait_not_busy(300);
      apb_check(ADDR_BIST_FAIL, {10'd0, bist_pattern});
    end
  endtask

  // a commit withdrawn by presetn before the copy is never carried out
  task automatic test_apb_reset_abandons_commit();
    config_t value;
    config_t follow_up;
    for (int step = 0; step < 6; step++) begin
      value = random_config();
      write_shadows(value);
      config_before  = active;
      config_pending = active;
      hold_busy = 1'b1;
      apb_write(ADDR_CONTROL, 32'h1, 4'b1111, 1'b0);
      repeat (step) @(posedge pclk);
      apb_reset(4);
      wait_apb_open();
      wait_not_busy(50);
      follow_up = random_config();
      write_shadows(follow_up);
      hold_busy = 1'b0;
      repeat (100) @(posedge clk);
      if (active !== config_before || close_tri !== 1'b0) begin
        $error("withdrawn commit was carried out, step %0d", step);
        errors++;
      end
      commit(follow_up);
    end
  endtask

  task automatic test_shadows_survive_apb_reset();
    config_t value;
    value = random_config();
    write_shadows(value);
    apb_reset(4);
    wait_apb_open();
    wait_not_busy(50);
    check_shadows(value);
    apb_reset(20);
    wait_apb_open();
    wait_not_busy(50);
    check_shadows(value);
  endtask

  task automatic test_traffic_commits();
    traffic_on = 1'b1;
    for (int i = 0; i < 40; i++) begin
      commit(random_config());
      bist_pattern = 22'($urandom);
      apb_write(ADDR_CONTROL, 32'h2, 4'b1111, 1'b0);
      wait_not_busy(200);
      apb_check(ADDR_BIST_FAIL, {10'd0, bist_pattern});
    end
    traffic_on = 1'b0;
  endtask

  initial begin
    config_before  = DEFAULTS;
    config_pending = DEFAULTS;

    // both resets at their minimum length
    repeat (3) @(posedge pclk);
    fork
      core_reset(4);
      apb_reset(4);
    join
    wait_apb_open();
    repeat (4) @(posedge pclk);
    checks_on = 1'b1;

    $display("test_reset_values");
    test_reset_values();
    $display("test_strobes");
    test_strobes();
    $display("test_errors");
    test_errors();
    $display("test_bist_results");
    test_bist_results();
    $display("measure_handshake");
    measure_handshake();
    $display("test_traffic_commits");
    test_traffic_commits();
    $display("test_apb_reset_abandons_commit");
    test_apb_reset_abandons_commit();
    $display("test_shadows_survive_apb_reset");
    test_shadows_survive_apb_reset();

    test_reset_during_commit(1'b1, 1'b0, 4);
    test_reset_during_commit(1'b0, 1'b1, 4);
    test_reset_during_commit(1'b0, 1'b1, 40);
    test_reset_during_commit(1'b1, 1'b1, 4);
    test_reset_during_bist(1'b1, 1'b0);
    test_reset_during_bist(1'b0, 1'b1);
    test_reset_during_bist(1'b1, 1'b1);

    // a core reset alone brings back the defaults
    core_reset(4);
    repeat (8) @(posedge clk);
    if (active !== DEFAULTS) begin
      $error("core reset left %h", active);
      errors++;
    end

    $display("%0d commits copied", copies);
    if (errors == 0) begin
      $display("PASS tb_apb_regs");
    end else begin
      $display("FAIL tb_apb_regs: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
