// ============================================================================
// csu_oq_descriptors.sv : descriptor prefetch for in-order retirement
// ============================================================================
module csu_oq_descriptors (
  input  logic        clk,
  input  logic        rst,

  // descriptor ring
  input  logic [8:0]  desc_tail,
  output logic        retire_rd,
  output logic [7:0]  retire_seq,
  input  logic        retire_valid,
  input  logic [63:0] retire_desc,
  input  logic        desc_update,
  input  logic [7:0]  desc_update_seq,
  input  logic [63:0] desc_update_data,

  // retirement
  output logic        head_valid,
  output logic [53:0] head_desc,
  input  logic        head_done,
  output logic [8:0]  retire_ptr,

  // head at the next edge, kept or shifted
  output logic        keep_valid,
  output logic [53:0] keep_desc,
  output logic        shift_valid,
  output logic [53:0] shift_desc
);

  // Entry 0 is the descriptor being retired. Four entries cover the read
  // latency at one retirement per cycle.
  localparam int DEPTH = 4;

  logic [53:0] entry [DEPTH];
  logic [53:0] patched [DEPTH];
  logic [2:0]  count;
  logic [8:0]  request_ptr;
  logic [7:0]  update_offset;
  logic [53:0] arriving;
  logic [1:0]  append_index;
  logic [2:0]  count_next;

  assign update_offset = desc_update_seq - retire_ptr[7:0];

  // a rewrite that lands while its descriptor is queued or returning
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      patched[k] = entry[k];
      if (desc_update && update_offset == 8'(k) && 3'(k) < count) begin
        patched[k] = desc_update_data[53:0];
      end
    end
    arriving = retire_desc[53:0];
    if (desc_update && update_offset == {5'd0, count}) begin
      arriving = desc_update_data[53:0];
    end
  end

  assign retire_rd  = (request_ptr != desc_tail)
                    & ({1'b0, count} + {3'd0, retire_valid} < 4'(DEPTH));
  assign retire_seq = request_ptr[7:0];

  assign append_index = 2'(count - {2'd0, head_done});
  assign count_next   = count - {2'd0, head_done} + {2'd0, retire_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      count       <= 3'd0;
      request_ptr <= 9'd0;
      retire_ptr  <= 9'd0;
    end else begin
      count <= count_next;
      if (retire_rd) begin
        request_ptr <= request_ptr + 9'd1;
      end
      if (head_done) begin
        retire_ptr <= retire_ptr + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      entry[k] <= patched[k];
      if (head_done && k < DEPTH - 1) begin
        entry[k] <= patched[k+1];
      end
    end
    if (retire_valid) begin
      entry[append_index] <= arriving;
    end
  end

  assign head_valid = count != 3'd0;
  assign head_desc  = entry[0];

  // next head
  assign keep_valid  = count != 3'd0 | retire_valid;
  assign keep_desc   = count != 3'd0 ? patched[0] : arriving;
  assign shift_valid = count > 3'd1 | retire_valid;
  assign shift_desc  = count > 3'd1 ? patched[1] : arriving;

endmodule
