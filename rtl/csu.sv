// ============================================================================
// csu.sv : Ganzhou-CSU top level, clip and triangle setup
// ============================================================================
module csu
  import csu_pkg::*;
(
  // clocks and resets
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pclk,
  input  logic                 presetn,

  // vertex input
  input  logic                 vtx_valid,
  output logic                 vtx_ready,
  input  logic [143:0]         vtx_data,

  // triangle input
  input  logic                 tri_valid,
  output logic                 tri_ready,
  input  logic [63:0]          tri_data,

  // rasterizer output
  output logic                 ras_valid,
  input  logic                 ras_ready,
  output logic [PKT_W-1:0]     ras_data,

  // APB4 configuration port
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  input  logic [3:0]           apb_pstrb,
  input  logic [2:0]           apb_pprot,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // scan
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst;
  logic core_port_open;
  logic apb_rst;
  logic apb_port_open;

  csu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .port_open (core_port_open),
    .rst       (core_rst)
  );

  csu_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .port_open (apb_port_open),
    .rst       (apb_rst)
  );

  // Chains are stitched after the floorplan
  assign scan_out = '0;

  // ==========================================================================
  // Unit clock gates
  // ==========================================================================
  // Each enable is registered next to its gate and is high one cycle ahead of
  // the first edge that the unit needs, because every busy flag below also
  // counts the data that is arriving at the unit's input.
  logic test_en;
  logic intake_busy;
  logic cls_busy;
  logic clip_busy;
  logic reorder_busy;
  logic oq_busy;
  logic mbist_busy;
  logic [PIPES-1:0] pipe_busy;

  logic en_intake_q;
  logic en_cls_q;
  logic en_clip_q;
  logic en_reorder_q;
  logic en_oq_q;
  logic en_mbist_q;
  logic [PIPES-1:0] en_pipe_q;

  logic gclk_intake;
  logic gclk_cls;
  logic gclk_clip;
  logic gclk_reorder;
  logic gclk_oq;
  logic gclk_mbist;
  logic [PIPES-1:0] gclk_pipe;

  assign test_en = scan_en | scan_mode;

  always_ff @(posedge clk) begin
    en_intake_q  <= core_rst | vtx_valid | tri_valid | intake_busy;
    en_cls_q     <= core_rst | intake_busy | cls_busy;
    en_clip_q    <= core_rst | reorder_busy | clip_busy;
    en_reorder_q <= core_rst | cls_busy | clip_busy | reorder_busy | oq_busy;
    en_oq_q      <= core_rst | reorder_busy | (|pipe_busy) | oq_busy;
    en_mbist_q   <= core_rst | mbist_busy;
    for (int p = 0; p < PIPES; p++) begin
      en_pipe_q[p] <= core_rst | reorder_busy | pipe_busy[p];
    end
  end

  csu_clock_gate u_cg_intake  (.clk(clk), .en(en_intake_q),  .test_en(test_en), .gclk(gclk_intake));
  csu_clock_gate u_cg_cls     (.clk(clk), .en(en_cls_q),     .test_en(test_en), .gclk(gclk_cls));
  csu_clock_gate u_cg_clip    (.clk(clk), .en(en_clip_q),    .test_en(test_en), .gclk(gclk_clip));
  csu_clock_gate u_cg_reorder (.clk(clk), .en(en_reorder_q), .test_en(test_en), .gclk(gclk_reorder));
  csu_clock_gate u_cg_oq      (.clk(clk), .en(en_oq_q),      .test_en(test_en), .gclk(gclk_oq));
  csu_clock_gate u_cg_mbist   (.clk(clk), .en(en_mbist_q),   .test_en(test_en), .gclk(gclk_mbist));

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe_gate
    csu_clock_gate u_cg_pipe (.clk(clk), .en(en_pipe_q[p]), .test_en(test_en), .gclk(gclk_pipe[p]));
  end

  // ==========================================================================
  // Configuration, commit and BIST control
  // ==========================================================================
  logic        close_vtx;
  logic        close_tri;
  logic        core_idle;
  logic        bist_run;
  logic        bist_done;
  logic [MACROS-1:0] bist_fail;
  logic [31:0] cfg_gb_x;
  logic [31:0] cfg_gb_y;
  logic [31:0] cfg_vp_scale_x;
  logic [31:0] cfg_vp_scale_y;
  logic [31:0] cfg_vp_offset_x;
  logic [31:0] cfg_vp_offset_y;
  logic [1:0]  cfg_cull;
  logic [31:0] cfg_w_floor;

  assign core_idle = ~(intake_busy | cls_busy | clip_busy | reorder_busy | oq_busy | (|pipe_busy));

  csu_apb_regs u_apb_regs (
    .pclk            (pclk),
    .prst            (apb_rst),
    .pport_open      (apb_port_open),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .pstrb           (apb_pstrb),
    .pprot           (apb_pprot),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .clk             (clk),
    .rst             (core_rst),
    .core_idle       (core_idle),
    .close_vtx       (close_vtx),
    .close_tri       (close_tri),
    .bist_run        (bist_run),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .cfg_gb_x        (cfg_gb_x),
    .cfg_gb_y        (cfg_gb_y),
    .cfg_vp_scale_x  (cfg_vp_scale_x),
    .cfg_vp_scale_y  (cfg_vp_scale_y),
    .cfg_vp_offset_x (cfg_vp_offset_x),
    .cfg_vp_offset_y (cfg_vp_offset_y),
    .cfg_cull        (cfg_cull),
    .cfg_w_floor     (cfg_w_floor)
  );

  // ==========================================================================
  // Memory buses
  // ==========================================================================
  // position cache, four banks of two macros (x,y low and z,w high)
  logic [3:0]       pc_ce;
  logic [3:0]       pc_we;
  logic [4*8-1:0]   pc_addr;
  logic [4*128-1:0] pc_wdata;
  logic [4*128-1:0] pc_rdata;

  // clip store, six register files side by side
  logic             cs_ren;
  logic [6:0]       cs_raddr;
  logic             cs_wen;
  logic [6:0]       cs_waddr;
  logic [383:0]     cs_wdata;
  logic [383:0]     cs_rdata;

  // descriptor ring, two banks
  logic [1:0]       dq_ce;
  logic [1:0]       dq_we;
  logic [2*7-1:0]   dq_addr;
  logic [2*64-1:0]  dq_wdata;
  logic [2*64-1:0]  dq_rdata;

  // packet pool, two banks of three macros
  logic [1:0]       pq_ce;
  logic [1:0]       pq_we;
  logic [2*6-1:0]   pq_addr;
  logic [2*768-1:0] pq_wdata;
  logic [2*768-1:0] pq_rdata;

  // BIST side
  logic             bist_en;
  logic             pc_bist_ce;
  logic             pc_bist_we;
  logic [7:0]       pc_bist_addr;
  logic [63:0]      pc_bist_wdata;
  logic             cs_bist_ren;
  logic [6:0]       cs_bist_raddr;
  logic             cs_bist_wen;
  logic [6:0]       cs_bist_waddr;
  logic [63:0]      cs_bist_wdata;
  logic             dq_bist_ce;
  logic             dq_bist_we;
  logic [6:0]       dq_bist_addr;
  logic [63:0]      dq_bist_wdata;
  logic             pq_bist_ce;
  logic             pq_bist_we;
  logic [5:0]       pq_bist_addr;
  logic [255:0]     pq_bist_wdata;

  // ==========================================================================
  // Macros
  // ==========================================================================
  for (genvar b = 0; b < 4; b++) begin : g_pcache
    for (genvar h = 0; h < 2; h++) begin : g_half
      csu_sram_pcache u_ram (
        .clk        (clk),
        .ce         (pc_ce[b]),
        .we         (pc_we[b]),
        .addr       (pc_addr[b*8 +: 8]),
        .wdata      (pc_wdata[b*128 + h*64 +: 64]),
        .rdata      (pc_rdata[b*128 + h*64 +: 64]),
        .bist_en    (bist_en),
        .bist_ce    (pc_bist_ce),
        .bist_we    (pc_bist_we),
        .bist_addr  (pc_bist_addr),
        .bist_wdata (pc_bist_wdata)
      );
    end
  end

  for (genvar m = 0; m < 6; m++) begin : g_clipstore
    csu_sram_clip u_ram (
      .clk         (clk),
      .ren         (cs_ren),
      .raddr       (cs_raddr),
      .wen         (cs_wen),
      .waddr       (cs_waddr),
      .wdata       (cs_wdata[m*64 +: 64]),
      .rdata       (cs_rdata[m*64 +: 64]),
      .bist_en     (bist_en),
      .bist_ren    (cs_bist_ren),
      .bist_raddr  (cs_bist_raddr),
      .bist_wen    (cs_bist_wen),
      .bist_waddr  (cs_bist_waddr),
      .bist_wdata  (cs_bist_wdata)
    );
  end

  for (genvar b = 0; b < 2; b++) begin : g_desc
    csu_sram_desc u_ram (
      .clk        (clk),
      .ce         (dq_ce[b]),
      .we         (dq_we[b]),
      .addr       (dq_addr[b*7 +: 7]),
      .wdata      (dq_wdata[b*64 +: 64]),
      .rdata      (dq_rdata[b*64 +: 64]),
      .bist_en    (bist_en),
      .bist_ce    (dq_bist_ce),
      .bist_we    (dq_bist_we),
      .bist_addr  (dq_bist_addr),
      .bist_wdata (dq_bist_wdata)
    );
  end

  for (genvar b = 0; b < 2; b++) begin : g_pktq
    for (genvar m = 0; m < 3; m++) begin : g_part
      csu_sram_pkt u_ram (
        .clk        (clk),
        .ce         (pq_ce[b]),
        .we         (pq_we[b]),
        .addr       (pq_addr[b*6 +: 6]),
        .wdata      (pq_wdata[b*768 + m*256 +: 256]),
        .rdata      (pq_rdata[b*768 + m*256 +: 256]),
        .bist_en    (bist_en),
        .bist_ce    (pq_bist_ce),
        .bist_we    (pq_bist_we),
        .bist_addr  (pq_bist_addr),
        .bist_wdata (pq_bist_wdata)
      );
    end
  end

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  csu_mbist u_mbist (
    .clk           (gclk_mbist),
    .rst           (core_rst),
    .bist_run      (bist_run),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .busy          (mbist_busy),
    .bist_en       (bist_en),
    .pc_bist_ce    (pc_bist_ce),
    .pc_bist_we    (pc_bist_we),
    .pc_bist_addr  (pc_bist_addr),
    .pc_bist_wdata (pc_bist_wdata),
    .pc_rdata      (pc_rdata),
    .cs_bist_ren   (cs_bist_ren),
    .cs_bist_raddr (cs_bist_raddr),
    .cs_bist_wen   (cs_bist_wen),
    .cs_bist_waddr (cs_bist_waddr),
    .cs_bist_wdata (cs_bist_wdata),
    .cs_rdata      (cs_rdata),
    .dq_bist_ce    (dq_bist_ce),
    .dq_bist_we    (dq_bist_we),
    .dq_bist_addr  (dq_bist_addr),
    .dq_bist_wdata (dq_bist_wdata),
    .dq_rdata      (dq_rdata),
    .pq_bist_ce    (pq_bist_ce),
    .pq_bist_we    (pq_bist_we),
    .pq_bist_addr  (pq_bist_addr),
    .pq_bist_wdata (pq_bist_wdata),
    .pq_rdata      (pq_rdata)
  );

  // ==========================================================================
  // Data path
  // ==========================================================================
  // intake to classifier
  logic               fetch_valid;
  logic               fetch_ready;
  logic [3*VTX_W-1:0] fetch_vtx;
  logic [TAG_W-1:0]   fetch_tag;

  // classifier to reorder
  logic               cls_valid;
  logic               cls_ready;
  logic               cls_clip;
  logic [3*VTX_W-1:0] cls_vtx;
  logic [TAG_W-1:0]   cls_tag;

  // reorder and clip engine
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

  // dispatch to the setup pipes
  logic [PIPES-1:0]   disp_valid;
  logic [DISP_W-1:0]  disp_tri;
  logic [PIPES-1:0]   pipe_ready;

  // setup pipes to output queue
  logic [PIPES-1:0]        pkt_valid;
  logic [PIPES*SLOT_W-1:0] pkt_slot;
  logic [PIPES-1:0]        pkt_cull;
  logic [PIPES*PKT_W-1:0]  pkt_data;
  logic [PIPES-1:0]        pkt_next_valid;
  logic [PIPES*SLOT_W-1:0] pkt_next_slot;
  logic [PIPES-1:0]        pkt_next_cull;

  // reorder, output queue and admission
  logic               slot_free;
  logic [SLOT_W-1:0]  slot_free_id;
  logic               retire_rd;
  logic [SEQ_W-1:0]   retire_seq;
  logic               retire_valid;
  logic [63:0]        retire_desc;
  logic [SEQ_W:0]     desc_tail;
  logic [SEQ_W:0]     retire_ptr;
  logic               desc_update;
  logic [SEQ_W-1:0]   desc_update_seq;
  logic [63:0]        desc_update_data;
  logic [SEQ_W:0]     clip_count;
  logic               adm_clip_busy;
  logic [7:0]         adm_backlog;

  csu_intake u_intake (
    .clk           (clk),
    .clk_g         (gclk_intake),
    .rst           (core_rst),
    .test_en       (test_en),
    .port_open     (core_port_open),
    .close_vtx     (close_vtx),
    .close_tri     (close_tri),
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

  csu_classifier u_classifier (
    .clk         (gclk_cls),
    .rst         (core_rst),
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
    .busy        (cls_busy)
  );

  csu_clip_engine u_clip_engine (
    .clk            (gclk_clip),
    .rst            (core_rst),
    .test_en        (test_en),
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
    .busy           (clip_busy)
  );

  csu_reorder u_reorder (
    .clk              (gclk_reorder),
    .rst              (core_rst),
    .test_en          (test_en),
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

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    csu_setup_pipe u_setup_pipe (
      .clk             (gclk_pipe[p]),
      .rst             (core_rst),
      .test_en         (test_en),
      .cfg_vp_scale_x  (cfg_vp_scale_x),
      .cfg_vp_scale_y  (cfg_vp_scale_y),
      .cfg_vp_offset_x (cfg_vp_offset_x),
      .cfg_vp_offset_y (cfg_vp_offset_y),
      .cfg_cull        (cfg_cull),
      .cfg_w_floor     (cfg_w_floor),
      .disp_valid      (disp_valid[p]),
      .disp_tri        (disp_tri),
      .ready           (pipe_ready[p]),
      .pkt_valid       (pkt_valid[p]),
      .pkt_slot        (pkt_slot[p*SLOT_W +: SLOT_W]),
      .pkt_cull        (pkt_cull[p]),
      .pkt_data        (pkt_data[p*PKT_W +: PKT_W]),
      .pkt_next_valid  (pkt_next_valid[p]),
      .pkt_next_slot   (pkt_next_slot[p*SLOT_W +: SLOT_W]),
      .pkt_next_cull   (pkt_next_cull[p]),
      .busy            (pipe_busy[p])
    );
  end

  csu_output_queue u_output_queue (
    .clk              (gclk_oq),
    .rst              (core_rst),
    .test_en          (test_en),
    .port_open        (core_port_open),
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

endmodule
