// ============================================================================
// tb_clip_engine.sv : clip engine polygons against the reference model
// ============================================================================
`timescale 1ps/1ps
module tb_clip_engine;
  import csu_pkg::*;

  localparam int MAX_TRIANGLES = 4096;
  localparam int MAX_VERTICES  = 40960;
  localparam int INPUT_W       = 488;
  localparam int CONTEXTS      = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #417 clk = ~clk;

  // ---------------------------------------------------------------- vectors
  logic [INPUT_W-1:0] inputs [MAX_TRIANGLES];
  logic [CVTX_W-1:0]  expected [MAX_VERTICES];
  int                 first_beat [MAX_TRIANGLES];
  int                 triangle_count;
  string              folder;

  function automatic int beat_count(int index);
    return int'(inputs[index][INPUT_W-3 -: 4]);
  endfunction

  function automatic logic is_stress(int index);
    return inputs[index][INPUT_W-1];
  endfunction

  function automatic logic [63:0] config_of(int index);
    return inputs[index][TAG_W + 3*VTX_W +: 64];
  endfunction

  function automatic logic [TAG_W-1:0] tag_of(int index);
    return inputs[index][3*VTX_W +: TAG_W];
  endfunction

  // ---------------------------------------------------------------- device
  logic [31:0]        cfg_gb_x;
  logic [31:0]        cfg_gb_y;
  logic               clip_in_valid;
  logic               clip_in_ready;
  logic [3*VTX_W-1:0] clip_in_vtx;
  logic [TAG_W-1:0]   clip_in_tag;
  logic [SEQ_W-1:0]   clip_in_seq;
  logic               clip_out_valid;
  logic               clip_out_ready;
  logic [CVTX_W-1:0]  clip_out_vtx;
  logic               clip_out_last;
  logic               clip_out_none;
  logic [TAG_W-1:0]   clip_out_tag;
  logic [SEQ_W-1:0]   clip_out_seq;
  logic               cs_ren;
  logic [6:0]         cs_raddr;
  logic               cs_wen;
  logic [6:0]         cs_waddr;
  logic [383:0]       cs_wdata;
  logic [383:0]       cs_rdata;
  logic               busy;

  csu_clip_engine u_dut (
    .clk            (clk),
    .rst            (rst),
    .test_en        (1'b0),
    .cfg_gb_x       (cfg_gb_x),
    .cfg_gb_y       (cfg_gb_y),
    .clip_in_valid  (clip_in_valid),
    .clip_in_ready  (clip_in_ready),
    .clip_in_vtx    (clip_in_vtx),
    .clip_in_tag    (clip_in_tag),
    .clip_in_seq    (clip_in_seq),
    .clip_out_valid (clip_out_valid),
    .clip_out_ready (clip_out_ready),
    .clip_out_vtx   (clip_out_vtx),
    .clip_out_last  (clip_out_last),
    .clip_out_none  (clip_out_none),
    .clip_out_tag   (clip_out_tag),
    .clip_out_seq   (clip_out_seq),
    .cs_ren         (cs_ren),
    .cs_raddr       (cs_raddr),
    .cs_wen         (cs_wen),
    .cs_waddr       (cs_waddr),
    .cs_wdata       (cs_wdata),
    .cs_rdata       (cs_rdata),
    .busy           (busy)
  );

  for (genvar b = 0; b < 6; b++) begin : g_store
    csu_sram_clip u_ram (
      .clk        (clk),
      .ren        (cs_ren),
      .raddr      (cs_raddr),
      .wen        (cs_wen),
      .waddr      (cs_waddr),
      .wdata      (cs_wdata[b*64 +: 64]),
      .rdata      (cs_rdata[b*64 +: 64]),
      .bist_en    (1'b0),
      .bist_ren   (1'b0),
      .bist_raddr (7'd0),
      .bist_wen   (1'b0),
      .bist_waddr (7'd0),
      .bist_wdata (64'd0)
    );
  end

  // ---------------------------------------------------------------- checker
  int  errors = 0;
  int  outstanding [int];
  int  current = -1;
  int  current_beat = 0;
  int  polygons_done = 0;
  int  vertices_out = 0;
  int  ready_percent = 100;
  int  full_cycles = 0;

  always @(posedge clk) begin
    if (!rst && clip_out_valid && clip_out_ready) begin
      if (current < 0) begin
        if (!outstanding.exists(int'(clip_out_seq))) begin
          $error("polygon with unknown seq %0d", clip_out_seq);
          errors++;
        end else begin
          current      = outstanding[int'(clip_out_seq)];
          current_beat = 0;
          outstanding.delete(int'(clip_out_seq));
        end
      end
      if (current >= 0) begin
        automatic int expected_beats = beat_count(current);
        if (clip_out_tag !== tag_of(current) || clip_out_seq !== SEQ_W'(current)) begin
          $error("triangle %0d beat %0d: tag %h seq %0d", current, current_beat,
                 clip_out_tag, clip_out_seq);
          errors++;
        end
        if (expected_beats == 0) begin
          if (!clip_out_none || !clip_out_last) begin
            $error("triangle %0d: expected an empty polygon", current);
            errors++;
          end
        end else if (clip_out_none) begin
          $error("triangle %0d: empty polygon, expected %0d vertices", current, expected_beats);
          errors++;
        end else begin
          if (clip_out_vtx !== expected[first_beat[current] + current_beat]) begin
            $error("triangle %0d vertex %0d: got %h expected %h", current, current_beat,
                   clip_out_vtx, expected[first_beat[current] + current_beat]);
            errors++;
          end
          if (clip_out_last !== (current_beat == expected_beats - 1)) begin
            $error("triangle %0d vertex %0d: last flag %b", current, current_beat, clip_out_last);
            errors++;
          end
          vertices_out++;
        end
        current_beat++;
        if (clip_out_last) begin
          current = -1;
          polygons_done++;
        end
      end
    end
  end

  // Output valid may never drop before its transfer, nor its data change.
  logic              held_valid = 1'b0;
  logic [CVTX_W-1:0] held_vtx;
  logic [SEQ_W-1:0]  held_seq;
  logic              held_last;

  always @(posedge clk) begin
    if (held_valid && (!clip_out_valid || clip_out_vtx !== held_vtx || clip_out_seq !== held_seq
                       || clip_out_last !== held_last)) begin
      $error("output changed while stalled");
      errors++;
    end
    held_valid <= clip_out_valid & ~clip_out_ready & ~rst;
    held_vtx   <= clip_out_vtx;
    held_seq   <= clip_out_seq;
    held_last  <= clip_out_last;
  end

  // back-pressure, with long stops that fill every context
  int stop_left = 0;

  always @(negedge clk) begin
    if (stop_left > 0) begin
      stop_left--;
      clip_out_ready <= 1'b0;
    end else if (ready_percent < 100 && $urandom_range(999) < 4) begin
      stop_left = 60 + $urandom_range(200);
      clip_out_ready <= 1'b0;
    end else begin
      clip_out_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // all contexts taken
  always @(posedge clk) begin
    if (!rst && !clip_in_ready && !u_dut.input_valid) begin
      full_cycles++;
    end
    if (!rst && !busy && (outstanding.size() != 0 || current >= 0)) begin
      $error("busy low with polygons outstanding");
      errors++;
    end
  end

  // ---------------------------------------------------------------- stimulus
  task automatic send(int index, int valid_percent);
    // Inputs change 1 ps after the rising edge, clear of the gated clocks.
    while ($urandom_range(99) >= valid_percent) begin
      @(posedge clk);
    end
    #1;
    clip_in_vtx   = inputs[index][3*VTX_W-1:0];
    clip_in_tag   = tag_of(index);
    clip_in_seq   = SEQ_W'(index);
    clip_in_valid = 1'b1;
    do begin
      @(negedge clk);
    end while (!clip_in_ready);
    @(posedge clk);
    #1;
    clip_in_valid = 1'b0;
    outstanding[index % 256] = index;
  endtask

  task automatic drain();
    while (outstanding.size() != 0 || current >= 0 || busy) begin
      @(posedge clk);
    end
  endtask

  task automatic run(bit stress_only, int valid_percent, output int cycles, output int vertices);
    automatic int start_vertices = vertices_out;
    automatic int start_time;
    @(posedge clk);
    start_time = int'($time / 834);
    for (int i = 0; i < triangle_count; i++) begin
      if (stress_only && !is_stress(i)) begin
        continue;
      end
      if (config_of(i) != {cfg_gb_y, cfg_gb_x}) begin
        drain();
        cfg_gb_x = config_of(i)[31:0];
        cfg_gb_y = config_of(i)[63:32];
      end
      send(i, valid_percent);
    end
    drain();
    cycles   = int'($time / 834) - start_time;
    vertices = vertices_out - start_vertices;
  endtask

  int cycles;
  int vertices;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    for (int i = 0; i < MAX_TRIANGLES; i++) begin
      inputs[i] = '1;
    end
    $readmemh({folder, "/inputs.hex"}, inputs);
    $readmemh({folder, "/expect.hex"}, expected);
    triangle_count = 0;
    while (triangle_count < MAX_TRIANGLES && inputs[triangle_count] != '1) begin
      first_beat[triangle_count] = (triangle_count == 0) ? 0
                                 : first_beat[triangle_count-1] + beat_count(triangle_count-1);
      triangle_count++;
    end
    if (triangle_count == 0) begin
      $fatal(1, "no vectors in %s", folder);
    end

    clip_in_valid = 1'b0;
    clip_in_vtx   = '0;
    clip_in_tag   = '0;
    clip_in_seq   = '0;
    cfg_gb_x      = config_of(0)[31:0];
    cfg_gb_y      = config_of(0)[63:32];
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (2) @(posedge clk);

    // stress stream at full rate
    ready_percent = 100;
    run(1'b1, 100, cycles, vertices);
    $display("tb_clip_engine: stress stream, %0d vertices in %0d cycles, %0.2f cycles per clipped vertex",
             vertices, cycles, real'(cycles) / real'(vertices));

    // everything at full rate, then with gaps and back-pressure
    run(1'b0, 100, cycles, vertices);
    $display("tb_clip_engine: all %0d triangles at full rate, %0d vertices in %0d cycles",
             triangle_count, vertices, cycles);
    ready_percent = 50;
    run(1'b0, 60, cycles, vertices);
    ready_percent = 20;
    run(1'b0, 100, cycles, vertices);
    repeat (10) @(posedge clk);

    $display("tb_clip_engine: %0d polygons checked, %0d cycles with every context taken",
             polygons_done, full_cycles);
    if (full_cycles == 0) begin
      $error("the contexts never all filled");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_clip_engine");
    end else begin
      $display("FAIL tb_clip_engine: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // a hung engine ends the run
  initial begin
    #2000000000;
    $fatal(1, "timeout");
  end

endmodule
