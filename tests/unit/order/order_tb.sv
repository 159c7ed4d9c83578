// ============================================================================
// order_tb.sv : intake, reorder and output queue ordering testbench
// ============================================================================
module order_tb;

  import csu_pkg::SETUP_LATENCY;
  import order_test_pkg::*;

  parameter int PIPE_COUNT = 3;

  localparam int LATENCY_LIMIT = 48;
  localparam int CYCLE_LIMIT   = 400000;

  // ==========================================================================
  // Clock, reset and test selection
  // ==========================================================================
  logic   clk = 1'b0;
  logic   rst = 1'b1;
  longint cycle = 0;
  string  test_name;
  int     seed;
  int     errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("FAIL too many errors");
      $finish;
    end
  endfunction

  // ==========================================================================
  // Units under test and their neighbours
  // ==========================================================================
  logic         vtx_valid = 1'b0;
  logic         vtx_ready;
  logic [143:0] vtx_data = '0;
  logic         tri_valid = 1'b0;
  logic         tri_ready;
  logic [63:0]  tri_data = '0;
  logic         ras_valid;
  logic         ras_ready = 1'b1;
  logic [767:0] ras_data;
  logic         port_open = 1'b0;

  logic         fetch_valid;
  logic         fetch_ready;
  logic [383:0] fetch_vtx;
  logic [33:0]  fetch_tag;
  logic         cls_valid;
  logic         cls_ready;
  logic         cls_clip;
  logic [383:0] cls_vtx;
  logic [33:0]  cls_tag;
  logic         clip_in_valid;
  logic         clip_in_ready;
  logic [383:0] clip_in_vtx;
  logic [33:0]  clip_in_tag;
  logic [7:0]   clip_in_seq;
  logic         clip_out_valid;
  logic         clip_out_ready;
  logic [191:0] clip_out_vtx;
  logic         clip_out_last;
  logic         clip_out_none;
  logic [33:0]  clip_out_tag;
  logic [7:0]   clip_out_seq;

  logic [PIPE_COUNT-1:0]     disp_valid;
  logic [616:0]              disp_tri;
  logic [PIPE_COUNT-1:0]     pipe_ready;
  logic [PIPE_COUNT-1:0]     pkt_valid;
  logic [PIPE_COUNT*7-1:0]   pkt_slot;
  logic [PIPE_COUNT-1:0]     pkt_cull;
  logic [PIPE_COUNT*768-1:0] pkt_data;
  logic [PIPE_COUNT-1:0]     pkt_next_valid;
  logic [PIPE_COUNT*7-1:0]   pkt_next_slot;
  logic [PIPE_COUNT-1:0]     pkt_next_cull;
  logic [PIPE_COUNT-1:0]     pipe_busy;

  logic         slot_free;
  logic [6:0]   slot_free_id;
  logic         retire_rd;
  logic [7:0]   retire_seq;
  logic         retire_valid;
  logic [63:0]  retire_desc;
  logic [8:0]   desc_tail;
  logic [8:0]   retire_ptr;
  logic         desc_update;
  logic [7:0]   desc_update_seq;
  logic [63:0]  desc_update_data;
  logic [8:0]   clip_count;
  logic         adm_clip_busy;
  logic [7:0]   adm_backlog;

  logic [3:0]    pc_ce;
  logic [3:0]    pc_we;
  logic [31:0]   pc_addr;
  logic [511:0]  pc_wdata;
  logic [511:0]  pc_rdata;
  logic [1:0]    dq_ce;
  logic [1:0]    dq_we;
  logic [13:0]   dq_addr;
  logic [127:0]  dq_wdata;
  logic [127:0]  dq_rdata;
  logic [1:0]    pq_ce;
  logic [1:0]    pq_we;
  logic [11:0]   pq_addr;
  logic [1535:0] pq_wdata;
  logic [1535:0] pq_rdata;

  logic intake_busy;
  logic cls_busy;
  logic clip_busy;
  logic reorder_busy;
  logic oq_busy;

  // unit clock gates, enabled as in the top level, stand-ins included
  logic                  en_intake_q;
  logic                  en_cls_q;
  logic                  en_clip_q;
  logic                  en_reorder_q;
  logic                  en_oq_q;
  logic [PIPE_COUNT-1:0] en_pipe_q;
  logic                  gclk_intake;
  logic                  gclk_cls;
  logic                  gclk_clip;
  logic                  gclk_reorder;
  logic                  gclk_oq;
  logic [PIPE_COUNT-1:0] gclk_pipe;

  always @(posedge clk) begin
    en_intake_q  <= rst | vtx_valid | tri_valid | intake_busy;
    en_cls_q     <= rst | intake_busy | cls_busy;
    en_clip_q    <= rst | reorder_busy | clip_busy;
    en_reorder_q <= rst | cls_busy | clip_busy | reorder_busy | oq_busy;
    en_oq_q      <= rst | reorder_busy | (|pipe_busy) | oq_busy;
    for (int p = 0; p < PIPE_COUNT; p++) begin
      en_pipe_q[p] <= rst | reorder_busy | pipe_busy[p];
    end
  end

  csu_clock_gate u_cg_intake  (.clk(clk), .en(en_intake_q),  .test_en(1'b0), .gclk(gclk_intake));
  csu_clock_gate u_cg_cls     (.clk(clk), .en(en_cls_q),     .test_en(1'b0), .gclk(gclk_cls));
  csu_clock_gate u_cg_clip    (.clk(clk), .en(en_clip_q),    .test_en(1'b0), .gclk(gclk_clip));
  csu_clock_gate u_cg_reorder (.clk(clk), .en(en_reorder_q), .test_en(1'b0), .gclk(gclk_reorder));
  csu_clock_gate u_cg_oq      (.clk(clk), .en(en_oq_q),      .test_en(1'b0), .gclk(gclk_oq));

  for (genvar p = 0; p < PIPE_COUNT; p++) begin : g_pipe_gate
    csu_clock_gate u_cg_pipe (.clk(clk), .en(en_pipe_q[p]), .test_en(1'b0), .gclk(gclk_pipe[p]));
  end

  csu_intake #(
    .PIPE_COUNT (PIPE_COUNT)
  ) u_intake (
    .clk           (clk),
    .clk_g         (gclk_intake),
    .rst           (rst),
    .test_en       (1'b0),
    .port_open     (port_open),
    .close_vtx     (1'b0),
    .close_tri     (1'b0),
    .vtx_valid     (vtx_valid),
    .vtx_ready     (vtx_ready),
    .vtx_data      (vtx_data),
    .tri_valid     (tri_valid),
    .tri_ready     (tri_ready),
    .tri_data      (tri_data),
    .cls_busy      (cls_busy),
    .adm_clip_busy (adm_clip_busy),
    .adm_backlog   (adm_backlog),
    .pc_ce         (pc_ce),
    .pc_we         (pc_we),
    .pc_addr       (pc_addr),
    .pc_wdata      (pc_wdata),
    .pc_rdata      (pc_rdata),
    .fetch_valid   (fetch_valid),
    .fetch_ready   (fetch_ready),
    .fetch_vtx     (fetch_vtx),
    .fetch_tag     (fetch_tag),
    .busy          (intake_busy)
  );

  order_classifier_model u_classifier (
    .clk         (gclk_cls),
    .rst         (rst),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_vtx   (fetch_vtx),
    .fetch_tag   (fetch_tag),
    .cls_valid   (cls_valid),
    .cls_ready   (cls_ready),
    .cls_clip    (cls_clip),
    .cls_vtx     (cls_vtx),
    .cls_tag     (cls_tag),
    .busy        (cls_busy)
  );

  logic [31:0] clip_seed;
  logic [7:0]  clip_latency_min = 8'd6;
  logic [7:0]  clip_latency_span = 8'd40;
  logic        clip_beat_gaps = 1'b1;
  logic        clip_early_free = 1'b0;

  // fixed clip latency by serial, where a directed test sets one
  int          clip_latency_of [1024];
  logic [7:0]  clip_latency_used;
  logic [7:0]  clip_span_used;

  always_comb begin
    clip_latency_used = clip_latency_min;
    clip_span_used    = clip_latency_span;
    if (clip_latency_of[int'(clip_in_tag[9:0])] >= 0) begin
      clip_latency_used = 8'(clip_latency_of[int'(clip_in_tag[9:0])]);
      clip_span_used    = 8'd0;
    end
  end

  order_clip_model u_clip (
    .clk            (gclk_clip),
    .rst            (rst),
    .seed           (clip_seed),
    .latency_min    (clip_latency_used),
    .latency_span   (clip_span_used),
    .beat_gaps      (clip_beat_gaps),
    .early_free     (clip_early_free),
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
    .busy           (clip_busy)
  );

  csu_reorder #(
    .PIPE_COUNT (PIPE_COUNT)
  ) u_reorder (
    .clk              (gclk_reorder),
    .rst              (rst),
    .test_en          (1'b0),
    .cls_busy         (cls_busy),
    .clip_busy        (clip_busy),
    .cls_valid        (cls_valid),
    .cls_ready        (cls_ready),
    .cls_clip         (cls_clip),
    .cls_vtx          (cls_vtx),
    .cls_tag          (cls_tag),
    .clip_in_valid    (clip_in_valid),
    .clip_in_ready    (clip_in_ready),
    .clip_in_vtx      (clip_in_vtx),
    .clip_in_tag      (clip_in_tag),
    .clip_in_seq      (clip_in_seq),
    .clip_out_valid   (clip_out_valid),
    .clip_out_ready   (clip_out_ready),
    .clip_out_vtx     (clip_out_vtx),
    .clip_out_last    (clip_out_last),
    .clip_out_none    (clip_out_none),
    .clip_out_tag     (clip_out_tag),
    .clip_out_seq     (clip_out_seq),
    .disp_valid       (disp_valid),
    .disp_tri         (disp_tri),
    .pipe_ready       (pipe_ready),
    .slot_free        (slot_free),
    .slot_free_id     (slot_free_id),
    .retire_rd        (retire_rd),
    .retire_seq       (retire_seq),
    .retire_valid     (retire_valid),
    .retire_desc      (retire_desc),
    .desc_tail        (desc_tail),
    .retire_ptr       (retire_ptr),
    .desc_update      (desc_update),
    .desc_update_seq  (desc_update_seq),
    .desc_update_data (desc_update_data),
    .clip_count       (clip_count),
    .dq_ce            (dq_ce),
    .dq_we            (dq_we),
    .dq_addr          (dq_addr),
    .dq_wdata         (dq_wdata),
    .dq_rdata         (dq_rdata),
    .busy             (reorder_busy)
  );

  for (genvar p = 0; p < PIPE_COUNT; p++) begin : g_pipe
    order_pipe_model u_pipe (
      .clk        (gclk_pipe[p]),
      .rst        (rst),
      .disp_valid (disp_valid[p]),
      .disp_tri   (disp_tri),
      .ready      (pipe_ready[p]),
      .pkt_valid  (pkt_valid[p]),
      .pkt_slot   (pkt_slot[p*7 +: 7]),
      .pkt_cull   (pkt_cull[p]),
      .pkt_data   (pkt_data[p*768 +: 768]),
      .pkt_next_valid (pkt_next_valid[p]),
      .pkt_next_slot  (pkt_next_slot[p*7 +: 7]),
      .pkt_next_cull  (pkt_next_cull[p]),
      .busy       (pipe_busy[p])
    );
  end

  csu_output_queue #(
    .PIPE_COUNT (PIPE_COUNT)
  ) u_output_queue (
    .clk              (gclk_oq),
    .rst              (rst),
    .test_en          (1'b0),
    .port_open        (port_open),
    .pkt_valid        (pkt_valid),
    .pkt_slot         (pkt_slot),
    .pkt_cull         (pkt_cull),
    .pkt_data         (pkt_data),
    .pkt_next_valid   (pkt_next_valid),
    .pkt_next_slot    (pkt_next_slot),
    .pkt_next_cull    (pkt_next_cull),
    .slot_free        (slot_free),
    .slot_free_id     (slot_free_id),
    .retire_rd        (retire_rd),
    .retire_seq       (retire_seq),
    .retire_valid     (retire_valid),
    .retire_desc      (retire_desc),
    .desc_tail        (desc_tail),
    .retire_ptr       (retire_ptr),
    .desc_update      (desc_update),
    .desc_update_seq  (desc_update_seq),
    .desc_update_data (desc_update_data),
    .clip_count       (clip_count),
    .adm_clip_busy    (adm_clip_busy),
    .adm_backlog      (adm_backlog),
    .ras_valid        (ras_valid),
    .ras_ready        (ras_ready),
    .ras_data         (ras_data),
    .pq_ce            (pq_ce),
    .pq_we            (pq_we),
    .pq_addr          (pq_addr),
    .pq_wdata         (pq_wdata),
    .pq_rdata         (pq_rdata),
    .busy             (oq_busy)
  );

  // ---------------------------------------------------------------- memories
  logic [3:0] pc_active;
  logic [1:0] dq_active;
  logic [1:0] pq_active;

  for (genvar b = 0; b < 4; b++) begin : g_pc
    order_ram_model #(.WIDTH(128), .DEPTH(256)) u_ram (
      .clk    (clk),
      .ce     (pc_ce[b]),
      .we     (pc_we[b]),
      .addr   (pc_addr[8*b +: 8]),
      .wdata  (pc_wdata[128*b +: 128]),
      .rdata  (pc_rdata[128*b +: 128]),
      .active (pc_active[b])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : g_dq
    order_ram_model #(.WIDTH(64), .DEPTH(128)) u_ram (
      .clk    (clk),
      .ce     (dq_ce[b]),
      .we     (dq_we[b]),
      .addr   (dq_addr[7*b +: 7]),
      .wdata  (dq_wdata[64*b +: 64]),
      .rdata  (dq_rdata[64*b +: 64]),
      .active (dq_active[b])
    );
    order_ram_model #(.WIDTH(768), .DEPTH(64)) u_pq (
      .clk    (clk),
      .ce     (pq_ce[b]),
      .we     (pq_we[b]),
      .addr   (pq_addr[6*b +: 6]),
      .wdata  (pq_wdata[768*b +: 768]),
      .rdata  (pq_rdata[768*b +: 768]),
      .active (pq_active[b])
    );
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Items wait in two queues and are offered from a given cycle on. The
  // ports are independent, so the interleaving comes from the units.
  logic [143:0] vtx_items [$];
  longint       vtx_not_before [$];
  logic [63:0]  tri_items [$];
  longint       tri_not_before [$];

  int          tri_gap_percent = 0;
  int          vtx_gap_percent = 0;
  int          ras_low_percent = 0;
  logic [31:0] drive_random = 32'h1234_5679;

  function automatic int chance(int percent);
    drive_random = xorshift(drive_random);
    return int'(drive_random % 100) < percent;
  endfunction

  always @(posedge clk) begin
    if (vtx_valid && vtx_ready) begin
      vtx_valid <= 1'b0;
    end
    if (tri_valid && tri_ready) begin
      tri_valid <= 1'b0;
    end
    if ((!vtx_valid || vtx_ready) && vtx_items.size() != 0 && vtx_not_before[0] <= cycle + 1
        && !chance(vtx_gap_percent)) begin
      vtx_valid <= 1'b1;
      vtx_data  <= vtx_items.pop_front();
      void'(vtx_not_before.pop_front());
    end
    if ((!tri_valid || tri_ready) && tri_items.size() != 0 && tri_not_before[0] <= cycle + 1
        && !chance(tri_gap_percent)) begin
      tri_valid <= 1'b1;
      tri_data  <= tri_items.pop_front();
      void'(tri_not_before.pop_front());
    end
    ras_ready <= !chance(ras_low_percent);
  end

  // ==========================================================================
  // Reference and checks
  // ==========================================================================
  logic [127:0] cache [1024];
  int           accepted = 0;
  int           rejected = 0;
  longint       accept_cycle [int];
  logic [33:0]  accepted_tag [int];
  int           packets_expected [int];

  logic [767:0] expect_data [$];
  int           expect_number [$];
  bit           expect_clipped [$];
  bit           expect_last [$];

  // latency, as the top-level testbench measures it
  longint clip_done = -1;
  int     stats_last = -1;
  int     latency_max = -1;
  int     latency_min = 1000;
  int     latency_min_number = -1;
  int     latency_count = 0;
  bit     latency_enforced = 1'b1;
  bit     timing_required = 1'b1;
  int     sent = 0;

  // shared-resource events that the directed tests must reach
  int same_edge_hits = 0;
  int earlier_edge_hits = 0;
  int rewrite_hits = 0;
  longint last_vtx_cycle [1024];
  longint last_read_cycle [1024];

  function automatic logic [191:0] with_weights(logic [127:0] v, int k);
    logic [31:0] b1;
    logic [31:0] b2;
    b1 = k == 1 ? 32'h3F80_0000 : 32'd0;
    b2 = k == 2 ? 32'h3F80_0000 : 32'd0;
    return {b2, b1, v};
  endfunction

  task automatic take_triangle(logic [63:0] t);
    logic [383:0] vtx;
    logic [191:0] v [3];
    logic [33:0]  tag;
    int           number;
    int           n;
    int           count;
    logic [191:0] p0;
    logic [191:0] previous;
    logic [191:0] current;

    tag    = t[63:30];
    number = accepted;
    accept_cycle[number] = cycle;
    accepted_tag[number] = tag;
    if (int'(tag[26:0]) != number) begin
      fail($sformatf("stimulus serial %0d out of step with %0d", tag[26:0], number));
    end
    for (int k = 0; k < 3; k++) begin
      int slot;
      slot = int'(t[10*k +: 10]);
      vtx[128*k +: 128] = cache[slot];
      v[k] = with_weights(cache[slot], k);
      if (vtx_valid && vtx_ready && int'(vtx_data[137:128]) == slot) begin
        same_edge_hits++;
      end else if (last_vtx_cycle[slot] == cycle - 1) begin
        earlier_edge_hits++;
      end
      last_read_cycle[slot] = cycle;
    end
    accepted++;

    count = 0;
    if (tag[TAG_REJECT]) begin
      rejected++;
    end else if (!tag[TAG_CLIP]) begin
      if (!culled(tag, v[2])) begin
        expect_data.push_back(packet(tag, v[0], v[1], v[2]));
        expect_number.push_back(number);
        expect_clipped.push_back(1'b0);
        expect_last.push_back(1'b1);
        count = 1;
      end
    end else begin
      n = polygon_size(tag);
      for (int i = 2; i < n; i++) begin
        p0       = polygon_vertex(vtx, tag, 0);
        previous = polygon_vertex(vtx, tag, i - 1);
        current  = polygon_vertex(vtx, tag, i);
        if (!culled(tag, current)) begin
          expect_data.push_back(packet(tag, p0, previous, current));
          expect_number.push_back(number);
          expect_clipped.push_back(1'b1);
          expect_last.push_back(1'b0);
          count++;
        end
      end
      if (count != 0) begin
        expect_last[expect_last.size() - 1] = 1'b1;
      end
    end
    packets_expected[number] = count;
  endtask

  function automatic int triangle_class(int number);
    if (accepted_tag[number][TAG_REJECT]) begin
      return 0;
    end
    return accepted_tag[number][TAG_CLIP] ? 2 : 1;
  endfunction

  task automatic take_packet(logic [767:0] data);
    int number;
    int latency;
    bit clipped;
    bit last;

    if (expect_data.size() == 0) begin
      fail($sformatf("packet with tag %h beyond the expected ones", data[33:0]));
      return;
    end
    number  = expect_number.pop_front();
    clipped = expect_clipped.pop_front();
    last    = expect_last.pop_front();
    if (data !== expect_data.pop_front()) begin
      fail($sformatf("packet of triangle %0d differs (seen tag %h)", number, data[33:0]));
    end
    sent++;

    if (number != stats_last) begin
      for (int t = stats_last + 1; t < number; t++) begin
        if (triangle_class(t) == 2) begin
          clip_done = cycle;
        end
      end
      if (!clipped && accept_cycle[number] > clip_done) begin
        latency = int'(cycle - accept_cycle[number]);
        latency_count++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency < latency_min) begin
          latency_min = latency;
          latency_min_number = number;
        end
        if (latency_enforced && latency > LATENCY_LIMIT) begin
          fail($sformatf("triangle %0d took %0d cycles (accepted at %0d)", number, latency,
                         accept_cycle[number]));
        end
      end
    end
    if (last && clipped) begin
      clip_done = cycle;
    end
    stats_last = number;
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      // a triangle sees the vertices accepted at earlier edges only
      if (tri_valid && tri_ready) begin
        take_triangle(tri_data);
      end
      if (vtx_valid && vtx_ready) begin
        if (last_read_cycle[int'(vtx_data[137:128])] == cycle - 1) begin
          rewrite_hits++;
        end
        cache[int'(vtx_data[137:128])] = vtx_data[127:0];
        last_vtx_cycle[int'(vtx_data[137:128])] = cycle;
      end
      if (ras_valid && ras_ready) begin
        take_packet(ras_data);
      end
      if (ras_valid === 1'bx || tri_ready === 1'bx || vtx_ready === 1'bx) begin
        fail("port control unknown");
      end
    end
  end

  // ---------------------------------------------------------------- coverage
  int cover_buffered_write = 0;
  int cover_forwarded_read = 0;
  int cover_rewrite_dropped = 0;
  int cover_pool_collision = 0;
  int cover_held_packet = 0;
  int cover_vertex_waits = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (u_reorder.u_ring.pend_valid[0] || u_reorder.u_ring.pend_valid[1]) begin
        cover_buffered_write++;
      end
      if (retire_valid && u_reorder.u_ring.forward_valid) begin
        cover_forwarded_read++;
      end
      if (u_reorder.u_ring.update_held && u_reorder.u_ring.bank_update == 2'b00
          && (u_reorder.u_ring.update_served || u_reorder.u_ring.update_retired)) begin
        cover_rewrite_dropped++;
      end
      if (u_output_queue.take_stored && u_output_queue.room && !u_output_queue.read_go) begin
        cover_pool_collision++;
      end
      if (u_output_queue.out_valid[0] && !u_output_queue.out_closed[0] && !u_output_queue.out_valid[1]) begin
        cover_held_packet++;
      end
      if (u_intake.vtx_count != 2'd0 && !u_intake.vtx_pop) begin
        cover_vertex_waits++;
      end
    end
  end

  // ==========================================================================
  // Ordering protocol checks
  // ==========================================================================
  bit descriptor_check = 1'b0;
  bit reservation_check = 1'b0;

  // ---------------------------------------------------------------- descriptor shadow
  // A read returns what was last written for its sequence number before the
  // read was issued. A rewrite entering in the read's own cycle is patched
  // later by the output queue, so it is not yet expected here.
  logic [63:0] shadow_desc [256];
  bit          shadow_read_valid = 1'b0;
  logic [7:0]  shadow_read_seq;
  logic [63:0] shadow_read_desc;
  int          descriptor_reads = 0;

  always @(posedge gclk_reorder) begin
    if (rst) begin
      shadow_read_valid = 1'b0;
    end else if (descriptor_check) begin
      if (retire_valid) begin
        if (!shadow_read_valid) begin
          fail("descriptor read data without a read");
        end else if (retire_desc !== shadow_read_desc) begin
          fail($sformatf("descriptor read of sequence %0d gave %h, last written %h", shadow_read_seq,
                         retire_desc, shadow_read_desc));
        end
        descriptor_reads++;
      end
      shadow_read_valid = retire_rd;
      shadow_read_seq   = retire_seq;
      shadow_read_desc  = shadow_desc[retire_seq];
      if (u_reorder.taken_valid) begin
        shadow_desc[u_reorder.taken_seq] = u_reorder.taken_held;
      end
      if (u_reorder.fan_end) begin
        shadow_desc[u_reorder.clip_out_seq] = u_reorder.fanned_desc;
      end
    end
  end

  // ---------------------------------------------------------------- read forwarding
  int forward_target = -1;
  int forward_target_hits = 0;
  int forward_buffer_reads = 0;

  always @(posedge gclk_reorder) begin
    if (!rst && retire_rd && u_reorder.u_ring.pend_valid[retire_seq[0]]
        && u_reorder.u_ring.pend_seq[retire_seq[0]] == retire_seq) begin
      forward_buffer_reads++;
      if (int'(retire_seq) == forward_target) begin
        forward_target_hits++;
        $display("INFO cycle %0d: sequence %0d, two after the clipped one, read from the bank %0d write buffer",
                 cycle, retire_seq, retire_seq[0]);
      end
    end
  end

  // ---------------------------------------------------------------- held rewrite
  int     wrap_target = -1;
  int     wrap_retired_drops = 0;
  int     wrap_served_drops = 0;
  longint held_since = 0;

  bit     held_done = 1'b0;
  logic   [7:0] held_done_seq;

  always @(posedge gclk_reorder) begin
    if (!rst) begin
      // a rewrite whose read was served or whose descriptor retired must go
      if (held_done && u_reorder.u_ring.update_held && u_reorder.u_ring.update_held_seq == held_done_seq) begin
        fail($sformatf("rewrite of sequence %0d still held after its read was served or it retired",
                       held_done_seq));
      end
      held_done     = u_reorder.u_ring.update_held && !u_reorder.u_ring.update_valid
                    && (u_reorder.u_ring.update_served || u_reorder.u_ring.update_retired);
      held_done_seq = u_reorder.u_ring.update_held_seq;
      if (u_reorder.fan_end) begin
        held_since = cycle + 1;
      end
      if (u_reorder.u_ring.update_held && !u_reorder.u_ring.update_valid
          && u_reorder.u_ring.bank_update == 2'b00
          && int'(u_reorder.u_ring.update_held_seq) == wrap_target) begin
        if (u_reorder.u_ring.update_served) begin
          wrap_served_drops++;
        end else if (u_reorder.u_ring.update_retired) begin
          wrap_retired_drops++;
          $display("INFO cycle %0d: rewrite of sequence %0d dropped at its retirement after %0d cycles held",
                   cycle, wrap_target, cycle - held_since + 1);
        end
      end
    end
  end

  // ---------------------------------------------------------------- reservations
  int reserved_held = 0;
  int reservation_holds = 0;
  int free_slots_least = 128;

  always @(posedge gclk_reorder) begin
    if (rst) begin
      reserved_held = 0;
    end else if (reservation_check) begin
      int free_slots;
      free_slots = $countones(u_reorder.u_slots.free_map[0]) + $countones(u_reorder.u_slots.free_map[1]);
      if (free_slots < free_slots_least) begin
        free_slots_least = free_slots;
      end
      if (free_slots < reserved_held) begin
        fail($sformatf("%0d free slots for %0d reserved ones", free_slots, reserved_held));
      end
      if (u_reorder.fan_want && !u_reorder.free_valid[u_reorder.fan_bank]) begin
        fail($sformatf("fanned triangle of sequence %0d waits for a free slot in bank %0d",
                       u_reorder.clip_out_seq, u_reorder.fan_bank));
      end
      if (cls_valid && !cls_clip && !u_reorder.fan_want && u_reorder.pipe_any && u_reorder.ring_room
          && u_reorder.free_valid[u_reorder.tail_bank] && !u_reorder.open_unclipped[u_reorder.tail_bank]) begin
        reservation_holds++;
      end
      if (u_reorder.clip_go) begin
        reserved_held += 7;
      end
      if (u_reorder.fan_go) begin
        reserved_held--;
      end
      if (u_reorder.fan_end) begin
        reserved_held -= 7 - int'(u_reorder.fan_total);
      end
    end
  end

  // ---------------------------------------------------------------- slot rows
  // Every dispatch takes the lowest free row of its bank. A slot released by
  // the output queue returns one cycle late, so it can be taken again by a
  // dispatch two reorder cycles after its release.
  bit         row_used [2][64];
  bit         released_valid = 1'b0;
  logic [6:0] released_slot;
  int         slot_dispatches = 0;

  always @(posedge gclk_reorder) begin
    if (rst) begin
      foreach (row_used[b, r]) row_used[b][r] = 1'b0;
      released_valid = 1'b0;
    end else begin
      if (|disp_valid) begin
        int slot;
        int lowest;

        slot   = int'(disp_tri[616:610]);
        lowest = -1;
        for (int r = 63; r >= 0; r--) begin
          if (!row_used[slot % 2][r]) lowest = r;
        end
        if (slot / 2 != lowest) begin
          fail($sformatf("dispatch took slot %0d, row %0d of bank %0d, where row %0d is the lowest free",
                         slot, slot / 2, slot % 2, lowest));
        end
        row_used[slot % 2][slot / 2] = 1'b1;
        slot_dispatches++;
      end

      if (released_valid) begin
        if (!row_used[released_slot[0]][released_slot[6:1]]) begin
          fail($sformatf("slot %0d released while free", released_slot));
        end
        row_used[released_slot[0]][released_slot[6:1]] = 1'b0;
      end
      released_valid = slot_free;
      released_slot  = slot_free_id;
    end
  end

  // ---------------------------------------------------------------- context reuse
  // The stand-in writes the owner's serial into every polygon vertex, so a
  // fanned triangle must carry the tag of that serial.
  int context_reuse_hits = 0;

  always @(posedge gclk_reorder) begin
    if (!rst && u_reorder.fan_go && clip_out_tag[26:0] !== clip_out_vtx[186:160]) begin
      fail($sformatf("fanned triangle of triangle %0d dispatched with the tag of triangle %0d",
                     clip_out_vtx[186:160], clip_out_tag[26:0]));
    end
  end

  always @(posedge gclk_clip) begin
    if (!rst && clip_in_valid && clip_in_ready && u_clip.sending
        && u_clip.free_index == u_clip.sending_context) begin
      context_reuse_hits++;
      if (context_reuse_hits <= 3) begin
        $display("INFO cycle %0d: triangle %0d takes context %0d while the fan still holds triangle %0d",
                 cycle, clip_in_tag[26:0], u_clip.free_index, u_clip.out_tag[26:0]);
      end
    end
  end

  // ---------------------------------------------------------------- trace
  longint trace_from = -1;
  longint trace_to = -1;

  always @(posedge clk) begin
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("T %0d tri %b%b %h vtx %b%b ok %b clip %b back %0d fit %b admit %b | cls %b%b clip %b | disp %b tail %0d rp %0d head %b/%0d kind %0d | pkt %b slot %0d | ras %b%b %h",
               cycle, tri_valid, tri_ready, tri_data[29:0], vtx_valid, vtx_ready,
               u_intake.u_admission.model_ok, adm_clip_busy, adm_backlog, u_intake.u_admission.fits,
               u_intake.admit, cls_valid, cls_ready, cls_clip, disp_valid, desc_tail, retire_ptr,
               u_output_queue.head_valid, u_output_queue.head_index, u_output_queue.head_kind,
               pkt_valid, u_output_queue.arrival_slot, ras_valid, ras_ready, ras_data[26:0]);
    end
  end

  // ==========================================================================
  // Stimulus builders
  // ==========================================================================
  logic [31:0] build_random = 32'h2468_ACE1;
  int          serial = 0;

  function automatic logic [31:0] next_random();
    build_random = xorshift(build_random);
    return build_random;
  endfunction

  function automatic void add_vertex(int slot, longint not_before = 0);
    logic [127:0] value;
    value = {next_random(), next_random(), next_random(), next_random()};
    vtx_items.push_back({6'd0, 10'(slot), value});
    vtx_not_before.push_back(not_before);
  endfunction

  // bank pattern 0 random, 1 three banks, 2 one bank
  function automatic void add_triangle(int pattern, int clip_percent, int reject_percent,
                                       int cull_percent, int polygon = -1,
                                       longint not_before = 0, int bank = -1);
    logic [9:0]  slot [3];
    logic [33:0] tag;
    int          first_bank;
    logic [31:0] r;

    r = next_random();
    first_bank = bank >= 0 ? bank : int'(r[1:0]);
    for (int k = 0; k < 3; k++) begin
      r = next_random();
      case (pattern)
        1:       slot[k] = {r[7:0], 2'(first_bank + k)};
        2:       slot[k] = {r[7:0], 2'(first_bank)};
        default: slot[k] = r[9:0];
      endcase
    end
    tag = {7'd0, 27'(serial)};
    serial++;
    r = next_random();
    if (int'(r % 100) < clip_percent) begin
      tag[TAG_CLIP] = 1'b1;
      r = next_random();
      tag[30:27] = polygon >= 0 ? 4'(polygon) : (r[3:0] == 4'd0 ? 4'd0 : 4'(3 + r[3:0] % 7));
    end else if (int'(next_random() % 100) < reject_percent) begin
      tag[TAG_REJECT] = 1'b1;
    end
    if (int'(next_random() % 100) < cull_percent) begin
      tag[TAG_CULL] = 1'b1;
    end
    tri_items.push_back({tag, slot[2], slot[1], slot[0]});
    tri_not_before.push_back(not_before);
  endfunction

  function automatic void preload_all();
    for (int s = 0; s < 1024; s++) begin
      add_vertex(s);
    end
  endfunction

  // ==========================================================================
  // Run control
  // ==========================================================================
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  longint drain_limit = CYCLE_LIMIT;

  task automatic drain();
    longint start;
    start = cycle;
    while (vtx_items.size() != 0 || tri_items.size() != 0 || vtx_valid || tri_valid
           || expect_data.size() != 0 || intake_busy || cls_busy || clip_busy
           || reorder_busy || oq_busy || (|pipe_busy)) begin
      @(posedge clk);
      if (cycle - start > drain_limit) begin
        fail($sformatf("no progress, %0d packets still expected", expect_data.size()));
        return;
      end
    end
  endtask

  // no macro is enabled and no unit is busy once the traffic has drained
  task automatic check_idle();
    for (int i = 0; i < 40; i++) begin
      @(posedge clk);
      if (pc_active != 4'd0 || dq_active != 2'd0 || pq_active != 2'd0) begin
        fail("a memory is enabled while the units are idle");
      end
      if (intake_busy || reorder_busy || oq_busy) begin
        fail("a unit reports busy while idle");
      end
    end
    foreach (row_used[b, r]) begin
      if (row_used[b][r]) fail($sformatf("slot %0d still held while idle", 2 * r + b));
    end
  endtask

  // accepted triangles per cycle between the given serial numbers
  function automatic real rate_between(int first, int last);
    return real'(last - first) / real'(accept_cycle[last] - accept_cycle[first]);
  endfunction

  // ---------------------------------------------------------------- tests
  task automatic run_random(int count, int clip_percent, int vertices_per_triangle);
    for (int i = 0; i < count; i++) begin
      for (int v = 0; v < vertices_per_triangle; v++) begin
        add_vertex(int'(next_random() % 1024));
      end
      add_triangle(0, clip_percent, 5, 30);
    end
    drain();
  endtask

  task automatic run_throughput();
    int   first;
    int   count;
    real  rate;
    real  goal;

    preload_all();
    drain();
    first = accepted;
    count = 3000;
    for (int i = 0; i < count; i++) begin
      add_triangle(1, 0, 0, 30);
    end
    drain();
    rate = rate_between(first + 500, first + count - 500);
    goal = PIPE_COUNT >= 3 ? 1.0 : real'(PIPE_COUNT) / 3.0;
    $display("FIGURE order_tri_per_cycle %0.4f pipes %0d", rate, PIPE_COUNT);
    if (rate < 0.99 * goal) begin
      fail($sformatf("throughput %0.4f below %0.4f", rate, goal));
    end
  endtask

  // case (a): an unbroken stream fills every stage before the pipes
  task automatic run_chain();
    preload_all();
    drain();
    for (int i = 0; i < 2000; i++) begin
      add_triangle(0, 0, 0, 0);
    end
    drain();
  endtask

  // case (b): three reads in one bank behind vertex writes to that bank
  task automatic run_one_bank();
    for (int i = 0; i < 1500; i++) begin
      int bank;
      bank = int'(i / 50) % 4;
      add_vertex({int'(next_random() % 256), 2'(bank)});
      if (i % 3 == 0) begin
        add_vertex({int'(next_random() % 256), 2'(bank)});
      end
      add_triangle(2, 0, 0, 20, -1, 0, bank);
    end
    drain();
  endtask

  // every triangle reads one bank three times behind a full vertex queue
  task automatic run_worst_front();
    for (int i = 0; i < 2000; i++) begin
      add_vertex({int'(next_random() % 256), 2'b00});
      add_vertex({int'(next_random() % 256), 2'b00});
      add_triangle(2, 0, 0, 0, -1, 0, 0);
    end
    drain();
  endtask

  // sparse clipped triangles, so that many triangles follow a retirement
  task automatic run_sparse_clips();
    for (int i = 0; i < 8000; i++) begin
      if (next_random() % 3 == 0) begin
        add_vertex(int'(next_random() % 1024));
      end
      add_triangle(0, 2, 3, 40);
    end
    drain();
  endtask

  // case (c): fanned and unclipped triangles alternate for the slots, then
  // a backlog is left behind the clipped triangle
  task automatic run_fan_backlog();
    preload_all();
    drain();
    for (int round = 0; round < 30; round++) begin
      add_triangle(0, 100, 0, 10, 9);
      for (int i = 0; i < 200; i++) begin
        add_triangle(1, 0, 0, 10);
      end
    end
    drain();
  endtask

  // same-edge and next-edge vertex writes against triangle reads in one bank
  task automatic run_shared();
    longint start;
    int     slot;

    preload_all();
    drain();
    for (int i = 0; i < 200; i++) begin
      wait_cycles(6);
      start = cycle + 4;
      slot  = int'(next_random() % 1024);
      case (i % 3)
        0: begin
          // vertex and triangle at the same edge: the old value is read
          add_vertex(slot, start);
          tri_items.push_back({{7'd0, 27'(serial)}, 10'(slot ^ 10'h4), 10'(slot ^ 10'h8), 10'(slot)});
          tri_not_before.push_back(start);
          serial++;
        end
        1: begin
          // vertex one edge ahead: the new value is read
          add_vertex(slot, start);
          tri_items.push_back({{7'd0, 27'(serial)}, 10'(slot), 10'(slot ^ 10'h4), 10'(slot ^ 10'h8)});
          tri_not_before.push_back(start + 1);
          serial++;
        end
        default: begin
          // slot rewritten one edge after its last reader is accepted
          tri_items.push_back({{7'd0, 27'(serial)}, 10'(slot ^ 10'h8), 10'(slot), 10'(slot)});
          tri_not_before.push_back(start);
          serial++;
          add_vertex(slot, start + 1);
          add_vertex(slot ^ 10'h8, start + 1);
        end
      endcase
    end
    drain();
    $display("INFO same-edge %0d, earlier-edge %0d, rewrite %0d", same_edge_hits, earlier_edge_hits,
             rewrite_hits);
    if (same_edge_hits < 60 || earlier_edge_hits < 60 || rewrite_hits < 60) begin
      fail("the shared-bank cases were not all reached");
    end
  endtask

  // ---------------------------------------------------------------- ordering counterexamples
  function automatic void add_clipped(int polygon, int latency);
    clip_latency_of[serial % 1024] = latency;
    add_triangle(1, 100, 0, 0, polygon);
  endfunction

  function automatic void add_unclipped(int count);
    for (int i = 0; i < count; i++) begin
      add_triangle(1, 0, 0, 0);
    end
  endfunction

  // A's context is taken by B while A's fanned triangle is still in the fan
  task automatic run_tag_copy();
    preload_all();
    drain();
    timing_required = 1'b0;
    drain_limit     = 20000;
    clip_early_free = 1'b1;
    clip_beat_gaps  = 1'b0;
    for (int n = 0; n <= 8; n++) begin
      for (int k = 0; k < 7; k++) begin
        add_clipped(9, 200);
      end
      add_unclipped(n);
      add_clipped(3, 0);
      add_clipped(3, 30);
      add_unclipped(10);
      drain();
    end
    $display("INFO context reused under a pending fanned triangle %0d times", context_reuse_hits);
    if (context_reuse_hits == 0) begin
      fail("no clipped triangle took a context whose fanned triangle was still pending");
    end
  endtask

  // younger packets fill the pool while the oldest clipped triangle clips
  task automatic run_slot_reservation();
    preload_all();
    drain();
    timing_required   = 1'b0;
    drain_limit       = 20000;
    reservation_check = 1'b1;
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < (round == 0 ? 1 : 8); k++) begin
        add_clipped(9, 250);
      end
      for (int i = 0; i < 200; i++) begin
        if (i % 16 == 15) begin
          add_clipped(9, 20);
        end else begin
          add_triangle(1, 0, 0, 0);
        end
      end
      drain();
    end
    $display("INFO unclipped triangle held back by the reservation in %0d cycles, fewest free slots %0d",
             reservation_holds, free_slots_least);
    if (reservation_holds == 0) begin
      fail("the reservation never held back an unclipped triangle");
    end
  endtask

  // an empty polygon's rewrite pushes a later allocation into a bank buffer
  task automatic run_read_forward();
    preload_all();
    drain();
    drain_limit      = 20000;
    descriptor_check = 1'b1;
    clip_beat_gaps   = 1'b0;
    for (int delay = 0; delay < 10; delay++) begin
      if (serial % 2 != 0) begin
        add_unclipped(1);
      end
      forward_target = (serial + 2) % 256;
      add_clipped(0, delay);
      add_unclipped(16);
      drain();
    end
    $display("INFO %0d descriptor reads checked, %0d from a write buffer, %0d of the target",
             descriptor_reads, forward_buffer_reads, forward_target_hits);
    if (forward_target_hits == 0) begin
      fail("no triangle two after a clipped one was read from a write buffer");
    end
  endtask

  // a rewrite held under a full-rate stream, across the wrap of the ring
  task automatic run_rewrite_wrap();
    if (PIPE_COUNT < 3) begin
      fail("a full-rate stream needs three pipes");
      return;
    end
    preload_all();
    drain();
    drain_limit      = 20000;
    descriptor_check = 1'b1;
    clip_beat_gaps   = 1'b0;
    for (int gap = 2; gap <= 6; gap += 2) begin
      for (int late = 24; late < 36; late++) begin
        add_unclipped(40);
        add_clipped(late % 2 == 0 ? 3 : 0, 1 + late % 4);
        add_unclipped(gap - 1);
        wrap_target = serial % 256;
        add_clipped(late % 2 == 0 ? 3 : 0, late);
        add_unclipped(300);
        drain();
      end
    end
    $display("INFO %0d descriptor reads checked, held rewrite dropped at retirement %0d times, when served %0d times",
             descriptor_reads, wrap_retired_drops, wrap_served_drops);
    if (wrap_retired_drops == 0) begin
      fail("no rewrite of the second clipped triangle was still held at its retirement");
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    build_random = xorshift(32'(seed) * 32'h9E37_79B9 + 32'd1);
    drive_random = xorshift(build_random ^ 32'h5555_AAAA);
    clip_seed    = xorshift(drive_random ^ 32'h0F0F_F0F0);
    for (int s = 0; s < 1024; s++) begin
      cache[s]           = '0;
      last_vtx_cycle[s]  = -10;
      last_read_cycle[s] = -10;
      clip_latency_of[s] = -1;
    end

    rst = 1'b1;
    wait_cycles(6);
    rst = 1'b0;
    wait_cycles(1);
    port_open = 1'b1;
    wait_cycles(2);

    case (test_name)
      "random": begin
        tri_gap_percent = 20;
        vtx_gap_percent = 10;
        run_random(6000, 8, 1);
      end
      "backpressure": begin
        latency_enforced = 1'b0;
        timing_required  = 1'b0;
        ras_low_percent  = 40;
        tri_gap_percent  = 5;
        run_random(5000, 10, 1);
      end
      "clipheavy": begin
        timing_required   = 1'b0;
        clip_latency_span = 8'd90;
        run_random(4000, 40, 1);
      end
      "throughput":  run_throughput();
      "chain":       run_chain();
      "onebank":     run_one_bank();
      "fanbacklog":  run_fan_backlog();
      "worstfront":  run_worst_front();
      "sparseclips": begin
        tri_gap_percent = 10;
        run_sparse_clips();
      end
      "shared":      run_shared();
      "ordering_tag_copy":         run_tag_copy();
      "ordering_slot_reservation": run_slot_reservation();
      "ordering_read_forward":     run_read_forward();
      "ordering_rewrite_wrap":     run_rewrite_wrap();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    check_idle();
    if (sent == 0) begin
      fail("no packet was sent");
    end
    if (latency_count == 0 && timing_required) begin
      fail("no unclipped triangle was timed");
    end
    $display("FIGURE order_latency_max %0d pipes %0d test %s", latency_max, PIPE_COUNT, test_name);
    $display("INFO shortest latency %0d (triangle %0d)", latency_min, latency_min_number);
    $display("INFO %0d triangles, %0d rejected, %0d packets, %0d timed", accepted, rejected, sent,
             latency_count);
    $display("COVER buffered_write %0d forwarded_read %0d rewrite_dropped %0d pool_collision %0d held_packet %0d vertex_waits %0d",
             cover_buffered_write, cover_forwarded_read, cover_rewrite_dropped, cover_pool_collision,
             cover_held_packet, cover_vertex_waits);
    if (errors == 0) begin
      $display("PASS %s pipes %0d", test_name, PIPE_COUNT);
    end else begin
      $display("FAIL %s pipes %0d, %0d errors", test_name, PIPE_COUNT, errors);
    end
    $finish;
  end

  initial begin
    #(64'd10 * CYCLE_LIMIT * 4);
    $display("FAIL %s timed out", test_name);
    $finish;
  end

endmodule
