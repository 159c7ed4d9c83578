===================================
Ganzhou-CSU specification
===================================

1 Design
========

Ganzhou-CSU is the guard-band clip and triangle setup unit of one
shader-core group of a mobile GPU. It takes clip-space vertices and index
triangles from primitive assembly, classifies each triangle against the
near, far and guard-band planes, clips the few that need it, restores API
order, and turns every surviving triangle into a 768-bit setup packet for
the rasterizer. It is built in ASAP7 for 1.2 GHz at the SS corner (0.63 V,
100 C) and hardened flat as one level, ``csu``, with 22 SRAM macros. The
number of setup pipes, ``PIPES`` in the RTL package, is the sizing
parameter.

The block's ports, registers and reset behaviour are specified in the
Ganzhou-CSU interface document. Every arithmetic result, the classifier
and clip rules, the fan and the packet format are fixed in the Ganzhou-CSU
arithmetic and geometry document. The ordering protocol and the rules
taken from its models are in the Ganzhou-CSU ordering document.

2 Clocks and modes
==================

The block has two clocks, which are asynchronous to each other. Their
targets are given below.

========== ====== ========== ======================================
SDC clock  Port   Period     Use
========== ====== ========== ======================================
core_clk   clk    833.33 ps  every unit of the data path and BIST
apb_clk    pclk   5 ns       APB slave and the shadow registers
========== ====== ========== ======================================

Setup uncertainty is 25 ps and hold uncertainty 8 ps. On-chip variation
is 5% early and late on cells and nets, and 10% on the macros, whose views
are typical only. Timing is signed off at SS (0.63 V, 100 C) with maximum
RC and at FF with minimum RC, in the two modes below.

====== ================================================================
Mode   Setting
====== ================================================================
func   both clocks at their targets, scan_en = 0, scan_mode = 0
shift  both clocks at 10 ns, scan_en = 1, scan_mode = 1
====== ================================================================

3 Data flow
===========

3.1 Units
---------

Every triangle's vertices are read from the position cache once.
Unclipped triangles go straight to the setup pipes, clipped ones go
through the clip engine and are fanned, and API order is restored on
finished packets at the output. The units are listed below in the order
of the data flow.

=================== ====================== =====================================================
Unit                Module                 Function
=================== ====================== =====================================================
intake              csu_intake             input registers, admission, bank arbiter, fetch
classifier          csu_classifier         outcodes, discard, trivial accept or reject
clip engine         csu_clip_engine        Sutherland-Hodgman against six planes, 8 contexts
reorder and fan     csu_reorder            descriptor ring, streaming fan, dispatch to pipes
setup pipe          csu_setup_pipe         1/w, divide, viewport, snap, edges, cull, planes
output queue        csu_output_queue       packet pool, in-order retirement, output register
control             csu_apb_regs           APB slave, shadows, commit and BIST handshakes
memory test         csu_mbist              March C- on every macro
=================== ====================== =====================================================

Each macro sits behind a ``csu_sram_*`` wrapper that also holds its BIST
multiplexer. Clock gates sit behind ``csu_clock_gate``, reset
synchronizers behind ``csu_reset_sync`` and single-bit synchronizers
behind ``csu_sync``.

3.2 Pipeline and latency
------------------------

An unclipped triangle that has no clipped triangle ahead of it when it is
loaded into its input register must reach the rasterizer within 48
cycles, counted from that edge to the edge on which the rasterizer accepts
its packet, with ``ras_ready`` high on every edge from the load edge to the
acceptance. A clipped triangle is ahead when
it was accepted earlier and its last packet is accepted by the rasterizer
at or after the edge that loads the triangle. When the clipped triangle
sends no packet, the first packet of a later triangle takes its place.
The fixed path is budgeted below as planned. The RTL's own path is given
in the Ganzhou-CSU ordering units document, section 1.

====================================================================== ======
Stage                                                                  Cycles
====================================================================== ======
input register, bank arbitration, SRAM read, read-data register        3
classifier outcodes and decision                                       3
descriptor and dispatch                                                1
setup pipe (1/w and divide 11, viewport and snap 4, third vertex 2,    35
edges and cull 4, 1/area and planes 14)
packet slot write or bypass, output register                           2
total                                                                  44
====================================================================== ======

The four remaining cycles are shared by the admitted backlog and by the
waits for a pipe, a cache bank and a packet bank. The intake admits a
triangle only when the work already committed lets it leave within 48
cycles. The admission rule is given in the Ganzhou-CSU ordering units
document, section 2.

3.3 Throughput
--------------

Each setup pipe takes one vertex per cycle, so one triangle every three
cycles, and never stalls. The dispatcher sends at most one triangle per
cycle, fanned triangles first, to the lowest-numbered ready pipe, and only
when it holds a free packet slot. With three pipes and the three vertices
of each triangle in three different banks, one unclipped triangle is
accepted every cycle, and with P pipes min(P, 3) triangles every three
cycles.
The throughput goal is judged per pipe and scaled to three pipes.

The clip engine emits one clipped vertex every two cycles. Full load is a
stream in which one triangle in sixteen needs clipping, so that the clip
engine and every pipe stay busy.

4 Memories
==========

The 22 macros are listed below.

============== ==================== ===== ============================================================
Use            Macro                Count Organization
============== ==================== ===== ============================================================
position cache fakeram_256x64       8     four banks of two, bank = slot[1:0], row = slot[9:2]
clip store     fakeregfile_128x64   6     one 384-bit word per vertex, 8 contexts of 16 slots
descriptors    fakeram7_128x64      2     bank = sequence[0], row = sequence[7:1]
packet pool    fakeram7_64x256      6     two banks of three (768 bits), bank = slot[0], row = slot[6:1]
============== ==================== ===== ============================================================

A clip-store word holds x, y, z, w, b1 and b2 and the six plane distances
of one vertex. The position cache, the descriptor ring and the packet pool
are single-port. The clip store has one read and one write port, and its
read port belongs to the clip loop alone.

No macro is enabled in a cycle in which it has no access, so an idle block
enables no macro.

5 Clip engine
=============

5.1 Passes
----------

A triangle that needs clipping takes one of eight contexts, each owning 16
slots of the clip store. Its three vertices enter through the entry unit,
which forms the six plane distances of one vertex every two cycles on a
multiplier and three adders of its own and writes the vertex to the store.
The planner then picks the lowest-numbered plane, after the one just
clipped, that a vertex of the polygon lies outside of. The pass against
that plane is final when no later plane is needed, and a polygon that
needs no further plane is walked once more against no plane, which keeps
every vertex. A final pass that starts with seven or more vertices may end
in a discard, so it is first walked without output to count the result.

Each edge that crosses the pass's plane queues an intersection job. In a
non-final pass the new vertex is written to a free slot of the context. In
the final pass it goes to the output buffer, in emission order with the
vertices that are kept.

5.2 Clip loop
-------------

The clip loop advances one vertex of the polygon per cycle. A step reads
one vertex word from the clip store, selects the sign of the pass plane's
distance, compares it with the previous vertex's sign and drives the next
read address. The step also keeps the distance and the five values that an
intersection interpolates (w, the two coordinates that the plane leaves
free, b1 and b2). The previous vertex and the polygon's first vertex are
held in registers, so the closing edge needs no read, and the next pass is
chosen in the cycle of the closing step. A pass of n vertices therefore
takes n + 1 cycles of the loop, and the read port serves the loop alone.
The path from the store's read data to the next step runs from SRAM to
SRAM and cannot be pipelined away. Its budget at SS is derived below.

=============================================== ========
Item                                            ps
=============================================== ========
period                                          833
clock to output, 218 ps with a 10% derate       -240
macro setup, 50 ps with a 10% derate            -55
setup uncertainty                               -25
left for the loop logic and wires               513
=============================================== ========

The loop logic is about eight gate levels.

5.3 Intersection datapath
-------------------------

A job carries both end points' interpolated values and plane distances,
taken from the loop's registers, so the datapath never reads the store.
Every intersection runs from the inside vertex to the outside one. A job
waits in a ten-entry queue and starts on an even cycle. Its entry is
released once the datapath has taken the end-point values, 11 cycles after
the start, so at most six entries are in the datapath and four wait. The
datapath (1/(dI - dO), five interpolations, the on-plane assignment and the
six distances) is pipelined, takes one job every two cycles and delivers
its result 25 cycles after the start, on an odd cycle. The entry unit
writes on even cycles, so the store's single write port never sees two
writes in one cycle.

5.4 Output buffer and polygon tags
----------------------------------

The output buffer holds 24 vertices in emission order. A kept vertex is
written from its loop read, an intersection when the datapath delivers it,
and the head leaves when it has been written. An emitting pass, and a
closing step that may mark an empty polygon, start only while the buffer
has room for the two steps in flight and the next one.

The tag and sequence number of each polygon in the buffer are copied into
an eight-entry polygon list when its first entry is allocated, and leave
with its last beat. A context is therefore free again as soon as its final
pass has been walked and every intersection bound for its slots has been
written, without waiting for its output. The loop starts an emitting pass
only while the polygon list has room.

5.5 Rate
--------

The engine emits one clipped vertex every two cycles on the stress
workload below, with the output always ready. The rate is the number of
cycles from the first triangle offered to the last vertex taken, divided
by the number of vertices taken. The workload is the stress stream of the
clip engine's unit test, 300 triangles offered back to back.

================================================ ===========
Triangles whose vertices lie outside             Count
================================================ ===========
the near plane only                              100
the far plane only                               50
one guard plane only (left 53, right 48)         101
two to six planes                                49
================================================ ===========

Its final polygons have 4 vertices in 268 cases, 3 in 8, 5 in 13, 6 in 7
and 7 in 2, and two triangles are clipped away, 1,217 vertices in all.

In the block the setup pipe follows the engine, and one pipe takes
3(n - 2) cycles for the fanned triangles of an n-vertex polygon, 1.5
cycles a vertex for a quadrilateral. The block's rate of clipped vertices
is therefore set by whichever of the two is slower. The testbench's
``clipall`` run offers 300 triangles of the same mix, and 30 more beyond
the far plane at one vertex with w below zero at the other two, as fast
as they are taken. The engine holds ``tri_ready`` low while its contexts
are taken, so in the middle of the run triangles are accepted at the
slower of the two rates. The run prints the cycles between the
acceptances at one eighth and at seven eighths of the triangles over the
final vertices of the triangles accepted in between as
``clip_cycles_per_vertex_stress``, and the pipe's own cycles a vertex over
the same triangles beside it. The engine sets the figure when the pipe's
is the lower.

The limits of the rate are the loop (n + 1 cycles a pass), the datapath
(two cycles a job), the entry unit (six cycles a triangle), the eight
contexts, which each hold a triangle for the length of its passes, and the
output buffer, which must hold the vertices emitted behind an intersection
for the datapath's 25 cycles.

6 Clocking, resets and test
===========================

6.1 Clock gating
----------------

Each unit has one clock gate close to the root of the tree, an ASAP7 ICG
cell whose test enable is held open by ``scan_en`` or ``scan_mode``. Its
enable comes from a register next to the gate, loaded from the unit's own
busy flag and from those of the units that feed it, so that the gate opens
one cycle before the first edge the unit needs. Each setup-pipe stage and
each clip datapath stage is also gated by its own valid bit through the
same wrapper, because random arrivals at a third of the peak rate would
otherwise keep every pipe's root gate open. The enables are forced on
while the core reset is asserted.

From release 1.3, synthesis also turns register enables into clock gates
(ICGx1 cells) below the unit gates, for sets of 8 to 64 bits. Their test
enable is ``scan_en``, so every flop is clocked while the chains shift,
and in capture they gate as in functional operation. Two sets keep their
hold multiplexer, because a gate's enable must settle before the gate's
own clock, which comes ahead of its registers. The first is the output
register behind ``ras_data``, whose enable reads ``ras_ready``. The
second is the configuration copies, whose enable is the qualifier of the
crossing from ``apb_clk``. An inferred gate's enable holds no state of
its own, so the registers behind it load whatever the RTL enable selects,
in reset too.

6.2 Macro clocks
----------------

The macros' clock pins are tapped about 40 ps ahead of the registers.
That eases their 55 ps input hold and gives their read paths 40 ps more,
at the cost of the write and address paths, which have over 600 ps. The
six clip-store macros share one tap, so the clip loop sees no skew.

6.3 Resets
----------

No flop has an asynchronous reset, so every flop is a scan flop. Each
reset pin enters a three-flop synchronizer of its own domain. The ports
close on the third edge after the pin falls, from a register of the
synchronizer, and the internal reset follows one edge later. On release
the internal reset ends first and the ports reopen one edge later. The
minimum length is four cycles of the domain's clock. The outcome of each
reset alone and of both together is specified in the interface document.

6.4 Scan
--------

Full scan uses 16 chains, 15 on ``core_clk`` and one on ``apb_clk``, each
inside one domain, and none ends on a synchronizer's first stage. Shift is
timed at 100 MHz through the functional clock ports. The chains are
stitched by location after the first global placement, and ``scan_en``
gets its own buffer tree.

7 Configuration, commit and BIST
================================

The guard band, viewport, cull mode and w floor are written into APB
shadow registers and applied by a commit. The commit crosses into the core
as a synchronized four-phase request. The core closes both input ports,
drains every triangle already accepted until its packets have been sent,
copies the shadows in one cycle and returns an acknowledge, so every
triangle sees one configuration from end to end. The shadows are stable
while a commit is busy, because writes to them are refused, so they cross
as qualified data.

A BIST start closes both input ports, drains everything including the
output queue, and then runs March C- on every macro in parallel. The
per-macro fail flags return as qualified data with the acknowledge.

8 Floorplan and power
=====================

The die is a 3:2 rectangle whose area comes from 63% utilization of the
synthesized cells and the macros. At RTL freeze it was fixed at
301.32 x 200.88 um (62.8% at the start of placement). The clip engine's
change after freeze raised the start to 67.7% in the same outline. Data flows from west to east: the
position cache sits at the west edge beside the input pins, the clip
store in the centre south with the loop logic between its two columns,
the descriptor macros in the centre north, the setup pipe in the centre
east around the keep-out, and the packet pool at the east edge beside the
rasterizer pins. The APB registers, the BIST controller and the clock,
reset and scan pins are on the south edge. The derivation of the outline,
the macro placement, the keep-out, the pins and the supply grid are given
in the Ganzhou-CSU floorplan and power grid document.

Static drop is linear in current, so 3% of the supply at 1.25 times the
full-load power is 2.4% at full load, which is the limit that the
sign-off configuration holds. Each SRAM counts 3 mW throughout the
full-load workload. Each rail's bumps are about 70 um apart at about
3 W/mm2, so the grid was sized from an estimate at placement.

Power is judged on three workloads of the testbench, on the final netlist
with extracted parasitics, and standard-cell power leaves the macros out.
The loads are given in the table below. The peak rate of a build is one
unclipped triangle every three cycles for each setup pipe (one a cycle at
three pipes, the rate of the throughput goal), and partial load is a third
of it. At ``PIPES`` = 1 that is one triangle every nine cycles. Arrivals at
one triangle every three cycles would keep the only pipe as busy as at
full load.

============ ================================================== ==============
Load         Workload                                           Standard-cell
                                                                power
============ ================================================== ==============
full         ``workload`` run, one triangle in sixteen clipped  100%
partial      ``partial`` run, unclipped triangles arriving at   at most 45%
             random with probability ``PIPES``/9 a cycle
idle         ``idle`` run, clocks running, no traffic           at most 15%
============ ================================================== ==============

9 Budgets
=========

9.1 Cells
---------

The plan's cell estimates came from an operator count at the stated
rates. The first whole synthesis, at the slow corner with LVT and SLVT
cells, gave the counts below for each unit alone.

==================== ================ ==========
Unit                 Planned          Synthesized
==================== ================ ==========
intake               5,000            5,322
classifier           6,000            6,196
clip engine          14,000           38,111
reorder and fan      5,000            4,364
setup pipe, each     25,000 to 35,000 54,127
output queue         6,000            9,356
APB and BIST         4,000            4,162
==================== ================ ==========

The clip engine's change after freeze (section 11) took the engine,
synthesized alone, from 42,117 to 60,270 cells, and the whole block from
132,482 to 147,296.

The operator count was right, but each FP32 operator is larger than
planned. A multiplier with its two pipeline stages takes about 1,400
cells, an adder about 900 and a correctly rounded reciprocal about 3,400.
Every flip-flop of the library has an inverted output only, which adds an
inverter to many register bits.

The whole block comes to 125,481 cells with one pipe, 178,384 with two,
234,001 with three and 291,187 with four. ``PIPES`` = 1 comes nearest to
the planned 80,000 cells and is set in the RTL package. The planned size
of the block is therefore about 125,000 cells. With one pipe the block
accepts one unclipped triangle every three cycles, which meets the
throughput goal judged per pipe and scaled to three pipes.

9.2 Threshold voltages
----------------------

SLVT cells are capped at 32% of the cells. Synthesis uses LVT cells and
prices SLVT cells 15% above their area, so that they are taken only where
LVT misses the clock. The share is measured after each run and recorded
in runs/.

10 Verification
===============

The bit-exact reference model fixes every arithmetic result and
generates the test cases. The top-level testbench is self-checking against
the model's packets and was written from this specification and the
interface document. Its runs are listed in the testbench's own document.
The ordering protocol is model-checked in Murphi, and each counterexample
of its broken variants is a directed test of the ordering units. Each
arithmetic unit has a unit test against the model's operators.

11 RTL freeze
=============

The RTL is frozen at commit 431372d, with ``PIPES`` = 1, line coverage of
98.6% and branch coverage of 98.3% over the testbench's runs. The outline
is fixed at 301.32 x 200.88 um, a 3:2 rectangle at 62.8% starting
utilization. A later RTL change needs a reason from a report, a review or
a failing test, and is recorded in runs/.

Three changes have been made since the freeze, given in the table below.

======== ============================================ =============================================
Commit   Change                                       Reason
======== ============================================ =============================================
cc6b963  Clip engine output buffer: each entry is a   The sign-off rtl check read the array of
         register of its own in the generate block,   entries, each on its own gated clock, as one
         not an element of one array. The logic is    memory with incompatible write clocks and
         unchanged.                                   stopped (run record of the sign-off layout,
                                                      logic, decks and gate groups).
b79bbcc  Clip engine rework: an entry unit forms the  The clip unit test's stress stream took 3.20
         plane distances of input vertices, jobs      cycles a clipped vertex against the two of
         carry both end points' values so that the    section 5.5. Counters showed the store's read
         datapath never reads the store, the next     port 82% and the datapath's slots 90% busy
         pass is chosen in the closing step, a        (record of the clip engine rate in runs/).
         24-entry output buffer and a polygon list    After the change: 1.87.
         that frees a context after its final pass.
1b2d83e  Output queue: the output stage's two clock   After the clip engine rework the path from
         gates take their enables from registers      ras_ready to both gates' enables missed by
         alone, the skid also loads when the output   47.8 ps at SS on the routed layout (record of
         register leaves, and the output register     route-final5 in runs/).
         holds through a select.
======== ============================================ =============================================

After release 1.0 a change is made as an ECO. The frozen RTL and scripts
stay as they are, so that ``make`` rebuilds the release database exactly.
The RTL and testbench change is a patch in eco/, which make applies to a
copy of the sources. The copy is synthesized only as the reference of the
equivalence check. The ECO is a scripted stage on the routed release
database, and it has a sign-off configuration of its own with the same
limits, a [frozen] table whose start is the release database, and its
own targets. The ECOs are given in the table below.

======== ============================================ =============================================
Commit   Change                                       Reason
======== ============================================ =============================================
48e6191  ECO 1: STATUS bit 4, CORE_IDLE (interface    The GPU's power manager must know when the
         document, section 4.5), from the units'      core clock can be stopped without a commit.
         busy flags through a 32-cycle idle run, an   Reviewed before it was written (design
         idle flag and a two-flop synchronizer.       review record, section 5).
======== ============================================ =============================================
