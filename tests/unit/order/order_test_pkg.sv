// ============================================================================
// order_test_pkg.sv : stand-in behaviour shared by the order testbench
// ============================================================================
package order_test_pkg;

  // ---------------------------------------------------------------- tag fields
  // bit 33 clipped, bit 32 rejected, bit 31 may be culled, bits 30:27
  // vertices of the clipped polygon (0 for an empty one), bits 26:0 serial
  localparam int TAG_CLIP   = 33;
  localparam int TAG_REJECT = 32;
  localparam int TAG_CULL   = 31;

  function automatic int polygon_size(logic [33:0] tag);
    int n;
    n = int'(tag[30:27]);
    if (n == 0) begin
      return 0;
    end
    if (n < 3) begin
      return 3;
    end
    if (n > 9) begin
      return 9;
    end
    return n;
  endfunction

  // vertex i of the final polygon of a clipped triangle
  function automatic logic [191:0] polygon_vertex(logic [383:0] vtx, logic [33:0] tag, int i);
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] w;
    x = vtx[0 +: 32] ^ (32'h9E37_79B9 * 32'(i + 1));
    y = vtx[128 + 32 +: 32] + 32'(i);
    z = vtx[256 + 64 +: 32] ^ {tag[26:0], 5'(i)};
    w = vtx[96 +: 32] - 32'(7 * i);
    return {32'(tag[26:0]), 32'(i), w, z, y, x};
  endfunction

  // the pipe stand-in culls on the tag and the x of vertex 2
  function automatic logic culled(logic [33:0] tag, logic [191:0] v2);
    return tag[TAG_CULL] & v2[0];
  endfunction

  function automatic logic [767:0] packet(logic [33:0] tag, logic [191:0] v0,
                                          logic [191:0] v1, logic [191:0] v2);
    return {158'h2A5, v2, v1, v0, tag};
  endfunction

  // ---------------------------------------------------------------- random
  function automatic logic [31:0] xorshift(logic [31:0] s);
    logic [31:0] t;
    t = s ^ (s << 13);
    t = t ^ (t >> 17);
    t = t ^ (t << 5);
    return t;
  endfunction

endpackage
