==========================================
Clip engine rate after RTL freeze (clip-rate)
==========================================

The clip unit test measured 3.20 cycles per clipped vertex on its stress
stream, against the specification's two (section 5.5 of the specification
defines the workload). The RTL was changed after freeze for that failing
test. Every figure below is the unit test's stress line, from the clip
engine's unit testbench in the simulator, with the bit-exact comparison
of every polygon passing in each run.

1 Cause
=======

Counters over the 3,897 cycles of the stress stream at the freeze showed
two resources near saturation.

============================================ ========== ==========
Resource                                     Busy       Share
============================================ ========== ==========
store read port (1,479 loop reads and 1,712  3,191      82%
datapath operand reads)
datapath slots, two cycles each (856         3,512      90%
intersections and 900 input vertices)
============================================ ========== ==========

The datapath re-read both ends of every edge from the store, and the
three input vertices of every triangle took datapath slots to get their
plane distances. Removing only the re-reads would have left the datapath
at 2.89 cycles a vertex, so both had to go.

2 Attempts
==========

Each step below was judged on the same stream. The counters named the
next limit after each.

======================================================= ========= ==============================
Change                                                  Cycles a  Next limit seen
                                                        vertex
======================================================= ========= ==============================
at freeze                                               3.20      read port and datapath slots
1. entry unit for input vertices, jobs carry both end   2.57      output buffer full in 942
   points' values (queue of 12), next pass chosen in              cycles, 34% of context time
   the closing cycle                                              in DONE
2. non-emitting passes walk past a full buffer          2.49      output buffer
3. output buffer of 32 entries                          2.26      all eight contexts taken in
                                                                  75% of cycles, waiting for
                                                                  their output in DONE
4. polygon list of tags, context freed after its final  1.79      none dominant
   pass (buffer 32, queue 12)
5. sizes: queue 10, buffer 24                           1.87      none dominant
======================================================= ========= ==============================

The sizes of step 5 were set from the runs below, each with the other
size held.

================= ========= ================= =========
Buffer (queue 10) Cycles a  Queue (buffer 32) Cycles a
                  vertex                      vertex
================= ========= ================= =========
16                2.52      8                 2.06
20                2.13      10                1.80
24                1.87      12                1.79
================= ========= ================= =========

The queue must hold the six jobs between start and offset 11 and the
ones waiting behind them, and the buffer must hold the vertices emitted
behind an intersection for the datapath's 25 cycles.

3 Result
========

At the final sizes the stream of 300 triangles took 2,273 cycles for its
1,217 vertices, 1.87 cycles a vertex. The loop read in 1,479 cycles and
closed passes in 435, the datapath started 856 jobs, the entry unit 900
vertices, and all contexts were taken in 52% of the cycles.

The change costs 14,814 cells (132,482 to 147,296 synthesized), most of
them the queue's end-point values (10 entries of 384 bits), the eight
added buffer entries and the entry unit's multiplier and three adders.
Its layouts are recorded in the record of route-final5, which met
timing at +7.6 ps SS setup after the output queue's clock-gate enables
were taken off ras_ready.

The top-level testbench's clipall run, with the same mix and 30 more
triangles beyond the far plane, prints 1.88 cycles a vertex from the
acceptances in the middle of the run, where the one setup pipe needs 1.54
(commit 6428a06). A scratch run of the same testbench on a harder mix, in
which 168 of 311 triangles lie outside all six planes and the final
polygons have three to nine vertices in equal numbers, gave 4.33 cycles a
vertex from first acceptance to last packet (7.36 before the rework).
Such polygons take up to seven passes each, and the figure is not a
target of the specification.
