// ============================================================================
// tb_classifier.sv : classifier decisions against the reference model
// ============================================================================
`timescale 1ps/1ps
module tb_classifier;
  import csu_pkg::*;

  localparam int MAX_VECTORS = 16384;
  localparam int WORD_W      = 2 + 64 + TAG_W + 3 * VTX_W;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #417 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // ---------------------------------------------------------------- vectors
  logic [WORD_W-1:0] vectors [MAX_VECTORS];
  int                vector_count;
  string             vector_file;

  function automatic logic [1:0] expected_class(int index);
    return vectors[index][WORD_W-1 -: 2];
  endfunction

  function automatic logic [63:0] expected_config(int index);
    return vectors[index][TAG_W + 3*VTX_W +: 64];
  endfunction

  // ---------------------------------------------------------------- device
  logic [31:0]        cfg_gb_x;
  logic [31:0]        cfg_gb_y;
  logic               fetch_valid;
  logic               fetch_ready;
  logic [3*VTX_W-1:0] fetch_vtx;
  logic [TAG_W-1:0]   fetch_tag;
  logic               cls_valid;
  logic               cls_ready;
  logic               cls_clip;
  logic [3*VTX_W-1:0] cls_vtx;
  logic [TAG_W-1:0]   cls_tag;
  logic               busy;

  csu_classifier u_dut (
    .clk         (clk),
    .rst         (rst),
    .cfg_gb_x    (cfg_gb_x),
    .cfg_gb_y    (cfg_gb_y),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_vtx   (fetch_vtx),
    .fetch_tag   (fetch_tag),
    .cls_valid   (cls_valid),
    .cls_ready   (cls_ready),
    .cls_clip    (cls_clip),
    .cls_vtx     (cls_vtx),
    .cls_tag     (cls_tag),
    .busy        (busy)
  );

  // ---------------------------------------------------------------- expected stream
  int expected_index [$];
  int errors = 0;
  int received = 0;
  int stall_cycles = 0;
  int ready_percent = 100;
  int valid_percent = 100;

  always @(posedge clk) begin
    if (!rst && cls_valid && cls_ready) begin
      received++;
      if (expected_index.size() == 0) begin
        $error("unexpected output, tag %h", cls_tag);
        errors++;
      end else begin
        automatic int index = expected_index.pop_front();
        automatic logic [WORD_W-1:0] word = vectors[index];
        if (cls_vtx !== word[3*VTX_W-1:0] || cls_tag !== word[3*VTX_W +: TAG_W]
            || cls_clip !== (expected_class(index) == 2'd3)) begin
          $error("vector %0d: got clip %b tag %h, expected class %0d tag %h",
                 index, cls_clip, cls_tag, expected_class(index), word[3*VTX_W +: TAG_W]);
          errors++;
        end
      end
    end
    if (!rst && cls_valid && !cls_ready) begin
      stall_cycles++;
    end
  end

  // Output valid may never drop before its transfer, nor its data change.
  logic               held_valid = 1'b0;
  logic [3*VTX_W-1:0] held_vtx;
  logic [TAG_W-1:0]   held_tag;
  logic               held_clip;

  always @(posedge clk) begin
    held_valid <= cls_valid & ~cls_ready & ~rst;
    held_vtx   <= cls_vtx;
    held_tag   <= cls_tag;
    held_clip  <= cls_clip;
    if (held_valid && (!cls_valid || cls_vtx !== held_vtx || cls_tag !== held_tag
                       || cls_clip !== held_clip)) begin
      $error("output changed while stalled");
      errors++;
    end
  end

  always @(posedge clk) begin
    cls_ready <= ($urandom_range(99) < ready_percent);
  end

  // busy must cover every triangle inside the unit
  always @(posedge clk) begin
    if (!rst && !busy && expected_index.size() != 0) begin
      $error("busy low with %0d triangles outstanding", expected_index.size());
      errors++;
    end
  end

  // ---------------------------------------------------------------- stimulus
  task automatic send(int index);
    fetch_vtx   <= vectors[index][3*VTX_W-1:0];
    fetch_tag   <= vectors[index][3*VTX_W +: TAG_W];
    fetch_valid <= 1'b1;
    // ready is stable from the falling edge to the next rising edge
    do begin
      @(negedge clk);
    end while (!fetch_ready);
    @(posedge clk);
    fetch_valid <= 1'b0;
    if (expected_class(index) >= 2'd2) begin
      expected_index.push_back(index);
    end
  endtask

  task automatic drain();
    while (expected_index.size() != 0 || busy) begin
      @(posedge clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "vectors.hex";
    end
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = '1;
    end
    $readmemh(vector_file, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count] != '1) begin
      vector_count++;
    end
    if (vector_count == 0) begin
      $fatal(1, "no vectors in %s", vector_file);
    end

    fetch_valid = 1'b0;
    fetch_vtx   = '0;
    fetch_tag   = '0;
    cfg_gb_x    = expected_config(0)[31:0];
    cfg_gb_y    = expected_config(0)[63:32];
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // full rate, then random gaps and back-pressure
    for (int pass = 0; pass < 3; pass++) begin
      automatic int start_cycle = cycle;
      ready_percent = (pass == 0) ? 100 : (pass == 1) ? 60 : 25;
      valid_percent = (pass == 0) ? 100 : 70;
      for (int i = 0; i < vector_count; i++) begin
        if (expected_config(i) != {cfg_gb_y, cfg_gb_x}) begin
          drain();
          cfg_gb_x = expected_config(i)[31:0];
          cfg_gb_y = expected_config(i)[63:32];
        end
        while ($urandom_range(99) >= valid_percent) begin
          @(posedge clk);
        end
        send(i);
      end
      drain();
      cfg_gb_x = expected_config(0)[31:0];
      cfg_gb_y = expected_config(0)[63:32];

      // At full rate one triangle enters every cycle, apart from the drain at
      // each change of configuration.
      if (pass == 0) begin
        $display("tb_classifier: %0d triangles in %0d cycles at full rate",
                 vector_count, cycle - start_cycle);
        if (cycle - start_cycle > vector_count + 64) begin
          $error("full-rate stream took %0d cycles", cycle - start_cycle);
          errors++;
        end
      end
    end
    repeat (4) @(posedge clk);

    $display("tb_classifier: %0d vectors three times, %0d triangles out, %0d stalled cycles",
             vector_count, received, stall_cycles);
    if (errors == 0) begin
      $display("PASS tb_classifier");
    end else begin
      $display("FAIL tb_classifier: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
