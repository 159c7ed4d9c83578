===============================
Ganzhou-CSU ordering units
===============================

1 Design
========

Three units keep API order and bound the latency of unclipped triangles.
The intake (``csu_intake``) holds the input registers, arbitrates the four
position-cache banks and fetches each triangle's vertices. The reorder
(``csu_reorder``) numbers every surviving triangle, keeps its descriptor in
a 256-entry ring, dispatches unclipped triangles from the classifier's
output register, sends clipped ones to the clip engine and fans the final
polygons. The output queue (``csu_output_queue``) holds packets in a
128-slot pool, retires descriptors in order and drives the rasterizer
port.

An unclipped triangle that meets no wait follows the path below, counted
in clock edges from the edge that loads its input register.

============================================================ =======================
Stage                                                        Edges
============================================================ =======================
input register, bank read, read-data register, fetch         3
classifier stages, dispatch from the classifier's output     3
setup pipe                                                   ``SETUP_LATENCY``
packet into the output register and accepted by rasterizer   1
total                                                        ``SETUP_LATENCY`` + 7
============================================================ =======================

With ``SETUP_LATENCY`` = 32 the path is 39 edges, which leaves 9 of the 48
for waits on banks and pipes. A packet that is due when the pipe delivers
it bypasses the pool and enters the output register at that edge.

2 Admission
===========

2.1 Rule
--------

``tri_ready`` is registered, so the intake decides in each cycle for a
triangle loaded two edges later. It keeps, for the triangles already
loaded, the last cycle in which each issues a bank read and the dispatch
cycles of the youngest four. A triangle's last read follows the previous
triangle's last read by its own read cycles, which are the largest number
of its vertices in one bank plus the vertex writes queued ahead of it. It
is dispatched no earlier than 5 cycles after its last read, 1 cycle after
the previous dispatch and 3 cycles after the dispatch ``PIPES`` triangles
back.

The intake admits the next triangle when one of the following holds.

1. A clipped triangle has been classified and its descriptor has not yet
   retired.
2. No packet waits in the pool and the schedule above dispatches the
   candidate within 48 - ``SETUP_LATENCY`` - 2 cycles of its first cycle in
   the input register. The candidate is taken with three reads in one bank
   behind every vertex that may be older than it. A triangle that may be
   loaded at the coming edge is taken the same way.

The schedule uses the real banks of every triangle already in the input
registers. After a clipped triangle retires, or after a packet has waited
in the pool, the intake admits nothing under the second rule until every
triangle before the classifier's output has been dispatched. The schedule
then restarts from an idle pipeline.

2.2 Reasons
-----------

The classifier and the fetch buffer close bubbles, so a triangle held up
in front of the dispatcher reaches it one cycle after its predecessor
leaves. Three read cycles are at least one pipe turn, so a worst-case
triangle moves every later dispatch by its read cycles.

A packet that waits in the pool costs a write, a read and a cycle to
capture, two cycles more than the bypass, and its read can lose a cycle to
a packet write in the same bank. The second rule admits nothing while a
packet waits, but it decides two edges ahead, so a rasterizer stall in the
cycles between the decision and the load can still put waiting packets
ahead of the triangle. The pool then sends one packet a cycle (3.3), so
the triangle is late by the stall, the two cycles and a lost read, at
most 6 of the 9 cycles that the path leaves. Without a clipped triangle
or such a stall ahead every packet reaches the output queue in API order
and bypasses the pool.

2.3 Clipped triangle ahead
--------------------------

A clipped triangle C is ahead of a triangle T when C was accepted earlier
and its last packet is accepted by the rasterizer at or after the edge
that loads T. When C sends no packet, the first packet of a later triangle
takes its place. The output queue holds the newest packet of a fanned
triangle until a later packet of it is behind, or until its descriptor has
retired. A trailing fanned triangle that setup culls therefore still keeps
C ahead, and the first rule of 2.1 never admits a triangle that this
definition times.

3 Packet slots
==============

3.1 Slot-to-bank rule
---------------------

Slot s lies in bank s[0] at row s[6:1]. The bank of a packet is fixed when
its triangle is dispatched, by the table below.

========================== ============================================
Triangle                   Bank
========================== ============================================
unclipped, sequence q      q[0]
fanned triangle i of C     C's sequence bit 0 XOR i[0] (i from 0)
========================== ============================================

The reorder takes the lowest free row of that bank. Two dispatches in
consecutive cycles never name the same bank. Unclipped triangles in
consecutive cycles have consecutive sequence numbers and meet this
without delay. A fanned triangle and an unclipped one may wait one cycle.

3.2 Reservations
----------------

A clipped triangle holds four slots in its own bank and three in the
other from the cycle it is sent to the clip engine. It is sent only while
both are spare. Each fanned triangle uses one of them, and the unused ones
return when the polygon ends. An unclipped triangle is dispatched only
while its bank has a spare slot beyond those held.

3.3 Read and write conflicts
----------------------------

A setup pipe cannot wait, so its packet write wins the bank and a
retirement read of a waiting packet moves to the next cycle. Since writes
in consecutive cycles go to different banks, each read of a waiting
packet loses at most one cycle.

A read is issued while the skid behind the output register is empty, and
its data enters the output register or the skid one cycle later. Data
that finds the skid full stays on the macro's output, which holds it
because the bank is not read again before the skid empties. The pool
therefore sends one packet a cycle for as long as the rasterizer takes
one, and the output falls behind the pipes only by the cycles that the
rasterizer stalls.

4 Descriptors
=============

Each surviving triangle has one 64-bit descriptor at ring index
sequence[7:0], in bank sequence[0] at row sequence[7:1]. Its fields are
given below.

======= ===== ===============================================================
Bits    Width Field
======= ===== ===============================================================
1:0     2     kind: 0 unclipped, 1 clipped and waiting for its polygon, 2 fanned
4:2     3     number of slots (1 for unclipped, 0 to 7 for fanned)
11:5    7     slot 0
...     ...   slot i in bits 5 + 7i to 11 + 7i
53:47   7     slot 6
63:54   10    zero
======= ===== ===============================================================

A clipped triangle's descriptor is written with kind 1 when it is sent to
the clip engine and rewritten with kind 2 when the last vertex of its
polygon arrives, or its single empty beat. The fan takes the tag and the
sequence number of every fanned triangle from the clip engine's output,
never from a context.

5 Bank collisions
=================

The outcome of every request pair that can meet on one bank is listed
below.

================================ ==================================================================
Requests                         Outcome
================================ ==================================================================
vertex write and triangle read,  The older in acceptance order goes first. A vertex accepted at an
position cache                   earlier edge than the triangle is written first. A vertex accepted
                                 at the same edge or later waits until the triangle and every
                                 older queued triangle have read the bank.
triangle reads, position cache   One read per bank and cycle, lowest vertex first. A triangle
                                 reads only once its predecessor has issued all its reads.
retirement read and descriptor   The read wins. The write waits one cycle in the buffer of its
write, descriptor bank           bank. A read of a buffered descriptor is served from the buffer.
rewrite and any other access,    The rewrite waits in its own register and takes a cycle that its
descriptor bank                  bank leaves free. It is served to reads from there, the newest
                                 first, and dropped once its own read is served or its descriptor
                                 has retired.
packet write and retirement      The write wins. The read moves to the next cycle (3.3).
read, packet bank
================================ ==================================================================

The retirement hears of a rewrite in the cycle after it enters its
register and patches a queued or returning copy of that descriptor. A
read issued in the cycle the rewrite enters is patched on return.

6 Interfaces between the units
==============================

The signals that link the three units are listed below. All are level
signals except the pulses named, and each pulse is sent only in a cycle
in which the receiving unit's clock runs. The reorder dispatches a
triangle in the cycle it reaches the classifier's output or the fan, so
its busy flag also carries the classifier's and the clip engine's, and a
pipe's clock is open by then.

========================= ===================== =============================================
Signal                    From, to              Meaning
========================= ===================== =============================================
desc_tail[8:0]            reorder, output queue one past the last descriptor written
retire_ptr[8:0]           output queue, reorder next descriptor to retire
retire_rd, retire_seq     output queue, reorder descriptor read (pulse)
retire_valid, retire_desc reorder, output queue read data, one cycle after the request
desc_update, seq, data    reorder, output queue rewrite entered its register (pulse)
clip_count[8:0]           reorder, output queue clipped triangles sent to the clip engine
slot_free, slot_free_id   output queue, reorder slot released at retirement (pulse)
adm_clip_busy             output queue, intake  a clipped descriptor has not retired
adm_backlog[7:0]          output queue, intake  packets waiting in the pool, or marked culled
========================= ===================== =============================================
