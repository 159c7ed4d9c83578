// ============================================================================
// csu_clip_engine.sv : guard-band clipper with eight contexts
// ============================================================================
module csu_clip_engine
  import csu_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,

  input  logic [31:0]        cfg_gb_x,
  input  logic [31:0]        cfg_gb_y,

  input  logic               clip_in_valid,
  output logic               clip_in_ready,
  input  logic [3*VTX_W-1:0] clip_in_vtx,
  input  logic [TAG_W-1:0]   clip_in_tag,
  input  logic [SEQ_W-1:0]   clip_in_seq,

  output logic               clip_out_valid,
  input  logic               clip_out_ready,
  output logic [CVTX_W-1:0]  clip_out_vtx,
  output logic               clip_out_last,
  output logic               clip_out_none,
  output logic [TAG_W-1:0]   clip_out_tag,
  output logic [SEQ_W-1:0]   clip_out_seq,

  output logic               cs_ren,
  output logic [6:0]         cs_raddr,
  output logic               cs_wen,
  output logic [6:0]         cs_waddr,
  output logic [383:0]       cs_wdata,
  input  logic [383:0]       cs_rdata,

  output logic               busy
);

  localparam int CONTEXTS   = 8;
  localparam int MAX_VERTEX = 9;
  localparam int QUEUE      = 10;
  localparam int QUEUE_W    = $clog2(QUEUE);
  localparam int BUFFER     = 24;
  localparam int BUFFER_W   = $clog2(BUFFER);
  localparam int POLYGONS   = 8;
  localparam int POLYGON_W  = $clog2(POLYGONS);

  localparam logic [2:0] NO_PLANE = 3'd7;

  typedef enum logic [2:0] {
    FREE,
    LOAD,
    PLAN,
    READY,
    WALK,
    SETTLE,
    DONE
  } state_t;

  // A polygon is a list of store slots, four bits an entry, P0 lowest.
  typedef struct packed {
    state_t                  state;
    logic [2:0]              plane;
    logic                    final_pass;
    logic                    checked;
    logic [3:0]              count;
    logic [4*MAX_VERTEX-1:0] list;
    logic [5:0]              mask;
    logic [3:0]              pending;
  } context_t;

  // walk view of one vertex, with the five values that an intersection
  // against the walk's plane interpolates
  typedef struct packed {
    logic [3:0]   slot;
    logic [5:0]   outside;
    logic [31:0]  distance;
    logic [159:0] operands;
  } corner_t;

  typedef struct packed {
    logic [2:0]  context_id;
    logic [2:0]  plane;
    logic [4:0]  destination;
    logic        final_pass;
    logic [31:0]  inside_distance;
    logic [31:0]  outside_distance;
    logic [159:0] inside_operands;
    logic [159:0] outside_operands;
  } job_t;

  // buffer index arithmetic, modulo the buffer size
  function automatic logic [BUFFER_W-1:0] buffer_step(input logic [BUFFER_W-1:0] index,
                                                      input logic [1:0] count);
    logic [BUFFER_W:0] sum;

    sum = (BUFFER_W+1)'(index) + (BUFFER_W+1)'(count);
    return (sum >= (BUFFER_W+1)'(BUFFER)) ? BUFFER_W'(sum - (BUFFER_W+1)'(BUFFER)) : BUFFER_W'(sum);
  endfunction

  function automatic logic [5:0] planes_after(input logic [2:0] plane);
    return (plane == NO_PLANE) ? 6'h3F : 6'(6'h3F << (plane + 3'd1));
  endfunction

  function automatic logic [2:0] lowest_plane(input logic [5:0] planes);
    lowest_plane = 3'd0;
    for (int p = 5; p >= 0; p--) begin
      if (planes[p]) begin
        lowest_plane = 3'(p);
      end
    end
  endfunction

  function automatic logic [3:0] list_entry(input logic [4*MAX_VERTEX-1:0] list,
                                            input logic [3:0] index);
    list_entry = 4'd0;
    for (int k = 0; k < MAX_VERTEX; k++) begin
      if (index == 4'(k)) begin
        list_entry = list[4*k +: 4];
      end
    end
  endfunction

  function automatic logic [4*MAX_VERTEX-1:0] list_write(input logic [4*MAX_VERTEX-1:0] list,
                                                         input logic [3:0] index,
                                                         input logic [3:0] slot);
    list_write = list;
    for (int k = 0; k < MAX_VERTEX; k++) begin
      if (index == 4'(k)) begin
        list_write[4*k +: 4] = slot;
      end
    end
  endfunction

  // w, the two coordinates that the plane leaves free (a and b), b1 and b2
  function automatic logic [159:0] lerp_operands(input logic [191:0] word, input logic [2:0] plane);
    logic [31:0] coordinate_a;
    logic [31:0] coordinate_b;

    coordinate_a = (plane == 3'd2 || plane == 3'd3) ? word[63:32] : word[31:0];
    coordinate_b = (plane == 3'd0 || plane == 3'd1) ? word[63:32] : word[95:64];
    return {word[191:160], word[159:128], coordinate_b, coordinate_a, word[127:96]};
  endfunction

  function automatic logic [31:0] plane_distance(input logic [383:0] word, input logic [2:0] plane);
    plane_distance = word[223:192];
    for (int p = 1; p < 6; p++) begin
      if (plane == 3'(p)) begin
        plane_distance = word[192 + 32*p +: 32];
      end
    end
  endfunction

  context_t         contexts [CONTEXTS];
  logic [TAG_W-1:0] context_tag [CONTEXTS];
  logic [SEQ_W-1:0] context_seq [CONTEXTS];

  // ==========================================================================
  // Datapath and entry unit
  // ==========================================================================
  // Jobs start on even cycles and write the store 25 cycles later, on odd
  // ones. Input vertices start and write on even cycles.
  logic               even;
  logic               job_start;
  job_t               queue [QUEUE];
  logic [QUEUE_W-1:0] queue_read;
  logic [QUEUE_W-1:0] queue_write;
  logic [QUEUE_W:0]   queue_waiting;
  logic [QUEUE_W:0]   queue_count;
  logic               queue_push;
  job_t               queue_entry;
  logic [QUEUE_W-1:0] operand_entry;
  logic               operand_inside;
  logic               operands_taken;
  logic               write_valid;
  logic [6:0]         write_address;
  logic [4:0]         write_destination;
  logic [383:0]       write_data;
  logic [2:0]         write_context;
  logic [5:0]         write_outside;
  logic               write_final;
  logic               datapath_busy;

  logic               input_valid;
  logic [383:0]       input_vertices;
  logic [2:0]         input_context;
  logic [1:0]         input_index;
  logic               entry_start;
  logic               entry_write;
  logic [6:0]         entry_address;
  logic [383:0]       entry_data;
  logic [2:0]         entry_context;
  logic [5:0]         entry_outside;
  logic               entry_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      even <= 1'b1;
    end else begin
      even <= ~even;
    end
  end

  assign job_start   = even & (queue_waiting != '0);
  assign entry_start = even & input_valid;

  csu_clip_entry u_entry (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .cfg_gb_x      (cfg_gb_x),
    .cfg_gb_y      (cfg_gb_y),
    .start         (entry_start),
    .start_context (input_context),
    .start_index   (input_index),
    .start_vertex  (input_vertices[input_index*VTX_W +: VTX_W]),
    .write_valid   (entry_write),
    .write_address (entry_address),
    .write_data    (entry_data),
    .write_context (entry_context),
    .write_outside (entry_outside),
    .busy          (entry_busy)
  );

  csu_clip_datapath #(
    .ENTRY_W (QUEUE_W)
  ) u_datapath (
    .clk                  (clk),
    .rst                  (rst),
    .test_en              (test_en),
    .cfg_gb_x             (cfg_gb_x),
    .cfg_gb_y             (cfg_gb_y),
    .even                 (even),
    .job_start            (job_start),
    .job_context          (queue[queue_read].context_id),
    .job_plane            (queue[queue_read].plane),
    .job_destination      (queue[queue_read].destination),
    .job_final            (queue[queue_read].final_pass),
    .job_entry            (queue_read),
    .job_inside_distance  (queue[queue_read].inside_distance),
    .job_outside_distance (queue[queue_read].outside_distance),
    .operand_entry        (operand_entry),
    .operand_inside       (operand_inside),
    .operand_data         (operand_inside ? queue[operand_entry].inside_operands
                                          : queue[operand_entry].outside_operands),
    .operand_distance     (queue[operand_entry].inside_distance),
    .operands_taken       (operands_taken),
    .write_valid          (write_valid),
    .write_address        (write_address),
    .write_destination    (write_destination),
    .write_data           (write_data),
    .write_context        (write_context),
    .write_outside        (write_outside),
    .write_final          (write_final),
    .busy                 (datapath_busy)
  );

  // final-pass intersections go to the output buffer, not the store
  assign cs_wen   = (write_valid & ~write_final) | entry_write;
  assign cs_waddr = entry_write ? entry_address : write_address;
  assign cs_wdata = entry_write ? entry_data : write_data;

  // job queue
  logic [QUEUE-1:0] queue_gclk;

  for (genvar e = 0; e < QUEUE; e++) begin : g_queue
    job_t entry;

    csu_clock_gate u_gate (
      .clk     (clk),
      .en      (queue_push & (queue_write == QUEUE_W'(e))),
      .test_en (test_en),
      .gclk    (queue_gclk[e])
    );

    always_ff @(posedge queue_gclk[e]) begin
      entry <= queue_entry;
    end

    assign queue[e] = entry;
  end

  // An entry is waiting until its job starts and taken until the datapath
  // has read its operands.
  function automatic logic [QUEUE_W-1:0] queue_next(input logic [QUEUE_W-1:0] index);
    return (index == QUEUE_W'(QUEUE - 1)) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read    <= '0;
      queue_write   <= '0;
      queue_waiting <= '0;
      queue_count   <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_next(queue_write);
      end
      if (job_start) begin
        queue_read <= queue_next(queue_read);
      end
      queue_waiting <= queue_waiting + (QUEUE_W+1)'(queue_push) - (QUEUE_W+1)'(job_start);
      queue_count   <= queue_count + (QUEUE_W+1)'(queue_push) - (QUEUE_W+1)'(operands_taken);
    end
  end

  // ==========================================================================
  // Input triangle
  // ==========================================================================
  logic [CONTEXTS-1:0] context_free;
  logic                any_free;
  logic [2:0]          free_context;
  logic                accept;
  logic                input_gclk;

  always_comb begin
    free_context = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      context_free[c] = (contexts[c].state == FREE);
      if (context_free[c]) begin
        free_context = 3'(c);
      end
    end
  end

  assign any_free      = |context_free;
  assign clip_in_ready = any_free & (~input_valid | (entry_start & (input_index == 2'd2)));
  assign accept        = clip_in_valid & clip_in_ready;

  csu_clock_gate u_input_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (test_en),
    .gclk    (input_gclk)
  );

  always_ff @(posedge input_gclk) begin
    input_vertices <= clip_in_vtx;
    input_context  <= free_context;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_index <= '0;
    end else if (accept) begin
      input_valid <= 1'b1;
      input_index <= '0;
    end else if (entry_start) begin
      input_valid <= (input_index != 2'd2);
      input_index <= input_index + 2'd1;
    end
  end
  // ==========================================================================
  // Walker: issue
  // ==========================================================================
  // A pass reads P0 to Pn-1 and then evaluates the closing edge against a
  // saved copy of P0, which needs no read.
  logic [CONTEXTS-1:0]     context_ready;
  logic [2:0]              ready_context;
  logic                    walk_select;
  logic                    walk_active;
  logic [2:0]              walk_context;
  logic [2:0]              walk_plane;
  logic [3:0]              walk_count;
  logic [4*MAX_VERTEX-1:0] walk_list;
  logic [3:0]              walk_index;
  logic [15:0]             walk_occupied;
  logic                    walk_emit;
  logic                    walk_dry;
  logic                    walk_room;
  logic                    buffer_room;
  logic                    polygon_room;
  logic                    walk_request;
  logic                    walk_read;
  logic                    walk_closing;
  logic                    walk_step;
  logic [15:0]             list_slots;
  logic [3:0]              walk_slot;
  logic [BUFFER_W:0]       buffer_count;
  logic [BUFFER_W:0]       buffer_count_next;
  logic                    step_read_valid;
  logic                    step_evaluate_valid;

  // round robin from the context after the last one walked
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      context_ready[c] = (contexts[c].state == READY);
    end
    ready_context = '0;
    for (int k = CONTEXTS - 1; k >= 0; k--) begin
      if (context_ready[walk_context + 3'd1 + 3'(k)]) begin
        ready_context = walk_context + 3'd1 + 3'(k);
      end
    end
  end

  always_comb begin
    list_slots = '0;
    for (int k = 0; k < MAX_VERTEX; k++) begin
      if (4'(k) < contexts[ready_context].count) begin
        list_slots[contexts[ready_context].list[4*k +: 4]] = 1'b1;
      end
    end
  end

  // Every step may add one job and two buffer entries, and two steps are
  // in flight. The buffer check is registered a cycle early to keep it off
  // the read enable of the store.
  // Only an emitting pass and a closing step, which may mark an empty
  // polygon, take buffer entries.
  assign walk_room      = (queue_count <= (QUEUE_W+1)'(QUEUE - 3))
                        & ((buffer_room & polygon_room) | ~(walk_emit & ~walk_dry) & ~(walk_index == walk_count));
  assign walk_select    = (~walk_active | walk_closing) & (|context_ready);
  assign walk_request   = walk_active & (walk_index < walk_count) & walk_room;
  assign walk_read      = walk_request;
  assign walk_closing   = walk_active & (walk_index == walk_count) & walk_room;
  assign walk_step      = walk_read | walk_closing;
  assign walk_slot      = list_entry(walk_list, walk_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active  <= 1'b0;
      walk_context <= 3'(CONTEXTS - 1);
    end else if (walk_select) begin
      walk_active  <= 1'b1;
      walk_context <= ready_context;
    end else if (walk_closing) begin
      walk_active <= 1'b0;
    end
  end

  // A final pass that enters with seven or more vertices may end in a
  // discard, so it is walked once without output to count first.
  always_ff @(posedge clk) begin
    if (walk_select) begin
      walk_plane    <= contexts[ready_context].plane;
      walk_count    <= contexts[ready_context].count;
      walk_list     <= contexts[ready_context].list;
      walk_occupied <= list_slots;
      walk_index    <= '0;
      walk_dry      <= contexts[ready_context].final_pass & ~contexts[ready_context].checked
                     & (contexts[ready_context].count >= 4'd7)
                     & (contexts[ready_context].plane != NO_PLANE);
      walk_emit     <= contexts[ready_context].final_pass;
    end else if (walk_step) begin
      walk_index <= walk_index + 4'd1;
    end
  end

  // ==========================================================================
  // Walker: evaluation
  // ==========================================================================
  typedef struct packed {
    logic [2:0] context_id;
    logic [2:0] plane;
    logic       first;
    logic       closing;
    logic       emit;
    logic       dry;
  } step_t;

  step_t             step_read;
  step_t             step_evaluate;
  logic [3:0]        step_read_slot;
  corner_t           read_corner;
  logic [CVTX_W-1:0] read_vertex;
  logic              corner_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_read_valid     <= 1'b0;
      step_evaluate_valid <= 1'b0;
    end else begin
      step_read_valid     <= walk_step;
      step_evaluate_valid <= step_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_read      <= '{walk_context, walk_plane, (walk_index == 4'd0), walk_closing,
                       walk_emit & ~walk_dry, walk_dry};
    step_read_slot <= walk_slot;
    step_evaluate  <= step_read;
  end

  csu_clock_gate u_corner_gate (
    .clk     (clk),
    .en      (step_read_valid & ~step_read.closing),
    .test_en (test_en),
    .gclk    (corner_gclk)
  );

  // The stored distances are flushed, so a set sign bit means outside.
  always_ff @(posedge corner_gclk) begin
    read_corner.slot     <= step_read_slot;
    read_corner.outside  <= {cs_rdata[383], cs_rdata[351], cs_rdata[319],
                             cs_rdata[287], cs_rdata[255], cs_rdata[223]};
    read_corner.distance <= plane_distance(cs_rdata, step_read.plane);
    read_corner.operands <= lerp_operands(cs_rdata[191:0], step_read.plane);
    read_vertex          <= cs_rdata[CVTX_W-1:0];
  end

  corner_t                 corner_a;
  corner_t                 corner_first;
  logic [4*MAX_VERTEX-1:0] emit_list;
  logic [3:0]              emit_count;
  logic [15:0]             emit_occupied;
  logic                    emit_discard;

  corner_t                 corner_b;
  logic                    a_outside;
  logic                    b_outside;
  logic                    keep_a;
  logic                    crossing;
  logic [3:0]              total;
  logic                    live;
  logic [3:0]              new_slot;
  logic [4*MAX_VERTEX-1:0] list_next;
  logic [3:0]              count_next;
  logic                    discard_next;
  logic                    result_none;
  logic [5:0]              walk_mask;

  logic [BUFFER_W-1:0]     buffer_write;
  logic                    allocate_kept;
  logic                    allocate_cross;
  logic                    allocate_none;
  logic                    mark_last;
  logic                    mark_previous;
  logic [BUFFER_W-1:0]     kept_index;
  logic [BUFFER_W-1:0]     cross_index;
  logic [BUFFER_W-1:0]     buffer_write_next;

  always_comb begin
    corner_b  = step_evaluate.closing ? corner_first : read_corner;
    a_outside = |(corner_a.outside & 6'(1 << step_evaluate.plane));
    b_outside = |(corner_b.outside & 6'(1 << step_evaluate.plane));
    keep_a    = ~a_outside;
    crossing  = a_outside ^ b_outside;
    total     = emit_count + {3'd0, keep_a} + {3'd0, crossing};
    live      = step_evaluate_valid & ~step_evaluate.first & ~emit_discard;

    new_slot = '0;
    for (int s = 15; s >= 0; s--) begin
      if (!emit_occupied[s]) begin
        new_slot = 4'(s);
      end
    end

    list_next    = emit_list;
    count_next   = emit_count;
    discard_next = emit_discard;
    queue_push   = 1'b0;
    walk_mask    = '0;
    if (live) begin
      if (total > 4'(MAX_VERTEX)) begin
        discard_next = 1'b1;
      end else begin
        if (keep_a) begin
          list_next = list_write(list_next, emit_count, corner_a.slot);
          walk_mask = corner_a.outside;
        end
        if (crossing) begin
          list_next  = list_write(list_next, emit_count + {3'd0, keep_a}, new_slot);
          queue_push = ~step_evaluate.dry;
        end
        count_next = total;
      end
    end
    result_none = discard_next | (count_next < 4'd3);

    // Output order is the emission order: each vertex is queued as it is
    // read, after the intersection of the edge that ends at it.
    allocate_cross    = live & step_evaluate.emit & crossing;
    allocate_kept     = step_evaluate_valid & step_evaluate.emit & ~step_evaluate.closing & ~b_outside;
    allocate_none     = step_evaluate_valid & step_evaluate.closing & result_none;
    cross_index       = buffer_write;
    kept_index        = buffer_step(buffer_write, {1'b0, allocate_cross});
    buffer_write_next = buffer_step(buffer_write, {1'b0, allocate_cross} + {1'b0, allocate_kept}
                                                  + {1'b0, allocate_none});
    mark_last         = step_evaluate_valid & step_evaluate.closing & step_evaluate.emit & ~result_none;
    mark_previous     = mark_last & ~allocate_cross;

    // the intersection always runs from the inside vertex to the outside one
    queue_entry.context_id       = step_evaluate.context_id;
    queue_entry.plane            = step_evaluate.plane;
    queue_entry.destination      = step_evaluate.emit ? 5'(cross_index) : {1'b0, new_slot};
    queue_entry.final_pass       = step_evaluate.emit;
    queue_entry.inside_distance  = a_outside ? corner_b.distance : corner_a.distance;
    queue_entry.outside_distance = a_outside ? corner_a.distance : corner_b.distance;
    queue_entry.inside_operands  = a_outside ? corner_b.operands : corner_a.operands;
    queue_entry.outside_operands = a_outside ? corner_a.operands : corner_b.operands;
  end

  always_ff @(posedge clk) begin
    if (step_evaluate_valid) begin
      corner_a <= corner_b;
      if (step_evaluate.first) begin
        corner_first  <= read_corner;
        emit_list     <= '0;
        emit_count    <= '0;
        emit_occupied <= walk_occupied;
        emit_discard  <= 1'b0;
      end else begin
        emit_list     <= list_next;
        emit_count    <= count_next;
        emit_discard  <= discard_next;
        if (queue_push && !step_evaluate.emit) begin
          emit_occupied[new_slot] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================
  // Entries are taken in emission order. Kept vertices are written from the
  // walk read, intersections when the datapath delivers them. The head may
  // leave once it is known to be last or has a successor.
  logic [CVTX_W-1:0]   buffer_vertex [BUFFER];
  logic [BUFFER-1:0]   buffer_filled;
  logic [BUFFER-1:0]   buffer_last;
  logic [BUFFER-1:0]   buffer_none;
  logic [BUFFER_W-1:0] buffer_read;
  logic                buffer_pop;
  logic                land;
  logic [BUFFER_W-1:0] land_index;
  logic [BUFFER_W-1:0] last_index;

  logic                out_valid;
  logic                out_load;
  logic [CVTX_W-1:0]   out_vertex;
  logic                out_last;
  logic                out_none;
  logic [TAG_W-1:0]    out_tag;
  logic [SEQ_W-1:0]    out_seq;
  logic                out_gclk;

  assign land       = write_valid & write_final;
  assign land_index = BUFFER_W'(write_destination);
  assign last_index = (buffer_write == '0) ? BUFFER_W'(BUFFER - 1) : buffer_write - BUFFER_W'(1);
  assign buffer_pop = (buffer_count != '0) & buffer_filled[buffer_read]
                    & (buffer_last[buffer_read] | (buffer_count > (BUFFER_W+1)'(1)))
                    & (~out_valid | clip_out_ready);
  assign out_load   = buffer_pop;

  for (genvar e = 0; e < BUFFER; e++) begin : g_buffer
    logic kept_here;
    logic land_here;
    logic entry_gclk;

    assign kept_here = allocate_kept & (kept_index == BUFFER_W'(e));
    assign land_here = land & (land_index == BUFFER_W'(e));

    csu_clock_gate u_gate (
      .clk     (clk),
      .en      (kept_here | land_here),
      .test_en (test_en),
      .gclk    (entry_gclk)
    );

    // One register per entry, each on its own gated clock; kept out of an
    // array so that no reader takes the entries for one multi-clock memory.
    logic [CVTX_W-1:0] vertex;

    always_ff @(posedge entry_gclk) begin
      vertex <= kept_here ? read_vertex : write_data[CVTX_W-1:0];
    end

    assign buffer_vertex[e] = vertex;

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_filled[e] <= 1'b0;
      end else if (allocate_cross && cross_index == BUFFER_W'(e)) begin
        buffer_filled[e]  <= 1'b0;
        buffer_last[e]    <= mark_last;
        buffer_none[e]    <= 1'b0;
      end else if ((kept_here || allocate_none) && kept_index == BUFFER_W'(e)) begin
        buffer_filled[e]  <= 1'b1;
        buffer_last[e]    <= allocate_none;
        buffer_none[e]    <= allocate_none;
      end else begin
        if (land_here) begin
          buffer_filled[e] <= 1'b1;
        end
        if (mark_previous && last_index == BUFFER_W'(e)) begin
          buffer_last[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_count <= '0;
    end else begin
      buffer_write <= buffer_write_next;
      if (buffer_pop) begin
        buffer_read <= buffer_step(buffer_read, 2'd1);
      end
      buffer_count <= buffer_count_next;
    end
  end

  assign buffer_count_next = buffer_count + (BUFFER_W+1)'(allocate_cross) + (BUFFER_W+1)'(allocate_kept)
                           + (BUFFER_W+1)'(allocate_none) - (BUFFER_W+1)'(buffer_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_room <= 1'b0;
    end else begin
      buffer_room <= (buffer_count_next + (BUFFER_W+1)'({walk_step, 1'b0})
                      + (BUFFER_W+1)'({step_read_valid, 1'b0}))
                   <= (BUFFER_W+1)'(BUFFER - 2);
    end
  end

  // ==========================================================================
  // Polygon tags
  // ==========================================================================
  // Tag and sequence of each polygon in the buffer, in emission order, so
  // that a context is free again once its final pass has been walked.
  logic [TAG_W-1:0]   polygon_tag [POLYGONS];
  logic [SEQ_W-1:0]   polygon_seq [POLYGONS];
  logic [POLYGON_W-1:0] polygon_write;
  logic [POLYGON_W-1:0] polygon_read;
  logic [POLYGON_W:0] polygon_count;
  logic [POLYGON_W:0] polygon_count_next;
  logic               polygon_open;
  logic               polygon_push;
  logic               polygon_pop;

  assign polygon_push = (allocate_cross | allocate_kept | allocate_none)
                      & (step_evaluate.first | ~polygon_open);
  assign polygon_pop  = out_load & buffer_last[buffer_read];
  assign polygon_count_next = polygon_count + (POLYGON_W+1)'(polygon_push) - (POLYGON_W+1)'(polygon_pop);

  always_ff @(posedge clk) begin
    if (polygon_push) begin
      polygon_tag[polygon_write] <= context_tag[step_evaluate.context_id];
      polygon_seq[polygon_write] <= context_seq[step_evaluate.context_id];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      polygon_write <= '0;
      polygon_read  <= '0;
      polygon_count <= '0;
      polygon_open  <= 1'b0;
      polygon_room  <= 1'b0;
    end else begin
      if (polygon_push) begin
        polygon_write <= polygon_write + 1'b1;
      end
      if (polygon_pop) begin
        polygon_read <= polygon_read + 1'b1;
      end
      polygon_count <= polygon_count_next;
      if (step_evaluate_valid && step_evaluate.closing) begin
        polygon_open <= 1'b0;
      end else if (polygon_push) begin
        polygon_open <= 1'b1;
      end
      polygon_room <= (polygon_count_next + (POLYGON_W+1)'(walk_step) + (POLYGON_W+1)'(step_read_valid))
                    <= (POLYGON_W+1)'(POLYGONS - 1);
    end
  end

  // output register
  csu_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (test_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_vertex <= buffer_none[buffer_read] ? '0 : buffer_vertex[buffer_read];
    out_last   <= buffer_last[buffer_read];
    out_none   <= buffer_none[buffer_read];
    out_tag    <= polygon_tag[polygon_read];
    out_seq    <= polygon_seq[polygon_read];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
    end else if (clip_out_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign clip_out_valid = out_valid;
  assign clip_out_vtx   = out_vertex;
  assign clip_out_last  = out_last;
  assign clip_out_none  = out_none;
  assign clip_out_tag   = out_tag;
  assign clip_out_seq   = out_seq;

  // ==========================================================================
  // Store read port
  // ==========================================================================
  assign cs_ren   = walk_read;
  assign cs_raddr = {walk_context, walk_slot};

  // ==========================================================================
  // Planner
  // ==========================================================================
  // A polygon that needs no further plane is walked once more against no
  // plane, which keeps every vertex and streams it out.
  logic [CONTEXTS-1:0] context_plan;
  logic [2:0]          plan_context;
  logic [5:0]          plan_planes;
  logic [2:0]          plan_plane;
  logic                plan_final;

  always_comb begin
    plan_context = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      context_plan[c] = (contexts[c].state == PLAN);
      if (context_plan[c]) begin
        plan_context = 3'(c);
      end
    end
    plan_planes = contexts[plan_context].mask & planes_after(contexts[plan_context].plane);
    plan_plane  = (plan_planes == 6'd0) ? NO_PLANE : lowest_plane(plan_planes);
    plan_final  = (plan_planes & planes_after(plan_plane)) == 6'd0;
  end

  // ==========================================================================
  // Contexts
  // ==========================================================================
  logic [CONTEXTS-1:0] context_written;
  logic [CONTEXTS-1:0] context_pushed;
  logic [CONTEXTS-1:0] context_kept;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      context_written[c] = (write_valid & ~write_final & (write_context == 3'(c)))
                         | (entry_write & (entry_context == 3'(c)));
      context_pushed[c]  = queue_push & ~step_evaluate.emit & (step_evaluate.context_id == 3'(c));
      context_kept[c]    = live & (step_evaluate.context_id == 3'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        contexts[c].state   <= FREE;
        contexts[c].pending <= '0;
      end
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        contexts[c].pending <= contexts[c].pending + {3'd0, context_pushed[c]}
                                                    - {3'd0, context_written[c]};
        if (context_written[c] || context_kept[c]) begin
          contexts[c].mask <= contexts[c].mask
                            | (context_written[c] ? (entry_write ? entry_outside : write_outside) : 6'd0)
                            | (context_kept[c] ? walk_mask : 6'd0);
        end

        case (contexts[c].state)
          FREE: begin
            if (accept && free_context == 3'(c)) begin
              contexts[c].state      <= LOAD;
              contexts[c].plane      <= NO_PLANE;
              contexts[c].final_pass <= 1'b0;
              contexts[c].checked    <= 1'b0;
              contexts[c].count      <= 4'd3;
              contexts[c].list       <= {24'd0, 4'd2, 4'd1, 4'd0};
              contexts[c].mask       <= '0;
              contexts[c].pending    <= 4'd3;
            end
          end
          LOAD, SETTLE: begin
            if (contexts[c].pending == 4'd0) begin
              contexts[c].state <= PLAN;
            end
          end
          PLAN: begin
            if (plan_context == 3'(c)) begin
              contexts[c].state      <= READY;
              contexts[c].plane      <= plan_plane;
              contexts[c].final_pass <= plan_final;
              contexts[c].mask       <= '0;
            end
          end
          READY: begin
            if (walk_select && ready_context == 3'(c)) begin
              contexts[c].state <= WALK;
            end
          end
          WALK: begin
            if (step_evaluate_valid && step_evaluate.closing && step_evaluate.context_id == 3'(c)) begin
              if (result_none || step_evaluate.emit) begin
                contexts[c].state <= DONE;
              end else if (step_evaluate.dry) begin
                contexts[c].state   <= READY;
                contexts[c].checked <= 1'b1;
              end else begin
                contexts[c].state <= SETTLE;
                contexts[c].list  <= list_next;
                contexts[c].count <= count_next;
              end
            end
          end
          DONE: begin
            // held until the intersections bound for its slots have landed
            if (contexts[c].pending == 4'd0) begin
              contexts[c].state <= FREE;
            end
          end
          default: begin
            contexts[c].state <= FREE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      context_tag[free_context] <= clip_in_tag;
      context_seq[free_context] <= clip_in_seq;
    end
  end

  assign busy = clip_in_valid | input_valid | entry_busy | datapath_busy | (buffer_count != '0)
              | out_valid | ~(&context_free);

endmodule
