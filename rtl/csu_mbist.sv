// ============================================================================
// csu_mbist.sv : March C- test of every macro
// ============================================================================
module csu_mbist
  import csu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              bist_run,
  output logic              bist_done,
  output logic [MACROS-1:0] bist_fail,
  output logic              busy,
  output logic              bist_en,

  // position cache
  output logic              pc_bist_ce,
  output logic              pc_bist_we,
  output logic [7:0]        pc_bist_addr,
  output logic [63:0]       pc_bist_wdata,
  input  logic [511:0]      pc_rdata,

  // clip store
  output logic              cs_bist_ren,
  output logic [6:0]        cs_bist_raddr,
  output logic              cs_bist_wen,
  output logic [6:0]        cs_bist_waddr,
  output logic [63:0]       cs_bist_wdata,
  input  logic [383:0]      cs_rdata,

  // descriptor ring
  output logic              dq_bist_ce,
  output logic              dq_bist_we,
  output logic [6:0]        dq_bist_addr,
  output logic [63:0]       dq_bist_wdata,
  input  logic [127:0]      dq_rdata,

  // packet pool
  output logic              pq_bist_ce,
  output logic              pq_bist_we,
  output logic [5:0]        pq_bist_addr,
  output logic [255:0]      pq_bist_wdata,
  input  logic [1535:0]     pq_rdata
);

  // macros of each kind, in fail bit order
  localparam int PC_MACROS = 8;
  localparam int CS_MACROS = 6;
  localparam int DQ_MACROS = 2;
  localparam int PQ_MACROS = 6;
  localparam int CS_FIRST  = PC_MACROS;
  localparam int DQ_FIRST  = CS_FIRST + CS_MACROS;
  localparam int PQ_FIRST  = DQ_FIRST + DQ_MACROS;

  // March C- elements
  localparam logic [2:0] UP_W0     = 3'd0;
  localparam logic [2:0] UP_R0W1   = 3'd1;
  localparam logic [2:0] UP_R1W0   = 3'd2;
  localparam logic [2:0] DOWN_R0W1 = 3'd3;
  localparam logic [2:0] DOWN_R1W0 = 3'd4;
  localparam logic [2:0] UP_R0     = 3'd5;

  // Two cycles after the last operation its read data has been compared
  localparam logic [1:0] FLUSH_CYCLES = 2'd2;

  typedef enum logic [1:0] {
    TEST_IDLE,
    TEST_MARCH,
    TEST_FLUSH,
    TEST_DONE
  } test_state_t;

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  // Every kind is walked over the 256 addresses of the largest macro, and a
  // smaller macro is enabled only below its own depth.
  test_state_t test_state;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_op;
  logic [1:0]  flush_count;

  logic        op_read;
  logic        op_write;
  logic        write_bit;
  logic        expect_bit;
  logic        last_op;
  logic        element_down;
  logic        element_end;
  logic        next_down;
  logic [7:0]  address_up;
  logic [7:0]  address_down;

  always_comb begin
    op_read      = (element != UP_W0) & ~second_op;
    op_write     = (element == UP_W0) | ((element != UP_R0) & second_op);
    write_bit    = (element == UP_R0W1) | (element == DOWN_R0W1);
    expect_bit   = (element == UP_R1W0) | (element == DOWN_R1W0);
    last_op      = (element == UP_W0) | (element == UP_R0) | second_op;
    element_down = (element == DOWN_R0W1) | (element == DOWN_R1W0);
    element_end  = last_op & (address == (element_down ? 8'd0 : 8'd255));
    next_down    = (element == UP_R1W0) | (element == DOWN_R0W1);
    address_up   = address + 8'd1;
    address_down = address - 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      test_state  <= TEST_IDLE;
      element     <= UP_W0;
      address     <= '0;
      second_op   <= 1'b0;
      flush_count <= '0;
      bist_en     <= 1'b0;
      bist_done   <= 1'b0;
    end else if (!bist_run) begin
      test_state <= TEST_IDLE;
      bist_en    <= 1'b0;
      bist_done  <= 1'b0;
    end else begin
      unique case (test_state)
        TEST_IDLE: begin
          element     <= UP_W0;
          address     <= '0;
          second_op   <= 1'b0;
          flush_count <= '0;
          bist_en     <= 1'b1;
          test_state  <= TEST_MARCH;
        end

        TEST_MARCH: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else if (!element_end) begin
            second_op <= 1'b0;
            address   <= element_down ? address_down : address_up;
          end else if (element != UP_R0) begin
            second_op <= 1'b0;
            element   <= element + 3'd1;
            address   <= next_down ? 8'd255 : 8'd0;
          end else begin
            test_state <= TEST_FLUSH;
          end
        end

        TEST_FLUSH: begin
          flush_count <= flush_count + 2'd1;
          if (flush_count == FLUSH_CYCLES - 2'd1) begin
            bist_en    <= 1'b0;
            bist_done  <= 1'b1;
            test_state <= TEST_DONE;
          end
        end

        TEST_DONE: begin
        end

        default: begin
          test_state <= TEST_IDLE;
        end
      endcase
    end
  end

  assign busy = bist_run | (test_state != TEST_IDLE);

  // ==========================================================================
  // Memory operations
  // ==========================================================================
  logic       marching;
  logic       below_128;
  logic       below_64;
  logic       pc_write_bit;
  logic       cs_write_bit;
  logic       dq_write_bit;
  logic       pq_write_bit;
  logic [3:0] issue_check;
  logic       issue_expect;

  assign marching  = bist_run & (test_state == TEST_MARCH);
  assign below_128 = ~address[7];
  assign below_64  = address[7:6] == 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      pc_bist_ce  <= 1'b0;
      cs_bist_ren <= 1'b0;
      cs_bist_wen <= 1'b0;
      dq_bist_ce  <= 1'b0;
      pq_bist_ce  <= 1'b0;
      issue_check <= '0;
    end else begin
      pc_bist_ce  <= marching;
      cs_bist_ren <= marching & op_read & below_128;
      cs_bist_wen <= marching & op_write & below_128;
      dq_bist_ce  <= marching & below_128;
      pq_bist_ce  <= marching & below_64;
      issue_check <= {4{marching & op_read}} & {below_64, below_128, below_128, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    pc_bist_we    <= op_write;
    pc_bist_addr  <= address;
    pc_write_bit  <= write_bit;
    cs_bist_raddr <= address[6:0];
    cs_bist_waddr <= address[6:0];
    cs_write_bit  <= write_bit;
    dq_bist_we    <= op_write;
    dq_bist_addr  <= address[6:0];
    dq_write_bit  <= write_bit;
    pq_bist_we    <= op_write;
    pq_bist_addr  <= address[5:0];
    pq_write_bit  <= write_bit;
    issue_expect  <= expect_bit;
  end

  // The backgrounds are all zeros and all ones, so one bit per kind is enough
  assign pc_bist_wdata = {64{pc_write_bit}};
  assign cs_bist_wdata = {64{cs_write_bit}};
  assign dq_bist_wdata = {64{dq_write_bit}};
  assign pq_bist_wdata = {256{pq_write_bit}};

  // ==========================================================================
  // Compare
  // ==========================================================================
  // Read data leaves the macro one cycle after the read edge
  logic [3:0]        check_pending;
  logic              check_expect;
  logic [MACROS-1:0] mismatch;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_pending <= '0;
    end else begin
      check_pending <= issue_check;
    end
  end

  always_ff @(posedge clk) begin
    check_expect <= issue_expect;
  end

  function automatic logic differs64(input logic [63:0] data, input logic expected);
    differs64 = expected ? ~(&data) : |data;
  endfunction

  function automatic logic differs256(input logic [255:0] data, input logic expected);
    differs256 = expected ? ~(&data) : |data;
  endfunction

  always_comb begin
    for (int m = 0; m < PC_MACROS; m++) begin
      mismatch[m] = check_pending[0] & differs64(pc_rdata[m*64 +: 64], check_expect);
    end
    for (int m = 0; m < CS_MACROS; m++) begin
      mismatch[CS_FIRST + m] = check_pending[1] & differs64(cs_rdata[m*64 +: 64], check_expect);
    end
    for (int m = 0; m < DQ_MACROS; m++) begin
      mismatch[DQ_FIRST + m] = check_pending[2] & differs64(dq_rdata[m*64 +: 64], check_expect);
    end
    for (int m = 0; m < PQ_MACROS; m++) begin
      mismatch[PQ_FIRST + m] = check_pending[3] & differs256(pq_rdata[m*256 +: 256], check_expect);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_fail <= '0;
    end else if (bist_run & (test_state == TEST_IDLE)) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
