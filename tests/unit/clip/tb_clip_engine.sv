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
  localparam int QUEUE         = 10;
  localparam int BUFFER        = 24;
  localparam int POLYGONS      = 8;

  // context states, in the order of the engine's state type
  localparam logic [2:0] FREE   = 3'd0;
  localparam logic [2:0] LOAD   = 3'd1;
  localparam logic [2:0] WALK   = 3'd4;
  localparam logic [2:0] SETTLE = 3'd5;
  localparam logic [2:0] DONE   = 3'd6;

  localparam logic [2:0] NEAR     = 3'd0;
  localparam logic [2:0] FAR      = 3'd1;
  localparam logic [2:0] LEFT     = 3'd2;
  localparam logic [2:0] RIGHT    = 3'd3;
  localparam logic [2:0] BOTTOM   = 3'd4;
  localparam logic [2:0] NO_PLANE = 3'd7;

  localparam logic [31:0] MAX_FINITE = 32'h7F7F_FFFF;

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

  function automatic logic is_held(int index);
    return inputs[index][INPUT_W-2];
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

  // The engine's clock is gated by its registered busy flag, as in the
  // block, and the store runs on the free clock. The sender raises wake one
  // cycle ahead of a triangle that it offers to an idle engine.
  logic wake = 1'b0;
  logic root_enable;
  logic engine_clk;

  always_ff @(posedge clk) begin
    root_enable <= rst | busy | wake;
  end

  csu_clock_gate u_root_gate (
    .clk     (clk),
    .en      (root_enable),
    .test_en (1'b0),
    .gclk    (engine_clk)
  );

  csu_clip_engine u_dut (
    .clk            (engine_clk),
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
  int  beats_out = 0;
  int  ready_percent = 100;
  int  full_cycles = 0;
  bit  hold_output = 1'b0;

  function automatic void fail(string message);
    $error("%s", message);
    errors++;
  endfunction

  always @(posedge clk) begin
    if (!rst && clip_out_valid && clip_out_ready) begin
      beats_out++;
      if (current < 0) begin
        if (!outstanding.exists(int'(clip_out_seq))) begin
          fail($sformatf("polygon with unknown seq %0d", clip_out_seq));
        end else begin
          current      = outstanding[int'(clip_out_seq)];
          current_beat = 0;
          outstanding.delete(int'(clip_out_seq));
        end
      end
      if (current >= 0) begin
        automatic int expected_beats = beat_count(current);
        if (clip_out_tag !== tag_of(current) || clip_out_seq !== SEQ_W'(current)) begin
          fail($sformatf("triangle %0d beat %0d: tag %h seq %0d", current, current_beat,
                         clip_out_tag, clip_out_seq));
        end
        if (expected_beats == 0) begin
          if (!clip_out_none || !clip_out_last) begin
            fail($sformatf("triangle %0d: expected an empty polygon", current));
          end
        end else if (clip_out_none) begin
          fail($sformatf("triangle %0d: empty polygon, expected %0d vertices", current,
                         expected_beats));
        end else begin
          if (clip_out_vtx !== expected[first_beat[current] + current_beat]) begin
            fail($sformatf("triangle %0d vertex %0d: got %h expected %h", current, current_beat,
                           clip_out_vtx, expected[first_beat[current] + current_beat]));
          end
          if (clip_out_last !== (current_beat == expected_beats - 1)) begin
            fail($sformatf("triangle %0d vertex %0d: last flag %b", current, current_beat,
                           clip_out_last));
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

  // Output valid may never drop before its transfer, nor its beat change.
  logic              held_valid = 1'b0;
  logic [CVTX_W-1:0] held_vtx;
  logic [SEQ_W-1:0]  held_seq;
  logic [TAG_W-1:0]  held_tag;
  logic              held_last;
  logic              held_none;

  always @(posedge clk) begin
    if (held_valid && (!clip_out_valid || clip_out_vtx !== held_vtx || clip_out_seq !== held_seq
                       || clip_out_tag !== held_tag || clip_out_last !== held_last
                       || clip_out_none !== held_none)) begin
      fail("output changed while stalled");
    end
    held_valid <= clip_out_valid & ~clip_out_ready & ~rst;
    held_vtx   <= clip_out_vtx;
    held_seq   <= clip_out_seq;
    held_tag   <= clip_out_tag;
    held_last  <= clip_out_last;
    held_none  <= clip_out_none;
  end

  // back-pressure, with long stops that fill every context
  int stop_left = 0;

  always @(negedge clk) begin
    if (hold_output) begin
      clip_out_ready <= 1'b0;
    end else if (stop_left > 0) begin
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
      fail("busy low with polygons outstanding");
    end
  end

  // ---------------------------------------------------------------- store port
  // The entry unit writes on even cycles and the datapath on odd ones. An
  // entry write is for a loading context, and a datapath write for a
  // context that waits for it. No loop read meets a slot whose intersection
  // is still on its way.
  logic [127:0] slot_pending;
  int           store_jobs [CONTEXTS];
  logic [2:0]   state_before [CONTEXTS];
  logic         read_before;

  always @(posedge engine_clk) begin
    if (rst) begin
      slot_pending = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        store_jobs[c] = 0;
      end
    end else begin
      if (u_dut.entry_write && u_dut.write_valid) begin
        fail("store: entry unit and datapath deliver in one cycle");
      end
      if (u_dut.entry_write && !u_dut.even) begin
        fail("store: entry unit writes on an odd cycle");
      end
      if (u_dut.write_valid && u_dut.even) begin
        fail("store: datapath delivers on an even cycle");
      end
      if (u_dut.entry_write && u_dut.contexts[u_dut.entry_context].state != LOAD) begin
        fail($sformatf("store: entry write for context %0d in state %0d", u_dut.entry_context,
                       u_dut.contexts[u_dut.entry_context].state));
      end
      if (cs_ren && slot_pending[cs_raddr]) begin
        fail($sformatf("store: loop reads slot %h before its intersection lands", cs_raddr));
      end

      if (u_dut.queue_push && !u_dut.step_evaluate.emit) begin
        slot_pending[{u_dut.step_evaluate.context_id, u_dut.queue_entry.destination[3:0]}] = 1'b1;
        store_jobs[u_dut.step_evaluate.context_id]++;
      end
      if (u_dut.write_valid && !u_dut.write_final) begin
        if (!(u_dut.contexts[u_dut.write_context].state inside {WALK, SETTLE, DONE})
            || store_jobs[u_dut.write_context] == 0) begin
          fail($sformatf("store: intersection for context %0d in state %0d with no job",
                         u_dut.write_context, u_dut.contexts[u_dut.write_context].state));
        end
        slot_pending[u_dut.write_address] = 1'b0;
        store_jobs[u_dut.write_context]--;
      end

      // a context is free only once no intersection for its slots is left
      for (int c = 0; c < CONTEXTS; c++) begin
        if (state_before[c] != FREE && u_dut.contexts[c].state == FREE && store_jobs[c] != 0) begin
          fail($sformatf("context %0d freed with %0d intersections for its slots in flight", c,
                         store_jobs[c]));
        end
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      state_before[c] = u_dut.contexts[c].state;
    end
  end

  // ---------------------------------------------------------------- job queue
  // Entries are held from the push until the datapath has taken both end
  // points, in push order. Every job runs from the inside vertex, whose
  // distance to the pass plane is not negative, to the outside one.
  logic [QUEUE-1:0] queue_held;
  int               queue_oldest;
  int               queue_most;
  int               waiting_most;
  int               queue_wraps;

  always @(posedge engine_clk) begin
    if (rst) begin
      queue_held   = '0;
      queue_oldest = 0;
    end else begin
      if (u_dut.queue_count > QUEUE || u_dut.queue_waiting > u_dut.queue_count) begin
        fail($sformatf("job queue: %0d held, %0d waiting", u_dut.queue_count,
                       u_dut.queue_waiting));
      end
      if (u_dut.queue_write >= QUEUE || u_dut.queue_read >= QUEUE) begin
        fail($sformatf("job queue: pointer out of range, write %0d read %0d", u_dut.queue_write,
                       u_dut.queue_read));
      end
      queue_most   = (int'(u_dut.queue_count) > queue_most) ? int'(u_dut.queue_count) : queue_most;
      waiting_most = (int'(u_dut.queue_waiting) > waiting_most) ? int'(u_dut.queue_waiting) : waiting_most;

      if (u_dut.job_start && !queue_held[u_dut.queue_read]) begin
        fail($sformatf("job queue: job started from free entry %0d", u_dut.queue_read));
      end
      if (u_dut.operands_taken) begin
        if (int'(u_dut.operand_entry) != queue_oldest || !queue_held[u_dut.operand_entry]) begin
          fail($sformatf("job queue: entry %0d released, oldest is %0d", u_dut.operand_entry,
                         queue_oldest));
        end
        queue_held[u_dut.operand_entry] = 1'b0;
        queue_oldest = (queue_oldest + 1) % QUEUE;
      end
      if (u_dut.queue_push) begin
        if (queue_held[u_dut.queue_write]) begin
          fail($sformatf("job queue: push over held entry %0d", u_dut.queue_write));
        end
        if (u_dut.queue_entry.inside_distance[31] || !u_dut.queue_entry.outside_distance[31]) begin
          fail($sformatf("job: inside distance %h, outside distance %h",
                         u_dut.queue_entry.inside_distance, u_dut.queue_entry.outside_distance));
        end
        queue_held[u_dut.queue_write] = 1'b1;
        if (u_dut.queue_write == QUEUE - 1) begin
          queue_wraps++;
        end
      end
    end
  end

  // ---------------------------------------------------------------- output buffer
  // An entry is allocated only while free, an intersection lands only in an
  // entry that waits for it, and the head leaves only when written.
  logic [BUFFER-1:0] buffer_held;
  logic [BUFFER-1:0] buffer_waiting;
  int                buffer_most;
  int                buffer_wraps;
  int                polygon_most;
  int                polygon_full_cycles;

  always @(posedge engine_clk) begin
    if (rst) begin
      buffer_held    = '0;
      buffer_waiting = '0;
    end else begin
      if (u_dut.buffer_count > BUFFER) begin
        fail($sformatf("output buffer: %0d entries", u_dut.buffer_count));
      end
      if (u_dut.polygon_count > POLYGONS) begin
        fail($sformatf("polygon list: %0d entries", u_dut.polygon_count));
      end
      buffer_most  = (int'(u_dut.buffer_count) > buffer_most) ? int'(u_dut.buffer_count) : buffer_most;
      polygon_most = (int'(u_dut.polygon_count) > polygon_most) ? int'(u_dut.polygon_count) : polygon_most;
      if (u_dut.polygon_count == POLYGONS) begin
        polygon_full_cycles++;
      end

      if (u_dut.buffer_pop) begin
        if (!buffer_held[u_dut.buffer_read] || buffer_waiting[u_dut.buffer_read]) begin
          fail($sformatf("output buffer: entry %0d leaves unwritten", u_dut.buffer_read));
        end
        buffer_held[u_dut.buffer_read] = 1'b0;
        if (u_dut.buffer_read == BUFFER - 1) begin
          buffer_wraps++;
        end
      end
      if (u_dut.land) begin
        if (u_dut.land_index >= BUFFER || !buffer_held[u_dut.land_index]
            || !buffer_waiting[u_dut.land_index]) begin
          fail($sformatf("output buffer: intersection lands in entry %0d", u_dut.land_index));
        end else begin
          buffer_waiting[u_dut.land_index] = 1'b0;
        end
      end
      if (u_dut.allocate_cross) begin
        if (u_dut.cross_index >= BUFFER || buffer_held[u_dut.cross_index]) begin
          fail($sformatf("output buffer: entry %0d allocated while held", u_dut.cross_index));
        end else begin
          buffer_held[u_dut.cross_index]    = 1'b1;
          buffer_waiting[u_dut.cross_index] = 1'b1;
        end
      end
      if (u_dut.allocate_kept || u_dut.allocate_none) begin
        if (u_dut.kept_index >= BUFFER || buffer_held[u_dut.kept_index]) begin
          fail($sformatf("output buffer: entry %0d allocated while held", u_dut.kept_index));
        end else begin
          buffer_held[u_dut.kept_index] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- on the plane
  // Each intersection leaves with the clipped coordinate on its plane, that
  // plane's distance +0.0, and on a guard plane the opposite distance 2 g w,
  // saturated at the largest finite value.
  function automatic logic [31:0] doubled(input logic [31:0] value);
    if (value[30:23] == 8'd0) begin
      return 32'd0;
    end
    if (value[30:23] == 8'd254) begin
      return MAX_FINITE;
    end
    return {1'b0, value[30:23] + 8'd1, value[22:0]};
  endfunction

  function automatic logic [31:0] word_of(input logic [383:0] data, input int index);
    return data[32*index +: 32];
  endfunction

  int saturated_planes = 0;

  always @(posedge engine_clk) begin
    if (!rst && u_dut.write_valid) begin
      automatic logic [383:0] data   = u_dut.write_data;
      automatic logic [2:0]   plane  = u_dut.u_datapath.vertex_23.plane;
      automatic int           axis   = (plane == LEFT || plane == RIGHT) ? 0 : 1;
      automatic logic [31:0]  coordinate = word_of(data, axis);
      automatic logic [31:0]  opposite;
      automatic bit           negative = (plane == LEFT || plane == BOTTOM);
      automatic bit           on_plane;

      if (plane == NEAR) begin
        on_plane = (word_of(data, 2) == 32'd0);
      end else if (plane == FAR) begin
        on_plane = (word_of(data, 2) == word_of(data, 3));
      end else begin
        opposite = word_of(data, 6 + (negative ? plane + 1 : plane - 1));
        on_plane = (opposite == doubled(coordinate))
                 & ((coordinate[30:23] == 8'd0) ? (coordinate == 32'd0)
                                                : (coordinate[31] == negative));
        if (opposite == MAX_FINITE) begin
          saturated_planes++;
        end
      end
      if (plane > 3'd5 || word_of(data, 6 + plane) != 32'd0 || !on_plane) begin
        fail($sformatf("intersection off plane %0d: %h", plane, data));
      end
    end
  end

  // ---------------------------------------------------------------- tags
  // A context may take a new triangle while the beats of its previous
  // polygon still wait in the buffer or at the stopped output.
  int  occupant [CONTEXTS];
  bit  seq_in_flight [256];
  int  reloads_buffered = 0;
  int  reloads_at_output = 0;

  always @(posedge engine_clk) begin
    if (rst) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        occupant[c] = -1;
      end
      for (int s = 0; s < 256; s++) begin
        seq_in_flight[s] = 1'b0;
      end
    end else begin
      if (clip_out_valid && clip_out_ready && clip_out_last) begin
        seq_in_flight[clip_out_seq] = 1'b0;
      end
      if (u_dut.accept) begin
        automatic int previous = occupant[u_dut.free_context];
        if (previous >= 0 && seq_in_flight[previous]) begin
          if (clip_out_valid && clip_out_seq == SEQ_W'(previous)) begin
            reloads_at_output++;
          end else begin
            reloads_buffered++;
          end
        end
        occupant[u_dut.free_context] = int'(clip_in_seq);
        seq_in_flight[clip_in_seq] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- passes
  int dry_passes = 0;
  int dry_discards = 0;
  int nine_vertex_polygons = 0;
  int no_plane_only = 0;
  int no_plane_after_pass = 0;

  always @(posedge engine_clk) begin
    if (!rst && u_dut.step_evaluate_valid && u_dut.step_evaluate.closing) begin
      if (u_dut.step_evaluate.dry) begin
        dry_passes++;
        if (u_dut.result_none) begin
          dry_discards++;
        end
      end
      if (u_dut.step_evaluate.emit && !u_dut.result_none && u_dut.count_next == 4'd9) begin
        nine_vertex_polygons++;
      end
    end
    if (!rst && u_dut.walk_select && u_dut.contexts[u_dut.ready_context].plane == NO_PLANE) begin
      if (u_dut.contexts[u_dut.ready_context].list[11:0] == 12'h210
          && u_dut.contexts[u_dut.ready_context].count == 4'd3) begin
        no_plane_only++;
      end else begin
        no_plane_after_pass++;
      end
    end
  end

  // ---------------------------------------------------------------- clock gates
  // Every gated register is loaded once for each item that needs it, and no
  // gate opens while the engine is idle.
  logic [QUEUE-1:0]  queue_gate;
  logic [BUFFER-1:0] buffer_gate;
  int corner_loads, buffer_loads, queue_loads, input_loads, out_loads;
  int vertex_loads, record_loads, position_loads;
  int reads, accepts, job_starts, operand_releases;

  for (genvar e = 0; e < QUEUE; e++) begin : g_queue_gate
    assign queue_gate[e] = u_dut.g_queue[e].u_gate.en;
  end

  for (genvar e = 0; e < BUFFER; e++) begin : g_buffer_gate
    assign buffer_gate[e] = u_dut.g_buffer[e].u_gate.en;
  end

  task automatic clear_gate_counts();
    corner_loads = 0; buffer_loads = 0; queue_loads = 0; input_loads = 0; out_loads = 0;
    vertex_loads = 0; record_loads = 0; position_loads = 0;
    reads = 0; accepts = 0; job_starts = 0; operand_releases = 0;
    vertices_out = 0;
    beats_out = 0;
  endtask

  always @(posedge engine_clk) begin
    if (rst) begin
      read_before = 1'b0;
      clear_gate_counts();
    end else begin
      if (u_dut.u_corner_gate.en !== read_before) begin
        fail("corner register loaded without a store read ahead of it, or not loaded after one");
      end
      read_before = cs_ren;
      corner_loads     += int'(u_dut.u_corner_gate.en);
      buffer_loads     += $countones(buffer_gate);
      queue_loads      += $countones(queue_gate);
      input_loads      += int'(u_dut.u_input_gate.en);
      out_loads        += int'(u_dut.u_out_gate.en);
      vertex_loads     += int'(u_dut.u_entry.u_gate_1.en);
      record_loads     += int'(u_dut.u_datapath.g_job_record[0].u_gate.en);
      position_loads   += int'(u_dut.u_datapath.u_gate_19.en);
      reads            += int'(cs_ren);
      accepts          += int'(u_dut.accept);
      job_starts       += int'(u_dut.job_start);
      operand_releases += int'(u_dut.operands_taken);
      if ($countones(buffer_gate) > 2 || $countones(queue_gate) > 1) begin
        fail("more than two buffer entries or one queue entry loaded in a cycle");
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && !busy
        && (u_dut.u_corner_gate.en || u_dut.u_out_gate.en || u_dut.u_input_gate.en
            || (|queue_gate) || (|buffer_gate) || u_dut.u_entry.at != '0
            || u_dut.u_datapath.job_at != '0 || u_dut.u_entry.u_gate_1.en)) begin
      fail("clock gate open while the engine is idle");
    end
  end

  task automatic check_gate_counts(string name);
    if (corner_loads != reads || buffer_loads != vertices_out || out_loads != beats_out
        || queue_loads != job_starts || job_starts != operand_releases
        || record_loads != job_starts || position_loads != job_starts
        || input_loads != accepts || vertex_loads != 3 * accepts) begin
      fail($sformatf("%s: gated loads against items: corner %0d/%0d reads, buffer %0d/%0d vertices",
                     name, corner_loads, reads, buffer_loads, vertices_out));
      fail($sformatf("%s: output %0d/%0d beats, queue %0d/%0d jobs, %0d released", name, out_loads,
                     beats_out, queue_loads, job_starts, operand_releases));
      fail($sformatf("%s: record %0d, position %0d, input %0d/%0d, entry %0d", name, record_loads,
                     position_loads, input_loads, accepts, vertex_loads));
    end
    clear_gate_counts();
  endtask

  // ---------------------------------------------------------------- progress
  // An engine that holds work with the output open must move within a few
  // hundred cycles.
  int still_cycles = 0;

  always @(posedge clk) begin
    if (rst || hold_output || !busy || (clip_out_valid && clip_out_ready) || u_dut.accept
        || u_dut.write_valid || u_dut.entry_write || u_dut.walk_step) begin
      still_cycles = 0;
    end else begin
      still_cycles++;
      if (still_cycles == 2000) begin
        fail("engine busy and making no progress");
        $fatal(1, "deadlock");
      end
    end
  end

  // ---------------------------------------------------------------- stimulus
  task automatic send(int index, int valid_percent);
    // Inputs change 1 ps after the rising edge, clear of the gated clocks.
    while ($urandom_range(99) >= valid_percent) begin
      @(posedge clk);
    end
    #1;
    if (!root_enable) begin
      wake = 1'b1;
      @(posedge clk);
      #1;
    end
    clip_in_vtx   = inputs[index][3*VTX_W-1:0];
    clip_in_tag   = tag_of(index);
    clip_in_seq   = SEQ_W'(index);
    clip_in_valid = 1'b1;
    wake          = 1'b0;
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

  task automatic set_config(int index);
    if (config_of(index) != {cfg_gb_y, cfg_gb_x}) begin
      drain();
      cfg_gb_x = config_of(index)[31:0];
      cfg_gb_y = config_of(index)[63:32];
    end
  endtask

  task automatic run(string name, bit stress_only, int valid_percent, output int cycles,
                     output int vertices);
    automatic int start_vertices = 0;
    automatic int start_time;
    @(posedge clk);
    start_time = int'($time / 834);
    for (int i = 0; i < triangle_count; i++) begin
      if (stress_only && !is_stress(i)) begin
        continue;
      end
      set_config(i);
      send(i, valid_percent);
    end
    drain();
    cycles   = int'($time / 834) - start_time;
    vertices = vertices_out - start_vertices;
    check_gate_counts(name);
  endtask

  // Offers the held-output triangles of one size class with the output
  // stopped, until the engine takes no more, then opens the output.
  task automatic held_run(string name, bit larger, int limit, output int taken,
                          output int polygons, output int entries);
    automatic int sent = 0;
    automatic int quiet = 0;
    hold_output = 1'b1;
    polygon_most = 0;
    buffer_most  = 0;
    @(posedge clk);
    fork
      begin
        for (int i = 0; i < triangle_count && sent < limit; i++) begin
          if (is_held(i) && (beat_count(i) > 3) == larger) begin
            set_config(i);
            send(i, 100);
            sent++;
          end
        end
      end
    join_none
    while (quiet < 300 && sent < limit) begin
      @(posedge clk);
      quiet = u_dut.accept ? 0 : quiet + 1;
    end
    repeat (300) @(posedge clk);
    taken    = sent;
    polygons = polygon_most;
    entries  = buffer_most;
    hold_output = 1'b0;
    wait fork;
    drain();
    check_gate_counts(name);
  endtask

  int cycles;
  int vertices;
  int taken;
  int polygons;
  int entries;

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
    run("stress", 1'b1, 100, cycles, vertices);
    $display("tb_clip_engine: stress stream, %0d vertices in %0d cycles, %0.2f cycles per clipped vertex",
             vertices, cycles, real'(cycles) / real'(vertices));
    if (cycles > 2 * vertices) begin
      fail("stress stream slower than one clipped vertex every two cycles");
    end

    // everything at full rate, then with gaps and back-pressure
    run("full rate", 1'b0, 100, cycles, vertices);
    $display("tb_clip_engine: all %0d triangles at full rate, %0d vertices in %0d cycles",
             triangle_count, vertices, cycles);
    ready_percent = 50;
    run("gaps", 1'b0, 60, cycles, vertices);
    ready_percent = 20;
    run("long stops", 1'b0, 100, cycles, vertices);

    // output stopped until every context, the polygon list or the buffer is full
    ready_percent = 100;
    held_run("held, small polygons", 1'b0, 1000, taken, polygons, entries);
    $display("tb_clip_engine: output held, %0d small polygons taken, polygon list %0d, buffer %0d",
             taken, polygons, entries);
    if (polygons != POLYGONS) begin
      fail("the polygon list never filled while the output was held");
    end
    held_run("held, large polygons", 1'b1, 1000, taken, polygons, entries);
    $display("tb_clip_engine: output held, %0d large polygons taken, polygon list %0d, buffer %0d",
             taken, polygons, entries);
    if (entries < BUFFER - 2) begin
      fail("the output buffer never filled while the output was held");
    end

    // reset with every context and the buffer in use, then a clean run
    hold_output = 1'b1;
    begin
      automatic int sent = 0;
      for (int i = 0; i < triangle_count && sent < 12; i++) begin
        if (is_held(i)) begin
          set_config(i);
          send(i, 100);
          sent++;
        end
      end
    end
    repeat (40) @(posedge clk);
    #1;
    rst = 1'b1;
    outstanding.delete();
    current = -1;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    hold_output = 1'b0;
    repeat (2) @(posedge clk);
    if (busy || clip_out_valid || u_dut.buffer_count != 0 || u_dut.polygon_count != 0
        || u_dut.queue_count != 0 || !(&u_dut.context_free)) begin
      fail("engine not idle after a reset in mid-flight");
    end
    held_run("after reset", 1'b0, 1000, taken, polygons, entries);
    repeat (10) @(posedge clk);

    $display("tb_clip_engine: %0d polygons checked, %0d cycles with every context taken",
             polygons_done, full_cycles);
    $display("tb_clip_engine: job queue held %0d (%0d waiting) at most and wrapped %0d times",
             queue_most, waiting_most, queue_wraps);
    $display("tb_clip_engine: buffer wrapped %0d times, polygon list full for %0d cycles",
             buffer_wraps, polygon_full_cycles);
    $display("tb_clip_engine: contexts reloaded behind their polygon, %0d in the buffer, %0d at the output",
             reloads_buffered, reloads_at_output);
    $display("tb_clip_engine: dry passes %0d (%0d ending the polygon), nine-vertex polygons %0d",
             dry_passes, dry_discards, nine_vertex_polygons);
    $display("tb_clip_engine: no-plane passes %0d alone and %0d after a cut, %0d saturated guard distances",
             no_plane_only, no_plane_after_pass, saturated_planes);
    if (full_cycles == 0) begin
      fail("the contexts never all filled");
    end
    if (reloads_buffered == 0 || reloads_at_output == 0) begin
      fail("no context was reloaded while its previous polygon was still leaving");
    end
    if (dry_passes == dry_discards || dry_discards == 0 || nine_vertex_polygons == 0
        || no_plane_only == 0 || no_plane_after_pass == 0 || saturated_planes == 0) begin
      fail("a pass kind of the review cases was never seen");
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
