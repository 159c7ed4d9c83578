// ============================================================================
// csu_reorder_ring.sv : descriptor ring banks, write buffers, read forwarding
// ============================================================================
module csu_reorder_ring (
  input  logic         clk,
  input  logic         rst,

  // descriptor written when its triangle is taken
  input  logic         write_valid,
  input  logic [7:0]   write_seq,
  input  logic [63:0]  write_data,

  // descriptor rewritten when its polygon ends
  input  logic         update_valid,
  input  logic [7:0]   update_seq,
  input  logic [63:0]  update_data,
  output logic         update_ready,
  output logic         update_told,
  output logic [7:0]   update_told_seq,
  output logic [63:0]  update_told_data,

  // ring pointers
  input  logic [8:0]   tail,
  input  logic [8:0]   retire_ptr,

  // retirement reads
  input  logic         read_valid,
  input  logic [7:0]   read_seq,
  output logic         read_done,
  output logic [63:0]  read_data,

  // descriptor banks
  output logic [1:0]   dq_ce,
  output logic [1:0]   dq_we,
  output logic [13:0]  dq_addr,
  output logic [127:0] dq_wdata,
  input  logic [127:0] dq_rdata,

  output logic         busy
);

  // Reads always win their bank. A write that meets a read waits one cycle
  // in the buffer of its bank. Reads and descriptor writes both walk the
  // sequence numbers in order, so they alternate banks and a bank buffer is
  // always empty again before its next write. The rewrite of a clipped
  // triangle takes any cycle its bank has left over.
  //
  // A steady stream can keep the rewrite's bank busy for good. The rewrite
  // is therefore dropped as soon as no read can still need it: when its own
  // read is served from the buffer, or when its descriptor has retired. The
  // ring cannot come round to that entry again while the rewrite is held.
  logic        pend_valid [2];
  logic [7:0]  pend_seq [2];
  logic [63:0] pend_data [2];

  logic        update_held;
  logic [7:0]  update_held_seq;
  logic [63:0] update_held_data;

  logic [1:0]  bank_read;
  logic [1:0]  bank_pend;
  logic [1:0]  bank_update;
  logic [1:0]  bank_direct;
  logic [1:0]  bank_new;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b]   = read_valid & read_seq[0] == 1'(b);
      bank_new[b]    = write_valid & write_seq[0] == 1'(b);
      bank_pend[b]   = pend_valid[b] & ~bank_read[b];
      bank_update[b] = update_held & update_held_seq[0] == 1'(b) & ~bank_read[b] & ~pend_valid[b];
      bank_direct[b] = bank_new[b] & ~bank_read[b] & ~pend_valid[b] & ~bank_update[b];

      dq_ce[b]            = bank_read[b] | bank_pend[b] | bank_update[b] | bank_direct[b];
      dq_we[b]            = bank_pend[b] | bank_update[b] | bank_direct[b];
      dq_addr[7*b +: 7]   = read_seq[7:1];
      dq_wdata[64*b +: 64] = write_data;
      if (bank_pend[b]) begin
        dq_addr[7*b +: 7]    = pend_seq[b][7:1];
        dq_wdata[64*b +: 64] = pend_data[b];
      end else if (bank_update[b]) begin
        dq_addr[7*b +: 7]    = update_held_seq[7:1];
        dq_wdata[64*b +: 64] = update_held_data;
      end else if (bank_direct[b]) begin
        dq_addr[7*b +: 7]    = write_seq[7:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid[0] <= 1'b0;
      pend_valid[1] <= 1'b0;
      update_held   <= 1'b0;
      update_told   <= 1'b0;
    end else begin
      update_told <= update_valid;
      for (int b = 0; b < 2; b++) begin
        if (bank_new[b] && !bank_direct[b]) begin
          pend_valid[b] <= 1'b1;
        end else if (bank_pend[b]) begin
          pend_valid[b] <= 1'b0;
        end
      end
      if (update_valid) begin
        update_held <= 1'b1;
      end else if (bank_update != 2'b00 || update_served || update_retired) begin
        update_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_new[b] && !bank_direct[b]) begin
        pend_seq[b]  <= write_seq;
        pend_data[b] <= write_data;
      end
    end
    if (update_valid) begin
      update_held_seq  <= update_seq;
      update_held_data <= update_data;
    end
  end

  assign update_ready = ~update_held;

  logic       update_served;
  logic       update_retired;
  logic [8:0] update_offset;
  logic [8:0] ring_used;

  assign update_served  = read_valid & read_seq == update_held_seq;
  assign update_offset  = {1'b0, update_held_seq - retire_ptr[7:0]};
  assign ring_used      = tail - retire_ptr;
  assign update_retired = update_offset >= ring_used;

  // The retirement hears of a rewrite from the cycle it enters the buffer,
  // when a read of it is forwarded from there.
  assign update_told_seq  = update_held_seq;
  assign update_told_data = update_held_data;

  // ---------------------------------------------------------------- read data
  // A read of a descriptor still in a buffer returns the buffer, the newer
  // rewrite first.
  logic        read_bank;
  logic        forward_valid;
  logic [63:0] forward_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done     <= 1'b0;
      forward_valid <= 1'b0;
    end else begin
      read_done     <= read_valid;
      forward_valid <= 1'b0;
      if (read_valid && update_held && update_held_seq == read_seq) begin
        forward_valid <= 1'b1;
      end else if (read_valid && pend_valid[read_seq[0]] && pend_seq[read_seq[0]] == read_seq) begin
        forward_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_bank    <= read_seq[0];
    forward_data <= pend_data[read_seq[0]];
    if (update_held && update_held_seq == read_seq) begin
      forward_data <= update_held_data;
    end
  end

  assign read_data = forward_valid ? forward_data : dq_rdata[64*read_bank +: 64];

  assign busy = pend_valid[0] | pend_valid[1] | update_held | read_done;

  // a bank buffer never holds two writes
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pend_valid[0] && bank_read[0] && bank_new[0]));
      assert (!(pend_valid[1] && bank_read[1] && bank_new[1]));
    end
  end

endmodule
