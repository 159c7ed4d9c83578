// ============================================================================
// csu_intake_admission.sv : latency bound for the next triangle
// ============================================================================
module csu_intake_admission #(
  parameter int PIPE_COUNT = csu_pkg::PIPES
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       fresh_valid,
  input  logic [2:0] fresh_cost,
  input  logic       tri_take,
  input  logic       vtx_take,
  input  logic [1:0] vtx_count,
  input  logic       front_empty,
  input  logic       clip_busy,
  input  logic [7:0] backlog,
  output logic       admit
);

  // ---------------------------------------------------------------- limits
  // A triangle whose last read is issued in cycle I reaches the dispatcher
  // in cycle I + 5. It reaches the rasterizer SETUP_LATENCY + 2 cycles after
  // its dispatch cycle and 48 cycles after the edge that loads it, so its
  // dispatch may come at most DISPATCH_BY cycles after its first cycle in
  // the input register.
  localparam int LIMIT       = 48;
  localparam int DISPATCH_BY = LIMIT - csu_pkg::SETUP_LATENCY - 2;

  localparam logic signed [7:0] BOUND       = 8'(2 + DISPATCH_BY);
  localparam logic signed [7:0] ISSUE_FLOOR = -8'sd1;
  localparam logic signed [7:0] TURN_FLOOR  = -8'sd4;

  // ---------------------------------------------------------------- schedule
  // Times are cycles relative to the current one: the last read cycle of the
  // youngest admitted triangle, and the dispatch cycles of the youngest
  // four, youngest first. A triangle is dispatched no earlier than its reads
  // allow, one cycle after its predecessor, and three cycles after the
  // dispatch PIPE_COUNT triangles back, when that pipe is ready again.
  localparam int OLDEST = PIPE_COUNT - 1;
  localparam int SECOND = PIPE_COUNT > 1 ? PIPE_COUNT - 2 : 0;

  // with one pipe the triangle in transit also holds the pipe three cycles
  localparam logic signed [7:0] TRANSIT_STEP = PIPE_COUNT == 1 ? 8'sd3 : 8'sd1;

  logic signed [7:0] issue;
  logic signed [7:0] turn [4];
  logic              model_ok;

  function automatic logic signed [7:0] larger(input logic signed [7:0] a, input logic signed [7:0] b);
    return a > b ? a : b;
  endfunction

  // the triangle loaded at the last edge, with its own banks
  logic signed [7:0] fresh_issue;
  logic signed [7:0] fresh_turn;

  assign fresh_issue = issue + {5'd0, fresh_cost};
  assign fresh_turn  = larger(larger(fresh_issue + 8'sd5, turn[0] + 8'sd1), turn[OLDEST] + 8'sd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      model_ok <= 1'b1;
      issue    <= ISSUE_FLOOR;
      for (int k = 0; k < 4; k++) begin
        turn[k] <= TURN_FLOOR;
      end
    end else if (!model_ok) begin
      if (!clip_busy && backlog == 8'd0 && front_empty) begin
        model_ok <= 1'b1;
        issue    <= ISSUE_FLOOR;
        for (int k = 0; k < 4; k++) begin
          turn[k] <= TURN_FLOOR;
        end
      end
    end else begin
      if (clip_busy || backlog != 8'd0) begin
        model_ok <= 1'b0;
      end
      if (fresh_valid) begin
        issue   <= fresh_issue - 8'sd1;
        turn[0] <= fresh_turn - 8'sd1;
        for (int k = 1; k < 4; k++) begin
          turn[k] <= larger(turn[k-1] - 8'sd1, TURN_FLOOR);
        end
      end else begin
        issue <= larger(issue - 8'sd1, ISSUE_FLOOR);
        for (int k = 0; k < 4; k++) begin
          turn[k] <= larger(turn[k] - 8'sd1, TURN_FLOOR);
        end
      end
    end
  end

  // ---------------------------------------------------------------- candidate
  // The candidate and a triangle loaded at the coming edge are taken with
  // three reads in one bank, each behind every queued vertex that may be
  // older than it. Three reads outlast a pipe turn, so the bound reduces to
  // one comparison per term of the known schedule, each against BOUND.
  // Whether either port transfers at the coming edge is known late in the
  // cycle, so all four outcomes are prepared.
  //
  // known_* is the schedule with the fresh triangle: its issue, and the
  // three terms whose maximum is its dispatch (the last two only when fresh).
  logic signed [7:0] known_issue;
  logic signed [7:0] known_turn_term [3];
  logic signed [7:0] known_older [4];
  logic signed [7:0] transit_reads;
  logic signed [7:0] candidate_reads [2];
  logic              fits_transit [2];
  logic              fits_direct [2];
  logic              fits;
  logic              turns_transit;
  logic              turns_direct;

  assign known_issue         = fresh_valid ? fresh_issue : issue;
  assign known_turn_term[0]  = fresh_valid ? fresh_issue + 8'sd5 : turn[0];
  assign known_turn_term[1]  = turn[0] + 8'sd1;
  assign known_turn_term[2]  = turn[OLDEST] + 8'sd3;

  // known_older[j] is the dispatch j triangles back from the youngest known
  // one, for j of 1 to 3
  always_comb begin
    known_older[0] = '0;
    for (int j = 1; j < 4; j++) begin
      known_older[j] = fresh_valid ? turn[j-1] : turn[j];
    end
  end

  // the youngest known dispatch plus add stays within BOUND
  function automatic logic turn_within(input logic signed [7:0] term_0, input logic signed [7:0] term_1,
                                       input logic signed [7:0] term_2, input logic extra,
                                       input logic signed [7:0] add);
    return (term_0 + add <= BOUND) & (~extra | ((term_1 + add <= BOUND) & (term_2 + add <= BOUND)));
  endfunction

  // the dispatch j triangles back plus add stays within BOUND
  function automatic logic older_within(input int j, input logic signed [7:0] older,
                                        input logic signed [7:0] term_0, input logic signed [7:0] term_1,
                                        input logic signed [7:0] term_2, input logic extra,
                                        input logic signed [7:0] add);
    return j == 0 ? turn_within(term_0, term_1, term_2, extra, add) : older + add <= BOUND;
  endfunction

  assign transit_reads      = 8'sd3 + {6'd0, vtx_count};
  assign candidate_reads[0] = 8'sd3 + {6'd0, vtx_count};
  assign candidate_reads[1] = 8'sd3 + (vtx_count == 2'd0 ? 8'sd1 : 8'sd2);

  assign turns_transit = turn_within(known_turn_term[0], known_turn_term[1], known_turn_term[2], fresh_valid,
                                     8'sd1 + TRANSIT_STEP)
                       & older_within(OLDEST, known_older[OLDEST], known_turn_term[0], known_turn_term[1],
                                      known_turn_term[2], fresh_valid, 8'sd3 + TRANSIT_STEP)
                       & (PIPE_COUNT == 1
                          || older_within(SECOND, known_older[SECOND], known_turn_term[0], known_turn_term[1],
                                          known_turn_term[2], fresh_valid, 8'sd3));
  assign turns_direct  = turn_within(known_turn_term[0], known_turn_term[1], known_turn_term[2], fresh_valid,
                                     8'sd1)
                       & older_within(OLDEST, known_older[OLDEST], known_turn_term[0], known_turn_term[1],
                                      known_turn_term[2], fresh_valid, 8'sd3);

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      fits_transit[v] = (larger(known_issue, 8'sd0) + transit_reads + candidate_reads[v] + 8'sd5 <= BOUND)
                      & turns_transit;
      fits_direct[v]  = (larger(known_issue, 8'sd1) + candidate_reads[v] + 8'sd5 <= BOUND)
                      & turns_direct;
    end
  end

  assign fits = tri_take ? fits_transit[vtx_take] : fits_direct[vtx_take];

  // Behind a clipped triangle that has not retired the bound does not apply.
  // Otherwise no packet may wait in the pool, so every packet ahead of the
  // candidate, and the candidate's own, goes straight to the output register.
  assign admit = clip_busy | (model_ok & backlog == 8'd0 & fits);

endmodule
