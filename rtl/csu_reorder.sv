// ============================================================================
// csu_reorder.sv : descriptor ring, streaming fan and dispatch
// ============================================================================
module csu_reorder #(
  parameter int PIPE_COUNT = csu_pkg::PIPES
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_en,

  // upstream units holding work
  input  logic                      cls_busy,
  input  logic                      clip_busy,

  // from the classifier
  input  logic                      cls_valid,
  output logic                      cls_ready,
  input  logic                      cls_clip,
  input  logic [3*csu_pkg::VTX_W-1:0] cls_vtx,
  input  logic [csu_pkg::TAG_W-1:0] cls_tag,

  // to the clip engine
  output logic                      clip_in_valid,
  input  logic                      clip_in_ready,
  output logic [3*csu_pkg::VTX_W-1:0] clip_in_vtx,
  output logic [csu_pkg::TAG_W-1:0] clip_in_tag,
  output logic [csu_pkg::SEQ_W-1:0] clip_in_seq,

  // final clip pass
  input  logic                      clip_out_valid,
  output logic                      clip_out_ready,
  input  logic [csu_pkg::CVTX_W-1:0] clip_out_vtx,
  input  logic                      clip_out_last,
  input  logic                      clip_out_none,
  input  logic [csu_pkg::TAG_W-1:0] clip_out_tag,
  input  logic [csu_pkg::SEQ_W-1:0] clip_out_seq,

  // setup pipes
  output logic [PIPE_COUNT-1:0]     disp_valid,
  output logic [csu_pkg::DISP_W-1:0] disp_tri,
  input  logic [PIPE_COUNT-1:0]     pipe_ready,

  // output queue
  input  logic                      slot_free,
  input  logic [csu_pkg::SLOT_W-1:0] slot_free_id,
  input  logic                      retire_rd,
  input  logic [csu_pkg::SEQ_W-1:0] retire_seq,
  output logic                      retire_valid,
  output logic [63:0]               retire_desc,
  output logic [csu_pkg::SEQ_W:0]   desc_tail,
  input  logic [csu_pkg::SEQ_W:0]   retire_ptr,
  output logic                      desc_update,
  output logic [csu_pkg::SEQ_W-1:0] desc_update_seq,
  output logic [63:0]               desc_update_data,
  output logic [csu_pkg::SEQ_W:0]   clip_count,

  // descriptor banks
  output logic [1:0]                dq_ce,
  output logic [1:0]                dq_we,
  output logic [13:0]               dq_addr,
  output logic [127:0]              dq_wdata,
  input  logic [127:0]              dq_rdata,

  output logic                      busy
);

  import csu_pkg::*;

  // ---------------------------------------------------------------- descriptor
  // kind in bits 1:0, slot count in 4:2, slot i in bits 5+7i to 11+7i
  localparam logic [1:0] KIND_UNCLIPPED = 2'd0;
  localparam logic [1:0] KIND_CLIPPED   = 2'd1;
  localparam logic [1:0] KIND_FANNED    = 2'd2;

  localparam logic [31:0] ONE = 32'h3F80_0000;

  // ==========================================================================
  // Sequence numbers
  // ==========================================================================
  // Ring room is judged from last cycle's pointers with one entry in hand,
  // which can only make the ring look fuller than it is.
  logic [SEQ_W:0] tail;
  logic           tail_bank;
  logic           ring_room;
  logic [SEQ_W:0] ring_used;

  assign tail_bank = tail[0];
  assign ring_used = tail - retire_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_room <= 1'b1;
    end else begin
      ring_room <= ring_used < 9'd255;
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================
  logic [1:0]        free_valid;
  logic [SLOT_W-1:0] free_slot [2];
  logic [1:0]        open_unclipped;
  logic [1:0]        open_clipped;
  logic              slots_busy;
  logic              alloc;
  logic              alloc_bank;
  logic              alloc_reserved;
  logic              unreserve;
  logic [2:0]        unreserve_first;
  logic [2:0]        unreserve_second;
  logic              clip_go;

  csu_reorder_slots u_slots (
    .clk              (clk),
    .rst              (rst),
    .alloc            (alloc),
    .alloc_bank       (alloc_bank),
    .alloc_reserved   (alloc_reserved),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .release_valid    (slot_free),
    .release_slot     (slot_free_id),
    .reserve          (clip_go),
    .reserve_bank     (tail_bank),
    .unreserve        (unreserve),
    .unreserve_bank   (clip_out_seq[0]),
    .unreserve_first  (unreserve_first),
    .unreserve_second (unreserve_second),
    .open_unclipped   (open_unclipped),
    .open_clipped     (open_clipped),
    .busy             (slots_busy)
  );

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  // Two dispatches in consecutive cycles never name the same packet bank,
  // so a retirement read loses at most one cycle to packet writes.
  logic                  last_valid;
  logic                  last_bank;
  logic [PIPE_COUNT-1:0] pipe_pick;
  logic                  pipe_any;

  always_comb begin
    pipe_pick = '0;
    for (int p = PIPE_COUNT - 1; p >= 0; p--) begin
      if (pipe_ready[p]) begin
        pipe_pick    = '0;
        pipe_pick[p] = 1'b1;
      end
    end
  end

  assign pipe_any = pipe_ready != '0;

  // ---------------------------------------------------------------- fan
  logic [3:0]        fan_beat;
  logic [CVTX_W-1:0] fan_first;
  logic [CVTX_W-1:0] fan_prev;
  logic [SLOT_W-1:0] fan_slot [7];
  logic              fan_want;
  logic              fan_bank;
  logic              fan_go;
  logic              fan_store;
  logic              fan_none;
  logic              fan_end;
  logic [2:0]        fan_total;
  logic [2:0]        fan_first_used;
  logic [2:0]        fan_second_used;
  logic              update_ready;

  // fanned triangle i goes to bank seq[0] ^ i[0], and beat i + 2 makes it
  assign fan_want  = clip_out_valid & ~clip_out_none & (fan_beat >= 4'd2);
  assign fan_bank  = clip_out_seq[0] ^ fan_beat[0];
  assign fan_go    = fan_want & pipe_any & free_valid[fan_bank]
                   & ~(last_valid & last_bank == fan_bank)
                   & (~clip_out_last | update_ready);
  assign fan_store = clip_out_valid & ~clip_out_none & (fan_beat < 4'd2);
  assign fan_none  = clip_out_valid & clip_out_none & update_ready;
  assign fan_end   = (fan_go & clip_out_last) | fan_none;

  assign clip_out_ready = fan_go | fan_store | fan_none;

  // fanned triangles of the polygon, counting the one dispatched now
  assign fan_total       = fan_none ? 3'd0 : 3'(fan_beat - 4'd1);
  assign fan_first_used  = 3'(({1'b0, fan_total} + 4'd1) >> 1);
  assign fan_second_used = fan_total >> 1;

  always_ff @(posedge clk) begin
    if (rst) begin
      fan_beat <= 4'd0;
    end else if (clip_out_valid && clip_out_ready) begin
      fan_beat <= clip_out_last ? 4'd0 : fan_beat + 4'd1;
    end
  end

  // first and previous vertex, each register clocked only when it loads
  logic gclk_first;
  logic gclk_prev;
  logic fan_take;

  assign fan_take = clip_out_valid & clip_out_ready;

  csu_clock_gate u_cg_first (.clk(clk), .en(fan_take & fan_beat == 4'd0), .test_en(test_en), .gclk(gclk_first));
  csu_clock_gate u_cg_prev  (.clk(clk), .en(fan_take),                    .test_en(test_en), .gclk(gclk_prev));

  always_ff @(posedge gclk_first) begin
    fan_first <= clip_out_vtx;
  end

  always_ff @(posedge gclk_prev) begin
    fan_prev <= clip_out_vtx;
  end

  always_ff @(posedge clk) begin
    if (fan_go) begin
      fan_slot[3'(fan_beat - 4'd2)] <= free_slot[fan_bank];
    end
  end

  // ---------------------------------------------------------------- unclipped
  logic unclipped_go;

  assign unclipped_go = cls_valid & ~cls_clip & ~fan_want & pipe_any & ring_room
                      & free_valid[tail_bank] & open_unclipped[tail_bank]
                      & ~(last_valid & last_bank == tail_bank);

  // ---------------------------------------------------------------- clipped
  // A clipped triangle is taken only while its seven slots are spare. Spare
  // slots do not shrink while it waits, so clip_in_valid holds until taken.
  assign clip_in_valid = cls_valid & cls_clip & ring_room & open_clipped[tail_bank];
  assign clip_in_vtx   = cls_vtx;
  assign clip_in_tag   = cls_tag;
  assign clip_in_seq   = tail[SEQ_W-1:0];
  assign clip_go       = clip_in_valid & clip_in_ready;

  assign cls_ready = unclipped_go | clip_go;

  // ---------------------------------------------------------------- pipes
  logic [CVTX_W-1:0] unclipped_vtx [3];

  assign unclipped_vtx[0] = {32'd0, 32'd0, cls_vtx[0*VTX_W +: VTX_W]};
  assign unclipped_vtx[1] = {32'd0, ONE,   cls_vtx[1*VTX_W +: VTX_W]};
  assign unclipped_vtx[2] = {ONE,   32'd0, cls_vtx[2*VTX_W +: VTX_W]};

  assign alloc          = fan_go | unclipped_go;
  assign alloc_bank     = fan_go ? fan_bank : tail_bank;
  assign alloc_reserved = fan_go;

  assign disp_valid = alloc ? pipe_pick : '0;
  assign disp_tri   = fan_go
                    ? {free_slot[fan_bank], clip_out_tag, clip_out_vtx, fan_prev, fan_first}
                    : {free_slot[tail_bank], cls_tag, unclipped_vtx[2], unclipped_vtx[1], unclipped_vtx[0]};

  assign unreserve        = fan_end;
  assign unreserve_first  = 3'd4 - fan_first_used;
  assign unreserve_second = 3'd3 - fan_second_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
      last_bank  <= 1'b0;
      tail       <= '0;
      clip_count <= '0;
    end else begin
      last_valid <= alloc;
      last_bank  <= alloc_bank;
      if (cls_ready) begin
        tail <= tail + 1'b1;
      end
      if (clip_go) begin
        clip_count <= clip_count + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Descriptors
  // ==========================================================================
  logic [63:0] taken_desc;
  logic [63:0] fanned_desc;

  always_comb begin
    taken_desc = 64'd0;
    if (clip_go) begin
      taken_desc[1:0] = KIND_CLIPPED;
    end else begin
      taken_desc[1:0]  = KIND_UNCLIPPED;
      taken_desc[4:2]  = 3'd1;
      taken_desc[11:5] = free_slot[tail_bank];
    end
  end

  always_comb begin
    fanned_desc      = 64'd0;
    fanned_desc[1:0] = KIND_FANNED;
    fanned_desc[4:2] = fan_total;
    for (int i = 0; i < 7; i++) begin
      if (3'(i) + 3'd1 < fan_total) begin
        fanned_desc[5 + 7*i +: 7] = fan_slot[i];
      end else if (3'(i) + 3'd1 == fan_total) begin
        fanned_desc[5 + 7*i +: 7] = free_slot[fan_bank];
      end
    end
  end

  logic ring_busy;

  // The descriptor of a taken triangle is written from a register, and the
  // retirement learns of it one cycle later, by which time a read of it is
  // served by the ring.
  logic             taken_valid;
  logic [SEQ_W-1:0] taken_seq;
  logic [63:0]      taken_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_valid <= 1'b0;
      desc_tail   <= '0;
    end else begin
      taken_valid <= cls_ready;
      desc_tail   <= tail;
    end
  end

  always_ff @(posedge clk) begin
    taken_seq  <= tail[SEQ_W-1:0];
    taken_held <= taken_desc;
  end

  csu_reorder_ring u_ring (
    .clk              (clk),
    .rst              (rst),
    .write_valid      (taken_valid),
    .write_seq        (taken_seq),
    .write_data       (taken_held),
    .update_valid     (fan_end),
    .update_seq       (clip_out_seq),
    .update_data      (fanned_desc),
    .update_ready     (update_ready),
    .update_told      (desc_update),
    .update_told_seq  (desc_update_seq),
    .update_told_data (desc_update_data),
    .tail             (tail),
    .retire_ptr       (retire_ptr),
    .read_valid       (retire_rd),
    .read_seq         (retire_seq),
    .read_done        (retire_valid),
    .read_data        (retire_desc),
    .dq_ce            (dq_ce),
    .dq_we            (dq_we),
    .dq_addr          (dq_addr),
    .dq_wdata         (dq_wdata),
    .dq_rdata         (dq_rdata),
    .busy             (ring_busy)
  );

  // A triangle is dispatched in the cycle it reaches the classifier's output
  // or the fan, and a pipe's clock opens a cycle after this flag. Work held
  // by either upstream unit therefore counts here.
  assign busy = cls_busy | clip_busy | cls_valid | clip_out_valid | (fan_beat != 4'd0)
              | ring_busy | slots_busy | taken_valid | (desc_tail != tail);

endmodule
