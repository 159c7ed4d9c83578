// ============================================================================
// order_clip_model.sv : clip engine stand-in with eight contexts
// ============================================================================
module order_clip_model #(
  parameter int CONTEXTS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [31:0]  seed,
  input  logic [7:0]   latency_min,
  input  logic [7:0]   latency_span,
  input  logic         beat_gaps,
  input  logic         early_free,

  input  logic         clip_in_valid,
  output logic         clip_in_ready,
  input  logic [383:0] clip_in_vtx,
  input  logic [33:0]  clip_in_tag,
  input  logic [7:0]   clip_in_seq,

  output logic         clip_out_valid,
  input  logic         clip_out_ready,
  output logic [191:0] clip_out_vtx,
  output logic         clip_out_last,
  output logic         clip_out_none,
  output logic [33:0]  clip_out_tag,
  output logic [7:0]   clip_out_seq,

  output logic         busy
);

  import order_test_pkg::*;

  logic         used [CONTEXTS];
  logic [383:0] vtx [CONTEXTS];
  logic [33:0]  tag [CONTEXTS];
  logic [7:0]   seq [CONTEXTS];
  int           due [CONTEXTS];

  int           now;
  logic [31:0]  random;
  int           free_index;

  // polygon being sent, copied out of its context when its final pass starts
  logic         sending;
  int           sending_context;
  int           beat;
  int           size;
  logic [383:0] out_vtx;
  logic [33:0]  out_tag;
  logic [7:0]   out_seq;
  logic         show;
  int           chosen;

  always_comb begin
    free_index = -1;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (!used[c]) begin
        free_index = c;
      end
    end
  end

  assign clip_in_ready = free_index >= 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      now     <= 0;
      random  <= seed | 32'd1;
      sending <= 1'b0;
      show    <= 1'b0;
      for (int c = 0; c < CONTEXTS; c++) begin
        used[c] <= 1'b0;
      end
    end else begin
      now    <= now + 1;
      random <= xorshift(random);

      if (clip_in_valid && clip_in_ready) begin
        used[free_index] <= 1'b1;
        vtx[free_index]  <= clip_in_vtx;
        tag[free_index]  <= clip_in_tag;
        seq[free_index]  <= clip_in_seq;
        due[free_index]  <= now + int'(latency_min) + int'(random[15:8] % (latency_span + 8'd1));
      end

      // any finished context may start its final pass, not only the oldest
      if (!sending) begin
        chosen = -1;
        for (int k = 0; k < CONTEXTS; k++) begin
          int c;
          c = (k + int'(random[26:24])) % CONTEXTS;
          if (used[c] && due[c] <= now) begin
            chosen = c;
          end
        end
        if (chosen >= 0) begin
          sending         <= 1'b1;
          sending_context <= chosen;
          beat            <= 0;
          size            <= polygon_size(tag[chosen]);
          out_vtx         <= vtx[chosen];
          out_tag         <= tag[chosen];
          out_seq         <= seq[chosen];
          show            <= 1'b1;
          // With early_free the context is released at once, as the engine
          // releases it once the polygon sits in its output buffer, so a new
          // triangle can take it while the fan still drains it.
          if (early_free) begin
            used[chosen] <= 1'b0;
          end
        end
      end else if (clip_out_valid && clip_out_ready) begin
        beat <= beat + 1;
        show <= ~beat_gaps | random[3];
        if (clip_out_last) begin
          sending <= 1'b0;
          show    <= 1'b0;
          if (!early_free) begin
            used[sending_context] <= 1'b0;
          end
        end
      end else if (!show) begin
        show <= ~beat_gaps | random[3];
      end
    end
  end

  assign clip_out_valid = sending & show;
  assign clip_out_none  = size == 0;
  assign clip_out_last  = (size == 0) | (beat == size - 1);
  assign clip_out_vtx   = polygon_vertex(out_vtx, out_tag, beat);
  assign clip_out_tag   = out_tag;
  assign clip_out_seq   = out_seq;
  always_comb begin
    busy = clip_in_valid | sending;
    for (int c = 0; c < CONTEXTS; c++) begin
      busy = busy | used[c];
    end
  end

endmodule
