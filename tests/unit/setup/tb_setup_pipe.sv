// ============================================================================
// tb_setup_pipe.sv : self-checking testbench of one setup pipe
// ============================================================================
module tb_setup_pipe #(
  parameter int DEPTH = 1 << 17
);
  import csu_pkg::*;

  localparam int WORD_W = 1580;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic [31:0]       cfg_vp_scale_x;
  logic [31:0]       cfg_vp_scale_y;
  logic [31:0]       cfg_vp_offset_x;
  logic [31:0]       cfg_vp_offset_y;
  logic [1:0]        cfg_cull;
  logic [31:0]       cfg_w_floor;
  logic              disp_valid = 1'b0;
  logic [DISP_W-1:0] disp_tri;
  logic              ready;
  logic              pkt_valid;
  logic [SLOT_W-1:0] pkt_slot;
  logic              pkt_cull;
  logic [PKT_W-1:0]  pkt_data;
  logic              busy;

  csu_setup_pipe u_dut (
    .clk             (clk),
    .rst             (rst),
    .test_en         (1'b0),
    .cfg_vp_scale_x  (cfg_vp_scale_x),
    .cfg_vp_scale_y  (cfg_vp_scale_y),
    .cfg_vp_offset_x (cfg_vp_offset_x),
    .cfg_vp_offset_y (cfg_vp_offset_y),
    .cfg_cull        (cfg_cull),
    .cfg_w_floor     (cfg_w_floor),
    .disp_valid      (disp_valid),
    .disp_tri        (disp_tri),
    .ready           (ready),
    .pkt_valid       (pkt_valid),
    .pkt_slot        (pkt_slot),
    .pkt_cull        (pkt_cull),
    .pkt_data        (pkt_data),
    .busy            (busy)
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [WORD_W-1:0] vectors [DEPTH];
  int                count;
  string             path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count >= DEPTH) begin
      $fatal(1, "bad vector file %s", path);
    end
  end

  function automatic logic [191:0] config_of(int index);
    return vectors[index + 1][1577:1386];
  endfunction

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================
  typedef struct {
    longint            due;
    logic [SLOT_W-1:0] slot;
    logic              cull;
    logic [PKT_W-1:0]  packet;
    int                index;
  } expect_t;

  expect_t expected [$];
  longint  now = 0;
  longint  last_dispatch = -100;
  int      issued = 0;
  int      passed = 0;
  int      failed = 0;
  int      culled = 0;
  int      errors = 0;
  int      gap;
  logic    configured = 1'b0;

  task automatic report(string message);
    errors++;
    if (errors <= 10) begin
      $display("error at cycle %0d: %s", now, message);
    end
  endtask

  always @(posedge clk) begin
    logic dispatch;
    logic [WORD_W-1:0] word;

    now <= now + 1;
    if (now == 4) begin
      rst <= 1'b0;
    end

    // ready and busy follow the dispatches
    if (!rst) begin
      if (ready !== !(now - last_dispatch inside {[1:2]})) begin
        report($sformatf("ready %b, last dispatch in cycle %0d", ready, last_dispatch));
      end
      if (busy !== (disp_valid || expected.size() != 0)) begin
        report($sformatf("busy %b with %0d triangles in flight", busy, expected.size()));
      end
    end

    // packets
    if (expected.size() != 0 && expected[0].due == now) begin
      expect_t head;
      head = expected.pop_front();
      if (pkt_valid !== 1'b1) begin
        report($sformatf("no packet for vector %0d", head.index));
        failed++;
      end else if (pkt_slot !== head.slot || pkt_cull !== head.cull) begin
        report($sformatf("vector %0d: slot %0d cull %b, expected slot %0d cull %b",
                         head.index, pkt_slot, pkt_cull, head.slot, head.cull));
        failed++;
      end else if (!head.cull && pkt_data !== head.packet) begin
        report($sformatf("vector %0d: packet\n  got      %h\n  expected %h",
                         head.index, pkt_data, head.packet));
        failed++;
      end else begin
        passed++;
        culled += int'(head.cull);
      end
    end else if (pkt_valid !== 1'b0 && !rst) begin
      report("unexpected packet");
      failed++;
    end

    // The configuration changes only while the pipe is empty
    dispatch = 1'b0;
    if (!rst && issued < count) begin
      if (!configured || config_of(issued) != {cfg_w_floor, 30'd0, cfg_cull, cfg_vp_offset_y,
                                                cfg_vp_offset_x, cfg_vp_scale_y, cfg_vp_scale_x}) begin
        if (expected.size() == 0 && !disp_valid && !busy) begin
          {cfg_w_floor, cfg_cull, cfg_vp_offset_y, cfg_vp_offset_x, cfg_vp_scale_y,
           cfg_vp_scale_x} <= {config_of(issued)[191:160], config_of(issued)[129:128],
                               config_of(issued)[127:0]};
          configured <= 1'b1;
        end
      end else if (ready && now - last_dispatch >= gap) begin
        dispatch = 1'b1;
      end
    end

    disp_valid <= dispatch;
    if (dispatch) begin
      expect_t item;
      word          = vectors[issued + 1];
      disp_tri      <= word[1384:768];
      item.due      = now + 1 + SETUP_LATENCY;
      item.slot     = word[1384:1378];
      item.cull     = word[1385];
      item.packet   = word[767:0];
      item.index    = issued;
      expected.push_back(item);
      issued        <= issued + 1;
      last_dispatch <= now + 1;
      gap           <= ($urandom_range(3) == 0) ? 3 + $urandom_range(6) : 3;
    end

    if (issued == count && expected.size() == 0 && !disp_valid) begin
      $display("tb_setup_pipe: %0d passed, %0d failed (%0d culled)", passed, failed, culled);
      if (failed != 0 || errors != 0 || passed != count) begin
        $error("tb_setup_pipe failed");
      end
      $finish;
    end
  end

endmodule
