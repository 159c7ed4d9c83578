================================
Ganzhou-CSU design review record
================================

1 Scope
=======

The plan was reviewed against the statement of work before any design
work, by working concrete cases through it by hand. A second reading of
the plan added cases C1 to C6. The tables keep each finding with its
failing case, its severity, the fix that the design carries, and the test
or run that covers it. A finding whose test or run has not been done yet
says so.

2 Findings of the first review
==============================

The first review found twelve faults, listed below.

===== ============================================================== ======== ============================================================== ==============================================================
Id    Failing case                                                   Severity Fix in the design                                              Covering test or run
===== ============================================================== ======== ============================================================== ==============================================================
R1    Parked unclipped triangles re-read their vertices at           high     Vertices are read once. Unclipped triangles go straight to the Workload run prints its rate. Throughput run prints
      retirement. With one triangle in sixteen clipped the parking            pipes and order is restored on finished packets in the         unclipped_tri_per_kcycle.
      buffer never empties, and the block runs at 0.57 to 0.69                128-slot output queue, named by descriptors.
      triangle per cycle.
R2    A triangle accepted just after a clipped one has left finds a  high     Once no clipped triangle is in flight, the intake holds        Latency run, over streams that include triangles following a
      backlog of 6 to 37 packets that drains no faster than input             tri_ready low until the committed backlog lets a new triangle  clipped one.
      arrives, so its latency is 53 to 80 cycles.                             leave within 48 cycles (see the admission rule).
R3    The clip store's single read port served both the loop and the edium    he fan consumes the final pass as it is produced and never     lip stress run and clip unit test print cycles per clipped
      fan, so a near-plane clip took 7 cycles for 2 new vertices.             C reads the store.                                             vertex.
R4    A bypass at an empty buffer let a younger triangle overtake a  low      No longer applies. There is no re-read, and every surviving    Ordering models and the order check of every bench run.
      parked one that was still re-reading.                                   triangle has a descriptor.
R5    A 64-bit descriptor holding three indices and the tag had no   low      A descriptor holds a kind, a count and up to seven slot        Order unit tests.
      room for its kind.                                                      numbers. The tag travels with the triangle.
R6    Pulsing presetn during a commit that waits on a stalled        high     Shadow writes get PSLVERR while a commit is busy, presetn does Reset run with presetn at its minimum length in each cycle of
      rasterizer lets the core copy default or torn shadows.                  not clear the shadows, and the busy flag resets to busy.       the commit handshake, then a shadow write and a commit right
                                                                                                                                             after the reset.
R7    A BIST start after a stale idle read lets about 27 triangles   high     BIST start closes both ports and drains like a commit. A start BIST run started in mid-traffic, with a refused second start.
      in before the march test, which loses their packets.                    while busy is refused, and the cache holds no valid vertex
                                                                              afterwards.
R8    With z = -0.0 and z = +0.0 on one edge a sign-bit test calls   medium   Outside means a distance below zero, every zero result is      Degenerate cases in the model tests, the clip unit test and
      the first outside, and an edge through the clip-space origin            +0.0, and setup culls a triangle with a w below the w floor.   the clip stress case.
      gives w = 0 and an infinite 1/w.
R9    Port ready and valid outputs stayed high for three edges after medium   Ports close on a clock edge from the reset synchronizer and    Reset run checks the ports on every edge after the pin falls
      rst_n fell, so transfers were accepted and lost.                        the internal reset follows one edge later (see C1). Unit gates and an access in the first cycle after release.
                                                                              are forced on during reset.
R10   A setup pipe needs about 15 multipliers, two reciprocals and   high     Operator-count budget. One pipe was synthesized alone first,   First synthesis cell count per unit, in runs/.
      35 register stages, 25,000 to 35,000 cells, so three pipes              and PIPES is set from the first whole synthesis.
      exceed the machine's one-level sign-off capacity.
R11   Macro clocks tapped 60 ps late need about 118 ps of hold after high     Macro clock pins are tapped about 40 ps early, with the six    Hold at FF and SS after the clock tree, with the count of hold
      the launching edge on 3,186 macro inputs.                               clip-store macros on one tap.                                  buffers at macro inputs: 3 after the tree, against 261 with
                                                                                                                                             stock SRAM taps (runs/).
R12   At a third of peak rate every pipe's root gate stays open, so  medium   Each setup-pipe stage and clip datapath stage is gated by its  Partial-load power report on the final netlist (power-final4):
      partial load draws 50 to 55% of full-load power.                        own valid bit through the gate wrapper.                        41.8% of full-load standard-cell power, idle 3.6%.
===== ============================================================== ======== ============================================================== ==============================================================

3 Cases of the second reading
=============================

The second reading of the plan gave six more cases, listed below. Each is
entered with the test that shows it.

===== ============================================================== ======== ============================================================== ==============================================================
Id    Failing case                                                   Severity Fix in the design                                              Covering test or run
===== ============================================================== ======== ============================================================== ==============================================================
C1    The raw rst_n pin gated tri_ready, vtx_ready and ras_valid, so high     The ports are gated by a registered output of the reset        Reset run checks that ready falls on the second edge after the
      a core reset alone changed them inside the neighbours' setup            synchronizer, and the internal reset starts one edge later. On pin falls and stays low until the port reopens. No path runs
      window and could corrupt primitive assembly or the rasterizer.          release the reset ends first and the ports open one edge       from rst_n to an output port in the timing reports.
                                                                              later.
C2    Two triangles sharing a clipped edge walked it in opposite     medium   Every intersection is interpolated from the inside vertex to   Model test and clip stress case with both triangles of a
      directions and got intersection points one rounding apart.              the outside vertex.                                            shared edge, compared vertex by vertex.
C3    A clip context freed at the end of its final pass was reloaded high     The fan takes the tag and sequence number with the final       Message model (counterexample in the broken variant) and the
      while the fan still held its last triangle, which then left             pass's vertices and never reads the context.                   clip stress run with all contexts busy and a busy dispatcher.
      with the new triangle's tag.
C4    An intersection with a guard plane could land beyond the plane high     The clipped coordinate is set exactly on the plane (x = gx·w), Model test with the stated edge, and the clip stress case.
      by rounding (x/w = 32 for g = 16), and the snapped value                and the snap saturates to the 16.8 range.
      wrapped
C5    The 48-cycle bound ignored waits for a setup pipe (PIPES = 1   high     A triangle is admitted only when the pipe and bank turns       Latency run with one-bank triangles and concurrent vertex
      gives 58 cycles) and for a position-cache bank.                         already committed let it leave within 48 cycles.               writes, and the order unit tests at PIPES 1 to 4.
C6    Single-port packet banks lose a cycle on each read that meets  medium   Slot-to-bank assignment and the worst read and write conflicts Order unit test with the alternating slot pattern, and the
      a packet write, so a backlog of four grows to seven.                    of the waiting packets are counted in the admission rule.      latency run.
===== ============================================================== ======== ============================================================== ==============================================================
