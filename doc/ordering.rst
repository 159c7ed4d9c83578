==============================
Ganzhou-CSU ordering protocol
==============================

Every surviving triangle gets a sequence number and a descriptor in API
order. Unclipped triangles go to the setup pipes at once, clipped ones wait
in a clip context and come back as a fan of up to seven triangles, and the
output queue sends the packets by retiring descriptors in sequence order.
The rules below keep that order and keep every unit able to progress. They
were fixed while the protocol was model-checked in Murphi, and each is
checked by one of the two models described later in this section.

Protocol rules
==============

Acceptance and dispatch
-----------------------

The triangle at the dispatch stage has passed the classifier, and it is
accepted there or waits there. Younger triangles wait behind it.

* An unclipped triangle is accepted when the ring has room, a setup pipe is
  idle, the fan holds no triangle for the dispatcher and more packet slots
  are free than are reserved. Its descriptor names its slot, and it goes to
  the lowest idle pipe in the cycle it is accepted.
* A clipped triangle is accepted when the ring has room, a clip context is
  free and at least seven free slots are not reserved. Its descriptor names
  its context, the context receives its tag and sequence number, and seven
  slots are reserved for it.
* The dispatcher serves the fan before the unclipped triangle at the
  dispatch stage. A fanned triangle is always older.

Clip contexts and the fan
-------------------------

Polygons reach the fan one at a time. The fan finishes a polygon, which
means that its last fanned triangle has been dispatched and its rewrite has
been sent, before it takes the first vertex of the next polygon. The final
pass waits while the fan holds a fanned triangle that the dispatcher has
not taken.

The tag and the sequence number are copied out of the context when the
final pass starts and travel with the final pass's output. Nothing reads
them from the context after that, so the context is freed when its final
pass ends, even while the fan still holds the polygon's last fanned
triangle, and the next clipped triangle may take it in the following cycle.

Each fanned triangle uses one slot of its polygon's reservation. The
rewrite names the slots in fan order, and the rest of the reservation is
returned with it. The reservation belongs to the triangle, not to the
context, so a polygon whose context is already free keeps it until the
rewrite. A polygon with no fanned triangle is rewritten with a count of
zero and retires in its turn without a packet.

Retirement
----------

The output queue takes descriptors in sequence order. It sends the packets
that the head descriptor names in fan order, one per cycle, each as soon
as its slot has been written. A slot is free in the cycle its packet enters
the output register. The head retires after its last packet, or at once
when its count is zero.

Descriptor banks
----------------

Descriptors sit in two single-port banks selected by sequence[0]. The
requests that share a bank are listed below in the order in which they are
served in one cycle.

======================== ===================================================
Request                  Rule
======================== ===================================================
retirement read          Always served. Reads walk the sequence numbers, so
                         a bank is never read in two cycles in a row.
buffered allocation      Written in any cycle in which its bank is not read.
held rewrite             Written in a cycle that its bank leaves free.
new allocation           Written at once when nothing above wants its bank,
                         otherwise placed in the one-entry buffer of its
                         bank. Allocation never waits for a bank.
======================== ===================================================

The fan's rewrite waits in a one-entry register, and the fan waits while
that register is full. The output queue is told of the rewrite in the
cycle after it enters the register and patches a queued or returning copy
of the descriptor. A read of a descriptor that sits in the held register or
in a buffer is served from there, the held rewrite first. The held rewrite
is dropped, without a bank write, when its own read has been served from
it or when its descriptor has retired. The ring's room is judged from the
retirement pointer of the previous cycle.

Models
======

Two models are checked with Rumur. ``csu_messages.m`` follows the messages
between the units, one transfer per step. ``csu_reorder_pipe.m`` follows the
descriptor ring, its banks, buffers, prefetch queue and packet-written
flags cycle by cycle, in two configurations. The command
``model/murphi/run.sh`` builds and runs every configuration and every broken
variant. It needs the Debian package rumur and a C compiler, uses four
threads and takes about four minutes. It is not part of CI.

The sizes used are given below against the design's.

============================== ======== ========= ============ ============
Item                           Design   Messages  Pipeline,    Pipeline,
                                                  any traffic  full rate
============================== ======== ========= ============ ============
clip contexts                  8        2         none         none
fanned triangles per polygon   7        0 to 2    0 or 1       0 or 1
slots reserved per clipped     7        2         1            1
packet slots                   128      6         3            8
descriptor ring                256      4         4            8
prefetch queue                 4        none      3            4
setup pipes                    3        2         none         none
pipe latency, cycles           35       any       any          0, 1 or 2
tags                           34 bits  8 values  none         none
============================== ======== ========= ============ ============

These are the smallest sizes at which the requests collide. Two clipped
triangles compete for the fan and the contexts, the fan and an unclipped
triangle compete for two pipes, and with six slots the reservations of two
clipped triangles hold back unclipped traffic. The full-rate configuration
needs a ring of eight, since four entries do not cover the pipeline from
allocation to retirement at one triangle per cycle. It runs a stream with a
triangle waiting at every edge, of which any two may be clipped.

The results of the passing runs are given below.

=========================== ============ ======== =======================
Run                         States       Time     Progress check
=========================== ============ ======== =======================
messages                    516,920      50 s     liveness, deadlock
pipeline, any traffic       9,560,922    130 s    liveness, deadlock
pipeline, full rate         1,813,123    6 s      one triangle per cycle
=========================== ============ ======== =======================

The following properties are checked.

============================================================ ==============
Property                                                     Model
============================================================ ==============
a slot or context has one owner at a time, a free slot none  messages
a slot is freed once, after its packet has been written      messages
each packet carries the tag of its own triangle              messages
packets leave in API order and, within a polygon, fan order  messages
no fanned triangle is lost between clip engine and fan       messages
reservation equals seven per clipped triangle in flight,     messages
less its dispatched fanned triangles, and never exceeds the
free slots
every unit meets only messages that its state expects        messages
a retired descriptor is the last one written for it          pipeline
descriptors retire in sequence order, never ahead of their   pipeline
allocation
a bank buffer never has to take a second write               pipeline
a held rewrite never meets a newer descriptor of its entry   pipeline
an unclipped stream allocates and retires one triangle       pipeline
every cycle once its first packet has left
every accepted triangle can retire (liveness), and no state  both
is stuck
============================================================ ==============

Each model also states coverage goals, and a run fails when one is not
met. Among them are a context taken while the fan drains its previous
owner, an unclipped triangle held back by the reservation, both bank
buffers full, and a rewrite patching a queued and a returning descriptor.

The messages model leaves out vertex data, the clip store, the passes
before the final one, cycle timing and the descriptor banks. It keeps one
triangle in each pipe, where a pipe really holds up to twelve, and it
treats the slot pool as one bank, so the split of a reservation between
the two packet banks and their write and read conflicts are not checked.
The pipeline model has no clip engine or fan. A rewrite may arrive in any
cycle after its triangle's allocation, with its slots taken at that time.
It checks neither tags nor fan order, and ras_ready is held high, since a
late packet write holds the head the same way. Neither model covers the
intake, the admission rule, configuration commits, memory tests or resets.
Liveness is checked as reachability of an empty ring from every state,
with no fairness and no bound on time.

Counterexamples
===============

Each broken variant is made by one switch in a model, and the script
expects it to fail with the result listed. The test case named in the last
column must repeat it on the bench.

=================== ======================================================== =====================
Switch              Result                                                   Test case
=================== ======================================================== =====================
``TAG_COPY``        In 11 steps, a clipped triangle's final pass ends while  ordering_tag_copy
false (messages)    its only fanned triangle waits for the dispatcher. The
                    next clipped triangle takes the freed context, and the
                    fan, reading the tag from the context, sends the packet
                    with the newer triangle's tag.
``RESERVE``         In 39 steps, the pool fills with younger unclipped and   ordering_slot_reservation
false (messages)    fanned packets while the oldest clipped triangle still
                    clips. Its fan finds no slot, the ring is full, and
                    nothing can move.
``FORWARD``         In 6 cycles, a polygon ends without fanned triangles,    ordering_read_forward
false (pipeline)    its held rewrite takes bank 0, and the next allocation
                    to bank 0 goes to the buffer. The prefetch reads that
                    descriptor from the bank in the next cycle and gets a
                    row that was never written.
``DROP_HELD``       In 11 cycles at full rate, a first rewrite pushes an     ordering_rewrite_wrap
false (pipeline,    allocation into bank 0's buffer. From then on every
full rate)          cycle of bank 0 is taken by a read or a buffer write,
                    so a second polygon's rewrite stays held while its
                    descriptor retires through the patch. A ring later the
                    same entry is allocated again, and its read would be
                    served the old polygon's rewrite.
=================== ======================================================== =====================

Bench tests
-----------

Each counterexample is repeated by a directed test of the order unit
testbench, selected with ``+test=NAME``. Every test fails when it does not
reach the situation of its counterexample.

``ordering_tag_copy``
    The clip engine stand-in releases a context once the polygon has been
    copied to its output stage. The test checks that the next clipped
    triangle takes that context while the fanned triangle of its previous
    owner is still in the fan, and that every fanned triangle carries the
    tag of its own triangle.

``ordering_slot_reservation``
    Younger unclipped and clipped triangles stream in while the oldest
    clipped triangles clip. The test checks that the free slots never fall
    below those reserved, that no fanned triangle waits for a slot, and
    that the reservation holds back unclipped triangles at least once.
    With one pipe the pool does not fill within the clip time, so the test
    is run with two or more pipes.

``ordering_read_forward``
    An empty polygon ends while the following triangles are allocated.
    A shadow of every descriptor write is compared with every read, and
    the triangle two sequence numbers after the clipped one must be read
    from a bank buffer at least once.

``ordering_rewrite_wrap``
    Two clipped triangles in one descriptor bank sit in a full-rate stream
    of three-bank triangles that runs past the wrap of the ring. The shadow
    check runs throughout, a held rewrite must go in the cycle after its
    read is served or its descriptor retires, and the rewrite of the second
    triangle must still be held when it retires at least once. The test
    needs three or more pipes.
