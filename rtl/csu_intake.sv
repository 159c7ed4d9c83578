// ============================================================================
// csu_intake.sv : input registers, position-cache arbiter and fetch
// ============================================================================
module csu_intake #(
  parameter int PIPE_COUNT = csu_pkg::PIPES
) (
  input  logic           clk,
  input  logic           clk_g,
  input  logic           rst,
  input  logic           test_en,
  input  logic           port_open,
  input  logic           close_vtx,
  input  logic           close_tri,

  // vertex port
  input  logic           vtx_valid,
  output logic           vtx_ready,
  input  logic [143:0]   vtx_data,

  // triangle port
  input  logic           tri_valid,
  output logic           tri_ready,
  input  logic [63:0]    tri_data,

  // admission
  input  logic           cls_busy,
  input  logic           adm_clip_busy,
  input  logic [7:0]     adm_backlog,

  // position cache
  output logic [3:0]     pc_ce,
  output logic [3:0]     pc_we,
  output logic [31:0]    pc_addr,
  output logic [511:0]   pc_wdata,
  input  logic [511:0]   pc_rdata,

  // to the classifier
  output logic           fetch_valid,
  input  logic           fetch_ready,
  output logic [383:0]   fetch_vtx,
  output logic [33:0]    fetch_tag,

  output logic           busy
);

  // ==========================================================================
  // Vertex input registers
  // ==========================================================================
  // Two entries in acceptance order, the head entry is written next.
  logic [1:0]   vtx_count;
  logic [1:0]   vtx_count_next;
  logic [137:0] vtx_head_entry;
  logic [137:0] vtx_second_entry;
  logic         vtx_ready_q;
  logic         vtx_take;
  logic         vtx_pop;
  logic         vtx_push_index;

  assign vtx_ready      = vtx_ready_q & port_open & ~close_vtx;
  assign vtx_take       = vtx_valid & vtx_ready;
  assign vtx_count_next = vtx_count + {1'b0, vtx_take} - {1'b0, vtx_pop};
  assign vtx_push_index = vtx_count[0] ^ vtx_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      vtx_count   <= 2'd0;
      vtx_ready_q <= 1'b0;
    end else begin
      vtx_count   <= vtx_count_next;
      vtx_ready_q <= ~vtx_count_next[1];
    end
  end

  // each entry is clocked only when it loads
  logic [1:0] vtx_load;
  logic [1:0] gclk_vtx;

  assign vtx_load[0] = vtx_pop | (vtx_take & ~vtx_push_index);
  assign vtx_load[1] = vtx_take & vtx_push_index;

  for (genvar k = 0; k < 2; k++) begin : g_vtx_entry
    csu_clock_gate u_cg (.clk(clk), .en(vtx_load[k]), .test_en(test_en), .gclk(gclk_vtx[k]));
  end

  always_ff @(posedge gclk_vtx[0]) begin
    vtx_head_entry <= (vtx_take && !vtx_push_index) ? vtx_data[137:0] : vtx_second_entry;
  end

  always_ff @(posedge gclk_vtx[1]) begin
    vtx_second_entry <= vtx_data[137:0];
  end

  // ==========================================================================
  // Triangle input registers
  // ==========================================================================
  // Each entry counts the queued vertices accepted before it, so a bank
  // serves both queues in acceptance order.
  logic [1:0]   tri_count;
  logic [1:0]   tri_count_next;
  logic [63:0]  tri_head_entry;
  logic [63:0]  tri_second_entry;
  logic [1:0]   tri_older [2];
  logic [1:0]   tri_older_next [2];
  logic [1:0]   older_at_take;
  logic         tri_ready_q;
  logic         tri_take;
  logic         tri_pop;
  logic         tri_push_index;
  logic         admit;

  assign tri_ready      = tri_ready_q & port_open & ~close_tri;
  assign tri_take       = tri_valid & tri_ready;
  assign tri_count_next = tri_count + {1'b0, tri_take} - {1'b0, tri_pop};
  assign tri_push_index = tri_count[0] ^ tri_pop;
  assign older_at_take  = vtx_count - {1'b0, vtx_pop};

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      tri_older_next[k] = tri_older[k];
      if (vtx_pop && tri_older[k] != 2'd0) begin
        tri_older_next[k] = tri_older[k] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tri_count    <= 2'd0;
      tri_ready_q  <= 1'b0;
      tri_older[0] <= 2'd0;
      tri_older[1] <= 2'd0;
    end else begin
      tri_count   <= tri_count_next;
      tri_ready_q <= ~tri_count_next[1] & admit;
      tri_older   <= tri_older_next;
      if (tri_pop) begin
        tri_older[0] <= tri_older_next[1];
      end
      if (tri_take) begin
        tri_older[tri_push_index] <= older_at_take;
      end
    end
  end

  logic [1:0] tri_load;
  logic [1:0] gclk_tri;

  assign tri_load[0] = tri_pop | (tri_take & ~tri_push_index);
  assign tri_load[1] = tri_take & tri_push_index;

  for (genvar k = 0; k < 2; k++) begin : g_tri_entry
    csu_clock_gate u_cg (.clk(clk), .en(tri_load[k]), .test_en(test_en), .gclk(gclk_tri[k]));
  end

  always_ff @(posedge gclk_tri[0]) begin
    tri_head_entry <= (tri_take && !tri_push_index) ? tri_data : tri_second_entry;
  end

  always_ff @(posedge gclk_tri[1]) begin
    tri_second_entry <= tri_data;
  end

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================
  logic         head_valid;
  logic [9:0]   head_slot [3];
  logic [1:0]   head_bank [3];
  logic [2:0]   head_issued;
  logic [2:0]   remaining;
  logic [2:0]   eligible;
  logic [2:0]   candidate;
  logic [2:0]   chosen;
  logic [3:0]   older_vertex_in_bank;
  logic [3:0]   head_needs_bank;
  logic [3:0]   second_needs_bank;
  logic         head_has_entry;
  logic         entry_free;
  logic         credit;

  logic         vtx_head_valid;
  logic [1:0]   vtx_bank;
  logic         vtx_older_than_head;
  logic         vtx_blocked;

  // fetch entries
  logic [1:0]   entry_valid;
  logic [2:0]   entry_filled [2];
  logic [127:0] entry_vtx [2][3];
  logic [33:0]  entry_tag [2];
  logic         entry_in;
  logic         entry_out;
  logic         issue_entry;
  logic         allocate;
  logic         fetch_take;

  // reads in flight, one per bank
  logic [3:0]   flight_valid;
  logic [1:0]   flight_pos [4];
  logic         flight_entry [4];

  assign head_valid = tri_count != 2'd0;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      head_slot[k] = tri_head_entry[10*k +: 10];
      head_bank[k] = head_slot[k][1:0];
    end
  end

  // vertices accepted before the head triangle and not yet written
  always_comb begin
    older_vertex_in_bank = 4'd0;
    if (tri_older[0] != 2'd0) begin
      older_vertex_in_bank[vtx_head_entry[129:128]] = 1'b1;
    end
    if (tri_older[0] == 2'd2) begin
      older_vertex_in_bank[vtx_second_entry[129:128]] = 1'b1;
    end
  end

  // fetch_ready comes late, so it only gates the reads prepared without it
  assign remaining      = head_valid ? ~head_issued : 3'b000;
  assign head_has_entry = head_issued != 3'b000;
  assign fetch_take     = fetch_valid & fetch_ready;
  assign entry_free     = entry_valid != 2'b11;
  assign credit         = head_has_entry | entry_free | fetch_take;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      eligible[k] = remaining[k] & ~older_vertex_in_bank[head_bank[k]];
    end
  end

  // one read per bank, the lowest vertex first
  assign candidate[0] = eligible[0];
  assign candidate[1] = eligible[1] & ~(eligible[0] & head_bank[0] == head_bank[1]);
  assign candidate[2] = eligible[2] & ~(eligible[0] & head_bank[0] == head_bank[2])
                                    & ~(eligible[1] & head_bank[1] == head_bank[2]);

  assign chosen  = credit ? candidate : 3'b000;
  assign tri_pop = head_valid & ((head_issued | candidate) == 3'b111) & credit;

  // vertex write
  always_comb begin
    head_needs_bank   = 4'd0;
    second_needs_bank = 4'd0;
    for (int k = 0; k < 3; k++) begin
      if (remaining[k]) begin
        head_needs_bank[head_bank[k]] = 1'b1;
      end
      if (tri_count == 2'd2 && tri_older[1] == 2'd0) begin
        second_needs_bank[tri_second_entry[10*k +: 2]] = 1'b1;
      end
    end
  end

  assign vtx_head_valid      = vtx_count != 2'd0;
  assign vtx_bank            = vtx_head_entry[129:128];
  assign vtx_older_than_head = tri_older[0] != 2'd0;

  // A vertex younger than a queued triangle waits until that triangle has
  // read the bank, because the slot may be rewritten from its acceptance on.
  assign vtx_blocked = head_valid & ~vtx_older_than_head
                     & (head_needs_bank[vtx_bank] | second_needs_bank[vtx_bank]);
  assign vtx_pop     = vtx_head_valid & ~vtx_blocked;

  always_ff @(posedge clk_g) begin
    if (rst) begin
      head_issued <= 3'b000;
    end else if (tri_pop) begin
      head_issued <= 3'b000;
    end else begin
      head_issued <= head_issued | chosen;
    end
  end

  // ==========================================================================
  // Position cache requests
  // ==========================================================================
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pc_ce[b]            = 1'b0;
      pc_we[b]            = 1'b0;
      pc_addr[8*b +: 8]   = vtx_head_entry[137:130];
      pc_wdata[128*b +: 128] = vtx_head_entry[127:0];
      for (int k = 2; k >= 0; k--) begin
        if (chosen[k] && head_bank[k] == b[1:0]) begin
          pc_ce[b]          = 1'b1;
          pc_addr[8*b +: 8] = head_slot[k][9:2];
        end
      end
      if (vtx_pop && vtx_bank == b[1:0]) begin
        pc_ce[b] = 1'b1;
        pc_we[b] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Fetch entries
  // ==========================================================================
  // An entry is claimed by the first read of its triangle, so no read is
  // issued whose data has nowhere to go.
  assign allocate    = ~head_has_entry & (chosen != 3'b000);
  assign issue_entry = head_has_entry ? ~entry_in : entry_in;

  always_ff @(posedge clk_g) begin
    if (rst) begin
      entry_valid  <= 2'b00;
      entry_in     <= 1'b0;
      entry_out    <= 1'b0;
      flight_valid <= 4'd0;
    end else begin
      if (fetch_take) begin
        entry_valid[entry_out] <= 1'b0;
        entry_out              <= ~entry_out;
      end
      if (allocate) begin
        entry_valid[entry_in] <= 1'b1;
        entry_in              <= ~entry_in;
      end
      for (int b = 0; b < 4; b++) begin
        flight_valid[b] <= 1'b0;
        for (int k = 0; k < 3; k++) begin
          if (chosen[k] && head_bank[k] == b[1:0]) begin
            flight_valid[b] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_g) begin
    for (int b = 0; b < 4; b++) begin
      flight_entry[b] <= issue_entry;
      for (int k = 2; k >= 0; k--) begin
        if (chosen[k] && head_bank[k] == b[1:0]) begin
          flight_pos[b] <= 2'(k);
        end
      end
    end
  end

  // The tag of the triangle that read last cycle travels with its data, so
  // the classifier's ready does not reach the tag registers.
  logic [33:0] issue_tag;

  always_ff @(posedge clk_g) begin
    issue_tag <= tri_head_entry[63:30];
  end

  // read data lands one cycle after the read edge
  logic [3:0] landing [2][3];
  logic [1:0] landing_any;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 3; k++) begin
        for (int b = 0; b < 4; b++) begin
          landing[e][k][b] = flight_valid[b] & flight_entry[b] == 1'(e) & flight_pos[b] == 2'(k);
        end
      end
      landing_any[e] = (flight_valid & {flight_entry[3] == 1'(e), flight_entry[2] == 1'(e),
                                        flight_entry[1] == 1'(e), flight_entry[0] == 1'(e)}) != 4'd0;
    end
  end

  always_ff @(posedge clk_g) begin
    for (int e = 0; e < 2; e++) begin
      if (allocate && entry_in == 1'(e)) begin
        entry_filled[e] <= 3'b000;
      end
      for (int k = 0; k < 3; k++) begin
        if (landing[e][k] != 4'd0) begin
          entry_filled[e][k] <= 1'b1;
        end
      end
      if (landing_any[e]) begin
        entry_tag[e] <= issue_tag;
      end
    end
  end

  // vertex registers, clocked only when their vertex lands
  for (genvar e = 0; e < 2; e++) begin : g_entry
    for (genvar k = 0; k < 3; k++) begin : g_vertex
      logic         gclk_vertex;
      logic [127:0] landed;
      logic [127:0] vertex;

      always_comb begin
        landed = '0;
        for (int b = 0; b < 4; b++) begin
          landed = landed | ({128{landing[e][k][b]}} & pc_rdata[128*b +: 128]);
        end
      end

      csu_clock_gate u_cg (.clk(clk_g), .en(landing[e][k] != 4'd0), .test_en(test_en), .gclk(gclk_vertex));

      always_ff @(posedge gclk_vertex) begin
        vertex <= landed;
      end

      assign entry_vtx[e][k] = vertex;
    end
  end

  assign fetch_valid = entry_valid[entry_out] & (entry_filled[entry_out] == 3'b111);
  assign fetch_vtx   = {entry_vtx[entry_out][2], entry_vtx[entry_out][1], entry_vtx[entry_out][0]};
  assign fetch_tag   = entry_tag[entry_out];

  assign busy = (vtx_count != 2'd0) | (tri_count != 2'd0) | (entry_valid != 2'b00);

  // ==========================================================================
  // Admission
  // ==========================================================================
  logic       fresh_valid;
  logic [2:0] fresh_cost;
  logic [1:0] fresh_reads;
  logic [1:0] take_bank [3];
  logic       front_empty;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      take_bank[k] = tri_data[10*k +: 2];
    end
    if (take_bank[0] == take_bank[1] && take_bank[0] == take_bank[2]) begin
      fresh_reads = 2'd3;
    end else if (take_bank[0] == take_bank[1] || take_bank[0] == take_bank[2]
                 || take_bank[1] == take_bank[2]) begin
      fresh_reads = 2'd2;
    end else begin
      fresh_reads = 2'd1;
    end
  end

  // cost of the triangle loaded at this edge, in read cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_valid <= 1'b0;
      fresh_cost  <= 3'd0;
    end else begin
      fresh_valid <= tri_take;
      fresh_cost  <= {1'b0, fresh_reads} + {1'b0, older_at_take};
    end
  end

  assign front_empty = (tri_count == 2'd0) & (entry_valid == 2'b00) & ~cls_busy;

  csu_intake_admission #(
    .PIPE_COUNT (PIPE_COUNT)
  ) u_admission (
    .clk         (clk),
    .rst         (rst),
    .fresh_valid (fresh_valid),
    .fresh_cost  (fresh_cost),
    .tri_take    (tri_take),
    .vtx_take    (vtx_take),
    .vtx_count   (vtx_count),
    .front_empty (front_empty),
    .clip_busy   (adm_clip_busy),
    .backlog     (adm_backlog),
    .admit       (admit)
  );

endmodule
