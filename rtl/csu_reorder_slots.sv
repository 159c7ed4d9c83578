// ============================================================================
// csu_reorder_slots.sv : packet slot allocation and fan reservations
// ============================================================================
module csu_reorder_slots (
  input  logic       clk,
  input  logic       rst,

  // allocation at dispatch
  input  logic       alloc,
  input  logic       alloc_bank,
  input  logic       alloc_reserved,
  output logic [1:0] free_valid,
  output logic [6:0] free_slot [2],

  // slots freed by retirement
  input  logic       release_valid,
  input  logic [6:0] release_slot,

  // reservations of clipped triangles
  input  logic       reserve,
  input  logic       reserve_bank,
  input  logic       unreserve,
  input  logic       unreserve_bank,
  input  logic [2:0] unreserve_first,
  input  logic [2:0] unreserve_second,
  output logic [1:0] open_unclipped,
  output logic [1:0] open_clipped,

  output logic       busy
);

  // A clipped triangle holds four slots in the bank of its sequence number
  // and three in the other, since its fanned triangles alternate banks.
  localparam logic [6:0] HOLD_FIRST  = 7'd4;
  localparam logic [6:0] HOLD_SECOND = 7'd3;

  // Freed slots return one cycle late, which keeps retirement timing out of
  // the allocation path.
  logic        freed_valid;
  logic [6:0]  freed_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      freed_valid <= 1'b0;
      freed_slot  <= 7'd0;
    end else begin
      freed_valid <= release_valid;
      freed_slot  <= release_slot;
    end
  end

  assign busy = freed_valid;

  // ---------------------------------------------------------------- free rows
  logic [63:0] free_map [2];
  logic [63:0] with_freed [2];
  logic [63:0] without_taken [2];
  logic [5:0]  first_row [2];
  logic [5:0]  next_row [2];
  logic [1:0]  taken;

  // lowest set bit, eight groups of eight
  function automatic logic [5:0] lowest_set(input logic [63:0] map);
    logic [7:0]    group_any;
    logic [2:0]    group_low [8];
    logic [2:0]    group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = map[8*g +: 8] != 8'd0;
      group_low[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (map[8*g + i]) begin
          group_low[g] = 3'(i);
        end
      end
    end
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    return {group, group_low[group]};
  endfunction

  // both candidates for the next cycle are ready before the dispatch decision
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      taken[b]      = alloc & alloc_bank == 1'(b);
      with_freed[b] = free_map[b];
      if (freed_valid && freed_slot[0] == 1'(b)) begin
        with_freed[b][freed_slot[6:1]] = 1'b1;
      end
      without_taken[b] = with_freed[b];
      without_taken[b][free_slot[b][6:1]] = 1'b0;
      first_row[b] = lowest_set(with_freed[b]);
      next_row[b]  = lowest_set(without_taken[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 2; b++) begin
        free_map[b]   <= '1;
        free_valid[b] <= 1'b1;
        free_slot[b]  <= {6'd0, 1'(b)};
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        free_map[b]   <= taken[b] ? without_taken[b] : with_freed[b];
        free_valid[b] <= taken[b] ? without_taken[b] != 64'd0 : with_freed[b] != 64'd0;
        free_slot[b]  <= {taken[b] ? next_row[b] : first_row[b], 1'(b)};
      end
    end
  end

  // ---------------------------------------------------------------- reservations
  // spare[b] counts the free slots of bank b beyond those held for clipped
  // triangles. A fanned triangle takes one of its own held slots, which
  // leaves spare unchanged.
  logic [6:0] spare [2];
  logic [6:0] spare_next [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      spare_next[b] = spare[b]
                    + {6'd0, freed_valid && freed_slot[0] == 1'(b)}
                    - {6'd0, taken[b] && !alloc_reserved}
                    - (reserve ? (reserve_bank == 1'(b) ? HOLD_FIRST : HOLD_SECOND) : 7'd0)
                    + (unreserve ? {4'd0, unreserve_bank == 1'(b) ? unreserve_first : unreserve_second} : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 2; b++) begin
        spare[b]          <= 7'd64;
        open_unclipped[b] <= 1'b1;
      end
      open_clipped <= 2'b11;
    end else begin
      for (int b = 0; b < 2; b++) begin
        spare[b]          <= spare_next[b];
        open_unclipped[b] <= spare_next[b] != 7'd0;
      end
      // open_clipped[b]: a clipped triangle with sequence bank b fits
      open_clipped[0] <= (spare_next[0] >= HOLD_FIRST) & (spare_next[1] >= HOLD_SECOND);
      open_clipped[1] <= (spare_next[1] >= HOLD_FIRST) & (spare_next[0] >= HOLD_SECOND);
    end
  end

endmodule
