diff -ruN a/rtl/csu_intake.sv b/rtl/csu_intake.sv
--- a/rtl/csu_intake.sv
+++ b/rtl/csu_intake.sv
@@ -61,9 +61,12 @@
   assign vtx_count_next = vtx_count + {1'b0, vtx_take} - {1'b0, vtx_pop};
   assign vtx_push_index = vtx_count[0] ^ vtx_pop;
 
+  // The queue drains into the cache during a core reset, one entry an edge,
+  // so that no accepted vertex is lost. The count shifts down rather than
+  // counting, which makes it known after two reset edges from any start.
   always_ff @(posedge clk) begin
     if (rst) begin
-      vtx_count   <= 2'd0;
+      vtx_count   <= {1'b0, vtx_count[1]};
       vtx_ready_q <= 1'b0;
     end else begin
       vtx_count   <= vtx_count_next;
@@ -238,7 +241,7 @@
   assign candidate[2] = eligible[2] & ~(eligible[0] & head_bank[0] == head_bank[2])
                                     & ~(eligible[1] & head_bank[1] == head_bank[2]);
 
-  assign chosen  = credit ? candidate : 3'b000;
+  assign chosen  = credit & ~rst ? candidate : 3'b000;
   assign tri_pop = head_valid & ((head_issued | candidate) == 3'b111) & credit;
 
   // vertex write
@@ -263,7 +266,7 @@
   // read the bank, because the slot may be rewritten from its acceptance on.
   assign vtx_blocked = head_valid & ~vtx_older_than_head
                      & (head_needs_bank[vtx_bank] | second_needs_bank[vtx_bank]);
-  assign vtx_pop     = vtx_head_valid & ~vtx_blocked;
+  assign vtx_pop     = vtx_head_valid & (~vtx_blocked | rst);
 
   always_ff @(posedge clk_g) begin
     if (rst) begin
diff -ruN a/rtl/csu_output_queue.sv b/rtl/csu_output_queue.sv
--- a/rtl/csu_output_queue.sv
+++ b/rtl/csu_output_queue.sv
@@ -189,6 +189,8 @@
   logic [1:0]  out_valid;
   logic [1:0]  out_closed;
   logic        read_landing;
+  logic        read_hold;
+  logic        capture;
   logic        pop;
   logic        room;
   logic        due;
@@ -206,12 +208,16 @@
   logic        mark_go;
   logic        slot_step;
 
-  // Room for a read is taken from registered state only, counting the read
-  // in flight, so that it holds whatever the rasterizer does in this cycle
-  // and the next. ras_ready arrives late, so it reaches only the output
-  // stage's own registers and clock enables, never a pool pin.
-  assign pop  = ras_valid & ras_ready;
-  assign room = ~out_valid[1] & ~(out_valid[0] & read_landing);
+  // Read data that finds the skid full stays on the macro's output, which
+  // holds it while the bank is not read again. A read is issued only while
+  // the skid is empty, so at most one read waits there and the pool keeps
+  // one packet a cycle behind a stall. ras_ready arrives late, so it
+  // reaches only the output stage's own registers and clock enables, never
+  // a pool pin.
+  assign pop       = ras_valid & ras_ready;
+  assign room      = ~out_valid[1];
+  assign read_hold = read_landing & out_valid[1];
+  assign capture   = read_landing & ~out_valid[1];
 
   // Whether the packet due at the next edge arrives with it is known a cycle
   // ahead, for each way the head can move at that edge. Due and the bypass
@@ -227,7 +233,7 @@
       bypass_due <= 1'b0;
     end else begin
       due        <= due_next;
-      bypass_due <= due_next & ~upcoming_cull & ~read_go;
+      bypass_due <= due_next & ~upcoming_cull & ~read_go & ~read_hold;
     end
   end
 
@@ -320,7 +326,7 @@
     if (rst) begin
       read_landing <= 1'b0;
     end else begin
-      read_landing <= read_go;
+      read_landing <= read_go | read_hold;
     end
   end
 
@@ -334,7 +340,7 @@
       select_bank0  <= '0;
       select_bank1  <= '0;
       select_bypass <= '0;
-    end else begin
+    end else if (!read_hold) begin
       select_bank0  <= {GROUPS{read_go & ~head_slot[0]}};
       select_bank1  <= {GROUPS{read_go &  head_slot[0]}};
       select_bypass <= {GROUPS{due_next & ~upcoming_cull & ~read_go}};
@@ -367,8 +373,8 @@
   logic             gclk_main;
   logic             gclk_skid;
 
-  assign incoming_valid  = read_landing | bypass;
-  assign incoming_closed = (read_landing ? read_closed : 1'b0) | head_done;
+  assign incoming_valid  = capture | bypass;
+  assign incoming_closed = (capture ? read_closed : 1'b0) | head_done;
 
   // The bypass select leaves out a taken skid. Neither register then loads
   // from incoming, so its value does not matter.
@@ -404,7 +410,7 @@
       out_closed  <= 2'b00;
       read_closed <= 1'b0;
     end else begin
-      read_closed <= head_last;
+      read_closed <= read_hold ? read_closed | head_done : head_last;
       if (main_free) begin
         out_valid[0]  <= out_valid[1] | incoming_valid;
         out_closed[0] <= out_valid[1] ? out_closed[1] | head_done : incoming_closed;
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -80,8 +80,11 @@
 The runs and their checks are listed below. Every run also checks the
 packet stream and the reset gates as section 1 describes, and stops with a
 failure after 20,000 cycles without any transfer or when its cycle budget
-runs out. Every run that holds ``ras_ready`` high fails on an unclipped
-latency above 48 cycles (see 4.1).
+runs out. Every run that holds ``ras_ready`` high, and the stall run,
+fails on an unclipped latency above 48 cycles (see 4.1). The sign-off
+command takes at most twelve runs, so the reset_vertex and stall runs
+also follow the reset and latency runs in the same simulation, each
+after a core reset.
 
 =================== ==============================================================
 Run                 Checks
@@ -105,7 +108,8 @@
                     with ``tri_ready`` high in each of the 24 cycles after the
                     triangle is taken (see 4.6). Then the whole case with
                     ``ras_ready`` high. Prints the largest unclipped latency
-                    and fails above 48 cycles.
+                    and fails above 48 cycles. Then the stall run after a
+                    core reset.
 clipstress          ``clipstress`` case with ``ras_ready`` high in half of the
                     cycles, then the ``corner`` case under its own configuration
                     with ``ras_ready`` high. Prints the largest unclipped latency
@@ -124,7 +128,8 @@
                     cycle after each pin rises, then ``rst_n`` alone,
                     ``presetn`` alone and both together in mid-traffic, and each
                     of the three in each cycle of the start and the end of a
-                    commit handshake (see 4.4).
+                    commit handshake (see 4.4). Then the reset_vertex run
+                    after a core reset.
 bist                BIST started in mid-traffic, then each reset in each cycle
                     of the start and the end of a BIST handshake (see 4.5).
                     With ``+sram_fault``, BIST alone, after which exactly the
@@ -162,6 +167,18 @@
                     offers held across the handshake. Then ``rst_n`` of 4
                     edges in 30 places of a commit, from before the ports
                     close until STATUS reads clear.
+reset_vertex        Own stream from the ``fullload`` case (see 4.10). Every
+                    cache slot written once, then 12 rounds, each with
+                    traffic, a rasterizer stall, one or two vertex writes
+                    waiting behind triangles in one bank and ``rst_n`` of 4
+                    edges. A probe triangle must read back every write
+                    taken before the first edge that samples ``rst_n`` low.
+stall               ``throughput`` case at full rate with ``ras_ready`` low on
+                    single edges at four points, then for 2 to 5 edges, then
+                    a mixed pool from the ``random`` case with random stalls
+                    of 1 to 5 edges (see 4.11). Prints how many unclipped
+                    triangles are timed and the largest latency of each
+                    part, which must not exceed 48 cycles.
 =================== ==============================================================
 
 4 Definitions
@@ -172,13 +189,18 @@
 
 The latency of an unclipped triangle is the number of ``clk`` edges from
 the edge on which it is accepted to the edge on which the rasterizer takes
-its packet. It is counted only with ``ras_ready`` held high and only for a
-triangle that has no clipped triangle ahead of it. A clipped triangle is
-ahead when it was accepted earlier and its last packet is taken on the
-same edge or later. A clipped triangle without packets is taken as retired
-on the edge of the first later packet, because the bench cannot see when
-the block drops it. The other reading, where such a triangle is never
-ahead, is printed as an INFO line.
+its packet. It is counted only for a triangle with ``ras_ready`` high on
+every edge from the one to the other and with no clipped triangle ahead of
+it. A stall that ends before the triangle is accepted therefore does not
+exempt it. A clipped triangle is ahead when it was accepted earlier and
+its last packet is taken on the same edge or later. A clipped triangle
+without packets is taken as retired on the edge of the first later packet,
+because the bench cannot see when the block drops it. The other reading,
+where such a triangle is never ahead, is printed as an INFO line.
+
+The first ten triangles over the bound are reported one by one, with the
+edge of their packet and the last edge on which ``ras_ready`` was low, and
+the rest are counted in one error at the end of the run.
 
 4.2 Rates
 ---------
@@ -385,6 +407,66 @@
 ports. After an APB reset the first read, driven as ``presetn`` rises and
 held until PREADY, must show both busy bits and CORE_IDLE 0.
 
+4.10 Vertex writes across a core reset
+--------------------------------------
+
+The position cache must keep every vertex write taken before the first
+edge that samples ``rst_n`` low, with edges counted as in the interface
+document, section 5.1. The reset_vertex run builds its own stream from the
+``fullload`` case. Each triangle keeps its tag and the positions that the
+case gives it but reads slots that the run chooses, so its packets are
+those that the case expects and are checked like those of any other run.
+In every bank, rows 0 to 47 hold triangles with one vertex in each of
+three banks, rows 48 to 95 triangles with all three vertices in that bank,
+and rows 96 to 255 take the writes under test.
+
+Each round first offers triangles in three banks, one in three of them
+clipped, each followed by a write to a free slot in the bank of its first
+vertex, with ``ras_ready`` high for 100 to 200 cycles. It then offers
+triangles in one bank, a clipped one first, and holds ``ras_ready`` low
+from the edge after that one is taken. The clipped triangle cannot retire,
+so the intake goes on admitting until its registers are full and a
+triangle has been held at the port for 400 edges. One or two writes to
+that bank then wait in the intake behind the triangles. In some rounds
+they are taken from the stream right after their triangles and ``rst_n``
+falls 0 to 100 edges after the hold is seen. In the others they are
+offered beside the held triangle and ``rst_n`` falls 0 to 40 edges after
+the last of them is taken. The rounds step through the four banks.
+
+After the reset the configuration is committed again. Each three writes
+of the round carry the positions of one unclipped triangle of the case
+with one packet, which then reads them back as a probe. A write taken on
+or after the first edge that samples ``rst_n`` low, or never taken, is
+sent again before its probe, because the interface document lets it be
+lost. A probe whose packet differs or is missing fails the run, and an
+INFO line gives the edges at which its writes were taken. Packets of
+triangles lost to the reset are not expected, and the triangle held
+across it is taken as the port opens and its packets are absorbed as in
+4.4.
+
+The write beside the held triangle is taken before that triangle, which
+reads none of the slots under test, so the order of the stream still
+holds for every triangle the run checks.
+
+4.11 Rasterizer stalls
+----------------------
+
+The stall run times the triangles loaded after short rasterizer stalls
+under the rule of 4.1. It plays the ``throughput`` case twice at full
+rate, first with ``ras_ready`` low on single edges at 150, 350, 550 and
+750 cycles after the first acceptance, then with stalls of 2, 3, 4 and 5
+edges at the same points.
+
+It then builds a pool of 320 triangles from the ``random`` case with
+their vertices in three banks, as in 4.10: four clipped triangles, then
+of every eight triangles one rejected, one culled and six with one
+packet. At full rate a clipped triangle is ahead of about the next
+hundred triangles, so the case's own mix would leave no triangle to
+time. The pool is played six times with ``ras_ready`` low for 1 to 5
+edges at random gaps of 30 to 160 cycles, drawn from the bench's seed.
+The run prints the largest latency of all three parts as
+``stall_latency_cycles``.
+
 5 Not checked here
 ==================
 
@@ -403,3 +485,10 @@
 ``pclk`` edge late, so the reads, and the first read after a commit or
 BIST in particular, are only checked with every synchronizer resolving on
 the first edge.
+
+The reset_vertex run cannot see whether its writes still wait in the
+intake when ``rst_n`` falls. It infers a full intake from a triangle held
+at the port for 400 edges with the rasterizer stalled, and reads every
+write of the round back, so a round in which the writes reached the cache
+before the reset passes without testing the rule. A round in which
+triangles were still taken after the hold was seen says so.
diff -ruN a/tb/csu_tb.sv b/tb/csu_tb.sv
--- a/tb/csu_tb.sv
+++ b/tb/csu_tb.sv
@@ -15,6 +15,8 @@
   localparam int STALL_LIMIT    = 20000;
   localparam int ABSORB_LIMIT   = 7;
   localparam int LONE_WATCH     = 24;
+  localparam int LATENCY_REPORTS = 10;
+  localparam int STALL_LENGTH_MAX = 5;
 
   // Each pin's minimum in its own clock, and rst_n's at power-up counted
   // from the fall of presetn (interface document, Resets)
@@ -419,11 +421,21 @@
   int     arrival_ninths = 3;
   bit     scramble_idle = 1'b0;
 
+  // rasterizer stalls
+  int     ras_stall_left = 0;
+  int     stall_gap_low = 0;
+  int     stall_gap_high = 0;
+  int     stall_countdown = 0;
+  int     stalls_drawn = 0;
+  longint ras_low_edge = -1;
+
   bit     vtx_taken = 1'b0;
   bit     tri_taken = 1'b0;
   bit     vtx_offer_stream = 1'b0;
   bit     tri_offer_stream = 1'b0;
   int     tri_offer_triangle = 0;
+  int     vtx_offer_record = 0;
+  longint record_taken [INPUT_DEPTH];
 
   longint tri_accept_edge [TRIANGLE_DEPTH];
   longint accept_edges [$];
@@ -498,6 +510,8 @@
   int     latency_min = -1;
   int     latency_max_packets_only = -1;
   int     latency_count = 0;
+  int     latency_over = 0;
+  int     latency_worst_triangle = -1;
   longint clip_span_cycles [2] = '{0, 0};
   longint clip_span_triangles [2] = '{0, 0};
   longint clip_span_vertices [2] = '{0, 0};
@@ -951,23 +965,31 @@
       end
       stats_packets = 0;
       stats_isolated = tri_accept_edge[number] > clip_done_edge;
+      // A triangle is timed only with ras_ready high on every edge from its
+      // load on. A stall before the load does not exempt it.
       // second reading, where a clipped triangle without packets is never ahead
-      if (!clipped && tri_accept_edge[number] > clip_last_packet_edge
+      if (!clipped && tri_accept_edge[number] > clip_last_packet_edge && tri_accept_edge[number] > ras_low_edge
           && int'(cycle - tri_accept_edge[number]) > latency_max_packets_only) begin
         latency_max_packets_only = int'(cycle - tri_accept_edge[number]);
       end
-      if (!clipped && tri_accept_edge[number] > clip_done_edge) begin
+      if (!clipped && tri_accept_edge[number] > clip_done_edge && tri_accept_edge[number] > ras_low_edge) begin
         latency = int'(cycle - tri_accept_edge[number]);
         latency_count++;
         if (latency > latency_max) begin
           latency_max = latency;
+          latency_worst_triangle = number;
         end
         if (latency_min < 0 || latency < latency_min) begin
           latency_min = latency;
         end
+        // The first few are reported one by one and the rest counted, so
+        // that a long run still reaches its summary.
         if (latency_enforced && latency > LATENCY_LIMIT) begin
-          fail($sformatf("triangle %0d took %0d cycles from acceptance (edge %0d) to the rasterizer, over %0d",
-                         number, latency, tri_accept_edge[number], LATENCY_LIMIT));
+          latency_over++;
+          if (latency_over <= LATENCY_REPORTS) begin
+            fail($sformatf("triangle %0d took %0d cycles from its load at edge %0d to its packet at edge %0d, over %0d (ras_ready last low at edge %0d)",
+                           number, latency, tri_accept_edge[number], cycle, LATENCY_LIMIT, ras_low_edge), 1'b1);
+          end
         end
       end
     end
@@ -1214,6 +1236,7 @@
   function automatic void record_inputs();
     if (vtx_valid && vtx_ready) begin
       vtx_taken = 1'b1;
+      if (vtx_offer_stream) record_taken[vtx_offer_record] = cycle;
       note_input(stream_active && vtx_offer_stream && !freeze);
       if (vertex_mark) begin
         marked_vertex_edge = cycle;
@@ -1236,6 +1259,9 @@
     if (bench_started) begin
       watch_core_ports();
       record_inputs();
+      if (ras_ready !== 1'b1) begin
+        ras_low_edge = cycle;
+      end
 
       if (ras_valid && ras_ready) begin
         check_packet(ras_data);
@@ -1300,6 +1326,7 @@
         vtx_valid = 1'b1;
         vtx_data = input_words[stream_next][143:0];
         vtx_offer_stream = 1'b1;
+        vtx_offer_record = stream_next;
         stream_next++;
       end
     end
@@ -1353,7 +1380,20 @@
     if (bench_started) begin
       sequence_core_reset();
 
-      if (ras_ready_percent >= 100) begin
+      if (stall_gap_high > 0 && ras_stall_left == 0) begin
+        if (stall_countdown > 0) begin
+          stall_countdown--;
+        end else begin
+          ras_stall_left = 1 + random_below(STALL_LENGTH_MAX);
+          stall_countdown = stall_gap_low + random_below(stall_gap_high - stall_gap_low + 1);
+          stalls_drawn++;
+        end
+      end
+
+      if (ras_stall_left > 0) begin
+        ras_ready = 1'b0;
+        ras_stall_left--;
+      end else if (ras_ready_percent >= 100) begin
         ras_ready = 1'b1;
       end else if (ras_ready_percent <= 0) begin
         ras_ready = 1'b0;
@@ -1772,6 +1812,8 @@
     latency_min = -1;
     latency_max_packets_only = -1;
     latency_count = 0;
+    latency_over = 0;
+    latency_worst_triangle = -1;
     clip_span_cycles = '{0, 0};
     clip_span_triangles = '{0, 0};
     clip_span_vertices = '{0, 0};
@@ -1868,6 +1910,19 @@
   // accesses an ID read follows presetn at once, and a vertex and a
   // triangle are offered from the first edge after rst_n rises.
   task automatic bring_up(input bit first_cycle_access);
+    // a later test of the same run starts from a core reset
+    if (bench_started) begin
+      core_reset_length = RESET_CYCLES;
+      reset_offer = 1'b0;
+      core_reset_request = 1'b1;
+      core_wait(1);
+      finish_core_reset();
+      freeze = 1'b0;
+      ras_ready_percent = 100;
+      wait_busy_clear(COMMIT_BUSY | BIST_BUSY, 100);
+      return;
+    end
+
     core_reset_length = POWER_UP_CORE_CYCLES;
     reset_offer = first_cycle_access;
     first_edge_tri = first_cycle_access;
@@ -1911,11 +1966,19 @@
     return 1000.0 * span / real'(accept_edges[skip + span] - accept_edges[skip]);
   endfunction
 
+  function automatic void report_latency_over();
+    if (latency_over > LATENCY_REPORTS) begin
+      fail($sformatf("%0d more unclipped triangles over %0d cycles", latency_over - LATENCY_REPORTS, LATENCY_LIMIT),
+           1'b1);
+    end
+  endfunction
+
   function automatic void print_latency();
     if (latency_count == 0) begin
       fail("no unclipped triangle to measure latency on");
       return;
     end
+    report_latency_over();
     $display("INFO latency measured on %0d unclipped triangles", latency_count);
     $display("INFO largest latency when clipped triangles without packets are not counted ahead: %0d",
              latency_max_packets_only);
@@ -3470,6 +3533,591 @@
   endtask
 
   // ==========================================================================
+  // Built streams
+  // ==========================================================================
+  // Some runs build their own stream from a loaded case. Each triangle keeps
+  // its tag and the positions that the case gives it but reads slots chosen
+  // by the run, so its packets are those that the case expects. Triangle j of
+  // the spread pool reads banks j, j+1 and j+2 (mod 4) at row 3(j/4) plus its
+  // vertex number, so it takes one read cycle.
+  localparam int CACHE_SLOTS = 1024;
+
+  logic [127:0] source_position [TRIANGLE_DEPTH][3];
+  logic [63:0]  source_triangle [TRIANGLE_DEPTH];
+  logic [31:0]  source_word     [TRIANGLE_DEPTH];
+  int           source_first    [TRIANGLE_DEPTH + 1];
+  logic [831:0] source_expect   [EXPECT_DEPTH];
+  int           source_count = 0;
+
+  int           spread_source [$];
+  int           spread_next = 0;
+  logic [127:0] slot_value [CACHE_SLOTS];
+
+  function automatic int cache_slot(int bank, int row);
+    return 4 * row + bank;
+  endfunction
+
+  function automatic int spread_slot(int index, int corner);
+    return cache_slot((index + corner) % 4, 3 * (index / 4) + corner);
+  endfunction
+
+  function automatic bit source_is(int t, int kind, int packets);
+    return int'(source_word[t][1:0]) == kind && (packets < 0 ? source_word[t][7:4] != 4'd0
+                                                              : int'(source_word[t][7:4]) == packets);
+  endfunction
+
+  // source triangles of the loaded case
+  function automatic void capture_source();
+    logic [127:0] cache [CACHE_SLOTS];
+    int t;
+
+    for (int r = 0; r < input_count; r++) begin
+      if (input_words[r][159:156] == 4'd1) begin
+        cache[input_words[r][137:128]] = input_words[r][127:0];
+        continue;
+      end
+      t = record_triangle[r];
+      source_triangle[t] = input_words[r][63:0];
+      source_word[t] = triangle_words[t];
+      for (int v = 0; v < 3; v++) begin
+        source_position[t][v] = cache[input_words[r][10 * v +: 10]];
+      end
+    end
+    for (int t = 0; t <= triangle_count; t++) source_first[t] = first_packet_a[t];
+    for (int i = 0; i < expect_count_a; i++) source_expect[i] = expect_a[i];
+    source_count = triangle_count;
+  endfunction
+
+  // end record and end line
+  function automatic void close_built_stream();
+    if (input_count >= INPUT_DEPTH - 1 || triangle_count >= TRIANGLE_DEPTH - 1
+        || expect_count_a >= EXPECT_DEPTH - 16) begin
+      abort_run("built stream outgrew the bench's tables");
+    end
+    input_words[input_count] = '0;
+    triangle_record[triangle_count] = input_count;
+    first_packet_a[triangle_count] = expect_count_a;
+    expect_a[expect_count_a] = '1;
+  endfunction
+
+  function automatic void clear_built_stream();
+    input_count = 0;
+    triangle_count = 0;
+    expect_count_a = 0;
+    first_vertex_record = -1;
+    first_triangle_record = -1;
+    spread_next = 0;
+    close_built_stream();
+  endfunction
+
+  function automatic void append_vertex(int slot, logic [127:0] position);
+    input_words[input_count] = {4'd1, 12'd0, 6'd0, 10'(slot), position};
+    record_triangle[input_count] = -1;
+    record_taken[input_count] = -1;
+    slot_value[slot] = position;
+    if (first_vertex_record < 0) first_vertex_record = input_count;
+    input_count++;
+    close_built_stream();
+  endfunction
+
+  function automatic void append_triangle(int source, int slot0, int slot1, int slot2);
+    logic [831:0] entry;
+
+    input_words[input_count] = {4'd2, 92'd0, source_triangle[source][63:30], 10'(slot2), 10'(slot1), 10'(slot0)};
+    record_triangle[input_count] = triangle_count;
+    record_taken[input_count] = -1;
+    triangle_record[triangle_count] = input_count;
+    triangle_words[triangle_count] = source_word[source];
+    first_packet_a[triangle_count] = expect_count_a;
+    for (int i = source_first[source]; i < source_first[source + 1]; i++) begin
+      entry = source_expect[i];
+      entry[799:768] = 32'(triangle_count);
+      expect_a[expect_count_a] = entry;
+      expect_count_a++;
+    end
+    if (first_triangle_record < 0) first_triangle_record = input_count;
+    input_count++;
+    triangle_count++;
+    close_built_stream();
+  endfunction
+
+  // driver and check to the end
+  function automatic void extend_stream();
+    stream_end = input_count;
+    check_stop = expect_count_a;
+  endfunction
+
+  function automatic void append_spread_positions();
+    foreach (spread_source[j]) begin
+      for (int v = 0; v < 3; v++) append_vertex(spread_slot(j, v), source_position[spread_source[j]][v]);
+    end
+  endfunction
+
+  // next spread pool triangle
+  function automatic int append_spread_triangle();
+    int index;
+
+    index = spread_next % spread_source.size();
+    spread_next++;
+    append_triangle(spread_source[index], spread_slot(index, 0), spread_slot(index, 1), spread_slot(index, 2));
+    return index % 4;
+  endfunction
+
+  // ==========================================================================
+  // Rasterizer stalls
+  // ==========================================================================
+  localparam int MIXED_POOL   = 320;
+  localparam int MIXED_PASSES = 6;
+  // Only four clipped triangles in a pool of 320, because at full rate each
+  // one is ahead of about a hundred others.
+  localparam int CLIP_BURST   = 4;
+
+  int stall_worst = -1;
+  int stall_timed = 0;
+
+  function automatic void note_stall_part(string part);
+    if (latency_count == 0) begin
+      fail($sformatf("stall part %s: no unclipped triangle to time", part));
+      return;
+    end
+    report_latency_over();
+    $display("INFO stall part %s: %0d unclipped triangles timed, worst %0d cycles (triangle %0d loaded at edge %0d)",
+             part, latency_count, latency_max, latency_worst_triangle, tri_accept_edge[latency_worst_triangle]);
+    stall_timed += latency_count;
+    if (latency_max > stall_worst) stall_worst = latency_max;
+  endfunction
+
+  // stalls placed in the case
+  task automatic placed_stalls(input string part, input int lengths [4], input int lead, input int spacing);
+    reset_stream_state();
+    expect_strict(0, 0, triangle_count);
+    start_stream(0, input_count, 1'b0);
+    wait_triangles(1, 40 * input_count);
+    core_wait(lead);
+    foreach (lengths[i]) begin
+      if (i > 0) core_wait(spacing);
+      if (stream_next >= stream_end) begin
+        fail($sformatf("stall part %s: stream over before stall %0d", part, i));
+        break;
+      end
+      $display("INFO ras_ready low on %0d edges from edge %0d, %0d triangles accepted", lengths[i], cycle,
+               triangles_accepted);
+      ras_stall_left = lengths[i];
+    end
+    wait_inputs_done(40 * input_count + 10000);
+    wait_output_done(40 * expect_count_a + 10000, 64);
+    stream_active = 1'b0;
+    note_stall_part(part);
+  endtask
+
+  // mixed pool from the random case
+  function automatic void choose_mixed_pool();
+    int by_kind [4][$];
+    int pick;
+
+    // visible, clipped, rejected, culled
+    for (int t = 0; t < source_count; t++) begin
+      if (source_is(t, 1, 1)) by_kind[0].push_back(t);
+      if (source_is(t, 2, -1)) by_kind[1].push_back(t);
+      if (source_is(t, 0, 0)) by_kind[2].push_back(t);
+      if (source_is(t, 1, 0)) by_kind[3].push_back(t);
+    end
+    spread_source.delete();
+    for (int j = 0; j < MIXED_POOL; j++) begin
+      pick = (j < CLIP_BURST) ? 1 : (j % 8 == 3) ? 2 : (j % 8 == 6) ? 3 : 0;
+      if (by_kind[pick].size() == 0) abort_run("random case too small for the mixed pool");
+      spread_source.push_back(by_kind[pick].pop_front());
+    end
+  endfunction
+
+  task automatic test_stall();
+    int single [4] = '{1, 1, 1, 1};
+    int longer [4] = '{2, 3, 4, 5};
+
+    load_case("throughput", 1'b0);
+    set_limit(200 * input_count + 200000);
+    bring_up(1'b0);
+    commit_config(0);
+    stats_enabled = 1'b1;
+    latency_enforced = 1'b1;
+
+    // full rate, pipeline full
+    placed_stalls("single edges", single, 150, 200);
+    placed_stalls("2 to 5 edges", longer, 150, 200);
+
+    // mixed pool, random stalls
+    load_case("random", 1'b0);
+    capture_source();
+    choose_mixed_pool();
+    clear_built_stream();
+    append_spread_positions();
+    for (int i = 0; i < MIXED_PASSES * MIXED_POOL; i++) void'(append_spread_triangle());
+    commit_config(0);
+    stall_gap_low = 30;
+    stall_gap_high = 160;
+    stall_countdown = 0;
+    stalls_drawn = 0;
+    reset_stream_state();
+    expect_strict(0, 0, triangle_count);
+    start_stream(0, input_count, 1'b0);
+    wait_inputs_done(40 * input_count + 10000);
+    stall_gap_high = 0;
+    wait_output_done(40 * expect_count_a + 10000, 64);
+    stream_active = 1'b0;
+    $display("INFO %0d random stalls of 1 to %0d edges", stalls_drawn, STALL_LENGTH_MAX);
+    note_stall_part("random");
+
+    $display("INFO %0d unclipped triangles timed across stalls", stall_timed);
+    $display("FIGURE stall_latency_cycles %0d", stall_worst);
+  endtask
+
+  // ==========================================================================
+  // Vertex writes across a core reset
+  // ==========================================================================
+  // In every bank rows 0 to 47 hold the spread pool, rows 48 to 95 triangles
+  // with all three vertices in that bank, and rows 96 to 255 the writes under
+  // test. Each three writes in a row carry the positions of one probe
+  // triangle, which reads them back after the reset.
+  localparam int SPREAD_POOL     = 64;
+  localparam int BANK_POOL       = 16;
+  localparam int BANK_POOL_ROW   = 48;
+  localparam int SCRATCH_ROW     = 96;
+  localparam int SCRATCH_ROWS    = 160;
+  localparam int SATURATED_EDGES = 400;
+  localparam int PROBE_WAIT      = 300;
+  localparam int VERTEX_ROUNDS   = 12;
+
+  int     bank_source [BANK_POOL];
+  int     probe_source [$];
+  int     bank_next = 0;
+  int     probe_vertex = 0;
+  int     scratch_row [4] = '{0, 0, 0, 0};
+
+  // writes of the round
+  int     write_slot [$];
+  int     write_vertex [$];
+  int     write_record [$];
+  longint write_edge [$];
+  bit     write_changes [$];
+
+  int     writes_checked = 0;
+  int     writes_changing = 0;
+  int     probes_sent = 0;
+  int     probes_failed = 0;
+  int     groups_skipped = 0;
+
+  function automatic int bank_slot(int bank, int index, int corner);
+    return cache_slot(bank, BANK_POOL_ROW + 3 * index + corner);
+  endfunction
+
+  function automatic logic [127:0] probe_position(int vertex);
+    return source_position[probe_source[(vertex / 3) % probe_source.size()]][vertex % 3];
+  endfunction
+
+  function automatic int next_scratch_slot(int bank);
+    int slot;
+
+    slot = cache_slot(bank, SCRATCH_ROW + scratch_row[bank]);
+    scratch_row[bank] = (scratch_row[bank] + 1) % SCRATCH_ROWS;
+    return slot;
+  endfunction
+
+  // pools and probe triangles
+  function automatic void choose_vertex_pools();
+    int clipped [$];
+    int plain [$];
+
+    for (int t = 0; t < source_count; t++) begin
+      if (source_is(t, 2, -1)) clipped.push_back(t);
+      if (source_is(t, 1, 1)) plain.push_back(t);
+    end
+    if (clipped.size() < (SPREAD_POOL + BANK_POOL) / 3 + 2 || plain.size() < SPREAD_POOL + BANK_POOL + 300) begin
+      abort_run("fullload case has too few clipped or unclipped triangles for the pools");
+    end
+    spread_source.delete();
+    for (int j = 0; j < SPREAD_POOL; j++) begin
+      spread_source.push_back((j % 3 == 0) ? clipped.pop_front() : plain.pop_front());
+    end
+    for (int i = 0; i < BANK_POOL; i++) begin
+      bank_source[i] = (i % 3 == 0) ? clipped.pop_front() : plain.pop_front();
+    end
+    probe_source = plain;
+  endfunction
+
+  // next write under test
+  function automatic void next_write(int bank, int record, output int slot, output logic [127:0] position);
+    slot = next_scratch_slot(bank);
+    position = probe_position(probe_vertex);
+    write_slot.push_back(slot);
+    write_vertex.push_back(probe_vertex);
+    write_record.push_back(record);
+    write_edge.push_back(-1);
+    write_changes.push_back(slot_value[slot] !== position);
+    probe_vertex++;
+  endfunction
+
+  function automatic void append_write(int bank);
+    int slot;
+    logic [127:0] position;
+
+    next_write(bank, input_count, slot, position);
+    append_vertex(slot, position);
+  endfunction
+
+  function automatic void append_bank_triangle(int bank);
+    int index;
+
+    index = bank_next % BANK_POOL;
+    bank_next++;
+    append_triangle(bank_source[index], bank_slot(bank, index, 0), bank_slot(bank, index, 1),
+                    bank_slot(bank, index, 2));
+  endfunction
+
+  // every slot written once
+  task automatic preload_cache();
+    append_spread_positions();
+    for (int b = 0; b < 4; b++) begin
+      for (int i = 0; i < BANK_POOL; i++) begin
+        for (int v = 0; v < 3; v++) append_vertex(bank_slot(b, i, v), source_position[bank_source[i]][v]);
+      end
+    end
+    for (int b = 0; b < 4; b++) begin
+      for (int row = SCRATCH_ROW; row < SCRATCH_ROW + SCRATCH_ROWS; row++) begin
+        append_vertex(cache_slot(b, row), probe_position(probe_vertex));
+        probe_vertex++;
+      end
+    end
+    if (input_count != CACHE_SLOTS) abort_run("preload does not write every slot once");
+
+    reset_stream_state();
+    expect_strict(0, 0, 0);
+    start_stream(0, input_count, 1'b0);
+    wait_inputs_done(40 * input_count + 1000);
+    stream_active = 1'b0;
+  endtask
+
+  // write beside a held stream
+  task automatic offer_side_write(input int bank, output longint taken);
+    int slot;
+    logic [127:0] position;
+
+    next_write(bank, -1, slot, position);
+    slot_value[slot] = position;
+    // The previous side write may have been taken on this edge, and the
+    // driver would then drop the new offer at the falling edge.
+    vtx_taken = 1'b0;
+    vtx_offer_stream = 1'b0;
+    vtx_data = {6'd0, 10'(slot), position};
+    vtx_valid = 1'b1;
+    for (int i = 0; ; i++) begin
+      if (i > 1000) abort_run("write to the stalled bank never taken");
+      core_wait(1);
+      if (vtx_taken) break;
+    end
+    taken = cycle - 1;
+    write_edge[write_edge.size() - 1] = taken;
+  endtask
+
+  // One probe triangle over a group of three writes. A write not taken
+  // before the first edge that sampled rst_n low may be lost, so it is sent
+  // again.
+  task automatic probe_writes(input int group, input longint fall_edge);
+    int     slots [3];
+    longint edges [3];
+    int     first_record;
+    int     first;
+    int     errors;
+    int     index;
+    int     source;
+
+    first_record = input_count;
+    first = triangle_count;
+    source = probe_source[(write_vertex[3 * group] / 3) % probe_source.size()];
+    for (int c = 0; c < 3; c++) begin
+      index = 3 * group + c;
+      edges[c] = -1;
+      if (index < write_slot.size()) begin
+        slots[c] = write_slot[index];
+        edges[c] = write_edge[index];
+      end else begin
+        slots[c] = next_scratch_slot(c);
+      end
+      if (edges[c] >= 0 && edges[c] < fall_edge) begin
+        writes_checked++;
+        if (write_changes[index]) writes_changing++;
+      end else begin
+        append_vertex(slots[c], source_position[source][c]);
+      end
+    end
+    append_triangle(source, slots[0], slots[1], slots[2]);
+
+    errors = error_count;
+    expect_strict(0, first, first + 1);
+    start_stream(first_record, input_count, 1'b0);
+    wait_inputs_done(1000);
+    for (int i = 0; check_index < check_stop && i < PROBE_WAIT; i++) core_wait(1);
+    if (check_index < check_stop) begin
+      fail($sformatf("probe triangle %0d sent no packet", first), 1'b1);
+    end
+    core_wait(16);
+    stream_active = 1'b0;
+    probes_sent++;
+    if (error_count > errors) begin
+      probes_failed++;
+      $display("INFO probe triangle %0d reads slots %0d %0d %0d, written at edges %0d %0d %0d (-1 for a write sent again), rst_n first sampled low at edge %0d",
+               first, slots[0], slots[1], slots[2], edges[0], edges[1], edges[2], fall_edge);
+    end
+  endtask
+
+  // One round. Writes to the given bank wait in the intake behind stalled
+  // triangles in that bank, and rst_n falls the given edges after the last
+  // write, or after the hold was seen for writes from the stream.
+  task automatic vertex_round(input int round, input int bank, input int queued, input bit beside,
+                              input int distance);
+    int     ready_cycles;
+    int     held;
+    int     step;
+    int     probes;
+    int     bank_of_first;
+    int     first;
+    int     first_in_bank;
+    int     in_bank;
+    longint last_write;
+    longint held_from;
+    longint fall_edge;
+    string  how;
+
+    write_slot.delete();
+    write_vertex.delete();
+    write_record.delete();
+    write_edge.delete();
+    write_changes.delete();
+    probe_vertex = 3 * ((probe_vertex + 2) / 3);
+
+    reset_stream_state();
+    expect_strict(0, triangle_count, triangle_count);
+    start_stream(input_count, input_count, 1'b0);
+    ras_ready_percent = 100;
+
+    // rasterizer ready
+    first = triangle_count;
+    ready_cycles = 100 + random_below(101);
+    while (triangles_accepted == 0 || cycle - accept_edges[0] < longint'(ready_cycles)) begin
+      while (input_count - stream_next < 4) begin
+        bank_of_first = append_spread_triangle();
+        append_write(bank_of_first);
+      end
+      extend_stream();
+      core_wait(1);
+    end
+
+    // One-bank triangles from here, a clipped one first. The rasterizer
+    // stalls once that one is taken, so that it cannot retire and the
+    // intake goes on admitting until its registers are full.
+    first_in_bank = triangle_count - first;
+    bank_next = 0;
+    step = 0;
+    held = 0;
+    for (int i = 0; held < SATURATED_EDGES; i++) begin
+      if (i > 20000) abort_run("intake never filled with the rasterizer stalled");
+      while (input_count - stream_next < 4) begin
+        append_bank_triangle(bank);
+        if (!beside && (queued == 2 || step % 2 == 1)) append_write(bank);
+        step++;
+      end
+      extend_stream();
+      core_wait(1);
+      if (triangles_accepted > first_in_bank) ras_ready_percent = 0;
+      held = (ras_ready_percent == 0 && triangles_accepted > first_in_bank + 1 && tri_valid && !tri_taken)
+             ? held + 1 : 0;
+    end
+    held_from = cycle - SATURATED_EDGES;
+    in_bank = triangles_accepted - first_in_bank;
+
+    // writes beside the held stream
+    last_write = -1;
+    if (beside) begin
+      for (int n = 0; n < queued; n++) offer_side_write(bank, last_write);
+    end
+    core_wait(distance);
+
+    // core reset
+    pulse_core_reset();
+    fall_edge = last_rst_fall_edge;
+    ras_ready_percent = 100;
+    abandon_stream();
+    commit_config(0);
+    expect_nothing();
+
+    // edges of the stream writes
+    foreach (write_record[i]) begin
+      if (write_record[i] >= 0) write_edge[i] = record_taken[write_record[i]];
+      if (write_edge[i] >= 0 && write_edge[i] < fall_edge && write_edge[i] > last_write) last_write = write_edge[i];
+    end
+    if (beside) how = "offered beside the held stream";
+    else        how = "from the stream behind their triangles";
+    $display("INFO round %0d: bank %0d, %0d write(s) %s, %0d one-bank triangles taken, the next held from edge %0d, last write taken at edge %0d, rst_n first sampled low at edge %0d",
+             round, bank, queued, how, in_bank, held_from, last_write, fall_edge);
+    if (triangles_accepted != in_bank + first_in_bank) begin
+      $display("INFO round %0d: %0d triangles taken after the hold was seen", round,
+               triangles_accepted - in_bank - first_in_bank);
+    end
+
+    // A group with a slot written again later in the round is not read back.
+    probes = 0;
+    for (int g = 0; 3 * g < write_slot.size(); g++) begin
+      bit kept;
+      bit reused;
+
+      kept = 1'b0;
+      reused = 1'b0;
+      for (int i = 3 * g; i < 3 * g + 3 && i < write_slot.size(); i++) begin
+        if (write_edge[i] >= 0 && write_edge[i] < fall_edge) kept = 1'b1;
+        for (int j = i + 1; j < write_slot.size(); j++) begin
+          if (write_slot[j] == write_slot[i]) reused = 1'b1;
+        end
+      end
+      if (!kept) continue;
+      if (reused) begin
+        groups_skipped++;
+        continue;
+      end
+      probe_writes(g, fall_edge);
+      probes++;
+    end
+    $display("INFO round %0d: %0d probe triangles", round, probes);
+  endtask
+
+  task automatic test_reset_vertex();
+    int banks     [VERTEX_ROUNDS] = '{1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0};
+    int queued    [VERTEX_ROUNDS] = '{2, 1, 2, 1, 1, 2, 2, 1, 2, 1, 2, 1};
+    bit beside    [VERTEX_ROUNDS] = '{0, 1, 1, 0, 1, 1, 0, 1, 1, 0, 1, 1};
+    int distances [VERTEX_ROUNDS] = '{0, 0, 1, 20, 2, 3, 100, 5, 12, 0, 40, 0};
+
+    load_case("fullload", 1'b0);
+    set_limit(600000);
+    capture_source();
+    choose_vertex_pools();
+    bring_up(1'b0);
+    commit_config(0);
+
+    // preload
+    clear_built_stream();
+    preload_cache();
+    $display("INFO every cache slot written once");
+
+    for (int r = 0; r < VERTEX_ROUNDS; r++) begin
+      vertex_round(r, banks[r], queued[r], beside[r], distances[r]);
+    end
+    $display("INFO %0d writes taken before a core reset read back by %0d probe triangles, %0d of them changing their slot, %0d groups not read back",
+             writes_checked, probes_sent, writes_changing, groups_skipped);
+    if (probes_failed > 0) begin
+      fail($sformatf("%0d of %0d probe triangles did not see the writes taken before the core reset", probes_failed,
+                     probes_sent), 1'b1);
+    end
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
   initial begin
@@ -3493,7 +4141,10 @@
         test_idle();
         test_core_idle();
       end
-      "latency":    test_latency();
+      "latency": begin
+        test_latency();
+        test_stall();
+      end
       "clipstress": test_clipstress();
       "random": begin
         test_core_idle_reset();
@@ -3503,12 +4154,17 @@
         test_commit();
         test_core_idle_handshake();
       end
-      "reset":      test_reset();
+      "reset": begin
+        test_reset();
+        test_reset_vertex();
+      end
       "bist":       test_bist();
       "clipall":    test_clipall();
       "core_idle":  test_core_idle();
       "core_idle_reset":     test_core_idle_reset();
       "core_idle_handshake": test_core_idle_handshake();
+      "reset_vertex":        test_reset_vertex();
+      "stall":               test_stall();
       default:      abort_run($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
