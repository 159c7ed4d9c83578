// ============================================================================
// csu_apb_regs.sv : APB registers, commit and BIST handshakes
// ============================================================================
module csu_apb_regs
  import csu_pkg::*;
(
  // APB side
  input  logic              pclk,
  input  logic              prst,
  input  logic              pport_open,
  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [11:0]       paddr,
  input  logic [31:0]       pwdata,
  input  logic [3:0]        pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]        pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,

  // core side
  input  logic              clk,
  input  logic              rst,
  input  logic              core_idle,
  output logic              close_vtx,
  output logic              close_tri,
  output logic              bist_run,
  input  logic              bist_done,
  input  logic [MACROS-1:0] bist_fail,
  output logic [31:0]       cfg_gb_x,
  output logic [31:0]       cfg_gb_y,
  output logic [31:0]       cfg_vp_scale_x,
  output logic [31:0]       cfg_vp_scale_y,
  output logic [31:0]       cfg_vp_offset_x,
  output logic [31:0]       cfg_vp_offset_y,
  output logic [1:0]        cfg_cull,
  output logic [31:0]       cfg_w_floor
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_CONTROL     = 12'h008;
  localparam logic [11:0] ADDR_BIST_FAIL   = 12'h00C;
  localparam logic [11:0] ADDR_GB_X        = 12'h010;
  localparam logic [11:0] ADDR_GB_Y        = 12'h014;
  localparam logic [11:0] ADDR_VP_SCALE_X  = 12'h018;
  localparam logic [11:0] ADDR_VP_SCALE_Y  = 12'h01C;
  localparam logic [11:0] ADDR_VP_OFFSET_X = 12'h020;
  localparam logic [11:0] ADDR_VP_OFFSET_Y = 12'h024;
  localparam logic [11:0] ADDR_CULL        = 12'h028;
  localparam logic [11:0] ADDR_W_FLOOR     = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h4353_5501;

  // active values after rst
  localparam logic [31:0] DEFAULT_GB        = 32'h4680_0000;
  localparam logic [31:0] DEFAULT_VP_SCALE  = 32'h3F80_0000;
  localparam logic [31:0] DEFAULT_VP_OFFSET = 32'h0000_0000;
  localparam logic [1:0]  DEFAULT_CULL      = 2'b00;
  localparam logic [31:0] DEFAULT_W_FLOOR   = 32'h3580_0000;

  // A triangle can still be taken on the edge after close_tri rises and only
  // then shows up in core_idle, so idle must hold this many cycles in a row.
  localparam int DRAIN_CYCLES = 4;
  localparam int DRAIN_W      = $clog2(DRAIN_CYCLES);

  // ==========================================================================
  // APB side
  // ==========================================================================
  logic [31:0]       shadow_gb_x;
  logic [31:0]       shadow_gb_y;
  logic [31:0]       shadow_vp_scale_x;
  logic [31:0]       shadow_vp_scale_y;
  logic [31:0]       shadow_vp_offset_x;
  logic [31:0]       shadow_vp_offset_y;
  logic [1:0]        shadow_cull;
  logic [31:0]       shadow_w_floor;
  logic              commit_req;
  logic              commit_busy;
  logic              commit_ack_sync;
  logic              bist_req;
  logic              bist_busy;
  logic              bist_ack_sync;
  logic              bist_result_valid;
  logic [MACROS-1:0] bist_fail_apb;
  logic [MACROS-1:0] bist_fail_core;
  logic              commit_ack;
  logic              bist_ack;

  function automatic logic [31:0] apply_strobe(
    input logic [31:0] current,
    input logic [31:0] data,
    input logic [3:0]  strobe
  );
    for (int b = 0; b < 4; b++) begin
      apply_strobe[b*8 +: 8] = strobe[b] ? data[b*8 +: 8] : current[b*8 +: 8];
    end
  endfunction

  // address decode
  logic [1:0]  control_bits;
  logic        bist_result_shown;
  logic [31:0] read_data;
  logic        access_error;

  assign control_bits      = pwdata[1:0] & {2{pstrb[0]}};
  assign bist_result_shown = bist_result_valid & ~bist_busy;

  always_comb begin
    read_data    = '0;
    access_error = 1'b0;

    unique case (paddr)
      ADDR_ID: begin
        access_error = pwrite;
        read_data    = ID_VALUE;
      end
      ADDR_STATUS: begin
        access_error = pwrite;
        read_data    = {28'd0, bist_result_shown & ~(|bist_fail_apb), bist_result_shown, bist_busy, commit_busy};
      end
      ADDR_CONTROL: begin
        access_error = pwrite & ((control_bits == 2'b11) | ((control_bits != 2'b00) & (commit_busy | bist_busy)));
      end
      ADDR_BIST_FAIL: begin
        access_error = pwrite;
        read_data    = {{(32 - MACROS){1'b0}}, bist_fail_apb};
      end
      ADDR_GB_X: begin
        access_error = pwrite & commit_busy;
        read_data    = shadow_gb_x;
      end
      ADDR_GB_Y: begin
        access_error = pwrite & commit_busy;
        read_data    = shadow_gb_y;
      end
      ADDR_VP_SCALE_X: begin
        access_error = pwrite & commit_busy;
        read_data    = shadow_vp_scale_x;
      end
      ADDR_VP_SCALE_Y: begin
        access_error = pwrite & commit_busy;
        read_data    = shadow_vp_scale_y;
      end
      ADDR_VP_OFFSET_X: begin
        access_error = pwrite & commit_busy;
        read_data    = shadow_vp_offset_x;
      end
      ADDR_VP_OFFSET_Y: begin
        access_error = pwrite & commit_busy;
        read_data    = shadow_vp_offset_y;
      end
      ADDR_CULL: begin
        access_error = pwrite & commit_busy;
        read_data    = {30'd0, shadow_cull};
      end
      ADDR_W_FLOOR: begin
        access_error = pwrite & commit_busy;
        read_data    = shadow_w_floor;
      end
      default: begin
        access_error = 1'b1;
      end
    endcase

    if (access_error | pwrite) begin
      read_data = '0;
    end
  end

  // response, decided in the cycle before the access edge
  always_ff @(posedge pclk) begin
    if (prst) begin
      pslverr <= 1'b0;
    end else begin
      pslverr <= psel & access_error;
    end
  end

  always_ff @(posedge pclk) begin
    if (psel) begin
      prdata <= read_data;
    end
  end

  assign pready = pport_open;

  // write strobes
  logic write_ok;
  logic start_commit;
  logic start_bist;

  assign write_ok     = psel & penable & pready & pwrite & ~pslverr;
  assign start_commit = write_ok & (paddr == ADDR_CONTROL) & control_bits[0];
  assign start_bist   = write_ok & (paddr == ADDR_CONTROL) & control_bits[1];

  // shadows, never reset
  always_ff @(posedge pclk) begin
    if (write_ok) begin
      case (paddr)
        ADDR_GB_X:        shadow_gb_x        <= apply_strobe(shadow_gb_x, pwdata, pstrb);
        ADDR_GB_Y:        shadow_gb_y        <= apply_strobe(shadow_gb_y, pwdata, pstrb);
        ADDR_VP_SCALE_X:  shadow_vp_scale_x  <= apply_strobe(shadow_vp_scale_x, pwdata, pstrb);
        ADDR_VP_SCALE_Y:  shadow_vp_scale_y  <= apply_strobe(shadow_vp_scale_y, pwdata, pstrb);
        ADDR_VP_OFFSET_X: shadow_vp_offset_x <= apply_strobe(shadow_vp_offset_x, pwdata, pstrb);
        ADDR_VP_OFFSET_Y: shadow_vp_offset_y <= apply_strobe(shadow_vp_offset_y, pwdata, pstrb);
        ADDR_CULL:        shadow_cull        <= pstrb[0] ? pwdata[1:0] : shadow_cull;
        ADDR_W_FLOOR:     shadow_w_floor     <= apply_strobe(shadow_w_floor, pwdata, pstrb);
        default: begin
        end
      endcase
    end
  end

  // commit request
  always_ff @(posedge pclk) begin
    if (prst) begin
      commit_req  <= 1'b0;
      commit_busy <= 1'b1;
    end else if (start_commit) begin
      commit_req  <= 1'b1;
      commit_busy <= 1'b1;
    end else if (commit_req & commit_ack_sync) begin
      commit_req <= 1'b0;
    end else if (~commit_req & ~commit_ack_sync) begin
      commit_busy <= 1'b0;
    end
  end

  // BIST request and result
  always_ff @(posedge pclk) begin
    if (prst) begin
      bist_req          <= 1'b0;
      bist_busy         <= 1'b1;
      bist_result_valid <= 1'b0;
      bist_fail_apb     <= '0;
    end else if (start_bist) begin
      bist_req          <= 1'b1;
      bist_busy         <= 1'b1;
      bist_result_valid <= 1'b0;
      bist_fail_apb     <= '0;
    end else if (bist_req & bist_ack_sync) begin
      bist_req          <= 1'b0;
      bist_result_valid <= 1'b1;
      bist_fail_apb     <= bist_fail_core;
    end else if (~bist_req & ~bist_ack_sync) begin
      bist_busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Crossings
  // ==========================================================================
  logic commit_req_sync;
  logic bist_req_sync;

  csu_sync u_sync_commit_req (.clk(clk),  .data_in(commit_req), .data_out(commit_req_sync));
  csu_sync u_sync_bist_req   (.clk(clk),  .data_in(bist_req),   .data_out(bist_req_sync));
  csu_sync u_sync_commit_ack (.clk(pclk), .data_in(commit_ack), .data_out(commit_ack_sync));
  csu_sync u_sync_bist_ack   (.clk(pclk), .data_in(bist_ack),   .data_out(bist_ack_sync));

  // ==========================================================================
  // Core side
  // ==========================================================================
  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DRAIN,
    CORE_COPY,
    CORE_TEST,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        core_idle_q;
  logic        bist_mode;
  logic        request_held;
  logic [DRAIN_W-1:0] idle_count;
  logic        drained;
  logic        copy_shadows;

  assign request_held = bist_mode ? bist_req_sync : commit_req_sync;
  assign drained      = core_idle_q & (idle_count == DRAIN_W'(DRAIN_CYCLES - 1));

  // core_idle is a wide NOR that arrives late, so it is registered first
  always_ff @(posedge clk) begin
    core_idle_q <= core_idle;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_state   <= CORE_IDLE;
      bist_mode    <= 1'b0;
      idle_count   <= '0;
      copy_shadows <= 1'b0;
      close_vtx    <= 1'b0;
      close_tri    <= 1'b0;
      bist_run     <= 1'b0;
      commit_ack   <= 1'b0;
      bist_ack     <= 1'b0;
    end else begin
      unique case (core_state)
        CORE_IDLE: begin
          idle_count <= '0;
          // A commit closes the vertex port too, because a steady vertex
          // stream keeps the core busy and would hold the commit off
          if (commit_req_sync) begin
            bist_mode  <= 1'b0;
            close_vtx  <= 1'b1;
            close_tri  <= 1'b1;
            core_state <= CORE_DRAIN;
          end else if (bist_req_sync) begin
            bist_mode  <= 1'b1;
            close_vtx  <= 1'b1;
            close_tri  <= 1'b1;
            core_state <= CORE_DRAIN;
          end
        end

        // A request withdrawn by an APB reset is dropped before anything is copied
        CORE_DRAIN: begin
          if (!request_held) begin
            close_vtx  <= 1'b0;
            close_tri  <= 1'b0;
            core_state <= CORE_IDLE;
          end else if (!core_idle_q) begin
            idle_count <= '0;
          end else if (!drained) begin
            idle_count <= idle_count + 1'b1;
          end else if (bist_mode) begin
            bist_run   <= 1'b1;
            core_state <= CORE_TEST;
          end else begin
            copy_shadows <= 1'b1;
            core_state   <= CORE_COPY;
          end
        end

        CORE_COPY: begin
          copy_shadows <= 1'b0;
          close_vtx    <= 1'b0;
          close_tri    <= 1'b0;
          commit_ack   <= 1'b1;
          core_state   <= CORE_ACK;
        end

        CORE_TEST: begin
          if (!request_held) begin
            bist_run   <= 1'b0;
            close_vtx  <= 1'b0;
            close_tri  <= 1'b0;
            core_state <= CORE_IDLE;
          end else if (bist_done) begin
            bist_run   <= 1'b0;
            close_vtx  <= 1'b0;
            close_tri  <= 1'b0;
            bist_ack   <= 1'b1;
            core_state <= CORE_ACK;
          end
        end

        CORE_ACK: begin
          if (!request_held) begin
            commit_ack <= 1'b0;
            bist_ack   <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // BIST result, held for the APB side until the next test ends
  always_ff @(posedge clk) begin
    if ((core_state == CORE_TEST) & request_held & bist_done) begin
      bist_fail_core <= bist_fail;
    end
  end

  // Active configuration. The shadows are held still while commit_busy is
  // set, so they are copied across the clock boundary without synchronizers.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_gb_x        <= DEFAULT_GB;
      cfg_gb_y        <= DEFAULT_GB;
      cfg_vp_scale_x  <= DEFAULT_VP_SCALE;
      cfg_vp_scale_y  <= DEFAULT_VP_SCALE;
      cfg_vp_offset_x <= DEFAULT_VP_OFFSET;
      cfg_vp_offset_y <= DEFAULT_VP_OFFSET;
      cfg_cull        <= DEFAULT_CULL;
      cfg_w_floor     <= DEFAULT_W_FLOOR;
    end else if (copy_shadows) begin
      cfg_gb_x        <= shadow_gb_x;
      cfg_gb_y        <= shadow_gb_y;
      cfg_vp_scale_x  <= shadow_vp_scale_x;
      cfg_vp_scale_y  <= shadow_vp_scale_y;
      cfg_vp_offset_x <= shadow_vp_offset_x;
      cfg_vp_offset_y <= shadow_vp_offset_y;
      cfg_cull        <= shadow_cull;
      cfg_w_floor     <= shadow_w_floor;
    end
  end

endmodule
