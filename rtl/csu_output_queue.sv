// ============================================================================
// csu_output_queue.sv : packet pool, in-order retirement, output register
// ============================================================================
module csu_output_queue #(
  parameter int PIPE_COUNT = csu_pkg::PIPES
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_en,
  input  logic                             port_open,

  // setup pipes
  input  logic [PIPE_COUNT-1:0]            pkt_valid,
  input  logic [PIPE_COUNT*csu_pkg::SLOT_W-1:0] pkt_slot,
  input  logic [PIPE_COUNT-1:0]            pkt_cull,
  input  logic [PIPE_COUNT*csu_pkg::PKT_W-1:0]  pkt_data,
  input  logic [PIPE_COUNT-1:0]            pkt_next_valid,
  input  logic [PIPE_COUNT*csu_pkg::SLOT_W-1:0] pkt_next_slot,
  input  logic [PIPE_COUNT-1:0]            pkt_next_cull,

  // reorder
  output logic                             slot_free,
  output logic [csu_pkg::SLOT_W-1:0]       slot_free_id,
  output logic                             retire_rd,
  output logic [csu_pkg::SEQ_W-1:0]        retire_seq,
  input  logic                             retire_valid,
  input  logic [63:0]                      retire_desc,
  input  logic [csu_pkg::SEQ_W:0]          desc_tail,
  output logic [csu_pkg::SEQ_W:0]          retire_ptr,
  input  logic                             desc_update,
  input  logic [csu_pkg::SEQ_W-1:0]        desc_update_seq,
  input  logic [63:0]                      desc_update_data,
  input  logic [csu_pkg::SEQ_W:0]          clip_count,

  // admission
  output logic                             adm_clip_busy,
  output logic [7:0]                       adm_backlog,

  // rasterizer
  output logic                             ras_valid,
  input  logic                             ras_ready,
  output logic [csu_pkg::PKT_W-1:0]        ras_data,

  // packet banks
  output logic [1:0]                       pq_ce,
  output logic [1:0]                       pq_we,
  output logic [11:0]                      pq_addr,
  output logic [2*csu_pkg::PKT_W-1:0]      pq_wdata,
  input  logic [2*csu_pkg::PKT_W-1:0]      pq_rdata,

  output logic                             busy
);

  import csu_pkg::*;

  localparam logic [1:0] KIND_CLIPPED = 2'd1;
  localparam logic [1:0] KIND_FANNED  = 2'd2;

  // bits of the packet steered by one copy of each select register
  localparam int GROUP_W = 64;
  localparam int GROUPS  = PKT_W / GROUP_W;

  function automatic logic [SLOT_W-1:0] slot_at(logic [53:0] desc, logic [2:0] index);
    slot_at = '0;
    for (int i = 0; i < 7; i++) begin
      if (index == 3'(i)) begin
        slot_at = desc[5 + 7*i +: 7];
      end
    end
  endfunction

  function automatic logic slot_due(logic valid, logic [53:0] desc, logic [2:0] index,
                                    logic [SLOT_W-1:0] slot);
    slot_due = valid & desc[1:0] != KIND_CLIPPED & desc[4:2] != 3'd0 & slot_at(desc, index) == slot;
  endfunction

  // ==========================================================================
  // Packet from the pipes
  // ==========================================================================
  logic              arrival;
  logic [SLOT_W-1:0] arrival_slot;
  logic              arrival_cull;
  logic [PKT_W-1:0]  arrival_data;
  logic              upcoming;
  logic [SLOT_W-1:0] upcoming_slot;
  logic              upcoming_cull;

  // Data is taken from a pipe by its own registered valid, one copy per
  // group of bits, so that no pipe output fans out to the whole packet.
  logic [GROUPS-1:0] select_pipe [PIPE_COUNT];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPE_COUNT; p++) begin
      if (rst) begin
        select_pipe[p] <= '0;
      end else begin
        select_pipe[p] <= {GROUPS{pkt_next_valid[p]}};
      end
    end
  end

  always_comb begin
    arrival_slot  = '0;
    arrival_cull  = 1'b0;
    arrival_data  = '0;
    upcoming_slot = '0;
    upcoming_cull = 1'b0;
    for (int p = 0; p < PIPE_COUNT; p++) begin
      arrival_slot  = arrival_slot | (pkt_valid[p] ? pkt_slot[p*SLOT_W +: SLOT_W] : '0);
      arrival_cull  = arrival_cull | (pkt_valid[p] & pkt_cull[p]);
      upcoming_slot = upcoming_slot | (pkt_next_valid[p] ? pkt_next_slot[p*SLOT_W +: SLOT_W] : '0);
      upcoming_cull = upcoming_cull | (pkt_next_valid[p] & pkt_next_cull[p]);
      for (int g = 0; g < GROUPS; g++) begin
        arrival_data[g*GROUP_W +: GROUP_W] = arrival_data[g*GROUP_W +: GROUP_W]
                                           | ({GROUP_W{select_pipe[p][g]}}
                                              & pkt_data[p*PKT_W + g*GROUP_W +: GROUP_W]);
      end
    end
  end

  assign arrival  = pkt_valid != '0;
  assign upcoming = pkt_next_valid != '0;

  // ==========================================================================
  // Descriptors
  // ==========================================================================
  logic        head_valid;
  logic [53:0] head_desc;
  logic        head_done;
  logic [2:0]  head_index;
  logic [1:0]  head_kind;
  logic [2:0]  head_count;
  logic        keep_valid;
  logic [53:0] keep_desc;
  logic        shift_valid;
  logic [53:0] shift_desc;
  logic        head_ready;
  logic        head_empty;
  logic [6:0]  head_slot;
  logic        head_last;

  csu_oq_descriptors u_descriptors (
    .clk              (clk),
    .rst              (rst),
    .desc_tail        (desc_tail),
    .retire_rd        (retire_rd),
    .retire_seq       (retire_seq),
    .retire_valid     (retire_valid),
    .retire_desc      (retire_desc),
    .desc_update      (desc_update),
    .desc_update_seq  (desc_update_seq),
    .desc_update_data (desc_update_data),
    .head_valid       (head_valid),
    .head_desc        (head_desc),
    .head_done        (head_done),
    .retire_ptr       (retire_ptr),
    .keep_valid       (keep_valid),
    .keep_desc        (keep_desc),
    .shift_valid      (shift_valid),
    .shift_desc       (shift_desc)
  );

  assign head_kind  = head_desc[1:0];
  assign head_count = head_desc[4:2];
  assign head_ready = head_valid & head_kind != KIND_CLIPPED;
  assign head_empty = head_ready & head_count == 3'd0;
  assign head_slot  = slot_at(head_desc, head_index);
  assign head_last  = head_index + 3'd1 == head_count;

  // ==========================================================================
  // Slot status
  // ==========================================================================
  // A packet that is not due when it arrives is stored, a culled one only
  // marked. Both are counted as backlog until retirement reaches them. The
  // status bits and the count follow one cycle behind, and the slot just
  // marked is compared directly.
  logic [127:0] stored;
  logic [127:0] culled;
  logic [7:0]   backlog;
  logic         mark_valid;
  logic         mark_stored;
  logic [6:0]   mark_slot;
  logic         unmark_valid;
  logic [6:0]   unmark_slot;

  // ==========================================================================
  // Retirement step
  // ==========================================================================
  logic [1:0]  out_valid;
  logic [1:0]  out_closed;
  logic        read_landing;
  logic        pop;
  logic        room;
  logic        due;
  logic        take_stored;
  logic        take_culled;
  logic        skip_arrival;
  logic        bypass;
  logic        bypass_due;
  logic        due_next;
  logic        keep_due;
  logic        step_due;
  logic        shift_due;
  logic        read_go;
  logic        write_go;
  logic        mark_go;
  logic        slot_step;

  // Room for a read is taken from registered state only, counting the read
  // in flight, so that it holds whatever the rasterizer does in this cycle
  // and the next. ras_ready arrives late, so it reaches only the output
  // stage's own registers and clock enables, never a pool pin.
  assign pop  = ras_valid & ras_ready;
  assign room = ~out_valid[1] & ~(out_valid[0] & read_landing);

  // Whether the packet due at the next edge arrives with it is known a cycle
  // ahead, for each way the head can move at that edge. Due and the bypass
  // are registered, which keeps the arrival out of the wide selects.
  assign keep_due  = slot_due(keep_valid, keep_desc, head_index, upcoming_slot);
  assign step_due  = slot_due(keep_valid, keep_desc, head_index + 3'd1, upcoming_slot);
  assign shift_due = slot_due(shift_valid, shift_desc, 3'd0, upcoming_slot);
  assign due_next  = upcoming & (head_done ? shift_due : slot_step ? step_due : keep_due);

  always_ff @(posedge clk) begin
    if (rst) begin
      due        <= 1'b0;
      bypass_due <= 1'b0;
    end else begin
      due        <= due_next;
      bypass_due <= due_next & ~upcoming_cull & ~read_go;
    end
  end

  assign take_stored  = head_ready & ~head_empty
                      & (stored[head_slot] | (mark_valid & mark_stored & mark_slot == head_slot));
  assign take_culled  = head_ready & ~head_empty
                      & (culled[head_slot] | (mark_valid & ~mark_stored & mark_slot == head_slot));
  assign skip_arrival = due & arrival_cull;

  // A packet that is due while a read lands, or while the skid is taken, is
  // stored instead, so that the packet entering at an edge always has a place.
  assign bypass   = bypass_due & ~out_valid[1];
  assign write_go = arrival & ~arrival_cull & ~bypass;
  assign mark_go  = arrival & arrival_cull & ~due;

  // the pipe cannot wait, so its write wins the bank
  assign read_go = take_stored & room & ~(write_go & arrival_slot[0] == head_slot[0]);

  assign slot_step = read_go | take_culled | skip_arrival | bypass;
  assign head_done = head_empty | (slot_step & head_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_index <= 3'd0;
    end else if (head_done) begin
      head_index <= 3'd0;
    end else if (slot_step) begin
      head_index <= head_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid   <= 1'b0;
      unmark_valid <= 1'b0;
    end else begin
      mark_valid   <= write_go | mark_go;
      unmark_valid <= read_go | take_culled;
    end
  end

  always_ff @(posedge clk) begin
    mark_stored <= write_go;
    mark_slot   <= arrival_slot;
    unmark_slot <= head_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored  <= '0;
      culled  <= '0;
      backlog <= 8'd0;
    end else begin
      if (mark_valid) begin
        stored[mark_slot] <= mark_stored;
        culled[mark_slot] <= ~mark_stored;
      end
      if (unmark_valid) begin
        stored[unmark_slot] <= 1'b0;
        culled[unmark_slot] <= 1'b0;
      end
      backlog <= backlog + {7'd0, mark_valid} - {7'd0, unmark_valid};
    end
  end

  assign slot_free    = slot_step;
  assign slot_free_id = head_slot;

  // ==========================================================================
  // Packet banks
  // ==========================================================================
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pq_ce[b]                = 1'b0;
      pq_we[b]                = 1'b0;
      pq_addr[6*b +: 6]       = head_slot[6:1];
      pq_wdata[PKT_W*b +: PKT_W] = arrival_data;
      if (write_go && arrival_slot[0] == 1'(b)) begin
        pq_ce[b]          = 1'b1;
        pq_we[b]          = 1'b1;
        pq_addr[6*b +: 6] = arrival_slot[6:1];
      end
      if (read_go && head_slot[0] == 1'(b)) begin
        pq_ce[b] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_landing <= 1'b0;
    end else begin
      read_landing <= read_go;
    end
  end

  // select copies
  logic [GROUPS-1:0] select_bank0;
  logic [GROUPS-1:0] select_bank1;
  logic [GROUPS-1:0] select_bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_bank0  <= '0;
      select_bank1  <= '0;
      select_bypass <= '0;
    end else begin
      select_bank0  <= {GROUPS{read_go & ~head_slot[0]}};
      select_bank1  <= {GROUPS{read_go &  head_slot[0]}};
      select_bypass <= {GROUPS{due_next & ~upcoming_cull & ~read_go}};
    end
  end

  // ==========================================================================
  // Output register and skid
  // ==========================================================================
  // Entry 0 drives ras_data and entry 1 is the skid. ras_ready reaches
  // neither clock gate, because a gate's enable must settle well before the
  // registers' mean clock arrival that the port budget counts from. The
  // skid also loads when the output register leaves at that edge, which
  // nothing reads, and the output register holds through a select.
  //
  // The newest packet of a fanned triangle is held until a later packet is
  // behind it or its descriptor has retired. A fanned triangle that the pipe
  // culls last would otherwise let the earlier packets leave while the
  // clipped triangle is still ahead of the triangles behind it.
  logic [PKT_W-1:0] out_main;
  logic [PKT_W-1:0] out_skid;
  logic [PKT_W-1:0] incoming;
  logic             incoming_valid;
  logic             incoming_closed;
  logic             read_closed;
  logic             main_free;
  logic             load_main;
  logic             open_main;
  logic             load_skid;
  logic             gclk_main;
  logic             gclk_skid;

  assign incoming_valid  = read_landing | bypass;
  assign incoming_closed = (read_landing ? read_closed : 1'b0) | head_done;

  // The bypass select leaves out a taken skid. Neither register then loads
  // from incoming, so its value does not matter.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      incoming[g*GROUP_W +: GROUP_W] = ({GROUP_W{select_bank0[g]}} & pq_rdata[g*GROUP_W +: GROUP_W])
                                     | ({GROUP_W{select_bank1[g]}} & pq_rdata[PKT_W + g*GROUP_W +: GROUP_W])
                                     | ({GROUP_W{select_bypass[g]}} & arrival_data[g*GROUP_W +: GROUP_W]);
    end
  end

  assign main_free = ~out_valid[0] | pop;
  assign open_main = out_valid[1] | incoming_valid;
  assign load_main = main_free & open_main;
  assign load_skid = incoming_valid & (out_valid[0] | out_valid[1]);

  csu_clock_gate u_cg_main (.clk(clk), .en(open_main), .test_en(test_en), .gclk(gclk_main));
  csu_clock_gate u_cg_skid (.clk(clk), .en(load_skid), .test_en(test_en), .gclk(gclk_skid));

  always_ff @(posedge gclk_main) begin
    if (load_main) begin
      out_main <= out_valid[1] ? out_skid : incoming;
    end
  end

  always_ff @(posedge gclk_skid) begin
    out_skid <= incoming;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 2'b00;
      out_closed  <= 2'b00;
      read_closed <= 1'b0;
    end else begin
      read_closed <= head_last;
      if (main_free) begin
        out_valid[0]  <= out_valid[1] | incoming_valid;
        out_closed[0] <= out_valid[1] ? out_closed[1] | head_done : incoming_closed;
        out_valid[1]  <= out_valid[1] & incoming_valid;
        out_closed[1] <= incoming_closed;
      end else begin
        out_closed[0] <= out_closed[0] | head_done;
        out_valid[1]  <= out_valid[1] | incoming_valid;
        out_closed[1] <= out_valid[1] ? out_closed[1] | head_done : incoming_closed;
      end
    end
  end

  assign ras_valid = out_valid[0] & port_open & (out_closed[0] | out_valid[1]);
  assign ras_data  = out_main;

  // ==========================================================================
  // Admission and clock enable
  // ==========================================================================
  logic [SEQ_W:0] clips_retired;

  always_ff @(posedge clk) begin
    if (rst) begin
      clips_retired <= '0;
    end else if (head_done && head_kind == KIND_FANNED) begin
      clips_retired <= clips_retired + 1'b1;
    end
  end

  assign adm_clip_busy = clip_count != clips_retired;
  assign adm_backlog   = backlog + {7'd0, mark_valid};

  assign busy = (retire_ptr != desc_tail) | (out_valid != 2'b00) | read_landing
              | (backlog != 8'd0) | mark_valid | unmark_valid | arrival;

endmodule
