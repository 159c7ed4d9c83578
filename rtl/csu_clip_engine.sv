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
  localparam int QUEUE      = 8;
  localparam int QUEUE_W    = $clog2(QUEUE);

  localparam logic [2:0] NO_PLANE = 3'd7;

  typedef enum logic [2:0] {
    FREE,
    LOAD,
    PLAN,
    READY,
    WALK,
    SETTLE,
    OUT
  } state_t;

  // A polygon is a list of store slots, four bits an entry, P0 lowest.
  typedef struct packed {
    state_t                  state;
    logic [2:0]              plane;
    logic                    final_pass;
    logic                    queued;
    logic                    none;
    logic [3:0]              count;
    logic [4*MAX_VERTEX-1:0] list;
    logic [5:0]              mask;
    logic [3:0]              pending;
  } context_t;

  // Walk view of one vertex: slot, outside flags and distance to the plane
  typedef struct packed {
    logic [3:0]  slot;
    logic [5:0]  outside;
    logic [31:0] distance;
  } corner_t;

  typedef struct packed {
    logic [2:0]  context_id;
    logic [2:0]  plane;
    logic [3:0]  inside_slot;
    logic [3:0]  outside_slot;
    logic [3:0]  destination;
    logic [31:0] inside_distance;
    logic [31:0] outside_distance;
  } job_t;

  typedef struct packed {
    logic [CVTX_W-1:0] vertex;
    logic              last;
    logic              none;
    logic [TAG_W-1:0]  tag;
    logic [SEQ_W-1:0]  seq;
  } beat_t;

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
  // Datapath and its slots
  // ==========================================================================
  // Jobs start on even cycles and input vertices join on odd ones, where
  // they take the place of a job started 19 cycles earlier.
  logic               even;
  logic               job_start;
  logic               job_started_last;
  logic               inject;
  logic               inject_blocked;
  job_t               queue [QUEUE];
  logic [QUEUE_W-1:0] queue_read;
  logic [QUEUE_W-1:0] queue_write;
  logic [3:0]         queue_count;
  logic               queue_push;
  job_t               queue_entry;
  logic               datapath_read;
  logic [6:0]         datapath_read_address;
  logic               write_valid;
  logic [6:0]         write_address;
  logic [383:0]       write_data;
  logic [2:0]         write_context;
  logic [5:0]         write_outside;
  logic               datapath_busy;

  logic               input_valid;
  logic [383:0]       input_vertices;
  logic [2:0]         input_context;
  logic [1:0]         input_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      even             <= 1'b1;
      job_started_last <= 1'b0;
    end else begin
      even <= ~even;
      if (even) begin
        job_started_last <= job_start;
      end
    end
  end

  // A waiting input vertex takes every other job slot, which frees its
  // entry point 19 cycles later.
  assign job_start = even & (queue_count != 4'd0) & ~(input_valid & job_started_last);
  assign inject    = ~even & input_valid & ~inject_blocked;

  csu_clip_datapath u_datapath (
    .clk                  (clk),
    .rst                  (rst),
    .test_en              (test_en),
    .cfg_gb_x             (cfg_gb_x),
    .cfg_gb_y             (cfg_gb_y),
    .even                 (even),
    .job_start            (job_start),
    .job_context          (queue[queue_read].context_id),
    .job_plane            (queue[queue_read].plane),
    .job_inside_slot      (queue[queue_read].inside_slot),
    .job_outside_slot     (queue[queue_read].outside_slot),
    .job_destination      (queue[queue_read].destination),
    .job_inside_distance  (queue[queue_read].inside_distance),
    .job_outside_distance (queue[queue_read].outside_distance),
    .inject               (inject),
    .inject_context       (input_context),
    .inject_index         (input_index),
    .inject_vertex        (input_vertices[input_index*VTX_W +: VTX_W]),
    .inject_blocked       (inject_blocked),
    .read_request         (datapath_read),
    .read_address         (datapath_read_address),
    .read_data            (cs_rdata),
    .write_valid          (write_valid),
    .write_address        (write_address),
    .write_data           (write_data),
    .write_context        (write_context),
    .write_outside        (write_outside),
    .busy                 (datapath_busy)
  );

  assign cs_wen   = write_valid;
  assign cs_waddr = write_address;
  assign cs_wdata = write_data;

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

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (job_start) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + {3'd0, queue_push} - {3'd0, job_start};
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
  assign clip_in_ready = any_free & (~input_valid | (inject & (input_index == 2'd2)));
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
    end else if (inject) begin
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
  logic                    walk_room;
  logic                    walk_request;
  logic                    walk_read;
  logic                    walk_closing;
  logic                    walk_step;
  logic                    drain_read;
  logic [15:0]             list_slots;
  logic [3:0]              walk_slot;

  always_comb begin
    ready_context = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      context_ready[c] = (contexts[c].state == READY);
      if (context_ready[c]) begin
        ready_context = 3'(c);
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

  // Every step may add one job, and two steps are in flight.
  assign walk_room    = (queue_count <= 4'(QUEUE - 3));
  assign walk_select  = ~walk_active & (|context_ready);
  assign walk_request = walk_active & (walk_index < walk_count) & walk_room;
  assign walk_read    = walk_request & ~datapath_read & ~drain_read;
  assign walk_closing = walk_active & (walk_index == walk_count) & walk_room;
  assign walk_step    = walk_read | walk_closing;
  assign walk_slot    = list_entry(walk_list, walk_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
    end else if (walk_select) begin
      walk_active <= 1'b1;
    end else if (walk_closing) begin
      walk_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_select) begin
      walk_context  <= ready_context;
      walk_plane    <= contexts[ready_context].plane;
      walk_count    <= contexts[ready_context].count;
      walk_list     <= contexts[ready_context].list;
      walk_occupied <= list_slots;
      walk_index    <= '0;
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
  } step_t;

  logic       step_read_valid;
  logic       step_evaluate_valid;
  step_t      step_read;
  step_t      step_evaluate;
  logic [3:0] step_read_slot;
  corner_t    read_corner;
  logic       corner_gclk;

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
    step_read      <= '{walk_context, walk_plane, (walk_index == 4'd0), walk_closing};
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
  logic [5:0]              walk_mask;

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
          queue_push = 1'b1;
        end
        count_next = total;
      end
    end

    // the intersection always runs from the inside vertex to the outside one
    queue_entry.context_id       = step_evaluate.context_id;
    queue_entry.plane            = step_evaluate.plane;
    queue_entry.destination      = new_slot;
    queue_entry.inside_slot      = a_outside ? corner_b.slot : corner_a.slot;
    queue_entry.outside_slot     = a_outside ? corner_a.slot : corner_b.slot;
    queue_entry.inside_distance  = a_outside ? corner_b.distance : corner_a.distance;
    queue_entry.outside_distance = a_outside ? corner_a.distance : corner_b.distance;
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
        if (queue_push) begin
          emit_occupied[new_slot] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Drain and output queue
  // ==========================================================================
  logic                    drain_active;
  logic [2:0]              drain_context;
  logic [3:0]              drain_count;
  logic [4*MAX_VERTEX-1:0] drain_list;
  logic [3:0]              drain_index;
  logic                    drain_none;
  logic [TAG_W-1:0]        drain_tag;
  logic [SEQ_W-1:0]        drain_seq;
  logic                    drain_start;
  logic                    drain_request;
  logic                    drain_landing;
  logic                    drain_landing_last;
  logic                    drain_marker;
  logic                    drain_finish;
  logic                    credit;
  logic [3:0]              drain_slot;

  logic [2:0]              order [CONTEXTS];
  logic [2:0]              order_read;
  logic [2:0]              order_write;
  logic [3:0]              order_count;
  logic                    order_push;
  logic [2:0]              order_context;

  beat_t                   beat_first;
  beat_t                   beat_second;
  logic [1:0]              beat_count;
  logic                    beat_push;
  logic                    beat_pop;
  beat_t                   beat_new;

  // A read is issued only when its beat will find room in the output queue.
  assign credit        = ({1'b0, beat_count} + {2'b00, drain_landing}) < 3'd2;
  assign drain_start   = ~drain_active & (order_count != 4'd0)
                       & (contexts[order[order_read]].state == OUT);
  assign drain_request = drain_active & ~drain_none & (drain_index < drain_count) & credit;
  assign drain_read    = drain_request & ~datapath_read;
  assign drain_slot    = list_entry(drain_list, drain_index);
  assign drain_marker  = drain_active & drain_none & ~drain_landing & credit;
  assign drain_finish  = drain_marker | (drain_landing & drain_landing_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active  <= 1'b0;
      drain_landing <= 1'b0;
    end else begin
      if (drain_start) begin
        drain_active <= 1'b1;
      end else if (drain_finish) begin
        drain_active <= 1'b0;
      end
      drain_landing <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_context <= order[order_read];
      drain_count   <= contexts[order[order_read]].count;
      drain_list    <= contexts[order[order_read]].list;
      drain_none    <= contexts[order[order_read]].none;
      drain_tag     <= context_tag[order[order_read]];
      drain_seq     <= context_seq[order[order_read]];
      drain_index   <= '0;
    end else if (drain_read) begin
      drain_index <= drain_index + 4'd1;
    end
    drain_landing_last <= (drain_index == drain_count - 4'd1);
  end

  // output queue of two beats, the first one driving the port
  assign beat_push       = drain_landing | drain_marker;
  assign beat_pop        = (beat_count != 2'd0) & clip_out_ready;
  assign beat_new.vertex = drain_marker ? '0 : cs_rdata[CVTX_W-1:0];
  assign beat_new.last   = drain_marker | drain_landing_last;
  assign beat_new.none   = drain_marker;
  assign beat_new.tag    = drain_tag;
  assign beat_new.seq    = drain_seq;

  logic [1:0] beat_gclk;
  logic       load_first;
  logic       load_second;

  assign load_first  = beat_push & ((beat_count == 2'd0) | ((beat_count == 2'd1) & beat_pop))
                     | ((beat_count == 2'd2) & beat_pop);
  assign load_second = beat_push & (((beat_count == 2'd1) & ~beat_pop) | (beat_count == 2'd2));

  csu_clock_gate u_beat_gate_0 (.clk(clk), .en(load_first),  .test_en(test_en), .gclk(beat_gclk[0]));
  csu_clock_gate u_beat_gate_1 (.clk(clk), .en(load_second), .test_en(test_en), .gclk(beat_gclk[1]));

  always_ff @(posedge beat_gclk[0]) begin
    beat_first <= (beat_count == 2'd2) ? beat_second : beat_new;
  end

  always_ff @(posedge beat_gclk[1]) begin
    beat_second <= beat_new;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
    end else begin
      beat_count <= beat_count + {1'b0, beat_push} - {1'b0, beat_pop};
    end
  end

  assign clip_out_valid = (beat_count != 2'd0);
  assign clip_out_vtx   = beat_first.vertex;
  assign clip_out_last  = beat_first.last;
  assign clip_out_none  = beat_first.none;
  assign clip_out_tag   = beat_first.tag;
  assign clip_out_seq   = beat_first.seq;

  // order in which polygons leave
  always_ff @(posedge clk) begin
    if (order_push) begin
      order[order_write] <= order_context;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_read  <= '0;
      order_write <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 3'd1;
      end
      if (drain_start) begin
        order_read <= order_read + 3'd1;
      end
      order_count <= order_count + {3'd0, order_push} - {3'd0, drain_start};
    end
  end

  // ==========================================================================
  // Store read port
  // ==========================================================================
  // The datapath's reads are fixed by its schedule and always win.
  assign cs_ren = datapath_read | drain_read | walk_read;

  always_comb begin
    if (datapath_read) begin
      cs_raddr = datapath_read_address;
    end else if (drain_read) begin
      cs_raddr = {drain_context, drain_slot};
    end else begin
      cs_raddr = {walk_context, walk_slot};
    end
  end

  // ==========================================================================
  // Planner
  // ==========================================================================
  logic [CONTEXTS-1:0] context_plan;
  logic [2:0]          plan_context;
  logic                plan_valid;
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
    plan_valid  = |context_plan;
    plan_planes = contexts[plan_context].mask & planes_after(contexts[plan_context].plane);
    plan_plane  = lowest_plane(plan_planes);
    plan_final  = (plan_planes & planes_after(plan_plane)) == 6'd0;

    // A polygon is queued for output when its final pass is planned, or when
    // it turns out empty or needs no further pass.
    order_context = plan_context;
    order_push    = plan_valid & ~contexts[plan_context].queued
                  & (contexts[plan_context].none | plan_final | (plan_planes == 6'd0));
  end

  // ==========================================================================
  // Contexts
  // ==========================================================================
  logic [CONTEXTS-1:0] context_written;
  logic [CONTEXTS-1:0] context_pushed;
  logic [CONTEXTS-1:0] context_kept;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      context_written[c] = write_valid & (write_context == 3'(c));
      context_pushed[c]  = queue_push & (step_evaluate.context_id == 3'(c));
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
                            | (context_written[c] ? write_outside : 6'd0)
                            | (context_kept[c] ? walk_mask : 6'd0);
        end

        case (contexts[c].state)
          FREE: begin
            if (accept && free_context == 3'(c)) begin
              contexts[c].state      <= LOAD;
              contexts[c].plane      <= NO_PLANE;
              contexts[c].final_pass <= 1'b0;
              contexts[c].queued     <= 1'b0;
              contexts[c].none       <= 1'b0;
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
              if (contexts[c].none || contexts[c].final_pass || plan_planes == 6'd0) begin
                contexts[c].state <= OUT;
              end else begin
                contexts[c].state      <= READY;
                contexts[c].plane      <= plan_plane;
                contexts[c].final_pass <= plan_final;
                contexts[c].queued     <= plan_final;
                contexts[c].mask       <= '0;
              end
            end
          end
          READY: begin
            if (walk_select && ready_context == 3'(c)) begin
              contexts[c].state <= WALK;
            end
          end
          WALK: begin
            if (step_evaluate_valid && step_evaluate.closing && step_evaluate.context_id == 3'(c)) begin
              contexts[c].state <= SETTLE;
              contexts[c].list  <= list_next;
              contexts[c].count <= count_next;
              contexts[c].none  <= discard_next | (count_next < 4'd3);
            end
          end
          OUT: begin
            if (drain_finish && drain_context == 3'(c)) begin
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

  assign busy = clip_in_valid | input_valid | datapath_busy | drain_active
              | (beat_count != 2'd0) | ~(&context_free);

endmodule
